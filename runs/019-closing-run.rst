019 Rebuild on the fixed outline, the ECO stage in the path to the GDS, and the whole sign-off run
================================================================================================

The flow ran from synthesis to GDS at 8 threads on the outline fixed at RTL freeze, with the tree stage's design repair keeping 20% of slew and capacitance in hand (commit 0df3c92) and the ECO stage feeding the final stage (commit f190b21), then ``make signoff`` at commit f947faa, which wrote the views and ran the project checks beside the sign-off run. The die is 243.648 x 152.550 um (37,169 um2).

.. image:: 019-closing-run.png

::

   SIGNOFF FAIL hfe (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.009179 ns (at least 0), scan_in[0] to u_adc_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/SI; 1 of 15988 endpoints miss
         fail hold/shift/TT: -0.008179 ns ... 1 of 15988 endpoints miss
         fail hold/shift/FF: -0.008815 ns ... 1 of 15988 endpoints miss
   PASS  electrical   13 of 13 items passed
   PASS  goals        3 of 3 items passed

Route stage
-----------

Global routing ended without overflow, at -14.1 ps of setup on estimated wires. Detailed routing took 49 minutes at 8 threads (peak 35 GB) and ended with no violation.

ECO stage
---------

The repair session read the router's database and its extraction. Before any change, setup at SS was +11.8 ps and hold in func mode +38.7 ps at SS and +10.1 ps at FF. Hold in shift mode missed by 8.2 ps at SS and 15.2 ps at FF on seven crossings into clk_core synchronizers (``u_ack_sync``, ``u_write_gray_sync``, ``u_restart_sync``). The design repair found no slew or capacitance miss at its 10% margin. The hold repair inserted 2 buffers (``RSZ-0032``) and left no endpoint for the project's mending rounds. The SRAM clock buffers were resized to pin offsets of 21.6 to 12.7 ps early at SS and 14.8 ps early to 9.6 ps late at FF. Legalization locked 113,660 unchanged cells, and 58 nets lost their wires, 23 of them new.

Two faults of the stage showed here for the first time, and both are fixed in the flow:

- Closing the incremental global route stopped on ``GRT-0116`` with an overflow of 2 on M2, because the loaded guides of every net count as usage. Congestion is now allowed there and reported (commit ac962af); the detailed route is the judge.
- The router's session of its own, reading the repaired database, routed every net from its guide on top of the kept wires: its first pass ended with 2,733,030 violations and broken nets (``checkConnectivity break``). It now takes the wires off every signal net (114,076) and routes all of them from the repaired guides (commit 590a3cc). That route converged as the route stage's had (26,585, 2,621, 1,300, 36, 6, 0 violations) in about 50 minutes.

The timing session on the ECO's routed database read setup +11.2 ps at SS, hold +41.1 / +13.5 ps at SS / FF in func mode and +41.1 / +13.5 ps in shift mode, without the shift-mode port budgets.

Sign-off and project checks
---------------------------

Sign-off passed every check but slack. The electrical check passes at every corner: the 37 data-net slew misses of run 018 are gone. The die area goal passes. Setup slack is +11.2 ps (SS, func). The one miss is hold in shift mode from the scan_in[0] port into the first flop of chain 0, ``u_adc_fifo.u_read_gray_sync.first_stage[0]``, by 8.2 to 9.2 ps at every corner. That flop is on the clk_adc tree, whose leaf arrives about 32 ps after the clk_core register mean that the scan_in budget counts from. The ECO stage reads shift mode without its port budgets (they stopped OpenSTA in a trial, ORD-2018), so its repair never saw this path.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 018
     - run 019
   * - setup, func, SS
     - +9.6 ps
     - +11.2 ps
   * - hold, shift, SS / TT / FF
     - -18.2 / -21.9 / -24.7 ps on 6 to 9 register crossings
     - -9.2 / -8.2 / -8.8 ps, one endpoint (scan_in[0] port)
   * - slew misses at SS / TT / FF
     - 37 / 12 / 16
     - none
   * - die area
     - 37,565 um2
     - 37,169 um2
   * - clk_core insertion, skew at SS (all sinks)
     - 298.8 ps, 51.7 ps
     - 290.6 ps, 35.9 ps
   * - clk_adc, clk_cfg mean at SS
     - 193.1, 285.4 ps
     - 193.0, 282.9 ps
   * - SRAM pins against the register mean, SS
     - 33.9 to 2.3 ps early
     - 21.5 to 13.1 ps early
   * - SRAM pins against the register mean, TT / FF
     - FF 12.8 early to 4.5 late
     - TT 17.4 early to 0.4 late, FF 15.2 early to 8.9 late
   * - hold buffers, SLVT
     - 3.07%, 18.6%
     - 3.14% (4,563 cells, 465.2 um2), 18.45%
   * - utilization
     - not listed
     - 54.57% of the core
   * - static IR drop (worst rail), power at TT
     - not listed
     - 1.64% (11.5 mV), 80.9 mW

Project checks, run beside sign-off: hold buffers, Vt mix, utilization, abstract, scan shift (8 chains) and the four-state reset check pass. TT hold passes in func mode and fails in shift mode on the same scan_in[0] path (-8.2 ps). The clock report passes at SS and fails at TT and FF on one SRAM pin each (0.4 and 8.9 ps late; the table SRAM of ``sram_clock_buffer_6``, whose best size gave 14.1 ps early at SS and 9.6 ps late at FF in the ECO's sizing). The six timing models matched the flat block within 1% of their clock periods.

TT hold report of the project script (``scripts/hold_tt.sh``), its worst lines::

   PASS hold_tt_func
   Endpoint                               Delay   Delay   Slack
   Startpoint: scan_in[0] (input port clocked by clk_scan)
   Endpoint: u_adc_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_
                                    -8.18   slack (VIOLATED)
   FAIL hold_tt_shift: 1 endpoints miss hold, worst -8.2 ps
   FAIL hold_tt: hold missed or not timed in shift mode
