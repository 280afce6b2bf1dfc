// Half-band decimator by two

module hfe_halfband (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] in_i,
  input  logic [47:0] in_q,
  input  logic        in_valid,
  output logic [23:0] out_i,
  output logic [23:0] out_q,
  output logic        out_valid
);

  localparam int LANES = 4;
  localparam int WINDOW = 25;
  localparam int PAIRS = 6;

  logic [47:0] lanes_in [2];
  logic [23:0] lanes_out [2];
  logic [3:0]  valid_pipe;

  assign lanes_in[0] = in_i;
  assign lanes_in[1] = in_q;
  assign out_i = lanes_out[0];
  assign out_q = lanes_out[1];

  for (genvar c = 0; c < 2; c++) begin : g_part
    // Index a is the age in samples, so age[a] is u[4t+3-a].
    logic signed [11:0] age [WINDOW];
    logic signed [11:0] history [LANES:WINDOW-1];

    for (genvar a = 0; a < LANES; a++) begin : g_newest
      assign age[a] = lanes_in[c][12*(LANES-1-a) +: 12];
    end

    // shift the sample history by one word
    for (genvar a = LANES; a < WINDOW; a++) begin : g_history
      always_ff @(posedge clk) begin
        history[a] <= age[a-LANES];
      end

      assign age[a] = history[a];
    end

    // Output sample 1 is y[2t+1] and starts at age 0, sample 0 is y[2t] and
    // starts at age 2.
    for (genvar s = 0; s < 2; s++) begin : g_sample
      localparam int BASE = 2 - 2*s;

      logic signed [12:0] pair_sum [PAIRS];
      logic signed [11:0] centre;
      logic signed [27:0] product [PAIRS];
      logic signed [27:0] centre_term;
      logic signed [27:0] total;
      logic signed [12:0] total_shifted;

      // add the symmetric pairs
      for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        localparam logic signed [15:0] TAP = outer_tap(p);

        always_ff @(posedge clk) begin
          pair_sum[p] <= 13'(age[BASE + 2*p]) + 13'(age[BASE + 22 - 2*p]);
        end

        // multiply by the tap
        always_ff @(posedge clk) begin
          product[p] <= 28'(pair_sum[p]) * 28'(TAP);
        end
      end

      always_ff @(posedge clk) begin
        centre <= age[BASE + 11];
      end

      // Add the rounding constant 2**14 to the centre term, whose low 14 bits
      // are zero, so that no later stage needs its own adder.
      always_ff @(posedge clk) begin
        centre_term <= (28'(centre) <<< 14) + 28'sd16384;
      end

      // sum the taps
      always_ff @(posedge clk) begin
        total <= ((product[0] + product[1]) + (product[2] + product[3]))
               + ((product[4] + product[5]) + centre_term);
      end

      // shift and saturate
      assign total_shifted = 13'(total >>> 15);

      always_ff @(posedge clk) begin
        lanes_out[c][12*s +: 12] <= saturate(total_shifted);
      end
    end
  end

  // delay the valid flag
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[3];

  // outer taps h[0], h[2] ... h[10], each shared by a symmetric pair
  function automatic logic signed [15:0] outer_tap(input int pair);
    case (pair)
      0: return -16'sd35;
      1: return 16'sd188;
      2: return -16'sd547;
      3: return 16'sd1285;
      4: return -16'sd2936;
      default: return 16'sd10237;
    endcase
  endfunction

  function automatic logic [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7ff;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
