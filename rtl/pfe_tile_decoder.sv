// Tile decoder of one plane, turning descriptors and payload beats into samples in tile order.
module pfe_tile_decoder #(
  parameter int LANES  = 4,
  parameter bit CHROMA = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frame_run,

  // DESCRIPTORS
  input  logic                 desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0]          desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 desc_ready,

  // PAYLOAD BEATS
  input  logic                 beat_valid,
  input  logic [255:0]         beat_data,
  output logic                 beat_ready,

  // SAMPLES
  output logic                 sample_valid,
  input  logic                 sample_ready,
  output logic [LANES*10-1:0]  sample_data,      // lane i at [10i+9:10i]
  output logic [5:0]           sample_index,     // first sample of the cycle in the tile
  output logic                 sample_tile_last,
  output logic                 sample_strip_last
);

  localparam int SAMPLES    = CHROMA ? 32 : 64;
  localparam int CYCLES     = SAMPLES / LANES;
  localparam int CYCLE_BITS = $clog2(CYCLES);
  localparam int CHUNK      = LANES * 10;
  localparam int COARSE     = CHUNK + 7;   // bits kept by the byte-step select
  localparam int FINE_BITS  = $clog2(COARSE);

  // DESCRIPTOR FIELDS
  // Bit 29 (frame_last) is not needed here, because the line reader counts strips itself.
  logic [1:0] desc_kind;
  logic [3:0] desc_width;
  logic [1:0] desc_beats;
  logic       desc_solid;
  logic       desc_raw;
  logic [3:0] desc_sample_width;

  assign desc_kind = desc_data[1:0];
  assign desc_width = desc_data[5:2];
  assign desc_beats = desc_data[27:26];
  assign desc_raw = desc_kind == 2'd2;
  assign desc_solid = desc_beats == 2'd0 || (desc_kind != 2'd1 && !desc_raw);
  assign desc_sample_width = desc_raw ? 4'd10 : desc_width;

  logic [6:0] desc_step;

  assign desc_step = 7'(LANES) * {3'b000, desc_sample_width};

  // CURRENT TILE
  logic                  tile_valid;
  logic                  tile_solid;
  logic                  tile_raw;
  logic [3:0]            tile_width;
  logic [6:0]            tile_step;        // LANES * width, the bits taken per cycle
  logic [9:0]            tile_base0;
  logic [9:0]            tile_base1;
  logic                  tile_strip_last;
  logic [CYCLE_BITS-1:0] tile_cycle;
  logic [7:0]            bit_offset;       // first bit of the cycle in the lower window beat
  logic [8:0]            span_end;         // bit_offset + tile_step

  // PAYLOAD WINDOW
  // Three beats are kept: the two that a cycle may span and the first beat of the next tile,
  // so that beat_ready can come from a register.
  logic [255:0] beat_word [3];
  logic [1:0]   beat_count;
  logic [1:0]   beat_read_pointer;       // slot of the lower window beat
  logic [1:0]   beat_write_pointer;
  logic [511:0] window;

  // PIPELINE STAGES
  logic                  extract_valid;
  logic [COARSE-1:0]     extract_bits;
  logic [2:0]            extract_fine;
  logic                  extract_raw;
  logic                  extract_solid;
  logic [3:0]            extract_width;
  logic [9:0]            extract_base0;
  logic [9:0]            extract_base1;
  logic [CYCLE_BITS-1:0] extract_cycle;
  logic                  extract_tile_last;
  logic                  extract_strip_last;

  logic                  chunk_valid;
  logic [CHUNK-1:0]      chunk;
  logic                  chunk_raw;
  logic [10:1]           chunk_width_select;
  logic [9:0]            chunk_mask;
  logic [9:0]            chunk_base0;
  logic [9:0]            chunk_base1;
  logic [CYCLE_BITS-1:0] chunk_cycle;
  logic                  chunk_tile_last;
  logic                  chunk_strip_last;

  logic                  sample_advance;
  logic                  chunk_advance;
  logic                  extract_advance;

  // OFFSET LOOP
  // The end of the cycle's span is kept in a register beside the offset, so the load and
  // pop decisions start from flops and only the loop itself carries the adder.
  logic       span_crosses;     // the cycle needs bits of the upper window beat
  logic       span_exhausts;    // the lower window beat is used up after the cycle
  logic       cycle_last;
  logic       data_present;
  logic       issue;
  logic [1:0] pop_count;
  logic       push;
  logic       load_tile;

  assign span_crosses = span_end[8] && span_end[7:0] != 8'd0;
  assign span_exhausts = span_end[8];
  assign cycle_last = tile_cycle == CYCLE_BITS'(CYCLES - 1);

  assign data_present = tile_solid || (beat_count != 2'd0 && (!span_crosses || beat_count >= 2'd2));

  assign sample_advance = !sample_valid || sample_ready;
  assign chunk_advance = !chunk_valid || sample_advance;
  assign extract_advance = !extract_valid || chunk_advance;
  assign issue = tile_valid && data_present && extract_advance;

  // A tile's last cycle drops every beat that it touched, so the next tile starts on a fresh
  // beat. Any other cycle drops the lower window beat once it is used up.
  logic pop_first;
  logic pop_second;

  assign pop_first = issue && !tile_solid && (cycle_last || span_exhausts);
  assign pop_second = issue && !tile_solid && cycle_last && span_crosses;
  assign pop_count = {1'b0, pop_first} + {1'b0, pop_second};

  assign beat_ready = frame_run && beat_count != 2'd3;
  assign push = beat_valid && beat_ready;

  assign desc_ready = frame_run && (!tile_valid || (issue && cycle_last));
  assign load_tile = desc_valid && desc_ready;

  // TILE STATE
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      tile_valid <= 1'b0;
      tile_cycle <= '0;
      bit_offset <= 8'd0;
      span_end <= 9'd0;
    end else begin
      if (load_tile) begin
        tile_valid <= 1'b1;
      end else if (issue && cycle_last) begin
        tile_valid <= 1'b0;
      end

      if (issue) begin
        if (cycle_last) begin
          tile_cycle <= '0;
          bit_offset <= 8'd0;
        end else begin
          tile_cycle <= tile_cycle + 1'b1;
          bit_offset <= span_end[7:0];
        end
      end

      if (load_tile) begin
        span_end <= {2'b00, desc_step};
      end else if (issue && !cycle_last) begin
        span_end <= {1'b0, span_end[7:0]} + {2'b00, tile_step};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_tile) begin
      tile_solid <= desc_solid;
      tile_raw <= desc_raw;
      tile_width <= desc_sample_width;
      tile_step <= desc_step;
      tile_base0 <= desc_data[15:6];
      tile_base1 <= desc_data[25:16];
      tile_strip_last <= desc_data[28];
    end
  end

  // BEAT QUEUE
  // The beats stay in their slots and only the pointers move, so a pop reaches no data flop.
  logic [2:0] read_sum;
  logic [1:0] beat_upper_pointer;

  assign read_sum = {1'b0, beat_read_pointer} + {1'b0, pop_count};
  assign beat_upper_pointer = beat_read_pointer == 2'd2 ? 2'd0 : beat_read_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      beat_count <= 2'd0;
      beat_read_pointer <= 2'd0;
      beat_write_pointer <= 2'd0;
    end else begin
      beat_count <= beat_count - pop_count + {1'b0, push};
      beat_read_pointer <= read_sum >= 3'd3 ? 2'(read_sum - 3'd3) : read_sum[1:0];
      if (push) begin
        beat_write_pointer <= beat_write_pointer == 2'd2 ? 2'd0 : beat_write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      beat_word[beat_write_pointer] <= beat_data;
    end
  end

  assign window = {beat_word[beat_upper_pointer], beat_word[beat_read_pointer]};

  // EXTRACT THE CYCLE'S BITS
  // The select is split over two stages: whole bytes in the issue cycle, the last three
  // bits in the next.
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      extract_valid <= 1'b0;
    end else if (extract_advance) begin
      extract_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (extract_advance && issue) begin
      extract_bits <= window[{1'b0, bit_offset[7:3], 3'b000} +: COARSE];
      extract_fine <= bit_offset[2:0];
      extract_raw <= tile_raw;
      extract_solid <= tile_solid;
      extract_width <= tile_width;
      extract_base0 <= tile_base0;
      extract_base1 <= tile_base1;
      extract_cycle <= tile_cycle;
      extract_tile_last <= cycle_last;
      extract_strip_last <= tile_strip_last && cycle_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      chunk_valid <= 1'b0;
    end else if (chunk_advance) begin
      chunk_valid <= extract_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_advance && extract_valid) begin
      chunk <= extract_bits[FINE_BITS'(extract_fine) +: CHUNK];
      chunk_raw <= extract_raw;
      for (int width = 1; width <= 10; width++) begin
        chunk_width_select[width] <= extract_width == 4'(width);
      end
      chunk_mask <= extract_solid ? 10'd0 : 10'((11'd1 << extract_width) - 11'd1);
      chunk_base0 <= extract_base0;
      chunk_base1 <= extract_base1;
      chunk_cycle <= extract_cycle;
      chunk_tile_last <= extract_tile_last;
      chunk_strip_last <= extract_strip_last;
    end
  end

  // LANE FIELDS AND SATURATING ADD
  logic [CHUNK+9:0] chunk_padded;
  logic [9:0]       lane_field [LANES];
  logic [9:0]       lane_base [LANES];
  logic [10:0]      lane_sum [LANES];
  logic [9:0]       lane_value [LANES];

  assign chunk_padded = {10'd0, chunk};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_field[lane] = 10'd0;
      for (int width = 1; width <= 10; width++) begin
        lane_field[lane] = lane_field[lane] | (chunk_padded[lane*width +: 10] & {10{chunk_width_select[width]}});
      end
      // Chroma lanes alternate Cb and Cr because LANES is even
      lane_base[lane] = (CHROMA && lane % 2 == 1) ? chunk_base1 : chunk_base0;
      lane_sum[lane] = {1'b0, lane_base[lane]} + {1'b0, lane_field[lane] & chunk_mask};
      if (chunk_raw) begin
        lane_value[lane] = lane_field[lane];
      end else if (lane_sum[lane][10]) begin
        lane_value[lane] = 10'h3FF;
      end else begin
        lane_value[lane] = lane_sum[lane][9:0];
      end
    end
  end

  // SAMPLE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      sample_valid <= 1'b0;
    end else if (sample_advance) begin
      sample_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_advance && chunk_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sample_data[lane*10 +: 10] <= lane_value[lane];
      end
      sample_index <= 6'(chunk_cycle * LANES);
      sample_tile_last <= chunk_tile_last;
      sample_strip_last <= chunk_strip_last;
    end
  end

endmodule
