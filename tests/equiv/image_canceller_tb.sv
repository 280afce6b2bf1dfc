// Image canceller against release 1.0

`timescale 1ns / 1ps

module image_canceller_tb;

  parameter int TAPS = 1;
  parameter int RANDOM_CYCLES = 30000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        scan_en = 1'b0;
  logic        run = 1'b0;
  logic [4:0]  step_shift = '0;
  logic [23:0] in_i = '0;
  logic [23:0] in_q = '0;
  logic        in_valid = 1'b0;

  logic [19:0] reference_i;
  logic [19:0] reference_q;
  logic        reference_valid;
  logic [19:0] unit_i;
  logic [19:0] unit_q;
  logic        unit_valid;

  hfe_image_canceller_v10 #(
    .TAPS (TAPS)
  ) u_reference (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .run       (run),
    .step_shift(step_shift),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .out_i     (reference_i),
    .out_q     (reference_q),
    .out_valid (reference_valid)
  );

  hfe_image_canceller #(
    .TAPS (TAPS)
  ) u_unit (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .run       (run),
    .step_shift(step_shift),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .out_i     (unit_i),
    .out_q     (unit_q),
    .out_valid (unit_valid)
  );

  always #0.5 clk = ~clk;

  // compare every output at the falling edge
  int compared = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    compared++;
    if ({reference_i, reference_q, reference_valid} !== {unit_i, unit_q, unit_valid}) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at cycle %0d: i %h/%h q %h/%h valid %b/%b", compared,
                 reference_i, unit_i, reference_q, unit_q, reference_valid, unit_valid);
      end
    end
  end

  // count the taps that sit on a saturation bound
  int bound_hits [4];

  always @(negedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (u_reference.accum_re[k] == 28'h7ffffff) bound_hits[0]++;
      if (u_reference.accum_re[k] == 28'h8000000) bound_hits[1]++;
      if (u_reference.accum_im[k] == 28'h7ffffff) bound_hits[2]++;
      if (u_reference.accum_im[k] == 28'h8000000) bound_hits[3]++;
    end
  end

  // wait for a number of falling edges
  task automatic advance(input int count);
    repeat (count) @(negedge clk);
  endtask

  // drive both samples of a cycle with one value
  task automatic drive_constant(input logic [11:0] sample_i, input logic [11:0] sample_q);
    in_i = {sample_i, sample_i};
    in_q = {sample_q, sample_q};
  endtask

  // load the same taps into both units
  task automatic load_taps(input int k, input logic [27:0] tap_re, input logic [27:0] tap_im);
    u_reference.accum_re[k] = tap_re;
    u_reference.accum_im[k] = tap_im;
    u_unit.accum_re[k] = tap_re;
    u_unit.accum_im[k] = tap_im;
  endtask

  // pick a full-scale or edge value
  function automatic logic [11:0] edge_sample();
    case ($urandom_range(5))
      0: return 12'h7ff;
      1: return 12'h800;
      2: return 12'h000;
      3: return 12'h001;
      4: return 12'hfff;
      default: return 12'h801;
    endcase
  endfunction

  function automatic logic [27:0] edge_tap();
    case ($urandom_range(6))
      0: return 28'h7ffffff;
      1: return 28'h8000000;
      2: return 28'h0000000;
      3: return 28'h0001000;
      4: return 28'hffff000;
      5: return 28'h4000000;
      default: return 28'($urandom);
    endcase
  endfunction

  // report the taps of the reference
  task automatic report_taps(input string label);
    for (int k = 0; k < TAPS; k++) begin
      $display("%s: tap %0d re %0d im %0d (bounds -134217728 and 134217727)", label, k,
               $signed(u_reference.accum_re[k]), $signed(u_reference.accum_im[k]));
    end
  endtask

  int saturated_trials;

  initial begin
    $display("image canceller with TAPS = %0d against 1.0", TAPS);

    // reset with random words
    for (int c = 0; c < 6; c++) begin
      in_i = 24'($urandom);
      in_q = 24'($urandom);
      in_valid = 1'($urandom);
      advance(1);
    end
    reset = 1'b0;

    // adapt on a locked tone, real then imaginary
    run = 1'b1;
    in_valid = 1'b1;
    step_shift = 5'd1;
    drive_constant(12'h7ff, 12'h000);
    advance(20000);
    report_taps("tone 2047 + 0j");
    drive_constant(12'h000, 12'h7ff);
    advance(30000);
    report_taps("tone 0 + 2047j");
    drive_constant(12'h5a8, 12'h5a8);
    advance(20000);
    report_taps("tone 1448 + 1448j");
    $display("tone cases done at cycle %0d, %0d mismatches", compared, mismatches);

    // push the taps into their bounds from large starting values
    saturated_trials = 0;
    for (int trial = 0; trial < 40; trial++) begin
      for (int k = 0; k < TAPS; k++) begin
        load_taps(k, ($urandom_range(1) != 0) ? 28'h7ff0000 : 28'h8010000,
                  ($urandom_range(1) != 0) ? 28'h7ff0000 : 28'h8010000);
      end
      case ($urandom_range(3))
        0: drive_constant(12'h7ff, 12'h3ff);
        1: drive_constant(12'h3ff, 12'h7ff);
        2: drive_constant(12'h801, 12'h3ff);
        default: drive_constant(12'h3ff, 12'h801);
      endcase
      step_shift = 5'($urandom_range(3, 1));
      advance(300);
    end
    report_taps("bound trials");
    $display("bound hits: re high %0d, re low %0d, im high %0d, im low %0d",
             bound_hits[0], bound_hits[1], bound_hits[2], bound_hits[3]);
    $display("bound cases done at cycle %0d, %0d mismatches", compared, mismatches);

    // apply full-scale words on full-scale taps
    for (int block = 0; block < 600; block++) begin
      for (int k = 0; k < TAPS; k++) begin
        load_taps(k, edge_tap(), edge_tap());
      end
      step_shift = ($urandom_range(1) != 0) ? 5'd0 : 5'd1;
      for (int c = 0; c < 8; c++) begin
        in_i = {edge_sample(), edge_sample()};
        in_q = {edge_sample(), edge_sample()};
        advance(1);
      end
    end
    $display("full-scale cases done at cycle %0d, %0d mismatches", compared, mismatches);

    // run random words with random control
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      if ($urandom_range(3) == 0) begin
        in_i = {edge_sample(), edge_sample()};
        in_q = {edge_sample(), edge_sample()};
      end else begin
        in_i = 24'($urandom);
        in_q = 24'($urandom);
      end
      in_valid = $urandom_range(9) != 0;
      if ($urandom_range(199) == 0) run = ~run;
      if ($urandom_range(99) == 0) step_shift = ($urandom_range(3) == 0) ? 5'($urandom) : 5'($urandom_range(4));
      reset = $urandom_range(999) == 0;
      scan_en = $urandom_range(499) == 0;
      if ($urandom_range(299) == 0) begin
        for (int k = 0; k < TAPS; k++) begin
          load_taps(k, edge_tap(), edge_tap());
        end
      end
      advance(1);
      if (c % 10000 == 9999) begin
        $display("random cycle %0d, %0d mismatches", c + 1, mismatches);
      end
    end
    reset = 1'b0;
    scan_en = 1'b0;
    advance(8);

    $display("%0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
