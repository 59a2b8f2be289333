// Chroma upsampler, joining luma and chroma words into pairs of 4:4:4 pixels.
module pfe_upsampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_run,

  // LUMA WORDS
  input  logic         luma_word_valid,
  input  logic [239:0] luma_word_data,
  input  logic [1:0]   luma_word_segments,
  input  logic         luma_word_line_last,
  input  logic         luma_word_frame_last,
  output logic         luma_word_ready,

  // CHROMA WORDS
  input  logic         chroma_word_valid,
  input  logic [239:0] chroma_word_data,
  output logic         chroma_word_ready,

  // PAIRS
  output logic         pair_valid,
  output logic [59:0]  pair_data,           // [29:0] earlier pixel, Y [29:20], Cb [19:10], Cr [9:0]
  output logic         pair_sof,
  output logic         pair_eol,
  output logic         pair_eof,
  input  logic         pair_ready,
  output logic         idle
);

  // CURRENT WORDS
  logic         word_valid;
  logic [239:0] luma_word;
  logic [239:0] chroma_word;
  logic [3:0]   last_pair;           // 4 pairs per segment
  logic         word_line_last;
  logic         word_frame_last;
  logic [3:0]   pair_index;
  logic         first_pending;       // no pair of the frame sent yet

  logic         pair_advance;
  logic         produce;
  logic         word_end;
  logic         take_words;

  assign pair_advance = !pair_valid || pair_ready;
  assign produce = word_valid && pair_advance;
  assign word_end = pair_index == last_pair;
  assign take_words = (!word_valid || (produce && word_end)) && luma_word_valid && chroma_word_valid;
  assign luma_word_ready = take_words;
  assign chroma_word_ready = take_words;

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      word_valid <= 1'b0;
      pair_index <= 4'd0;
    end else begin
      if (take_words) begin
        word_valid <= 1'b1;
      end else if (produce && word_end) begin
        word_valid <= 1'b0;
      end
      if (produce) begin
        pair_index <= word_end ? 4'd0 : pair_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_words) begin
      luma_word <= luma_word_data;
      chroma_word <= chroma_word_data;
      last_pair <= {luma_word_segments, 2'b11} - 4'd4;
      word_line_last <= luma_word_line_last;
      word_frame_last <= luma_word_frame_last;
    end
  end

  // PAIR SELECT
  // Pair p takes luma samples 2p and 2p+1 and chroma pair p, which covers both of them
  logic [9:0] luma_early;
  logic [9:0] luma_late;
  logic [9:0] cb;
  logic [9:0] cr;

  assign luma_early = luma_word[pair_index*20 +: 10];
  assign luma_late = luma_word[pair_index*20+10 +: 10];
  assign cb = chroma_word[pair_index*20 +: 10];
  assign cr = chroma_word[pair_index*20+10 +: 10];

  // PAIR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      pair_valid <= 1'b0;
      first_pending <= 1'b1;
    end else if (pair_advance) begin
      pair_valid <= produce;
      if (produce) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      pair_data <= {luma_late, cb, cr, luma_early, cb, cr};
      pair_sof <= first_pending;
      pair_eol <= word_end && word_line_last;
      pair_eof <= word_end && word_frame_last;
    end
  end

  assign idle = !word_valid && !pair_valid;

endmodule
