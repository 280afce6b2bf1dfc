// Four-state reset check

`timescale 1ps / 1ps

module reset_xcheck_tb;

  logic        clk_adc = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [31:0] adc_x_data = '0;
  logic [31:0] adc_y_data = '0;
  logic [39:0] bb_x_data;
  logic [39:0] bb_y_data;
  logic        bb_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_out;
  int          errors = 0;

  hfe dut (
    .clk_adc       (clk_adc),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_scan      (1'b0),
    .rst_adc_n     (rst_adc_n),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .adc_x_data    (adc_x_data),
    .adc_y_data    (adc_y_data),
    .bb_x_data     (bb_x_data),
    .bb_y_data     (bb_y_data),
    .bb_valid      (bb_valid),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  // run the clocks
  always #470 clk_core = ~clk_core;
  always #941 clk_cfg = ~clk_cfg;

  initial begin
    #235;
    forever #470 clk_adc = ~clk_adc;
  end

  // drive changing ADC words
  always @(posedge clk_adc) begin
    adc_x_data <= #60 adc_x_data + 32'h01030507;
    adc_y_data <= #60 adc_y_data - 32'h02040608;
  end

  // report an unknown value
  task automatic expect_known(input string name, input logic [63:0] value);
    if (^value === 1'bx) begin
      $display("xcheck: FAIL %s is unknown (%h)", name, value);
      errors++;
    end else begin
      $display("xcheck: ok   %s = %h", name, value);
    end
  endtask

  // check the control outputs and the reset state
  task automatic check_state(input string when);
    $display("xcheck: checking after %s", when);
    expect_known("bb_valid", 64'(bb_valid));
    expect_known("s_axi_awready", 64'(s_axi_awready));
    expect_known("s_axi_wready", 64'(s_axi_wready));
    expect_known("s_axi_arready", 64'(s_axi_arready));
    expect_known("s_axi_bvalid", 64'(s_axi_bvalid));
    expect_known("s_axi_rvalid", 64'(s_axi_rvalid));
    expect_known("s_axi_bresp", 64'(s_axi_bresp));
    expect_known("s_axi_rresp", 64'(s_axi_rresp));
    expect_known("scan_out", 64'(scan_out));
    expect_known("register file nco_freq", 64'(dut.u_regs.nco_freq));
    expect_known("register file run", 64'(dut.u_regs.run));
    expect_known("register file loop gain", 64'({dut.u_regs.kp_shift, dut.u_regs.ki_shift}));
    expect_known("register file step", 64'(dut.u_regs.step_shift));
    expect_known("register file table lanes", 64'(dut.u_regs.table_lane_mask));
    expect_known("register file table wait", 64'(dut.u_regs.table_wait));
    expect_known("register file start wait", 64'(dut.u_regs.start_wait));
    expect_known("register file fetch wait", 64'(dut.u_regs.fetch_wait));
    expect_known("loop integrator", 64'(dut.u_loop_filter.integral));
    expect_known("loop correction", 64'(dut.u_loop_filter.freq_corr));
    expect_known("canceller X tap", 64'({dut.u_canceller_x.accum_re[0], dut.u_canceller_x.accum_im[0]}));
    expect_known("canceller Y tap", 64'({dut.u_canceller_y.accum_re[0], dut.u_canceller_y.accum_im[0]}));
    expect_known("power average", 64'(dut.u_freq_detector.average));
  endtask

  // pulse one reset with the others released
  task automatic pulse(input string name);
    $display("xcheck: pulsing %s", name);
    case (name)
      "rst_adc_n": rst_adc_n = 1'b0;
      "rst_core_n": rst_core_n = 1'b0;
      default: rst_cfg_n = 1'b0;
    endcase
    repeat (16) @(posedge clk_cfg);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
    check_state({name, " alone"});
  endtask

  initial begin
    // hold every reset for 16 clk_cfg cycles, with no AXI traffic
    $display("xcheck: all resets asserted");
    repeat (16) @(posedge clk_cfg);
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
    check_state("power-on reset");
    pulse("rst_adc_n");
    pulse("rst_core_n");
    pulse("rst_cfg_n");
    if (errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL with %0d unknown values", errors);
    end
    $finish;
  end

endmodule
