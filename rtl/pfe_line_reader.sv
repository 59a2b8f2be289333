// Line reader of one plane, reading the words of each output line from the banks in order.
module pfe_line_reader #(
  parameter bit CHROMA = 1'b0,
  parameter int BANKS  = CHROMA ? 3 : 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_run,
  input  logic [8:0]            cfg_line_tiles,
  input  logic [9:0]            cfg_strips,

  // STRIP HANDOVER
  input  logic [9:0]            strips_written_both,
  output logic [9:0]            strips_read,
  output logic                  read_waiting,      // idle before a strip that is not complete

  // BANK READ PORT
  output logic                  read_valid,
  output logic [2:0]            read_bank,
  output logic [7:0]            read_address,
  input  logic [BANKS-1:0][255:0] bank_data,

  // WORDS
  output logic                  word_valid,
  output logic [239:0]          word_data,
  output logic [1:0]            word_segments,
  output logic                  word_line_last,
  output logic                  word_frame_last,
  input  logic                  word_ready
);

  localparam int HALF_WORDS = CHROMA ? 384 : 768;
  localparam int LINE_PITCH = 96;

  // READ POSITION
  logic       read_active;
  logic [2:0] read_line;          // output line of the strip
  logic [8:0] read_tile;          // first tile of the word
  logic [6:0] read_word;
  logic [1:0] credits;            // words in flight and in the queue
  logic       strip_start;
  logic [8:0] tiles_left;
  logic       line_last;
  logic [1:0] segments;
  logic       frame_last;
  logic       strip_complete;

  assign tiles_left = cfg_line_tiles - read_tile;
  assign line_last = tiles_left <= 9'd3;
  assign segments = line_last ? tiles_left[1:0] : 2'd3;
  assign frame_last = line_last && read_line == 3'd7 && strips_read == cfg_strips - 10'd1;
  assign strip_complete = strips_read < strips_written_both;

  assign read_valid = read_active && credits != 2'd2;
  assign strip_start = !read_active && frame_run && strips_read != cfg_strips && strip_complete;
  assign read_waiting = !read_active && strips_read != cfg_strips && !strip_complete && credits == 2'd0;

  logic [2:0] next_line;
  logic [8:0] next_tile;
  logic [6:0] next_word;
  logic [9:0] next_strip;

  always_comb begin
    next_line = read_line;
    next_tile = read_tile;
    next_word = read_word;
    next_strip = strips_read;
    if (read_valid) begin
      if (line_last) begin
        next_line = read_line + 3'd1;
        next_tile = 9'd0;
        next_word = 7'd0;
        if (read_line == 3'd7) begin
          next_strip = strips_read + 10'd1;
        end
      end else begin
        next_tile = read_tile + 9'd3;
        next_word = read_word + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      read_active <= 1'b0;
      read_line <= 3'd0;
      read_tile <= 9'd0;
      read_word <= 7'd0;
      strips_read <= 10'd0;
    end else begin
      if (strip_start) begin
        read_active <= 1'b1;
      end else if (read_valid && line_last && read_line == 3'd7) begin
        read_active <= 1'b0;
      end
      read_line <= next_line;
      read_tile <= next_tile;
      read_word <= next_word;
      strips_read <= next_strip;
    end
  end

  // WORD ADDRESS
  // A chroma line serves two output lines, so it is read twice.
  logic [2:0]  next_bank_line;
  logic [10:0] next_linear;

  assign next_bank_line = CHROMA ? {1'b0, next_line[2:1]} : next_line;
  assign next_linear = (next_strip[0] ? 11'(HALF_WORDS) : 11'd0)
                     + 11'(LINE_PITCH) * {8'd0, next_bank_line}
                     + {4'd0, next_word};

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      read_bank <= 3'd0;
      read_address <= 8'd0;
    end else begin
      read_bank <= next_linear[10:8];
      read_address <= next_linear[7:0];
    end
  end

  // READ PIPELINE
  // Stage 0 is the cycle after the issue, when the bank pins hold the read. The bank returns
  // the word in stage 1, the column registers hold it in stage 2, and it enters the queue then.
  logic [2:0] stage_valid;
  logic [1:0] stage_column [3];
  logic       stage_upper [3];
  logic [1:0] stage_segments [3];
  logic       stage_line_last [3];
  logic       stage_frame_last [3];
  logic [1:0] issue_column;
  logic       issue_upper;

  assign issue_upper = !CHROMA && read_bank >= 3'd3;
  assign issue_column = issue_upper ? 2'(read_bank - 3'd3) : read_bank[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_column[0] <= issue_column;
    stage_upper[0] <= issue_upper;
    stage_segments[0] <= segments;
    stage_line_last[0] <= line_last;
    stage_frame_last[0] <= frame_last;
    for (int stage = 1; stage < 3; stage++) begin
      stage_column[stage] <= stage_column[stage-1];
      stage_upper[stage] <= stage_upper[stage-1];
      stage_segments[stage] <= stage_segments[stage-1];
      stage_line_last[stage] <= stage_line_last[stage-1];
      stage_frame_last[stage] <= stage_frame_last[stage-1];
    end
  end

  // COLUMN REGISTERS
  // Bank data is registered before any multiplexer, because the read takes 240 ps of the
  // cycle. Luma banks c and c+3 lie in different halves and are never read together, so
  // they share column register c.
  logic [2:0][239:0] column_data;

  for (genvar column = 0; column < 3; column++) begin : g_column
    if (CHROMA) begin : g_chroma
      always_ff @(posedge clk) begin
        column_data[column] <= bank_data[column][239:0];
      end
    end else begin : g_luma
      always_ff @(posedge clk) begin
        column_data[column] <= stage_upper[1] ? bank_data[column + 3][239:0] : bank_data[column][239:0];
      end
    end
  end

  // WORD QUEUE
  logic [239:0] queue_word [2];
  logic [1:0]   queue_segments [2];
  logic [1:0]   queue_line_last;
  logic [1:0]   queue_frame_last;
  logic         queue_write_pointer;
  logic         queue_read_pointer;
  logic [1:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;

  assign queue_push = stage_valid[2];
  assign queue_pop = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_word[queue_write_pointer] <= column_data[stage_column[2]];
      queue_segments[queue_write_pointer] <= stage_segments[2];
      queue_line_last[queue_write_pointer] <= stage_line_last[2];
      queue_frame_last[queue_write_pointer] <= stage_frame_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
      credits <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (queue_pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      credits <= credits + {1'b0, read_valid} - {1'b0, queue_pop};
    end
  end

  assign word_valid = queue_count != 2'd0;
  assign word_data = queue_word[queue_read_pointer];
  assign word_segments = queue_segments[queue_read_pointer];
  assign word_line_last = queue_line_last[queue_read_pointer];
  assign word_frame_last = queue_frame_last[queue_read_pointer];

endmodule
