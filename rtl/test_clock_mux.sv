// Test clock selection on a kit multiplexer cell.
module test_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // The cell is instantiated by name so that synthesis never rebuilds the clock path from gates.
  sg13g2_mux2_1 u_cell (
    .A0(clk_func),
    .A1(clk_test),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
