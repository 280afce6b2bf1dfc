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

  localparam int TREE_WIDTH = 25;
  localparam int TREE_ROWS = 25;

  function automatic logic signed [11:0] saturate12(input logic signed [16:0] value);
    if (value[16:11] == '0 || value[16:11] == '1) begin
      return value[11:0];
    end else if (value[16]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  // select one partial product row, inverted where its weight is negative
  function automatic logic [TREE_WIDTH-1:0] product_row(input logic signed [11:0] multiplicand,
                                                         input logic select,
                                                         input int position,
                                                         input logic negative);
    logic [TREE_WIDTH-1:0] row;
    row = select ? TREE_WIDTH'(multiplicand) << position : '0;
    return negative ? ~row : row;
  endfunction

  // reduce rows to a sum word and a carry word with 3:2 compressors
  function automatic logic [2*TREE_WIDTH-1:0] carry_save(input logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows,
                                                         input int count);
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] next;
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
  logic square_valid;
  logic rounded_square_valid;
  logic fourth_valid;
  logic rounded_fourth_valid;
  logic product_valid;
  logic cross_valid;
  logic power_valid;
  logic sum_valid;
  logic scaled_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      rounded_square_valid <= 1'b0;
      fourth_valid <= 1'b0;
      rounded_fourth_valid <= 1'b0;
      product_valid <= 1'b0;
      cross_valid <= 1'b0;
      power_valid <= 1'b0;
      sum_valid <= 1'b0;
      scaled_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
      rounded_square_valid <= square_valid;
      fourth_valid <= rounded_square_valid;
      rounded_fourth_valid <= fourth_valid;
      product_valid <= rounded_fourth_valid;
      cross_valid <= rounded_fourth_valid && product_valid;
      power_valid <= product_valid;
      sum_valid <= cross_valid;
      scaled_valid <= sum_valid;
      error_valid <= scaled_valid;
    end
  end

  // The square, fourth-power and product registers hold carry-save pairs, a
  // sum word and a carry word, and the next stage completes the addition.
  // Each row whose weight is negative is inverted, and its +1 joins the
  // constant row together with the rounding half.
  logic signed [9:0]  sample_i [2];
  logic signed [9:0]  sample_q [2];
  logic        [20:0] square_re_sum [2];
  logic        [20:0] square_re_carry [2];
  logic        [19:0] square_im_sum [2];
  logic        [19:0] square_im_carry [2];
  logic signed [11:0] square_i [2];
  logic signed [11:0] square_q [2];
  logic        [24:0] fourth_re_sum [2];
  logic        [24:0] fourth_re_carry [2];
  logic        [23:0] fourth_im_sum [2];
  logic        [23:0] fourth_im_carry [2];
  logic signed [11:0] fourth_i [2];
  logic signed [11:0] fourth_q [2];
  logic signed [11:0] last_i [2];
  logic signed [11:0] last_q [2];
  logic        [24:0] cross_sum_word [2];
  logic        [24:0] cross_carry_word [2];
  logic        [24:0] power_sum_word [2];
  logic        [24:0] power_carry_word [2];

  assign sample_i[0] = x_i;
  assign sample_q[0] = x_q;
  assign sample_i[1] = y_i;
  assign sample_q[1] = y_q;

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] square_re_rows;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] square_im_rows;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] fourth_re_rows;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] fourth_im_rows;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] cross_rows;
    logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] power_rows;
    logic [2*TREE_WIDTH-1:0]              square_re_tree;
    logic [2*TREE_WIDTH-1:0]              square_im_tree;
    logic [2*TREE_WIDTH-1:0]              fourth_re_tree;
    logic [2*TREE_WIDTH-1:0]              fourth_im_tree;
    logic [2*TREE_WIDTH-1:0]              cross_tree;
    logic [2*TREE_WIDTH-1:0]              power_tree;
    logic signed [20:0]                   square_re;
    logic signed [19:0]                   square_im;
    logic signed [24:0]                   fourth_re;
    logic signed [23:0]                   fourth_im;

    // square the sample, a^2 - b^2 + 64 and ab + 32
    always_comb begin
      square_re_rows = '0;
      square_im_rows = '0;
      for (int j = 0; j < 10; j++) begin
        square_re_rows[j] = product_row(12'(sample_i[p]), sample_i[p][j], j, j == 9);
        square_re_rows[10 + j] = product_row(12'(sample_q[p]), sample_q[p][j], j, j != 9);
        square_im_rows[j] = product_row(12'(sample_i[p]), sample_q[p][j], j, j == 9);
      end
      square_re_rows[20] = TREE_WIDTH'(10 + 64);
      square_im_rows[10] = TREE_WIDTH'(1 + 32);
    end

    assign square_re_tree = carry_save(square_re_rows, 21);
    assign square_im_tree = carry_save(square_im_rows, 11);

    always_ff @(posedge clk) begin
      square_re_sum[p] <= 21'(square_re_tree);
      square_re_carry[p] <= 21'(square_re_tree >> TREE_WIDTH);
      square_im_sum[p] <= 20'(square_im_tree);
      square_im_carry[p] <= 20'(square_im_tree >> TREE_WIDTH);
    end

    // round the square
    assign square_re = square_re_sum[p] + square_re_carry[p];
    assign square_im = square_im_sum[p] + square_im_carry[p];

    always_ff @(posedge clk) begin
      square_i[p] <= saturate12(17'(square_re >>> 7));
      square_q[p] <= saturate12(17'(square_im >>> 6));
    end

    // square again, i^2 - q^2 + 128 and iq + 64
    always_comb begin
      fourth_re_rows = '0;
      fourth_im_rows = '0;
      for (int j = 0; j < 12; j++) begin
        fourth_re_rows[j] = product_row(square_i[p], square_i[p][j], j, j == 11);
        fourth_re_rows[12 + j] = product_row(square_q[p], square_q[p][j], j, j != 11);
        fourth_im_rows[j] = product_row(square_i[p], square_q[p][j], j, j == 11);
      end
      fourth_re_rows[24] = TREE_WIDTH'(12 + 128);
      fourth_im_rows[12] = TREE_WIDTH'(1 + 64);
    end

    assign fourth_re_tree = carry_save(fourth_re_rows, 25);
    assign fourth_im_tree = carry_save(fourth_im_rows, 13);

    always_ff @(posedge clk) begin
      fourth_re_sum[p] <= 25'(fourth_re_tree);
      fourth_re_carry[p] <= 25'(fourth_re_tree >> TREE_WIDTH);
      fourth_im_sum[p] <= 24'(fourth_im_tree);
      fourth_im_carry[p] <= 24'(fourth_im_tree >> TREE_WIDTH);
    end

    // round the fourth power
    assign fourth_re = fourth_re_sum[p] + fourth_re_carry[p];
    assign fourth_im = fourth_im_sum[p] + fourth_im_carry[p];

    always_ff @(posedge clk) begin
      fourth_i[p] <= saturate12(17'(fourth_re >>> 8));
      fourth_q[p] <= saturate12(17'(fourth_im >>> 7));
      last_i[p] <= fourth_i[p];
      last_q[p] <= fourth_q[p];
    end

    // form the cross products and the squares of z
    always_comb begin
      for (int j = 0; j < 12; j++) begin
        cross_rows[j] = product_row(fourth_q[p], last_i[p][j], j, j == 11);
        cross_rows[12 + j] = product_row(fourth_i[p], last_q[p][j], j, j != 11);
        power_rows[j] = product_row(fourth_i[p], fourth_i[p][j], j, j == 11);
        power_rows[12 + j] = product_row(fourth_q[p], fourth_q[p][j], j, j == 11);
      end
      cross_rows[24] = TREE_WIDTH'(12);
      power_rows[24] = TREE_WIDTH'(2);
    end

    assign cross_tree = carry_save(cross_rows, 25);
    assign power_tree = carry_save(power_rows, 25);

    always_ff @(posedge clk) begin
      cross_sum_word[p] <= cross_tree[TREE_WIDTH-1:0];
      cross_carry_word[p] <= cross_tree[TREE_WIDTH +: TREE_WIDTH];
      power_sum_word[p] <= power_tree[TREE_WIDTH-1:0];
      power_carry_word[p] <= power_tree[TREE_WIDTH +: TREE_WIDTH];
    end
  end

  // sum the polarizations
  logic signed [24:0] cross_sum;
  logic        [24:0] power;

  always_ff @(posedge clk) begin
    cross_sum <= cross_sum_word[0] + cross_carry_word[0] + cross_sum_word[1] + cross_carry_word[1];
    power <= power_sum_word[0] + power_carry_word[0] + power_sum_word[1] + power_carry_word[1];
  end

  // average the power
  logic [34:0] average;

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
  // The product is held as two partial products, D times bits 6:3 and 2:0 of R.
  logic signed [28:0] scaled_high;
  logic signed [27:0] scaled_low;
  logic        [5:0]  scaled_exponent;

  always_ff @(posedge clk) begin
    scaled_high <= cross_sum * $signed({1'b0, reciprocal[6:3]});
    scaled_low <= cross_sum * $signed({1'b0, reciprocal[2:0]});
    scaled_exponent <= exponent;
  end

  // shift by the exponent and saturate
  logic signed [31:0] scaled;
  logic signed [50:0] scaled_wide;
  logic signed [50:0] shifted;

  assign scaled = (32'(scaled_high) <<< 3) + 32'(scaled_low);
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
