// Incremental address walk over the tiles of one frame in output order.
module pfe_tile_walk #(
  parameter int WIDTH     = 38,
  parameter int LINE_UNIT = 1
) (
  input  logic             clk,
  input  logic             clear,          // holds the walk at address 0
  input  logic [2:0]       term,           // setup addend, summed three cycles later
  input  logic [3:0]       term_shift,
  input  logic             term_first,     // the addend starts a new sum
  input  logic             save_jump,      // the sum is the jump between strips
  input  logic             start,          // the sum is the first address, counters loaded
  input  logic             advance,        // step to the next tile or beat
  input  logic             x_major,
  input  logic             line_reverse,
  input  logic             strip_reverse,
  input  logic [WIDTH-1:0] base,
  input  logic [WIDTH-1:0] pitch,
  input  logic [10:0]      column,
  input  logic [10:0]      row,
  input  logic [8:0]       line_count,     // steps per strip minus one
  input  logic [9:0]       strip_count,    // strips minus one
  output logic [WIDTH-1:0] address,
  output logic             strip_last,     // at the last step of a strip
  output logic             last_strip      // in the last strip of the frame
);

  localparam logic [2:0] TERM_NONE         = 3'd0;
  localparam logic [2:0] TERM_LINE_PRODUCT = 3'd1;  // line_count x line step, negated
  localparam logic [2:0] TERM_STRIP        = 3'd2;  // strip step
  localparam logic [2:0] TERM_ROW_PRODUCT  = 3'd3;  // row x pitch
  localparam logic [2:0] TERM_BASE         = 3'd4;
  localparam logic [2:0] TERM_COLUMN       = 3'd5;
  localparam logic [2:0] TERM_CORRECTION   = 3'd6;  // the +1 of each negated term

  logic             walk_x_major;
  logic             walk_line_reverse;
  logic             walk_strip_reverse;
  logic [8:0]       line_left;
  logic [9:0]       strip_left;
  logic             strip_last_next;
  logic [WIDTH-1:0] jump;
  logic [WIDTH-1:0] line_magnitude;
  logic [WIDTH-1:0] strip_magnitude;
  logic [WIDTH-1:0] line_addend;
  logic             product;
  logic             term_bit;
  logic [WIDTH-1:0] term_value;
  logic             term_valid;
  logic             term_start;
  logic             term_use;
  logic             term_negate;
  logic [15:0]      row_bits;
  logic [15:0]      line_bits;
  logic [WIDTH-1:0] magnitude;
  logic             negate;
  logic [WIDTH-1:0] operand_next;
  logic [WIDTH-1:0] operand;
  logic             accumulate;
  logic             first;
  logic [WIDTH-1:0] sum;

  // POSITION IN THE FRAME
  always_comb begin
    strip_last_next = strip_last;
    if (start || (advance && strip_last)) begin
      strip_last_next = line_count == 9'd0;
    end else if (advance) begin
      strip_last_next = line_left == 9'd1;
    end
  end

  assign last_strip = strip_left == 10'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      line_left  <= '0;
      strip_left <= '0;
      strip_last <= 1'b0;
    end else begin
      strip_last <= strip_last_next;
      if (start) begin
        line_left  <= line_count;
        strip_left <= strip_count;
      end else if (advance) begin
        if (strip_last) begin
          line_left  <= line_count;
          strip_left <= strip_left - 10'd1;
        end else begin
          line_left <= line_left - 9'd1;
        end
      end
    end
  end

  // STEPS
  // Static settings, copied locally to keep their fanout small
  always_ff @(posedge clk) begin
    walk_x_major       <= x_major;
    walk_line_reverse  <= line_reverse;
    walk_strip_reverse <= strip_reverse;
  end

  assign line_magnitude  = walk_x_major ? WIDTH'(LINE_UNIT) : pitch;
  assign strip_magnitude = walk_x_major ? pitch : WIDTH'(1);

  always_ff @(posedge clk) begin
    line_addend <= (line_magnitude ^ {WIDTH{walk_line_reverse}}) + WIDTH'(walk_line_reverse);
  end

  // SETUP TERMS
  // Setup sums are built with the walk's own adder: first the jump from the
  // last tile of a strip to the first tile of the next (strip step less
  // line_count line steps), then base + row x pitch + column. Products are
  // shift and add, least significant bit first, with the multiplicand
  // shifted in a register rather than by a shifter. A negated term is only
  // inverted, and the correction term adds the missing ones (nine line
  // product terms and the strip term), so no incrementer sits in this path.
  assign row_bits  = {5'd0, row};
  assign line_bits = {7'd0, line_count};
  assign product   = (term == TERM_LINE_PRODUCT) | (term == TERM_ROW_PRODUCT);

  always_comb begin
    magnitude = '0;
    negate    = 1'b0;
    term_bit  = 1'b1;
    case (term)
      TERM_LINE_PRODUCT: begin
        magnitude = line_magnitude;
        negate    = ~walk_line_reverse;
        term_bit  = line_bits[term_shift];
      end
      TERM_STRIP: begin
        magnitude = strip_magnitude;
        negate    = walk_strip_reverse;
      end
      TERM_ROW_PRODUCT: begin
        magnitude = pitch;
        term_bit  = row_bits[term_shift];
      end
      TERM_BASE: begin
        magnitude = base;
      end
      TERM_COLUMN: begin
        magnitude = WIDTH'(column);
      end
      TERM_CORRECTION: begin
        magnitude = WIDTH'({~walk_line_reverse, 1'b0, ~walk_line_reverse & walk_strip_reverse, ~walk_line_reverse ^ walk_strip_reverse});
      end
      default: begin
        magnitude = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (product && !term_first) begin
      term_value <= term_value << 1;
    end else begin
      term_value <= magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      term_valid  <= 1'b0;
      term_start  <= 1'b0;
      term_use    <= 1'b0;
      term_negate <= 1'b0;
    end else begin
      term_valid  <= term != TERM_NONE;
      term_start  <= term_first;
      term_use    <= term_bit;
      term_negate <= negate;
    end
  end

  // NEXT OPERAND
  // Registered, so the adder sees only flops
  always_comb begin
    if (term_valid) begin
      operand_next = (term_use ? term_value : '0) ^ {WIDTH{term_negate}};
    end else if (strip_last_next) begin
      operand_next = jump;
    end else begin
      operand_next = line_addend;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      operand    <= '0;
      accumulate <= 1'b0;
      first      <= 1'b0;
    end else begin
      operand    <= operand_next;
      accumulate <= term_valid;
      first      <= term_start;
    end
  end

  // ADDRESS
  assign sum = address + operand;

  always_ff @(posedge clk) begin
    if (clear) begin
      address <= '0;
    end else if (accumulate && first) begin
      address <= operand;
    end else if (accumulate || advance) begin
      address <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      jump <= '0;
    end else if (save_jump) begin
      jump <= address;
    end
  end

endmodule
