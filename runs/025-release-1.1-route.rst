025 Release 1.1: routing and the ECO repair
===========================================

``make signoff`` went on from run 024's clock tree stage (flow inputs of commit e10e5d7) through global and detailed routing and into the ECO stage, at 8 threads.

Routing
-------

Global routing closed without overflow on 81,475 nets (477,853 um), the busiest layer M2 at 37.6%. The detailed route converged in about 79 minutes::

   [INFO DRT-0199]   Number of violations = 21877.
   [INFO DRT-0199]   Number of violations = 3147.
   [INFO DRT-0199]   Number of violations = 2359.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The routed database holds 81,006 placed standard cells with 10,948.8 um2 of area, against 113,702 cells and 14,803.1 um2 in release 1.0 (run 022).

.. image:: 025-release-1.1-route.png

ECO repair
----------

The ECO stage timed the router's database on its extraction in both modes, sized the SRAM clock buffers, repaired and legalized:

.. list-table::
   :header-rows: 1

   * - Scene
     - Routed (ps)
     - Repaired, before its routing (ps)
   * - setup, func, SS
     - +16.6
     - +16.6
   * - hold, func, SS and FF
     - +0.1, +4.8
     - +42.3, +15.1
   * - hold, shift, SS
     - -16.3, TNS -38.4
     - +1.1
   * - hold, shift, FF
     - -25.9, TNS -89.2
     - +15.1

Every SRAM clock pin came out 1.2 to 20.0 ps ahead of the register mean at both corners, inside the window of 0 to 30 ps (``sram_clock_buffer_5``: -13.7 ps at SS, -1.2 ps at FF). Legalization locked 80,998 cells, and 89 nets lost their wires, 43 of them new. The stage then routes every signal net again, as in run 022.

Not finished
------------

At the time of this record the ECO stage's routing, the final stage, the views, the sign-off run and the project's checks of the repaired database had not finished, so release 1.1 has no sign-off verdict yet. A sign-off run on the router's database without the ECO (variant ``route``, ``signoff run signoff/hfe.toml -D flow_variant=route``) was started beside it to show the classes that the repair does not touch. The shift-mode hold margin of +1.1 ps at SS after the repair is thin against sign-off's own timing.
