// Header fetch, header store and tile issue for one plane.
module pfe_plane_fetch #(
  parameter  bit CHROMA    = 1'b0,
  localparam int SLOT_BITS = CHROMA ? 6 : 7
) (
  input  logic                 clk,
  input  logic                 clear,             // reset, or walker not running

  // SETUP
  input  logic [2:0]           term,
  input  logic [3:0]           term_shift,
  input  logic                 term_first,
  input  logic                 save_jump,
  input  logic                 start,
  input  logic [10:0]          row,               // absolute row of the first tile
  input  logic                 x_major,
  input  logic                 line_reverse,
  input  logic                 strip_reverse,
  input  logic [8:0]           line_count,        // tiles per strip minus one
  input  logic [8:0]           beat_count,        // header beats per strip minus one (x major)
  input  logic [9:0]           strip_count,
  input  logic [10:0]          column,            // absolute column of the first tile
  input  logic [39:5]          header_base,
  input  logic [19:5]          header_pitch,
  input  logic [39:SLOT_BITS]  payload_base,
  input  logic [19:SLOT_BITS]  payload_pitch,

  // READ REQUESTS
  output logic                 header_request,
  output logic [39:5]          header_address,
  output logic [2:0]           header_turn,       // rotation that puts the wanted header on its store word
  input  logic                 header_grant,
  output logic                 payload_request,
  output logic [39:SLOT_BITS]  payload_address,
  output logic [1:0]           payload_beats,
  input  logic                 payload_grant,

  // READ DATA
  input  logic                 header_write,
  input  logic [2:0]           header_write_turn,
  input  logic [255:0]         beat_data,
  input  logic                 payload_write,
  input  logic [6:0]           buffer_free,

  // DESCRIPTORS
  output logic                 desc_valid,
  output logic [29:0]          desc_data,
  input  logic                 desc_full,

  output logic                 bad_header,
  output logic                 walk_done          // every tile of the frame issued
);

  localparam int PAYLOAD_WIDTH = 40 - SLOT_BITS;
  localparam int HEADER_BITS   = CHROMA ? 26 : 16;
  localparam int STORE_WORDS   = 32;

  logic plane_x_major;            // local copy of a static setting

  always_ff @(posedge clk) begin
    plane_x_major <= x_major;
  end

  // HEADER WALK
  // Word address in 4 B units. Unrotated strips step by one beat of eight
  // headers, rotated strips by one header.
  logic [37:0] header_walk_address;
  logic        header_walk_strip_last;
  logic        header_walk_last_strip;
  logic        header_walk_frame_last;
  logic        header_walk_advance;
  logic [8:0]  header_line_count;

  assign header_line_count = plane_x_major ? beat_count : line_count;

  pfe_tile_walk #(
    .WIDTH     (38),
    .LINE_UNIT (8)
  ) u_header_walk (
    .clk              (clk),
    .clear            (clear),
    .term             (term),
    .term_shift       (term_shift),
    .term_first       (term_first),
    .save_jump        (save_jump),
    .start            (start),
    .advance          (header_walk_advance),
    .x_major          (plane_x_major),
    .line_reverse     (line_reverse),
    .strip_reverse    (strip_reverse),
    .base             ({header_base, 3'b000}),
    .pitch            ({20'd0, header_pitch, 3'b000}),
    .column           (column),
    .row              (row),
    .line_count       (header_line_count),
    .strip_count      (strip_count),
    .address          (header_walk_address),
    .strip_last       (header_walk_strip_last),
    .last_strip       (header_walk_last_strip)
  );

  assign header_walk_frame_last = header_walk_strip_last & header_walk_last_strip;

  // PAYLOAD WALK
  logic [PAYLOAD_WIDTH-1:0] payload_walk_address;
  logic                     payload_walk_strip_last;
  logic                     payload_walk_last_strip;
  logic                     payload_walk_frame_last;
  logic                     tile_advance;

  pfe_tile_walk #(
    .WIDTH     (PAYLOAD_WIDTH),
    .LINE_UNIT (1)
  ) u_payload_walk (
    .clk              (clk),
    .clear            (clear),
    .term             (term),
    .term_shift       (term_shift),
    .term_first       (term_first),
    .save_jump        (save_jump),
    .start            (start),
    .advance          (tile_advance),
    .x_major          (plane_x_major),
    .line_reverse     (line_reverse),
    .strip_reverse    (strip_reverse),
    .base             (payload_base),
    .pitch            (PAYLOAD_WIDTH'(payload_pitch)),
    .column           (column),
    .row              (row),
    .line_count       (line_count),
    .strip_count      (strip_count),
    .address          (payload_walk_address),
    .strip_last       (payload_walk_strip_last),
    .last_strip       (payload_walk_last_strip)
  );

  assign payload_walk_frame_last = payload_walk_strip_last & payload_walk_last_strip;

  // HEADER FETCH
  // Store space is reserved when the read is issued, a line of eight words
  // for an unrotated beat and one word for a rotated one. Requests are
  // registered and withdrawn for two cycles after their grant, until the
  // space and state they were built from have followed it.
  logic       header_fetching;
  logic       header_granted;
  logic       payload_granted;
  logic [5:0] header_reserved;
  logic       header_space;
  logic       header_release;
  logic [5:0] header_unit;

  assign header_unit         = plane_x_major ? 6'd8 : 6'd1;
  assign header_space        = plane_x_major ? (header_reserved <= 6'd24) : (header_reserved <= 6'd31);
  assign header_address      = header_walk_address[37:3];
  assign header_walk_advance = header_granted;

  // A grant takes effect in the plane one cycle later, which keeps the
  // arbiter away from the walk registers.
  always_ff @(posedge clk) begin
    if (clear) begin
      header_granted  <= 1'b0;
      payload_granted <= 1'b0;
    end else begin
      header_granted  <= header_grant;
      payload_granted <= payload_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      header_fetching <= 1'b0;
    end else if (start) begin
      header_fetching <= 1'b1;
    end else if (header_granted & header_walk_frame_last) begin
      header_fetching <= 1'b0;
    end
  end

  // Rotated beats are written to consecutive store words in issue order,
  // so the turn for each beat is known when it is issued.
  logic [2:0] header_issue_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      header_issue_count <= '0;
    end else if (header_granted) begin
      header_issue_count <= header_issue_count + 3'd1;
    end
  end

  assign header_turn = plane_x_major ? 3'd0 : header_walk_address[2:0] - header_issue_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      header_request <= 1'b0;
    end else begin
      header_request <= header_fetching & header_space & ~header_grant & ~header_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      header_reserved <= '0;
    end else begin
      case ({header_granted, header_release})
        2'b10:   header_reserved <= header_reserved + header_unit;
        2'b01:   header_reserved <= header_reserved - header_unit;
        default: header_reserved <= header_reserved;
      endcase
    end
  end

  // HEADER STORE
  // An unrotated beat fills a line of eight words in place. A rotated beat
  // is turned so that its wanted header lands on the word being filled.
  logic [HEADER_BITS-1:0]    store [STORE_WORDS];
  logic [STORE_WORDS-1:0]    store_ready;
  logic [4:0]                store_write_pointer;
  logic [8*HEADER_BITS-1:0]  beat_headers;
  logic [16*HEADER_BITS-1:0] doubled_headers;
  logic [8*HEADER_BITS-1:0]  turned_headers;
  logic [STORE_WORDS-1:0]    store_fill;
  logic [STORE_WORDS-1:0]    store_take;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_headers[HEADER_BITS*k +: HEADER_BITS] = beat_data[32*k +: HEADER_BITS];
    end
  end

  assign doubled_headers = {beat_headers, beat_headers};
  assign turned_headers  = doubled_headers[HEADER_BITS*header_write_turn +: 8*HEADER_BITS];

  always_comb begin
    for (int i = 0; i < STORE_WORDS; i++) begin
      if (plane_x_major) begin
        store_fill[i] = header_write & (store_write_pointer[4:3] == 2'(i / 8));
      end else begin
        store_fill[i] = header_write & (store_write_pointer == 5'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_WORDS; i++) begin
      if (store_fill[i]) begin
        store[i] <= turned_headers[HEADER_BITS*(i % 8) +: HEADER_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      store_write_pointer <= '0;
    end else if (header_write) begin
      store_write_pointer <= store_write_pointer + header_unit[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      store_ready <= '0;
    end else begin
      store_ready <= (store_ready & ~store_take) | store_fill;
    end
  end

  // TILE ISSUE
  typedef enum logic [1:0] {
    TILE_WAIT,
    TILE_READ,
    TILE_ISSUE,
    TILE_DONE
  } tile_state_t;

  tile_state_t            tile_state;
  logic [4:0]             read_pointer;
  logic [4:0]             read_pointer_next;
  logic [STORE_WORDS-1:0] read_select;         // one-hot read_pointer
  logic [HEADER_BITS-1:0] read_word;
  logic [HEADER_BITS-1:0] header;
  logic [25:0]            header_wide;
  logic                   header_ready;
  logic                   line_end;
  logic [1:0]             mode;
  logic [3:0]             width;
  logic                   reserved;
  logic [1:0]             beats;
  logic [25:0]            tile_class;
  logic [25:0]            tile_class_q;
  logic [1:0]             tile_beats_q;
  logic [6:0]             inflight;
  logic [6:0]             buffer_available;
  logic                   tile_read;
  logic                   tile_push;

  // Store read registered, through a one-hot copy of the read pointer that
  // keeps the select fanout low. The read pointer moves only on a tile read,
  // and at least one issue cycle follows before the next read looks at it.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_select <= STORE_WORDS'(1);
    end else begin
      read_select <= STORE_WORDS'(1) << read_pointer_next;
    end
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < STORE_WORDS; i++) begin
      read_word = read_word | (store[i] & {HEADER_BITS{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    header <= read_word;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      header_ready <= 1'b0;
    end else begin
      header_ready <= |(store_ready & read_select);
    end
  end

  assign header_wide = 26'(header);
  assign tile_read   = (tile_state == TILE_READ) & header_ready;

  // Unrotated strips free a store line after its last tile: at the beat
  // boundary in the walk direction or at the end of the strip.
  assign line_end       = payload_walk_strip_last | (line_reverse ? (read_pointer[2:0] == 3'd0) : (read_pointer[2:0] == 3'd7));
  assign header_release = tile_read & (line_end | ~plane_x_major);

  always_comb begin
    store_take = '0;
    if (header_release) begin
      if (plane_x_major) begin
        for (int i = 0; i < STORE_WORDS; i++) begin
          store_take[i] = read_pointer[4:3] == 2'(i / 8);
        end
      end else begin
        store_take = read_select;
      end
    end
  end

  // Header classes
  assign mode     = header_wide[1:0];
  assign width    = header_wide[5:2];
  assign reserved = (mode == 2'd3) | ((mode == 2'd1) & ((width == 4'd0) | (width > 4'd9)));

  always_comb begin
    beats = 2'd0;
    if (!reserved) begin
      case (mode)
        2'd1: begin
          if (CHROMA) begin
            beats = (width > 4'd8) ? 2'd2 : 2'd1;
          end else if (width > 4'd8) begin
            beats = 2'd3;
          end else if (width > 4'd4) begin
            beats = 2'd2;
          end else begin
            beats = 2'd1;
          end
        end
        2'd2:    beats = CHROMA ? 2'd2 : 2'd3;
        default: beats = 2'd0;
      endcase
    end
  end

  always_comb begin
    tile_class = '0;
    if (!reserved) begin
      tile_class[1:0]  = mode;
      tile_class[5:2]  = width;
      tile_class[15:6] = header_wide[15:6];
      if (CHROMA) begin
        tile_class[25:16] = header_wide[25:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_read) begin
      tile_class_q <= tile_class;
      tile_beats_q <= beats;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bad_header <= 1'b0;
    end else begin
      bad_header <= tile_read & reserved;
    end
  end

  always_comb begin
    read_pointer_next = read_pointer;
    if (tile_read) begin
      if (!plane_x_major) begin
        read_pointer_next = read_pointer + 5'd1;
      end else begin
        if (line_end) begin
          read_pointer_next[4:3] = read_pointer[4:3] + 2'd1;
        end
        if (payload_walk_strip_last) begin
          read_pointer_next[2:0] = column[2:0];
        end else if (line_reverse) begin
          read_pointer_next[2:0] = read_pointer[2:0] - 3'd1;
        end else begin
          read_pointer_next[2:0] = read_pointer[2:0] + 3'd1;
        end
      end
    end else if (start) begin
      read_pointer_next[2:0] = plane_x_major ? column[2:0] : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_next;
    end
  end

  // Return buffer credit
  // Registered, so it lags one cycle behind the credit taken by a grant. The
  // next request of the plane is built no earlier than two cycles after
  // that (read, then issue), by which time the lag has passed.
  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_available <= '0;
    end else begin
      buffer_available <= buffer_free - inflight;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      inflight <= '0;
    end else begin
      case ({payload_granted, payload_write})
        2'b10:   inflight <= inflight + 7'(tile_beats_q);
        2'b01:   inflight <= inflight - 7'd1;
        2'b11:   inflight <= inflight + 7'(tile_beats_q) - 7'd1;
        default: inflight <= inflight;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      payload_request <= 1'b0;
    end else begin
      payload_request <= (tile_state == TILE_ISSUE) & (tile_beats_q != 2'd0) & ~desc_full
                         & (buffer_available >= 7'(tile_beats_q)) & ~payload_grant & ~payload_granted;
    end
  end

  assign payload_address = payload_walk_address;
  assign payload_beats   = tile_beats_q;

  assign tile_push    = (tile_state == TILE_ISSUE) & ((tile_beats_q == 2'd0) ? ~desc_full : payload_granted);
  assign tile_advance = tile_push;

  always_ff @(posedge clk) begin
    if (clear) begin
      tile_state <= TILE_WAIT;
    end else begin
      case (tile_state)
        TILE_WAIT: begin
          if (start) begin
            tile_state <= TILE_READ;
          end
        end
        TILE_READ: begin
          if (header_ready) begin
            tile_state <= TILE_ISSUE;
          end
        end
        TILE_ISSUE: begin
          if (tile_push && payload_walk_frame_last) begin
            tile_state <= TILE_DONE;
          end else if (tile_push) begin
            tile_state <= TILE_READ;
          end
        end
        default: tile_state <= TILE_DONE;
      endcase
    end
  end

  assign walk_done = tile_state == TILE_DONE;

  // DESCRIPTOR
  assign desc_valid = tile_push;
  assign desc_data  = {payload_walk_frame_last, payload_walk_strip_last, tile_beats_q, tile_class_q};

endmodule
