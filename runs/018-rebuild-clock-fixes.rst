018 Rebuild with the clock structure fixes and the whole sign-off run
====================================================================

The flow ran from synthesis to GDS at 8 threads with the array mapping (commit a0cb2d8) and the clock structure changes of run 015 (commit 7a93e4f), then ``make signoff`` with the views of commit 414459a. The floorplan script of that build still sized the core from the synthesized cells, and the array mapping had added 180 um2, so the die came out 245.376 x 153.090 um in place of the outline fixed at RTL freeze. The script now holds the fixed outline (commit 61aae58), and the same netlist has been placed and given its trees on it, but not routed. Global routing had no overflow and read -10.2 ps of setup, and detailed routing ended without violations.

.. image:: 018-rebuild-clock-fixes.png

::

   SIGNOFF FAIL hfe (not signed off): 24 passed; failed: rtl, slack, goals; open: electrical
   FAIL  rtl     fail pending/registers: nothing fails under the pending row hfe:rtl:registers: remove the row
   FAIL  slack   fail pending/setup/func/SS: nothing fails under the pending row hfe:slack:setup/func/SS: remove the row
                 fail hold/shift/FF: -0.024692 ns, u_adc_fifo.write_gray[3]$_DFF_P_/QN to
                 u_adc_fifo.u_write_gray_sync.first_stage[3]$_DFF_P_/D; 9 of 15988 endpoints miss
   FAIL  goals   fail die_area_um2: 37565 (at most 37169)
   OPEN  electrical  fail slew/func/SS: 37 pins over; worst u_freq_detector.average[5]$_SDFFE_PP0P_/SI 0.3482 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - run 014
     - run 018
   * - register names (rtl check)
     - 525 of 8,306 differ
     - all match
   * - setup, func, SS
     - -16.8 ps on 9 endpoints
     - +9.6 ps
   * - hold, shift, SS / TT / FF
     - -102.1 / -79.7 / -68.3 ps
     - -18.2 / -21.9 / -24.7 ps on 6 to 9 endpoints
   * - slew misses at SS
     - 9 (multiplexer selects)
     - 37 (data nets, up to 348 ps), none on the selects
   * - clock multiplexers after the tree stage
     - 50 to 110 um from their pins
     - at their pins
   * - clk_core insertion, skew at SS
     - 286.4 ps, 40.6 ps
     - 298.8 ps, 51.7 ps
   * - clk_adc, clk_cfg mean at SS
     - 170.4, 274.6 ps
     - 193.1, 285.4 ps
   * - SRAM pins against the register mean, SS / FF
     - -25.4 to +8.5 / -17.7 to +8.2 ps
     - -33.9 to -2.3 / -12.8 to +4.5 ps
   * - hold buffers, SLVT
     - 3.26%, 19.2%
     - 3.07%, 18.6%
   * - die area
     - 37,168 um2
     - 37,565 um2 (outline not held)

The rtl check passes on names, and setup at SS is met, so the pending rows of both were stale. The array mapping is the fix for the first and the 30 ps setup margin of the tree stage for the second. Shift-mode hold fell to a fifth, since the tree stage now brings clk_adc to clk_core in shift mode. The rest sits on single crossing pairs whose own branches of the two trees differ by more than the paths' 35 ps of data delay, and needs hold repair in shift mode, which only the ECO stage performs. A repair of that kind in the tree stage, with a probe clock for clk_scan, was tried on the fixed outline and stopped: it also timed the ADC input ports against the blocked clk_adc and had inserted 3,367 buffers at -329 ps. The 37 slew misses are data nets whose estimated slew passed and whose routed slew is up to 9% over the limit, so the tree stage's design repair now keeps 20% in hand (not yet run through routing). The SRAM pins stay inside the window except one 3.9 ps too early at SS and one 4.5 ps late at FF.

The project checks ran beside the sign-off run: hold buffers, Vt mix, utilization, abstract, scan shift (8 chains) and the four-state reset check pass, and the clock report and TT hold fail as above. The six timing models matched the flat block within 1% of their clock periods. Not run: the ECO stage on this database, and any routing of the fixed outline.
