014 Rebuild from a clean checkout and the whole sign-off run
=============================================================

A fresh clone of commit 9cdd264 (the 2 um top straps of run 012) was built with an empty ``build`` folder: ``make route``, then ``make signoff`` at commit 18fa665, whose flow inputs up to the GDS are those of 9cdd264 (the stage hashes did not change). ``make signoff`` ran the final stage, the GDS, the hand-off views, the whole sign-off run with ``--record``, and the project's own checks. At 8 threads the stages took 11 minutes for Yosys, 3 for the floorplan, 25 for placement, 30 for the clock trees, 14 for global routing, 145 for detailed routing (no violation left after the fourth pass; the ECO trials of run 013 shared the cores meanwhile), 10 for the final stage and GDS, 10 for the views and 43 for the sign-off run.

.. image:: 014-clean-rebuild.png

Sign-off, whole run
-------------------

::

   SIGNOFF FAIL hfe (not signed off): 24 passed; failed: rtl, ir; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  ir           2 of 3 items passed, 1443 s
           fail pending/drop/VSS: nothing fails under the pending row hfe:ir:drop/VSS: remove the row
   FAIL  rtl          5 of 6 items passed, 2217 s
           fail registers: 525 of 8306 registers' next states differ from the RTL: u_canceller_x.correlation_im_carry[0][10], ...
   PASS  drc          3 of 3 items passed, 2288 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Figure
     - run 011 (1.6 um top straps)
     - run 014 (2 um top straps)
   * - static drop, VDD
     - 2.21%
     - 1.70% (11.9 mV)
   * - static drop, VSS
     - 5.76% at the south-west snapshot bank
     - 1.64% (11.5 mV) at the same bank
   * - setup, func, SS
     - -18.1 ps on 9 endpoints, TNS -87.6
     - -16.8 ps on 9 endpoints, TNS -34.3
   * - hold, shift, SS / TT / FF
     - -83.7 / -64.6 / -55.5 ps
     - -102.1 / -79.7 / -68.3 ps, 9 to 37 endpoints
   * - hold, func, SS / TT / FF
     - met
     - 39.8 / 23.7 / 11.6 ps
   * - slew misses at SS
     - 47 pins
     - 9 pins (the scan clock multiplexer selects)
   * - power (workload, TT)
     - 81.0 mW
     - 80.9 mW
   * - cell area, utilization
     - 14,641 um2, 54.1%
     - 14,634 um2, 54.1%

The wider top straps cut the VSS drop to a third, so the IR row of signoff/pending no longer applies; the run fails ir only because that row was still listed. The rtl check fails on register names, not on function: Yosys infers the cancellers' and the detector's register arrays as memories, drops the constant bit 0 of each carry word and numbers the remaining bits from 0 (signoff/pending gives the evidence and the fix). Every other check passes or has nothing to judge, and the record check wrote the run's 15 figures to ``runs/signoff.csv``.

The placement came out differently from run 010 although only the floorplan's top straps changed, so the worst setup path moved from the Y canceller to the detector's fourth-power sums. The shift-mode hold misses grew with it: the clk_adc tree sits about 100 ps ahead of the clk_core tree at SS.

Project checks
--------------

Run by ``make signoff`` on ``6_final.odb`` with the flow's ``6_final.spef``: 6 passed, 2 failed, so the target ended with an error after 74 minutes, as it should while items are open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock_report
     - FAIL: SRAM clock pins 25.4 ps early to 8.5 ps late at SS, 17.7 early to 8.2 late at FF; clk_core skew 40.6 ps and insertion 286.4 ps at SS; clk_cfg 3.4 ps from clk_core
   * - hold_tt
     - FAIL: shift mode -79.7 ps on 9 endpoints, as sign-off's hold/shift/TT; func mode 23.7 ps
   * - hold_buffers
     - PASS: 4,679 cells, 3.26% of the standard-cell area
   * - vt_mix
     - PASS: SLVT 19.24% of the cells
   * - utilization
     - PASS: 54.09% of the core, 47.83% of the core less the macros
   * - abstract
     - PASS: 60 M7 obstructions, none in a band
   * - scan_shift
     - PASS: 8 chains of 970 or 971 flops, 6 lockup latches
   * - xcheck
     - PASS
