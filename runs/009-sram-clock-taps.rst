009 SRAM clock taps and scan enable buffering
=============================================

The clock tree stage of run 008b was run again with two changes to ``flow/post_cts.tcl`` (commit 8395898): each SRAM clock buffer sits beside a leaf buffer of the register tree and is timed at two taps and four drives, and ``repair_design`` buffers ``scan_en`` before the hook edits the netlist. A first attempt with ``repair_design`` after the edits stopped 14 minutes in.

Tool output
-----------

The stopped attempt (``4_1_cts.log``)::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   Error: cts.tcl, 90 ORD-2018

The completed stage::

   [INFO RSZ-0038] Inserted 312 buffers in 1 nets.
   post_cts: u_nco.u_table_0.u_macro clock from the upper tap through BUFx4f_ASAP7_75t_L
   post_cts: u_nco.u_table_1.u_macro clock from the leaf tap through BUFx24_ASAP7_75t_L
   post_cts: clk_core mean arrival minus clk_cfg 1.6 ps
   post_cts: 7458 scan inputs reconnected by clock leaf
   [INFO RSZ-0040] Inserted 148 buffers.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   worst slack max 8.86

The clock script on the database with estimated wires (SS, then FF)::

   clk_adc     1117   1114      3     0     0     203.6   198.9     9.6     9.6   198.9  -
   clk_core    6363   6355      0     4     8     326.5   310.3    49.2    37.8   310.3  -33.0 to 4.3
   clk_cfg      295    292      3     1     0     315.2   311.2    11.8    11.8   311.1  -
   clk_core    6363   6355      0     4     8     204.6   181.9    45.4    23.0   181.9  -22.7 to 22.7

The scan shift of the netlist written from this database::

   scan_shift: chain 0 traced, 970 flops, 2 lockup latches, 970 inversions
   scan_shift_tb: PASS

Diagnosis
---------

The stop came from ``repair_design`` meeting a pin of a cell that the hook had removed with an odb call, which the timer still held. Run first, it finds the one net with slew and capacitance faults, ``scan_en``, and buffers it. The later repairs meet no such pin.

The taps bring the SRAM pins from 18 to 85 ps late (run 008b) to between 33 ps early and 4 ps late at SS. A tree level is about 50 ps, so the drive of the SRAM buffer does the fine step, and the drives scale differently over the corners: the same choice spans 23 ps early to 23 ps late at FF. Every domain now meets the skew and insertion limits at all three corners with estimated wires, and clk_cfg is within 2.2 ps of clk_core. The SRAM window of 0 to 30 ps is missed by up to 23 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure at SS, estimated wires
     - Run 008b
     - Run 009
   * - clk_core insertion, all sinks (ps)
     - 391.3
     - 326.5
   * - clk_core skew, all sinks (ps)
     - 204.5 (clock gates counted)
     - 49.2
   * - SRAM clock offset from the register mean (ps)
     - 17.8 to 84.8
     - -33.0 to 4.3 (FF: -22.7 to 22.7)
   * - clk_cfg minus clk_core, mean (ps)
     - 4.6
     - 0.8
   * - Setup worst slack after the hook (ps)
     - 9.4
     - 8.9
   * - Buffers on scan_en
     - none
     - 312

Decision
--------

The database goes on to routing. The SRAM offsets stay open; a tap search that times every corner, or a tree that gives the SRAMs a leaf level of their own, is the next step.
