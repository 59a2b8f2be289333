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
  logic         word_end;            // pair_index is the word's last pair
  logic         first_pending;       // no pair of the frame sent yet

  logic [1:0]   queue_count;
  logic         produce;
  logic         take_words;

  // Production depends on the queue's own count only, so that the output gate and the pixel
  // port never reach the word registers in the same cycle.
  assign produce = word_valid && queue_count != 2'd2;
  assign take_words = (!word_valid || (produce && word_end)) && luma_word_valid && chroma_word_valid;
  assign luma_word_ready = take_words;
  assign chroma_word_ready = take_words;

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      word_valid <= 1'b0;
      pair_index <= 4'd0;
      word_end <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      if (take_words) begin
        word_valid <= 1'b1;
      end else if (produce && word_end) begin
        word_valid <= 1'b0;
      end
      if (produce) begin
        pair_index <= word_end ? 4'd0 : pair_index + 4'd1;
        first_pending <= 1'b0;
      end
      // A new word starts at pair 0 and has at least 4 pairs
      if (take_words) begin
        word_end <= 1'b0;
      end else if (produce) begin
        word_end <= pair_index + 4'd1 == last_pair;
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

  // PAIR QUEUE
  logic [62:0] queue_entry [2];      // {eof, eol, sof, data}
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic        queue_pop;

  assign queue_pop = pair_valid && pair_ready;

  always_ff @(posedge clk) begin
    if (produce) begin
      queue_entry[queue_write_pointer] <= {word_end && word_frame_last,
                                           word_end && word_line_last,
                                           first_pending,
                                           luma_late, cb, cr, luma_early, cb, cr};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      queue_count <= 2'd0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, produce} - {1'b0, queue_pop};
      if (produce) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
    end
  end

  assign pair_valid = queue_count != 2'd0;
  assign {pair_eof, pair_eol, pair_sof, pair_data} = queue_entry[queue_read_pointer];

  assign idle = !word_valid && !pair_valid;

endmodule
