// Angle and impact-parameter products of a pair (stages 1 and 2)
// Stage 1 builds carry-save trees for C - COS_CUT * 2^13, for S and for d1 * d2,
// with radix-4 Booth partial products selected by the anchor's digits, and takes
// the magnitudes of the coordinate differences. Stage 2 resolves those sums,
// which gives the cosine cut, S, S - 1 and d1 * d2, and builds carry-save trees for
// (d1 - d2)^2 and for K = (c1 - c2)^2 + (s1 - s2)^2.
module dvt_pair_products (
  input  logic stage_1_clk,
  input  logic stage_2_clk,

  input  logic [13:0] anchor_cos,
  input  logic [13:0] anchor_sin,
  input  logic [13:0] anchor_ip,
  input  logic [20:0] anchor_cos_digits,
  input  logic [20:0] anchor_sin_digits,
  input  logic [20:0] anchor_ip_digits,
  input  logic [13:0] track_cos,
  input  logic [13:0] track_sin,
  input  logic [13:0] track_ip,
  input  logic [14:0] cos_cut,
  input  logic [13:0] sin_cut,

  output logic cos_pass,
  output logic [27:0] sine,
  output logic [26:0] sine_less_one,
  output logic [13:0] sin_cut_2,
  output logic [27:0] ip_product,
  output logic [27:0] ip_difference_square_sum,
  output logic [27:0] ip_difference_square_carry,
  output logic [28:0] chord_square_sum,
  output logic [28:0] chord_square_carry
);

  localparam int COSINE_WIDTH = 30;
  localparam int SINE_WIDTH = 28;
  localparam int IP_PRODUCT_WIDTH = 28;
  localparam int SQUARE_ROWS = 14 - 14 / 3;

  localparam logic [63:0] COSINE_OFFSET = 2 * dvt_pkg::booth_offset(14, 1'b1, 7, COSINE_WIDTH) + 64'd1;
  localparam logic [63:0] SINE_OFFSET = 2 * dvt_pkg::booth_offset(14, 1'b1, 7, SINE_WIDTH);
  localparam logic [63:0] IP_PRODUCT_OFFSET = dvt_pkg::booth_offset(14, 1'b1, 7, IP_PRODUCT_WIDTH);

  // Stage 1: C - COS_CUT * 2^13
  // The cut is subtracted inside the tree, as ~(cut * 2^13) plus one in the
  // constant row, so that stage 2 needs only the sign of the sum.
  logic [COSINE_WIDTH-1:0] cosine_rows [18];
  logic [COSINE_WIDTH-1:0] cosine_sum;
  logic [COSINE_WIDTH-1:0] cosine_carry;

  // The rows of u_cos_rows go into cosine_rows[0:6] one by one, since Icarus
  // reads no array slice on a port.
  logic [COSINE_WIDTH-1:0] cos_rows_out [7];

  for (genvar i = 0; i < 7; i++) begin : g_cos_rows
    assign cosine_rows[i] = cos_rows_out[i];
  end

  dvt_booth_rows #(.WIDTH(COSINE_WIDTH)) u_cos_rows (
    .a(track_cos),
    .one(anchor_cos_digits[6:0]),
    .two(anchor_cos_digits[13:7]),
    .negative(anchor_cos_digits[20:14]),
    .rows(cos_rows_out),
    .negation_row(cosine_rows[14])
  );

  // The rows of u_sin_rows go into cosine_rows[7:13] one by one, since Icarus
  // reads no array slice on a port.
  logic [COSINE_WIDTH-1:0] sin_rows_out [7];

  for (genvar i = 0; i < 7; i++) begin : g_sin_rows
    assign cosine_rows[7 + i] = sin_rows_out[i];
  end

  dvt_booth_rows #(.WIDTH(COSINE_WIDTH)) u_sin_rows (
    .a(track_sin),
    .one(anchor_sin_digits[6:0]),
    .two(anchor_sin_digits[13:7]),
    .negative(anchor_sin_digits[20:14]),
    .rows(sin_rows_out),
    .negation_row(cosine_rows[15])
  );

  assign cosine_rows[16] = ~({{(COSINE_WIDTH - 28){cos_cut[14]}}, cos_cut, 13'd0});
  assign cosine_rows[17] = COSINE_OFFSET[COSINE_WIDTH-1:0];

  dvt_csa_tree #(.ROWS(18), .WIDTH(COSINE_WIDTH)) u_cosine_tree (
    .rows(cosine_rows),
    .sum(cosine_sum),
    .carry(cosine_carry)
  );

  // Stage 1: S = s1 * c2 - c1 * s2
  logic [SINE_WIDTH-1:0] sine_rows [17];
  logic [SINE_WIDTH-1:0] sine_sum;
  logic [SINE_WIDTH-1:0] sine_carry;

  // The rows of u_sin_cos_rows go into sine_rows[0:6] one by one, since Icarus
  // reads no array slice on a port.
  logic [SINE_WIDTH-1:0] sin_cos_rows_out [7];

  for (genvar i = 0; i < 7; i++) begin : g_sin_cos_rows
    assign sine_rows[i] = sin_cos_rows_out[i];
  end

  dvt_booth_rows #(.WIDTH(SINE_WIDTH)) u_sin_cos_rows (
    .a(track_cos),
    .one(anchor_sin_digits[6:0]),
    .two(anchor_sin_digits[13:7]),
    .negative(anchor_sin_digits[20:14]),
    .rows(sin_cos_rows_out),
    .negation_row(sine_rows[14])
  );

  // The rows of u_cos_sin_rows go into sine_rows[7:13] one by one, since Icarus
  // reads no array slice on a port.
  logic [SINE_WIDTH-1:0] cos_sin_rows_out [7];

  for (genvar i = 0; i < 7; i++) begin : g_cos_sin_rows
    assign sine_rows[7 + i] = cos_sin_rows_out[i];
  end

  dvt_booth_rows #(.NEGATE(1'b1), .WIDTH(SINE_WIDTH)) u_cos_sin_rows (
    .a(track_sin),
    .one(anchor_cos_digits[6:0]),
    .two(anchor_cos_digits[13:7]),
    .negative(anchor_cos_digits[20:14]),
    .rows(cos_sin_rows_out),
    .negation_row(sine_rows[15])
  );

  assign sine_rows[16] = SINE_OFFSET[SINE_WIDTH-1:0];

  dvt_csa_tree #(.ROWS(17), .WIDTH(SINE_WIDTH)) u_sine_tree (
    .rows(sine_rows),
    .sum(sine_sum),
    .carry(sine_carry)
  );

  // Stage 1: d1 * d2
  logic [IP_PRODUCT_WIDTH-1:0] ip_product_rows [9];
  logic [IP_PRODUCT_WIDTH-1:0] ip_product_sum;
  logic [IP_PRODUCT_WIDTH-1:0] ip_product_carry;

  // The rows of u_ip_rows go into ip_product_rows[0:6] one by one, since Icarus
  // reads no array slice on a port.
  logic [IP_PRODUCT_WIDTH-1:0] ip_rows_out [7];

  for (genvar i = 0; i < 7; i++) begin : g_ip_rows
    assign ip_product_rows[i] = ip_rows_out[i];
  end

  dvt_booth_rows #(.WIDTH(IP_PRODUCT_WIDTH)) u_ip_rows (
    .a(track_ip),
    .one(anchor_ip_digits[6:0]),
    .two(anchor_ip_digits[13:7]),
    .negative(anchor_ip_digits[20:14]),
    .rows(ip_rows_out),
    .negation_row(ip_product_rows[7])
  );

  assign ip_product_rows[8] = IP_PRODUCT_OFFSET[IP_PRODUCT_WIDTH-1:0];

  dvt_csa_tree #(.ROWS(9), .WIDTH(IP_PRODUCT_WIDTH)) u_ip_product_tree (
    .rows(ip_product_rows),
    .sum(ip_product_sum),
    .carry(ip_product_carry)
  );

  // Stage 1: magnitudes of the differences
  // Both signs of each difference are formed and the positive one is kept, so
  // the squares of stage 2 are unsigned and their carry-save rows never wrap.
  logic [13:0] first_values [3];
  logic [13:0] second_values [3];
  logic [13:0] differences [3];

  assign first_values = '{anchor_ip, anchor_cos, anchor_sin};
  assign second_values = '{track_ip, track_cos, track_sin};

  for (genvar i = 0; i < 3; i++) begin : g_difference
    logic [14:0] forward;
    logic [13:0] backward;

    dvt_adder #(.WIDTH(15)) u_forward (
      .a({first_values[i][13], first_values[i]}),
      .b(~{second_values[i][13], second_values[i]}),
      .carry_in(1'b1),
      .sum(forward)
    );

    dvt_adder #(.WIDTH(14)) u_backward (
      .a(second_values[i]),
      .b(~first_values[i]),
      .carry_in(1'b1),
      .sum(backward)
    );

    assign differences[i] = forward[14] ? backward : forward[13:0];
  end

  // Stage 1 registers
  logic [COSINE_WIDTH-1:0] cosine_sum_1;
  logic [COSINE_WIDTH-1:0] cosine_carry_1;
  logic [SINE_WIDTH-1:0] sine_sum_1;
  logic [SINE_WIDTH-1:0] sine_carry_1;
  logic [IP_PRODUCT_WIDTH-1:0] ip_product_sum_1;
  logic [IP_PRODUCT_WIDTH-1:0] ip_product_carry_1;
  logic [13:0] ip_difference_1;
  logic [13:0] cos_difference_1;
  logic [13:0] sin_difference_1;
  logic [13:0] sin_cut_1;

  always_ff @(posedge stage_1_clk) begin
    cosine_sum_1 <= cosine_sum;
    cosine_carry_1 <= cosine_carry;
    sine_sum_1 <= sine_sum;
    sine_carry_1 <= sine_carry;
    ip_product_sum_1 <= ip_product_sum;
    ip_product_carry_1 <= ip_product_carry;
    ip_difference_1 <= differences[0];
    cos_difference_1 <= differences[1];
    sin_difference_1 <= differences[2];
    sin_cut_1 <= sin_cut;
  end

  // Stage 2: cosine cut, S, S - 1 and d1 * d2
  // |S| is ~(S - 1) for negative S. S - 1 is added from its own carry-save
  // pair, (a + b - 1) = ~(a ^ b) + 2(a | b), alongside S, and stage 3 picks one,
  // to keep the negation out of series with the add.
  logic [COSINE_WIDTH-1:0] cosine_margin;
  logic [SINE_WIDTH-1:0] sine_2;
  logic [26:0] sine_less_one_2;
  logic [IP_PRODUCT_WIDTH-1:0] ip_product_2;

  dvt_adder #(.WIDTH(COSINE_WIDTH)) u_cosine_adder (
    .a(cosine_sum_1),
    .b(cosine_carry_1),
    .carry_in(1'b0),
    .sum(cosine_margin)
  );

  assign cos_pass = ~cosine_margin[COSINE_WIDTH-1];

  dvt_adder #(.WIDTH(SINE_WIDTH)) u_sine_adder (
    .a(sine_sum_1),
    .b(sine_carry_1),
    .carry_in(1'b0),
    .sum(sine_2)
  );

  dvt_adder #(.WIDTH(27)) u_sine_less_one_adder (
    .a(~(sine_sum_1[26:0] ^ sine_carry_1[26:0])),
    .b({sine_sum_1[25:0] | sine_carry_1[25:0], 1'b0}),
    .carry_in(1'b0),
    .sum(sine_less_one_2)
  );

  dvt_adder #(.WIDTH(IP_PRODUCT_WIDTH)) u_ip_product_adder (
    .a(ip_product_sum_1),
    .b(ip_product_carry_1),
    .carry_in(1'b0),
    .sum(ip_product_2)
  );

  // Stage 2: (d1 - d2)^2
  logic [27:0] ip_square_rows [SQUARE_ROWS];
  logic [27:0] ip_square_sum;
  logic [27:0] ip_square_carry;

  dvt_square_rows #(.N(14), .WIDTH(28)) u_ip_square_rows (
    .value(ip_difference_1),
    .rows(ip_square_rows)
  );

  dvt_csa_tree #(.ROWS(SQUARE_ROWS), .WIDTH(28)) u_ip_square_tree (
    .rows(ip_square_rows),
    .sum(ip_square_sum),
    .carry(ip_square_carry)
  );

  // Stage 2: K = (c1 - c2)^2 + (s1 - s2)^2
  logic [28:0] chord_rows [2*SQUARE_ROWS];
  logic [28:0] chord_sum;
  logic [28:0] chord_carry;

  // The rows of u_cos_square_rows go into chord_rows[0:SQUARE_ROWS-1] one by one,
  // since Icarus reads no array slice on a port.
  logic [28:0] cos_square_rows_out [SQUARE_ROWS];

  for (genvar i = 0; i < SQUARE_ROWS; i++) begin : g_cos_square_rows
    assign chord_rows[i] = cos_square_rows_out[i];
  end

  dvt_square_rows #(.N(14), .WIDTH(29)) u_cos_square_rows (
    .value(cos_difference_1),
    .rows(cos_square_rows_out)
  );

  // The rows of u_sin_square_rows go into chord_rows[SQUARE_ROWS:2*SQUARE_ROWS-1] one
  // by one, since Icarus reads no array slice on a port.
  logic [28:0] sin_square_rows_out [SQUARE_ROWS];

  for (genvar i = 0; i < SQUARE_ROWS; i++) begin : g_sin_square_rows
    assign chord_rows[SQUARE_ROWS + i] = sin_square_rows_out[i];
  end

  dvt_square_rows #(.N(14), .WIDTH(29)) u_sin_square_rows (
    .value(sin_difference_1),
    .rows(sin_square_rows_out)
  );

  dvt_csa_tree #(.ROWS(2 * SQUARE_ROWS), .WIDTH(29)) u_chord_tree (
    .rows(chord_rows),
    .sum(chord_sum),
    .carry(chord_carry)
  );

  // Stage 2 registers
  always_ff @(posedge stage_2_clk) begin
    sine <= sine_2;
    sine_less_one <= sine_less_one_2;
    sin_cut_2 <= sin_cut_1;
    ip_product <= ip_product_2;
    ip_difference_square_sum <= ip_square_sum;
    ip_difference_square_carry <= ip_square_carry;
    chord_square_sum <= chord_sum;
    chord_square_carry <= chord_carry;
  end

endmodule
