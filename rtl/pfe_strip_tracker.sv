// Strip handover between the luma and chroma rotation buffers.
module pfe_strip_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_run,
  input  logic       stop_writes,

  // PER PLANE
  input  logic [9:0] luma_strips_written,
  input  logic [9:0] chroma_strips_written,
  input  logic [9:0] luma_strips_read,
  input  logic [9:0] chroma_strips_read,
  input  logic       luma_read_waiting,
  input  logic       chroma_read_waiting,

  // BOTH PLANES
  output logic [9:0] strips_written_both,   // strips that both planes have completed
  output logic [9:0] strips_read_both,      // strips that both readers have finished
  output logic       read_blocked           // a reader waits for a strip that can no longer complete
);

  // The counts lag the planes by a cycle, which only delays a handover, never advances it
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      strips_written_both <= 10'd0;
      strips_read_both <= 10'd0;
      read_blocked <= 1'b0;
    end else begin
      strips_written_both <= luma_strips_written < chroma_strips_written ? luma_strips_written : chroma_strips_written;
      strips_read_both <= luma_strips_read < chroma_strips_read ? luma_strips_read : chroma_strips_read;
      read_blocked <= stop_writes && (luma_read_waiting || chroma_read_waiting);
    end
  end

endmodule
