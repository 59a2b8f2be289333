// Asynchronous descriptor queue with Gray pointers and a registered show-ahead output.
module pfe_desc_fifo #(
  parameter  int WIDTH = 30,
  parameter  int DEPTH = 16,
  localparam int ADDR  = (DEPTH <= 4) ? 2 : (DEPTH <= 8) ? 3 : (DEPTH <= 16) ? 4 : (DEPTH <= 32) ? 5 : 6
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [ADDR:0]    write_pointer;
  logic [ADDR:0]    write_pointer_next;
  logic [ADDR:0]    write_gray;
  logic [ADDR:0]    read_gray_sync;
  logic [ADDR:0]    read_pointer;
  logic [ADDR:0]    read_pointer_next;
  logic [ADDR:0]    read_gray;
  logic [ADDR:0]    write_gray_sync;
  logic             not_empty;
  logic             output_load;

  // WRITE POINTER

  assign write_pointer_next = write_pointer + (ADDR+1)'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      memory[write_pointer[ADDR-1:0]] <= wr_data;
    end
  end

  pfe_sync #(
    .WIDTH (ADDR+1)
  ) u_sync_read_pointer (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // Full when the pointers differ in the two top Gray bits only
  assign wr_full = write_gray == {~read_gray_sync[ADDR:ADDR-1], read_gray_sync[ADDR-2:0]};

  // READ POINTER

  assign read_pointer_next = read_pointer + (ADDR+1)'(1);
  assign not_empty         = read_gray != write_gray_sync;
  assign output_load       = not_empty & (~rd_valid | rd_ready);

  pfe_sync #(
    .WIDTH (ADDR+1)
  ) u_sync_write_pointer (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      rd_valid     <= 1'b0;
    end else begin
      if (output_load) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        rd_valid     <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (output_load) begin
      rd_data <= memory[read_pointer[ADDR-1:0]];
    end
  end

endmodule
