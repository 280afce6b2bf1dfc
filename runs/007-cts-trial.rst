007 Clock tree trial
====================

The placed database of run 006 was taken through ``make cts`` to try ``flow/post_cts.tcl`` before the clock tree stage is worked on. The tree was built with the stock settings (BUFx24, the SRAM clock pins on a macro tree of their own). Timing is for the slow corner in func mode with propagated clocks.

Tool output
-----------

The stage's own report, before the hook (``4_cts_final.rpt``)::

   tns max -19572.41
   wns max -338.02

Repair in the hook (``4_1_cts.log``)::

   [INFO RSZ-0094] Found 149 endpoints with setup violations.
       final |       0 |      98 |       65 |      1 |    10 |    +0.0% |    0.082 |        0.0 |        0.0 |      0 | u_halfband_y.g_part\[1\].g_sample...
   [INFO RSZ-0046] Found 5394 endpoints with hold violations.
       final |       0 |      36 |            0 |    +2.9% | -69.336 | -2975.558 | u_adc_fifo.capture[6]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After the hook (``4_cts_post_repair.rpt``, and ``make reports REPORT_STAGE=4_cts`` alike)::

   tns max -3.46
   wns max -1.61
   Path Group: clk_adc   -68.59   slack (VIOLATED)
   Path Group: clk_cfg    20.05   slack (MET)
   Path Group: clk_core  -16.41   slack (VIOLATED)

Diagnosis
---------

The hook works as intended: the constraints are read against the built tree, so the port budgets count from the mean clock arrival, and the repair at both corners takes setup from -338.0 ps to -1.6 ps. Hold is left at -68.6 ps on the ADC capture registers (``u_adc_fifo.capture``), whose clock arrives about 280 ps after the pin while the bus holds its data for 60 ps, and at -16.4 ps in clk_core. The tree of clk_cfg has 161 ps of setup skew between the AXI slave and the register file's clock gate.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS after the hook
     - -1.6 ps, -3.5 ps
   * - Hold WNS (fast corner)
     - -68.6 ps (clk_adc), -16.4 ps (clk_core)
   * - Buffers and tie cells after the hook
     - 12,820
   * - Cell area after the hook
     - 14,816 um2
   * - Run time at 8 threads
     - 22.7 min

Decision
--------

``flow/post_cts.tcl`` stays as written. The clock tree stage still has to move the SRAM clock pins onto the register tree, set the clock wire layer and buffers, and meet hold on the ADC bus.
