// Two-clock 128 x 64 register file macro, written on one clock and read on the other.
module pfe_regfile_128x64 (
  input  logic        wr_clk,
  input  logic        wr_enable,
  input  logic [6:0]  wr_address,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_enable,
  input  logic [6:0]  rd_address,
  output logic [63:0] rd_data
);

  // Whole words only, so the bit mask is tied to all ones
  fakeregfile_128x64 u_macro (
    .wclk      (wr_clk),
    .wen_in    (wr_enable),
    .waddr_in  (wr_address),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rd_clk),
    .ren_in    (rd_enable),
    .raddr_in  (rd_address),
    .rdata_out (rd_data)
  );

endmodule
