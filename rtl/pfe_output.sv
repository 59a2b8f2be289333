// Output stage: line gate, owed-line count and the pixel port.
module pfe_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_run,
  input  logic        px_enable,
  input  logic        line_strobe,          // from the port register
  input  logic [9:0]  cfg_strips,
  input  logic        read_blocked,
  input  logic        upsampler_idle,

  // PAIRS
  input  logic        pair_valid,
  input  logic [59:0] pair_data,
  input  logic        pair_sof,
  input  logic        pair_eol,
  input  logic        pair_eof,
  output logic        pair_ready,

  // PIXEL PORT
  output logic        px_valid,
  output logic [59:0] px_data,
  output logic        px_sof,
  output logic        px_eol,
  input  logic        px_ready,

  // EVENTS
  output logic        frame_done,
  output logic        late_line,
  output logic        starved
);

  // LINE GATE
  logic [12:0] lines_strobed;
  logic        lines_remain;         // the frame still has lines without a strobe
  logic [11:0] lines_owed;
  logic        line_open;
  logic        line_begin;           // an owed line follows on without a new strobe
  logic        strobe;
  logic        line_start;
  logic        pass;
  logic        line_end;
  logic        line_continues;
  logic [1:0]  skid_count;
  logic        first_due;            // a line is due and its first pair has not passed
  logic        first_waiting;
  logic        port_covered;         // pairs already past the gate fill the port's next cycle

  assign strobe = line_strobe && lines_remain;
  assign line_start = strobe && !line_open;
  assign pair_ready = frame_run && (line_open || line_start) && skid_count != 2'd2;
  assign pass = pair_valid && pair_ready;
  assign line_end = pass && pair_eol;
  assign line_continues = lines_owed != 12'd0 || (strobe && line_open);

  logic [12:0] next_lines_strobed;

  assign next_lines_strobed = lines_strobed + {12'd0, strobe};

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      lines_strobed <= 13'd0;
      lines_remain <= 1'b1;
      lines_owed <= 12'd0;
      line_open <= 1'b0;
      line_begin <= 1'b0;
      first_waiting <= 1'b0;
      late_line <= 1'b0;
    end else begin
      lines_strobed <= next_lines_strobed;
      lines_remain <= next_lines_strobed != {cfg_strips, 3'b000};
      lines_owed <= lines_owed + {11'd0, strobe && line_open} - {11'd0, line_end && line_continues};
      line_open <= (line_open || line_start) && !(line_end && !line_continues);
      line_begin <= line_end && line_continues;
      first_waiting <= first_due && !pass && port_covered;
      late_line <= first_due && !pass && !port_covered;
    end
  end

  assign first_due = line_start || line_begin || first_waiting;

  // SKID BUFFER
  // px_ready reaches only the output register's load, this buffer and the late-line flops, so
  // that the gate and everything behind it stay clear of the port's input delay.
  logic [62:0] skid_entry [2];
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic        skid_push;
  logic        skid_pop;
  logic        out_valid;
  logic        out_eof;
  logic        accept;
  logic        out_load;

  assign accept = out_valid && px_enable && px_ready;
  assign out_load = !out_valid || accept;
  assign skid_pop = out_load && skid_count != 2'd0;
  assign skid_push = pass && !(out_load && skid_count == 2'd0);

  // A line is late only when the port runs out of pairs before its first pair passes the gate.
  // Pairs of the previous line still in the skid buffer or the output register cover a bubble.
  assign port_covered = skid_count != 2'd0 || (out_valid && !accept);

  // Every passing pair is written into the free entry, and only the pointers and the count
  // depend on the port, so px_ready does not reach the entries' enables.
  always_ff @(posedge clk) begin
    if (pass) begin
      skid_entry[skid_write_pointer] <= {pair_eof, pair_eol, pair_sof, pair_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      out_valid <= 1'b0;
      px_sof <= 1'b0;
      px_eol <= 1'b0;
      out_eof <= 1'b0;
    end else if (out_load) begin
      if (skid_count != 2'd0) begin
        out_valid <= 1'b1;
        {out_eof, px_eol, px_sof} <= skid_entry[skid_read_pointer][62:60];
      end else begin
        out_valid <= pass;
        {out_eof, px_eol, px_sof} <= {pair_eof, pair_eol, pair_sof};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_data <= 60'd0;
    end else if (out_load) begin
      px_data <= skid_count != 2'd0 ? skid_entry[skid_read_pointer][59:0] : pair_data;
    end
  end

  // The port drops px_valid as soon as the core reset asserts
  assign px_valid = out_valid && px_enable && rst_n;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      frame_done <= 1'b0;
      starved <= 1'b0;
    end else begin
      frame_done <= accept && out_eof;
      starved <= read_blocked && upsampler_idle && skid_count == 2'd0 && !out_valid;
    end
  end

endmodule
