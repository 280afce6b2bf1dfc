013 ECO trial on the routed design
==================================

``flow/eco.tcl`` was tried on the routed database of run 010 (``5_3_fillcell.odb``, commit 8395898), with ``HFE_ECO_STOP=place``, so each trial ended after legalization and did not route. The trials ran at 4 threads on the extraction of that database. The stage times both of sign-off's modes in one session, func and shift at the slow and fast corners.

Correlation
-----------

Before any change, the stage read the same figures as sign-off's timing group of run 011, to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Scene
     - setup worst, TNS (ps)
     - hold worst, TNS (ps)
     - sign-off, run 011
   * - func, SS
     - -18.1, -87.6
     - 39.6
     - -18.1 on 9 endpoints, TNS -87.6; hold 39.6
   * - func, FF
     - 215.7
     - 8.9
     - setup and hold met
   * - shift, SS
     - met
     - -83.7, -596.9
     - -83.7, -596.9
   * - shift, FF
     - met
     - -55.5, -416.3
     - -55.5

Three traps were met on the way. OpenSTA put the func constraints into the shift scenes until the stage defined its own four scenes and chose each file's mode with ``sta::set_cmd_scene``; ``set_mode`` renames the first mode rather than switching. In the trial that mixed the modes, OpenSTA stopped on the port budgets (ORD-2018, input delays with a reference pin), and the cause was not isolated further, so the shift mode is read without its port budgets. ``estimate_parasitics -global_routing -spef_file`` writes estimates rather than reading the file, and replaced the extracted wires (clk_core mean arrival 316 ps in place of 270 ps at SS), so the stage calls no estimate.

Result of the first trial
-------------------------

.. list-table::
   :header-rows: 1

   * - Scene
     - before (ps)
     - after repair, before routing (ps)
   * - setup, func, SS
     - -18.1, TNS -87.6
     - 7.1
   * - hold, func, SS and FF
     - 39.6, 8.9
     - 36.6, 15.4
   * - hold, shift, SS
     - -83.7, TNS -596.9
     - -14.4, TNS -62.6
   * - hold, shift, FF
     - -55.5, TNS -416.3
     - -21.5, TNS -114.5

The setup repair resized 47 cells (42 of them to a faster Vt). The hold repair inserted 130 buffers and stopped with RSZ-0064 on seven synchronizer inputs of the ADC FIFO. Those paths carry a 300 ps max_delay in func mode, and the 90 ps between the clk_adc and clk_core trees in shift mode needs more delay at FF than that bound leaves at SS. Balancing clk_adc to clk_core in the clock tree stage removes the conflict at its cause. The 350 new and resized cells moved 9.2 um at most with every other cell locked, and 785 nets lost their wires for rerouting, 298 of them new.

The SRAM clock buffers were sized at both corners:

.. list-table::
   :header-rows: 1

   * - Buffer
     - cell
     - SRAM pin against the register mean, SS and FF (ps)
   * - 0
     - BUFx4f to BUFx5
     - -29.6, -20.4
   * - 1
     - BUFx24 to BUFx12f
     - -0.6, -1.6
   * - 2
     - BUFx4f to BUFx5
     - -28.0, -19.1
   * - 3
     - BUFx24 to BUFx12f
     - -7.8, -3.0
   * - 4
     - BUFx4f (kept)
     - -14.5, -2.8
   * - 5
     - BUFx4f (kept)
     - -15.5, -4.2
   * - 6
     - BUFx24 to BUFx12f
     - -17.0, +6.3
   * - 7
     - BUFx12 to BUFx4f
     - -20.6, -12.3

Seven of the eight lie inside the window of 0 to 30 ps early at both corners; buffer 6 stays 6.3 ps late at FF with every drive, since its tap is late. The sizing took about 200 s a buffer, because each trial drive retimes the clock network.

repair_design found one slew violation, while sign-off counts 47: the resizer leaves nets under case analysis alone, and scan_mode is held in both modes. The stage now frees scan_mode for that repair.

Second trial
------------

With scan_mode free, repair_design found three nets over their limit, resized one cell and inserted six buffers, and the stage's report then listed no pin over its slew limit at either corner. Freeing scan_mode also made the clk_scan port nets data nets in func mode, so their buffering moved the shift-mode arrivals of the three trees against each other. Setup and func hold came out as in the first trial (7.1 ps; 36.6 and 15.5 ps). Shift hold was met at SS (3.0 ps) and missed at FF by 35.8 ps (TNS -565.2 ps) on the same synchronizer inputs and on ten read-data flops of the ADC FIFO, after 140 hold buffers. 857 nets lost their wires, 335 of them new.

The shift-mode hold misses come from the skew between the clk_adc and clk_core trees behind clk_scan, which the 300 ps bounds of the crossings leave too little room to pad. Balancing clk_adc to clk_core at its root in the clock tree stage, as clk_cfg already is, is the fix for the next run.

Not done
--------

Neither trial routed. The routing part of the stage (incremental global route, detailed route of the 785 nets, fillers, extraction) has not run, because the rebuild of the design was in detailed routing at 34 GB at the same time. The final stage therefore still reads the router's database.
