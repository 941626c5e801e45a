// Configuration clock mux
module flu_clock_mux (
  input  logic clk,
  input  logic clk_divided,
  input  logic test_mode,
  output logic clk_cfg
);

  logic test_mode_n;

  // Invert the select
  INVx1_ASAP7_75t_L u_select (
    .A(test_mode),
    .Y(test_mode_n)
  );

  // Pass clk in test mode, else the divided clock
  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk),
    .A2(test_mode),
    .B1(clk_divided),
    .B2(test_mode_n),
    .Y (clk_cfg)
  );

endmodule
