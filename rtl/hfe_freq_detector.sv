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

  typedef logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] rows_t;

  function automatic logic signed [11:0] saturate12(input logic signed [16:0] value);
    if (value[16:11] == '0 || value[16:11] == '1) begin
      return value[11:0];
    end else if (value[16]) begin
      return 12'h800;
    end else begin
      return 12'h7ff;
    end
  endfunction

  // Every partial product keeps its own column. A bit of negative weight is
  // inverted, and its -2^k goes to the constant row of the tree.
  function automatic logic product_bit(input logic bit_value, input logic negative);
    return bit_value ^ negative;
  endfunction

  // place the square of a signed value of the given width
  // Row i holds value[i] on the diagonal and value[i] value[j] (j > i) above
  // it. Rows i and i + width / 2 + 1 never share a column, so they share a row.
  function automatic rows_t square_rows(input logic [11:0] value, input int width, input logic negative);
    rows_t                 rows;
    logic [TREE_WIDTH-1:0] row;
    int                    fold;
    rows = '0;
    fold = width / 2 + 1;
    for (int i = 0; i < width; i++) begin
      row = '0;
      row[2 * i] = product_bit(value[i], negative);
      for (int j = i + 1; j < width; j++) begin
        row[i + j + 1] = product_bit(value[i] & value[j], negative ^ (j == width - 1));
      end
      rows[i % fold] = rows[i % fold] | row;
    end
    return rows;
  endfunction

  function automatic logic [TREE_WIDTH-1:0] square_constant(input int width, input logic negative);
    logic [TREE_WIDTH-1:0] constant;
    constant = '0;
    for (int i = 0; i < width; i++) begin
      if (negative) begin
        constant = constant - (TREE_WIDTH'(1) << (2 * i));
      end
      for (int j = i + 1; j < width; j++) begin
        if (negative ^ (j == width - 1)) begin
          constant = constant - (TREE_WIDTH'(1) << (i + j + 1));
        end
      end
    end
    return constant;
  endfunction

  // place the product of two signed values of the given width
  function automatic rows_t product_rows(input logic [11:0] multiplicand,
                                         input logic [11:0] multiplier,
                                         input int width,
                                         input logic negative);
    rows_t                 rows;
    logic [TREE_WIDTH-1:0] row;
    rows = '0;
    for (int j = 0; j < width; j++) begin
      row = '0;
      for (int i = 0; i < width; i++) begin
        row[i + j] = product_bit(multiplicand[i] & multiplier[j],
                                 negative ^ (i == width - 1) ^ (j == width - 1));
      end
      rows[j] = row;
    end
    return rows;
  endfunction

  function automatic logic [TREE_WIDTH-1:0] product_constant(input int width, input logic negative);
    logic [TREE_WIDTH-1:0] constant;
    constant = '0;
    for (int j = 0; j < width; j++) begin
      for (int i = 0; i < width; i++) begin
        if (negative ^ (i == width - 1) ^ (j == width - 1)) begin
          constant = constant - (TREE_WIDTH'(1) << (i + j));
        end
      end
    end
    return constant;
  endfunction

  // reduce rows to a sum word and a carry word with 3:2 compressors
  function automatic logic [2*TREE_WIDTH-1:0] carry_save(input rows_t rows, input int count);
    rows_t next;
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
  // A pair is kept only as wide as its value, because the sum is taken modulo
  // the pair width and sign-extended from there.
  logic signed [9:0]  sample_i [2];
  logic signed [9:0]  sample_q [2];
  logic        [19:0] square_real_sum [2];
  logic        [19:0] square_real_carry [2];
  logic        [19:0] square_imag_sum [2];
  logic        [19:0] square_imag_carry [2];
  logic signed [11:0] square_i [2];
  logic signed [11:0] square_q [2];
  logic        [23:0] fourth_real_sum [2];
  logic        [23:0] fourth_real_carry [2];
  logic        [23:0] fourth_imag_sum [2];
  logic        [23:0] fourth_imag_carry [2];
  logic signed [11:0] fourth_i [2];
  logic signed [11:0] fourth_q [2];
  logic signed [11:0] last_i [2];
  logic signed [11:0] last_q [2];
  logic        [24:0] cross_sum_pair [2];
  logic        [24:0] cross_carry_pair [2];
  logic        [24:0] power_sum_pair [2];
  logic        [24:0] power_carry_pair [2];

  assign sample_i[0] = x_i;
  assign sample_q[0] = x_q;
  assign sample_i[1] = y_i;
  assign sample_q[1] = y_q;

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    rows_t                   square_re_rows;
    rows_t                   square_im_rows;
    rows_t                   fourth_re_rows;
    rows_t                   fourth_im_rows;
    rows_t                   cross_rows;
    rows_t                   power_rows;
    logic [2*TREE_WIDTH-1:0] square_re_tree;
    logic [2*TREE_WIDTH-1:0] square_im_tree;
    logic [2*TREE_WIDTH-1:0] fourth_re_tree;
    logic [2*TREE_WIDTH-1:0] fourth_im_tree;
    logic [2*TREE_WIDTH-1:0] cross_tree;
    logic [2*TREE_WIDTH-1:0] power_tree;
    logic signed [19:0]      square_re;
    logic signed [19:0]      square_im;
    logic signed [23:0]      fourth_re;
    logic signed [23:0]      fourth_im;

    // square the sample, a^2 - b^2 + 64 and ab + 32
    always_comb begin
      square_re_rows = '0;
      square_re_rows[5:0] = square_rows(12'(sample_i[p]), 10, 1'b0);
      square_re_rows[11:6] = square_rows(12'(sample_q[p]), 10, 1'b1);
      square_re_rows[12] = square_constant(10, 1'b0) + square_constant(10, 1'b1) + TREE_WIDTH'(64);
      square_im_rows = '0;
      square_im_rows[9:0] = product_rows(12'(sample_i[p]), 12'(sample_q[p]), 10, 1'b0);
      square_im_rows[10] = product_constant(10, 1'b0) + TREE_WIDTH'(32);
    end

    assign square_re_tree = carry_save(square_re_rows, 13);
    assign square_im_tree = carry_save(square_im_rows, 11);

    always_ff @(posedge clk) begin
      square_real_sum[p] <= 20'(square_re_tree);
      square_real_carry[p] <= 20'(square_re_tree >> TREE_WIDTH);
      square_imag_sum[p] <= 20'(square_im_tree);
      square_imag_carry[p] <= 20'(square_im_tree >> TREE_WIDTH);
    end

    // round the square
    assign square_re = square_real_sum[p] + square_real_carry[p];
    assign square_im = square_imag_sum[p] + square_imag_carry[p];

    always_ff @(posedge clk) begin
      square_i[p] <= saturate12(17'(square_re >>> 7));
      square_q[p] <= saturate12(17'(square_im >>> 6));
    end

    // square again, i^2 - q^2 + 128 and iq + 64
    always_comb begin
      fourth_re_rows = '0;
      fourth_re_rows[6:0] = square_rows(square_i[p], 12, 1'b0);
      fourth_re_rows[13:7] = square_rows(square_q[p], 12, 1'b1);
      fourth_re_rows[14] = square_constant(12, 1'b0) + square_constant(12, 1'b1) + TREE_WIDTH'(128);
      fourth_im_rows = '0;
      fourth_im_rows[11:0] = product_rows(square_i[p], square_q[p], 12, 1'b0);
      fourth_im_rows[12] = product_constant(12, 1'b0) + TREE_WIDTH'(64);
    end

    assign fourth_re_tree = carry_save(fourth_re_rows, 15);
    assign fourth_im_tree = carry_save(fourth_im_rows, 13);

    always_ff @(posedge clk) begin
      fourth_real_sum[p] <= 24'(fourth_re_tree);
      fourth_real_carry[p] <= 24'(fourth_re_tree >> TREE_WIDTH);
      fourth_imag_sum[p] <= 24'(fourth_im_tree);
      fourth_imag_carry[p] <= 24'(fourth_im_tree >> TREE_WIDTH);
    end

    // round the fourth power
    assign fourth_re = fourth_real_sum[p] + fourth_real_carry[p];
    assign fourth_im = fourth_imag_sum[p] + fourth_imag_carry[p];

    always_ff @(posedge clk) begin
      fourth_i[p] <= saturate12(17'(fourth_re >>> 8));
      fourth_q[p] <= saturate12(17'(fourth_im >>> 7));
      last_i[p] <= fourth_i[p];
      last_q[p] <= fourth_q[p];
    end

    // form the cross products and the squares of z
    always_comb begin
      cross_rows = '0;
      cross_rows[11:0] = product_rows(fourth_q[p], last_i[p], 12, 1'b0);
      cross_rows[23:12] = product_rows(fourth_i[p], last_q[p], 12, 1'b1);
      cross_rows[24] = product_constant(12, 1'b0) + product_constant(12, 1'b1);
      power_rows = '0;
      power_rows[6:0] = square_rows(fourth_i[p], 12, 1'b0);
      power_rows[13:7] = square_rows(fourth_q[p], 12, 1'b0);
      power_rows[14] = square_constant(12, 1'b0) + square_constant(12, 1'b0);
    end

    assign cross_tree = carry_save(cross_rows, 25);
    assign power_tree = carry_save(power_rows, 15);

    always_ff @(posedge clk) begin
      cross_sum_pair[p] <= cross_tree[TREE_WIDTH-1:0];
      cross_carry_pair[p] <= cross_tree[TREE_WIDTH +: TREE_WIDTH];
      power_sum_pair[p] <= power_tree[TREE_WIDTH-1:0];
      power_carry_pair[p] <= power_tree[TREE_WIDTH +: TREE_WIDTH];
    end
  end

  // sum the polarizations
  logic signed [24:0] cross_sum;
  logic        [24:0] power;

  always_ff @(posedge clk) begin
    cross_sum <= cross_sum_pair[0] + cross_carry_pair[0] + cross_sum_pair[1] + cross_carry_pair[1];
    power <= power_sum_pair[0] + power_carry_pair[0] + power_sum_pair[1] + power_carry_pair[1];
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
      if (average[position]) begin
        exponent_next = 6'(position);
        mantissa_next = average_padded[position +: 3];
      end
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
