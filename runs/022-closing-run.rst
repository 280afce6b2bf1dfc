022 Rebuild with the SRAM clock buffers at their pins and the scan_in budget in the ECO, and the whole sign-off run
===================================================================================================================

The flow ran from synthesis to GDS at 8 threads on a new machine with an empty build folder (flow inputs of commit f422766: the SRAM clock buffers placed at their pins and tuned at both corners in the clock tree stage, run 021; the ECO stage's scan_in hold budget in shift mode, run 020), then ``make signoff`` at commit e0673f1, which wrote the views and ran the project checks beside the sign-off run. The die is 243.648 x 152.550 um (37,169 um2).

.. image:: 022-closing-run.png

::

   SIGNOFF PASS hfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
         pass setup/func/SS: 0.011218 ns (at least 0), u_mixer_x.g_lane[0].digit_negative[0]$_DFF_P_/QN to u_mixer_x.g_lane[0].sin_product[22]$_DFF_P_/D
         pass hold/func/FF: 0.014751 ns (at least 0), u_adc_fifo.write_gray[2]$_DFF_P_/QN to u_adc_fifo.write_gray[0]$_DFF_P_/SI
         pass hold/shift/TT: 0.016152 ns (at least 0), rst_cfg_n to u_cfg_reset_sync.first_stage$_DFF_P_/D
         pass hold/shift/FF: 0.003622 ns (at least 0), rst_cfg_n to u_cfg_reset_sync.first_stage$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 1.0306 % (at most 3), 7.21 mV at u_nco.u_table_2.u_macro (110.614, 77.328)
         pass drop/VSS: 1.643 % (at most 3), 11.5 mV at u_snapshot.u_bank_2.u_macro (11.816, 24.456)
   PASS  goals        3 of 3 items passed
         pass die_area_um2: 37169 (at most 37169)

Clock tree stage
----------------

Every SRAM setting was timed at both corners against that corner's register mean. With the SRAM buffers at their pins, the eight pins came out 5.6 to 22.7 ps early at both corners (run 021, with the buffers beside the leaf buffers: 12.9 ps late at the fast corner on one bank)::

   post_cts: u_nco.u_table_0.u_macro clock -22.7 ps against the register mean 325.8 ps in slow
   post_cts: u_nco.u_table_0.u_macro clock -20.9 ps against the register mean 188.7 ps in fast
   post_cts: u_snapshot.u_bank_2.u_macro clock -15.6 ps against the register mean 325.8 ps in slow
   post_cts: u_snapshot.u_bank_2.u_macro clock -5.6 ps against the register mean 188.7 ps in fast
   post_cts: u_snapshot.u_bank_3.u_macro clock -15.8 ps against the register mean 325.8 ps in slow
   post_cts: u_snapshot.u_bank_3.u_macro clock -5.9 ps against the register mean 188.7 ps in fast

The snapshot banks still gain about 10 ps against the registers from the slow corner to the fast one, against 0 to 5 ps for the NCO tables, since the wire from their shared leaf to the buffer remains. clk_cfg was balanced to 11.5 ps of clk_core and clk_adc to 8.9 ps of clk_core in shift mode, as in run 019.

Route stage
-----------

Global routing ended without overflow (16.7% of the resources used, M2 at 40.6%) at -13.9 ps of setup on estimated wires. Detailed routing took 77 minutes at 8 threads on this machine (peak 35 GB; 49 minutes in run 019 on another) and converged 26,780, 2,658, 1,510, 24, 3, 2, 2, 0 violations; 465,105 um of wire.

ECO stage
---------

The repair session read the router's database and its extraction. Before any change: setup +9.0 ps at SS, hold in func mode +34.5 / +7.9 ps at SS / FF, and hold in shift mode, now with the scan_in budget (177.8 ps, the fast corner's mean clk_scan register arrival), -14.3 / -19.4 ps at SS / FF. The SRAM clock buffers were sized to pin offsets of 7.7 to 18.8 ps early at both corners (three of eight changed size). The design repair inserted 2 buffers on one slew miss at its margin, the setup repair resized one cell, and the hold repair inserted 28 buffers (``RSZ-0032``) and left four scan_in paths, which the project's mending rounds closed with 10 BUFx2 in three rounds::

   eco: 665 s: round 1: BUFx2_ASAP7_75t_R ahead of u_halfband_x.g_part[0].g_sample[0].pair_sum[0][1]$_DFF_P_/SI (hold slack -53.1 ps)
   eco: 665 s: round 1: BUFx2_ASAP7_75t_R ahead of u_adc_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/SI (hold slack -39.0 ps)
   eco: 667 s: round 3: BUFx2_ASAP7_75t_R ahead of u_adc_fifo.u_read_gray_sync.first_stage[0]$_DFF_P_/SI (hold slack -0.5 ps)
   eco: repaired shift_slow   min  worst       3.9 ps, total        0.0 ps
   eco: repaired shift_fast   min  worst      14.3 ps, total        0.0 ps

