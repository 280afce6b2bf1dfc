// Half-band decimator against release 1.0

`timescale 1ns / 1ps

module halfband_tb;

  localparam int RANDOM_CYCLES = 30000;
  localparam int SETTLE = 12;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [47:0] in_i = '0;
  logic [47:0] in_q = '0;
  logic        in_valid = 1'b0;

  logic [23:0] gold_i;
  logic [23:0] gold_q;
  logic        gold_valid;
  logic [23:0] gate_i;
  logic [23:0] gate_q;
  logic        gate_valid;

  int cycle = 0;
  int errors = 0;
  int saturated = 0;
  int extremes = 0;

  hfe_halfband_v10 gold (
    .clk(clk),
    .reset(reset),
    .in_i(in_i),
    .in_q(in_q),
    .in_valid(in_valid),
    .out_i(gold_i),
    .out_q(gold_q),
    .out_valid(gold_valid)
  );

  hfe_halfband gate (
    .clk(clk),
    .reset(reset),
    .in_i(in_i),
    .in_q(in_q),
    .in_valid(in_valid),
    .out_i(gate_i),
    .out_q(gate_q),
    .out_valid(gate_valid)
  );

  always #1 clk = ~clk;

  // compare every output in every cycle once the history is filled
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= SETTLE) begin
      if (gold_i !== gate_i || gold_q !== gate_q || gold_valid !== gate_valid) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("cycle %0d: mismatch i %h/%h q %h/%h valid %b/%b", cycle,
                   gold_i, gate_i, gold_q, gate_q, gold_valid, gate_valid);
        end
      end
      saturated <= saturated + bound_count(gold_i) + bound_count(gold_q);
    end
  end

  function automatic int bound_count(input logic [23:0] word);
    int count;
    count = 0;
    for (int s = 0; s < 2; s++) begin
      if (word[12*s +: 12] == 12'h7ff || word[12*s +: 12] == 12'h800) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sign of tap i of y[m] = sum h[i] u[2m+1-i], zero for the zero taps.
  function automatic int tap_sign(input int i);
    case (i)
      0, 22, 4, 18, 8, 14: return -1;
      2, 20, 6, 16, 10, 12, 11: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [11:0] full_scale(input int sign);
    return (sign > 0) ? 12'h7ff : 12'h800;
  endfunction

  function automatic logic [11:0] random_sample();
    case ($urandom_range(0, 5))
      0: return 12'h7ff;
      1: return 12'h800;
      2: return 12'h000;
      3: return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  logic [11:0] samples_i [64];
  logic [11:0] samples_q [64];

  // Drive sixteen words of samples, sample n being lane n%4 of word n/4.
  task automatic drive_block();
    for (int w = 0; w < 16; w++) begin
      for (int lane = 0; lane < 4; lane++) begin
        in_i[12*lane +: 12] = samples_i[4*w + lane];
        in_q[12*lane +: 12] = samples_q[4*w + lane];
      end
      in_valid = 1'b1;
      @(posedge clk);
      #0.1;
    end
  endtask

  // Place the tap-sign pattern times scale under output sample 2m+1-i of
  // word 10, which is y[21] for the odd sample and y[20] for the even one.
  task automatic tap_pattern(input int odd, input int sign_i, input int sign_q,
                             input int scale, input int centre_offset);
    int newest;
    newest = odd ? 43 : 41;
    for (int n = 0; n < 64; n++) begin
      samples_i[n] = random_sample();
      samples_q[n] = random_sample();
    end
    for (int i = 0; i < 23; i++) begin
      if (scale >= 2047) begin
        samples_i[newest - i] = full_scale(sign_i * tap_sign(i));
        samples_q[newest - i] = full_scale(sign_q * tap_sign(i));
      end else begin
        samples_i[newest - i] = 12'(sign_i * tap_sign(i) * scale);
        samples_q[newest - i] = 12'(sign_q * tap_sign(i) * scale);
      end
    end
    samples_i[newest - 11] = samples_i[newest - 11] + 12'(centre_offset);
    samples_q[newest - 11] = samples_q[newest - 11] - 12'(centre_offset);
    drive_block();
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // full scale along the tap signs
    $display("full-scale tap-sign patterns");
    for (int odd = 0; odd < 2; odd++) begin
      for (int sign_i = -1; sign_i <= 1; sign_i += 2) begin
        for (int sign_q = -1; sign_q <= 1; sign_q += 2) begin
          tap_pattern(odd, sign_i, sign_q, 2047, 0);
          extremes++;
        end
      end
    end

    // constant full scale
    $display("constant full scale");
    for (int n = 0; n < 64; n++) begin
      samples_i[n] = (n < 32) ? 12'h7ff : 12'h800;
      samples_q[n] = (n < 32) ? 12'h800 : 12'h7ff;
    end
    drive_block();

    // sweep across the saturation bounds
    $display("saturation bounds");
    for (int scale = 1420; scale <= 1445; scale++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        tap_pattern(scale % 2, 1, -1, scale, offset);
        tap_pattern(1 - scale % 2, -1, 1, scale, offset);
      end
    end

    // random words with reset and valid toggled
    $display("random words, %0d cycles", RANDOM_CYCLES);
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      if (t % 5000 == 0) begin
        $display("  cycle %0d, %0d mismatches", t, errors);
      end
      if ($urandom_range(0, 1)) begin
        in_i = {$urandom, $urandom};
        in_q = {$urandom, $urandom};
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          in_i[12*lane +: 12] = random_sample();
          in_q[12*lane +: 12] = random_sample();
        end
      end
      in_valid = $urandom_range(0, 3) != 0;
      reset = $urandom_range(0, 199) == 0;
      @(posedge clk);
      #0.1;
    end

    reset = 1'b0;
    repeat (12) @(posedge clk);
    $display("%0d cycles, %0d tap-sign patterns, %0d saturated outputs", cycle, extremes, saturated);
    if (errors == 0 && saturated > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
