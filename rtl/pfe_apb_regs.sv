// APB register file with staged configuration, status and the mode select.
module pfe_apb_regs (
  input  logic        clk,
  input  logic        rst_n,              // APB domain, synchronous use
  input  logic        por_rst_n,          // power-on reset on clk, synchronous use
  input  logic        por_async_n,        // power-on reset on clk, mode select only

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Handshakes with the core
  output logic        ctrl_enable,
  output logic        cfg_pending,
  input  logic        cfg_taken,          // core, raw
  output logic        mode_req,
  input  logic        mode_ack,           // core, raw
  output logic        mode_sel,           // to the clock switch and the core

  // Snapshot, held while cfg_pending is set
  output logic [1:0]  snap_rot,
  output logic        snap_flip_h,
  output logic        snap_flip_v,
  output logic [9:0]  snap_win_x,
  output logic [9:0]  snap_win_y,
  output logic [9:0]  snap_win_w,
  output logic [9:0]  snap_win_h,
  output logic [39:5] snap_y_hdr_base,
  output logic [19:5] snap_y_hdr_pitch,
  output logic [39:7] snap_y_pay_base,
  output logic [19:7] snap_y_pay_pitch,
  output logic [39:5] snap_c_hdr_base,
  output logic [19:5] snap_c_hdr_pitch,
  output logic [39:6] snap_c_pay_base,
  output logic [19:6] snap_c_pay_pitch,

  // Status from other domains, raw
  input  logic        frame_active,       // core
  input  logic        walker_busy,        // fab
  input  logic        disp_on,            // clk_disp
  input  logic        lp_on,              // clk_lp
  input  logic [4:0]  core_event_toggle,  // frame done, late line, resync, bad window, mode done
  input  logic [1:0]  fab_event_toggle,   // bad header, AXI error
  output logic [6:0]  event_seen,         // toggles as registered here, back to their sources
  input  logic [15:0] late_lines_gray,
  input  logic [15:0] resyncs_gray
);

  // ADDRESS MAP
  localparam logic [9:0] AddrCtrl        = 10'h000;
  localparam logic [9:0] AddrMode        = 10'h001;
  localparam logic [9:0] AddrOrient      = 10'h002;
  localparam logic [9:0] AddrWinPos      = 10'h003;
  localparam logic [9:0] AddrWinSize     = 10'h004;
  localparam logic [9:0] AddrYHdrBaseLo  = 10'h005;
  localparam logic [9:0] AddrYHdrBaseHi  = 10'h006;
  localparam logic [9:0] AddrYHdrPitch   = 10'h007;
  localparam logic [9:0] AddrYPayBaseLo  = 10'h008;
  localparam logic [9:0] AddrYPayBaseHi  = 10'h009;
  localparam logic [9:0] AddrYPayPitch   = 10'h00A;
  localparam logic [9:0] AddrCHdrBaseLo  = 10'h00B;
  localparam logic [9:0] AddrCHdrBaseHi  = 10'h00C;
  localparam logic [9:0] AddrCHdrPitch   = 10'h00D;
  localparam logic [9:0] AddrCPayBaseLo  = 10'h00E;
  localparam logic [9:0] AddrCPayBaseHi  = 10'h00F;
  localparam logic [9:0] AddrCPayPitch   = 10'h010;
  localparam logic [9:0] AddrStatus      = 10'h014;
  localparam logic [9:0] AddrIrqStatus   = 10'h015;
  localparam logic [9:0] AddrIrqEnable   = 10'h016;
  localparam logic [9:0] AddrLateLines   = 10'h017;
  localparam logic [9:0] AddrResyncs     = 10'h018;

  // IRQ bits
  localparam int IrqFrameDone     = 0;
  localparam int IrqLateLine      = 1;
  localparam int IrqResync        = 2;
  localparam int IrqBadHeader     = 3;
  localparam int IrqAxiError      = 4;
  localparam int IrqBadWindow     = 5;
  localparam int IrqModeDone      = 6;
  localparam int IrqCommitIgnored = 7;

  logic [9:0]  word_addr;
  logic        aligned;
  logic        setup_phase;
  logic        write_access;
  logic        mapped;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        slave_error_q;

  logic        enable_q;
  logic        pending_q;
  logic        mode_request_q;
  logic        mode_sel_q;
  logic        mode_req_q;
  logic [7:0]  irq_status_q;
  logic [7:0]  irq_enable_q;
  logic        irq_q;

  logic        taken_sync;
  logic        ack_sync;
  logic        frame_active_sync;
  logic        walker_busy_sync;
  logic        disp_on_sync;
  logic        lp_on_sync;
  logic [6:0]  toggle_sync;
  logic [6:0]  toggle_seen_q;
  logic [15:0] late_lines_sync;
  logic [15:0] resyncs_sync;
  logic [15:0] late_lines_count;
  logic [15:0] resyncs_count;

  logic        commit_busy;
  logic        commit_write;
  logic        commit_take;
  logic        commit_ignored;
  logic        mode_active;
  logic        mode_settled;
  logic [6:0]  toggle_event;
  logic [7:0]  irq_event;
  logic [7:0]  irq_clear;

  // Staged set
  logic [1:0]  rot_q;
  logic        flip_h_q;
  logic        flip_v_q;
  logic [9:0]  win_x_q;
  logic [9:0]  win_y_q;
  logic [9:0]  win_w_q;
  logic [9:0]  win_h_q;
  logic [39:5] y_hdr_base_q;
  logic [19:5] y_hdr_pitch_q;
  logic [39:7] y_pay_base_q;
  logic [19:7] y_pay_pitch_q;
  logic [39:5] c_hdr_base_q;
  logic [19:5] c_hdr_pitch_q;
  logic [39:6] c_pay_base_q;
  logic [19:6] c_pay_pitch_q;

  // INPUT SYNCHRONIZERS
  pfe_sync #(
    .WIDTH (1)
  ) u_sync_taken (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cfg_taken),
    .data_out (taken_sync)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_mode_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mode_ack),
    .data_out (ack_sync)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_frame_active (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (frame_active),
    .data_out (frame_active_sync)
  );

  pfe_sync #(
    .WIDTH (1)
  ) u_sync_walker_busy (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (walker_busy),
    .data_out (walker_busy_sync)
  );

  pfe_sync #(
    .WIDTH (2)
  ) u_sync_legs (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({lp_on, disp_on}),
    .data_out ({lp_on_sync, disp_on_sync})
  );

  // Event toggles are tracked from power-on only, so that a reset of one
  // domain alone never shows as an event.
  pfe_sync #(
    .WIDTH (7)
  ) u_sync_events (
    .clk      (clk),
    .rst_n    (por_rst_n),
    .data_in  ({fab_event_toggle, core_event_toggle}),
    .data_out (toggle_sync)
  );

  pfe_sync #(
    .WIDTH (16)
  ) u_sync_late_lines (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (late_lines_gray),
    .data_out (late_lines_sync)
  );

  pfe_sync #(
    .WIDTH (16)
  ) u_sync_resyncs (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (resyncs_gray),
    .data_out (resyncs_sync)
  );

  // APB DECODE
  assign word_addr    = paddr[11:2];
  assign aligned      = (paddr[1:0] == 2'd0);
  assign setup_phase  = psel & ~penable;
  assign write_access = psel & penable & pwrite & aligned;

  always_comb begin
    mapped = aligned;
    case (word_addr)
      AddrCtrl:       read_value = {30'd0, commit_busy, enable_q};
      AddrMode:       read_value = {22'd0, mode_settled, mode_active, 7'd0, mode_request_q};
      AddrOrient:     read_value = {28'd0, flip_v_q, flip_h_q, rot_q};
      AddrWinPos:     read_value = {6'd0, win_y_q, 6'd0, win_x_q};
      AddrWinSize:    read_value = {6'd0, win_h_q, 6'd0, win_w_q};
      AddrYHdrBaseLo: read_value = {y_hdr_base_q[31:5], 5'd0};
      AddrYHdrBaseHi: read_value = {24'd0, y_hdr_base_q[39:32]};
      AddrYHdrPitch:  read_value = {12'd0, y_hdr_pitch_q, 5'd0};
      AddrYPayBaseLo: read_value = {y_pay_base_q[31:7], 7'd0};
      AddrYPayBaseHi: read_value = {24'd0, y_pay_base_q[39:32]};
      AddrYPayPitch:  read_value = {12'd0, y_pay_pitch_q, 7'd0};
      AddrCHdrBaseLo: read_value = {c_hdr_base_q[31:5], 5'd0};
      AddrCHdrBaseHi: read_value = {24'd0, c_hdr_base_q[39:32]};
      AddrCHdrPitch:  read_value = {12'd0, c_hdr_pitch_q, 5'd0};
      AddrCPayBaseLo: read_value = {c_pay_base_q[31:6], 6'd0};
      AddrCPayBaseHi: read_value = {24'd0, c_pay_base_q[39:32]};
      AddrCPayPitch:  read_value = {12'd0, c_pay_pitch_q, 6'd0};
      AddrStatus:     read_value = {29'd0, commit_busy, walker_busy_sync, frame_active_sync};
      AddrIrqStatus:  read_value = {24'd0, irq_status_q};
      AddrIrqEnable:  read_value = {24'd0, irq_enable_q};
      AddrLateLines:  read_value = {16'd0, late_lines_count};
      AddrResyncs:    read_value = {16'd0, resyncs_count};
      default: begin
        read_value = 32'd0;
        mapped = 1'b0;
      end
    endcase
    if (!aligned) begin
      read_value = 32'd0;
    end
  end

  // Read data and error are registered in the setup phase, so the access
  // phase drives flop outputs with no wait state. A setup phase while a
  // reset synchronizer still holds is loaded too, because its access waits
  // for pready and then completes with these flops. The power-on reset
  // clears them only while psel is 0, so it never replaces the answer of an
  // access that waits in its access phase.
  always_ff @(posedge clk) begin
    if (setup_phase) begin
      read_data_q   <= read_value;
      slave_error_q <= ~mapped;
    end else if (!por_rst_n && !psel) begin
      read_data_q   <= 32'd0;
      slave_error_q <= 1'b0;
    end
  end

  assign prdata  = read_data_q & {32{rst_n}};
  assign pready  = rst_n;
  assign pslverr = slave_error_q & rst_n;

  // CONTROL
  assign commit_busy    = pending_q | taken_sync;
  assign commit_write   = write_access & (word_addr == AddrCtrl) & pwdata[1];
  assign commit_take    = commit_write & ~commit_busy;
  assign commit_ignored = commit_write & commit_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else if (write_access && word_addr == AddrCtrl) begin
      enable_q <= pwdata[0];
    end
  end

  // Commit handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (commit_take) begin
      pending_q <= 1'b1;
    end else if (taken_sync) begin
      pending_q <= 1'b0;
    end
  end

  assign ctrl_enable = enable_q;
  assign cfg_pending = pending_q;

  // MODE SELECT
  // REQ resets to the select, so an APB reset alone never asks for a switch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_request_q <= mode_sel_q;
    end else if (write_access && word_addr == AddrMode) begin
      mode_request_q <= pwdata[0];
    end
  end

  // The select follows REQ only while the core acknowledges, so it moves in
  // vertical blank, and a withdrawn request moves it straight back.
  always_ff @(posedge clk or negedge por_async_n) begin
    if (!por_async_n) begin
      mode_sel_q <= 1'b0;
    end else if (rst_n && ack_sync) begin
      mode_sel_q <= mode_request_q;
    end
  end

  // The request is taken from the registered select, so it falls one cycle
  // after the select has moved and the core never sees it drop first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_req_q <= 1'b0;
    end else begin
      mode_req_q <= mode_request_q ^ mode_sel_q;
    end
  end

  assign mode_req = mode_req_q;
  assign mode_sel = mode_sel_q;

  assign mode_active  = disp_on_sync;
  assign mode_settled = (mode_sel_q ? (disp_on_sync & ~lp_on_sync) : (lp_on_sync & ~disp_on_sync))
                      & (mode_sel_q == mode_request_q);

  // STAGED SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_q         <= '0;
      flip_h_q      <= 1'b0;
      flip_v_q      <= 1'b0;
      win_x_q       <= '0;
      win_y_q       <= '0;
      win_w_q       <= '0;
      win_h_q       <= '0;
      y_hdr_base_q  <= '0;
      y_hdr_pitch_q <= '0;
      y_pay_base_q  <= '0;
      y_pay_pitch_q <= '0;
      c_hdr_base_q  <= '0;
      c_hdr_pitch_q <= '0;
      c_pay_base_q  <= '0;
      c_pay_pitch_q <= '0;
    end else if (write_access) begin
      case (word_addr)
        AddrOrient: begin
          rot_q    <= pwdata[1:0];
          flip_h_q <= pwdata[2];
          flip_v_q <= pwdata[3];
        end
        AddrWinPos: begin
          win_x_q <= pwdata[9:0];
          win_y_q <= pwdata[25:16];
        end
        AddrWinSize: begin
          win_w_q <= pwdata[9:0];
          win_h_q <= pwdata[25:16];
        end
        AddrYHdrBaseLo: y_hdr_base_q[31:5]  <= pwdata[31:5];
        AddrYHdrBaseHi: y_hdr_base_q[39:32] <= pwdata[7:0];
        AddrYHdrPitch:  y_hdr_pitch_q       <= pwdata[19:5];
        AddrYPayBaseLo: y_pay_base_q[31:7]  <= pwdata[31:7];
        AddrYPayBaseHi: y_pay_base_q[39:32] <= pwdata[7:0];
        AddrYPayPitch:  y_pay_pitch_q       <= pwdata[19:7];
        AddrCHdrBaseLo: c_hdr_base_q[31:5]  <= pwdata[31:5];
        AddrCHdrBaseHi: c_hdr_base_q[39:32] <= pwdata[7:0];
        AddrCHdrPitch:  c_hdr_pitch_q       <= pwdata[19:5];
        AddrCPayBaseLo: c_pay_base_q[31:6]  <= pwdata[31:6];
        AddrCPayBaseHi: c_pay_base_q[39:32] <= pwdata[7:0];
        AddrCPayPitch:  c_pay_pitch_q       <= pwdata[19:6];
        default: ;
      endcase
    end
  end

  // SNAPSHOT
  // An APB reset clears the snapshot one cycle after it drops cfg_pending,
  // so the core never copies it while it changes.
  always_ff @(posedge clk) begin
    if (!rst_n && !pending_q) begin
      snap_rot         <= '0;
      snap_flip_h      <= 1'b0;
      snap_flip_v      <= 1'b0;
      snap_win_x       <= '0;
      snap_win_y       <= '0;
      snap_win_w       <= '0;
      snap_win_h       <= '0;
      snap_y_hdr_base  <= '0;
      snap_y_hdr_pitch <= '0;
      snap_y_pay_base  <= '0;
      snap_y_pay_pitch <= '0;
      snap_c_hdr_base  <= '0;
      snap_c_hdr_pitch <= '0;
      snap_c_pay_base  <= '0;
      snap_c_pay_pitch <= '0;
    end else if (rst_n && commit_take) begin
      snap_rot         <= rot_q;
      snap_flip_h      <= flip_h_q;
      snap_flip_v      <= flip_v_q;
      snap_win_x       <= win_x_q;
      snap_win_y       <= win_y_q;
      snap_win_w       <= win_w_q;
      snap_win_h       <= win_h_q;
      snap_y_hdr_base  <= y_hdr_base_q;
      snap_y_hdr_pitch <= y_hdr_pitch_q;
      snap_y_pay_base  <= y_pay_base_q;
      snap_y_pay_pitch <= y_pay_pitch_q;
      snap_c_hdr_base  <= c_hdr_base_q;
      snap_c_hdr_pitch <= c_hdr_pitch_q;
      snap_c_pay_base  <= c_pay_base_q;
      snap_c_pay_pitch <= c_pay_pitch_q;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      toggle_seen_q <= '0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign toggle_event = toggle_sync ^ toggle_seen_q;
  assign event_seen   = toggle_seen_q;

  always_comb begin
    irq_event                   = '0;
    irq_event[IrqFrameDone]     = toggle_event[0];
    irq_event[IrqLateLine]      = toggle_event[1];
    irq_event[IrqResync]        = toggle_event[2];
    irq_event[IrqBadWindow]     = toggle_event[3];
    irq_event[IrqModeDone]      = toggle_event[4];
    irq_event[IrqBadHeader]     = toggle_event[5];
    irq_event[IrqAxiError]      = toggle_event[6];
    irq_event[IrqCommitIgnored] = commit_ignored;
  end

  assign irq_clear = (write_access && word_addr == AddrIrqStatus) ? pwdata[7:0] : 8'd0;

  // An event in the cycle of its clear leaves the bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else if (write_access && word_addr == AddrIrqEnable) begin
      irq_enable_q <= pwdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // COUNTERS
  always_comb begin
    late_lines_count = '0;
    resyncs_count    = '0;
    for (int shift = 0; shift < 16; shift++) begin
      late_lines_count = late_lines_count ^ (late_lines_sync >> shift);
      resyncs_count    = resyncs_count ^ (resyncs_sync >> shift);
    end
  end

endmodule
