// Fourth-power frequency detector

module hfe_freq_detector (
  input  logic        clk,
  input  logic        reset,
  input  logic [9:0]  x_i,
  input  logic [9:0]  x_q,
  input  logic [9:0]  y_i,
  input  logic [9:0]  y_q,
  input  logic        in_valid,
  output logic [23:0] error,
  output logic        error_valid
);

  localparam logic [34:0] AVERAGE_RESET = 35'd1 << 29;
  localparam int          NORM_POINT = 19;

  function automatic logic signed [11:0] saturate12(input logic signed [16:0] value);
    if (value[16:11] == '0 || value[16:11] == '1) begin
      return value[11:0];
    end else if (value[16]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  // track valid samples
  logic square_valid;
  logic fourth_valid;
  logic power_valid;
  logic cross_valid;
  logic sum_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      fourth_valid <= 1'b0;
      power_valid <= 1'b0;
      cross_valid <= 1'b0;
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
      fourth_valid <= square_valid;
      power_valid <= fourth_valid;
      cross_valid <= fourth_valid && power_valid;
      sum_valid <= cross_valid;
      product_valid <= sum_valid;
      error_valid <= product_valid;
    end
  end

  // square the samples
  logic signed [9:0]  x_in_i;
  logic signed [9:0]  x_in_q;
  logic signed [9:0]  y_in_i;
  logic signed [9:0]  y_in_q;
  logic signed [20:0] x_square_re;
  logic signed [20:0] x_square_im;
  logic signed [20:0] y_square_re;
  logic signed [20:0] y_square_im;
  logic signed [11:0] x_square_i;
  logic signed [11:0] x_square_q;
  logic signed [11:0] y_square_i;
  logic signed [11:0] y_square_q;

  assign x_in_i = x_i;
  assign x_in_q = x_q;
  assign y_in_i = y_i;
  assign y_in_q = y_q;

  // The rounding half is added inside the product trees to save a carry chain.
  assign x_square_re = x_in_i * x_in_i - x_in_q * x_in_q + 21'sd64;
  assign x_square_im = ((x_in_i * x_in_q) <<< 1) + 21'sd64;
  assign y_square_re = y_in_i * y_in_i - y_in_q * y_in_q + 21'sd64;
  assign y_square_im = ((y_in_i * y_in_q) <<< 1) + 21'sd64;

  always_ff @(posedge clk) begin
    x_square_i <= saturate12(17'(x_square_re >>> 7));
    x_square_q <= saturate12(17'(x_square_im >>> 7));
    y_square_i <= saturate12(17'(y_square_re >>> 7));
    y_square_q <= saturate12(17'(y_square_im >>> 7));
  end

  // square again for the fourth power
  logic signed [24:0] x_fourth_re;
  logic signed [24:0] x_fourth_im;
  logic signed [24:0] y_fourth_re;
  logic signed [24:0] y_fourth_im;
  logic signed [11:0] x_fourth_i;
  logic signed [11:0] x_fourth_q;
  logic signed [11:0] y_fourth_i;
  logic signed [11:0] y_fourth_q;
  logic signed [11:0] x_last_i;
  logic signed [11:0] x_last_q;
  logic signed [11:0] y_last_i;
  logic signed [11:0] y_last_q;

  assign x_fourth_re = x_square_i * x_square_i - x_square_q * x_square_q + 25'sd128;
  assign x_fourth_im = ((x_square_i * x_square_q) <<< 1) + 25'sd128;
  assign y_fourth_re = y_square_i * y_square_i - y_square_q * y_square_q + 25'sd128;
  assign y_fourth_im = ((y_square_i * y_square_q) <<< 1) + 25'sd128;

  always_ff @(posedge clk) begin
    x_fourth_i <= saturate12(17'(x_fourth_re >>> 8));
    x_fourth_q <= saturate12(17'(x_fourth_im >>> 8));
    y_fourth_i <= saturate12(17'(y_fourth_re >>> 8));
    y_fourth_q <= saturate12(17'(y_fourth_im >>> 8));
    x_last_i <= x_fourth_i;
    x_last_q <= x_fourth_q;
    y_last_i <= y_fourth_i;
    y_last_q <= y_fourth_q;
  end

  // form the cross products and the power
  logic signed [23:0] x_cross;
  logic signed [23:0] y_cross;
  logic        [22:0] x_power_i;
  logic        [22:0] x_power_q;
  logic        [22:0] y_power_i;
  logic        [22:0] y_power_q;
  logic        [24:0] power;

  assign x_power_i = x_fourth_i * x_fourth_i;
  assign x_power_q = x_fourth_q * x_fourth_q;
  assign y_power_i = y_fourth_i * y_fourth_i;
  assign y_power_q = y_fourth_q * y_fourth_q;

  always_ff @(posedge clk) begin
    x_cross <= x_fourth_q * x_last_i - x_fourth_i * x_last_q;
    y_cross <= y_fourth_q * y_last_i - y_fourth_i * y_last_q;
    power <= 25'(x_power_i) + 25'(x_power_q) + 25'(y_power_i) + 25'(y_power_q);
  end

  // sum the polarizations and average the power
  logic signed [24:0] cross_sum;
  logic        [34:0] average;

  always_ff @(posedge clk) begin
    cross_sum <= 25'(x_cross) + 25'(y_cross);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      average <= AVERAGE_RESET;
    end else if (power_valid) begin
      average <= average - (average >> 10) + 35'(power);
    end
  end

  // find the exponent and mantissa of the average
  logic [34:0] leading_one;
  logic [37:0] average_padded;
  logic [5:0]  exponent_next;
  logic [2:0]  mantissa_next;
  logic [6:0]  reciprocal_next;
  logic [5:0]  exponent;
  logic [6:0]  reciprocal;

  assign average_padded = {average, 3'b000};

  always_comb begin
    exponent_next = '0;
    mantissa_next = '0;
    for (int position = 0; position < 35; position++) begin
      leading_one[position] = average[position] && ((average >> (position + 1)) == '0);
      exponent_next = exponent_next | ({6{leading_one[position]}} & 6'(position));
      mantissa_next = mantissa_next | ({3{leading_one[position]}} & average_padded[position +: 3]);
    end
  end

  // The mantissa register holds R[m] rather than m, which keeps the table
  // lookup out of the product stage.
  always_comb begin
    case (mantissa_next)
      3'd0: reciprocal_next = 7'd120;
      3'd1: reciprocal_next = 7'd108;
      3'd2: reciprocal_next = 7'd98;
      3'd3: reciprocal_next = 7'd89;
      3'd4: reciprocal_next = 7'd82;
      3'd5: reciprocal_next = 7'd76;
      3'd6: reciprocal_next = 7'd71;
      default: reciprocal_next = 7'd66;
    endcase
  end

  always_ff @(posedge clk) begin
    exponent <= exponent_next;
    reciprocal <= reciprocal_next;
  end

  // scale by the reciprocal of the average
  logic signed [31:0] scaled;
  logic        [5:0]  scaled_exponent;

  always_ff @(posedge clk) begin
    scaled <= cross_sum * $signed({1'b0, reciprocal});
    scaled_exponent <= exponent;
  end

  // shift by the exponent and saturate
  logic signed [50:0] scaled_wide;
  logic signed [50:0] shifted;

  assign scaled_wide = 51'(scaled) <<< NORM_POINT;
  assign shifted = scaled_wide >>> scaled_exponent;

  always_ff @(posedge clk) begin
    if (shifted[50:23] == '0 || shifted[50:23] == '1) begin
      error <= shifted[23:0];
    end else if (shifted[50]) begin
      error <= 24'h800000;
    end else begin
      error <= 24'h7fffff;
    end
  end

endmodule
