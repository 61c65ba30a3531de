module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  logic func_select;

  // the kit has no clock mux, so the cells are placed by name and kept
  INVx1_ASAP7_75t_L u_select_inv (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_test),
    .B2(test_mode),
    .Y(clk)
  );

endmodule
