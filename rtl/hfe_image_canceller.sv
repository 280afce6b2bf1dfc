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
  output logic        out_valid
);

  localparam int SUM_WIDTH = 27 + $clog2(2 * TAPS + 1);
  localparam int TREE_ROWS = 25;

  // select one partial product row, inverted where its weight is negative
  function automatic logic [SUM_WIDTH-1:0] product_row(input logic signed [15:0] multiplicand,
                                                        input logic select,
                                                        input int position,
                                                        input logic negative);
    logic [SUM_WIDTH-1:0] row;
    row = select ? SUM_WIDTH'(multiplicand) << position : '0;
    return negative ? ~row : row;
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

  // multiply by the taps
  // Sample 0 is y[2t] and sample 1 is y[2t+1], so tap k of sample s meets window[k+1-s].
  // Each tap's pair of products is held as a sum word and a carry word, and
  // each row whose weight is negative is inverted with its +1 in the constant row.
  logic signed [11:0]          direct_i [2];
  logic signed [11:0]          direct_q [2];
  logic        [SUM_WIDTH-1:0] pair_re_sum [2][TAPS];
  logic        [SUM_WIDTH-1:0] pair_re_carry [2][TAPS];
  logic        [SUM_WIDTH-1:0] pair_im_sum [2][TAPS];
  logic        [SUM_WIDTH-1:0] pair_im_carry [2][TAPS];

  for (genvar s = 0; s < 2; s++) begin : g_product
    always_ff @(posedge clk) begin
      direct_i[s] <= window_i[1 - s];
      direct_q[s] <= window_q[1 - s];
    end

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
        for (int j = 0; j < 12; j++) begin
          rows_re[j] = product_row(tap_re[k], sample_i[j], j, j == 11);
          rows_re[12 + j] = product_row(tap_im[k], sample_q[j], j, j == 11);
          rows_im[j] = product_row(tap_im[k], sample_i[j], j, j == 11);
          rows_im[12 + j] = product_row(tap_re[k], sample_q[j], j, j != 11);
        end
        rows_re[24] = SUM_WIDTH'(2);
        rows_im[24] = SUM_WIDTH'(12);
      end

      assign tree_re = carry_save(rows_re, 25);
      assign tree_im = carry_save(rows_im, 25);

      always_ff @(posedge clk) begin
        pair_re_sum[s][k] <= SUM_WIDTH'(tree_re);
        pair_re_carry[s][k] <= SUM_WIDTH'(tree_re >> SUM_WIDTH);
        pair_im_sum[s][k] <= SUM_WIDTH'(tree_im);
        pair_im_carry[s][k] <= SUM_WIDTH'(tree_im >> SUM_WIDTH);
      end
    end
  end

  // sum the products with the rounding half
  logic signed [SUM_WIDTH-1:0] sum_re [2];
  logic signed [SUM_WIDTH-1:0] sum_im [2];

  for (genvar s = 0; s < 2; s++) begin : g_sum
    logic signed [SUM_WIDTH-1:0] total_re;
    logic signed [SUM_WIDTH-1:0] total_im;

    always_comb begin
      total_re = (SUM_WIDTH'(direct_i[s]) <<< 15) + (SUM_WIDTH'(1) <<< 16);
      total_im = (SUM_WIDTH'(direct_q[s]) <<< 15) + (SUM_WIDTH'(1) <<< 16);
      for (int k = 0; k < TAPS; k++) begin
        total_re = total_re + pair_re_sum[s][k] + pair_re_carry[s][k];
        total_im = total_im + pair_im_sum[s][k] + pair_im_carry[s][k];
      end
    end

    always_ff @(posedge clk) begin
      sum_re[s] <= total_re;
      sum_im[s] <= total_im;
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
      update <= out_valid && phase && (step_shift != '0);
      step_update <= update;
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

  // correlate the output with its lags
  // Each correlation is held as a sum word and a carry word until the shift.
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
    always_comb begin
      rows_re = '0;
      rows_im = '0;
      for (int j = 0; j < 10; j++) begin
        rows_re[j] = product_row(16'(out_re[0]), lag_re[k][j], j, j == 9);
        rows_re[10 + j] = product_row(16'(out_im[0]), lag_im[k][j], j, j != 9);
        rows_im[j] = product_row(16'(out_re[0]), lag_im[k][j], j, j == 9);
        rows_im[10 + j] = product_row(16'(out_im[0]), lag_re[k][j], j, j == 9);
      end
      rows_re[20] = SUM_WIDTH'(10);
      rows_im[20] = SUM_WIDTH'(2);
    end

    assign tree_re = carry_save(rows_re, 21);
    assign tree_im = carry_save(rows_im, 21);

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
