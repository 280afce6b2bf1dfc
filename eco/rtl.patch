diff -ru a/rtl/hfe.sv b/rtl/hfe.sv
--- a/rtl/hfe.sv	2026-12-24 05:41:31.000000000 +0000
+++ b/rtl/hfe.sv	2026-12-24 06:46:46.533041642 +0000
@@ -184,6 +184,11 @@
   logic        cfg_core_in_reset;
   logic        cfg_core_ready;
   logic [31:0] cfg_freq_corr;
+
+  // The tap flops feed the register file's read multiplexer directly, because clk_cfg is
+  // clk_core divided by 2 with aligned rising edges, so the word is timed in one core period.
+  logic [31:0] x_tap;
+  logic [31:0] y_tap;
   logic        cfg_underflow_toggle;
 
   hfe_regs u_regs (
@@ -221,6 +226,8 @@
     .core_in_reset      (cfg_core_in_reset),
     .core_ready         (cfg_core_ready),
     .freq_corr          (cfg_freq_corr),
+    .cancel_tap_x       (x_tap),
+    .cancel_tap_y       (y_tap),
     .overflow_toggle    (overflow_toggle),
     .underflow_toggle   (cfg_underflow_toggle)
   );
@@ -385,7 +392,8 @@
     .in_valid   (x_dec_valid),
     .out_i      (x_out_i),
     .out_q      (x_out_q),
-    .out_valid  (x_out_valid)
+    .out_valid  (x_out_valid),
+    .tap        (x_tap)
   );
 
   // polarization Y datapath
@@ -434,7 +442,8 @@
     .in_valid   (y_dec_valid),
     .out_i      (y_out_i),
     .out_q      (y_out_q),
-    .out_valid  ()
+    .out_valid  (),
+    .tap        (y_tap)
   );
 
   // frequency loop
diff -ru a/rtl/hfe_image_canceller.sv b/rtl/hfe_image_canceller.sv
--- a/rtl/hfe_image_canceller.sv	2026-12-24 05:41:31.000000000 +0000
+++ b/rtl/hfe_image_canceller.sv	2026-12-24 06:46:40.385932909 +0000
@@ -13,7 +13,8 @@
   input  logic        in_valid,
   output logic [19:0] out_i,
   output logic [19:0] out_q,
-  output logic        out_valid
+  output logic        out_valid,
+  output logic [31:0] tap
 );
 
   localparam int SUM_WIDTH = 27 + $clog2(2 * TAPS + 1);
@@ -178,6 +179,9 @@
     assign tap_im[k] = accum_im[k][27:12];
   end
 
+  // show tap 0 to the register file
+  assign tap = {tap_re[0], tap_im[0]};
+
   // recode the taps once for both samples and both parts
   logic [7:0][2:0] digits_re [TAPS];
   logic [7:0][2:0] digits_im [TAPS];
diff -ru a/rtl/hfe_regs.sv b/rtl/hfe_regs.sv
--- a/rtl/hfe_regs.sv	2026-12-24 05:41:31.000000000 +0000
+++ b/rtl/hfe_regs.sv	2026-12-24 06:46:46.533675902 +0000
@@ -45,6 +45,8 @@
   input  logic        core_in_reset,
   input  logic        core_ready,
   input  logic [31:0] freq_corr,
+  input  logic [31:0] cancel_tap_x,
+  input  logic [31:0] cancel_tap_y,
   input  logic        overflow_toggle,
   input  logic        underflow_toggle
 );
@@ -64,6 +66,8 @@
   localparam logic [11:0] SNAP_ADDR_OFFSET = 12'h034;
   localparam logic [11:0] SNAP_DATA_LO_OFFSET = 12'h038;
   localparam logic [11:0] SNAP_DATA_HI_OFFSET = 12'h03C;
+  localparam logic [11:0] CANCEL_TAP_X_OFFSET = 12'h040;
+  localparam logic [11:0] CANCEL_TAP_Y_OFFSET = 12'h044;
 
   localparam logic [31:0] ID_VALUE = 32'h4846_4531;
 
@@ -82,6 +86,8 @@
   logic is_snap_addr;
   logic is_snap_data_lo;
   logic is_snap_data_hi;
+  logic is_cancel_tap_x;
+  logic is_cancel_tap_y;
   logic is_mapped;
 
   assign is_id = req_addr == ID_OFFSET;
@@ -98,11 +104,13 @@
   assign is_snap_addr = req_addr == SNAP_ADDR_OFFSET;
   assign is_snap_data_lo = req_addr == SNAP_DATA_LO_OFFSET;
   assign is_snap_data_hi = req_addr == SNAP_DATA_HI_OFFSET;
+  assign is_cancel_tap_x = req_addr == CANCEL_TAP_X_OFFSET;
+  assign is_cancel_tap_y = req_addr == CANCEL_TAP_Y_OFFSET;
 
   assign is_mapped = is_id | is_control | is_nco_freq | is_loop_gain | is_cancel_step
                    | is_status | is_freq_corr | is_table_lanes | is_table_addr
                    | is_table_data | is_snap_control | is_snap_addr | is_snap_data_lo
-                   | is_snap_data_hi;
+                   | is_snap_data_hi | is_cancel_tap_x | is_cancel_tap_y;
 
   // classify the request
   logic write;
@@ -110,6 +118,7 @@
   logic table_access;
   logic start_access;
   logic fetch_access;
+  logic tap_access;
   logic refuse;
   logic launch_table;
   logic launch_start;
@@ -121,9 +130,10 @@
   assign table_access = req_valid & is_table_data;
   assign start_access = write & is_snap_control;
   assign fetch_access = read & is_snap_data_lo;
+  assign tap_access = read & (is_cancel_tap_x | is_cancel_tap_y);
 
   assign refuse = ~is_mapped
-                | ((table_access | start_access | fetch_access) & ~core_ready)
+                | ((table_access | start_access | fetch_access | tap_access) & ~core_ready)
                 | (table_access & (table_lane_mask == 4'h0))
                 | (fetch_access & snap_busy);
 
@@ -209,6 +219,8 @@
       SNAP_CONTROL_OFFSET: read_data[1:0] = {snap_full, snap_busy};
       SNAP_ADDR_OFFSET: read_data[9:0] = snap_addr;
       SNAP_DATA_HI_OFFSET: read_data = snap_high;
+      CANCEL_TAP_X_OFFSET: read_data = cancel_tap_x;
+      CANCEL_TAP_Y_OFFSET: read_data = cancel_tap_y;
       default: read_data = '0;
     endcase
   end
