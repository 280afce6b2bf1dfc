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
  localparam int ROWS = 22;
  localparam int OPERANDS = ROWS + 2;
  localparam int LEVELS = 7;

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
      logic [27:0] operand [LEVELS+1][OPERANDS];
      logic [27:0] partial_sum;
      logic [27:0] partial_carry;
      logic [27:0] carried;
      logic [12:0] total;

      // add the symmetric pairs
      for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        always_ff @(posedge clk) begin
          pair_sum[p] <= 13'(age[BASE + 2*p]) + 13'(age[BASE + 22 - 2*p]);
        end
      end

      always_ff @(posedge clk) begin
        centre <= age[BASE + 11];
      end

      // shift the pair sums by the signed digits of their taps
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign operand[0][r] = 28'(digit_row(pair_sum[row_pair(r)], row_negative(r))) << row_shift(r);
      end

      assign operand[0][ROWS] = 28'({~centre[11], centre[10:0]}) << 14;
      assign operand[0][ROWS+1] = correction();

      // compress three words into two at every level
      for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int COUNT = level_count(l);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [27:0] a;
          logic [27:0] b;
          logic [27:0] d;

          assign a = operand[l][3*g];
          assign b = operand[l][3*g+1];
          assign d = operand[l][3*g+2];
          assign operand[l+1][2*g] = a ^ b ^ d;
          assign operand[l+1][2*g+1] = ((a & b) | (a & d) | (b & d)) << 1;
        end

        for (genvar k = 3*GROUPS; k < COUNT; k++) begin : g_pass
          assign operand[l+1][2*GROUPS+k-3*GROUPS] = operand[l][k];
        end
      end

      always_ff @(posedge clk) begin
        partial_sum <= operand[LEVELS][0];
        partial_carry <= operand[LEVELS][1];
      end

      // resolve the carries
      assign carried = partial_sum + partial_carry;

      always_ff @(posedge clk) begin
        total <= carried[27:15];
      end

      // saturate
      always_ff @(posedge clk) begin
        lanes_out[c][12*s +: 12] <= saturate(total);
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

  // Each row is a pair sum times one signed digit of its tap. The rows are
  // ordered by shift so that the words of a group overlap.
  function automatic int row_pair(input int row);
    case (row)
      0, 4, 10: return 0;
      5, 12, 14: return 1;
      1, 6, 11, 16: return 2;
      2, 7, 15, 17: return 3;
      9, 13, 18, 20: return 4;
      default: return 5;
    endcase
  endfunction

  function automatic int row_shift(input int row);
    case (row)
      0, 1, 2, 3: return 0;
      4, 5, 6, 7, 8: return 2;
      9: return 3;
      10, 11: return 5;
      12: return 6;
      13: return 7;
      14, 15: return 8;
      16: return 9;
      17, 18: return 10;
      19: return 11;
      20: return 12;
      default: return 13;
    endcase
  endfunction

  function automatic logic row_negative(input int row);
    case (row)
      4, 5, 6, 8, 10, 11, 12, 16, 20: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Invert the sign bit so that the row is unsigned, and for a negative digit
  // also invert the other bits. The constant below restores both.
  function automatic logic [12:0] digit_row(input logic [12:0] value, input logic negative);
    if (negative) begin
      return {value[12], ~value[11:0]};
    end else begin
      return {~value[12], value[11:0]};
    end
  endfunction

  // sign and negation offsets of every row, the centre and the rounding
  function automatic logic [27:0] correction();
    logic [27:0] sum;
    sum = 28'd16384 - (28'd1 << 25);
    for (int r = 0; r < ROWS; r++) begin
      sum = sum - (28'd1 << (12 + row_shift(r)));
      if (row_negative(r)) begin
        sum = sum + (28'd1 << row_shift(r));
      end
    end
    return sum;
  endfunction

  function automatic int level_count(input int level);
    int count;
    count = OPERANDS;
    for (int l = 0; l < level; l++) begin
      count = 2*(count/3) + count%3;
    end
    return count;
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
