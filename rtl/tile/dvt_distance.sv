// Numerator of the squared crossing distance (stages 3 to 6)
// NF = (d1 - d2)^2 * 2^26 + d1 * d2 * K. Stage 3 resolves K and takes the Booth
// digits of d1 * d2, stage 4 builds one carry-save tree for the product and the
// two rows of (d1 - d2)^2, stage 5 adds, and stage 6 normalizes NF to a 16-bit
// mantissa and its exponent.
module dvt_distance (
  input  logic stage_3_clk,
  input  logic stage_4_clk,
  input  logic stage_5_clk,
  input  logic stage_6_clk,

  input  logic [27:0] ip_product,
  input  logic [27:0] ip_difference_square_sum,
  input  logic [27:0] ip_difference_square_carry,
  input  logic [28:0] chord_square_sum,
  input  logic [28:0] chord_square_carry,

  output logic numerator_positive,
  output logic [15:0] numerator_mantissa,
  output logic [5:0] numerator_exponent
);

  // NF stays within +-2^56, so 57 bits hold it as a signed value.
  localparam int NUMERATOR_WIDTH = 57;
  localparam int NUMERATOR_ROWS = 14 + 4;
  localparam logic [63:0] NUMERATOR_OFFSET = dvt_pkg::booth_offset(29, 1'b0, 14, NUMERATOR_WIDTH);

  // Stage 3: K and the digits of d1 * d2
  logic [13:0] digit_one;
  logic [13:0] digit_two;
  logic [13:0] digit_negative;

  dvt_booth_encoder #(.WIDTH(28)) u_encoder (
    .value(ip_product),
    .one(digit_one),
    .two(digit_two),
    .negative(digit_negative)
  );

  logic [28:0] chord_square;

  dvt_adder #(.WIDTH(29)) u_chord_adder (
    .a(chord_square_sum),
    .b(chord_square_carry),
    .carry_in(1'b0),
    .sum(chord_square)
  );

  logic [28:0] chord_square_3;
  logic [13:0] digit_one_3;
  logic [13:0] digit_two_3;
  logic [13:0] digit_negative_3;
  logic [27:0] ip_difference_square_sum_3;
  logic [27:0] ip_difference_square_carry_3;

  always_ff @(posedge stage_3_clk) begin
    chord_square_3 <= chord_square;
    digit_one_3 <= digit_one;
    digit_two_3 <= digit_two;
    digit_negative_3 <= digit_negative;
    ip_difference_square_sum_3 <= ip_difference_square_sum;
    ip_difference_square_carry_3 <= ip_difference_square_carry;
  end

  // Stage 4: NF tree
  logic [NUMERATOR_WIDTH-1:0] numerator_rows [NUMERATOR_ROWS];
  logic [NUMERATOR_WIDTH-1:0] numerator_sum;
  logic [NUMERATOR_WIDTH-1:0] numerator_carry;

  // The rows of u_numerator_rows go into numerator_rows[0:13] one by one, since Icarus
  // reads no array slice on a port.
  logic [NUMERATOR_WIDTH-1:0] numerator_rows_out [14];

  for (genvar i = 0; i < 14; i++) begin : g_numerator_rows
    assign numerator_rows[i] = numerator_rows_out[i];
  end

  dvt_booth_rows #(
    .A_WIDTH(29),
    .A_SIGNED(1'b0),
    .DIGITS(14),
    .WIDTH(NUMERATOR_WIDTH)
  ) u_numerator_rows (
    .a(chord_square_3),
    .one(digit_one_3),
    .two(digit_two_3),
    .negative(digit_negative_3),
    .rows(numerator_rows_out),
    .negation_row(numerator_rows[14])
  );

  assign numerator_rows[15] = {3'd0, ip_difference_square_sum_3, 26'd0};
  assign numerator_rows[16] = {3'd0, ip_difference_square_carry_3, 26'd0};
  assign numerator_rows[17] = NUMERATOR_OFFSET[NUMERATOR_WIDTH-1:0];

  dvt_csa_tree #(.ROWS(NUMERATOR_ROWS), .WIDTH(NUMERATOR_WIDTH)) u_numerator_tree (
    .rows(numerator_rows),
    .sum(numerator_sum),
    .carry(numerator_carry)
  );

  logic [NUMERATOR_WIDTH-1:0] numerator_sum_4;
  logic [NUMERATOR_WIDTH-1:0] numerator_carry_4;

  always_ff @(posedge stage_4_clk) begin
    numerator_sum_4 <= numerator_sum;
    numerator_carry_4 <= numerator_carry;
  end

  // Stage 5: NF
  logic [NUMERATOR_WIDTH-1:0] numerator;
  logic [NUMERATOR_WIDTH-1:0] numerator_5;

  dvt_adder #(.WIDTH(NUMERATOR_WIDTH)) u_numerator_adder (
    .a(numerator_sum_4),
    .b(numerator_carry_4),
    .carry_in(1'b0),
    .sum(numerator)
  );

  always_ff @(posedge stage_5_clk) begin
    numerator_5 <= numerator;
  end

  // Stage 6: normalization
  logic [15:0] mantissa;
  logic [5:0] exponent;
  logic nonzero;

  dvt_normalizer #(.WIDTH(NUMERATOR_WIDTH - 1)) u_normalizer (
    .value(numerator_5[NUMERATOR_WIDTH-2:0]),
    .mantissa(mantissa),
    .exponent(exponent),
    .nonzero(nonzero)
  );

  assign numerator_positive = nonzero & ~numerator_5[NUMERATOR_WIDTH-1];

  always_ff @(posedge stage_6_clk) begin
    numerator_mantissa <= mantissa;
    numerator_exponent <= exponent;
  end

endmodule
