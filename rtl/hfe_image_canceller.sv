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
  logic signed [11:0] history_i [TAPS + 1];
  logic signed [11:0] history_q [TAPS + 1];

  always_ff @(posedge clk) begin
    for (int j = 0; j <= TAPS; j++) begin
      history_i[j] <= window_i[j];
      history_q[j] <= window_q[j];
    end
  end

  always_comb begin
    window_i[0] = in_i[23:12];
    window_q[0] = in_q[23:12];
    window_i[1] = in_i[11:0];
    window_q[1] = in_q[11:0];
    for (int j = 2; j <= TAPS; j++) begin
      window_i[j] = history_i[j - 2];
      window_q[j] = history_q[j - 2];
    end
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
  logic signed [11:0] direct_i [2];
  logic signed [11:0] direct_q [2];
  logic signed [27:0] product_re_i [2][TAPS];
  logic signed [27:0] product_re_q [2][TAPS];
  logic signed [27:0] product_im_i [2][TAPS];
  logic signed [27:0] product_im_q [2][TAPS];

  for (genvar s = 0; s < 2; s++) begin : g_product
    always_ff @(posedge clk) begin
      direct_i[s] <= window_i[1 - s];
      direct_q[s] <= window_q[1 - s];
    end

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      always_ff @(posedge clk) begin
        product_re_i[s][k] <= tap_re[k] * window_i[k + 1 - s];
        product_re_q[s][k] <= tap_im[k] * window_q[k + 1 - s];
        product_im_i[s][k] <= tap_im[k] * window_i[k + 1 - s];
        product_im_q[s][k] <= tap_re[k] * window_q[k + 1 - s];
      end
    end
  end

  // sum the products
  logic signed [SUM_WIDTH-1:0] sum_re [2];
  logic signed [SUM_WIDTH-1:0] sum_im [2];

  for (genvar s = 0; s < 2; s++) begin : g_sum
    logic signed [SUM_WIDTH-1:0] total_re;
    logic signed [SUM_WIDTH-1:0] total_im;

    always_comb begin
      total_re = SUM_WIDTH'(direct_i[s]) <<< 15;
      total_im = SUM_WIDTH'(direct_q[s]) <<< 15;
      for (int k = 0; k < TAPS; k++) begin
        total_re = total_re + SUM_WIDTH'(product_re_i[s][k]) + SUM_WIDTH'(product_re_q[s][k]);
        total_im = total_im + SUM_WIDTH'(product_im_i[s][k]) - SUM_WIDTH'(product_im_q[s][k]);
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
    rounded = (SUM_WIDTH-17)'((value + (SUM_WIDTH'(1) <<< 16)) >>> 17);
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

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      update <= 1'b0;
    end else begin
      phase <= out_valid && !phase;
      update <= out_valid && phase && (step_shift != '0);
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
  logic signed [20:0] correlation_re [TAPS];
  logic signed [20:0] correlation_im [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_correlation
    always_ff @(posedge clk) begin
      correlation_re[k] <= out_re[0] * lag_re[k] - out_im[0] * lag_im[k];
      correlation_im[k] <= out_re[0] * lag_im[k] + out_im[0] * lag_re[k];
    end
  end

  // gate the tap accumulators
  logic tap_clk;

  hfe_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (update | reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // step the taps against the correlation
  function automatic logic signed [27:0] step_tap(input logic signed [27:0] tap,
                                                  input logic signed [20:0] correlation,
                                                  input logic [4:0] shift);
    logic signed [28:0] difference;
    difference = 29'(tap) - 29'(correlation >>> shift);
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
        accum_re[k] <= step_tap(accum_re[k], correlation_re[k], step_shift);
        accum_im[k] <= step_tap(accum_im[k], correlation_im[k], step_shift);
      end
    end
  end

endmodule
