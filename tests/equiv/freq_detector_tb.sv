// Frequency detector equivalence testbench

`timescale 1ns / 1ps

module freq_detector_tb;

  localparam int RANDOM_CYCLES = 40000;
  localparam int SETTLE_CYCLES = 12;
  localparam int EXHAUSTIVE_WORDS = 1 << 20;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [9:0]  x_i = '0;
  logic [9:0]  x_q = '0;
  logic [9:0]  y_i = '0;
  logic [9:0]  y_q = '0;
  logic        in_valid = 1'b0;
  logic [23:0] reference_error;
  logic        reference_valid;
  logic [23:0] error;
  logic        error_valid;

  hfe_freq_detector_v10 reference (
    .clk(clk),
    .reset(reset),
    .x_i(x_i),
    .x_q(x_q),
    .y_i(y_i),
    .y_q(y_q),
    .in_valid(in_valid),
    .error(reference_error),
    .error_valid(reference_valid)
  );

  hfe_freq_detector dut (
    .clk(clk),
    .reset(reset),
    .x_i(x_i),
    .x_q(x_q),
    .y_i(y_i),
    .y_q(y_q),
    .in_valid(in_valid),
    .error(error),
    .error_valid(error_valid)
  );

  always #1 clk = ~clk;

  // compare every output in every cycle once the pipeline holds defined words
  int cycles = 0;
  int compared = 0;
  int mismatches = 0;
  int valid_outputs = 0;
  int high_limits = 0;
  int low_limits = 0;
  int left_shifts = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      compared++;
      if (error !== reference_error || error_valid !== reference_valid
          || ^{reference_error, reference_valid} === 1'bx) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: error %h valid %b, 1.0 error %h valid %b",
                   cycles, error, error_valid, reference_error, reference_valid);
        end
      end
      if (reference_valid) begin
        valid_outputs++;
      end
      if (reference_error == 24'h7fffff) begin
        high_limits++;
      end
      if (reference_error == 24'h800000) begin
        low_limits++;
      end
      if (reference.scaled_exponent < 19) begin
        left_shifts++;
      end
    end
    cycles++;
  end

  // drive one sample word after the clock edge
  task automatic drive(input logic [9:0] xi, input logic [9:0] xq, input logic [9:0] yi,
                       input logic [9:0] yq, input logic valid);
    @(negedge clk);
    x_i = xi;
    x_q = xq;
    y_i = yi;
    y_q = yq;
    in_valid = valid;
  endtask

  // draw a sample word at a given level
  function automatic logic [9:0] level_word(input int bits);
    int value;
    value = $signed($urandom) >>> (32 - bits);
    return 10'(value);
  endfunction

  logic [9:0] corners [8] = '{10'h200, 10'h201, 10'h3ff, 10'h000, 10'h001, 10'h1ff, 10'h1fe, 10'h300};
  int level;
  int seed = 7;
  logic [19:0] word;
  logic [19:0] other;

  initial begin
    void'($urandom(seed));

    // reset and fill the pipeline
    $display("reset and settle");
    repeat (4) drive('0, '0, '0, '0, 1'b0);
    reset = 1'b0;
    repeat (SETTLE_CYCLES) drive(level_word(10), level_word(10), level_word(10), level_word(10), 1'b1);
    checking = 1'b1;

    // sweep every sample word of both polarizations
    $display("all %0d sample words", EXHAUSTIVE_WORDS);
    for (int n = 0; n < EXHAUSTIVE_WORDS; n++) begin
      word = 20'(n);
      other = 20'(n * 40503 + 370085);
      drive(word[19:10], word[9:0], other[19:10], other[9:0], 1'b1);
      if (n % 262144 == 262143) begin
        $display("word %0d, mismatches %0d", n + 1, mismatches);
      end
    end

    // drive full-scale corner words in every combination
    $display("full-scale corners");
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        for (int c = 0; c < 8; c++) begin
          for (int d = 0; d < 8; d += 3) begin
            drive(corners[a], corners[b], corners[c], corners[d], 1'b1);
          end
        end
      end
    end

    // let the average decay, then drive full scale against a small average
    $display("average decay and saturation");
    repeat (12000) drive('0, '0, '0, '0, 1'b1);
    for (int n = 0; n < 600; n++) begin
      drive(corners[$urandom % 8], corners[$urandom % 8], corners[$urandom % 8], corners[$urandom % 8], 1'b1);
    end
    repeat (12000) drive(level_word(3), level_word(3), level_word(2), level_word(2), 1'b1);
    for (int n = 0; n < 3000; n++) begin
      drive(level_word(10), level_word(10), level_word(10), level_word(10), $urandom % 4 != 0);
    end

    // drive random words with valid and reset toggled
    $display("random words");
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      if (n % 2000 == 0) begin
        level = 2 + $urandom % 9;
      end
      reset = ($urandom % 3000) == 0;
      if ($urandom % 8 == 0) begin
        drive(10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom), $urandom % 2);
      end else begin
        drive(level_word(level), level_word(level), level_word(level), level_word(level), $urandom % 8 != 0);
      end
      if (n % 10000 == 9999) begin
        $display("random cycle %0d, mismatches %0d", n + 1, mismatches);
      end
    end
    reset = 1'b0;
    repeat (SETTLE_CYCLES) drive('0, '0, '0, '0, 1'b0);

    $display("compared %0d cycles, %0d valid outputs, %0d upper and %0d lower limits, %0d left-shift cycles",
             compared, valid_outputs, high_limits, low_limits, left_shifts);
    if (mismatches == 0 && high_limits > 0 && low_limits > 0 && left_shifts > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
