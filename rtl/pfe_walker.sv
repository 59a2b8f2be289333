// Tile address walker and read tracking for the luma and chroma planes.
module pfe_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_run,          // core clock level, synchronized here

  // ACTIVE CONFIGURATION, HELD WHILE FETCH_RUN IS 1
  input  logic [1:0]   rot,
  input  logic         flip_h,
  input  logic         flip_v,
  input  logic [9:0]   win_x,
  input  logic [9:0]   win_y,
  input  logic [9:0]   win_w,
  input  logic [9:0]   win_h,
  input  logic [39:5]  y_hdr_base,
  input  logic [19:5]  y_hdr_pitch,
  input  logic [39:7]  y_pay_base,
  input  logic [19:7]  y_pay_pitch,
  input  logic [39:5]  c_hdr_base,
  input  logic [19:5]  c_hdr_pitch,
  input  logic [39:6]  c_pay_base,
  input  logic [19:6]  c_pay_pitch,

  // AXI READ ADDRESS
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI READ DATA
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // DESCRIPTOR QUEUES
  output logic         luma_desc_valid,
  output logic [29:0]  luma_desc_data,
  input  logic         luma_desc_full,
  output logic         chroma_desc_valid,
  output logic [29:0]  chroma_desc_data,
  input  logic         chroma_desc_full,

  // RETURN BUFFER
  output logic         beat_valid,
  output logic         beat_plane,         // 0 luma, 1 chroma
  output logic [255:0] beat_data,
  input  logic [6:0]   luma_free,
  input  logic [6:0]   chroma_free,

  output logic         queue_clear,        // write sides of the queues
  output logic         walker_idle,
  output logic         walker_busy,        // fetching, or reads outstanding
  output logic         bad_header,         // event pulse
  output logic         axi_error           // event pulse
);

  localparam int TAG_DEPTH = 64;

  // FETCH RUN
  logic fetch_run_sync;

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_fetch_run (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fetch_run),
    .data_out (fetch_run_sync)
  );

  // SEQUENCE
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SETUP,
    WALK_RUN,
    WALK_DRAIN,
    WALK_FLUSH
  } walk_state_t;

  walk_state_t state;
  logic [5:0]  step;
  logic [6:0]  tag_count;
  logic        capture;
  logic        planes_active;
  logic        plane_clear;
  logic [2:0]  term;
  logic [3:0]  term_shift;
  logic        term_first;
  logic        save_jump;
  logic        start;
  logic        idle_q;

  assign capture = (state == WALK_IDLE) & fetch_run_sync;

  // A fab reset leaves the walker draining, so walker_idle rises only after
  // fetch_run has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_DRAIN;
      step  <= '0;
    end else begin
      case (state)
        WALK_IDLE: begin
          step <= '0;
          if (fetch_run_sync) begin
            state <= WALK_SETUP;
          end
        end
        WALK_SETUP: begin
          step <= step + 6'd1;
          if (!fetch_run_sync) begin
            step  <= '0;
            state <= WALK_DRAIN;
          end else if (step == 6'd32) begin
            state <= WALK_RUN;
          end
        end
        WALK_RUN: begin
          step <= '0;
          if (!fetch_run_sync) begin
            state <= WALK_DRAIN;
          end
        end
        WALK_DRAIN: begin
          // The fetch_run synchronizer reads 0 for two cycles after a reset,
          // so its output is trusted only from the third cycle on.
          if (step != 6'd3) begin
            step <= step + 6'd1;
          end else if (!fetch_run_sync && tag_count == 7'd0) begin
            step  <= '0;
            state <= WALK_FLUSH;
          end
        end
        default: begin
          // The queue read sides see the cleared write pointers through
          // two-flop synchronizers. Eight cycles of margin keep walker_idle
          // behind them even with a 1.8 ns core clock.
          step <= step + 6'd1;
          if (step == 6'd7) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  assign planes_active = (state == WALK_SETUP) | (state == WALK_RUN);
  assign plane_clear   = ~rst_n | ~planes_active;
  assign queue_clear   = state == WALK_FLUSH;

  // Registered, so that no decode of the state reaches the core's synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= state == WALK_IDLE;
    end
  end

  assign walker_idle   = idle_q & rst_n;

  // BUSY STATUS
  // Busy while a plane still has tiles to issue or a read is outstanding: from
  // the configuration capture until both planes have issued their last tile and
  // every burst has returned, and while an abandoned frame drains. A grant
  // counts in tag_count from the next cycle, when the plane's registered grant
  // has not yet moved it to its done state, so no request is missed. Registered
  // for the APB synchronizer.
  logic luma_walk_done;
  logic chroma_walk_done;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      case (state)
        WALK_SETUP: busy_q <= 1'b1;
        WALK_RUN:   busy_q <= ~(luma_walk_done & chroma_walk_done & (tag_count == 7'd0));
        WALK_DRAIN: busy_q <= tag_count != 7'd0;
        default:    busy_q <= 1'b0;
      endcase
    end
  end

  assign walker_busy = busy_q & rst_n;

  // CONFIGURATION CAPTURE
  // Held data from the core clock, taken once fetch_run_sync is seen.
  logic [1:0]  active_rot;
  logic        active_flip_h;
  logic        active_flip_v;
  logic [9:0]  active_win_x;
  logic [9:0]  active_win_y;
  logic [9:0]  active_win_w;
  logic [9:0]  active_win_h;
  logic [39:5] active_y_hdr_base;
  logic [19:5] active_y_hdr_pitch;
  logic [39:7] active_y_pay_base;
  logic [19:7] active_y_pay_pitch;
  logic [39:5] active_c_hdr_base;
  logic [19:5] active_c_hdr_pitch;
  logic [39:6] active_c_pay_base;
  logic [19:6] active_c_pay_pitch;

  always_ff @(posedge clk) begin
    if (capture) begin
      active_rot         <= rot;
      active_flip_h      <= flip_h;
      active_flip_v      <= flip_v;
      active_win_x       <= win_x;
      active_win_y       <= win_y;
      active_win_w       <= win_w;
      active_win_h       <= win_h;
      active_y_hdr_base  <= y_hdr_base;
      active_y_hdr_pitch <= y_hdr_pitch;
      active_y_pay_base  <= y_pay_base;
      active_y_pay_pitch <= y_pay_pitch;
      active_c_hdr_base  <= c_hdr_base;
      active_c_hdr_pitch <= c_hdr_pitch;
      active_c_pay_base  <= c_pay_base;
      active_c_pay_pitch <= c_pay_pitch;
    end
  end

  // GEOMETRY
  // Three register stages, settled before setup step 3 uses them. The first
  // tile sits at a window corner, and both walks move inwards from it.
  logic        x_major;
  logic        x_reverse;
  logic        y_reverse;
  logic [9:0]  width_minus_one;
  logic [9:0]  height_minus_one;
  logic [10:0] column_start;
  logic [10:0] row_start;
  logic [10:0] column_high;
  logic [8:0]  line_count;
  logic [9:0]  strip_count;
  logic [8:0]  beat_count;
  logic        line_reverse;
  logic        strip_reverse;

  always_ff @(posedge clk) begin
    x_major          <= ~active_rot[0];
    width_minus_one  <= active_win_w - 10'd1;
    height_minus_one <= active_win_h - 10'd1;
    case (active_rot)
      2'd0: begin
        x_reverse <= active_flip_h;
        y_reverse <= active_flip_v;
      end
      2'd1: begin
        x_reverse <= active_flip_v;
        y_reverse <= ~active_flip_h;
      end
      2'd2: begin
        x_reverse <= ~active_flip_h;
        y_reverse <= ~active_flip_v;
      end
      default: begin
        x_reverse <= ~active_flip_v;
        y_reverse <= active_flip_h;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    column_start  <= {1'b0, active_win_x} + (x_reverse ? {1'b0, width_minus_one} : 11'd0);
    row_start     <= {1'b0, active_win_y} + (y_reverse ? {1'b0, height_minus_one} : 11'd0);
    column_high   <= {1'b0, active_win_x} + {1'b0, width_minus_one};
    line_count    <= x_major ? width_minus_one[8:0] : height_minus_one[8:0];
    strip_count   <= x_major ? height_minus_one : width_minus_one;
    line_reverse  <= x_major ? x_reverse : y_reverse;
    strip_reverse <= x_major ? y_reverse : x_reverse;
  end

  always_ff @(posedge clk) begin
    beat_count <= 9'(column_high >> 3) - 9'(active_win_x >> 3);
  end

  // START ADDRESSES
  // Each walk builds two sums with its own adder, driven by these registered
  // terms: the jump between strips (steps 3 to 13, saved at 16) and the
  // first address (steps 16 to 28, ready at 32).
  localparam logic [2:0] TERM_NONE         = 3'd0;
  localparam logic [2:0] TERM_LINE_PRODUCT = 3'd1;
  localparam logic [2:0] TERM_STRIP        = 3'd2;
  localparam logic [2:0] TERM_ROW_PRODUCT  = 3'd3;
  localparam logic [2:0] TERM_BASE         = 3'd4;
  localparam logic [2:0] TERM_COLUMN       = 3'd5;
  localparam logic [2:0] TERM_CORRECTION   = 3'd6;

  logic setup;

  assign setup = state == WALK_SETUP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term       <= TERM_NONE;
      term_shift <= '0;
      term_first <= 1'b0;
      save_jump  <= 1'b0;
      start      <= 1'b0;
    end else begin
      term       <= TERM_NONE;
      term_shift <= '0;
      term_first <= 1'b0;
      if (setup && step >= 6'd3 && step <= 6'd11) begin
        term       <= TERM_LINE_PRODUCT;
        term_shift <= 4'(step - 6'd3);
        term_first <= step == 6'd3;
      end else if (setup && step == 6'd12) begin
        term <= TERM_STRIP;
      end else if (setup && step == 6'd13) begin
        term <= TERM_CORRECTION;
      end else if (setup && step >= 6'd16 && step <= 6'd26) begin
        term       <= TERM_ROW_PRODUCT;
        term_shift <= 4'(step - 6'd16);
        term_first <= step == 6'd16;
      end else if (setup && step == 6'd27) begin
        term <= TERM_BASE;
      end else if (setup && step == 6'd28) begin
        term <= TERM_COLUMN;
      end
      save_jump <= setup & (step == 6'd16);
      start     <= setup & (step == 6'd31);
    end
  end

  // PLANES
  logic        luma_header_request;
  logic [39:5] luma_header_address;
  logic [2:0]  luma_header_turn;
  logic        luma_payload_request;
  logic [39:7] luma_payload_address;
  logic [1:0]  luma_payload_beats;
  logic        luma_header_write;
  logic        luma_payload_write;
  logic        luma_bad_header;
  logic        chroma_header_request;
  logic [39:5] chroma_header_address;
  logic [2:0]  chroma_header_turn;
  logic        chroma_payload_request;
  logic [39:6] chroma_payload_address;
  logic [1:0]  chroma_payload_beats;
  logic        chroma_header_write;
  logic        chroma_payload_write;
  logic        chroma_bad_header;
  logic [3:0]  grant;
  logic [4:0]  head_tag;
  logic [255:0] response_data;

  pfe_plane_fetch #(
    .CHROMA (1'b0)
  ) u_luma (
    .clk               (clk),
    .clear             (plane_clear),
    .term              (term),
    .term_shift        (term_shift),
    .term_first        (term_first),
    .save_jump         (save_jump),
    .start             (start),
    .row               (row_start),
    .x_major           (x_major),
    .line_reverse      (line_reverse),
    .strip_reverse     (strip_reverse),
    .line_count        (line_count),
    .beat_count        (beat_count),
    .strip_count       (strip_count),
    .column            (column_start),
    .header_base       (active_y_hdr_base),
    .header_pitch      (active_y_hdr_pitch),
    .payload_base      (active_y_pay_base),
    .payload_pitch     (active_y_pay_pitch),
    .header_request    (luma_header_request),
    .header_address    (luma_header_address),
    .header_turn       (luma_header_turn),
    .header_grant      (grant[0]),
    .payload_request   (luma_payload_request),
    .payload_address   (luma_payload_address),
    .payload_beats     (luma_payload_beats),
    .payload_grant     (grant[1]),
    .header_write      (luma_header_write),
    .header_write_turn (head_tag[2:0]),
    .beat_data         (response_data),
    .payload_write     (luma_payload_write),
    .buffer_free       (luma_free),
    .desc_valid        (luma_desc_valid),
    .desc_data         (luma_desc_data),
    .desc_full         (luma_desc_full),
    .bad_header        (luma_bad_header),
    .walk_done         (luma_walk_done)
  );

  pfe_plane_fetch #(
    .CHROMA (1'b1)
  ) u_chroma (
    .clk               (clk),
    .clear             (plane_clear),
    .term              (term),
    .term_shift        (term_shift),
    .term_first        (term_first),
    .save_jump         (save_jump),
    .start             (start),
    .row               (row_start),
    .x_major           (x_major),
    .line_reverse      (line_reverse),
    .strip_reverse     (strip_reverse),
    .line_count        (line_count),
    .beat_count        (beat_count),
    .strip_count       (strip_count),
    .column            (column_start),
    .header_base       (active_c_hdr_base),
    .header_pitch      (active_c_hdr_pitch),
    .payload_base      (active_c_pay_base),
    .payload_pitch     (active_c_pay_pitch),
    .header_request    (chroma_header_request),
    .header_address    (chroma_header_address),
    .header_turn       (chroma_header_turn),
    .header_grant      (grant[2]),
    .payload_request   (chroma_payload_request),
    .payload_address   (chroma_payload_address),
    .payload_beats     (chroma_payload_beats),
    .payload_grant     (grant[3]),
    .header_write      (chroma_header_write),
    .header_write_turn (head_tag[2:0]),
    .beat_data         (response_data),
    .payload_write     (chroma_payload_write),
    .buffer_free       (chroma_free),
    .desc_valid        (chroma_desc_valid),
    .desc_data         (chroma_desc_data),
    .desc_full         (chroma_desc_full),
    .bad_header        (chroma_bad_header),
    .walk_done         (chroma_walk_done)
  );

  // READ ADDRESS ARBITER
  // Round robin over luma header, luma payload, chroma header and chroma
  // payload. A grant takes a tag entry and the free address slot.
  logic [3:0]  requests;
  logic        grant_allowed;
  logic [1:0]  arbiter_pointer;
  logic [1:0]  grant_index;
  logic        found;
  logic        skid_valid;
  logic        request_push;
  logic [39:0] request_address;
  logic [1:0]  request_length;
  logic [4:0]  request_tag;

  assign requests      = {chroma_payload_request, chroma_header_request, luma_payload_request, luma_header_request};
  assign grant_allowed = (state == WALK_RUN) & ~skid_valid & (tag_count != 7'(TAG_DEPTH));

  always_comb begin
    grant       = '0;
    grant_index = '0;
    found       = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (!found && requests[2'(arbiter_pointer + 2'(offset))]) begin
        found       = 1'b1;
        grant_index = 2'(arbiter_pointer + 2'(offset));
      end
    end
    if (grant_allowed && found) begin
      grant[grant_index] = 1'b1;
    end
  end

  assign request_push = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbiter_pointer <= '0;
    end else if (request_push) begin
      arbiter_pointer <= grant_index + 2'd1;
    end
  end

  // Tag: [4] header, [3] plane, [2:0] turn of a header beat
  always_comb begin
    request_address = '0;
    request_length  = '0;
    request_tag     = '0;
    case (grant_index)
      2'd0: begin
        request_address = {luma_header_address, 5'd0};
        request_tag     = {2'b10, luma_header_turn};
      end
      2'd1: begin
        request_address = {luma_payload_address, 7'd0};
        request_length  = luma_payload_beats - 2'd1;
      end
      2'd2: begin
        request_address = {chroma_header_address, 5'd0};
        request_tag     = {2'b11, chroma_header_turn};
      end
      default: begin
        request_address = {chroma_payload_address, 6'd0};
        request_length  = chroma_payload_beats - 2'd1;
        request_tag     = 5'b01000;
      end
    endcase
  end

  // ADDRESS OUTPUT
  // Output register with one skid entry, so arready reaches only the
  // register enables and the arbiter sees a registered slot.
  logic        address_valid;
  logic [39:0] address_out;
  logic [1:0]  length_out;
  logic [39:0] skid_address;
  logic [1:0]  skid_length;
  logic        address_take;

  assign address_take = ~address_valid | m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (address_take) begin
      address_valid <= skid_valid | request_push;
      skid_valid    <= 1'b0;
    end else if (request_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      if (skid_valid) begin
        address_out <= skid_address;
        length_out  <= skid_length;
      end else begin
        address_out <= request_address;
        length_out  <= request_length;
      end
    end
    if (request_push) begin
      skid_address <= request_address;
      skid_length  <= request_length;
    end
  end

  assign m_axi_araddr  = address_out;
  assign m_axi_arlen   = {6'd0, length_out};
  assign m_axi_arvalid = address_valid & rst_n;

  // TAG QUEUE
  // One entry per burst in issue order. The tag is written one cycle after
  // the grant, to keep the grant away from the queue's write enables. The
  // head is registered and is loaded at the latest in the cycle that the
  // first beat reaches the read data register.
  logic [4:0] tag_memory [TAG_DEPTH];
  logic       tag_write;
  logic [4:0] tag_write_data;
  logic [6:0] tag_write_pointer;
  logic [6:0] tag_read_pointer;
  logic       head_valid;
  logic       head_load;
  logic       tag_pop;
  logic       response_valid;
  logic       response_last;
  logic       response_error;

  assign tag_pop   = response_valid & response_last & head_valid;
  assign head_load = (~head_valid | tag_pop) & (tag_write_pointer != tag_read_pointer);

  always_ff @(posedge clk) begin
    tag_write_data <= request_tag;
    if (tag_write) begin
      tag_memory[tag_write_pointer[5:0]] <= tag_write_data;
    end
    if (head_load) begin
      head_tag <= tag_memory[tag_read_pointer[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer  <= '0;
      head_valid        <= 1'b0;
      tag_count         <= '0;
      tag_write         <= 1'b0;
    end else begin
      tag_write <= request_push;
      if (tag_write) begin
        tag_write_pointer <= tag_write_pointer + 7'd1;
      end
      if (head_load) begin
        tag_read_pointer <= tag_read_pointer + 7'd1;
        head_valid       <= 1'b1;
      end else if (tag_pop) begin
        head_valid <= 1'b0;
      end
      case ({request_push, tag_pop})
        2'b10:   tag_count <= tag_count + 7'd1;
        2'b01:   tag_count <= tag_count - 7'd1;
        default: tag_count <= tag_count;
      endcase
    end
  end

  // READ DATA
  assign m_axi_rready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= m_axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    response_data  <= m_axi_rdata;
    response_last  <= m_axi_rlast;
    response_error <= m_axi_rresp != 2'b00;
  end

  // Beats of bursts issued before a stop are dropped here.
  logic route_valid;

  assign route_valid          = response_valid & head_valid & (state == WALK_RUN);
  assign beat_valid           = route_valid & ~head_tag[4];
  assign beat_plane           = head_tag[3];
  assign beat_data            = response_data;
  assign luma_payload_write   = beat_valid & ~head_tag[3];
  assign chroma_payload_write = beat_valid & head_tag[3];
  assign luma_header_write    = route_valid & head_tag[4] & ~head_tag[3];
  assign chroma_header_write  = route_valid & head_tag[4] & head_tag[3];

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_header <= 1'b0;
      axi_error  <= 1'b0;
    end else begin
      bad_header <= luma_bad_header | chroma_bad_header;
      axi_error  <= response_valid & response_error;
    end
  end

endmodule
