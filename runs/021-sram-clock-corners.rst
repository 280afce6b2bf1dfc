021 SRAM clock taps tuned at both corners: the clock tree stage of a rebuild
============================================================================

Run 019's clock report failed at TT and FF on one SRAM clock pin, the snapshot bank behind ``sram_clock_buffer_6`` (0.4 ps and 8.9 ps late against the window of 0 to 30 ps early), while at SS every pin was inside the window (21.5 to 13.1 ps early). The clock tree stage had tuned each SRAM buffer's tap and drive at the slow corner alone (``arrival_max_rise``), aiming at 15 ps early, and the ECO's sizing could not bring that pin inside at both corners: its best size gave 14.1 ps early at SS and 9.6 ps late at FF.

The stage now times every setting at both corners against each corner's own register mean, and keeps for each SRAM the setting with the least time outside the window summed over the corners, then the one nearest 15 ps early, as the ECO's sizing does (commit d8598b6; the arrival procedures moved to ``flow/clock_arrivals.tcl``). This run is the clock tree stage of the rebuild that became run 022, on a new machine with an empty build folder, at 8 threads. It was stopped after its report, before the stage's database was written, because the report showed the cause. The stage's lines (slow and fast are the flow's two corners; offset of the SRAM pin from the corner's register mean, negative is early)::

   post_cts: SRAM offsets in the scenes slow fast
   post_cts: u_nco.u_table_0.u_macro offsets -15.6 -15.5 ps, 0.0 ps outside the window
   post_cts: u_nco.u_table_1.u_macro offsets -11.7 -11.7 ps, 0.0 ps outside the window
   post_cts: u_nco.u_table_2.u_macro offsets -11.5 -11.5 ps, 0.0 ps outside the window
   post_cts: u_nco.u_table_3.u_macro offsets -13.8 -12.1 ps, 0.0 ps outside the window
   post_cts: u_snapshot.u_bank_0.u_macro offsets -18.9 -1.1 ps, 0.0 ps outside the window
   post_cts: u_snapshot.u_bank_1.u_macro offsets -11.2 -1.2 ps, 0.0 ps outside the window
   post_cts: u_snapshot.u_bank_2.u_macro offsets -6.9 12.9 ps, 12.9 ps outside the window
   post_cts: u_snapshot.u_bank_3.u_macro offsets -21.4 -1.0 ps, 0.0 ps outside the window

Cause. The four NCO tables keep their offset from one corner to the other, and the four snapshot banks come 10 to 20 ps later against the registers at the fast corner. The tables each have a leaf buffer of their own close to the clock pin; the banks share one leaf buffer between two (``clkbuf_leaf_41`` and ``clkbuf_leaf_202``), so their pins lie far from it. The SRAM buffer was placed beside the leaf buffer and drove the long wire into the SRAM's clock pin, the largest clock load of the block. That wire's delay is the same at every corner while the cells' delays fall by about 40% at the fast corner, so no tap or drive among the settings brings a bank inside the window at both corners: bank 2 was best at 6.9 ps early at slow and 12.9 late at fast.

Fix. The SRAM buffer now sits at the macro's edge beside the clock pin, and the long wire from the tap carries only the buffer's input (commit f422766, ``flow/post_cts.tcl``). The stage was started again with it, as part of run 022, and put all eight pins 5.6 to 22.7 ps early at both corners.
