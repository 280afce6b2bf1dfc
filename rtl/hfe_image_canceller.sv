// Widely linear image canceller

module hfe_image_canceller #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        run,
  input  logic [4:0]  step_shift,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic        in_valid,
  output logic [19:0] out_i,
  output logic [19:0] out_q,
  output logic        out_valid,
  output logic [31:0] tap
);

  localparam int SUM_WIDTH = 27 + $clog2(2 * TAPS + 1);
  localparam int TREE_ROWS = 20;

  // sign of a digit, a function because Icarus takes no bit select after a variable index
  function automatic logic digit_negative(input logic [2:0] digit);
    return digit[0];
  endfunction

  // recode three multiplier bits into a radix-4 digit
  // The digit is {one, two, negative}, and its value is (-2 b2 + b1 + b0).
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {one, two, bits[2]};
  endfunction

  // select one digit row of a signed multiplicand of the given width
  // The row is the digit times the multiplicand in ones' complement. Its sign
  // bit is inverted, so the row needs no extension, and the constant row
  // carries the -2**(width+position) that the inversion leaves over. The +1
  // of the row below goes into the free column two places under the row.
  function automatic logic [SUM_WIDTH-1:0] digit_row(input logic [2:0] digit,
                                                      input logic negate,
                                                      input logic lower_negative,
                                                      input logic [11:0] multiplicand,
                                                      input int width,
                                                      input int position);
    logic [SUM_WIDTH-1:0] row;
    logic                 current;
    logic                 previous;
    logic                 negative;
    negative = digit[0] ^ negate;
    row = '0;
    if (position >= 2) begin
      row[position - 2] = lower_negative;
    end
    for (int j = 0; j <= width; j++) begin
      current = multiplicand[(j < width) ? j : width - 1];
      previous = (j == 0) ? 1'b0 : multiplicand[j - 1];
      row[position + j] = ((digit[2] & current) | (digit[1] & previous)) ^ negative ^ (j == width);
    end
    return row;
  endfunction

  // sum the sign constants of the digit rows
  function automatic logic [SUM_WIDTH-1:0] digit_constant(input int width, input int digits);
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < digits; i++) begin
      total = total - (SUM_WIDTH'(1) << (width + 2 * i));
    end
    return total;
  endfunction

  // select row i of a signed 10-bit square, or of its negative
  // Row i holds a[i] on the diagonal and a[i] a[j] for every j above i. Bits of
  // negative weight are inverted, and square_constant sums what that leaves over.
  function automatic logic [SUM_WIDTH-1:0] square_row(input logic [9:0] value,
                                                       input logic negate,
                                                       input int i);
    logic [SUM_WIDTH-1:0] row;
    row = '0;
    row[2 * i] = value[i] ^ negate;
    for (int j = i + 1; j < 10; j++) begin
      row[i + j + 1] = (value[i] & value[j]) ^ negate ^ (j == 9);
    end
    if (i == 0) begin
      row[18] = value[9] ^ negate;
    end
    return row;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] square_constant(input logic negate);
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      if (negate) begin
        total = total - (SUM_WIDTH'(1) << (2 * i));
      end
      for (int j = i + 1; j < 10; j++) begin
        if (negate ^ (j == 9)) begin
          total = total - (SUM_WIDTH'(1) << (i + j + 1));
        end
      end
    end
    return total;
  endfunction

  // reduce rows to a sum word and a carry word with 3:2 compressors
  function automatic logic [2*SUM_WIDTH-1:0] carry_save(input logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] rows,
                                                        input int count);
    logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] next;
    int groups;
    while (count > 2) begin
      groups = count / 3;
      next = '0;
      for (int i = 0; i < groups; i++) begin
        next[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
        next[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2])
                           | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
      end
      for (int i = 3 * groups; i < count; i++) begin
        next[i - groups] = rows[i];
      end
      rows = next;
      count = count - groups;
    end
    return {rows[1], rows[0]};
  endfunction

  // track valid samples
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid && run;
    end
  end

  // collect the input window
  // window[j] holds y[2t+1-j], and entries from 2 up come from the previous cycle.
  logic signed [11:0] window_i [TAPS + 1];
  logic signed [11:0] window_q [TAPS + 1];

  assign window_i[0] = in_i[23:12];
  assign window_q[0] = in_q[23:12];
  assign window_i[1] = in_i[11:0];
  assign window_q[1] = in_q[11:0];

  for (genvar j = 2; j <= TAPS; j++) begin : g_window
    logic signed [11:0] history_i;
    logic signed [11:0] history_q;

    always_ff @(posedge clk) begin
      history_i <= window_i[j - 2];
      history_q <= window_q[j - 2];
    end

    assign window_i[j] = history_i;
    assign window_q[j] = history_q;
  end

  // take the taps from the accumulators
  logic signed [27:0] accum_re [TAPS];
  logic signed [27:0] accum_im [TAPS];
  logic signed [15:0] tap_re [TAPS];
  logic signed [15:0] tap_im [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    assign tap_re[k] = accum_re[k][27:12];
    assign tap_im[k] = accum_im[k][27:12];
  end

  // show tap 0 to the register file
  assign tap = {tap_re[0], tap_im[0]};

  // recode the taps once for both samples and both parts
  logic [7:0][2:0] digits_re [TAPS];
  logic [7:0][2:0] digits_im [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_digits
    for (genvar i = 0; i < 8; i++) begin : g_digit
      if (i == 0) begin : g_low
        assign digits_re[k][i] = booth_digit({tap_re[k][1:0], 1'b0});
        assign digits_im[k][i] = booth_digit({tap_im[k][1:0], 1'b0});
      end else begin : g_high
        assign digits_re[k][i] = booth_digit(tap_re[k][2 * i + 1:2 * i - 1]);
        assign digits_im[k][i] = booth_digit(tap_im[k][2 * i + 1:2 * i - 1]);
      end
    end
  end

  // multiply by the taps
  // Sample 0 is y[2t] and sample 1 is y[2t+1], so tap k of sample s meets window[k+1-s].
  // Each product has eight digit rows of the sample, and rows of equal weight
  // from the two products sit side by side in the tree. Tap 0 also takes the
  // direct sample and the rounding half, so the sum stage only adds words.
  localparam logic [SUM_WIDTH-1:0] PRODUCT_CONSTANT = 2 * digit_constant(12, 8);
  localparam logic [SUM_WIDTH-1:0] DIRECT_CONSTANT = (SUM_WIDTH'(1) << 16) - (SUM_WIDTH'(1) << 26);

  logic [SUM_WIDTH-1:0] pair_re_sum [2][TAPS];
  logic [SUM_WIDTH-1:0] pair_re_carry [2][TAPS];
  logic [SUM_WIDTH-1:0] pair_im_sum [2][TAPS];
  logic [SUM_WIDTH-1:0] pair_im_carry [2][TAPS];

  for (genvar s = 0; s < 2; s++) begin : g_product
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic signed [11:0]                  sample_i;
      logic signed [11:0]                  sample_q;
      logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] rows_re;
      logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] rows_im;
      logic [2*SUM_WIDTH-1:0]              tree_re;
      logic [2*SUM_WIDTH-1:0]              tree_im;

      assign sample_i = window_i[k + 1 - s];
      assign sample_q = window_q[k + 1 - s];

      // gr yi + gi yq and gi yi - gr yq
      always_comb begin
        rows_re = '0;
        rows_im = '0;
        rows_re[0] = digit_row(digits_re[k][0], 1'b0, 1'b0, sample_i, 12, 0);
        rows_re[1] = digit_row(digits_im[k][0], 1'b0, 1'b0, sample_q, 12, 0);
        rows_im[0] = digit_row(digits_im[k][0], 1'b0, 1'b0, sample_i, 12, 0);
        rows_im[1] = digit_row(digits_re[k][0], 1'b1, 1'b0, sample_q, 12, 0);
        for (int i = 1; i < 8; i++) begin
          rows_re[2 * i] = digit_row(digits_re[k][i], 1'b0, digit_negative(digits_re[k][i - 1]), sample_i, 12, 2 * i);
          rows_re[2 * i + 1] = digit_row(digits_im[k][i], 1'b0, digit_negative(digits_im[k][i - 1]), sample_q, 12, 2 * i);
          rows_im[2 * i] = digit_row(digits_im[k][i], 1'b0, digit_negative(digits_im[k][i - 1]), sample_i, 12, 2 * i);
          rows_im[2 * i + 1] = digit_row(digits_re[k][i], 1'b1, !digit_negative(digits_re[k][i - 1]), sample_q, 12, 2 * i);
        end
        rows_re[16][14] = digits_re[k][7][0];
        rows_re[17][14] = digits_im[k][7][0];
        rows_im[16][14] = digits_im[k][7][0];
        rows_im[17][14] = !digits_re[k][7][0];
        rows_re[18] = PRODUCT_CONSTANT;
        rows_im[18] = PRODUCT_CONSTANT;
        if (k == 0) begin
          rows_re[17][25:15] = window_i[1 - s][10:0];
          rows_re[17][26] = !window_i[1 - s][11];
          rows_im[17][25:15] = window_q[1 - s][10:0];
          rows_im[17][26] = !window_q[1 - s][11];
          rows_re[18] = PRODUCT_CONSTANT + DIRECT_CONSTANT;
          rows_im[18] = PRODUCT_CONSTANT + DIRECT_CONSTANT;
        end
      end

      assign tree_re = carry_save(rows_re, 19);
      assign tree_im = carry_save(rows_im, 19);

      always_ff @(posedge clk) begin
        pair_re_sum[s][k] <= SUM_WIDTH'(tree_re);
        pair_re_carry[s][k] <= SUM_WIDTH'(tree_re >> SUM_WIDTH);
        pair_im_sum[s][k] <= SUM_WIDTH'(tree_im);
        pair_im_carry[s][k] <= SUM_WIDTH'(tree_im >> SUM_WIDTH);
      end
    end
  end

  // add the product words
  logic signed [SUM_WIDTH-1:0] sum_re [2];
  logic signed [SUM_WIDTH-1:0] sum_im [2];

  for (genvar s = 0; s < 2; s++) begin : g_sum
    logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] words_re;
    logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] words_im;
    logic [2*SUM_WIDTH-1:0]              tree_re;
    logic [2*SUM_WIDTH-1:0]              tree_im;

    always_comb begin
      words_re = '0;
      words_im = '0;
      for (int k = 0; k < TAPS; k++) begin
        words_re[2 * k] = pair_re_sum[s][k];
        words_re[2 * k + 1] = pair_re_carry[s][k];
        words_im[2 * k] = pair_im_sum[s][k];
        words_im[2 * k + 1] = pair_im_carry[s][k];
      end
    end

    assign tree_re = carry_save(words_re, 2 * TAPS);
    assign tree_im = carry_save(words_im, 2 * TAPS);

    always_ff @(posedge clk) begin
      sum_re[s] <= SUM_WIDTH'(tree_re) + SUM_WIDTH'(tree_re >> SUM_WIDTH);
      sum_im[s] <= SUM_WIDTH'(tree_im) + SUM_WIDTH'(tree_im >> SUM_WIDTH);
    end
  end

  // round and saturate the outputs
  logic signed [9:0] out_re [2];
  logic signed [9:0] out_im [2];

  function automatic logic signed [9:0] round_saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-18:0] rounded;
    rounded = (SUM_WIDTH-17)'(value >>> 17);
    if (rounded[SUM_WIDTH-18:9] == '0 || rounded[SUM_WIDTH-18:9] == '1) begin
      return rounded[9:0];
    end else if (rounded[SUM_WIDTH-18]) begin
      return 10'h200;
    end else begin
      return 10'h1ff;
    end
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_output
    always_ff @(posedge clk) begin
      out_re[s] <= round_saturate(sum_re[s]);
      out_im[s] <= round_saturate(sum_im[s]);
    end

    assign out_i[10 * s +: 10] = out_re[s];
    assign out_q[10 * s +: 10] = out_im[s];
  end

  // toggle the update phase
  logic phase;
  logic update;
  logic step_update;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      update <= 1'b0;
      step_update <= 1'b0;
    end else begin
      phase <= out_valid && !phase;
      update <= out_valid && phase;
      step_update <= update && (step_shift != '0);
    end
  end

  // collect the output window
  // lag[k] holds o[2t-k], taken from the previous cycle for k = 1 and 2.
  logic signed [9:0] lag_re [TAPS];
  logic signed [9:0] lag_im [TAPS];
  logic signed [9:0] last_re [2];
  logic signed [9:0] last_im [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      last_re[s] <= out_re[s];
      last_im[s] <= out_im[s];
    end
  end

  always_comb begin
    lag_re[0] = out_re[0];
    lag_im[0] = out_im[0];
    for (int k = 1; k < TAPS; k++) begin
      lag_re[k] = last_re[2 - k];
      lag_im[k] = last_im[2 - k];
    end
  end

  // recode the newest output once for every lag
  logic [4:0][2:0] output_digits_re;
  logic [4:0][2:0] output_digits_im;

  for (genvar i = 0; i < 5; i++) begin : g_output_digit
    if (i == 0) begin : g_low
      assign output_digits_re[i] = booth_digit({out_re[0][1:0], 1'b0});
      assign output_digits_im[i] = booth_digit({out_im[0][1:0], 1'b0});
    end else begin : g_high
      assign output_digits_re[i] = booth_digit(out_re[0][2 * i + 1:2 * i - 1]);
      assign output_digits_im[i] = booth_digit(out_im[0][2 * i + 1:2 * i - 1]);
    end
  end

  // correlate the output with its lags
  // Each correlation is held as a sum word and a carry word until the shift.
  localparam logic [SUM_WIDTH-1:0] CORRELATION_CONSTANT = 2 * digit_constant(10, 5);

  logic [20:0] correlation_re_sum [TAPS];
  logic [20:0] correlation_re_carry [TAPS];
  logic [20:0] correlation_im_sum [TAPS];
  logic [20:0] correlation_im_carry [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_correlation
    logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] rows_re;
    logic [TREE_ROWS-1:0][SUM_WIDTH-1:0] rows_im;
    logic [2*SUM_WIDTH-1:0]              tree_re;
    logic [2*SUM_WIDTH-1:0]              tree_im;

    // ac - bd and ad + bc
    // At lag 0 these are a**2 - b**2 and 2ab, so a squarer pair and one
    // product serve in place of four products.
    always_comb begin
      rows_re = '0;
      rows_im = '0;
      if (k == 0) begin
        for (int i = 0; i < 9; i++) begin
          rows_re[2 * i] = square_row(out_re[0], 1'b0, i);
          rows_re[2 * i + 1] = square_row(out_im[0], 1'b1, i);
        end
        rows_re[18] = square_constant(1'b0) + square_constant(1'b1);
        rows_im[0] = digit_row(output_digits_re[0], 1'b0, 1'b0, 12'(out_im[0]), 10, 1);
        for (int i = 1; i < 5; i++) begin
          rows_im[i] = digit_row(output_digits_re[i], 1'b0, digit_negative(output_digits_re[i - 1]), 12'(out_im[0]), 10, 2 * i + 1);
        end
        rows_im[5][9] = output_digits_re[4][0];
        rows_im[6] = digit_constant(11, 5);
      end else begin
        rows_re[0] = digit_row(output_digits_re[0], 1'b0, 1'b0, 12'(lag_re[k]), 10, 0);
        rows_re[1] = digit_row(output_digits_im[0], 1'b1, 1'b0, 12'(lag_im[k]), 10, 0);
        rows_im[0] = digit_row(output_digits_re[0], 1'b0, 1'b0, 12'(lag_im[k]), 10, 0);
        rows_im[1] = digit_row(output_digits_im[0], 1'b0, 1'b0, 12'(lag_re[k]), 10, 0);
        for (int i = 1; i < 5; i++) begin
          rows_re[2 * i] = digit_row(output_digits_re[i], 1'b0, digit_negative(output_digits_re[i - 1]), 12'(lag_re[k]), 10, 2 * i);
          rows_re[2 * i + 1] = digit_row(output_digits_im[i], 1'b1, !digit_negative(output_digits_im[i - 1]), 12'(lag_im[k]), 10, 2 * i);
          rows_im[2 * i] = digit_row(output_digits_re[i], 1'b0, digit_negative(output_digits_re[i - 1]), 12'(lag_im[k]), 10, 2 * i);
          rows_im[2 * i + 1] = digit_row(output_digits_im[i], 1'b0, digit_negative(output_digits_im[i - 1]), 12'(lag_re[k]), 10, 2 * i);
        end
        rows_re[10][8] = output_digits_re[4][0];
        rows_re[11][8] = !output_digits_im[4][0];
        rows_im[10][8] = output_digits_re[4][0];
        rows_im[11][8] = output_digits_im[4][0];
        rows_re[12] = CORRELATION_CONSTANT;
        rows_im[12] = CORRELATION_CONSTANT;
      end
    end

    assign tree_re = carry_save(rows_re, (k == 0) ? 19 : 13);
    assign tree_im = carry_save(rows_im, (k == 0) ? 7 : 13);

    always_ff @(posedge clk) begin
      correlation_re_sum[k] <= 21'(tree_re);
      correlation_re_carry[k] <= 21'(tree_re >> SUM_WIDTH);
      correlation_im_sum[k] <= 21'(tree_im);
      correlation_im_carry[k] <= 21'(tree_im >> SUM_WIDTH);
    end
  end

  // shift the correlation by the step
  logic signed [20:0] step_re [TAPS];
  logic signed [20:0] step_im [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_step
    logic signed [20:0] correlation_re;
    logic signed [20:0] correlation_im;

    assign correlation_re = correlation_re_sum[k] + correlation_re_carry[k];
    assign correlation_im = correlation_im_sum[k] + correlation_im_carry[k];

    always_ff @(posedge clk) begin
      step_re[k] <= correlation_re >>> step_shift;
      step_im[k] <= correlation_im >>> step_shift;
    end
  end

  // gate the tap accumulators
  logic tap_clk;

  hfe_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (step_update | reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // step the taps
  function automatic logic signed [27:0] step_tap(input logic signed [27:0] tap,
                                                  input logic signed [20:0] step);
    logic signed [28:0] difference;
    difference = 29'(tap) - 29'(step);
    if (difference[28] == difference[27]) begin
      return difference[27:0];
    end else if (difference[28]) begin
      return 28'h8000000;
    end else begin
      return 28'h7ffffff;
    end
  endfunction

  for (genvar k = 0; k < TAPS; k++) begin : g_update
    always_ff @(posedge tap_clk) begin
      if (reset) begin
        accum_re[k] <= '0;
        accum_im[k] <= '0;
      end else begin
        accum_re[k] <= step_tap(accum_re[k], step_re[k]);
        accum_im[k] <= step_tap(accum_im[k], step_im[k]);
      end
    end
  end

endmodule
