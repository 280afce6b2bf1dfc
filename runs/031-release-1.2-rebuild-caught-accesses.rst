031 Release 1.2 rebuilt, signed off with the caught-access rounds
=================================================================

The bench had no round in which rst_cfg_n catches an access that waits for clk_core logic. A register file whose reset left its SNAP_DATA_LO wait flag set therefore passed every CI check. Commit 790575e adds three such rounds to the reset_cfg run, each followed by a core reset with the AXI port idle, which must answer nothing. The RTL is unchanged. This run rebuilt release 1.2 from an empty build folder on a new machine and ran the whole sign-off with the new bench, so that its gate-level runs include the new rounds.

Run
---

``make final`` at commit 5ff19ac, whose flow inputs are those of release 1.2, from an empty build folder, at 8 threads on a machine with 15 cores and 47 GB. It took 2 h 35 min, with bench builds and a coverage and mutant run beside it. ``make signoff`` at commit 790575e then took 24 min.

The final database is the same file as run 030's::

   ea7bb03e7c8be9872aecc766bb1af8ff4ebc4bcdab78a6b0938e618d225e7b11  6_final.odb

so every layout figure, the picture (``030-release-1.2-new-layout.png``) and ``runs/signoff.csv`` are those of run 030.

Results
-------

``make signoff`` ended::

   PASS  bench        18 of 18 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 1082 s
   PASS  coverage     3 of 3 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 1141 s
   figures: ... synth_cells=79560 ... cell_area_um2=11064 ... power_mw=69.864 period_ns=0.941 setup_slack_ns=0.01552 hold_slack_ns=0.014609 ...
   SIGNOFF PASS hfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and all 8 project checks passed beside it, with clk_cfg against clk_core at 27.2, 22.7 and 18.7 ps at SS, TT and FF as in run 030. The views' manifest names commit 790575e with a clean checkout.

``.ci/run`` with an empty HOME in a fresh clone of commit 9344b32 passed 18 of 18 checks in 27 min, ``bench_fault`` and ``xcheck_wait_fault`` among them.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit 5ff19ac)
     - After (commit 790575e)
   * - reset_cfg run, outputs compared and simulated time
     - 2,572, 4 us
     - 2,704, 5 us
   * - reset_cfg run with the reset of fetch_wait removed
     - passes
     - fails: ``BVALID 0 RVALID 1 with no access outstanding, after a cfg reset caught a SNAP_DATA_LO read``
   * - four-state reset check with that reset removed
     - passes
     - fails: fetch wait unknown at all four checkpoints
   * - twelve bench runs, wall time in sign-off
     - about 15 s (run 030)
     - 17.5 s

Removing the reset of table_wait or of start_wait in a scratch copy fails the TABLE_DATA or the SNAP_CONTROL round in the same way. These two were run by hand and are not in CI.

Not checked
-----------

The rounds catch an access only because rst_cfg_n falls right after the handshake, so the register file has launched the access and enters reset before the core answers. The ports cannot show that an access was caught. ``tests/bench_fault.sh`` in CI fails if the round stops catching the planted fault. The items that run 030 left unchecked stay so.
