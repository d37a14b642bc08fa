// Newton step of the reciprocal (stages 7 to 10)
// With the seed t of the square mantissa mm, the step is y1 = t * (2^26 - mm * t)
// / 2^19, about 2^31 / mm. Stage 7 builds 2^26 - mm * t as a negated carry-save
// product, which wraps to exactly that value modulo 2^26 because mm * t lies in
// (2^25 - 2^18, 2^25 + 2^18). Stage 8 adds it, stage 9 builds t times it, and
// stage 10 adds and keeps bits 34 to 19.
module dvt_reciprocal (
  input  logic stage_7_clk,
  input  logic stage_8_clk,
  input  logic stage_9_clk,
  input  logic stage_10_clk,

  input  logic [15:0] square_mantissa,
  input  logic [9:0] seed,

  output logic [15:0] reciprocal
);

  localparam int ERROR_WIDTH = 26;
  localparam int STEP_WIDTH = 35;
  localparam logic [63:0] ERROR_OFFSET = dvt_pkg::product_offset(16, 10, 1'b0, 1'b0, 1'b1, ERROR_WIDTH);

  // Stage 7: 2^26 - mm * t
  logic [ERROR_WIDTH-1:0] error_rows [11];
  logic [ERROR_WIDTH-1:0] error_sum;
  logic [ERROR_WIDTH-1:0] error_carry;

  // The rows of u_error_rows go into error_rows[0:9] one by one, since Icarus
  // reads no array slice on a port.
  logic [ERROR_WIDTH-1:0] error_rows_out [10];

  for (genvar i = 0; i < 10; i++) begin : g_error_rows
    assign error_rows[i] = error_rows_out[i];
  end

  dvt_product_rows #(
    .A_WIDTH(16),
    .B_WIDTH(10),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0),
    .NEGATE(1'b1),
    .WIDTH(ERROR_WIDTH)
  ) u_error_rows (
    .a(square_mantissa),
    .b(seed),
    .rows(error_rows_out)
  );

  assign error_rows[10] = ERROR_OFFSET[ERROR_WIDTH-1:0];

  dvt_csa_tree #(.ROWS(11), .WIDTH(ERROR_WIDTH)) u_error_tree (
    .rows(error_rows),
    .sum(error_sum),
    .carry(error_carry)
  );

  logic [ERROR_WIDTH-1:0] error_sum_7;
  logic [ERROR_WIDTH-1:0] error_carry_7;
  logic [9:0] seed_7;

  always_ff @(posedge stage_7_clk) begin
    error_sum_7 <= error_sum;
    error_carry_7 <= error_carry;
    seed_7 <= seed;
  end

  // Stage 8: error term
  logic [ERROR_WIDTH-1:0] error;
  logic [ERROR_WIDTH-1:0] error_8;
  logic [9:0] seed_8;

  dvt_adder #(.WIDTH(ERROR_WIDTH)) u_error_adder (
    .a(error_sum_7),
    .b(error_carry_7),
    .carry_in(1'b0),
    .sum(error)
  );

  always_ff @(posedge stage_8_clk) begin
    error_8 <= error;
    seed_8 <= seed_7;
  end

  // Stage 9: t * error tree
  logic [STEP_WIDTH-1:0] step_rows [10];
  logic [STEP_WIDTH-1:0] step_sum;
  logic [STEP_WIDTH-1:0] step_carry;

  dvt_product_rows #(
    .A_WIDTH(ERROR_WIDTH),
    .B_WIDTH(10),
    .A_SIGNED(1'b0),
    .B_SIGNED(1'b0),
    .WIDTH(STEP_WIDTH)
  ) u_step_rows (
    .a(error_8),
    .b(seed_8),
    .rows(step_rows)
  );

  dvt_csa_tree #(.ROWS(10), .WIDTH(STEP_WIDTH)) u_step_tree (
    .rows(step_rows),
    .sum(step_sum),
    .carry(step_carry)
  );

  logic [STEP_WIDTH-1:0] step_sum_9;
  logic [STEP_WIDTH-1:0] step_carry_9;

  always_ff @(posedge stage_9_clk) begin
    step_sum_9 <= step_sum;
    step_carry_9 <= step_carry;
  end

  // Stage 10: y1
  logic [STEP_WIDTH-1:0] step;

  dvt_adder #(.WIDTH(STEP_WIDTH)) u_step_adder (
    .a(step_sum_9),
    .b(step_carry_9),
    .carry_in(1'b0),
    .sum(step)
  );

  always_ff @(posedge stage_10_clk) begin
    reciprocal <= step[34:19];
  end

endmodule
