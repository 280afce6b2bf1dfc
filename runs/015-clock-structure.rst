015 Clock structure: multiplexers, shift-mode balance and SRAM taps
===================================================================

These trials ran on the placed database of run 014 (``3_place.odb``, flow inputs of commit 9cdd264) at 4 threads, first with short probe scripts that printed the three clock multiplexers' places after each command of the clock tree stage, then as a whole clock tree stage with the changes of commit 7a93e4f. The figures below are on estimated wires. The routed figures come from run 018.

Where the multiplexers went
---------------------------

``flow/pre_cts.tcl`` moves each multiplexer (an AO21 after synthesis) beside its clock pin on the south edge, yet after run 014's tree stage they stood 50 to 110 um away. The probes show that the detailed placement leaves them in place and that ``clock_tree_synthesis`` itself moves them, towards the sinks of the tree that each one drives::

   probe after_detailed_placement _514_ AO21x2_ASAP7_75t_L 109.728 2.160 PLACED
   probe after_cts                _514_ AO21x2_ASAP7_75t_L 124.837 75.869 PLACED
   probe after_cts                _508_ AO21x2_ASAP7_75t_L 30.877 63.992 PLACED
   probe after_cts                _511_ AO21x2_ASAP7_75t_L 72.376 114.479 PLACED

The tree builder prints nothing when it does this. It leaves a locked cell alone, so ``pre_cts.tcl`` now legalizes the multiplexers at their pins and sets them LOCKED::

   probe after_cts                _514_ AO21x2_ASAP7_75t_L 109.728 2.160 LOCKED

The scan_mode inverter and the AND of clk_scan and scan_mode, which drive the select and scan inputs of all three multiplexers, are moved beside them. With scan_mode freed from case analysis, a repair then found the two nets whose slew broke the limit in run 014's shift mode (``RSZ-0034 Found 2 slew violations``, three buffers inserted).

With the multiplexers at the pins, each tree starts with a wire of about 100 um from the multiplexer to its root buffer. That added about 35 ps of estimated insertion at SS, where ``post_cts.tcl`` tunes the SRAM taps (clk_core register mean 367.2 ps against 332.7 ps in run 014). The routed insertion is judged in run 018.

Shift-mode balance
------------------

In shift mode clk_scan drives the three trees through the multiplexers. ``post_cts.tcl`` puts a probe clock on clk_scan with scan_mode at 1, and inserts BUFx4f buffers ahead of the scan input of the clk_adc multiplexer until clk_adc lies within 10 ps of clk_core. The functional clk_adc path does not pass these buffers. In the trial six buffers took the gap from 99.7 ps to -3.7 ps::

   post_cts: shift mode, clk_core mean arrival minus clk_adc 99.7 ps
   post_cts: shift mode, clk_core mean arrival minus clk_adc 83.0 ps
   ...
   post_cts: shift mode, clk_core mean arrival minus clk_adc -3.7 ps

SRAM clock taps
---------------

In run 014 three NCO table pins stayed 1 to 8 ps late on the strongest buffer at the leaf tap, and the upper tap was about 50 ps earlier. The settings now add chains from the upper tap, a BUFx2 or BUFx4f ahead of the SRAM buffer. In the trial the table pins chose those chains.

Setup margin
------------

Run 014's tree stage repaired setup to 10 ps on estimated wires, and the detector's fourth-power paths then missed by 16.8 ps once routed. The margin is now 30 ps. The trial's repair ended at 28.5 ps with 309 buffers and 320 resized cells, and hold repair added 22 buffers.

.. list-table::
   :header-rows: 1

   * - Figure at SS, estimated wires
     - run 014 tree stage
     - trial
   * - multiplexers after the tree
     - 50 to 110 um from their pins
     - at their pins
   * - clk_core minus clk_adc in shift mode
     - about 100 ps
     - -3.7 ps
   * - SRAM pins against the register mean
     - -27.0 to +7.3 ps
     - -31.5 to -3.8 ps
   * - clk_core register mean at the SRAM tuning
     - 332.7 ps
     - 367.2 ps
   * - clk_core after repair, clock report
     - not measured
     - mean 344.1 ps, skew 63.1 ps
   * - setup after repair
     - 10.1 ps (margin 10)
     - 28.5 ps (margin 30)

Two NCO table pins came 0.7 and 1.5 ps outside the window on the earliest chain. The chains with a BUFx2 ahead of a BUFx6f or BUFx4f were added after the trial, to fill that step, and were not tried before the rebuild of run 018. The clock report on the trial's database failed the 350 ps insertion limit on estimated wires (clk_core 362.3 ps, clk_cfg 350.3 ps). Run 014's estimate read about 60 ps above its routed insertion, so the limit is judged on the routed design only.
