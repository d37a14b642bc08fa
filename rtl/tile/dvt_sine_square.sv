// Normalized square of |S| and the reciprocal seed (stages 3 to 6)
// Stage 3 forms |S|, normalizes it and applies the sine cut, stage 4 builds the
// carry-save square of the mantissa, stage 5 adds it, and stage 6 renormalizes it
// to 16 bits with its exponent and looks up the seed of the reciprocal.
module dvt_sine_square (
  input  logic stage_3_clk,
  input  logic stage_4_clk,
  input  logic stage_5_clk,
  input  logic stage_6_clk,

  input  logic [27:0] sine,
  input  logic [26:0] sine_less_one,
  input  logic [13:0] sin_cut,

  output logic sin_pass,
  output logic sine_nonzero,
  output logic [15:0] square_mantissa,
  output logic [5:0] square_exponent,
  output logic [9:0] seed
);

  localparam int SQUARE_ROWS = 16 - 16 / 3;

  // The seed table, packed: entry i is SEED_TABLE[10*i +: 10]. A packed constant
  // (not a function returning an unpacked array) so that Icarus reads it too.
  function automatic logic [1279:0] seed_table();
    logic [1279:0] table_values;
    for (int i = 0; i < 128; i++) begin
      table_values[10*i +: 10] = dvt_pkg::reciprocal_seed(i);
    end
    return table_values;
  endfunction

  localparam logic [1279:0] SEED_TABLE = seed_table();

  // Stage 3: |S|, normalization and sine cut
  logic [26:0] sine_magnitude;
  logic [15:0] mantissa;
  logic [4:0] exponent;

  assign sine_magnitude = sine[27] ? ~sine_less_one : sine[26:0];

  dvt_normalizer #(.WIDTH(27)) u_normalizer (
    .value(sine_magnitude),
    .mantissa(mantissa),
    .exponent(exponent),
    .nonzero(sine_nonzero)
  );

  assign sin_pass = sine_magnitude[26:13] >= sin_cut;

  logic [15:0] sine_mantissa_3;
  logic [4:0] sine_exponent_3;

  always_ff @(posedge stage_3_clk) begin
    sine_mantissa_3 <= mantissa;
    sine_exponent_3 <= exponent;
  end

  // Stage 4: square tree
  logic [31:0] square_rows [SQUARE_ROWS];
  logic [31:0] square_sum;
  logic [31:0] square_carry;

  dvt_square_rows #(.N(16), .WIDTH(32)) u_square_rows (
    .value(sine_mantissa_3),
    .rows(square_rows)
  );

  dvt_csa_tree #(.ROWS(SQUARE_ROWS), .WIDTH(32)) u_square_tree (
    .rows(square_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  logic [31:0] square_sum_4;
  logic [31:0] square_carry_4;
  logic [4:0] sine_exponent_4;

  always_ff @(posedge stage_4_clk) begin
    square_sum_4 <= square_sum;
    square_carry_4 <= square_carry;
    sine_exponent_4 <= sine_exponent_3;
  end

  // Stage 5: square
  logic [31:0] square;
  logic [31:15] square_5;
  logic [4:0] sine_exponent_5;

  dvt_adder #(.WIDTH(32)) u_square_adder (
    .a(square_sum_4),
    .b(square_carry_4),
    .carry_in(1'b0),
    .sum(square)
  );

  always_ff @(posedge stage_5_clk) begin
    square_5 <= square[31:15];
    sine_exponent_5 <= sine_exponent_4;
  end

  // Stage 6: renormalization and seed
  logic [15:0] renormalized;

  assign renormalized = square_5[31] ? square_5[31:16] : square_5[30:15];

  always_ff @(posedge stage_6_clk) begin
    square_mantissa <= renormalized;
    square_exponent <= {sine_exponent_5, square_5[31]};
    seed <= SEED_TABLE[10*renormalized[14:8] +: 10];
  end

endmodule
