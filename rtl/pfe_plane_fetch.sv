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

  // HEADERS PER BEAT
  // The store keeps only the headers of tiles in the window, one word each in walk order. An
  // unrotated beat holds up to eight of them and a rotated beat one, so each beat's count and
  // its first wanted header follow from its place in the strip. Counts are kept minus one.
  logic       beat_reverse;       // unrotated strips that walk right to left read a beat backwards
  logic [2:0] first_position;     // first tile's header in its beat, as read
  logic [2:0] first_room;         // headers after it in the beat
  logic [2:0] first_count;
  logic [2:0] last_count;

  assign first_room = 3'd7 - first_position;

  always_ff @(posedge clk) begin
    beat_reverse   <= x_major & line_reverse;
    first_position <= column[2:0] ^ {3{line_reverse}};
    first_count    <= (line_count < {6'd0, first_room}) ? line_count[2:0] : first_room;
    last_count     <= line_count[2:0] + first_position;
  end

  // HEADER FETCH
  // Store space is reserved when the read is issued, a word for each wanted
  // header of the beat. Requests are registered and withdrawn for two cycles
  // after their grant, until the space and state they were built from have
  // followed it.
  logic       header_fetching;
  logic       header_granted;
  logic       payload_granted;
  logic [5:0] header_reserved;
  logic       header_space;
  logic       header_release;
  logic       issue_first;        // the next beat to issue starts a strip
  logic [2:0] issue_count;
  logic [2:0] issue_position;

  assign issue_count         = !plane_x_major ? 3'd0 :
                               issue_first ? first_count :
                               header_walk_strip_last ? last_count : 3'd7;
  assign issue_position      = !plane_x_major ? header_walk_address[2:0] : (issue_first ? first_position : 3'd0);
  assign header_space        = header_reserved <= 6'd31 - 6'(issue_count);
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

  // Beats are written to consecutive store words in issue order, so the
  // turn that puts each beat's first wanted header on its first word is
  // known when it is issued.
  logic [2:0] issue_pointer;

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_pointer <= '0;
      issue_first   <= 1'b1;
    end else if (header_granted) begin
      issue_pointer <= issue_pointer + issue_count + 3'd1;
      issue_first   <= header_walk_strip_last;
    end else if (start) begin
      issue_first   <= 1'b1;
    end
  end

  assign header_turn = issue_position - issue_pointer;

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
        2'b10:   header_reserved <= header_reserved + 6'(issue_count) + 6'd1;
        2'b01:   header_reserved <= header_reserved - 6'd1;
        2'b11:   header_reserved <= header_reserved + 6'(issue_count);
        default: header_reserved <= header_reserved;
      endcase
    end
  end

  // HEADER STORE
  // A beat is turned so that its first wanted header lands on the word being
  // filled, and the following words take the rest in walk order.
  logic [HEADER_BITS-1:0]    store [STORE_WORDS];
  logic [STORE_WORDS-1:0]    store_ready;
  logic [4:0]                store_write_pointer;
  logic                      write_first;        // the next beat to arrive starts a strip
  logic [8:0]                write_beats_left;   // beats of its strip after the next one
  logic [2:0]                write_count;
  logic [8*HEADER_BITS-1:0]  beat_headers;
  logic [16*HEADER_BITS-1:0] doubled_headers;
  logic [8*HEADER_BITS-1:0]  turned_headers;
  logic [STORE_WORDS-1:0]    store_fill;
  logic [STORE_WORDS-1:0]    store_take;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_headers[HEADER_BITS*k +: HEADER_BITS] = beat_data[32*(beat_reverse ? 7 - k : k) +: HEADER_BITS];
    end
  end

  assign doubled_headers = {beat_headers, beat_headers};
  assign turned_headers  = doubled_headers[HEADER_BITS*header_write_turn +: 8*HEADER_BITS];

  // Header replies return in issue order, so the beat's place in its strip
  // is followed again here.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_first      <= 1'b1;
      write_beats_left <= '0;
    end else if (start) begin
      write_first      <= 1'b1;
      write_beats_left <= beat_count;
    end else if (header_write) begin
      write_first      <= write_beats_left == 9'd0;
      write_beats_left <= (write_beats_left == 9'd0) ? beat_count : write_beats_left - 9'd1;
    end
  end

  assign write_count = !plane_x_major ? 3'd0 :
                       write_first ? first_count :
                       (write_beats_left == 9'd0) ? last_count : 3'd7;

  always_comb begin
    for (int i = 0; i < STORE_WORDS; i++) begin
      store_fill[i] = header_write & ((5'(i) - store_write_pointer) <= {2'd0, write_count});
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
      store_write_pointer <= store_write_pointer + {2'd0, write_count} + 5'd1;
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

  // Each tile frees its own word
  assign header_release = tile_read;
  assign store_take     = header_release ? read_select : '0;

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

  assign read_pointer_next = read_pointer + {4'd0, tile_read};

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
