// One kit clock gate in front of one flop, in the tile's (R) and the top's (L) flavour
module gate_rvt (
  input  clk,
  input  enable,
  input  scan_en,
  input  data_in,
  output data_out
);

  wire gated_clk;

  ICGx1_ASAP7_75t_R gate (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

  DFFHQNx1_ASAP7_75t_R flop (
    .QN(data_out),
    .D(data_in),
    .CLK(gated_clk)
  );

endmodule

module gate_lvt (
  input  clk,
  input  enable,
  input  scan_en,
  input  data_in,
  output data_out
);

  wire gated_clk;

  ICGx1_ASAP7_75t_L gate (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

  DFFHQNx1_ASAP7_75t_L flop (
    .QN(data_out),
    .D(data_in),
    .CLK(gated_clk)
  );

endmodule
