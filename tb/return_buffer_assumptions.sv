`timescale 1ns/1ps

// Conditions that the return buffer's mutant proof assumes at the unit's ports, counted and
// named as in that proof. The sign-off's bench may not reach inside the design, so this file
// is not listed in design.json and its own script compiles it with the bench. Each violation
// counts as an error of the bench.
module return_buffer_assumptions #(
  parameter int HELD_MAX     = 63,
  parameter int CHROMA_WORDS = 36
) (
  input logic       wr_clk,
  input logic       wr_rst_n,
  input logic       wr_clear,
  input logic       wr_valid,
  input logic       wr_plane,
  input logic       rd_clk,
  input logic       rd_rst_n,
  input logic       rd_clear,
  input logic       luma_beat_valid,
  input logic       luma_beat_ready,
  input logic       chroma_beat_valid,
  input logic       chroma_beat_ready,
  input logic       chroma_granted,        // the walker's chroma credit takes a burst
  input logic [1:0] chroma_burst,          // beats of that burst
  input logic       chroma_active,         // the walker's chroma credit is in use
  input logic [6:0] chroma_inflight        // the walker's own count of those beats
);

  // LIMITS
  // +return_buffer_held_max=N and +return_buffer_chroma_words=N check against other limits,
  // and +return_buffer_report prints the largest values reached.
  int held_max     = HELD_MAX;
  int chroma_words = CHROMA_WORDS;

  initial begin
    void'($value$plusargs("return_buffer_held_max=%d", held_max));
    void'($value$plusargs("return_buffer_chroma_words=%d", chroma_words));
  end

  // VIOLATIONS
  localparam int CONDITIONS = 12;

  localparam string NAME [CONDITIONS] = '{
    "queue reset on one side alone",
    "write or grant before both sides have left reset and settled",
    "write side cleared while the read side runs",
    "read side resumed before the flush had crossed",
    "write after the flush while the read side is clear",
    "words held after a write",
    "chroma burst over two beats",
    "chroma grant after the flush or after the stop",
    "chroma write with no word reserved",
    "chroma words held and reserved",
    "write side cleared or read side resumed early after a stop",
    "chroma words reserved differ from the walker's credit"
  };

  int count [CONDITIONS] = '{default: 0};

  task automatic violated(int condition, string detail);
    count[condition]++;
    if (count[condition] <= 3)
      munia_pfe_tb.fail($sformatf("return buffer assumption, %s: %s", NAME[condition], detail));
    else
      munia_pfe_tb.errors++;
  endtask

  // RESETS
  // The proof takes one reset for both sides. Both synchronizers assert from the same raw reset,
  // but each side leaves on its own clock, and a side whose clock is held off (the core clock in
  // power-on reset) is reset only by its first edges. The proof's reset therefore ends once both
  // sides are out and each clock has seen three edges since, which clears the pointer
  // synchronizers of anything sampled before the other side was reset. No write or grant may
  // come while one side is out before that.
  logic armed = 1'b0;                  // both sides seen in reset
  logic out;                           // both sides out of reset
  logic rst_n;                         // the proof's reset, released
  int   wr_out_edges = 0;
  int   rd_out_edges = 0;

  assign out   = wr_rst_n & rd_rst_n;
  assign rst_n = out && wr_out_edges >= 3 && rd_out_edges >= 3;

  always @(negedge wr_rst_n or negedge rd_rst_n) begin
    #0;
    if (armed && (wr_rst_n || rd_rst_n))
      violated(0, $sformatf("write side %0d, read side %0d", wr_rst_n, rd_rst_n));
  end

  always @(posedge wr_clk)
    if (!out)
      wr_out_edges <= 0;
    else if (wr_out_edges < 3)
      wr_out_edges <= wr_out_edges + 1;

  always @(posedge rd_clk)
    if (!out)
      rd_out_edges <= 0;
    else if (rd_out_edges < 3)
      rd_out_edges <= rd_out_edges + 1;

  // PROOF STATE
  logic       stopped = 1'b0;
  logic       flushed = 1'b0;
  logic       fresh = 1'b1;            // no write since the last reset
  logic [1:0] flush_edges = 2'd0;
  logic [1:0] stop_edges = 2'd0;
  logic [6:0] written [2];
  logic [6:0] taken [2];
  logic [6:0] held [2];
  logic [6:0] reserved;
  logic [1:0] grant;
  logic       running;

  assign held[0] = written[0] - taken[0];
  assign held[1] = written[1] - taken[1];
  assign grant   = (chroma_granted && chroma_active) ? chroma_burst : 2'd0;
  assign running = rst_n && !(rd_clear && stopped);

  always @(posedge rd_clk) begin
    stopped <= rd_clear;
    if (!flushed)
      flush_edges <= 2'd0;
    else if (flush_edges != 2'd3)
      flush_edges <= flush_edges + 2'd1;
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

  always @(posedge wr_clk) begin
    if (wr_clear)
      flushed <= 1'b1;
    else if (wr_valid)
      flushed <= 1'b0;
    fresh <= !rst_n || (fresh && !wr_valid);
    if (!stopped)
      stop_edges <= 2'd0;
    else if (stop_edges != 2'd3)
      stop_edges <= stop_edges + 2'd1;
    for (int p = 0; p < 2; p++)
      if (!rst_n || wr_clear)
        written[p] <= 7'd0;
      else if (wr_valid && wr_plane == 1'(p))
        written[p] <= written[p] + 7'd1;
    if (!rst_n || wr_clear)
      reserved <= 7'd0;
    else
      reserved <= reserved + 7'(grant) - 7'(wr_valid && wr_plane);
  end

  // CHECKS
  // Every value here changes only on an edge of one of the two clocks, so the values just
  // before each edge cover every interval.
  int most_held [2] = '{0, 0};
  int most_chroma = 0;

  always @(posedge wr_clk or posedge rd_clk) begin
    if (!wr_rst_n && !rd_rst_n)
      armed <= 1'b1;
    if (armed) begin
      if ((wr_rst_n || rd_rst_n) && !rst_n && (wr_valid || grant != 2'd0))
        violated(1, $sformatf("write side %0d, read side %0d, write %0d, grant %0d", wr_rst_n, rd_rst_n, wr_valid,
                              grant));

      // clear sequence
      if (!rd_clear && wr_clear)
        violated(2, "");
      if (stopped && !rd_clear && !(flushed && flush_edges == 2'd3))
        violated(3, $sformatf("flushed %0d, %0d read edges since", flushed, flush_edges));
      if (rd_clear && flushed && wr_valid)
        violated(4, "");

      // words held
      if (running && wr_valid) begin
        if (int'(held[wr_plane]) + 1 > held_max)
          violated(5, $sformatf("%s %0d, limit %0d", wr_plane ? string'("chroma") : string'("luma"),
                                held[wr_plane] + 7'd1, held_max));
        if (int'(held[wr_plane]) + 1 > most_held[wr_plane])
          most_held[wr_plane] = int'(held[wr_plane]) + 1;
      end

      // chroma reservations
      if (grant > 2'd2)
        violated(6, $sformatf("%0d beats", grant));
      if (((flushed && rd_clear) || stop_edges == 2'd3) && grant != 2'd0)
        violated(7, $sformatf("flushed %0d, %0d write edges after the stop", flushed, stop_edges));
      if (rst_n && wr_valid && wr_plane && reserved == 7'd0)
        violated(8, "");
      if (running) begin
        if (int'(held[1]) + int'(reserved) > chroma_words)
          violated(9, $sformatf("%0d held and %0d reserved, limit %0d", held[1], reserved, chroma_words));
        if (int'(held[1]) + int'(reserved) > most_chroma)
          most_chroma = int'(held[1]) + int'(reserved);
      end
      if (((rst_n && wr_clear && !fresh) || (stopped && !rd_clear)) && stop_edges != 2'd3)
        violated(10, $sformatf("cleared %0d, resumed %0d, %0d write edges after the stop", wr_clear,
                               stopped && !rd_clear, stop_edges));
      if (rd_clear && !stopped && stop_edges != 2'd0)
        violated(10, $sformatf("cleared again %0d write edges after the last stop", stop_edges));

      // the proof's reservation is the walker's credit
      if (rst_n && chroma_active && reserved != chroma_inflight)
        violated(11, $sformatf("%0d reserved, the walker counts %0d", reserved, chroma_inflight));
    end
  end

  final
    if ($test$plusargs("return_buffer_report")) begin
      $display("return buffer: most words held after a write, luma %0d and chroma %0d (limit %0d)",
               most_held[0], most_held[1], held_max);
      $display("return buffer: most chroma words held and reserved %0d (limit %0d)", most_chroma, chroma_words);
      for (int k = 0; k < CONDITIONS; k++)
        if (count[k] != 0)
          $display("return buffer: %0d times %s", count[k], NAME[k]);
    end

endmodule

bind pfe_return_buffer return_buffer_assumptions u_assumptions (
  .wr_clk            (wr_clk),
  .wr_rst_n          (wr_rst_n),
  .wr_clear          (wr_clear),
  .wr_valid          (wr_valid),
  .wr_plane          (wr_plane),
  .rd_clk            (rd_clk),
  .rd_rst_n          (rd_rst_n),
  .rd_clear          (rd_clear),
  .luma_beat_valid   (luma_beat_valid),
  .luma_beat_ready   (luma_beat_ready),
  .chroma_beat_valid (chroma_beat_valid),
  .chroma_beat_ready (chroma_beat_ready),
  .chroma_granted    (u_walker.u_chroma.payload_granted),
  .chroma_burst      (u_walker.u_chroma.tile_beats_q),
  .chroma_active     (!u_walker.u_chroma.clear),
  .chroma_inflight   (u_walker.u_chroma.inflight)
);
