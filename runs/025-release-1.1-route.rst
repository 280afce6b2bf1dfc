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

Sign-off on the router's database
----------------------------------

A sign-off run on the router's database without the ECO (variant ``route``: ``5_3_fillcell.odb`` through the stock final stage, then ``signoff run signoff/hfe.toml -D flow_variant=route -j 6``) shows what the repair does not touch::

   FAIL  slack        32 of 36 items passed, 796 s
           fail hold/func/SS: -1.1e-05 ns (at least 0), scan_in[3] to u_mixer_y.out_i[11]$_SDFF_PN0_/SI; 1 of 13864 endpoints miss
           fail hold/shift/SS: -0.021569 ns (at least 0), scan_in[2] to u_adc_fifo.u_read_gray_sync.first_stage[2]$_DFF_P_/SI; 9 of 13880 endpoints miss
           fail hold/shift/TT: -0.021872 ns (at least 0), u_adc_fifo.overflow_toggle$_DFFE_PP_/QN to u_regs.u_overflow_sync.first_stage$_DFF_P_/D; 9 of 13880 endpoints miss
           fail hold/shift/FF: -0.025864 ns (at least 0), u_adc_fifo.overflow_toggle$_DFFE_PP_/QN to u_regs.u_overflow_sync.first_stage$_DFF_P_/D; 11 of 13880 endpoints miss
   SIGNOFF FAIL hfe (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed on that database, among them routing, DRC, LVS, the grid, electrical, clocks (port skew at most 17.6 ps at SS), crossings, equivalence, gate simulation and the goals (synth_cells 78,427 of at most 99,187, die 30,160 um2). The record check fails only because ``runs/signoff.csv`` still holds release 1.0's figures. The figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 022, after the ECO)
     - Release 1.1 (router's database, before the ECO)
   * - Power at TT on the workload
     - 80.9 mW
     - 69.7 mW
   * - Static IR drop, VDD / VSS
     - 1.03% / 1.64%
     - 1.05% / 1.35%
   * - Wire length
     - 465,079 um
     - 350,670 um
   * - Setup slack, SS
     - +11.2 ps
     - +16.6 ps

The hold misses are the ones that the ECO's repair closed in its own timing (shift +1.1 ps at SS and +15.1 ps at FF), so the repaired database is expected to pass them, but that is not yet shown by sign-off.

Not finished
------------

At the time of this record the ECO stage's routing, the final stage, the views, the sign-off run and the project's checks of the repaired database had not finished, so release 1.1 has no sign-off verdict yet. The shift-mode hold margin of +1.1 ps at SS after the repair is thin against sign-off's own timing.

After the ECO
-------------

The ECO's routing converged to 0 violations, and its timing session on the new extraction read setup +16.8 ps at SS, hold in func mode +41.3 / +11.7 ps and in shift mode +38.2 / +11.7 ps at SS / FF. The sign-off run of ``make signoff`` on that database then failed slack on one endpoint, with every check that had finished by the end of this record passing (lock, placement, size, design, structure, grid, crossings, equiv, bench, lvs, macros, electrical, parasitics, corners, coverage, power, clocks, constrained)::

   FAIL  slack        33 of 36 items passed, 667 s
           fail hold/shift/SS: -0.00823 ns (at least 0), rst_cfg_n to u_cfg_reset_sync.first_stage$_DFF_P_/D; 1 of 13880 endpoints miss
           fail hold/shift/FF: -0.012206 ns (at least 0), rst_cfg_n to u_cfg_reset_sync.first_stage$_DFF_P_/D; 1 of 13880 endpoints miss

This is the reset port that held release 1.0's thinnest shift-mode margin (+3.6 ps at FF). The ECO stage times shift mode without the port budgets that sign-off applies to rst_cfg_n, so its repair did not see the path. DRC, the views and the project's checks had not finished.
