029 Release 1.2 tap ECO, second pass
====================================

The second pass of the tap ECO on release 1.1's signed-off database (run 027's ``6_final.odb``, SHA-256 a3bc7d86), at 8 threads, with two changes against run 028 and two attempts at routing with obstructions in place of special wires. ``make tap_eco`` ran the cones and the placement (flow inputs of commit 7df63dc; the placement and repair scripts did not change after it). After the two obstruction attempts were stopped, the routing attempts, the final step, the report and the GDS were run by hand with the stage's own commands (the Makefile's loop as a script) and the flow inputs of commit 48357c3, and the stamp of ``make tap_eco`` for those inputs was written afterwards. Its sign-off run ends ``SIGNOFF FAIL hfe_eco``, so release 1.2 is not signed off and release 1.1 stays the signed-off release.

Changes against run 028
-----------------------

- ``repair_design`` limits the new nets to 100 um. Run 028 had left an INVx2 on a 164 um tap net of the Y canceller with a slew of 0.354 ns at SS. The repair added 23 buffers::

     eco: 483 s: cells added 770 (by Vt: R 590 L 180), cells removed 382
     eco: 490 s: 1261 nets to route

- The goals come from this trial placement, with 10% in hand, and nets_rerouted counts the 382 nets removed with the old cones as well: cells_added at most 847, cells_removed 382, cells_moved 0, nets_rerouted at most (1,261 + 1,237 + 382) x 1.1 = 3,168.

Routing with obstructions
-------------------------

On run 028's layout, the router's check (``drt::check_drc``) reported the corner-spacing marker between ``_75_`` (routed) and ``_141_`` (held) at (87.147, 100.644) um with both nets as plain wires, did not report it once ``_141_`` was a special net (special wire types ROUTED, FIXED, SHIELD and COVER alike), and reported it again once ``_141_``'s shapes were obstructions. Two attempts followed.

1. Every held shape as an obstruction (2,962,775 obstructions). The first pass left 6,918 violations and needed 44 GB of the machine's 47; the run was stopped in the second pass::

      tap_eco_route: 66 s: 79412 nets held with 1325239 shapes and 128546 patches as 2962775 obstructions
      [INFO DRT-0199]   Number of violations = 6918.
      [INFO DRT-0267] cpu time = 01:29:28, elapsed time = 00:14:03, memory = 42110.41 (MB), peak = 43923.51 (MB)

2. Held shapes within 1 um of the new nets' global-route guides as obstructions, the rest as special wires (694,114 shapes, 1,407,804 obstructions). The violations fell from 12,908 to 92 and stayed there, 72 of them end-of-line keep-outs on M2. The process then grew to 48 GB and was killed by the kernel (``Out of memory: Killed process 506 (openroad.bin) ... anon-rss:48639276kB``)::

      tap_eco_route: 71 s: 694114 held shapes within 1000 nm of the 43959 guides of the routed nets made 1407804 obstructions
      [INFO DRT-0199]   Number of violations = 12908.   (then 1508, 1190, 228, 130, 115, 104, 92, 92)

   An obstruction is a rectangle of its own, so each piece of a held wire ends where the next begins, and the router keeps the end-of-line rules at ends that the wire does not have.

Routing with special wires
--------------------------

The stage went back to run 028's method. The first attempt left 4 violations and named one held net (``u_canceller_y._7479_``) for the second, which ended clean::

   tap_eco_route: 27 s: 1238 nets over the 770 new cells or named by an earlier attempt (7) routed again as well, 2499 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   tap_eco_route: 2585 s: 2499 nets spliced into .../5_9_tap_eco_spliced.def
   tap_eco: 72 M7 obstructions in the spliced layout

Sign-off
--------

``signoff run signoff/hfe_eco.toml --record -j 8``, with the four rows of run 028 still in signoff/pending::

   FAIL  electrical   fail pending/*: nothing fails under the pending row hfe_eco:electrical: remove the row
   FAIL  goals        fail pending/*: nothing fails under the pending row hfe_eco:goals: remove the row
   OPEN  drc          fail rule/M2.S.6: 63, rule/M3.S.6: 146
   OPEN  routing      fail rules/Corner_Spacing/M2: 126, M3: 362, M4: 5
   SIGNOFF FAIL hfe_eco (not signed off): 25 passed; failed: electrical, goals; open: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The slew and the goal now pass, and their rows were removed. ``signoff run signoff/hfe_eco.toml --only electrical,goals --out build/signoff/hfe_eco_rows`` then judged electrical without its row, and the goals with frozen and size beside them::

   PASS  size         2 of 2 items passed, 81 s
   PASS  frozen       7 of 7 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 332 s
   ERROR goals        5 of 8 items passed, 0 s

The goals of the frozen and size figures (cells_added, cells_removed, cells_moved, nets_rerouted, synth_cells) passed; the three errors are goals on figures of checks that this partial run did not make (bench throughput and latency, die area), which the full run had judged as passing. Equiv, rtl, gatesim, bench, coverage (100% lines, 99.6% branches), mutants (30 of 30, 20 of 20 control), frozen (0 changes to ports, pins, pin order, outline, placement and clock tree), slack, clocks, crossings, power, ir and lvs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 026)
     - 1.2, run 028
     - 1.2, this run
   * - cells added, removed, moved
     -
     - 747, 382, 0
     - 770, 382, 0
   * - nets rerouted (sign-off)
     -
     - 2,666
     - 2,769 (goal at most 3,168)
   * - setup SS / TT / FF, func
     - +16.5 / +127.2 / +173.5 ps
     - +15.2 ps at SS
     - +15.3 / +127.2 / +173.5 ps
   * - hold func SS / TT / FF
     - +43.2 / +26.3 / +13.8 ps
     - +42.3 / +20.4 / +10.3 ps
     - +41.9 / +19.8 / +9.7 ps
   * - hold shift SS / TT / FF
     - +34.3 / +18.7 / +10.5 ps
     - +36.4 / +18.4 / +2.0 ps
     - +35.2 / +17.8 / +1.7 ps
   * - worst slew at SS
     - met
     - 0.354 ns (tap_eco_cell_408/B)
     - met
   * - power at TT, IR drop VDD / VSS
     - 69.7 mW, 1.06% / 1.34%
     - 69.8 mW, 1.37% worst
     - 69.8 mW, 1.06% / 1.37%
   * - corner-spacing markers, DRC corner errors
     - 0, 0
     - 475, 195
     - 493, 209

The three routing attempts (special wires, all obstructions, obstructions near the guides) missed corner spacing, so the routing and DRC classes stay in signoff/pending with this run's figures and cause. The release run of ``signoff/hfe_eco.toml`` was not made, since the configuration does not pass.
