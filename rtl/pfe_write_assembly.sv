// Write assembly of one plane, placing samples at their output positions and draining whole words.
module pfe_write_assembly #(
  parameter bit CHROMA = 1'b0,
  parameter int LANES  = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                frame_run,
  input  logic [1:0]          cfg_rot,
  input  logic                cfg_flip_h,
  input  logic                cfg_flip_v,
  input  logic                stop_writes,

  // SAMPLES
  input  logic                sample_valid,
  output logic                sample_ready,
  input  logic [LANES*10-1:0] sample_data,
  input  logic [5:0]          sample_index,
  input  logic                sample_tile_last,
  input  logic                sample_strip_last,

  // STRIP HANDOVER
  input  logic [9:0]          strips_read_both,
  output logic [9:0]          strips_written,

  // BANK WRITE PORT
  output logic                write_valid,
  output logic [2:0]          write_bank,
  output logic [7:0]          write_address,
  output logic [239:0]        write_data,
  input  logic                write_grant
);

  localparam int SIDE          = CHROMA ? 4 : 8;          // lines per strip, elements per segment line
  localparam int ELEMENTS      = CHROMA ? LANES / 2 : LANES;
  localparam int ELEMENT_BITS  = CHROMA ? 20 : 10;         // a chroma element is one Cb/Cr pair
  localparam int CYCLES        = SIDE * SIDE / ELEMENTS;
  localparam int CYCLE_BITS    = $clog2(CYCLES);
  localparam int LANE_BITS     = $clog2(LANES);
  localparam int LINE_BITS     = $clog2(SIDE);
  localparam int HALF_WORDS    = CHROMA ? 384 : 768;
  localparam int LINE_PITCH    = 96;

  // LINE REGISTERS
  logic [79:0] segment [SIDE][4];

  // FILL STATE
  logic [1:0] fill_position;       // place of the incoming tile in its word
  logic       fill_alternate;      // word position 0 is segment 3 instead of 0
  logic [1:0] fill_segment;
  logic [3:0] segment_full;
  logic [3:0] segment_strip_last;
  logic       accept;
  logic       word_filled;

  assign fill_segment = fill_position != 2'd0 ? fill_position : {fill_alternate, fill_alternate};
  assign sample_ready = frame_run && !stop_writes && !segment_full[fill_segment];
  assign accept = sample_valid && sample_ready;
  assign word_filled = sample_strip_last || fill_position == 2'd2;

  // SAMPLE PLACEMENT
  // Every slot (line, position) of a segment has one source sample per orientation. The
  // slot takes it from the lane that carries it, in the cycle that carries it.
  logic [CYCLE_BITS-1:0]   sample_cycle;
  logic [ELEMENT_BITS-1:0] element [ELEMENTS];
  logic                    slot_write [SIDE][SIDE];
  logic [ELEMENT_BITS-1:0] slot_value [SIDE][SIDE];

  assign sample_cycle = CYCLE_BITS'(sample_index >> LANE_BITS);

  always_comb begin
    for (int lane = 0; lane < ELEMENTS; lane++) begin
      element[lane] = sample_data[lane*ELEMENT_BITS +: ELEMENT_BITS];
    end
  end

  always_comb begin
    int column_out;
    int row_out;
    int row;
    int column;
    int index;
    for (int line = 0; line < SIDE; line++) begin
      for (int position = 0; position < SIDE; position++) begin
        column_out = cfg_flip_h ? SIDE - 1 - position : position;
        row_out = cfg_flip_v ? SIDE - 1 - line : line;
        case (cfg_rot)
          2'd0: begin
            row = row_out;
            column = column_out;
          end
          2'd1: begin
            row = SIDE - 1 - column_out;
            column = row_out;
          end
          2'd2: begin
            row = SIDE - 1 - row_out;
            column = SIDE - 1 - column_out;
          end
          default: begin
            row = column_out;
            column = SIDE - 1 - row_out;
          end
        endcase
        index = row * SIDE + column;
        slot_write[line][position] = accept && sample_cycle == CYCLE_BITS'(index / ELEMENTS);
        slot_value[line][position] = element[index % ELEMENTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < SIDE; line++) begin
      for (int position = 0; position < SIDE; position++) begin
        for (int part = 0; part < 4; part++) begin
          if (slot_write[line][position] && fill_segment == 2'(part)) begin
            segment[line][part][position*ELEMENT_BITS +: ELEMENT_BITS] <= slot_value[line][position];
          end
        end
      end
    end
  end

  // DRAIN STATE
  logic                 drain_active;
  logic                 drain_alternate;
  logic [LINE_BITS-1:0] drain_line;
  logic [6:0]           drain_word;
  logic [1:0]           drain_segments;      // held through the drain of a word
  logic                 drain_strip_last;
  logic                 write_allowed;
  logic [1:0]           first_segment;
  logic                 word_complete;
  logic [1:0]           word_segments;
  logic                 word_strip_last;
  logic                 line_done;
  logic                 word_done;

  assign first_segment = {drain_alternate, drain_alternate};

  always_comb begin
    word_complete = 1'b0;
    word_segments = 2'd3;
    word_strip_last = segment_strip_last[2];
    if (segment_full[first_segment]) begin
      if (segment_strip_last[first_segment]) begin
        word_complete = 1'b1;
        word_segments = 2'd1;
        word_strip_last = 1'b1;
      end else if (segment_full[1]) begin
        if (segment_strip_last[1]) begin
          word_complete = 1'b1;
          word_segments = 2'd2;
          word_strip_last = 1'b1;
        end else begin
          word_complete = segment_full[2];
        end
      end
    end
  end

  // Line 0 of a word goes out in the cycle that the word completes, so that the drain ends
  // before the tile after next needs segment 1 at 8 lanes.
  assign write_valid = frame_run && (drain_active || (word_complete && write_allowed));
  assign line_done = write_valid && write_grant;
  assign word_done = line_done && drain_line == LINE_BITS'(SIDE - 1);

  always_ff @(posedge clk) begin
    if (!drain_active) begin
      drain_segments <= word_segments;
      drain_strip_last <= word_strip_last;
    end
  end

  // FILL AND DRAIN FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      fill_position <= 2'd0;
      fill_alternate <= 1'b0;
      segment_full <= 4'd0;
      segment_strip_last <= 4'd0;
    end else begin
      if (accept && sample_tile_last) begin
        fill_position <= word_filled ? 2'd0 : fill_position + 2'd1;
        if (word_filled) begin
          fill_alternate <= !fill_alternate;
        end
      end

      for (int part = 0; part < 4; part++) begin
        if (accept && sample_tile_last && fill_segment == 2'(part)) begin
          segment_full[part] <= 1'b1;
          segment_strip_last[part] <= sample_strip_last;
        end else if (word_done && (2'(part) == first_segment
                                   || (part == 1 && drain_segments >= 2'd2)
                                   || (part == 2 && drain_segments == 2'd3))) begin
          segment_full[part] <= 1'b0;
          segment_strip_last[part] <= 1'b0;
        end
      end
    end
  end

  // DRAIN COUNTERS
  logic [LINE_BITS-1:0] next_line;
  logic [6:0]           next_word;
  logic [9:0]           next_strip;

  always_comb begin
    next_line = drain_line;
    next_word = drain_word;
    next_strip = strips_written;
    if (line_done) begin
      next_line = drain_line + 1'b1;
      if (word_done) begin
        if (drain_strip_last) begin
          next_word = 7'd0;
          next_strip = strips_written + 10'd1;
        end else begin
          next_word = drain_word + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      drain_active <= 1'b0;
      drain_alternate <= 1'b0;
      drain_line <= '0;
      drain_word <= 7'd0;
      strips_written <= 10'd0;
      write_allowed <= 1'b0;
    end else begin
      if (line_done) begin
        drain_active <= !word_done;
      end
      if (word_done) begin
        drain_alternate <= !drain_alternate;
      end
      drain_line <= next_line;
      drain_word <= next_word;
      strips_written <= next_strip;
      // Strip k+2 may be written once both readers have left strip k
      write_allowed <= {1'b0, next_strip} < {1'b0, strips_read_both} + 11'd2;
    end
  end

  // WORD ADDRESS
  // Line j of a strip starts at word 96j of its half, word a lies in bank a/256 at row a mod 256.
  logic [10:0] next_linear;

  assign next_linear = (next_strip[0] ? 11'(HALF_WORDS) : 11'd0)
                     + 11'(LINE_PITCH) * {7'd0, 4'(next_line)}
                     + {4'd0, next_word};

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      write_bank <= 3'd0;
      write_address <= 8'd0;
    end else begin
      write_bank <= next_linear[10:8];
      write_address <= next_linear[7:0];
    end
  end

  // WORD DATA
  logic [79:0] drain_first;

  assign drain_first = drain_alternate ? segment[drain_line][3] : segment[drain_line][0];
  assign write_data = {segment[drain_line][2], segment[drain_line][1], drain_first};

endmodule
