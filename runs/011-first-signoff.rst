011 First sign-off of the routed design
=======================================

The routed database of run 010 was taken through the final stage and the GDS (commit 8395898), and sign-off was run on it in groups, each with ``--only`` and a folder of its own, so that the timing and deck results came in while the other groups ran. The project's own checks ran on ``6_final.odb`` with the flow's ``6_final.spef`` (the scan shift on ``5_route.odb``, which has the same netlist). The whole sign-off run in one piece, the RTL match and gate simulation checks, and the hand-off views had not completed when this record was written.

Tool output
-----------

Sign-off, timing group::

   PASS  parasitics   3 of 3 items passed, 379 s
   FAIL  electrical   7 of 13 items passed, 379 s
           fail slew/func/SS: 47 pins over; worst _508_/A2 0.6151 ns (at most 0.32), _511_/A1 0.6033 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 381 s
           fail setup/func/SS: -0.018053 ns (at least 0), u_canceller_y.out_im[0][1]$_DFF_P_/QN to u_freq_detector.square_re_sum[0][31]$_DFF_P_/D; 9 of 15989 endpoints miss, by 0.08764 ns in all
           fail hold/shift/SS: -0.083676 ns (at least 0), u_adc_fifo.write_gray[3]$_DFF_P_/QN to u_adc_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D; 8 of 15988 endpoints miss, by 0.5969 ns in all
   PASS  corners      11 of 11 items passed, 382 s
   PASS  exceptions   3 of 3 items passed, 1004 s
   PASS  clocks       16 of 16 items passed, 1005 s
   PASS  constrained  19 of 19 items passed, 1005 s
   PASS  sdc          25 of 25 items passed, 1005 s

The logic, layout and deck groups::

   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  crossings    8 of 8 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  macros       11 of 11 items passed, 1050 s
   PASS  routing      6 of 6 items passed, 1351 s
   PASS  drc          3 of 3 items passed, 1472 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
   PASS  power        5 of 5 items passed, 586 s
   PASS  equiv        6 of 6 items passed, 96 s
   FAIL  ir           1 of 2 items passed, 971 s
           fail drop/VSS: 5.7557 % (at most 3), 40.3 mV at u_snapshot.u_bank_2.u_macro (11.816, 24.456)
   figures: power_mw=80.993

The clock script with the flow's SPEF, at SS and FF::

   clk_core    6363   6355      0     4     8     286.3   270.3    48.1    30.5   270.3  -32.0 to 5.8
   clk_core    6363   6355      0     4     8     171.1   159.2    33.9    23.9   159.2  -22.0 to 11.4
   clk_cfg - clk_core mean flop arrival: 6.1 ps (limit 80)

Hold at TT, and the scan shift::

   func   TT           24.5           0  6_final.spef
   u_adc_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  340.98  276.37  -64.61 (VIOLATED)
   scan_shift_tb: PASS

Diagnosis
---------

Setup at SS misses by 18 ps on 9 endpoints, against 37 ps at global route, because the extracted wires are faster than the global-route estimate. The paths run from the Y canceller's output register into the detector's square sums and through one mixer X product. Hold in func mode is met at every corner, with 24.5 ps to spare at TT.

Hold in shift mode misses on the ADC FIFO's Gray pointers and acknowledge into the D pins of their synchronizers. In shift mode clk_scan clocks every domain, and the clk_adc tree arrives about 90 ps before clk_core, so these short crossing paths are timed as paths of one clock across two trees. The flow repairs hold in func mode only, where these paths carry ``set_false_path -hold``. Hold buffers on these few paths are the fix, since they cost nothing against the 300 ps bound of the crossings.

The slew misses are the select inputs of the clock multiplexers, which the scan_mode inverter drives across the die from the north pins, and a few data pins of the X canceller. The multiplexers did not stay at their pins (run 009).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (run 010)
     - Routed and extracted
   * - Setup WNS at SS, func (ps)
     - -36.9
     - -18.1 (9 endpoints)
   * - Setup TNS at SS, func (ps)
     - -2,567
     - -87.6
   * - Hold WNS in func mode, worst corner (ps)
     -
     - met at SS, TT and FF (24.5 at TT)
   * - Hold WNS in shift mode (ps)
     -
     - -83.7 at SS, -64.6 at TT, -55.5 at FF
   * - clk_core insertion and skew at SS (ps)
     - 326.5 and 49.2 (estimated, run 009)
     - 286.3 and 48.1
   * - Hold cells, share of cell area
     - 3.17%
     - 3.17%
   * - SLVT share of cells
     - 19.3%
     - 19.3%
   * - Utilization
     - 54.1%
     - 54.1%

Decision
--------

The VSS drop of 5.76% lies at the snapshot bank in the south-west corner, the farthest point from the assumed VSS bumps, and has not been analysed further. Each miss is listed in signoff/pending. The next step is an ECO stage on the routed database that repairs setup in func mode, hold in shift mode and the slews, followed by the whole sign-off run, the hand-off views and ``make signoff`` from a clean checkout.
