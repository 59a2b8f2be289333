// Rotating tiled-YUV surface fetch of one video pipe.
module munia_pfe #(
  parameter int LUMA_LANES = 4
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_disp,
  input  logic         clk_lp,
  input  logic         clk_fab,
  input  logic         clk_apb,
  input  logic         clk_test,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_apb_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // AXI READ MASTER
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_rid,           // one ID in use
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // PIXEL PORT
  output logic [59:0]  px_data,
  output logic         px_valid,
  input  logic         px_ready,
  output logic         px_sof,
  output logic         px_eol,
  input  logic         px_line_start,
  input  logic         px_frame_start,
  output logic         px_clk_src,
  output logic         px_clk_settled,
  input  logic         px_mixer_src,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  localparam int CHROMA_LANES = LUMA_LANES / 2;

  // CLOCKS
  logic clk_core;
  logic clk_fab_tree;
  logic clk_apb_tree;
  logic mode_sel;
  logic disp_on;
  logic lp_on;
  logic por_n;

  // Power-on reset: all three domain resets asserted together
  assign por_n = rst_core_n | rst_fab_n | rst_apb_n;

  pfe_clock_switch u_clock_switch (
    .clk_disp  (clk_disp),
    .clk_lp    (clk_lp),
    .clk_test  (clk_test),
    .por_n     (por_n),
    .test_mode (test_mode),
    .select    (mode_sel),
    .clk_core  (clk_core),
    .disp_on   (disp_on),
    .lp_on     (lp_on)
  );

  pfe_test_clock_mux u_fab_clock_mux (
    .clk_func  (clk_fab),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (clk_fab_tree)
  );

  pfe_test_clock_mux u_apb_clock_mux (
    .clk_func  (clk_apb),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (clk_apb_tree)
  );

  // RESETS
  logic queue_n;
  logic core_rst_n;
  logic core_queue_rst_n;
  logic core_por_rst_n;
  logic fab_rst_n;
  logic fab_queue_rst_n;
  logic fab_por_rst_n;
  logic apb_rst_n;
  logic apb_por_rst_n;
  logic apb_por_async_n;

  // The queues between fab and core are reset by either domain
  assign queue_n = rst_core_n & rst_fab_n;

  pfe_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  pfe_reset_sync u_reset_core_queue (
    .clk        (clk_core),
    .rst_n      (queue_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_queue_rst_n)
  );

  pfe_reset_sync u_reset_core_por (
    .clk        (clk_core),
    .rst_n      (por_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_por_rst_n)
  );

  pfe_reset_sync u_reset_fab (
    .clk        (clk_fab_tree),
    .rst_n      (rst_fab_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_rst_n)
  );

  pfe_reset_sync u_reset_fab_queue (
    .clk        (clk_fab_tree),
    .rst_n      (queue_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_queue_rst_n)
  );

  pfe_reset_sync u_reset_fab_por (
    .clk        (clk_fab_tree),
    .rst_n      (por_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_por_rst_n)
  );

  pfe_reset_sync u_reset_apb (
    .clk        (clk_apb_tree),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  pfe_reset_sync u_reset_apb_por (
    .clk        (clk_apb_tree),
    .rst_n      (por_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_por_rst_n)
  );

  // Asynchronous reset of the mode select only, kept apart from the
  // synchronous use above
  pfe_reset_sync u_reset_mode_sel (
    .clk        (clk_apb_tree),
    .rst_n      (por_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_por_async_n)
  );

  // INTERCONNECT
  logic         ctrl_enable;
  logic         cfg_pending;
  logic         cfg_taken;
  logic         mode_req;
  logic         mode_ack;

  logic [1:0]   snap_rot;
  logic         snap_flip_h;
  logic         snap_flip_v;
  logic [9:0]   snap_win_x;
  logic [9:0]   snap_win_y;
  logic [9:0]   snap_win_w;
  logic [9:0]   snap_win_h;
  logic [39:5]  snap_y_hdr_base;
  logic [19:5]  snap_y_hdr_pitch;
  logic [39:7]  snap_y_pay_base;
  logic [19:7]  snap_y_pay_pitch;
  logic [39:5]  snap_c_hdr_base;
  logic [19:5]  snap_c_hdr_pitch;
  logic [39:6]  snap_c_pay_base;
  logic [19:6]  snap_c_pay_pitch;

  logic [1:0]   cfg_rot;
  logic         cfg_flip_h;
  logic         cfg_flip_v;
  logic [9:0]   cfg_win_x;
  logic [9:0]   cfg_win_y;
  logic [9:0]   cfg_win_w;
  logic [9:0]   cfg_win_h;
  logic [39:5]  cfg_y_hdr_base;
  logic [19:5]  cfg_y_hdr_pitch;
  logic [39:7]  cfg_y_pay_base;
  logic [19:7]  cfg_y_pay_pitch;
  logic [39:5]  cfg_c_hdr_base;
  logic [19:5]  cfg_c_hdr_pitch;
  logic [39:6]  cfg_c_pay_base;
  logic [19:6]  cfg_c_pay_pitch;
  logic [8:0]   cfg_line_tiles;
  logic [9:0]   cfg_strips;

  logic         frame_run;
  logic         fetch_run;
  logic         read_clear;
  logic         stop_writes;
  logic         line_strobe;
  logic         px_enable;
  logic         frame_done;
  logic         late_line;
  logic         starved;
  logic [4:0]   core_event_toggle;
  logic [1:0]   fab_event_toggle;
  logic [6:0]   event_seen;
  logic [15:0]  late_lines_gray;
  logic [15:0]  resyncs_gray;

  logic         walker_idle;
  logic         walker_busy;
  logic         queue_clear;
  logic         bad_header;
  logic         axi_error;

  logic         luma_desc_valid;
  logic [29:0]  luma_desc_data;
  logic         luma_desc_full;
  logic         chroma_desc_valid;
  logic [29:0]  chroma_desc_data;
  logic         chroma_desc_full;
  logic         beat_valid;
  logic         beat_plane;
  logic [255:0] beat_data;
  logic [6:0]   luma_free;
  logic [6:0]   chroma_free;

  logic         luma_queue_valid;
  logic [29:0]  luma_queue_data;
  logic         luma_queue_ready;
  logic         chroma_queue_valid;
  logic [29:0]  chroma_queue_data;
  logic         chroma_queue_ready;
  logic         luma_beat_valid;
  logic [255:0] luma_beat_data;
  logic         luma_beat_ready;
  logic         chroma_beat_valid;
  logic [255:0] chroma_beat_data;
  logic         chroma_beat_ready;

  logic                      luma_sample_valid;
  logic                      luma_sample_ready;
  logic [LUMA_LANES*10-1:0]  luma_sample_data;
  logic [5:0]                luma_sample_index;
  logic                      luma_sample_tile_last;
  logic                      luma_sample_strip_last;
  logic                      chroma_sample_valid;
  logic                      chroma_sample_ready;
  logic [CHROMA_LANES*10-1:0] chroma_sample_data;
  logic [5:0]                chroma_sample_index;
  logic                      chroma_sample_tile_last;
  logic                      chroma_sample_strip_last;

  logic [9:0]   strips_written_both;
  logic [9:0]   strips_read_both;
  logic [9:0]   luma_strips_written;
  logic [9:0]   luma_strips_read;
  logic         luma_read_waiting;
  logic [9:0]   chroma_strips_written;
  logic [9:0]   chroma_strips_read;
  logic         chroma_read_waiting;
  logic         read_blocked;

  logic         luma_word_valid;
  logic [239:0] luma_word_data;
  logic [1:0]   luma_word_segments;
  logic         luma_word_line_last;
  logic         luma_word_frame_last;
  logic         luma_word_ready;
  logic         chroma_word_valid;
  logic [239:0] chroma_word_data;
  logic         chroma_word_ready;

  logic         pair_valid;
  logic [59:0]  pair_data;
  logic         pair_sof;
  logic         pair_eol;
  logic         pair_eof;
  logic         pair_ready;
  logic         upsampler_idle;

  // REGISTERS
  pfe_apb_regs u_apb_regs (
    .clk               (clk_apb_tree),
    .rst_n             (apb_rst_n),
    .por_rst_n         (apb_por_rst_n),
    .por_async_n       (apb_por_async_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .irq               (apb_irq),
    .ctrl_enable       (ctrl_enable),
    .cfg_pending       (cfg_pending),
    .cfg_taken         (cfg_taken),
    .mode_req          (mode_req),
    .mode_ack          (mode_ack),
    .mode_sel          (mode_sel),
    .snap_rot          (snap_rot),
    .snap_flip_h       (snap_flip_h),
    .snap_flip_v       (snap_flip_v),
    .snap_win_x        (snap_win_x),
    .snap_win_y        (snap_win_y),
    .snap_win_w        (snap_win_w),
    .snap_win_h        (snap_win_h),
    .snap_y_hdr_base   (snap_y_hdr_base),
    .snap_y_hdr_pitch  (snap_y_hdr_pitch),
    .snap_y_pay_base   (snap_y_pay_base),
    .snap_y_pay_pitch  (snap_y_pay_pitch),
    .snap_c_hdr_base   (snap_c_hdr_base),
    .snap_c_hdr_pitch  (snap_c_hdr_pitch),
    .snap_c_pay_base   (snap_c_pay_base),
    .snap_c_pay_pitch  (snap_c_pay_pitch),
    .frame_active      (frame_run),
    .walker_busy       (walker_busy),
    .disp_on           (disp_on),
    .lp_on             (lp_on),
    .core_event_toggle (core_event_toggle),
    .fab_event_toggle  (fab_event_toggle),
    .event_seen        (event_seen),
    .late_lines_gray   (late_lines_gray),
    .resyncs_gray      (resyncs_gray)
  );

  // FRAME CONTROL
  pfe_frame_ctrl u_frame_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .por_rst_n        (core_por_rst_n),
    .queue_rst_n      (core_queue_rst_n),
    .px_frame_start   (px_frame_start),
    .px_line_start    (px_line_start),
    .px_mixer_src     (px_mixer_src),
    .px_clk_src       (px_clk_src),
    .px_clk_settled   (px_clk_settled),
    .ctrl_enable      (ctrl_enable),
    .cfg_pending      (cfg_pending),
    .cfg_taken        (cfg_taken),
    .mode_req         (mode_req),
    .mode_ack         (mode_ack),
    .mode_sel         (mode_sel),
    .snap_rot         (snap_rot),
    .snap_flip_h      (snap_flip_h),
    .snap_flip_v      (snap_flip_v),
    .snap_win_x       (snap_win_x),
    .snap_win_y       (snap_win_y),
    .snap_win_w       (snap_win_w),
    .snap_win_h       (snap_win_h),
    .snap_y_hdr_base  (snap_y_hdr_base),
    .snap_y_hdr_pitch (snap_y_hdr_pitch),
    .snap_y_pay_base  (snap_y_pay_base),
    .snap_y_pay_pitch (snap_y_pay_pitch),
    .snap_c_hdr_base  (snap_c_hdr_base),
    .snap_c_hdr_pitch (snap_c_hdr_pitch),
    .snap_c_pay_base  (snap_c_pay_base),
    .snap_c_pay_pitch (snap_c_pay_pitch),
    .disp_on          (disp_on),
    .lp_on            (lp_on),
    .walker_idle      (walker_idle),
    .fetch_run        (fetch_run),
    .cfg_rot          (cfg_rot),
    .cfg_flip_h       (cfg_flip_h),
    .cfg_flip_v       (cfg_flip_v),
    .cfg_win_x        (cfg_win_x),
    .cfg_win_y        (cfg_win_y),
    .cfg_win_w        (cfg_win_w),
    .cfg_win_h        (cfg_win_h),
    .cfg_y_hdr_base   (cfg_y_hdr_base),
    .cfg_y_hdr_pitch  (cfg_y_hdr_pitch),
    .cfg_y_pay_base   (cfg_y_pay_base),
    .cfg_y_pay_pitch  (cfg_y_pay_pitch),
    .cfg_c_hdr_base   (cfg_c_hdr_base),
    .cfg_c_hdr_pitch  (cfg_c_hdr_pitch),
    .cfg_c_pay_base   (cfg_c_pay_base),
    .cfg_c_pay_pitch  (cfg_c_pay_pitch),
    .cfg_line_tiles   (cfg_line_tiles),
    .cfg_strips       (cfg_strips),
    .frame_run        (frame_run),
    .stop_writes      (stop_writes),
    .line_strobe      (line_strobe),
    .px_enable        (px_enable),
    .frame_done       (frame_done),
    .late_line        (late_line),
    .starved          (starved),
    .event_toggle     (core_event_toggle),
    .event_seen       (event_seen[4:0]),
    .late_lines_gray  (late_lines_gray),
    .resyncs_gray     (resyncs_gray)
  );

  // The core read sides of the queues stay clear between frames
  assign read_clear = ~frame_run;

  // FAB SIDE
  pfe_walker u_walker (
    .clk               (clk_fab_tree),
    .rst_n             (fab_rst_n),
    .fetch_run         (fetch_run),
    .rot               (cfg_rot),
    .flip_h            (cfg_flip_h),
    .flip_v            (cfg_flip_v),
    .win_x             (cfg_win_x),
    .win_y             (cfg_win_y),
    .win_w             (cfg_win_w),
    .win_h             (cfg_win_h),
    .y_hdr_base        (cfg_y_hdr_base),
    .y_hdr_pitch       (cfg_y_hdr_pitch),
    .y_pay_base        (cfg_y_pay_base),
    .y_pay_pitch       (cfg_y_pay_pitch),
    .c_hdr_base        (cfg_c_hdr_base),
    .c_hdr_pitch       (cfg_c_hdr_pitch),
    .c_pay_base        (cfg_c_pay_base),
    .c_pay_pitch       (cfg_c_pay_pitch),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .luma_desc_valid   (luma_desc_valid),
    .luma_desc_data    (luma_desc_data),
    .luma_desc_full    (luma_desc_full),
    .chroma_desc_valid (chroma_desc_valid),
    .chroma_desc_data  (chroma_desc_data),
    .chroma_desc_full  (chroma_desc_full),
    .beat_valid        (beat_valid),
    .beat_plane        (beat_plane),
    .beat_data         (beat_data),
    .luma_free         (luma_free),
    .chroma_free       (chroma_free),
    .queue_clear       (queue_clear),
    .walker_idle       (walker_idle),
    .walker_busy       (walker_busy),
    .bad_header        (bad_header),
    .axi_error         (axi_error)
  );

  // Fixed AXI attributes: one ID, 32-byte INCR beats, bufferable and modifiable
  assign m_axi_arid    = 4'd0;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'd0;

  // Fab events
  pfe_event_toggle #(
    .WIDTH (2)
  ) u_fab_events (
    .clk         (clk_fab_tree),
    .rst_n       (fab_rst_n),
    .por_rst_n   (fab_por_rst_n),
    .event_in    ({axi_error, bad_header}),
    .toggle_seen (event_seen[6:5]),
    .toggle      (fab_event_toggle)
  );

  // QUEUES
  pfe_desc_fifo u_luma_desc_fifo (
    .wr_clk   (clk_fab_tree),
    .wr_rst_n (fab_queue_rst_n),
    .wr_clear (queue_clear),
    .wr_valid (luma_desc_valid),
    .wr_data  (luma_desc_data),
    .wr_full  (luma_desc_full),
    .rd_clk   (clk_core),
    .rd_rst_n (core_queue_rst_n),
    .rd_clear (read_clear),
    .rd_valid (luma_queue_valid),
    .rd_data  (luma_queue_data),
    .rd_ready (luma_queue_ready)
  );

  pfe_desc_fifo u_chroma_desc_fifo (
    .wr_clk   (clk_fab_tree),
    .wr_rst_n (fab_queue_rst_n),
    .wr_clear (queue_clear),
    .wr_valid (chroma_desc_valid),
    .wr_data  (chroma_desc_data),
    .wr_full  (chroma_desc_full),
    .rd_clk   (clk_core),
    .rd_rst_n (core_queue_rst_n),
    .rd_clear (read_clear),
    .rd_valid (chroma_queue_valid),
    .rd_data  (chroma_queue_data),
    .rd_ready (chroma_queue_ready)
  );

  pfe_return_buffer u_return_buffer (
    .scan_en           (scan_en),
    .wr_clk            (clk_fab_tree),
    .wr_rst_n          (fab_queue_rst_n),
    .wr_clear          (queue_clear),
    .wr_valid          (beat_valid),
    .wr_plane          (beat_plane),
    .wr_data           (beat_data),
    .luma_free         (luma_free),
    .chroma_free       (chroma_free),
    .rd_clk            (clk_core),
    .rd_rst_n          (core_queue_rst_n),
    .rd_clear          (read_clear),
    .luma_beat_valid   (luma_beat_valid),
    .luma_beat_data    (luma_beat_data),
    .luma_beat_ready   (luma_beat_ready),
    .chroma_beat_valid (chroma_beat_valid),
    .chroma_beat_data  (chroma_beat_data),
    .chroma_beat_ready (chroma_beat_ready)
  );

  // DECODERS
  pfe_tile_decoder #(
    .LANES  (LUMA_LANES),
    .CHROMA (1'b0)
  ) u_luma_decoder (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .frame_run         (frame_run),
    .desc_valid        (luma_queue_valid),
    .desc_data         (luma_queue_data),
    .desc_ready        (luma_queue_ready),
    .beat_valid        (luma_beat_valid),
    .beat_data         (luma_beat_data),
    .beat_ready        (luma_beat_ready),
    .sample_valid      (luma_sample_valid),
    .sample_ready      (luma_sample_ready),
    .sample_data       (luma_sample_data),
    .sample_index      (luma_sample_index),
    .sample_tile_last  (luma_sample_tile_last),
    .sample_strip_last (luma_sample_strip_last)
  );

  pfe_tile_decoder #(
    .LANES  (CHROMA_LANES),
    .CHROMA (1'b1)
  ) u_chroma_decoder (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .frame_run         (frame_run),
    .desc_valid        (chroma_queue_valid),
    .desc_data         (chroma_queue_data),
    .desc_ready        (chroma_queue_ready),
    .beat_valid        (chroma_beat_valid),
    .beat_data         (chroma_beat_data),
    .beat_ready        (chroma_beat_ready),
    .sample_valid      (chroma_sample_valid),
    .sample_ready      (chroma_sample_ready),
    .sample_data       (chroma_sample_data),
    .sample_index      (chroma_sample_index),
    .sample_tile_last  (chroma_sample_tile_last),
    .sample_strip_last (chroma_sample_strip_last)
  );

  // ROTATION BUFFERS
  pfe_rotation_buffer #(
    .CHROMA (1'b0),
    .LANES  (LUMA_LANES)
  ) u_luma_rotation (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .frame_run           (frame_run),
    .cfg_rot             (cfg_rot),
    .cfg_flip_h          (cfg_flip_h),
    .cfg_flip_v          (cfg_flip_v),
    .cfg_line_tiles      (cfg_line_tiles),
    .cfg_strips          (cfg_strips),
    .stop_writes         (stop_writes),
    .sample_valid        (luma_sample_valid),
    .sample_ready        (luma_sample_ready),
    .sample_data         (luma_sample_data),
    .sample_index        (luma_sample_index),
    .sample_tile_last    (luma_sample_tile_last),
    .sample_strip_last   (luma_sample_strip_last),
    .strips_written_both (strips_written_both),
    .strips_read_both    (strips_read_both),
    .strips_written      (luma_strips_written),
    .strips_read         (luma_strips_read),
    .read_waiting        (luma_read_waiting),
    .word_valid          (luma_word_valid),
    .word_data           (luma_word_data),
    .word_segments       (luma_word_segments),
    .word_line_last      (luma_word_line_last),
    .word_frame_last     (luma_word_frame_last),
    .word_ready          (luma_word_ready)
  );

  // The upsampler takes segment count and line marks from the luma words
  /* verilator lint_off PINCONNECTEMPTY */
  pfe_rotation_buffer #(
    .CHROMA (1'b1),
    .LANES  (CHROMA_LANES)
  ) u_chroma_rotation (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .frame_run           (frame_run),
    .cfg_rot             (cfg_rot),
    .cfg_flip_h          (cfg_flip_h),
    .cfg_flip_v          (cfg_flip_v),
    .cfg_line_tiles      (cfg_line_tiles),
    .cfg_strips          (cfg_strips),
    .stop_writes         (stop_writes),
    .sample_valid        (chroma_sample_valid),
    .sample_ready        (chroma_sample_ready),
    .sample_data         (chroma_sample_data),
    .sample_index        (chroma_sample_index),
    .sample_tile_last    (chroma_sample_tile_last),
    .sample_strip_last   (chroma_sample_strip_last),
    .strips_written_both (strips_written_both),
    .strips_read_both    (strips_read_both),
    .strips_written      (chroma_strips_written),
    .strips_read         (chroma_strips_read),
    .read_waiting        (chroma_read_waiting),
    .word_valid          (chroma_word_valid),
    .word_data           (chroma_word_data),
    .word_segments       (),
    .word_line_last      (),
    .word_frame_last     (),
    .word_ready          (chroma_word_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pfe_strip_tracker u_strip_tracker (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .frame_run             (frame_run),
    .stop_writes           (stop_writes),
    .luma_strips_written   (luma_strips_written),
    .chroma_strips_written (chroma_strips_written),
    .luma_strips_read      (luma_strips_read),
    .chroma_strips_read    (chroma_strips_read),
    .luma_read_waiting     (luma_read_waiting),
    .chroma_read_waiting   (chroma_read_waiting),
    .strips_written_both   (strips_written_both),
    .strips_read_both      (strips_read_both),
    .read_blocked          (read_blocked)
  );

  // UPSAMPLER AND OUTPUT
  pfe_upsampler u_upsampler (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .frame_run            (frame_run),
    .luma_word_valid      (luma_word_valid),
    .luma_word_data       (luma_word_data),
    .luma_word_segments   (luma_word_segments),
    .luma_word_line_last  (luma_word_line_last),
    .luma_word_frame_last (luma_word_frame_last),
    .luma_word_ready      (luma_word_ready),
    .chroma_word_valid    (chroma_word_valid),
    .chroma_word_data     (chroma_word_data),
    .chroma_word_ready    (chroma_word_ready),
    .pair_valid           (pair_valid),
    .pair_data            (pair_data),
    .pair_sof             (pair_sof),
    .pair_eol             (pair_eol),
    .pair_eof             (pair_eof),
    .pair_ready           (pair_ready),
    .idle                 (upsampler_idle)
  );

  pfe_output u_output (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .frame_run      (frame_run),
    .px_enable      (px_enable),
    .line_strobe    (line_strobe),
    .cfg_strips     (cfg_strips),
    .read_blocked   (read_blocked),
    .upsampler_idle (upsampler_idle),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_sof       (pair_sof),
    .pair_eol       (pair_eol),
    .pair_eof       (pair_eof),
    .pair_ready     (pair_ready),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_ready       (px_ready),
    .frame_done     (frame_done),
    .late_line      (late_line),
    .starved        (starved)
  );

  // SCAN
  // Chains are stitched after synthesis, so scan_out is only a placeholder
  // here and scan_in has no reader in the RTL. scan_en holds the macro
  // enables off in the rotation and return buffers.
  assign scan_out = 16'd0;

endmodule
