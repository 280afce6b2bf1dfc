026 Release 1.1: closing run
============================

Run 025's sign-off missed hold in shift mode on one endpoint, rst_cfg_n into the first stage of its reset synchronizer (-8.2 ps at SS, -12.2 ps at FF). The ECO stage timed shift mode with a hold budget on the scan_in ports only, so its repair did not see the reset ports. Its clock report also put one SRAM clock pin 0.9 ps late of the register mean at FF, outside the window of 0 to 30 ps early.

Changes
-------

The ECO stage (``flow/eco.tcl``, ``flow/eco_timing.tcl``) was changed in four steps, each judged on its own log before the routing started again:

- Every input that is not a clock gets the shift-mode hold budget, as in sign-off's shift constraints. A single budget for both corners (the smaller mean) put the inputs 131 ps early at SS, and the ECO then read -128.4 ps of hold that sign-off does not see, so the run was stopped after its first timing.
- Shift is read as one mode for each corner, and each corner's budget is the early arrival at the register nearest that corner's mean clk_scan arrival, which is what sign-off's reference pin gives. The ECO's budgets came out at 166.1 ps (FF) and 286.5 ps (SS), against 166.6 and 286.4 ps in sign-off, and its timing then showed rst_cfg_n at -12.3 ps at FF, as sign-off had.
- The SRAM clock buffers are sized for 5 to 25 ps early, 5 ps inside the window, and the search tries the SLVT sizes too. With LVT alone ``sram_clock_buffer_4`` and ``_5`` stayed at -2.4 and -1.2 ps at FF, and with the SLVT sizes they came to -5.1 and -6.0 ps (BUFx6f_ASAP7_75t_SL).
- The mending rounds after the hold repair buffer every register data pin with less than 5 ps of hold slack, not only those below 0. With 0 as the target, the overflow synchronizer's path came out of the rounds at +0.6 ps at FF, and with 5 ps it reached +12.3 ps after a third buffer.

Every other stage was reused from run 025 (flow inputs of commit e10e5d7 up to the router's database), as the stage hashes allowed.

Results
-------

The ECO found no setup violation. Its hold repair found 54 endpoints under its 15 ps margin and could not bring every one there (RSZ-0064), and the mending rounds then added 5 buffers ahead of 3 pins. 99 nets were routed again, 47 of them new. The full reroute converged to 0 violations in 78 minutes at 8 threads (27.6 GB peak)::

   [INFO DRT-0199]   Number of violations = 21958.
   [INFO DRT-0199]   Number of violations = 3181.
   [INFO DRT-0199]   Number of violations = 2454.
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

``make signoff`` (commit 5183032 for the flow) then ended::

   PASS  slack        36 of 36 items passed, 491 s
   PASS  ir           2 of 2 items passed, 2008 s
   SIGNOFF PASS hfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - Setup, func, SS
     - +16.8 ps
     - +16.5 ps
   * - Hold, func, SS / TT / FF
     - pass
     - +43.2 / +26.3 / +13.8 ps
   * - Hold, shift, SS / TT / FF
     - -8.2 / -10.2 / -12.2 ps
     - +34.3 / +18.7 / +10.5 ps
   * - SRAM clock pins against the register mean, FF
     - -20.4 to +0.9 ps
     - -20.0 to -4.7 ps
   * - Power at TT on the workload
     - 69.7 mW
     - 69.7 mW
   * - Static IR drop, VDD / VSS
     - 1.05% / 1.35% (before the ECO)
     - 1.06% / 1.34%
   * - Placed standard cells, cell area
     - 81,049, 10,953.1 um2
     - 81,053, 10,953.3 um2
   * - Hold buffers
     - 4,466, 4.16% of the area
     - 4,473, 4.16% of the area

Every project check passed on the same database: the clock report at SS, TT and FF (clk_core skew 45.5 ps and insertion 280.0 ps at SS, clk_cfg 17.9 ps from clk_core), TT hold in both modes, hold buffers, Vt mix (SLVT 24.75% of the cells), utilization (54.03%), the abstract (72 bands, 57 M7 obstructions, none in a band), scan shift through all 8 chains and the four-state reset check. The views were written and matched the flat block within 1% of each period.

.. image:: 026-release-1.1-closing-run.png

Not checked
-----------

The DRC deck ran on 62 of the die's 308 windows, as sign-off draws them. The SLVT share of 24.75% lies 0.25 points under its limit of 25%, about 200 cells.
