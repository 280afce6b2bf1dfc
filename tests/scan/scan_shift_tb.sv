// Scan shift test bench

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int HALF_PERIOD = 5000;

  logic        clk_scan = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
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

  // Hold the functional resets asserted: scan mode must override them.
  hfe dut (
    .clk_adc       (1'b0),
    .clk_core      (1'b0),
    .clk_cfg       (1'b0),
    .clk_scan      (clk_scan),
    .rst_adc_n     (1'b0),
    .rst_core_n    (1'b0),
    .rst_cfg_n     (1'b0),
    .adc_x_data    (32'h0),
    .adc_y_data    (32'h0),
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
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .scan_mode     (1'b1)
  );

  int flops [CHAINS];
  int latches [CHAINS];
  int inversions [CHAINS];
  int checked [CHAINS];
  int unknown [CHAINS];
  int mismatches [CHAINS];
  int value;
  int longest = 0;
  int cycles;
  string failures = "";
  logic [7:0] pattern [];
  logic [31:0] state = 32'h5eed_c0de;
  logic [7:0] word;
  logic expected;

  initial begin
    // read the traced chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: FAIL no traced length for chain %0d", chain);
        $finish;
      end
      flops[chain] = value;
      if (!$value$plusargs($sformatf("latches%0d=%%d", chain), value))
        value = 0;
      latches[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: FAIL no traced inversions for chain %0d", chain);
        $finish;
      end
      inversions[chain] = value;
      if (flops[chain] > longest)
        longest = flops[chain];
    end

    // make a pseudo-random pattern
    cycles = longest + MARGIN;
    pattern = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[cycle] = state[7:0];
    end
    $display("scan_shift_tb: shifting %0d cycles from an unknown state", cycles);

    // shift and compare
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD / 2) clk_scan = 1'b1;
      #HALF_PERIOD clk_scan = 1'b0;
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < flops[chain] - 1)
          continue;
        word = pattern[cycle - flops[chain] + 1];
        expected = word[chain] ^ (inversions[chain] % 2 == 1);
        checked[chain]++;
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        else if (scan_out[chain] !== expected)
          mismatches[chain]++;
        if (scan_out[chain] !== expected && unknown[chain] + mismatches[chain] == 1)
          $display("scan_shift_tb: chain %0d cycle %0d reads %b, expected %b",
                   chain, cycle, scan_out[chain], expected);
      end
      if (cycle % 256 == 255)
        $display("scan_shift_tb: %0d of %0d cycles at %0t ns", cycle + 1, cycles, $time / 1000);
    end

    // report each chain
    $display("");
    $display("chain  flops  lockups  inversions  checked  unknown  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %10d  %7d  %7d  %10d", chain, flops[chain], latches[chain],
               inversions[chain], checked[chain], unknown[chain], mismatches[chain]);
      if (checked[chain] == 0 || unknown[chain] > 0 || mismatches[chain] > 0) begin
        if (failures != "")
          failures = {failures, ", "};
        failures = {failures, $sformatf("chain %0d has %0d unknown and %0d mismatched bits",
                                        chain, unknown[chain], mismatches[chain])};
      end
    end
    $display("");
    if (failures == "")
      $display("scan_shift_tb: PASS");
    else
      $display("scan_shift_tb: FAIL %s", failures);
    $finish;
  end

endmodule
