027 Release 1.1: one make signoff from an empty build folder
=============================================================

Release 1.1 had been signed off on run 026, whose stages up to the router's database came from run 025 and whose ECO and final stages ran again. This run builds every stage from an empty build folder in one ``make signoff`` at commit 53bc0af, whose flow inputs, RTL, constraints and sign-off configuration are those of the release commit 47241ec (the commits between them change only the README, the documents and the records), at 8 threads, on a machine with 15 cores and 47 GB.

Run
---

``build/`` linked to a new, empty folder; ``make signoff``. Elapsed time of each stage, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
   * - Synthesis (Yosys)
     - 6.5 min
   * - Floorplan, macros, taps, grid
     - 3 min
   * - Global placement, I/O placement, resizing, detailed placement
     - 18 min
   * - Clock trees and timing repair
     - 31 min
   * - Global route
     - 10 min
   * - Detailed route (0 violations)
     - 75 min
   * - ECO: repair, routing of every signal net (0 violations), timing check
     - 104 min
   * - Final (fill, merge, reports)
     - 10 min
   * - Sign-off run (36 min), with the views (29 min) and then the project checks beside it
     - 46 min

From synthesis to the final database took 4 h 22 min, and the whole ``make signoff`` 5 h 8 min. ``make`` exited with 0.

Results
-------

The final database is the same file as run 026's, bit for bit::

   a3bc7d86a711af781ed64502af1d78ffbb064687b9235f3b7f64560f1c35af49  6_final.odb

The stages repeated the logs of runs 025 and 026 where they were compared. The detailed route's passes read 21,877, 3,147, 2,359, 88, 7, 6, 6 and 0 violations, as in run 025. The ECO found no setup violation and 54 hold endpoints, its mending rounds added the same 5 buffers ahead of 3 pins, 99 nets were routed again (47 new), and the ECO router's passes read 21,958, 3,181, 2,454, 87, 16, 15, 14, 14 and 0 violations, ending as in run 026.

``make signoff`` ended::

   PASS  slack        36 of 36 items passed, 522 s
   PASS  ir           2 of 2 items passed, 1431 s
   PASS  clocks       16 of 16 items passed, 1495 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  mutants      2 of 2 items passed, 1804 s
   figures: ... synth_cells=78427 die_area_um2=30160 core_area_um2=28292 cell_area_um2=10953 wire_length_um=3.5085e+05 power_mw=69.722 period_ns=0.941 setup_slack_ns=0.016492 hold_slack_ns=0.010517 ...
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

The hold buffers came to 4,473 cells, 456.11 um2, 4.16% of the cell area, as in run 026.

The run wrote its 15 figures to ``runs/signoff.csv`` (a run with --record compares none, so its record check reads not applicable), and the file came out unchanged (``git diff`` empty), so every recorded figure of run 026 stands for this build. The release run of commit 47241ec judged this same database file.

The layout picture of run 026 (``026-release-1.1-closing-run.png``) shows this database.

Not checked
-----------

The release run was not repeated on this build: the database is the one it judged. The DRC deck ran on 62 of the die's 308 windows, as sign-off draws them.
