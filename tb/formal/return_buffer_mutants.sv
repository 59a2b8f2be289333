// Register file stand-in for the proof, whose read data the solver chooses.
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

  logic [63:0] data;

  assign rd_data = data;

endmodule

// The return buffer between a writer and a reader that keep to the block's rules:
// - each plane holds at most HELD_MAX words that were written and not yet taken, and the chroma
//   words held and reserved stay within CHROMA_WORDS (at most 18 tiles of a plane are issued
//   and not yet decoded: 16 descriptor queue entries, the queue's output register and the
//   decoder's own tile, so 54 luma and 36 chroma words);
// - the read side is cleared first, then the write side, with no write after that, and the read
//   side resumes only after three edges of each clock;
// - both sides enter reset together, at power-on or at any later write edge, and leave it together
//   once each clock has seen two edges in reset.
module return_buffer_mutants #(
  parameter int HELD_MAX = 63,
  parameter int CHROMA_WORDS = 36
) (
  input logic         wr_clk,
  input logic         rd_clk,
  input logic         wr_clear_next,
  input logic         wr_valid_next,
  input logic         wr_plane_next,
  input logic [255:0] wr_data_next,
  input logic         rd_clear_next,
  input logic         luma_ready_next,
  input logic         chroma_ready_next,
  input logic [1:0]   grant_next,
  input logic         reset_next
);

  // STIMULUS
  // Registered in its own clock, as the walker and the core drive it.
  logic         wr_clear;
  logic         wr_valid;
  logic         wr_plane;
  logic [255:0] wr_data;
  logic         rd_clear;
  logic         luma_beat_ready;
  logic         chroma_beat_ready;

  logic [1:0]   grant;

  always_ff @(posedge wr_clk) begin
    grant    <= grant_next;
    wr_clear <= wr_clear_next;
    wr_valid <= wr_valid_next;
    wr_plane <= wr_plane_next;
    wr_data  <= wr_data_next;
  end

  always_ff @(posedge rd_clk) begin
    rd_clear          <= rd_clear_next;
    luma_beat_ready   <= luma_ready_next;
    chroma_beat_ready <= chroma_ready_next;
  end

  logic         rst_n;
  logic [6:0]   luma_free;
  logic [6:0]   chroma_free;
  logic         luma_beat_valid;
  logic [255:0] luma_beat_data;
  logic         chroma_beat_valid;
  logic [255:0] chroma_beat_data;

  pfe_return_buffer u_return_buffer (
    .wr_clk            (wr_clk),
    .wr_rst_n          (rst_n),
    .wr_clear          (wr_clear),
    .wr_valid          (wr_valid),
    .wr_plane          (wr_plane),
    .wr_data           (wr_data),
    .luma_free         (luma_free),
    .chroma_free       (chroma_free),
    .rd_clk            (rd_clk),
    .rd_rst_n          (rst_n),
    .rd_clear          (rd_clear),
    .luma_beat_valid   (luma_beat_valid),
    .luma_beat_data    (luma_beat_data),
    .luma_beat_ready   (luma_beat_ready),
    .chroma_beat_valid (chroma_beat_valid),
    .chroma_beat_data  (chroma_beat_data),
    .chroma_beat_ready (chroma_beat_ready)
  );

  // RESETS
  // Edges since power-on, and edges of each clock in the current reset. A reset starts at a
  // write edge, which covers an asynchronous start, since both sides only sample it. The read
  // side tells a new reset from the last one by the reset's phase.
  logic [1:0] wr_reset_edges = 2'd0;
  logic [1:0] rd_reset_edges = 2'd0;
  logic [1:0] wr_low_edges = 2'd0;
  logic [1:0] rd_low_edges = 2'd0;
  logic       reset_held = 1'b1;
  logic       reset_phase = 1'b0;      // toggles as a reset starts
  logic       rd_phase = 1'b1;         // the phase that the read side last saw in reset
  logic       rd_in_reset;             // the read side has seen the current reset

  assign rst_n       = !reset_held;
  assign rd_in_reset = !rst_n && rd_phase == reset_phase;

  always_ff @(posedge wr_clk) begin
    if (wr_reset_edges != 2'd3)
      wr_reset_edges <= wr_reset_edges + 2'd1;
    if (rst_n)
      wr_low_edges <= 2'd0;
    else if (wr_low_edges != 2'd3)
      wr_low_edges <= wr_low_edges + 2'd1;
    if (reset_next && !reset_held)
      reset_phase <= ~reset_phase;
    reset_held <= reset_next || (reset_held && !(wr_low_edges >= 2'd2 && rd_low_edges >= 2'd2 && rd_in_reset));
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset_edges != 2'd3)
      rd_reset_edges <= rd_reset_edges + 2'd1;
    if (rst_n)
      rd_low_edges <= 2'd0;
    else if (!rd_in_reset)
      rd_low_edges <= 2'd1;
    else if (rd_low_edges != 2'd3)
      rd_low_edges <= rd_low_edges + 2'd1;
    if (!rst_n)
      rd_phase <= reset_phase;
  end

  always_comb begin
    if (rst_n)
      assert (wr_reset_edges >= 2'd2 && rd_reset_edges >= 2'd2 && rd_phase == reset_phase);
    if (rd_in_reset)
      assert (rd_low_edges != 2'd0);
    assert (wr_low_edges <= wr_reset_edges && rd_low_edges <= rd_reset_edges);
  end

  // No write since the last reset
  logic fresh = 1'b1;

  always_ff @(posedge wr_clk)
    fresh <= !rst_n || (fresh && !wr_valid);

  // CLEAR SEQUENCE
  logic       stopped = 1'b0;          // read side clear at its last edge
  logic       flushed = 1'b0;          // write side cleared, and no write since
  logic [1:0] flush_edges = 2'd0;      // read edges since then

  always_ff @(posedge rd_clk) begin
    stopped <= rd_clear;
    if (!flushed)
      flush_edges <= 2'd0;
    else if (flush_edges != 2'd3)
      flush_edges <= flush_edges + 2'd1;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear)
      flushed <= 1'b1;
    else if (wr_valid)
      flushed <= 1'b0;
  end

  always_comb begin
    if (!rd_clear)
      assume (!wr_clear);
    if (stopped && !rd_clear)
      assume (flushed && flush_edges == 2'd3);
    if (rd_clear && flushed)
      assume (!wr_valid);
  end

  // WORDS HELD
  // Written and not yet taken, per plane, counted at the ports.
  logic [6:0] written [2];
  logic [6:0] taken [2];
  logic [6:0] held [2];

  always_ff @(posedge wr_clk)
    for (int p = 0; p < 2; p++)
      if (!rst_n || wr_clear)
        written[p] <= 7'd0;
      else if (wr_valid && wr_plane == 1'(p))
        written[p] <= written[p] + 7'd1;

  always_ff @(posedge rd_clk) begin
    if (!rst_n || rd_clear) begin
      taken[0] <= 7'd0;
      taken[1] <= 7'd0;
    end else begin
      if (luma_beat_valid && luma_beat_ready)
        taken[0] <= taken[0] + 7'd1;
      if (chroma_beat_valid && chroma_beat_ready)
        taken[1] <= taken[1] + 7'd1;
    end
  end

  assign held[0] = written[0] - taken[0];
  assign held[1] = written[1] - taken[1];

  // The read side runs, or has not yet cleared after a stop.
  logic running;

  assign running = rst_n && !(rd_clear && stopped);

  always_comb
    if (running && wr_valid)
      assume (held[wr_plane] < 7'(HELD_MAX));

  // STUCK WRITE ENABLE
  // With its enable stuck at 1, a bank also writes in every write cycle without a beat, at the
  // address that the write port shows. One word, chosen by the solver, is watched: such a
  // write marks it, a real write clears the mark, and a read whose data is used must never find
  // it marked. A used read must also never be pending on the address that the write port
  // shows, so that a read and a write edge at the same time cannot meet on one word.
  logic [6:0] probe;                   // holds its arbitrary first value
  logic       stray = 1'b0;
  logic       read_started = 1'b0;     // read_enable is reset from the first read edge on
  logic       read_used;

  always_ff @(posedge wr_clk) begin
    probe <= probe;
    if (u_return_buffer.write_address == probe)
      stray <= ~u_return_buffer.write_enable;
  end

  assign read_used = read_started && u_return_buffer.read_enable && !u_return_buffer.read_clear;

  // The watch is live: a word is marked, written again and then read.
  logic marked = 1'b0;

  always_ff @(posedge wr_clk)
    if (stray)
      marked <= 1'b1;

  always_comb
    cover (read_used && u_return_buffer.read_address == probe && marked && !stray);

  // A frame runs after a later reset
  always_comb
    cover (reset_phase && read_used);

  always_ff @(posedge rd_clk) begin
    read_started <= 1'b1;
    if (read_used && u_return_buffer.read_address == probe)
      assert (!stray);
  end

  always_comb
    if (read_used)
      assert (u_return_buffer.read_address != u_return_buffer.write_address);

  // INVARIANTS FOR THE INDUCTION
  // The pointers agree with the words counted at the ports, and the write pointer's copies on
  // its way to the read side lie, in order, between the read and the write pointers.
  function automatic logic [6:0] binary(input logic [6:0] gray);
    for (int i = 0; i < 7; i++)
      binary[i] = ^(gray >> i);
  endfunction

  logic [6:0] write_pointer [2];
  logic [6:0] done_pointer [2];
  logic [6:0] read_pointer [2];
  logic [6:0] first_copy [2];
  logic [6:0] second_copy [2];
  logic [6:0] read_copy [2];
  logic [1:0] buffered [2];
  logic [1:0] reading [2];
  logic [1:0] issued [2];
  logic [8:0] chain [2];

  assign done_pointer[0] = u_return_buffer.g_read[0].done_pointer;
  assign done_pointer[1] = u_return_buffer.g_read[1].done_pointer;
  assign issued[0]       = u_return_buffer.g_read[0].held;
  assign issued[1]       = u_return_buffer.g_read[1].held;

  // A marked word lies outside the words that were written and not yet issued, and no used
  // read is on its way to it.
  logic       probe_plane;
  logic [5:0] probe_distance;
  logic [6:0] probe_written;

  assign probe_plane    = probe[6];
  assign probe_distance = probe[5:0] - read_pointer[probe_plane][5:0];
  assign probe_written  = write_pointer[probe_plane] - read_pointer[probe_plane];

  always_comb
    if (read_used)
      assert (u_return_buffer.read_address
              == {u_return_buffer.read_plane, 6'(read_pointer[u_return_buffer.read_plane] - 7'd1)});

  always_comb
    if (running && stray) begin
      assert (7'(probe_distance) >= probe_written);
      assert (!(read_used && u_return_buffer.read_address == probe));
    end

  for (genvar p = 0; p < 2; p++) begin : g_plane
    assign write_pointer[p] = u_return_buffer.write_pointer[p];
    assign read_pointer[p]  = u_return_buffer.read_pointer[p];
    assign first_copy[p]    = binary(u_return_buffer.u_sync_write_pointer.stage1[7*p +: 7]);
    assign second_copy[p]   = binary(u_return_buffer.u_sync_write_pointer.stage2[7*p +: 7]);
    assign read_copy[p]     = u_return_buffer.write_binary[p];
    assign buffered[p]      = 2'(u_return_buffer.head_valid[p]) + 2'(u_return_buffer.tail_valid[p]);
    assign reading[p]       = 2'(u_return_buffer.read_enable && u_return_buffer.read_plane == 1'(p))
                              + 2'(u_return_buffer.data_valid && u_return_buffer.data_plane == 1'(p));
    assign chain[p]         = 9'(7'(write_pointer[p] - first_copy[p])) + 9'(7'(first_copy[p] - second_copy[p]))
                              + 9'(7'(second_copy[p] - read_copy[p])) + 9'(7'(read_copy[p] - read_pointer[p]));

    always_comb begin
      if (wr_reset_edges != 2'd0) begin
        assert (write_pointer[p] == written[p]);
        assert (u_return_buffer.write_gray[p] == (write_pointer[p] ^ (write_pointer[p] >> 1)));
      end
      if (rd_reset_edges != 2'd0) begin
        assert (7'(done_pointer[p] - taken[p]) == 7'(buffered[p]));
        assert (7'(read_pointer[p] - done_pointer[p]) == 7'(reading[p]));
        assert (7'(read_pointer[p] - taken[p]) == 7'(issued[p]));
        assert (issued[p] <= 2'd2);
      end
      if (!rst_n && wr_low_edges != 2'd0)
        assert (written[p] == 7'd0);
      if (rd_in_reset)
        assert (taken[p] == 7'd0 && read_pointer[p] == 7'd0 && first_copy[p] == 7'd0 && second_copy[p] == 7'd0
                && read_copy[p] == 7'd0);
      if (running) begin
        assert (held[p] <= 7'(HELD_MAX));
        assert (7'(write_pointer[p] - read_pointer[p]) <= 7'(HELD_MAX));
        assert (chain[p] == 9'(7'(write_pointer[p] - read_pointer[p])));
      end
      if (flushed)
        assert (write_pointer[p] == 7'd0);
      if (rst_n && fresh)
        assert (write_pointer[p] == 7'd0 && read_pointer[p] == 7'd0 && done_pointer[p] == 7'd0
                && first_copy[p] == 7'd0 && second_copy[p] == 7'd0 && read_copy[p] == 7'd0);
      if (rst_n && flush_edges >= 2'd1)
        assert (first_copy[p] == 7'd0);
      if (rst_n && flush_edges >= 2'd2)
        assert (second_copy[p] == 7'd0);
      if (rst_n && flush_edges >= 2'd3)
        assert (read_copy[p] == 7'd0);
    end
  end


  // CHROMA RESERVATIONS
  // The walker reserves a burst's words when it grants the read, at most two chroma beats, and
  // frees one with each beat written. In a running frame the words held and reserved stay
  // within the descriptor bound. After the read side stops, the walker grants for at most
  // three more write cycles, and it clears the write side only after that, unless nothing was
  // written since a reset. After the clear it grants only once the read side runs again.
  logic [6:0] reserved;
  logic [1:0] granted [3];             // beats granted at the last three write edges
  logic [1:0] stop_edges = 2'd0;       // write edges since the read side cleared

  always_ff @(posedge wr_clk) begin
    if (!rst_n || wr_clear)
      reserved <= 7'd0;
    else
      reserved <= reserved + 7'(grant) - 7'(wr_valid && wr_plane);
    granted[0] <= grant;
    granted[1] <= granted[0];
    granted[2] <= granted[1];
    if (!stopped)
      stop_edges <= 2'd0;
    else if (stop_edges != 2'd3)
      stop_edges <= stop_edges + 2'd1;
  end

  always_comb begin
    assume (grant <= 2'd2);
    if ((flushed && rd_clear) || stop_edges == 2'd3)
      assume (grant == 2'd0);
    if (rst_n && wr_valid && wr_plane)
      assume (reserved != 7'd0);
    if (running)
      assume (8'(held[1]) + 8'(reserved) <= 8'(CHROMA_WORDS));
    if ((rst_n && wr_clear && !fresh) || (stopped && !rd_clear))
      assume (stop_edges == 2'd3);
    if (rd_clear && !stopped)
      assume (stop_edges == 2'd0);
  end

  // Grants in reset and after the clear, and an early clear after a reset, are reachable
  always_comb begin
    cover (!rst_n && grant != 2'd0);
    cover (flushed && !rd_clear && grant != 2'd0);
    cover (rst_n && wr_clear && fresh && stop_edges != 2'd3);
  end

  // CHROMA DONE COUNT WITH BIT 1 INVERTED
  // The mutant's done count and its way to the write side, beside the original's. Its count
  // runs ahead by 0, 2, 4 or 2 words as the original's two low bits are 0, 1, 2 or 3, so its
  // free space reads high by that much. The walker's credit test (free space less the words
  // reserved, against a burst of 1 or 2 beats) must come out the same for both.
  function automatic logic [6:0] ahead(input logic [6:0] count);
    case (count[1:0])
      2'd0:    ahead = 7'd0;
      2'd2:    ahead = 7'd4;
      default: ahead = 7'd2;
    endcase
  endfunction

  logic [6:0] mutant_done;
  logic [6:0] mutant_next;
  logic [6:0] mutant_gray;
  logic [6:0] mutant_first;
  logic [6:0] mutant_second;
  logic [6:0] mutant_binary;
  logic [6:0] mutant_free;
  logic [6:0] gold_available;
  logic [6:0] mutant_available;

  assign mutant_next = (mutant_done + 7'd1) ^ 7'd2;

  always_ff @(posedge rd_clk) begin
    if (u_return_buffer.read_clear) begin
      mutant_done <= 7'd0;
      mutant_gray <= 7'd0;
    end else if (u_return_buffer.push[1]) begin
      mutant_done <= mutant_next;
      mutant_gray <= mutant_next ^ (mutant_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!rst_n) begin
      mutant_first  <= 7'd0;
      mutant_second <= 7'd0;
      mutant_binary <= 7'd0;
    end else begin
      mutant_first  <= mutant_gray;
      mutant_second <= mutant_first;
      mutant_binary <= binary(mutant_second);
    end
  end

  assign mutant_free      = 7'd64 - (write_pointer[1] - mutant_binary);
  assign gold_available   = chroma_free - reserved;
  assign mutant_available = mutant_free - reserved;

  // The mutant's free space differs from the original's in a running frame.
  always_comb
    cover (running && mutant_free != chroma_free);

  always_comb
    if (rst_n) begin
      assert ((gold_available >= 7'd1) == (mutant_available >= 7'd1));
      assert ((gold_available >= 7'd2) == (mutant_available >= 7'd2));
    end

  // The mutant's copies equal the original's plus the lead of the count they were taken from,
  // and the original's copies are older counts, bounded by the words held and reserved.
  logic [6:0] done_copy [3];
  logic [6:0] mutant_copy [3];
  logic [7:0] grant_window [3];

  assign done_copy[0]    = binary(u_return_buffer.u_sync_read_pointer.stage1[13:7]);
  assign done_copy[1]    = binary(u_return_buffer.u_sync_read_pointer.stage2[13:7]);
  assign done_copy[2]    = u_return_buffer.read_binary[1];
  assign mutant_copy[0]  = binary(mutant_first);
  assign mutant_copy[1]  = binary(mutant_second);
  assign mutant_copy[2]  = mutant_binary;
  assign grant_window[0] = 8'(granted[0]);
  assign grant_window[1] = 8'(granted[0]) + 8'(granted[1]);
  assign grant_window[2] = 8'(granted[0]) + 8'(granted[1]) + 8'(granted[2]);

  always_comb begin
    if (rd_reset_edges != 2'd0) begin
      assert (mutant_done == done_pointer[1] + ahead(done_pointer[1]));
      assert (mutant_gray == (mutant_done ^ (mutant_done >> 1)));
      assert (u_return_buffer.read_gray[1] == (done_pointer[1] ^ (done_pointer[1] >> 1)));
    end
    if (running)
      assert (8'(7'(write_pointer[1] - done_pointer[1])) + 8'(reserved) <= 8'(CHROMA_WORDS));
    if (rst_n && stopped)
      assert (done_pointer[1] == 7'd0);
    if (!rst_n && wr_low_edges != 2'd0)
      assert (reserved == 7'd0);
    for (int k = 0; k < 3; k++) begin
      if (wr_reset_edges != 2'd0)
        assert (mutant_copy[k] == done_copy[k] + ahead(done_copy[k]));
      if (!rst_n && wr_low_edges != 2'd0)
        assert (done_copy[k] == 7'd0);
      if (rst_n && fresh)
        assert (done_copy[k] == 7'd0);
      if (rst_n && (!stopped || 32'(stop_edges) <= k))
        assert (8'(7'(write_pointer[1] - done_copy[k])) + 8'(reserved) <= 8'(CHROMA_WORDS) + grant_window[k]);
      if (rst_n && stopped && 32'(stop_edges) > k)
        assert (done_copy[k] == 7'd0);
      if (32'(wr_reset_edges) > k)
        assert (granted[k] <= 2'd2);
    end
  end

endmodule
