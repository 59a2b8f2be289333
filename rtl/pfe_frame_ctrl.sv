// Frame sequence, configuration commit and mode handshake in the core clock.
module pfe_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,              // core reset
  input  logic        por_rst_n,          // power-on reset on the core clock
  input  logic        queue_rst_n,        // core or fab reset on the core clock

  // Pixel port
  input  logic        px_frame_start,
  input  logic        px_line_start,
  input  logic        px_mixer_src,
  output logic        px_clk_src,
  output logic        px_clk_settled,

  // APB domain, raw
  input  logic        ctrl_enable,
  input  logic        cfg_pending,
  output logic        cfg_taken,
  input  logic        mode_req,
  output logic        mode_ack,
  input  logic        mode_sel,

  // Snapshot, held while cfg_pending is set
  input  logic [1:0]  snap_rot,
  input  logic        snap_flip_h,
  input  logic        snap_flip_v,
  input  logic [9:0]  snap_win_x,
  input  logic [9:0]  snap_win_y,
  input  logic [9:0]  snap_win_w,
  input  logic [9:0]  snap_win_h,
  input  logic [39:5] snap_y_hdr_base,
  input  logic [19:5] snap_y_hdr_pitch,
  input  logic [39:7] snap_y_pay_base,
  input  logic [19:7] snap_y_pay_pitch,
  input  logic [39:5] snap_c_hdr_base,
  input  logic [19:5] snap_c_hdr_pitch,
  input  logic [39:6] snap_c_pay_base,
  input  logic [19:6] snap_c_pay_pitch,

  // Clock switch legs, raw
  input  logic        disp_on,
  input  logic        lp_on,

  // Fab domain
  input  logic        walker_idle,        // raw
  output logic        fetch_run,

  // Active configuration
  output logic [1:0]  cfg_rot,
  output logic        cfg_flip_h,
  output logic        cfg_flip_v,
  output logic [9:0]  cfg_win_x,
  output logic [9:0]  cfg_win_y,
  output logic [9:0]  cfg_win_w,
  output logic [9:0]  cfg_win_h,
  output logic [39:5] cfg_y_hdr_base,
  output logic [19:5] cfg_y_hdr_pitch,
  output logic [39:7] cfg_y_pay_base,
  output logic [19:7] cfg_y_pay_pitch,
  output logic [39:5] cfg_c_hdr_base,
  output logic [19:5] cfg_c_hdr_pitch,
  output logic [39:6] cfg_c_pay_base,
  output logic [19:6] cfg_c_pay_pitch,
  output logic [8:0]  cfg_line_tiles,
  output logic [9:0]  cfg_strips,

  // Datapath control
  output logic        frame_run,
  output logic        stop_writes,
  output logic        line_strobe,
  output logic        px_enable,
  input  logic        frame_done,
  input  logic        late_line,
  input  logic        starved,            // fab side lost and the reader needs a missing strip

  // Status and events
  output logic [4:0]  event_toggle,       // frame done, late line, resync, bad window, mode done
  input  logic [4:0]  event_seen,         // APB domain, raw
  output logic [15:0] late_lines_gray,
  output logic [15:0] resyncs_gray
);

  typedef enum logic [1:0] {
    StateBlank     = 2'd0,
    StateWaitStart = 2'd1,
    StateRun       = 2'd2
  } state_e;

  state_e      state_q;
  state_e      state_next;

  logic        frame_start_q;
  logic        line_start_q;
  logic        mixer_match_q;
  logic        mixer_src_sync;

  logic        enable_sync;
  logic        pending_sync;
  logic        mode_req_sync;
  logic        sel_sync;
  logic        disp_on_sync;
  logic        lp_on_sync;
  logic        walker_idle_sync;

  logic        settled_q;
  logic        mode_ack_q;
  logic        taken_q;
  logic        copied_q;
  logic        window_ok;
  logic        window_valid_q;
  logic        frame_run_q;
  logic        stop_writes_q;

  logic        mixer_match;
  logic        frame_start_seen;
  logic        opening;
  logic        handshake_idle;
  logic        can_start;
  logic        copy;
  logic        mode_done_event;
  logic        dropped;
  logic        missed;
  logic [4:0]  frame_event;

  logic [15:0] late_count_q;
  logic [15:0] late_gray_q;
  logic [15:0] resync_count_q;
  logic [15:0] resync_gray_q;

  // PORT INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      line_start_q  <= 1'b0;
      mixer_match_q <= 1'b0;
    end else begin
      frame_start_q <= px_frame_start;
      line_start_q  <= px_line_start;
      mixer_match_q <= (mixer_src_sync == disp_on_sync);
    end
  end

  // SYNCHRONIZERS
  // The mixer drives px_mixer_src from its own clock, which is the other source while the two
  // sides disagree, so it passes a synchronizer like any foreign input.
  pfe_sync #(
    .WIDTH (1)
  ) u_sync_mixer_src (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (px_mixer_src),
    .data_out (mixer_src_sync)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_enable (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ctrl_enable),
    .data_out (enable_sync)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_pending (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cfg_pending),
    .data_out (pending_sync)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_mode_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mode_req),
    .data_out (mode_req_sync)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_mode_sel (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mode_sel),
    .data_out (sel_sync)
  );

  pfe_sync #(
    .WIDTH (2)
  ) u_sync_legs (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({lp_on, disp_on}),
    .data_out ({lp_on_sync, disp_on_sync})
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_walker_idle (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (walker_idle),
    .data_out (walker_idle_sync)
  );

  // CLOCK SOURCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_q <= 1'b0;
    end else begin
      settled_q <= sel_sync ? (disp_on_sync & ~lp_on_sync) : (lp_on_sync & ~disp_on_sync);
    end
  end

  // In power-on reset the switch holds the core clock off, so these flops may never see their
  // reset; the reset synchronizer's output gates them instead.
  assign px_clk_src     = disp_on_sync & rst_n;
  assign px_clk_settled = settled_q & rst_n;

  // Strobes count only while the mixer runs on our source. The match is registered with the
  // strobes, because px_enable reaches the pixel port's handshake and the line gate.
  assign mixer_match = mixer_match_q;
  assign px_enable   = mixer_match;

  // FRAME SEQUENCE
  assign frame_start_seen = frame_start_q & mixer_match;
  assign opening          = (state_q == StateWaitStart) & frame_start_seen & settled_q & ~mode_ack_q;
  assign handshake_idle   = ~pending_sync & ~taken_q & ~mode_req_sync & ~mode_ack_q;
  assign can_start        = enable_sync & window_valid_q & walker_idle_sync & handshake_idle & settled_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      StateBlank: begin
        if (can_start) begin
          state_next = StateWaitStart;
        end
      end
      StateWaitStart: begin
        if (starved) begin
          state_next = StateBlank;
        end else if (opening) begin
          state_next = StateRun;
        end
      end
      StateRun: begin
        if (frame_done || frame_start_seen || starved) begin
          state_next = StateBlank;
        end
      end
      default: state_next = StateBlank;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= StateBlank;
      frame_run_q <= 1'b0;
    end else begin
      state_q     <= state_next;
      frame_run_q <= (state_next != StateBlank);
    end
  end

  assign frame_run = frame_run_q;
  assign fetch_run = frame_run_q;

  // Fab side lost: the frame finishes with what the buffers hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_writes_q <= 1'b0;
    end else begin
      stop_writes_q <= (state_next != StateBlank) & (stop_writes_q | ~queue_rst_n);
    end
  end

  assign stop_writes = stop_writes_q;

  // A line strobe that comes with a dropping frame start belongs to the next frame
  assign line_strobe = line_start_q & mixer_match & (((state_q == StateRun) & ~frame_start_seen) | opening);

  // MODE HANDSHAKE
  // The acknowledge rises only while no frame is open and falls once the
  // request is gone and the switch has settled on the select.
  assign mode_done_event = mode_ack_q & ~mode_req_sync & settled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_ack_q <= 1'b0;
    end else if (mode_ack_q) begin
      mode_ack_q <= ~mode_done_event;
    end else begin
      mode_ack_q <= mode_req_sync & (state_q != StateRun) & ~opening;
    end
  end

  assign mode_ack = mode_ack_q;

  // COMMIT HANDSHAKE
  // The snapshot is copied between frames once the walker has stopped
  // reading the active set.
  assign copy = rst_n & (state_q == StateBlank) & pending_sync & ~taken_q & walker_idle_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q  <= 1'b0;
      copied_q <= 1'b0;
    end else begin
      taken_q  <= copy | (taken_q & pending_sync);
      copied_q <= copy;
    end
  end

  assign cfg_taken = taken_q;

  // ACTIVE CONFIGURATION
  // Kept through core and fab resets
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      cfg_rot         <= '0;
      cfg_flip_h      <= 1'b0;
      cfg_flip_v      <= 1'b0;
      cfg_win_x       <= '0;
      cfg_win_y       <= '0;
      cfg_win_w       <= '0;
      cfg_win_h       <= '0;
      cfg_y_hdr_base  <= '0;
      cfg_y_hdr_pitch <= '0;
      cfg_y_pay_base  <= '0;
      cfg_y_pay_pitch <= '0;
      cfg_c_hdr_base  <= '0;
      cfg_c_hdr_pitch <= '0;
      cfg_c_pay_base  <= '0;
      cfg_c_pay_pitch <= '0;
    end else if (copy) begin
      cfg_rot         <= snap_rot;
      cfg_flip_h      <= snap_flip_h;
      cfg_flip_v      <= snap_flip_v;
      cfg_win_x       <= snap_win_x;
      cfg_win_y       <= snap_win_y;
      cfg_win_w       <= snap_win_w;
      cfg_win_h       <= snap_win_h;
      cfg_y_hdr_base  <= snap_y_hdr_base;
      cfg_y_hdr_pitch <= snap_y_hdr_pitch;
      cfg_y_pay_base  <= snap_y_pay_base;
      cfg_y_pay_pitch <= snap_y_pay_pitch;
      cfg_c_hdr_base  <= snap_c_hdr_base;
      cfg_c_hdr_pitch <= snap_c_hdr_pitch;
      cfg_c_pay_base  <= snap_c_pay_base;
      cfg_c_pay_pitch <= snap_c_pay_pitch;
    end
  end

  // Window rules
  assign window_ok = (cfg_win_w != 10'd0)
                   & (cfg_win_h != 10'd0)
                   & (cfg_rot[0] ? (cfg_win_h <= 10'd270) : (cfg_win_w <= 10'd256));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
    end else begin
      window_valid_q <= window_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      cfg_line_tiles <= '0;
      cfg_strips     <= '0;
    end else begin
      cfg_line_tiles <= cfg_rot[0] ? cfg_win_h[8:0] : cfg_win_w[8:0];
      cfg_strips     <= cfg_rot[0] ? cfg_win_w : cfg_win_h;
    end
  end

  // EVENTS
  // A frame start is counted as a resynchronization when it drops an open
  // frame, or when it finds no prefetched frame to open.
  assign dropped = (state_q == StateRun) & ~frame_done & (frame_start_seen | starved);
  assign missed  = frame_start_seen & ~opening & ((state_q != StateRun) | frame_done);

  assign frame_event[0] = (state_q == StateRun) & frame_done;
  assign frame_event[1] = late_line;
  assign frame_event[2] = dropped | missed;
  assign frame_event[3] = copied_q & ~window_ok;
  assign frame_event[4] = mode_done_event;

  pfe_event_toggle #(
    .WIDTH (5)
  ) u_events (
    .clk         (clk),
    .rst_n       (rst_n),
    .por_rst_n   (por_rst_n),
    .event_in    (frame_event),
    .toggle_seen (event_seen),
    .toggle      (event_toggle)
  );

  // Gray counters, one bit changes per increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_count_q   <= '0;
      late_gray_q    <= '0;
      resync_count_q <= '0;
      resync_gray_q  <= '0;
    end else begin
      late_count_q   <= late_count_q + {15'd0, frame_event[1]};
      late_gray_q    <= late_count_q ^ (late_count_q >> 1);
      resync_count_q <= resync_count_q + {15'd0, frame_event[2]};
      resync_gray_q  <= resync_count_q ^ (resync_count_q >> 1);
    end
  end

  assign late_lines_gray = late_gray_q;
  assign resyncs_gray    = resync_gray_q;

endmodule
