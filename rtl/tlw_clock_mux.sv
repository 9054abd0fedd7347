// Root clock mux, the test clock while select is high
module tlw_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no mux cell. One AND-OR cell keeps the clock path to a single
  // instance (u_mux) that the clock tree scripts find by name.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
