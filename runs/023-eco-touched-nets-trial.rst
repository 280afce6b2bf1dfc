023 ECO routing of the touched nets only, on run 022's database
==============================================================

The ECO stage takes the wires off every signal net and routes the whole block again, which took 69 minutes of run 022's ECO stage. This trial routed only the nets that the repair touched, in the stage's own router session, on run 022's repaired database (``5_4_eco_grt.odb``, flow inputs of commit f422766), at 8 threads.

Method
------

``flow/eco_route.tcl`` with ``HFE_ECO_ROUTE=touched`` keeps the wires of every net that still has them and takes their guides off, so that the router reads guides only for the nets whose wires the repair session took off. Nets that report DRT-1231 (a pin without an access point) were to lose their wires too, through ``HFE_ECO_EXTRA_NETS``, for a second attempt. The database held 114,158 signal nets, 114,150 with guides and 114,059 with wires, so 99 nets were left to route::

   trial: 0 extra nets destroyed, guides cleared on 114059 nets, 99 nets to route
   [INFO DRT-0036] M1 guide region query size = 246.
   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 01:01:18, elapsed time = 00:07:53, memory = 1877.50 (MB), peak = 1922.64 (MB)
   [INFO DRT-0184] Done with 436 vertical wires in 9 frboxes and 313 horizontal wires in 6 frboxes.

Result
------

Pin access for the whole block took 7.9 minutes. The first pass then worked through the whole die although only 99 nets had guides, and its memory grew faster than the route stage's own::

       Completing 10% with 0 violations.
       elapsed time = 00:02:10, memory = 14422.72 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:06:31, memory = 29674.02 (MB).
   Out of memory: Killed process 25793 (openroad.bin) total-vm:36994064kB, anon-rss:36283116kB

The kernel stopped the router at 36 GB, before 30% of the first pass, with about 10 GB taken by synthesis runs beside it. The route stage of run 022 held 20 GB at the same point and peaked at 35 GB. No DRT-1231 was reported before the stop, so the second attempt with further nets did not arise.

.. list-table::
   :header-rows: 1

   * - ECO routing
     - Nets routed
     - Time
     - Peak memory
     - Result
   * - every signal net (run 022)
     - 114,076
     - 69 min
     - about 35 GB
     - 0 violations
   * - touched nets only (this run)
     - 99
     - stopped at 14 min
     - 36 GB at stop
     - killed in the first pass

The full reroute is kept. The router in a session of its own visits every region of the die in its first pass whatever the number of nets to route, and with the kept wires its memory rose twice as fast as in a full route, so routing only the touched nets saves no time here and does not fit the machine at this size. The trial was not repeated at fewer threads, and its violations and slack were never reached.
