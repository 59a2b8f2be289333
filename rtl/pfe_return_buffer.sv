// Return buffer holding the luma and chroma beat queues between clk_fab and the core clock.
module pfe_return_buffer (
  input  logic         scan_en,

  // WRITE SIDE
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_clear,
  input  logic         wr_valid,
  input  logic         wr_plane,           // 0 luma, 1 chroma
  input  logic [255:0] wr_data,
  output logic [6:0]   luma_free,
  output logic [6:0]   chroma_free,

  // READ SIDE
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_clear,
  output logic         luma_beat_valid,
  output logic [255:0] luma_beat_data,
  input  logic         luma_beat_ready,
  output logic         chroma_beat_valid,
  output logic [255:0] chroma_beat_data,
  input  logic         chroma_beat_ready
);

  logic [6:0]   write_pointer   [2];
  logic [6:0]   write_gray      [2];
  logic [13:0]  write_gray_all;
  logic [13:0]  read_gray_sync;
  logic [6:0]   read_binary     [2];
  logic [6:0]   free            [2];
  logic [6:0]   read_pointer    [2];
  logic [6:0]   read_gray       [2];
  logic [13:0]  read_gray_all;
  logic [13:0]  write_gray_sync;
  logic [6:0]   write_binary    [2];
  logic         write_enable;
  logic [6:0]   write_address;
  logic         read_enable;
  logic         macro_read_enable;
  logic [6:0]   read_address;
  logic [255:0] read_data;

  // MEMORY
  // Words 0 to 63 hold the luma queue and words 64 to 127 the chroma queue
  for (genvar k = 0; k < 4; k++) begin : g_bank
    pfe_regfile_128x64 u_regfile (
      .wr_clk     (wr_clk),
      .wr_enable  (write_enable),
      .wr_address (write_address),
      .wr_data    (wr_data[64*k +: 64]),
      .rd_clk     (rd_clk),
      .rd_enable  (macro_read_enable),
      .rd_address (read_address),
      .rd_data    (read_data[64*k +: 64])
    );
  end

  // SHIFT HOLD
  // Both enables come from scan flops or their logic, so they are held off while the chains
  // shift. One gate each serves all four register files.
  assign write_enable      = wr_valid & ~scan_en;
  assign macro_read_enable = read_enable & ~scan_en;

  // WRITE POINTERS
  assign write_address = {wr_plane, (wr_plane ? write_pointer[1][5:0] : write_pointer[0][5:0])};

  for (genvar p = 0; p < 2; p++) begin : g_write
    logic [6:0] pointer_next;

    assign pointer_next = write_pointer[p] + 7'd1;

    always_ff @(posedge wr_clk) begin
      if (!wr_rst_n || wr_clear) begin
        write_pointer[p] <= '0;
        write_gray[p]    <= '0;
      end else if (wr_valid && wr_plane == 1'(p)) begin
        write_pointer[p] <= pointer_next;
        write_gray[p]    <= pointer_next ^ (pointer_next >> 1);
      end
    end

    // Read pointer back to binary, registered. The extra cycle only delays
    // freed space, so the walker's reservation stays safe.
    always_ff @(posedge wr_clk) begin
      if (!wr_rst_n) begin
        read_binary[p] <= '0;
      end else begin
        for (int i = 0; i < 7; i++) begin
          read_binary[p][i] <= ^(read_gray_sync[7*p +: 7] >> i);
        end
      end
    end

    assign free[p] = 7'd64 - (write_pointer[p] - read_binary[p]);
  end

  assign write_gray_all = {write_gray[1], write_gray[0]};
  assign luma_free      = free[0];
  assign chroma_free    = free[1];

  pfe_sync #(
    .WIDTH (14)
  ) u_sync_read_pointer (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (read_gray_all),
    .data_out (read_gray_sync)
  );

  // READ POINTERS
  pfe_sync #(
    .WIDTH (14)
  ) u_sync_write_pointer (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (write_gray_all),
    .data_out (write_gray_sync)
  );

  logic       read_clear;
  logic [1:0] available;
  logic [1:0] pop;
  logic [1:0] request;
  logic [1:0] held_full;
  logic       last_plane;
  logic       issue;
  logic       issue_plane;
  logic       read_plane;
  logic       data_valid;
  logic       data_plane;
  logic [1:0] push;

  assign read_clear    = ~rd_rst_n | rd_clear;
  assign read_gray_all = {read_gray[1], read_gray[0]};
  assign pop           = {chroma_beat_valid & chroma_beat_ready, luma_beat_valid & luma_beat_ready};

  for (genvar p = 0; p < 2; p++) begin : g_read
    logic [6:0] pointer_next;
    logic [6:0] done_pointer;          // words already read out of the register file
    logic [6:0] done_next;
    logic [1:0] held;                  // beats buffered or being read

    assign pointer_next = read_pointer[p] + 7'd1;
    assign done_next    = done_pointer + 7'd1;
    assign available[p] = write_binary[p] != read_pointer[p];
    assign held_full[p] = held[1];
    assign request[p]   = available[p] & ~held_full[p];

    always_ff @(posedge rd_clk) begin
      if (!rd_rst_n) begin
        write_binary[p] <= '0;
      end else begin
        for (int i = 0; i < 7; i++) begin
          write_binary[p][i] <= ^(write_gray_sync[7*p +: 7] >> i);
        end
      end
    end

    always_ff @(posedge rd_clk) begin
      if (read_clear) begin
        read_pointer[p] <= '0;
      end else if (issue && issue_plane == 1'(p)) begin
        read_pointer[p] <= pointer_next;
      end
    end

    // A word is handed back to the writer only once its read has happened,
    // two cycles after the issue, so a slow core clock cannot let the writer
    // overwrite it first.
    always_ff @(posedge rd_clk) begin
      if (read_clear) begin
        done_pointer <= '0;
        read_gray[p] <= '0;
      end else if (push[p]) begin
        done_pointer <= done_next;
        read_gray[p] <= done_next ^ (done_next >> 1);
      end
    end

    always_ff @(posedge rd_clk) begin
      if (read_clear) begin
        held <= '0;
      end else begin
        case ({issue && issue_plane == 1'(p), pop[p]})
          2'b10:   held <= held + 2'd1;
          2'b01:   held <= held - 2'd1;
          default: held <= held;
        endcase
      end
    end
  end

  // READ PORT ARBITER
  // The planes alternate when both have a beat waiting and room for it
  assign issue       = |request;
  assign issue_plane = (&request) ? ~last_plane : request[1];

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      last_plane  <= 1'b0;
      read_enable <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      if (issue) begin
        last_plane <= issue_plane;
      end
      read_enable <= issue;
      data_valid  <= read_enable;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (issue) begin
      read_address <= {issue_plane, (issue_plane ? read_pointer[1][5:0] : read_pointer[0][5:0])};
      read_plane   <= issue_plane;
    end
    data_plane <= read_plane;
  end

  // OUTPUT BUFFERS
  // Two entries per plane. The head drives the decoder directly, and the
  // register file output is loaded into head or tail without another stage.
  logic [1:0]   head_valid;
  logic [1:0]   tail_valid;
  logic [255:0] head_data [2];
  logic [255:0] tail_data [2];

  assign push = {data_valid & data_plane, data_valid & ~data_plane};

  for (genvar p = 0; p < 2; p++) begin : g_buffer
    always_ff @(posedge rd_clk) begin
      if (read_clear) begin
        head_valid[p] <= 1'b0;
        tail_valid[p] <= 1'b0;
      end else if (pop[p] || !head_valid[p]) begin
        head_valid[p] <= tail_valid[p] | push[p];
        tail_valid[p] <= tail_valid[p] & push[p];
      end else if (push[p]) begin
        tail_valid[p] <= 1'b1;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (pop[p] || !head_valid[p]) begin
        if (tail_valid[p]) begin
          head_data[p] <= tail_data[p];
        end else if (push[p]) begin
          head_data[p] <= read_data;
        end
      end
      if (push[p] && (tail_valid[p] || (head_valid[p] && !pop[p]))) begin
        tail_data[p] <= read_data;
      end
    end
  end

  assign luma_beat_valid   = head_valid[0];
  assign luma_beat_data    = head_data[0];
  assign chroma_beat_valid = head_valid[1];
  assign chroma_beat_data  = head_data[1];

endmodule
