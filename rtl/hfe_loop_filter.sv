// Frequency loop filter

module hfe_loop_filter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        loop_enable,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic [23:0] error,
  input  logic        error_valid,
  output logic [31:0] freq_corr
);

  function automatic logic signed [31:0] saturate32(input logic signed [40:0] value);
    if (value[40:31] == '0 || value[40:31] == '1) begin
      return value[31:0];
    end else if (value[40]) begin
      return 32'h80000000;
    end else begin
      return 32'h7fffffff;
    end
  endfunction

  logic signed [39:0] scaled_error;
  logic signed [39:0] proportional_term;
  logic signed [39:0] integral_term;
  logic signed [39:0] proportional;
  logic signed [31:0] integral;
  logic signed [40:0] integral_sum;
  logic signed [31:0] integral_next;
  logic signed [40:0] correction_sum;
  logic               integrator_enable;
  logic               integrator_clk;

  // scale the detector output
  assign scaled_error = {error, 16'b0};
  assign proportional_term = scaled_error >>> kp_shift;
  assign integral_term = scaled_error >>> ki_shift;

  // register the proportional term
  always_ff @(posedge clk) begin
    if (reset) begin
      proportional <= '0;
    end else if (loop_enable && error_valid) begin
      proportional <= proportional_term;
    end else begin
      proportional <= '0;
    end
  end

  // saturate the integrator
  assign integral_sum = 41'(integral) + 41'(integral_term);

  assign integral_next = saturate32(integral_sum);

  // gate the integrator
  // The gate stays open while the loop is disabled, which holds the integrator at zero.
  assign integrator_enable = reset | ~loop_enable | error_valid;

  hfe_clock_gate u_integrator_gate (
    .clk         (clk),
    .enable      (integrator_enable),
    .test_enable (scan_en),
    .gated_clk   (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (reset || !loop_enable) begin
      integral <= '0;
    end else begin
      integral <= integral_next;
    end
  end

  // sum both paths
  assign correction_sum = 41'(proportional) + 41'(integral);

  always_ff @(posedge clk) begin
    if (reset) begin
      freq_corr <= '0;
    end else begin
      freq_corr <= saturate32(correction_sum);
    end
  end

endmodule
