// sanderling-hfe receive front end

module hfe #(
  parameter int CANCEL_TAPS = 1
) (
  // clocks and resets
  input  logic        clk_adc,
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_scan,
  input  logic        rst_adc_n,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // ADC bus
  input  logic [31:0] adc_x_data,
  input  logic [31:0] adc_y_data,

  // baseband to the equalizer
  output logic [39:0] bb_x_data,
  output logic [39:0] bb_y_data,
  output logic        bb_valid,

  // AXI4-Lite control port
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // scan clock selection
  logic adc_clock;
  logic core_clock;
  logic cfg_clock;

  hfe_clock_mux u_adc_clock_mux (
    .clk_func (clk_adc),
    .clk_scan (clk_scan),
    .select   (scan_mode),
    .clk_out  (adc_clock)
  );

  hfe_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_scan (clk_scan),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  hfe_clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_scan (clk_scan),
    .select   (scan_mode),
    .clk_out  (cfg_clock)
  );

  // reset synchronizers
  logic adc_reset;
  logic core_reset;
  logic cfg_reset;

  hfe_reset_sync u_adc_reset_sync (
    .clk       (adc_clock),
    .rst_n     (rst_adc_n),
    .scan_mode (scan_mode),
    .reset     (adc_reset)
  );

  hfe_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  hfe_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .reset     (cfg_reset)
  );

  // ADC capture
  logic [63:0] adc_word;
  logic        adc_word_valid;
  logic        stream_valid;
  logic        overflow_toggle;
  logic        underflow_toggle;

  hfe_adc_fifo u_adc_fifo (
    .clk_adc          (adc_clock),
    .adc_reset        (adc_reset),
    .adc_x_data       (adc_x_data),
    .adc_y_data       (adc_y_data),
    .overflow_toggle  (overflow_toggle),
    .clk_core         (core_clock),
    .core_reset       (core_reset),
    .rd_data          (adc_word),
    .rd_valid         (adc_word_valid),
    .stream_valid     (stream_valid),
    .underflow_toggle (underflow_toggle)
  );

  // host register bus
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  hfe_axi_slave u_axi_slave (
    .clk           (cfg_clock),
    .reset         (cfg_reset),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  // register file, clk_cfg side
  logic        cfg_run;
  logic        cfg_loop_enable;
  logic [31:0] cfg_nco_freq;
  logic [4:0]  cfg_kp_shift;
  logic [4:0]  cfg_ki_shift;
  logic [4:0]  cfg_step_shift;
  logic        cfg_table_toggle;
  logic        cfg_table_write;
  logic [3:0]  cfg_table_lane_mask;
  logic [7:0]  cfg_table_addr;
  logic [31:0] cfg_table_wdata;
  logic        cfg_table_done_toggle;
  logic [31:0] cfg_table_rdata;
  logic        cfg_snap_start_toggle;
  logic        cfg_snap_read_toggle;
  logic [9:0]  cfg_snap_addr;
  logic        cfg_snap_done_toggle;
  logic [63:0] cfg_snap_rdata;
  logic        cfg_snap_busy;
  logic        cfg_snap_full;
  logic        cfg_core_in_reset;
  logic        cfg_core_ready;
  logic [31:0] cfg_freq_corr;

  // The tap flops feed the register file's read multiplexer directly, because clk_cfg is
  // clk_core divided by 2 with aligned rising edges, so the word is timed in one core period.
  logic [31:0] x_tap;
  logic [31:0] y_tap;
  logic        cfg_underflow_toggle;

  hfe_regs u_regs (
    .clk                (cfg_clock),
    .reset              (cfg_reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .rsp_valid          (rsp_valid),
    .rsp_rdata          (rsp_rdata),
    .rsp_error          (rsp_error),
    .run                (cfg_run),
    .loop_enable        (cfg_loop_enable),
    .nco_freq           (cfg_nco_freq),
    .kp_shift           (cfg_kp_shift),
    .ki_shift           (cfg_ki_shift),
    .step_shift         (cfg_step_shift),
    .table_toggle       (cfg_table_toggle),
    .table_write        (cfg_table_write),
    .table_lane_mask    (cfg_table_lane_mask),
    .table_addr         (cfg_table_addr),
    .table_wdata        (cfg_table_wdata),
    .table_done_toggle  (cfg_table_done_toggle),
    .table_rdata        (cfg_table_rdata),
    .snap_start_toggle  (cfg_snap_start_toggle),
    .snap_read_toggle   (cfg_snap_read_toggle),
    .snap_addr          (cfg_snap_addr),
    .snap_done_toggle   (cfg_snap_done_toggle),
    .snap_rdata         (cfg_snap_rdata),
    .snap_busy          (cfg_snap_busy),
    .snap_full          (cfg_snap_full),
    .core_in_reset      (cfg_core_in_reset),
    .core_ready         (cfg_core_ready),
    .freq_corr          (cfg_freq_corr),
    .cancel_tap_x       (x_tap),
    .cancel_tap_y       (y_tap),
    .overflow_toggle    (overflow_toggle),
    .underflow_toggle   (cfg_underflow_toggle)
  );

  // half-rate transfers into clk_core
  logic        core_run;
  logic        core_loop_enable;
  logic [31:0] core_nco_freq;
  logic [4:0]  core_kp_shift;
  logic [4:0]  core_ki_shift;
  logic [4:0]  core_step_shift;
  logic        table_req;
  logic        table_write;
  logic [3:0]  table_lane_mask;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_rvalid;
  logic [31:0] table_rdata;
  logic        snap_start;
  logic        snap_read;
  logic [9:0]  snap_addr;
  logic        snap_rvalid;
  logic [63:0] snap_rdata;
  logic        snap_busy;
  logic        snap_full;
  logic [31:0] freq_corr;

  hfe_cfg_bridge u_cfg_bridge (
    .clk_cfg                (cfg_clock),
    .cfg_reset              (cfg_reset),
    .cfg_run                (cfg_run),
    .cfg_loop_enable        (cfg_loop_enable),
    .cfg_nco_freq           (cfg_nco_freq),
    .cfg_kp_shift           (cfg_kp_shift),
    .cfg_ki_shift           (cfg_ki_shift),
    .cfg_step_shift         (cfg_step_shift),
    .cfg_table_toggle       (cfg_table_toggle),
    .cfg_table_write        (cfg_table_write),
    .cfg_table_lane_mask    (cfg_table_lane_mask),
    .cfg_table_addr         (cfg_table_addr),
    .cfg_table_wdata        (cfg_table_wdata),
    .cfg_table_done_toggle  (cfg_table_done_toggle),
    .cfg_table_rdata        (cfg_table_rdata),
    .cfg_snap_start_toggle  (cfg_snap_start_toggle),
    .cfg_snap_read_toggle   (cfg_snap_read_toggle),
    .cfg_snap_addr          (cfg_snap_addr),
    .cfg_snap_done_toggle   (cfg_snap_done_toggle),
    .cfg_snap_rdata         (cfg_snap_rdata),
    .cfg_snap_busy          (cfg_snap_busy),
    .cfg_snap_full          (cfg_snap_full),
    .cfg_core_in_reset      (cfg_core_in_reset),
    .cfg_core_ready         (cfg_core_ready),
    .cfg_freq_corr          (cfg_freq_corr),
    .cfg_underflow_toggle   (cfg_underflow_toggle),
    .clk_core               (core_clock),
    .core_reset             (core_reset),
    .core_run               (core_run),
    .core_loop_enable       (core_loop_enable),
    .core_nco_freq          (core_nco_freq),
    .core_kp_shift          (core_kp_shift),
    .core_ki_shift          (core_ki_shift),
    .core_step_shift        (core_step_shift),
    .table_req              (table_req),
    .table_write            (table_write),
    .table_lane_mask        (table_lane_mask),
    .table_addr             (table_addr),
    .table_wdata            (table_wdata),
    .table_rvalid           (table_rvalid),
    .table_rdata            (table_rdata),
    .snap_start             (snap_start),
    .snap_read              (snap_read),
    .snap_addr              (snap_addr),
    .snap_rvalid            (snap_rvalid),
    .snap_rdata             (snap_rdata),
    .snap_busy              (snap_busy),
    .snap_full              (snap_full),
    .freq_corr              (freq_corr),
    .underflow_toggle       (underflow_toggle)
  );

  // raw snapshot
  hfe_snapshot u_snapshot (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .adc_word   (adc_word),
    .adc_valid  (adc_word_valid),
    .start      (snap_start),
    .read       (snap_read),
    .read_addr  (snap_addr),
    .read_valid (snap_rvalid),
    .read_data  (snap_rdata),
    .busy       (snap_busy),
    .full       (snap_full)
  );

  // NCO and lane tables
  logic [63:0] lane_cos;
  logic [63:0] lane_sin;

  hfe_nco u_nco (
    .clk             (core_clock),
    .reset           (core_reset),
    .word_valid      (adc_word_valid),
    .nco_freq        (core_nco_freq),
    .freq_corr       (freq_corr),
    .host_req        (table_req),
    .host_write      (table_write),
    .host_lane_mask  (table_lane_mask),
    .host_addr       (table_addr),
    .host_wdata      (table_wdata),
    .host_rvalid     (table_rvalid),
    .host_rdata      (table_rdata),
    .lane_cos        (lane_cos),
    .lane_sin        (lane_sin)
  );

  // polarization X datapath
  logic [47:0] x_mix_i;
  logic [47:0] x_mix_q;
  logic        x_mix_valid;
  logic [23:0] x_dec_i;
  logic [23:0] x_dec_q;
  logic        x_dec_valid;
  logic [19:0] x_out_i;
  logic [19:0] x_out_q;
  logic        x_out_valid;

  hfe_mixer u_mixer_x (
    .clk       (core_clock),
    .reset     (core_reset),
    .samples   (adc_word[31:0]),
    .in_valid  (stream_valid),
    .lane_cos  (lane_cos),
    .lane_sin  (lane_sin),
    .out_i     (x_mix_i),
    .out_q     (x_mix_q),
    .out_valid (x_mix_valid)
  );

  hfe_halfband u_halfband_x (
    .clk       (core_clock),
    .reset     (core_reset),
    .in_i      (x_mix_i),
    .in_q      (x_mix_q),
    .in_valid  (x_mix_valid),
    .out_i     (x_dec_i),
    .out_q     (x_dec_q),
    .out_valid (x_dec_valid)
  );

  hfe_image_canceller #(
    .TAPS (CANCEL_TAPS)
  ) u_canceller_x (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .run        (core_run),
    .step_shift (core_step_shift),
    .in_i       (x_dec_i),
    .in_q       (x_dec_q),
    .in_valid   (x_dec_valid),
    .out_i      (x_out_i),
    .out_q      (x_out_q),
    .out_valid  (x_out_valid),
    .tap        (x_tap)
  );

  // polarization Y datapath
  logic [47:0] y_mix_i;
  logic [47:0] y_mix_q;
  logic        y_mix_valid;
  logic [23:0] y_dec_i;
  logic [23:0] y_dec_q;
  logic        y_dec_valid;
  logic [19:0] y_out_i;
  logic [19:0] y_out_q;

  hfe_mixer u_mixer_y (
    .clk       (core_clock),
    .reset     (core_reset),
    .samples   (adc_word[63:32]),
    .in_valid  (stream_valid),
    .lane_cos  (lane_cos),
    .lane_sin  (lane_sin),
    .out_i     (y_mix_i),
    .out_q     (y_mix_q),
    .out_valid (y_mix_valid)
  );

  hfe_halfband u_halfband_y (
    .clk       (core_clock),
    .reset     (core_reset),
    .in_i      (y_mix_i),
    .in_q      (y_mix_q),
    .in_valid  (y_mix_valid),
    .out_i     (y_dec_i),
    .out_q     (y_dec_q),
    .out_valid (y_dec_valid)
  );

  hfe_image_canceller #(
    .TAPS (CANCEL_TAPS)
  ) u_canceller_y (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .run        (core_run),
    .step_shift (core_step_shift),
    .in_i       (y_dec_i),
    .in_q       (y_dec_q),
    .in_valid   (y_dec_valid),
    .out_i      (y_out_i),
    .out_q      (y_out_q),
    .out_valid  (),
    .tap        (y_tap)
  );

  // frequency loop
  logic [23:0] freq_error;
  logic        freq_error_valid;

  hfe_freq_detector u_freq_detector (
    .clk         (core_clock),
    .reset       (core_reset),
    .x_i         (x_out_i[9:0]),
    .x_q         (x_out_q[9:0]),
    .y_i         (y_out_i[9:0]),
    .y_q         (y_out_q[9:0]),
    .in_valid    (x_out_valid),
    .error       (freq_error),
    .error_valid (freq_error_valid)
  );

  hfe_loop_filter u_loop_filter (
    .clk         (core_clock),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .loop_enable (core_loop_enable),
    .kp_shift    (core_kp_shift),
    .ki_shift    (core_ki_shift),
    .error       (freq_error),
    .error_valid (freq_error_valid),
    .freq_corr   (freq_corr)
  );

  // baseband output
  assign bb_x_data = {x_out_q[19:10], x_out_i[19:10], x_out_q[9:0], x_out_i[9:0]};
  assign bb_y_data = {y_out_q[19:10], y_out_i[19:10], y_out_q[9:0], y_out_i[9:0]};
  assign bb_valid = x_out_valid;

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
