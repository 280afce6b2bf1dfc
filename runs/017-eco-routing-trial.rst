017 ECO stage with its routing, on run 014's database
=====================================================

``flow/eco.tcl`` ran whole for the first time, at 4 threads on the routed database of run 014 (``5_3_fillcell.odb``, flow inputs of commit 9cdd264), with the settings of commit 7a93e4f. Its repair and legalization ran as in run 013, and its detailed routing was stopped 20% into the first pass because the session's memory would not have lasted.

Repair
------

Before any change the stage read sign-off's figures of run 014 exactly. The repair met setup in func mode and left shift-mode hold short, because the clk_adc tree still sat about 100 ps ahead of clk_core in that database.

.. list-table::
   :header-rows: 1

   * - Scene
     - before (ps)
     - after repair, before routing (ps)
   * - setup, func, SS
     - -16.8, TNS -34.3
     - 2.8
   * - hold, func, SS and FF
     - 39.8, 11.6
     - 37.4, 15.1
   * - hold, shift, SS
     - -102.1, TNS -685.1
     - -17.1, TNS -43.0
   * - hold, shift, FF
     - -68.3, TNS -591.9
     - -45.0, TNS -434.5

The SRAM buffer sizing took 590 s for eight buffers and left pins from 24.3 ps early to 3.0 ps late at SS. Legalization locked 112,170 unchanged cells, and 1,248 nets lost their wires, 477 of them new.

Routing
-------

The incremental global route closed in seconds, but ``detailed_route`` read guides for every net of the block (927,923 of them) and started a whole first pass, as the route stage does. The session already held the extraction of four scenes, and its memory grew faster than the route stage's own::

   [INFO DRT-0267] cpu time = 01:07:03, elapsed time = 00:16:53, memory = 6946.02 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:03:55, memory = 18854.25 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:38, memory = 33773.78 (MB).

The route stage of run 014 stood at 10.4 and 20.0 GB at the same points and peaked at 32.8 GB. At 41 GB of the machine's 47 GB, with the rebuild of run 018 in its clock tree stage beside it, the trial was stopped.

Result
------

The stage's routing has not been completed, so the final stage still reads the router's database and the ECO is not in the path to the GDS. Two changes are planned. The routing moves to a session of its own that reads the repaired database without the timing data, as the route stage does. The pin access pass (17 minutes here at 4 threads) and the first routing pass over the whole block make the stage cost about as much as the route stage itself, so the stage is kept for what the clock tree stage cannot reach.
