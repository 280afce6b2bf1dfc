// Four-lane mixer

module hfe_mixer (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] samples,
  input  logic        in_valid,
  input  logic [63:0] lane_cos,
  input  logic [63:0] lane_sin,
  output logic [47:0] out_i,
  output logic [47:0] out_q,
  output logic        out_valid
);

  localparam int LANES = 4;
  localparam int DIGITS = 4;

  logic [2:0] valid_pipe;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [8:0]         sample_bits;
    logic [DIGITS-1:0]  digit_negative;
    logic [DIGITS-1:0]  digit_one;
    logic [DIGITS-1:0]  digit_two;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [23:0] cos_product;
    logic signed [23:0] sin_product;
    logic signed [24:0] i_rounded;
    logic signed [24:0] q_rounded;
    logic signed [13:0] i_shifted;
    logic signed [13:0] q_shifted;

    // Register the sample as radix-4 digits rather than as bits, so that each
    // product has four partial rows and fits one cycle at the slow corner.
    assign sample_bits = {samples[8*k +: 8], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0] bits;

      assign bits = sample_bits[2*j +: 3];

      always_ff @(posedge clk) begin
        digit_negative[j] <= bits[2] && !(bits[1] && bits[0]);
        digit_one[j] <= bits[1] ^ bits[0];
        digit_two[j] <= (bits == 3'b011) || (bits == 3'b100);
      end
    end

    // multiply by cosine and sine
    assign cosine = lane_cos[16*k +: 16];
    assign sine = lane_sin[16*k +: 16];

    always_ff @(posedge clk) begin
      cos_product <= digit_product(cosine, digit_negative, digit_one, digit_two);
      sin_product <= digit_product(sine, digit_negative, digit_one, digit_two);
    end

    // round both products, negating the sine product
    assign i_rounded = 25'(cos_product) + 25'sd1024;
    assign q_rounded = 25'sd1024 - 25'(sin_product);
    assign i_shifted = 14'(i_rounded >>> 11);
    assign q_shifted = 14'(q_rounded >>> 11);

    // saturate to 12 bits
    always_ff @(posedge clk) begin
      out_i[12*k +: 12] <= saturate(i_shifted);
      out_q[12*k +: 12] <= saturate(q_shifted);
    end
  end

  // delay the valid flag
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

  // A negative row is inverted here, and its missing +1 is added at the row's
  // weight through the first term of the sum.
  function automatic logic signed [23:0] digit_product(
    input logic signed [15:0] value,
    input logic [DIGITS-1:0]  negative,
    input logic [DIGITS-1:0]  one,
    input logic [DIGITS-1:0]  two
  );
    logic signed [23:0] sum;
    logic signed [17:0] magnitude;
    logic signed [17:0] row;

    sum = 24'({negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]});
    for (int j = 0; j < DIGITS; j++) begin
      if (one[j]) begin
        magnitude = 18'(value);
      end else if (two[j]) begin
        magnitude = 18'(value) <<< 1;
      end else begin
        magnitude = '0;
      end
      row = magnitude ^ {18{negative[j]}};
      sum = sum + (24'(row) <<< (2*j));
    end
    return sum;
  endfunction

  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7ff;
    end else if (value < -14'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
