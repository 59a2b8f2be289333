// Test clock selection ahead of a functional clock tree.
module pfe_test_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_enable;
  logic func_gated;
  logic test_gated;

  assign func_enable = ~test_mode;

  pfe_clock_gate u_gate_func (
    .clk         (clk_func),
    .enable      (func_enable),
    .test_enable (1'b0),
    .gated_clk   (func_gated)
  );

  pfe_clock_gate u_gate_test (
    .clk         (clk_test),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (test_gated)
  );

  pfe_clock_or #(
    .INPUTS (2)
  ) u_clock_or (
    .clk_in  ({test_gated, func_gated}),
    .clk_out (clk_out)
  );

endmodule