Legalization locked 113,655 unchanged cells; 82 nets lost their wires, 40 of them new. The ECO's detailed route of all signal nets from the repaired guides took 69 minutes and converged 26,502, 2,712, 1,595, 27, 1, 1, 0. The timing session on the routed result read setup +11.2 ps at SS and hold +41.8 / +14.8 ps at SS / FF in both modes (shift without its port budgets).

Sign-off and project checks
---------------------------

The whole sign-off run passed: every check of the 28 that apply, with signoff/pending empty. Setup is +11.2 ps (func, SS); hold is +41.8 / +24.9 / +14.8 ps in func mode and +35.7 / +16.2 / +3.6 ps in shift mode at SS / TT / FF. The worst shift hold is now the reset port rst_cfg_n into its synchronizer's first stage, and the scan_in paths of run 019 pass. Power at TT on the workload is 80.9 mW, the worst static drop 1.64% (VSS), the wire 465,079 um, the die 37,169 um2. The run wrote its figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 019
     - run 022
   * - setup, func, SS
     - +11.2 ps
     - +11.2 ps
   * - hold, func, SS / TT / FF
     - met
     - +41.8 / +24.9 / +14.8 ps
   * - hold, shift, SS / TT / FF
     - -9.2 / -8.2 / -8.8 ps, one endpoint (scan_in[0] port)
     - +35.7 / +16.2 / +3.6 ps
   * - clk_core insertion, skew at SS (all sinks)
     - 290.6 ps, 35.9 ps
     - 298.3 ps, 38.6 ps
   * - clk_adc, clk_cfg mean at SS; clk_cfg - clk_core
     - 193.0, 282.9 ps; 6.8 ps
     - 193.1, 283.9 ps; 5.9 ps
   * - SRAM pins against the register mean, SS / TT / FF
     - 21.5 to 13.1 early / 17.4 early to 0.4 late / 15.2 early to 8.9 late
     - 18.3 to 13.9 / 17.7 to 9.8 / 18.0 to 7.5 ps early
   * - hold buffers, SLVT
     - 3.14% (4,563 cells), 18.45%
     - 3.12% (4,530 cells, 462.2 um2), 18.47%
   * - utilization
     - 54.57%
     - 54.57% of the core
   * - static IR drop (worst rail), power at TT
     - 1.64%, 80.9 mW
     - 1.64% (11.5 mV), 80.9 mW

Project checks, run beside sign-off on the same database, all pass: the clock report at SS, TT and FF (skew at most 38.6 ps on clk_core, 8.3 on clk_adc, 52.9 on clk_cfg, insertion at most 298.3 ps, every SRAM pin 7.5 to 18.3 ps early), TT hold in both modes (worst +24.9 ps func, +16.4 ps shift, no violation), hold buffers 3.12% of the standard-cell area, SLVT 18.47% of the cells, utilization 54.57%, the abstract (79 M7 bands open, 51 M7 obstructions), scan shift through all 8 chains of the routed netlist (970 or 971 flops, 6 lockup latches) and the four-state reset check. The views were written from this database, and the six timing models matched the flat block within 1% of their clock periods.

TT hold report of the project script (``scripts/hold_tt.sh``), its summary lines::

   mode   corner   worst ps  violations  parasitics
   func   TT           24.9           0  6_final.spef
   PASS hold_tt_func
   mode   corner   worst ps  violations  parasitics
   shift  TT           16.4           0  6_final.spef
   PASS hold_tt_shift
   PASS hold_tt

Release run
-----------

With the recorded figures committed, ``signoff run signoff/hfe.toml --release --out build/signoff/release`` judged the same database at commit 9e9d2d9, and ``make views`` wrote the views again beside it so that their manifest names that commit with a clean checkout (the six models again matched the flat block within 1% of the period)::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS hfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
