010 First route
===============

The clock tree database of run 009 was taken through global and detailed routing (commit 8395898), with the repair after global routing skipped. An earlier attempt on the run 008b database, with that repair on, was stopped in the repair.

Tool output
-----------

The stopped attempt, about 25 minutes into ``repair_design`` after global routing::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       38000 |     +0.0% |       0 |       0 |             0 |     75838

Global routing of this run (``5_1_grt.log``, ``5_global_route.rpt``)::

   M2              868107        350347           40.36%             0 /  0 /  0
   M3             1137329        289458           25.45%             0 /  0 /  0
   M7              390139           197            0.05%             0 /  0 /  0
   Total          4754324        805425           16.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 636035 um
   [INFO ANT-0002] Found 0 net violations.
   tns max -2567.47
   wns max -36.87
   _508_/A2                              320.00  672.43 -352.43 (VIOLATED)

Detailed routing (``5_2_route.log``), its first pass and its end::

   [INFO DRT-0199]   Number of violations = 26261.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0      2   2397     54    260     12     45      2     21      0      1
   eolKeepOut           0      0   8985      0    631      0    229      0      3      0      0
   [INFO DRT-0267] cpu time = 03:52:44, elapsed time = 00:31:06, memory = 29658.49 (MB), peak = 31120.91 (MB)
   [INFO DRT-0199]   Number of violations = 2441.
   [INFO DRT-0199]   Number of violations = 1372.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 470880 um.
   Total wire length on LAYER M7 = 112 um.
   [INFO DRT-0267] cpu time = 11:11:37, elapsed time = 01:31:28, memory = 29548.89 (MB), peak = 32495.47 (MB)

Diagnosis
---------

``repair_design`` after global routing spent about 40 ms on each net and had changed none after 38,000 of 114,000, so the repair would have taken over an hour. It is skipped (``SKIP_INCREMENTAL_REPAIR = 1``), and the 37 ps of setup that global routing costs against the estimate of the clock tree stage is left for an ECO on the routed database.

Global routing has no overflow, and M7 carries 197 um of signal wire between the bands. The slew misses are on the select inputs of the scan clock multiplexers, which the scan_mode inverter at the north edge drives across the die, and on two data pins. The first pass of detailed routing leaves 26,261 violations, nearly all on M2 and M3, end-of-line keep-out and spacing in the densest rows. The later passes clear them, and the router ends with none after 91 minutes at 8 threads and 32.5 GB at its peak.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree stage (run 009)
     - Global route
   * - Setup WNS at SS (ps)
     - 0 (8.9 over the margin)
     - -36.9
   * - Setup TNS at SS (ps)
     - 0
     - -2,567
   * - Overflow
     -
     - none
   * - Wire length (um)
     -
     - 636,035
   * - Router violations at the end
     -
     - 0
   * - Run time at 8 threads
     - 28 min
     - 15 min, and 91 min of detailed routing

Decision
--------

The routed database goes on to the final stage, the GDS and sign-off. The setup left after routing needs an ECO stage on the routed database.
