// AXI clock select, core_clk in test mode

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  assign select_func = ~select_test;

  // The kit has no 2:1 mux, so one AO22 carries both clocks and the select
  // is inverted off the clock path. Instancing the cell keeps the clock on
  // one known arc (A1 or B1 to Y) that synthesis cannot restructure.
  AO22x1_ASAP7_75t_L u_mux (
    .A1(clk_test),
    .A2(select_test),
    .B1(clk_func),
    .B2(select_func),
    .Y (clk_out)
  );

endmodule
