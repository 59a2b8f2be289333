// Incremental address walk over the tiles of one frame in output order.
module pfe_tile_walk #(
  parameter int WIDTH     = 38,
  parameter int LINE_UNIT = 1
) (
  input  logic             clk,
  input  logic             clear,             // holds the walk at address 0
  input  logic             op_multiply_next,  // next cycle: address = 2 * address + row bit * pitch
  input  logic             row_bit_next,
  input  logic             op_base_next,      // next cycle: address = address + base
  input  logic             op_start_next,     // next cycle: address = address + column, counters loaded
  input  logic             advance,           // step to the next tile or beat
  input  logic             x_major,
  input  logic             line_reverse,
  input  logic             strip_reverse,
  input  logic [WIDTH-1:0] base,
  input  logic [WIDTH-1:0] pitch,
  input  logic [10:0]      column,
  input  logic [8:0]       line_count,        // steps per strip minus one
  input  logic [9:0]       strip_count,       // strips minus one
  output logic [WIDTH-1:0] address,
  output logic             strip_last,
  output logic             frame_last
);

  logic             op_multiply;
  logic             op_base;
  logic             op_start;
  logic             walk_x_major;
  logic             walk_line_reverse;
  logic             walk_strip_reverse;
  logic [WIDTH-1:0] strip_address;
  logic [8:0]       line_left;
  logic [9:0]       strip_left;
  logic             strip_last_next;
  logic             frame_last_next;
  logic [WIDTH-1:0] line_step;
  logic [WIDTH-1:0] strip_step;
  logic [WIDTH-1:0] operand_a;
  logic [WIDTH-1:0] operand_b;
  logic [WIDTH-1:0] operand_b_next;
  logic             carry;
  logic             carry_next;
  logic [WIDTH-1:0] sum;
  logic             load;

  // OPERATIONS
  always_ff @(posedge clk) begin
    if (clear) begin
      op_multiply <= 1'b0;
      op_base     <= 1'b0;
      op_start    <= 1'b0;
    end else begin
      op_multiply <= op_multiply_next;
      op_base     <= op_base_next;
      op_start    <= op_start_next;
    end
  end

  // POSITION IN THE FRAME
  always_comb begin
    strip_last_next = strip_last;
    frame_last_next = frame_last;
    if (op_start) begin
      strip_last_next = line_count == 9'd0;
      frame_last_next = (line_count == 9'd0) & (strip_count == 10'd0);
    end else if (advance) begin
      if (strip_last) begin
        strip_last_next = line_count == 9'd0;
        frame_last_next = (line_count == 9'd0) & (strip_left == 10'd1);
      end else begin
        strip_last_next = line_left == 9'd1;
        frame_last_next = (line_left == 9'd1) & (strip_left == 10'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      line_left  <= '0;
      strip_left <= '0;
      strip_last <= 1'b0;
      frame_last <= 1'b0;
    end else begin
      strip_last <= strip_last_next;
      frame_last <= frame_last_next;
      if (op_start) begin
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

  // NEXT OPERAND
  // The addend of the next step is registered, already inverted for a
  // subtraction, so the adder sees only flops and one select. The static
  // directions are copied locally to keep their fanout small.
  always_ff @(posedge clk) begin
    walk_x_major       <= x_major;
    walk_line_reverse  <= line_reverse;
    walk_strip_reverse <= strip_reverse;
  end

  assign line_step  = walk_x_major ? WIDTH'(LINE_UNIT) : pitch;
  assign strip_step = walk_x_major ? pitch : WIDTH'(1);

  always_comb begin
    operand_b_next = '0;
    carry_next     = 1'b0;
    if (op_multiply_next) begin
      if (row_bit_next) begin
        operand_b_next = pitch;
      end
    end else if (op_base_next) begin
      operand_b_next = base;
    end else if (op_start_next) begin
      operand_b_next = WIDTH'(column);
    end else if (strip_last_next) begin
      operand_b_next = strip_step ^ {WIDTH{walk_strip_reverse}};
      carry_next     = walk_strip_reverse;
    end else begin
      operand_b_next = line_step ^ {WIDTH{walk_line_reverse}};
      carry_next     = walk_line_reverse;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_b <= '0;
      carry     <= 1'b0;
    end else begin
      operand_b <= operand_b_next;
      carry     <= carry_next;
    end
  end

  // ADDRESSES
  always_comb begin
    if (op_multiply) begin
      operand_a = {address[WIDTH-2:0], 1'b0};
    end else if (strip_last) begin
      operand_a = strip_address;
    end else begin
      operand_a = address;
    end
  end

  assign sum  = operand_a + operand_b + WIDTH'(carry);
  assign load = op_multiply | op_base | op_start | advance;

  always_ff @(posedge clk) begin
    if (clear) begin
      address       <= '0;
      strip_address <= '0;
    end else begin
      if (load) begin
        address <= sum;
      end
      if (op_start | (advance & strip_last)) begin
        strip_address <= sum;
      end
    end
  end

endmodule
