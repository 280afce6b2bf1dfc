030 Release 1.2: a new layout from the RTL
==========================================

Release 1.2 had been attempted as a functional ECO on release 1.1's database (runs 028 and 029), which left corner spacing open between the new wires and the held ones. Two further reasons to change the RTL then came up. A freeze of the image canceller (CANCEL_STEP written 0, or rst_cfg_n) applied one unshifted tap update when it fell on one parity of the update cycle, because the update was gated by the STEP of cycle t and shifted by the STEP of cycle t+1. And the clock report accepted a clk_cfg to clk_core balance of up to 80 ps, against the 30 ps of the timing plan.

This run lays release 1.2 out from its RTL instead, with every stage built from an empty build folder in one ``make final`` and then ``make signoff``, at 8 threads, on a machine with 15 cores and 47 GB.

Changes
-------

- RTL (commit e73d03c, the RTL of release 1.2): the tap registers of ``eco/rtl.patch`` and the bench of ``eco/bench.patch`` are in the tree, and the canceller gates the tap update with the STEP of the shift cycle (``step_update <= update && (step_shift != '0)``).
- Bench (commit ba9897f): the directed run ends with 16 freezes by CANCEL_STEP writes and 16 by rst_cfg_n pulses, which must cover both update parities against clk_cfg, and tap 0 must hold across each. On the old gating the run fails at its first round with updates on clk_cfg edges (tap 0 of X from (0, 1) to (-10, 12)).
- Clock tree stage (commit e08fbfe): clk_cfg is balanced to 7 ps of clk_core on estimated wires in place of 15 ps, and the balance loop stops if a buffer turns the gap round. ``scripts/clock_report.tcl`` fails above 30 ps at each corner in place of 80 ps, and ``tests/measure_scripts_test.sh`` shows it failing on a copy of the tree database with the clk_cfg tree delayed by eight buffers (144.4 ps at TT).
- The floorplan, placement, routing, ECO and final scripts and settings are those of release 1.1.

Run
---

``make final`` from an empty build folder at commit 5e552d6, whose flow inputs are those of the release commit, then ``make signoff`` at commit 5498ee4 on the same stages. Elapsed time of each stage, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
   * - Synthesis (Yosys), 79,568 cells
     - 3.5 min
   * - Floorplan, macros, taps, grid
     - 1.5 min
   * - Global placement, I/O placement, resizing, detailed placement
     - 8.5 min
   * - Clock trees and timing repair
     - 17 min
   * - Global route (no overflow, setup -13.5 ps on global-route estimates)
     - 5.5 min
   * - Detailed route (0 violations)
     - 39 min
   * - ECO: repair, routing of every signal net (0 violations, 33 min, 27.4 GB peak), timing check
     - 45 min
   * - Final (fill, merge, reports, GDS)
     - 10 min
   * - Sign-off run, with the views and the project checks beside it
     - 16 min

From synthesis to the final database took 2 h 12 min. The tree stage added six BUFx4f at the clk_cfg root::

   post_cts: clk_core mean arrival minus clk_cfg 62.4 ps
   post_cts: clk_core mean arrival minus clk_cfg 82.8 ps
   post_cts: clk_core mean arrival minus clk_cfg 65.3 ps
   ...
   post_cts: clk_core mean arrival minus clk_cfg 13.0 ps
   post_cts: clk_core mean arrival minus clk_cfg -4.4 ps

The ECO repaired 3 setup endpoints by Vt swaps and 102 hold endpoints with 22 buffers, and its timing on the rerouted design read setup +15.5 ps at SS and hold +14.6 ps at FF.

Results
-------

``make signoff`` ended::

   PASS  slack        36 of 36 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 930 s
   figures: ... synth_cells=79560 die_area_um2=30160 core_area_um2=28292 cell_area_um2=11064 wire_length_um=3.58e+05 power_mw=69.864 period_ns=0.941 setup_slack_ns=0.01552 hold_slack_ns=0.014609 ...
   SIGNOFF PASS hfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project checks beside it, on the same database (``build/own_checks/summary.txt``)::

   PASS clock_report
   PASS hold_tt
   PASS hold_buffers
   PASS vt_mix
   PASS utilization
   PASS check_abstract
   PASS scan_shift
   --- xcheck passed
   8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 026)
     - Release 1.2 (run 030)
   * - Setup, func, SS / TT / FF
     - +16.5 / +127.2 / +173.5 ps
     - +15.5 / +121.4 / +169.8 ps
   * - Hold, func, SS / TT / FF
     - +43.2 / +26.3 / +13.8 ps
     - +37.6 / +27.9 / +14.6 ps
   * - Hold, shift, SS / TT / FF
     - +34.3 / +18.7 / +10.5 ps
     - +28.0 / +24.9 / +14.6 ps
   * - clk_cfg mean register arrival minus clk_core's, SS / TT / FF
     - +17.9 ps at SS
     - +27.2 / +22.7 / +18.7 ps
   * - Skew, SS: clk_core, clk_adc, clk_cfg
     - 45.5, 9.7, 13.8 ps
     - 43.9, 11.6, 10.7 ps
   * - Insertion, SS: clk_core, clk_cfg
     - 280.0, 287.0 ps
     - 286.9, 297.2 ps
   * - SRAM clock pins against the register mean
     - 18.7 to 12.0 ps early at SS, 20.0 to 4.7 at FF
     - 20.3 to 13.3 ps early at SS, 15.8 to 5.6 at FF
   * - Hold buffers
     - 4,473, 4.16% of the area
     - 4,453, 4.11% of the area
   * - SLVT cells
     - 24.75%
     - 24.92%
   * - Static IR drop, VDD / VSS
     - 1.06% / 1.34%
     - 1.54% / 1.33%
   * - Power at TT on the workload
     - 69.7 mW
     - 69.9 mW
   * - Standard cells, cell area, utilization
     - 81,053, 10,953.3 um2, 54.03%
     - 82,198, 11,063.6 um2, 54.42%
   * - Coverage of lines and branches; mutants, all and control
     - 99.5%, 98.8%; 26 of 30, 20 of 20
     - 100%, 99.6%; 30 of 30, 20 of 20

The clk_cfg tree came out 22.8 ps later against clk_core on the routed wires than on the tree stage's estimates at SS (-4.4 ps estimated, clk_cfg the later by 27.2 ps routed), so the balance meets the plan's 30 ps at SS by 2.8 ps. At TT and FF it has 7.3 and 11.3 ps in hand. Scan shift traced 8 chains of 838 or 839 flops with 4 lockup latches. The abstract has 72 open bands and 75 M7 obstructions, none in a band, and the six timing models match the flat block within 1% of each period.

The pins lie on the edges and layers of release 1.1, but the flow places them along their edges after global placement, so several groups moved: adc_y_data now reaches y = 64.524 um, bb_x_data starts at 83.916 um, bb_y_data ends at 60.108 um, the scan ports start at x = 29.964 um and scan_mode sits at 54.924 um.

.. image:: 030-release-1.2-new-layout.png

Not checked
-----------

The DRC deck ran on 62 of the die's 308 windows, as sign-off draws them. The SLVT share of 24.92% lies 0.08 points under its limit of 25%, about 65 cells. The pins were not compared with release 1.1's abstract, since 1.1's database was not rebuilt on this machine; the stretches above are read from the new abstract against the figures of the integration notes of release 1.1.
