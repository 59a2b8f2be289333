// Clock OR wrapper around the kit OR2 or OR3 cell.
module pfe_clock_or #(
  parameter int INPUTS = 2  // 2 or 3
) (
  input  logic [INPUTS-1:0] clk_in,
  output logic              clk_out
);

  if (INPUTS == 3) begin : g_or3
    OR3x2_ASAP7_75t_SL u_or (
      .A (clk_in[0]),
      .B (clk_in[1]),
      .C (clk_in[2]),
      .Y (clk_out)
    );
  end else begin : g_or2
    OR2x2_ASAP7_75t_SL u_or (
      .A (clk_in[0]),
      .B (clk_in[1]),
      .Y (clk_out)
    );
  end

endmodule
