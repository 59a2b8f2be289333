`timescale 1ns/1ps

module munia_pfe_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_MODE       = 12'h004;
  localparam logic [11:0] REG_ORIENT     = 12'h008;
  localparam logic [11:0] REG_WIN_POS    = 12'h00C;
  localparam logic [11:0] REG_WIN_SIZE   = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h050;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h054;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h058;
  localparam logic [11:0] REG_LATE_LINES = 12'h05C;
  localparam logic [11:0] REG_RESYNCS    = 12'h060;

  localparam int IRQ_FRAME_DONE     = 0;
  localparam int IRQ_LATE_LINE      = 1;
  localparam int IRQ_RESYNC         = 2;
  localparam int IRQ_BAD_HEADER     = 3;
  localparam int IRQ_AXI_ERROR      = 4;
  localparam int IRQ_BAD_WINDOW     = 5;
  localparam int IRQ_MODE_DONE      = 6;
  localparam int IRQ_COMMIT_IGNORED = 7;

  localparam logic [31:0] FLAG_FUNC_HI    = 32'h1;
  localparam logic [31:0] FLAG_BAD_HEADER = 32'h4;

  localparam int EXPECT_MAX = 32768;
  localparam int REGS_MAX = 64;
  localparam logic [43:0] REGS_END = 44'hFFF_0000_0000;
  localparam logic [63:0] EXPECT_END = 64'hFFFF_FFFF_FFFF_FFFF;

  // CLOCKS AND RESETS
  logic clk_disp = 1'b0;
  logic clk_lp = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_test = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  // NORTH
  wire [3:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  wire         m_axi_arvalid;
  wire         m_axi_arready;
  wire [3:0]   m_axi_rid;
  wire [255:0] m_axi_rdata;
  wire [1:0]   m_axi_rresp;
  wire         m_axi_rlast;
  wire         m_axi_rvalid;
  wire         m_axi_rready;

  // EAST
  wire [59:0]  px_data;
  wire         px_valid;
  wire         px_sof;
  wire         px_eol;
  wire         px_clk_src;
  wire         px_clk_settled;
  logic        px_ready = 1'b0;
  logic        px_line_start = 1'b0;
  logic        px_frame_start = 1'b0;
  logic        px_mixer_src = 1'b0;

  // WEST
  wire         apb_psel;
  wire         apb_penable;
  wire         apb_pwrite;
  wire [11:0]  apb_paddr;
  wire [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  munia_pfe dut (
    .clk_disp       (clk_disp),
    .clk_lp         (clk_lp),
    .clk_fab        (clk_fab),
    .clk_apb        (clk_apb),
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .rst_apb_n      (rst_apb_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .px_data        (px_data),
    .px_valid       (px_valid),
    .px_ready       (px_ready),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_line_start  (px_line_start),
    .px_frame_start (px_frame_start),
    .px_clk_src     (px_clk_src),
    .px_clk_settled (px_clk_settled),
    .px_mixer_src   (px_mixer_src),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq)
  );

  pfe_axi_memory axi_memory (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  pfe_apb_master apb (
    .clk     (clk_apb),
    .rst_n   (rst_apb_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr),
    .irq     (apb_irq)
  );

  // RUN STATE
  string       test_name = "workload";
  int          seed = 1;
  int          errors = 0;
  logic        finished = 1'b0;
  logic        monitors_on = 1'b0;
  logic        mode_hi = 1'b0;
  logic        disp_stopped = 1'b0;
  logic        test_stopped = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // CASE DATA
  logic [43:0] case_regs [0:REGS_MAX-1];
  logic [31:0] case_info [0:7];
  logic [63:0] expect_mem [0:EXPECT_MAX-1];
  string       case_name = "";
  int          expect_pairs = 0;
  int          expect_lines = 0;
  int          pairs_per_line = 0;
  int          case_frames = 0;
  logic [31:0] case_flags = 32'd0;

  // MIXER
  logic        mixer_on = 1'b0;
  logic        mixer_src = 1'b0;
  logic        mixer_src_next = 1'b0;
  longint      mixer_cycle = 0;
  logic        follow_on = 1'b1;
  int          follow_wait = 0;
  int          follow_delay = 3;
  int          mixer_switches = 0;
  logic        ready_next = 1'b1;
  logic        line_start_next = 1'b0;
  logic        frame_start_next = 1'b0;
  int          ready_percent = 100;
  longint      ready_low_until = 0;

  // TIMING GENERATOR
  logic        timing_start = 1'b0;
  logic        timing_busy = 1'b0;
  logic        timing_hold_last = 1'b0;
  logic        timing_abort = 1'b0;
  logic        timing_pause = 1'b0;
  int          timing_lines = 0;
  int          timing_period = 1;
  int          strobe_period = 0;                  // cycles between line strobes, 0 for one line time
  int          timing_blank = 0;                   // blank cycles after every line
  int          timing_blank_random = 0;            // up to this many more
  int          timing_line = 0;
  int          timing_count = 0;
  int          timing_total = 0;
  int          timing_resync_line = -1;
  int          timing_extra = 0;                   // strobes beyond the frame's lines
  int          timing_split = 0;                   // cycles from px_frame_start to line 0's strobe
  int          timing_frames = 0;
  int          stray_strobes = 0;                  // cycles of line and frame strobe outside the timing
  logic [3:0]  strobe_pattern = 4'd0;              // line and frame strobes in the next cycles, bit 0 first
  longint      source_exempt_until = -1;
  longint      strobe_cycle [0:4095];
  int          strobes_seen = 0;
  logic        strobe_in_flight = 1'b0;

  // CORE RESET REQUESTS
  logic        core_reset_assert = 1'b0;
  logic        core_reset_release = 1'b0;
  logic        release_strobes = 1'b0;
  logic        core_reset_seen = 1'b0;             // rst_core_n low at the last mixer edge
  logic [2:0]  reset_reported = 3'b000;

  // CHECKER
  logic        frame_open = 1'b0;
  int          pair_index = 0;
  int          lines_done = 0;
  int          frames_checked = 0;
  int          frames_partial = 0;
  int          mismatches = 0;
  int          pairs_accepted = 0;
  logic        allow_partial = 1'b0;
  logic        expect_quiet = 1'b0;
  longint      frame_first_accept = 0;
  logic        hold_valid = 1'b0;
  logic [61:0] hold_pair = 62'd0;
  longint      exempt_until = -1;
  logic        first_valid_pending = 1'b1;
  logic        measure = 1'b0;
  int          latency_max = 0;
  int          latency_lines = 0;
  real         px_per_cycle_min = 1.0e9;
  real         frame_rate = 0.0;                   // pixels per cycle of the last whole frame
  logic        gap_check = 1'b0;
  int          gaps = 0;
  int          owed_max = 0;
  logic        frame_source = 1'b0;                // px_clk_src at the frame's first pair
  logic        frame_reset_seen = 1'b0;            // core reset since the frame's first pair
  logic        line0_check = 1'b0;
  int          line0_frames = 0;
  logic        late_watch = 1'b0;                  // judge each line at the port against its due cycle
  int          watch_line = 0;                     // next line to judge
  longint      watch_due = -1;
  longint      watch_end = -1;                     // cycle in which the line before it ended
  int          port_late = 0;
  logic        drop_check = 1'b0;                  // the resynchronizing strobe asks for a line not yet owed
  logic        drop_guard = 1'b0;                  // no pair of the dropped frame may follow
  int          drop_line = 0;

  // MODE REQUEST AGAINST FRAME START
  realtime     mode_write_time = 0.0;
  realtime     frame_start_time = 0.0;
  logic        catch_frame_start = 1'b0;
  int          races_opened [0:1] = '{0, 0};
  int          races_waited [0:1] = '{0, 0};

  // CLOCKS
  task automatic start_clocks();
    real phase_disp;
    real phase_lp;
    real phase_fab;
    real phase_apb;
    real phase_test;

    phase_disp = real'(random_range(1, 908)) / 1000.0;
    phase_lp = real'(random_range(1, 1817)) / 1000.0;
    phase_fab = real'(random_range(1, 1249)) / 1000.0;
    phase_apb = real'(random_range(1, 9999)) / 1000.0;
    phase_test = real'(random_range(1, 9999)) / 1000.0;
    $display("clock phases (ns): disp %0.3f lp %0.3f fab %0.3f apb %0.3f test %0.3f",
             phase_disp, phase_lp, phase_fab, phase_apb, phase_test);
    fork
      begin
        #(phase_disp);
        forever begin
          while (disp_stopped)
            #0.909;
          clk_disp = 1'b1;
          #0.455;
          clk_disp = 1'b0;
          #0.454;
        end
      end
      begin
        #(phase_lp);
        forever begin
          clk_lp = 1'b1;
          #0.909;
          clk_lp = 1'b0;
          #0.909;
        end
      end
      begin
        #(phase_fab);
        forever begin
          clk_fab = 1'b1;
          #0.625;
          clk_fab = 1'b0;
          #0.625;
        end
      end
      begin
        #(phase_apb);
        forever begin
          clk_apb = 1'b1;
          #5.0;
          clk_apb = 1'b0;
          #5.0;
        end
      end
      begin
        #(phase_test);
        forever begin
          while (test_stopped)
            #10.0;
          clk_test = 1'b1;
          #5.0;
          clk_test = 1'b0;
          #5.0;
        end
      end
    join_none
  endtask

  // MIXER CYCLE
  // The mixer runs on its own selected source. Inputs are driven 100 ps after the source edge,
  // and outputs are sampled on the edge, because the core clock is that source behind gates.
  initial begin
    wait (mixer_on);
    forever begin
      if (mixer_src)
        @(posedge clk_disp);
      else
        @(posedge clk_lp);
      mixer_edge();
      #0.1;
      mixer_drive();
    end
  end

  task automatic mixer_edge();
    logic accepted;

    mixer_cycle++;
    if (strobe_in_flight)
      strobes_seen++;
    if (catch_frame_start && px_frame_start) begin
      frame_start_time = $realtime;
      catch_frame_start = 1'b0;
    end
    strobe_in_flight = 1'b0;
    accepted = px_valid && px_ready;

    if (monitors_on) begin
      if (!rst_core_n && px_valid)
        fail("px_valid while rst_core_n is low");
      if (!rst_core_n && core_reset_seen) begin
        if ((px_sof || px_eol) && !reset_reported[0])
          fail("px_sof or px_eol not 0 in core reset");
        if (px_data != 60'd0 && !reset_reported[1])
          fail("px_data not 0 in core reset");
        if ((px_clk_src || px_clk_settled) && !reset_reported[2])
          fail($sformatf("px_clk_src %0d px_clk_settled %0d in core reset", px_clk_src, px_clk_settled));
        reset_reported |= {px_clk_src || px_clk_settled, px_data != 60'd0, px_sof || px_eol};
      end
      if (rst_core_n)
        reset_reported = 3'b000;
      if (px_valid && px_clk_src !== mixer_src && mixer_cycle > source_exempt_until)
        fail($sformatf("px_valid while the core is on source %0d and the mixer on %0d", px_clk_src, mixer_src));
      if (expect_quiet && px_valid)
        fail("px_valid with no frame started");

      // held pair
      if (hold_valid && mixer_cycle > exempt_until && rst_core_n) begin
        if (!px_valid)
          fail($sformatf("px_valid dropped before px_ready (pair %0d)", pair_index));
        else if ({px_sof, px_eol, px_data} !== hold_pair)
          fail($sformatf("px_data changed while px_ready was low (pair %0d)", pair_index));
      end
      hold_valid = px_valid && !px_ready;
      hold_pair = {px_sof, px_eol, px_data};

      if (px_valid && first_valid_pending) begin
        first_valid_pending = 1'b0;
        first_valid(px_sof ? 0 : lines_done);
      end

      if (gap_check && frame_open && px_ready && !px_valid && lines_done < strobes_seen
          && mixer_cycle > ready_low_until + 2 && mixer_cycle > strobe_cycle[lines_done] + 8)
        gaps++;
      if (strobes_seen - lines_done > owed_max)
        owed_max = strobes_seen - lines_done;

      if (late_watch)
        judge_line(accepted);
      if (accepted)
        take_pair();
    end

    core_reset_seen = !rst_core_n;
    mixer_follow();
    timing_generator();
    if (mixer_cycle < ready_low_until)
      ready_next = 1'b0;
    else if (ready_percent >= 100)
      ready_next = 1'b1;
    else
      ready_next = int'(next_random() % 100) < ready_percent;
  endtask

  task automatic mixer_drive();
    if (core_reset_assert) begin
      rst_core_n = 1'b0;
      core_reset_assert = 1'b0;
    end
    if (core_reset_release) begin
      rst_core_n = 1'b1;
      core_reset_release = 1'b0;
      if (release_strobes) begin
        line_start_next = 1'b1;
        frame_start_next = 1'b1;
        release_strobes = 1'b0;
      end
    end
    mixer_src = mixer_src_next;
    px_mixer_src = mixer_src;
    px_ready = ready_next;
    px_line_start = line_start_next;
    px_frame_start = frame_start_next;
  endtask

  // The mixer takes the new source a few of its cycles after the core has settled on it.
  task automatic mixer_follow();
    if (follow_on && !timing_busy && px_clk_settled === 1'b1 && px_clk_src !== mixer_src) begin
      follow_wait++;
      if (follow_wait >= follow_delay) begin
        mixer_src_next = px_clk_src;
        follow_wait = 0;
        follow_delay = random_range(2, 8);
        mixer_switches++;
      end
    end else begin
      follow_wait = 0;
    end
  endtask

  task automatic timing_generator();
    line_start_next = 1'b0;
    frame_start_next = 1'b0;
    if (timing_abort) begin
      timing_busy = 1'b0;
      timing_start = 1'b0;
      timing_abort = 1'b0;
    end
    if (timing_start && !timing_busy) begin
      timing_start = 1'b0;
      timing_busy = 1'b1;
      timing_line = 0;
      timing_count = 0;
      timing_total = timing_lines + timing_extra;
      strobes_seen = 0;
      watch_line = 0;
      watch_due = -1;
      watch_end = -1;
      timing_frames++;
      if (timing_split > 0) begin
        frame_start_next = 1'b1;
        timing_count = timing_split;
      end
    end
    if (stray_strobes > 0) begin
      line_start_next = 1'b1;
      frame_start_next = 1'b1;
      stray_strobes--;
    end
    if (strobe_pattern[0]) begin
      line_start_next = 1'b1;
      frame_start_next = 1'b1;
    end
    strobe_pattern = strobe_pattern >> 1;
    if (timing_busy && !timing_pause) begin
      if (timing_count > 0) begin
        timing_count--;
      end else if (!(timing_hold_last && timing_line == timing_lines - 1)) begin
        line_start_next = 1'b1;
        frame_start_next = (timing_line == 0 && timing_split == 0) || (timing_line == timing_resync_line);
        if (timing_line == timing_resync_line)
          exempt_until = mixer_cycle + 8;
        if (timing_line == timing_resync_line && drop_check) begin
          if (!frame_open || lines_done != timing_line)
            fail($sformatf("line %0d strobed with px_frame_start while %0d lines had gone out, expected all before it",
                           timing_line, lines_done));
          drop_guard = 1'b1;
          drop_line = timing_line;
        end
        if (timing_line < 4096)
          strobe_cycle[timing_line] = mixer_cycle + 1;
        strobe_in_flight = 1'b1;
        timing_line++;
        timing_count = timing_period - 1 + timing_blank;
        if (timing_blank_random > 0)
          timing_count += random_range(0, timing_blank_random);
        if (timing_line == timing_total)
          timing_busy = 1'b0;
      end
    end
  endtask

  // CORE CLOCK AT THE PORT
  // The pixel port is registered on the core clock, which is one source behind gates, so every
  // change falls on a rising source edge. px_clk_src names the leg that is on, so it must change
  // on an edge of the source it then names. px_valid also drops when the core reset asserts.
  realtime disp_edge = -1.0;
  realtime lp_edge = -1.0;

  always @(posedge clk_disp)
    disp_edge = $realtime;

  always @(posedge clk_lp)
    lp_edge = $realtime;

  function automatic logic on_edge(realtime edge_time);
    return $realtime - edge_time < 0.0005;
  endfunction

  always @(px_clk_src) begin
    if (monitors_on && rst_core_n && !on_edge(px_clk_src ? disp_edge : lp_edge))
      fail($sformatf("px_clk_src became %0d off a rising edge of %s", px_clk_src, px_clk_src ? "clk_disp" : "clk_lp"));
  end

  always @(px_clk_settled or px_sof or px_eol or px_data or px_valid) begin
    if (monitors_on && rst_core_n && !on_edge(disp_edge) && !on_edge(lp_edge))
      fail("a pixel port output changed off a rising source edge");
  end

  // A frame runs on one settled source from its first pair to its last. A core reset ends the
  // frame on the block's side, so a frame cut by one is exempt from then on.
  always @(negedge rst_core_n)
    frame_reset_seen = 1'b1;

  always @(px_clk_src or px_clk_settled) begin
    if (monitors_on && rst_core_n && frame_open && !frame_reset_seen)
      fail($sformatf("px_clk_src %0d px_clk_settled %0d changed inside a frame (pair %0d)", px_clk_src,
                     px_clk_settled, pair_index));
  end

  always @(posedge clk_apb) begin
    if (apb_psel && apb_penable && apb_pwrite && apb_paddr == REG_MODE)
      mode_write_time = $realtime;
  end

  // READ ACTIVITY
  // Last clk_fab sample with a burst outstanding or a request presented, and last without one,
  // taken after the memory model has counted the edge.
  realtime     reads_last_busy = -1000.0;
  realtime     reads_last_quiet = 0.0;
  int          status_busy_reads = 0;

  always @(posedge clk_fab) begin
    #0.3;
    if (axi_memory.outstanding > 0 || m_axi_arvalid === 1'b1)
      reads_last_busy = $realtime;
    else
      reads_last_quiet = $realtime;
  end

  // STATUS.WALKER_BUSY is the walker's state two clk_apb cycles before the access completes
  // (synchronizer, then read data registered in the setup phase), so a read is judged against
  // the 30 ns before it. Every STATUS read of every test is checked here.
  localparam real STATUS_LAG_NS = 30.0;

  always @(posedge clk_apb) begin
    if (monitors_on && rst_apb_n && apb_psel && apb_penable && !apb_pwrite && apb_paddr == REG_STATUS
        && apb_pready && $realtime - reads_last_quiet > STATUS_LAG_NS) begin
      status_busy_reads++;
      if (apb_prdata[1] !== 1'b1)
        fail($sformatf("STATUS 0x%08h: WALKER_BUSY 0 with a read outstanding for %0.1f ns", apb_prdata,
                       $realtime - reads_last_quiet));
    end
  end

  // LINE RELEASE AND LATENCY
  task automatic first_valid(int line);
    longint latency;

    if (line >= 4096 || line >= strobes_seen || strobe_cycle[line] >= mixer_cycle) begin
      fail($sformatf("line %0d valid before its strobe", line));
      return;
    end
    latency = mixer_cycle - strobe_cycle[line];
    if (line == 0 && line0_check) begin
      line0_frames++;
      if (latency != 2)
        fail($sformatf("line 0 of a prefetched frame valid %0d cycles after its strobe, expected 2", latency));
    end
    if (measure) begin
      latency_lines++;
      if (latency > longint'(latency_max))
        latency_max = int'(latency);
    end
  endtask

  // LATE LINES AT THE PORT
  // A line is due 2 cycles after its strobe, and not before the cycle after the last pair of
  // the line ahead of it was taken. It is late when px_valid is 0 in that cycle.
  task automatic judge_line(logic accepted);
    if (watch_due == mixer_cycle) begin
      if (!px_valid)
        port_late++;
      watch_line++;
      watch_due = -1;
      watch_end = -1;
    end
    if (accepted && px_eol && lines_done == watch_line - 1)
      watch_end = mixer_cycle;
    if (watch_due < 0 && watch_line < strobes_seen && watch_line < 4096 && (watch_line == 0 || watch_end >= 0))
      watch_due = strobe_cycle[watch_line] + 2 > watch_end + 1 ? strobe_cycle[watch_line] + 2 : watch_end + 1;
  endtask

  // PAIR CHECK
  task automatic take_pair();
    logic [63:0] expected;
    real         rate;

    pairs_accepted++;
    if (drop_guard && !px_sof)
      fail($sformatf("pair %0d (line %0d) accepted after px_frame_start dropped the frame with line %0d's only strobe",
                     pair_index, lines_done, drop_line));
    if (px_sof) begin
      drop_guard = 1'b0;
      if (frame_open) begin
        if (allow_partial) begin
          frames_partial++;
          $display("note %0.3f ns: frame cut after %0d of %0d pairs", $realtime, pair_index, expect_pairs);
        end else begin
          fail($sformatf("new frame after %0d of %0d pairs of the last", pair_index, expect_pairs));
        end
      end
      frame_open = 1'b1;
      pair_index = 0;
      lines_done = 0;
      frame_first_accept = mixer_cycle;
      frame_source = px_clk_src;
      frame_reset_seen = 1'b0;
    end else if (!frame_open) begin
      fail($sformatf("pair accepted outside a frame: %015h", px_data));
      return;
    end

    expected = expect_mem[pair_index];
    if ({expected[61:60], expected[59:0]} !== {px_sof, px_eol, px_data}) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("case %s frame %0d pair %0d (line %0d): got sof %0d eol %0d %015h, expected sof %0d eol %0d %015h",
                       case_name, frames_checked + frames_partial, pair_index, lines_done,
                       px_sof, px_eol, px_data, expected[61], expected[60], expected[59:0]));
      else
        errors++;
    end

    pair_index++;
    if (px_eol) begin
      lines_done++;
      first_valid_pending = 1'b1;
    end
    if (pair_index == expect_pairs) begin
      frame_open = 1'b0;
      frames_checked++;
      rate = 2.0 * real'(expect_pairs) / real'(mixer_cycle - frame_first_accept + 1);
      frame_rate = rate;
      if (rate < px_per_cycle_min)
        px_per_cycle_min = rate;
    end
  endtask

  // CASE FILES
  task automatic load_regs(string name);
    for (int i = 0; i < REGS_MAX; i++)
      case_regs[i] = REGS_END;
    $readmemh({"tests/cases/", name, "/regs.hex"}, case_regs);
  endtask

  task automatic load_case(string name);
    string directory;

    directory = {"tests/cases/", name, "/"};
    load_regs(name);
    for (int i = 0; i < 8; i++)
      case_info[i] = 32'd0;
    for (int i = 0; i < EXPECT_MAX; i++)
      expect_mem[i] = EXPECT_END;
    $readmemh({directory, "info.hex"}, case_info);
    $readmemh({directory, "expect.hex"}, expect_mem);
    axi_memory.load({directory, "mem.hex"});
    axi_memory.region_base = {case_info[0][18:0], 21'd0};
    case_name = name;
    expect_pairs = int'(case_info[1]);
    expect_lines = int'(case_info[2]);
    pairs_per_line = int'(case_info[3]);
    case_frames = int'(case_info[4]);
    case_flags = case_info[5];
    if (expect_pairs >= EXPECT_MAX || expect_mem[expect_pairs] !== EXPECT_END
        || (expect_pairs > 0 && expect_mem[expect_pairs - 1] === EXPECT_END))
      fail($sformatf("case %s: expect.hex does not hold %0d pairs", name, expect_pairs));
    if (expect_pairs != expect_lines * pairs_per_line)
      fail($sformatf("case %s: info.hex sizes disagree", name));
    $display("case %s: %0d lines of %0d pairs, %0d frames, flags 0x%0h", name, expect_lines, pairs_per_line,
             case_frames, case_flags);
  endtask

  // The loaded case becomes its FLIP_H twin. Each expected line is mirrored, so the pairs
  // run in reverse order with their two pixels swapped, while sof and eol keep their places.
  task automatic mirror_case();
    int          last;
    logic [63:0] left;
    logic [63:0] right;

    for (int i = 0; i < REGS_MAX; i++)
      if (case_regs[i] !== REGS_END && case_regs[i][43:32] == REG_ORIENT)
        case_regs[i][2] = !case_regs[i][2];
    for (int line = 0; line < expect_lines; line++) begin
      for (int pair = 0; pair < (pairs_per_line + 1) / 2; pair++) begin
        last = line * pairs_per_line + pairs_per_line - 1 - pair;
        left = expect_mem[line * pairs_per_line + pair];
        right = expect_mem[last];
        expect_mem[line * pairs_per_line + pair] = {left[63:60], right[29:0], right[59:30]};
        expect_mem[last] = {right[63:60], left[29:0], left[59:30]};
      end
    end
    case_name = {case_name, " mirrored"};
  endtask

  // REGISTER ACCESS
  task automatic program_case();
    for (int i = 0; i < REGS_MAX; i++) begin
      if (case_regs[i] === REGS_END)
        break;
      apb.write(case_regs[i][43:32], case_regs[i][31:0]);
    end
    for (int i = 0; i < REGS_MAX; i++) begin
      if (case_regs[i] === REGS_END)
        break;
      read_expect(case_regs[i][43:32], 32'hFFFF_FFFF, case_regs[i][31:0], "staged register read back");
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;

    apb.read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, value, mask));
  endtask

  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, real timeout_ns, string what);
    logic [31:0] data;
    realtime     limit;

    limit = $realtime + timeout_ns;
    forever begin
      apb.read(address, data);
      if ((data & mask) === (value & mask))
        break;
      if ($realtime > limit) begin
        fail($sformatf("timeout waiting for %s: 0x%03h reads 0x%08h", what, address, data));
        break;
      end
    end
  endtask

  // Polls STATUS until WALKER_BUSY reads 0, with FRAME_ACTIVE as given. With settle_ns above 0
  // it must fall within that time of the last read returning. It must not fall sooner than the
  // synchronizer allows after that read, and the caller checks that no read follows.
  task automatic wait_walker_done(logic frame_active, real settle_ns, real limit_ns, string label);
    logic [31:0] data;
    int          busy_before;
    realtime     limit;
    real         after_read;

    busy_before = status_busy_reads;
    limit = $realtime + limit_ns;
    forever begin
      apb.read(REG_STATUS, data);
      after_read = $realtime - reads_last_busy;
      if (data[1] === 1'b0)
        break;
      if ($realtime > limit || (settle_ns > 0.0 && reads_last_quiet > reads_last_busy && after_read > settle_ns)) begin
        fail($sformatf("%s: WALKER_BUSY still 1 (STATUS 0x%08h) %0.0f ns after the last read returned", label, data,
                       after_read));
        return;
      end
    end
    $display("%s: WALKER_BUSY 0 %0.1f ns after the last read returned, %0d reads of 1 with reads outstanding", label,
             after_read, status_busy_reads - busy_before);
    if (after_read < STATUS_LAG_NS - 10.0)
      fail($sformatf("%s: WALKER_BUSY 0 only %0.1f ns after the last read returned", label, after_read));
    if (data[0] !== frame_active)
      fail($sformatf("%s: STATUS 0x%08h when WALKER_BUSY fell, expected FRAME_ACTIVE %0d", label, data, frame_active));
  endtask

  task automatic clear_irq(int bit_index);
    apb.write(REG_IRQ_STATUS, 32'd1 << bit_index);
  endtask

  task automatic commit(logic enable);
    apb.write(REG_CTRL, {30'd0, 1'b1, enable});
  endtask

  task automatic wait_commit_taken();
    wait_register(REG_CTRL, 32'h2, 32'h0, 20000.0, "CTRL.COMMIT taken");
  endtask

  // MODE
  task automatic wait_matched(string what);
    realtime limit;

    limit = $realtime + 20000.0;
    while (!(px_clk_settled === 1'b1 && px_clk_src === mixer_src && mixer_src == mode_hi) && $realtime < limit)
      #5;
    if ($realtime >= limit)
      fail($sformatf("%s: mixer not on source %0d (core source %0d settled %0d, mixer %0d)", what, mode_hi,
                     px_clk_src, px_clk_settled, mixer_src));
  endtask

  task automatic switch_mode(logic high);
    logic [31:0] data;

    apb.write(REG_MODE, {31'd0, high});
    wait_register(REG_IRQ_STATUS, 32'd1 << IRQ_MODE_DONE, 32'd1 << IRQ_MODE_DONE, 20000.0, "MODE_DONE");
    apb.read(REG_MODE, data);
    if (data[0] !== high || data[8] !== high || data[9] !== 1'b1)
      fail($sformatf("MODE reads 0x%08h after MODE_DONE, expected REQ and ACTIVE %0d and SETTLED", data, high));
    clear_irq(IRQ_MODE_DONE);
    mode_hi = high;
    wait_matched("mode switch");
  endtask

  // Waits for a clk_apb edge in the first half of a clk_lp cycle, then offset more edges. An
  // APB cycle is five and a half clk_lp cycles, so offsets 0 and 1 start a switch at both
  // phases of clk_disp against clk_lp.
  task automatic align_to_lp(int offset);
    do
      @(posedge clk_apb);
    while ($realtime - lp_edge >= 0.909);
    repeat (offset)
      @(posedge clk_apb);
  endtask

  // A request withdrawn before the new leg confirms leaves the core on its old source.
  task automatic withdrawn_request(int delay_cycles);
    apb.write(REG_MODE, {31'd0, !mode_hi});
    repeat (delay_cycles)
      @(posedge clk_apb);
    apb.write(REG_MODE, {31'd0, mode_hi});
    #500;
    wait_register(REG_MODE, 32'h301, {22'd0, 1'b1, mode_hi, 7'd0, mode_hi}, 20000.0, "MODE after a withdrawn request");
    wait_register(REG_IRQ_STATUS, 32'd1 << IRQ_MODE_DONE, 32'd1 << IRQ_MODE_DONE, 20000.0, "MODE_DONE after a withdrawn request");
    clear_irq(IRQ_MODE_DONE);
    read_expect(REG_MODE, 32'h301, {22'd0, 1'b1, mode_hi, 7'd0, mode_hi}, "MODE after a withdrawn request");
    wait_matched("withdrawn request");
  endtask

  // A request for a stopped source turns the old leg off and stops the core clock. Writing the
  // request back must bring the old leg on again with the prefetched frame intact.
  task automatic request_stopped_source();
    if (mode_hi)
      fail("request_stopped_source expects func_lo");
    disp_stopped = 1'b1;
    #50;
    apb.write(REG_MODE, 32'd1);
    #1500;
    read_expect(REG_MODE, 32'h301, 32'h001, "MODE with the requested source stopped");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_MODE_DONE, 32'd0, "MODE_DONE with the requested source stopped");
    apb.write(REG_MODE, 32'd0);
    wait_register(REG_IRQ_STATUS, 32'd1 << IRQ_MODE_DONE, 32'd1 << IRQ_MODE_DONE, 20000.0, "MODE_DONE after the request was written back");
    read_expect(REG_MODE, 32'h301, 32'h200, "MODE after the request was written back");
    clear_irq(IRQ_MODE_DONE);
    #300;
    disp_stopped = 1'b0;
    #300;
    read_expect(REG_MODE, 32'h301, 32'h200, "MODE after clk_disp restarted");
    wait_matched("stopped source");
  endtask

  // The mixer reports the other source in mid-frame. Once the block has seen it, px_valid must
  // stay 0, and a line and frame strobe in that time must neither advance nor drop the frame.
  // px_ready is held low around it because pairs cannot be exchanged across two sources.
  task automatic mixer_mismatch(int cycles);
    logic [31:0] resyncs_before;
    logic [31:0] resyncs_after;

    apb.read(REG_RESYNCS, resyncs_before);
    clear_irq(IRQ_RESYNC);
    timing_pause = 1'b1;
    ready_low_until = mixer_cycle + 64'd1_000_000;
    wait_mixer_cycles(2);
    follow_on = 1'b0;
    exempt_until = mixer_cycle + 64'd1_000_000;
    source_exempt_until = mixer_cycle + 12;
    mixer_src_next = !mixer_src;
    wait (mixer_src !== px_clk_src);
    wait_mixer_cycles(12);
    stray_strobes = 2;
    wait_mixer_cycles(cycles);
    source_exempt_until = mixer_cycle + 12;
    mixer_src_next = !mixer_src;
    wait (mixer_src === px_clk_src);
    wait_mixer_cycles(12);
    exempt_until = mixer_cycle + 2;
    ready_low_until = mixer_cycle;
    follow_on = 1'b1;
    timing_pause = 1'b0;
    #200;
    apb.read(REG_RESYNCS, resyncs_after);
    if (resyncs_after[15:0] != resyncs_before[15:0])
      fail("a frame start with the mixer on the other source counted as a resynchronization");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_RESYNC, 32'd0, "RESYNC after strobes with the mixer on the other source");
  endtask

  // MODE REQUEST ACROSS A FRAME START
  // The prefetched frame's px_frame_start is sampled at an offset from the edge that writes
  // MODE.REQ: 4 and 2 core cycles before it, then 0 and 2 after, then cycle by cycle on both sides of
  // the request reaching the core one APB cycle later. The frame either opens on the old source and
  // the switch waits for its end, or it waits and opens whole on the new source. Strobes the mixer
  // sends meanwhile on the old source must open nothing.
  task automatic frame_across_request(int step);
    logic        target;
    real         period;
    real         offset_ns;
    int          cycles;
    int          frames_before;
    int          offset_cycles;

    target = !mode_hi;
    period = mode_hi ? 0.909 : 1.818;
    cycles = step < 4 ? 2 * step - 4 : int'(10.0 / period) + step - 6;
    offset_ns = (real'(cycles) + 0.5) * period;
    wait_armed();
    frames_before = frames_checked;
    line0_check = 1'b1;
    fork
      apb.write(REG_MODE, {31'd0, target});
      begin
        // psel rises 1 ns after the setup edge, and the write completes 2 APB cycles after it
        wait (apb_psel === 1'b1);
        #(19.0 + offset_ns - 2.0 * period);
        catch_frame_start = 1'b1;
        start_frame();
        wait (!catch_frame_start);
      end
    join
    wait_register(REG_IRQ_STATUS, 32'd1 << IRQ_MODE_DONE, 32'd1 << IRQ_MODE_DONE, 20000.0, "MODE_DONE across a frame start");
    offset_cycles = int'((frame_start_time - mode_write_time) / period + 1000.5) - 1000;
    if (frames_checked > frames_before) begin
      races_opened[mode_hi]++;
      if (frame_source !== mode_hi)
        fail($sformatf("frame opened before the request ran on source %0d", frame_source));
      $display("frame start %0d core cycles after the MODE.REQ write: frame on the old source", offset_cycles);
    end else begin
      races_waited[mode_hi]++;
      wait (!timing_busy);
      wait_mixer_cycles(4);
      if (frames_checked != frames_before || frame_open)
        fail("frame opened by strobes on the old source after the switch");
      $display("frame start %0d core cycles after the MODE.REQ write: frame waited for the new source", offset_cycles);
    end
    clear_irq(IRQ_MODE_DONE);
    mode_hi = target;
    wait_matched("request across a frame start");
    read_expect(REG_MODE, 32'h301, {22'd0, 1'b1, target, 7'd0, target}, "MODE after a request across a frame start");
    if (frames_checked == frames_before) begin
      start_frame();
      wait_frame(frames_before, "frame after a request across its start");
      if (frame_source !== target)
        fail($sformatf("frame that waited for the switch ran on source %0d", frame_source));
    end
    line0_check = 1'b0;
  endtask

  // The mixer follows a switch late. A whole frame of strobes on the old source must neither open
  // the prefetched frame nor count as a resynchronization.
  task automatic mixer_behind_switch();
    logic        target;
    logic [31:0] resyncs_before;
    logic [31:0] resyncs_after;

    target = !mode_hi;
    clear_irq(IRQ_RESYNC);
    apb.read(REG_RESYNCS, resyncs_before);
    follow_on = 1'b0;
    apb.write(REG_MODE, {31'd0, target});
    wait_register(REG_IRQ_STATUS, 32'd1 << IRQ_MODE_DONE, 32'd1 << IRQ_MODE_DONE, 20000.0, "MODE_DONE with the mixer behind");
    clear_irq(IRQ_MODE_DONE);
    wait_register(REG_STATUS, 32'h1, 32'h1, 40000.0, "STATUS.FRAME_ACTIVE with the mixer behind");
    #(prefetch_ns());
    if (px_clk_src !== target || px_clk_settled !== 1'b1 || mixer_src !== mode_hi)
      fail($sformatf("mixer behind: core source %0d settled %0d, mixer %0d", px_clk_src, px_clk_settled, mixer_src));
    start_frame();
    expect_quiet = 1'b1;
    wait (!timing_busy);
    stray_strobes = 2;
    wait_mixer_cycles(12);
    apb.read(REG_RESYNCS, resyncs_after);
    if (resyncs_after[15:0] != resyncs_before[15:0])
      fail("strobes with the mixer behind the switch counted as a resynchronization");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_RESYNC, 32'd0, "RESYNC with the mixer behind the switch");
    mode_hi = target;
    follow_on = 1'b1;
    wait_matched("mixer behind the switch");
  endtask

  // FRAMES
  function automatic real prefetch_ns();
    return 500.0 + 40.0 * real'(pairs_per_line) + 4.0 * 1.25 * real'(axi_memory.latency + axi_memory.latency_jitter);
  endfunction

  function automatic real frame_timeout_ns();
    return 30000.0 + 1.818 * real'(expect_lines * (timing_period + timing_blank_random + timing_blank + 4)) * 2.0
           + 1.25 * real'(expect_lines) * real'(axi_memory.latency + axi_memory.latency_jitter);
  endfunction

  // Prefetch starts in blank, so the frame start waits until the core reports it and the first
  // strips are in.
  task automatic wait_armed();
    wait_matched("frame start");
    wait_register(REG_STATUS, 32'h1, 32'h1, 40000.0, "STATUS.FRAME_ACTIVE");
    #(prefetch_ns());
  endtask

  task automatic start_frame();
    expect_quiet = 1'b0;
    first_valid_pending = 1'b1;
    timing_lines = expect_lines;
    timing_period = strobe_period > 0 ? strobe_period : pairs_per_line;
    timing_start = 1'b1;
    wait (!timing_start);
  endtask

  task automatic wait_frame(int frames_before, string label);
    realtime limit;

    limit = $realtime + frame_timeout_ns() + 1.818 * real'(ready_low_until > mixer_cycle ? ready_low_until - mixer_cycle : 0);
    while (frames_checked == frames_before && $realtime < limit)
      #10;
    if (frames_checked == frames_before)
      fail($sformatf("%s: frame of case %s not complete, %0d of %0d pairs", label, case_name, pair_index, expect_pairs));
  endtask

  task automatic run_frame(string label);
    int frames_before;

    wait_armed();
    frames_before = frames_checked;
    line0_check = 1'b1;
    start_frame();
    wait_frame(frames_before, label);
    line0_check = 1'b0;
  endtask

  // Runs the frame that is prefetched. With last set ENABLE is cleared during it, so that no
  // frame follows.
  task automatic open_frame(string label, logic last);
    int frames_before;

    frames_before = frames_checked;
    line0_check = 1'b1;
    timing_hold_last = last;
    start_frame();
    if (last) begin
      apb.write(REG_CTRL, 32'd0);
      timing_hold_last = 1'b0;
    end
    wait_frame(frames_before, label);
    line0_check = 1'b0;
  endtask

  task automatic run_last_frame(string label);
    wait_armed();
    open_frame(label, 1'b1);
  endtask

  task automatic wait_lines(int count, string label);
    realtime limit;

    limit = $realtime + frame_timeout_ns();
    while (!(frame_open && lines_done >= count) && $realtime < limit)
      #2;
    if (!(frame_open && lines_done >= count))
      fail($sformatf("%s: line %0d never reached", label, count));
  endtask

  task automatic wait_mixer_cycles(int count);
    longint target;

    target = mixer_cycle + longint'(count);
    wait (mixer_cycle >= target);
  endtask

  // The event must meet the frame in mid-traffic: frame open and reads in flight.
  task automatic wait_outstanding(string label);
    realtime limit;

    limit = $realtime + 2000.0;
    while (axi_memory.outstanding == 0 && frame_open && $realtime < limit)
      @(posedge clk_fab);
    if (axi_memory.outstanding == 0 || !frame_open)
      fail($sformatf("%s: no read outstanding in mid-frame (line %0d)", label, lines_done));
    else
      $display("%s at line %0d with %0d bursts outstanding", label, lines_done, axi_memory.outstanding);
  endtask

  // Runs the cases one after another. Each next set is written and committed while the last
  // frame of the case before waits for its last strobe, so the core takes it at that frame's end.
  string sequence_names [0:15];
  int    sequence_count = 0;
  logic  sequence_disable = 1'b0;                  // clear ENABLE during the last frame
  logic  sequence_overwrite = 1'b0;                // stage other values and COMMIT again while pending

  task automatic run_sequence(string label);
    int frames_before;

    load_case(sequence_names[0]);
    program_case();
    commit(1'b1);
    for (int k = 0; k < sequence_count; k++) begin
      for (int frame = 0; frame < case_frames; frame++) begin
        logic handover;

        handover = (frame == case_frames - 1) && (k < sequence_count - 1);
        wait_armed();
        frames_before = frames_checked;
        timing_hold_last = handover || (sequence_disable && k == sequence_count - 1 && frame == case_frames - 1);
        start_frame();
        if (!handover && timing_hold_last) begin
          apb.write(REG_CTRL, 32'd0);
          timing_hold_last = 1'b0;
        end
        if (handover) begin
          load_regs(sequence_names[k + 1]);
          program_case();
          commit(1'b1);
          read_expect(REG_CTRL, 32'h3, 32'h3, "COMMIT pending during a frame");
          read_expect(REG_STATUS, 32'h5, 32'h5, "STATUS during a frame with COMMIT pending");
          if (sequence_overwrite) begin
            apb.write(REG_ORIENT, {28'd0, case_regs[0][3:0] ^ 4'h5});
            apb.write(12'h00C, 32'h0000_0002);
            apb.write(REG_WIN_SIZE, 32'h0003_0001);
            commit(1'b1);
            read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_COMMIT_IGNORED, 32'd1 << IRQ_COMMIT_IGNORED,
                        "COMMIT_IGNORED for a COMMIT while one is pending");
            read_expect(REG_ORIENT, 32'hF, {28'd0, case_regs[0][3:0] ^ 4'h5}, "staged ORIENT while COMMIT is pending");
            clear_irq(IRQ_COMMIT_IGNORED);
          end
          timing_hold_last = 1'b0;
        end
        wait_frame(frames_before, label);
        if (handover)
          load_case(sequence_names[k + 1]);
      end
    end
    read_expect(REG_CTRL, 32'h2, 32'h0, "COMMIT taken");
  endtask

  // RESETS
  task automatic core_reset(int cycles, logic strobes_after);
    core_reset_assert = 1'b1;
    wait (!rst_core_n);
    timing_abort = 1'b1;
    wait_mixer_cycles(cycles);
    release_strobes = strobes_after;
    core_reset_release = 1'b1;
    wait (rst_core_n);
  endtask

  task automatic fab_reset(int cycles);
    @(posedge clk_fab);
    #0.2;
    rst_fab_n = 1'b0;
    repeat (cycles)
      @(posedge clk_fab);
    #0.2;
    rst_fab_n = 1'b1;
  endtask

  // STARTUP
  task automatic startup();
    mixer_on = 1'b1;
    #40;
    @(posedge clk_fab);
    #0.2;
    rst_fab_n = 1'b1;
    apb.sync();
    rst_apb_n = 1'b1;
    core_reset_release = 1'b1;
    wait (rst_core_n);
    apb.monitor_on = 1'b1;
    axi_memory.monitor_on = 1'b1;
    monitors_on = 1'b1;
    repeat (4)
      @(posedge clk_apb);
    wait_matched("start");
  endtask

  // BENCH SURFACE
  // Surfaces for windows that no case holds. Each tile of each plane takes its kind from its
  // plan, and its samples are kept as a picture, from which the stream of a window at ROT 0
  // is read directly.
  localparam int TILE_SOLID = 0;
  localparam int TILE_DELTA = 1;
  localparam int TILE_RAW = 2;
  localparam int TILE_RESERVED = 3;
  localparam int SURFACE_COLS = 12;
  localparam int SURFACE_ROWS = 28;
  localparam int SURFACE_HDR_PITCH = 64;
  localparam int SURFACE_Y_PAY_PITCH = 128 * SURFACE_COLS;
  localparam int SURFACE_C_PAY_PITCH = 64 * SURFACE_COLS;
  localparam logic [39:0] SURFACE_BASE = {19'h5A3C1, 21'd0};
  localparam logic [39:0] SURFACE_Y_HDR = SURFACE_BASE + 40'h0_0400;
  localparam logic [39:0] SURFACE_C_HDR = SURFACE_BASE + 40'h0_0C00;
  localparam logic [39:0] SURFACE_Y_PAY = SURFACE_BASE + 40'h0_1400;
  localparam logic [39:0] SURFACE_C_PAY = SURFACE_BASE + 40'h1_0040;

  // The loops over the surface take variable bounds, so that Verilator does not unroll them
  int          surface_rows = SURFACE_ROWS;
  int          surface_cols = SURFACE_COLS;
  int          plan_luma [0:SURFACE_ROWS-1][0:SURFACE_COLS-1];
  int          plan_chroma [0:SURFACE_ROWS-1][0:SURFACE_COLS-1];
  int          payload_beats [0:1][0:SURFACE_ROWS-1][0:SURFACE_COLS-1];
  logic [9:0]  picture_luma [0:8*SURFACE_ROWS-1][0:8*SURFACE_COLS-1];
  logic [9:0]  picture_cb [0:4*SURFACE_ROWS-1][0:4*SURFACE_COLS-1];
  logic [9:0]  picture_cr [0:4*SURFACE_ROWS-1][0:4*SURFACE_COLS-1];

  task automatic plan_mixed(int raw_percent, int solid_percent);
    int draw;

    for (int row = 0; row < surface_rows; row++) begin
      for (int col = 0; col < surface_cols; col++) begin
        draw = random_range(0, 99);
        plan_luma[row][col] = draw < raw_percent ? TILE_RAW : draw < raw_percent + solid_percent ? TILE_SOLID : TILE_DELTA;
        draw = random_range(0, 99);
        plan_chroma[row][col] = draw < raw_percent ? TILE_RAW : draw < raw_percent + solid_percent ? TILE_SOLID : TILE_DELTA;
      end
    end
  endtask

  function automatic int beat_index(logic [39:0] address);
    return int'((address - axi_memory.region_base) >> 5);
  endfunction

  // Samples run LSB first in tile order across the beats. Fields that the kind does not use
  // (w of solid and raw tiles, base1 of luma, the spare bits) carry random values.
  task automatic encode_tile(logic chroma, int row, int col);
    int           kind;
    int           count;
    int           width;
    int           beats;
    int           pair;
    logic [9:0]   base [0:1];
    logic [9:0]   value;
    logic [10:0]  sum;
    logic [9:0]   sample;
    logic [767:0] payload;
    logic [31:0]  header;
    logic [39:0]  address;

    kind = chroma ? plan_chroma[row][col] : plan_luma[row][col];
    count = chroma ? 32 : 64;
    base[0] = 10'(next_random());
    base[1] = 10'(next_random());
    width = kind == TILE_DELTA ? random_range(1, 9) : kind == TILE_RAW ? 10 : 0;
    payload = '0;
    for (int i = 0; i < count; i++) begin
      value = 10'(next_random()) & 10'((1 << width) - 1);
      sum = {1'b0, base[chroma ? i % 2 : 0]} + {1'b0, value};
      if (kind == TILE_SOLID)
        sample = base[chroma ? i % 2 : 0];
      else if (kind == TILE_DELTA)
        sample = sum[10] ? 10'd1023 : sum[9:0];
      else if (kind == TILE_RAW)
        sample = value;
      else
        sample = 10'd0;
      for (int b = 0; b < width; b++)
        payload[i * width + b] = value[b];
      if (!chroma) begin
        picture_luma[8 * row + i / 8][8 * col + i % 8] = sample;
      end else begin
        pair = i / 2;
        if (i % 2 == 0)
          picture_cb[4 * row + pair / 4][4 * col + pair % 4] = sample;
        else
          picture_cr[4 * row + pair / 4][4 * col + pair % 4] = sample;
      end
    end

    // a reserved header has mode 3, or mode 1 with w 0 or above 9
    header = {6'(next_random()), base[1], base[0], kind == TILE_DELTA ? 4'(width) : 4'(next_random()), 2'(kind)};
    if (kind == TILE_RESERVED && next_random() % 2 == 0) begin
      width = random_range(9, 15);
      header[5:0] = {width == 9 ? 4'd0 : 4'(width), 2'd1};
    end
    address = (chroma ? SURFACE_C_HDR : SURFACE_Y_HDR) + 40'(row * SURFACE_HDR_PITCH + col * 4);
    axi_memory.memory[beat_index(address)][8 * int'(address[4:0]) +: 32] = header;

    if (kind == TILE_DELTA)
      beats = (count * width + 255) / 256;
    else if (kind == TILE_RAW)
      beats = chroma ? 2 : 3;
    else
      beats = 0;
    payload_beats[chroma][row][col] = beats;
    address = chroma ? SURFACE_C_PAY + 40'(row * SURFACE_C_PAY_PITCH + col * 64)
                     : SURFACE_Y_PAY + 40'(row * SURFACE_Y_PAY_PITCH + col * 128);
    for (int b = 0; b < beats; b++)
      axi_memory.memory[beat_index(address) + b] = payload[256 * b +: 256];
  endtask

  task automatic build_surface();
    axi_memory.clear();
    axi_memory.region_base = SURFACE_BASE;
    for (int row = 0; row < surface_rows; row++) begin
      for (int beat = 0; beat < SURFACE_HDR_PITCH / 32; beat++) begin
        axi_memory.memory[beat_index(SURFACE_Y_HDR) + row * SURFACE_HDR_PITCH / 32 + beat] = '0;
        axi_memory.memory[beat_index(SURFACE_C_HDR) + row * SURFACE_HDR_PITCH / 32 + beat] = '0;
      end
      for (int col = 0; col < surface_cols; col++) begin
        encode_tile(1'b0, row, col);
        encode_tile(1'b1, row, col);
      end
    end
  endtask

  task automatic program_window(int win_x, int win_y, int win_w, int win_h);
    apb.write(REG_ORIENT, 32'd0);
    apb.write(REG_WIN_POS, {6'd0, 10'(win_y), 6'd0, 10'(win_x)});
    apb.write(REG_WIN_SIZE, {6'd0, 10'(win_h), 6'd0, 10'(win_w)});
    apb.write(12'h014, SURFACE_Y_HDR[31:0]);
    apb.write(12'h018, {24'd0, SURFACE_Y_HDR[39:32]});
    apb.write(12'h01C, SURFACE_HDR_PITCH);
    apb.write(12'h020, SURFACE_Y_PAY[31:0]);
    apb.write(12'h024, {24'd0, SURFACE_Y_PAY[39:32]});
    apb.write(12'h028, SURFACE_Y_PAY_PITCH);
    apb.write(12'h02C, SURFACE_C_HDR[31:0]);
    apb.write(12'h030, {24'd0, SURFACE_C_HDR[39:32]});
    apb.write(12'h034, SURFACE_HDR_PITCH);
    apb.write(12'h038, SURFACE_C_PAY[31:0]);
    apb.write(12'h03C, {24'd0, SURFACE_C_PAY[39:32]});
    apb.write(12'h040, SURFACE_C_PAY_PITCH);
  endtask

  // Pair p of output line y at ROT 0 takes luma x = 2p and 2p+1 and chroma pair p of line y/2.
  task automatic expect_window(int win_x, int win_y, int win_w, int win_h);
    int          y;
    int          x;
    logic [29:0] pixel [0:1];

    expect_lines = 8 * win_h;
    pairs_per_line = 4 * win_w;
    expect_pairs = expect_lines * pairs_per_line;
    case_frames = 1;
    case_flags = 32'd0;
    case_name = $sformatf("surface window %0d,%0d %0dx%0d", win_x, win_y, win_w, win_h);
    for (int line = 0; line < expect_lines; line++) begin
      for (int p = 0; p < pairs_per_line; p++) begin
        y = 8 * win_y + line;
        x = 8 * win_x + 2 * p;
        for (int k = 0; k < 2; k++)
          pixel[k] = {picture_luma[y][x + k], picture_cb[y / 2][x / 2], picture_cr[y / 2][x / 2]};
        expect_mem[line * pairs_per_line + p] = {2'b00, line == 0 && p == 0, p == pairs_per_line - 1, pixel[1], pixel[0]};
      end
    end
    expect_mem[expect_pairs] = EXPECT_END;
  endtask

  // Beats that a frame of the window reads at ROT 0: one header beat per group of 8 tiles in
  // each strip and plane, and every payload once.
  function automatic int window_beats(int win_x, int win_y, int win_w, int win_h);
    int beats;

    beats = 2 * win_h * ((win_x + win_w - 1) / 8 - win_x / 8 + 1);
    for (int row = win_y; row < win_y + win_h; row++)
      for (int col = win_x; col < win_x + win_w; col++)
        beats += payload_beats[0][row][col] + payload_beats[1][row][col];
    return beats;
  endfunction

  // The prefetch has stopped once a read has been made since it began and for 250 ns none is
  // outstanding and none is requested.
  task automatic wait_prefetch_stop(int bursts_before, realtime fetch_start, real limit_ns, output real stopped_ns);
    int bursts;
    int quiet;

    quiet = 0;
    while (quiet < 200 && $realtime < fetch_start + limit_ns) begin
      bursts = axi_memory.ar_count;
      @(posedge clk_fab);
      if (axi_memory.ar_count > bursts_before && axi_memory.ar_count == bursts && axi_memory.outstanding == 0)
        quiet++;
      else
        quiet = 0;
    end
    stopped_ns = $realtime - fetch_start - (quiet >= 200 ? 250.0 : 0.0);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [31:0] late;
    int          frames_before;
    real         rotated_rate;
    real         upright_rate;

    load_case("workload");
    if (case_flags & FLAG_FUNC_HI)
      switch_mode(1'b1);
    program_case();
    commit(1'b1);
    measure = 1'b1;
    gap_check = 1'b1;

    // ROT 90 frame, with the ROT 0 set committed while it is prefetched
    wait_armed();
    frames_before = frames_checked;
    load_regs("workload_r0");
    program_case();
    commit(1'b1);
    read_expect(REG_STATUS, 32'h5, 32'h5, "STATUS with the ROT 0 set pending");
    line0_check = 1'b1;
    start_frame();
    wait_frame(frames_before, "workload");
    line0_check = 1'b0;
    rotated_rate = frame_rate;
    measure = 1'b0;

    // ROT 0 frame of the same window, with ENABLE cleared so that the narrow windows follow
    load_case("workload_r0");
    run_last_frame("workload at ROT 0");
    upright_rate = frame_rate;
    read_expect(REG_CTRL, 32'h2, 32'h0, "COMMIT taken after the workload");
    gap_check = 1'b0;

    if (frames_checked != 2)
      fail($sformatf("%0d workload frames checked, expected 2", frames_checked));
    if (rotated_rate < 2.0)
      fail($sformatf("ROT 90 workload frame at %0.3f pixels per cycle, expected 2", rotated_rate));
    if (upright_rate < 2.0)
      fail($sformatf("ROT 0 workload frame at %0.3f pixels per cycle, expected 2", upright_rate));
    apb.read(REG_LATE_LINES, late);
    if (late[15:0] != 16'd0)
      fail($sformatf("%0d lines released late in the workload", late[15:0]));
    if (gaps > 0)
      fail($sformatf("%0d cycles without a pair while lines were owed", gaps));
    read_expect(REG_IRQ_STATUS, 32'hFF, 32'h01, "IRQ_STATUS after the workload");
    $display("FIGURE px_per_cycle %0.3f", rotated_rate);
    $display("FIGURE line_start_latency %0d", latency_max);
    $display("FIGURE px_per_cycle_rot0 %0.3f", upright_rate);
    $display("workload: %0d lines measured, %0d pairs, %0d bursts, %0d beats", latency_lines, pairs_accepted,
             axi_memory.ar_count, axi_memory.beat_count);

    narrow_windows();
  endtask

  // Windows of 2 to 6 tiles at ROT 0 with every read 400 ns long. Each opens once its
  // prefetch has stopped (at most 22 us after it began), with line strobes two cycles apart so
  // that every line is owed, and must hold 2 pixels per cycle. The next window is committed
  // during each frame, so its prefetch begins at that frame's end.
  task automatic narrow_windows();
    int      positions [0:5];
    int      widths [0:5];
    int      frames_before;
    int      bursts_before;
    realtime fetch_start;
    real     stopped_ns;

    positions = '{7, 0, 3, 3, 0, 4};
    widths = '{2, 2, 2, 6, 6, 4};
    plan_mixed(35, 25);
    build_surface();
    axi_memory.latency = 320;
    strobe_period = 2;
    program_window(positions[0], 3, widths[0], 24);
    bursts_before = axi_memory.ar_count;
    commit(1'b1);
    fetch_start = $realtime;
    for (int k = 0; k < 6; k++) begin
      expect_window(positions[k], 3, widths[k], 24);
      wait_prefetch_stop(bursts_before, fetch_start, 22000.0, stopped_ns);
      frames_before = frames_checked;
      line0_check = 1'b1;
      timing_hold_last = 1'b1;
      start_frame();
      if (k < 5) begin
        apb.write(REG_WIN_POS, {6'd0, 10'd3, 6'd0, 10'(positions[k + 1])});
        apb.write(REG_WIN_SIZE, {6'd0, 10'd24, 6'd0, 10'(widths[k + 1])});
        commit(1'b1);
      end else begin
        apb.write(REG_CTRL, 32'd0);
      end
      timing_hold_last = 1'b0;
      wait_frame(frames_before, case_name);
      bursts_before = axi_memory.ar_count;
      fetch_start = $realtime;
      line0_check = 1'b0;
      if (frames_checked > frames_before) begin
        $display("narrow window X %0d W %0d: %0.3f pixels per cycle (prefetch %0.0f ns, %0d header beats a strip and plane)",
                 positions[k], widths[k], frame_rate, stopped_ns, (positions[k] + widths[k] - 1) / 8 - positions[k] / 8 + 1);
        if (frame_rate < 2.0)
          fail($sformatf("narrow window X %0d W %0d at %0.3f pixels per cycle, expected 2", positions[k], widths[k], frame_rate));
      end
    end
    strobe_period = 0;
    axi_memory.latency = 6;
  endtask

  // TEST: ORIENT
  task automatic test_orient();
    sequence_names[0] = "orient_r0_h0";
    sequence_names[1] = "orient_r0_h1";
    sequence_names[2] = "orient_r90_h0";
    sequence_names[3] = "orient_r90_h1";
    sequence_names[4] = "orient_r180_h0";
    sequence_names[5] = "orient_r180_h1";
    sequence_names[6] = "orient_r270_h0";
    sequence_names[7] = "orient_r270_h1";
    sequence_names[8] = "orient_r0_v1";
    sequence_names[9] = "orient_r90_v1";
    sequence_names[10] = "orient_r180_v1";
    sequence_names[11] = "orient_r270_v1";
    sequence_names[12] = "orient_r0_h1_v1";
    sequence_names[13] = "orient_r90_h1_v1";
    sequence_names[14] = "orient_r180_h1_v1";
    sequence_names[15] = "orient_r270_h1_v1";
    sequence_count = 16;
    timing_blank_random = 6;
    sequence_overwrite = 1'b1;
    run_sequence("orient");
    if (frames_checked != 16)
      fail($sformatf("%0d orient frames checked, expected 16", frames_checked));
  endtask

  // TEST: TILES
  task automatic test_tiles();
    load_case("tiles");
    program_case();
    commit(1'b1);
    run_frame("tiles");
    run_frame("tiles after reserved headers");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_BAD_HEADER, (case_flags & FLAG_BAD_HEADER) ? 32'd1 << IRQ_BAD_HEADER : 32'd0,
                "BAD_HEADER");
    clear_irq(IRQ_BAD_HEADER);
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_BAD_HEADER, 32'd0, "BAD_HEADER cleared");

    run_last_frame("tiles before the reserved windows");
    reserved_windows();
  endtask

  // Windows of the bench surface whose reserved headers are classified a few clk_fab cycles
  // apart: a 4 x 2 window reserved in both planes, then 2 x 1 windows with both tiles reserved
  // in luma or in chroma, each fetched for several frames. Every prefetch must set BAD_HEADER.
  task automatic reserved_windows();
    plan_mixed(30, 25);
    for (int row = 1; row < 3; row++) begin
      for (int col = 1; col < 5; col++) begin
        plan_luma[row][col] = TILE_RESERVED;
        plan_chroma[row][col] = TILE_RESERVED;
      end
    end
    plan_luma[5][2] = TILE_RESERVED;
    plan_luma[5][3] = TILE_RESERVED;
    plan_chroma[8][6] = TILE_RESERVED;
    plan_chroma[8][7] = TILE_RESERVED;
    build_surface();
    reserved_window_frames(1, 1, 4, 2, 1);
    reserved_window_frames(2, 5, 2, 1, 3);
    reserved_window_frames(6, 8, 2, 1, 3);
  endtask

  task automatic reserved_window_frames(int win_x, int win_y, int win_w, int win_h, int frames);
    logic [31:0] events;

    clear_irq(IRQ_BAD_HEADER);
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_BAD_HEADER, 32'd0, "BAD_HEADER before a window with reserved headers");
    expect_window(win_x, win_y, win_w, win_h);
    program_window(win_x, win_y, win_w, win_h);
    commit(1'b1);
    for (int frame = 0; frame < frames; frame++) begin
      wait_armed();
      apb.read(REG_IRQ_STATUS, events);
      if (events[IRQ_BAD_HEADER] !== 1'b1)
        fail($sformatf("IRQ_STATUS 0x%08h: BAD_HEADER not set by the prefetch of %s", events, case_name));
      clear_irq(IRQ_BAD_HEADER);
      open_frame("window with reserved headers", frame == frames - 1);
    end
  endtask

  // TEST: STALL
  task automatic test_stall();
    logic [31:0] late_before;
    logic [31:0] late_after;
    int          frames_before;

    // workload case at ROT 90 with FLIP_H
    load_case("workload");
    mirror_case();
    program_case();
    commit(1'b1);

    ready_percent = 55;
    run_frame("random px_ready");
    ready_percent = 100;

    // the second stall is long enough to fill the rotation and return buffers
    for (int round = 0; round < 2; round++) begin
      int stall_line;
      int stall_lines;

      stall_line = round == 0 ? 5 : 30;
      stall_lines = round == 0 ? 7 : 24;
      apb.read(REG_LATE_LINES, late_before);
      gaps = 0;
      owed_max = 0;
      gap_check = 1'b1;
      wait_armed();
      frames_before = frames_checked;
      timing_hold_last = round == 1;
      start_frame();
      if (round == 1) begin
        apb.write(REG_CTRL, 32'd0);
        timing_hold_last = 1'b0;
      end
      wait_lines(stall_line, "stall");
      wait_mixer_cycles(random_range(1, pairs_per_line - 2));
      ready_low_until = mixer_cycle + longint'(stall_lines * pairs_per_line);
      wait_frame(frames_before, "stall");
      gap_check = 1'b0;
      apb.read(REG_LATE_LINES, late_after);
      $display("stall at line %0d for %0d line times: %0d lines owed at most, %0d late, %0d gaps",
               stall_line, stall_lines, owed_max, late_after[15:0] - late_before[15:0], gaps);
      if (owed_max < stall_lines - 1)
        fail($sformatf("only %0d lines owed during a stall of %0d line times", owed_max, stall_lines));
      if (gaps > 0 && late_after[15:0] == late_before[15:0])
        fail($sformatf("%0d cycles without a pair while owed lines were buffered", gaps));
    end

    // late lines: the frame opens as soon as its prefetch starts, behind 400 ns reads
    #1000;
    read_expect(REG_STATUS, 32'h3, 32'h0, "STATUS with ENABLE cleared");
    clear_irq(IRQ_LATE_LINE);
    apb.read(REG_LATE_LINES, late_before);
    axi_memory.latency = 320;
    apb.write(REG_CTRL, 32'd1);
    wait_register(REG_STATUS, 32'h1, 32'h1, 5000.0, "STATUS.FRAME_ACTIVE");
    frames_before = frames_checked;
    start_frame();
    wait_frame(frames_before, "late lines");
    apb.read(REG_LATE_LINES, late_after);
    $display("late frame: %0d lines late", late_after[15:0] - late_before[15:0]);
    if (late_after[15:0] == late_before[15:0])
      fail("no line counted late in a frame opened 400 ns before its data");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_LATE_LINE, 32'd1 << IRQ_LATE_LINE, "LATE_LINE");
    axi_memory.latency = 6;
    run_last_frame("after late lines");

    late_lines_at_port();
  endtask

  // The bench surface's 2 x 2 window in func_hi, with strobes 2 to 16 cycles apart and px_ready
  // 1 in half the cycles. The last read of each frame is held, so that the second strip is
  // still incomplete when the frame opens. It is answered once line 7 has begun at the port,
  // and px_ready is then held low for 10 to 40 cycles, longer from frame to frame, so that the
  // strip completes at times on both sides of line 8 falling due. LATE_LINES must count exactly
  // the lines that are late at the port, and LATE_LINE must be set with them.
  task automatic late_lines_at_port();
    int          frames;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] events;
    int          port_before;
    int          frames_before;
    int          frame_beats;
    int          held;
    int          late_total;
    realtime     limit;

    frames = 16;
    switch_mode(1'b1);
    plan_mixed(35, 25);
    build_surface();
    expect_window(1, 1, 2, 2);
    program_window(1, 1, 2, 2);
    frame_beats = window_beats(1, 1, 2, 2);
    strobe_period = 2;
    timing_blank_random = 14;
    ready_percent = 50;
    late_watch = 1'b1;
    late_total = 0;
    clear_irq(IRQ_LATE_LINE);
    axi_memory.latency = 2;
    axi_memory.hold_beat = axi_memory.beat_count + frame_beats - 1;
    commit(1'b1);
    for (int frame = 0; frame < frames; frame++) begin
      apb.read(REG_LATE_LINES, late_before);
      port_before = port_late;
      limit = $realtime + 3000.0;
      while (axi_memory.beat_count != axi_memory.hold_beat && $realtime < limit)
        @(posedge clk_fab);
      if (axi_memory.beat_count != axi_memory.hold_beat) begin
        fail($sformatf("frame %0d: %0d beats taken, expected %0d with the frame's last held", frame, axi_memory.beat_count,
                       axi_memory.hold_beat));
        axi_memory.hold_beat = -1;
        return;
      end

      frames_before = frames_checked;
      timing_hold_last = frame == frames - 1;
      start_frame();
      if (frame == frames - 1) begin
        apb.write(REG_CTRL, 32'd0);
        timing_hold_last = 1'b0;
      end
      wait (frame_open && pair_index > 7 * pairs_per_line);
      held = axi_memory.hold_beat;
      axi_memory.hold_beat = -1;
      ready_low_until = mixer_cycle + 10 + 2 * frame;
      wait (axi_memory.beat_count > held);
      if (frame < frames - 1)
        axi_memory.hold_beat = axi_memory.beat_count + frame_beats - 1;
      wait_frame(frames_before, "frame with its last read held");
      repeat (10)
        @(posedge clk_apb);
      apb.read(REG_LATE_LINES, late_after);
      apb.read(REG_IRQ_STATUS, events);
      late_total += port_late - port_before;
      if (late_after[15:0] - late_before[15:0] != 16'(port_late - port_before))
        fail($sformatf("LATE_LINES rose by %0d in a frame with %0d lines late at the port (px_ready low %0d cycles)",
                       late_after[15:0] - late_before[15:0], port_late - port_before, 10 + 2 * frame));
      if (events[IRQ_LATE_LINE] !== (port_late > port_before))
        fail($sformatf("IRQ_STATUS 0x%08h after a frame with %0d lines late at the port (px_ready low %0d cycles)", events,
                       port_late - port_before, 10 + 2 * frame));
      clear_irq(IRQ_LATE_LINE);
    end
    late_watch = 1'b0;
    ready_percent = 100;
    timing_blank_random = 0;
    strobe_period = 0;
    axi_memory.latency = 6;
    $display("held last read: %0d lines late at the port in %0d frames", late_total, frames);
  endtask

  // TEST: AXI
  task automatic test_axi();
    load_case("rotated");
    program_case();
    axi_memory.latency = 320;
    axi_memory.stall_percent = 40;
    axi_memory.beat_gap_percent = 30;
    axi_memory.error_beat = axi_memory.beat_count + 9;
    commit(1'b1);
    wait_armed();
    begin
      int          frames_before;
      logic [31:0] status;

      frames_before = frames_checked;
      start_frame();
      wait_lines(2, "walker busy");
      while (axi_memory.outstanding == 0 && frame_open)
        @(posedge clk_fab);
      apb.read(REG_STATUS, status);
      if (axi_memory.outstanding > 0 && status[1] !== 1'b1)
        fail($sformatf("STATUS 0x%08h with reads outstanding", status));
      wait_frame(frames_before, "long latency with an error response");
    end
    if (axi_memory.error_responses != 1)
      fail($sformatf("%0d error responses given, expected 1", axi_memory.error_responses));
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_AXI_ERROR, 32'd1 << IRQ_AXI_ERROR, "AXI_ERROR after an error response");
    clear_irq(IRQ_AXI_ERROR);

    axi_memory.latency = 20;
    axi_memory.latency_jitter = 80;
    axi_memory.stall_percent = 25;
    run_frame("random latency");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_AXI_ERROR, 32'd0, "AXI_ERROR with no error response");

    // back-to-back beats
    axi_memory.latency = 2;
    axi_memory.latency_jitter = 0;
    axi_memory.stall_percent = 0;
    axi_memory.beat_gap_percent = 0;
    run_frame("short latency");

    // runs of 2 to 4 error responses on beats in consecutive cycles
    for (int attempt = 0; attempt < 6; attempt++)
      error_run(attempt % 3 == 1 ? 4 : attempt % 3 == 2 ? 3 : 2);

    // fetch slower than the output, so the reader keeps reaching strips still being written
    begin
      int          frames_before;
      logic [31:0] late;

      timing_hold_last = 1'b1;
      wait_armed();
      frames_before = frames_checked;
      start_frame();
      apb.write(REG_CTRL, 32'd0);
      timing_hold_last = 1'b0;
      wait_frame(frames_before, "last rotated frame");
      #1000;
      switch_mode(1'b1);
      load_case("workload");
      program_case();
      axi_memory.latency = 320;
      axi_memory.stall_percent = 90;
      axi_memory.beat_gap_percent = 30;
      commit(1'b1);
      wait_register(REG_STATUS, 32'h1, 32'h1, 5000.0, "STATUS.FRAME_ACTIVE");
      frames_before = frames_checked;
      start_frame();
      wait_frame(frames_before, "fetch slower than the output");
      apb.read(REG_LATE_LINES, late);
      $display("slow fetch: %0d lines late", late[15:0]);
    end
    axi_memory.latency = 6;
    axi_memory.stall_percent = 0;
    axi_memory.beat_gap_percent = 0;
    if (axi_memory.beat_gaps == 0)
      fail("no gap in R inside a burst");
    $display("axi: %0d bursts, %0d beats, %0d cycles of gap inside bursts", axi_memory.ar_count, axi_memory.beat_count,
             axi_memory.beat_gaps);
  endtask

  // The run starts a few beats on, in the prefetch that follows the frame. AXI_ERROR is cleared
  // before it, and must be set once the run has crossed.
  task automatic error_run(int beats);
    int          responses_before;
    logic [31:0] events;
    realtime     limit;

    clear_irq(IRQ_AXI_ERROR);
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_AXI_ERROR, 32'd0, "AXI_ERROR before a run of error responses");
    responses_before = axi_memory.error_responses;
    axi_memory.error_first_cycle = -1;
    axi_memory.error_beats = beats;
    axi_memory.error_beat = axi_memory.beat_count + random_range(6, 14);
    run_frame("run of error responses");
    limit = $realtime + 3000.0;
    while (axi_memory.error_responses < responses_before + beats && $realtime < limit)
      @(posedge clk_fab);
    axi_memory.error_beat = -1;
    axi_memory.error_beats = 1;
    repeat (30)
      @(posedge clk_apb);
    apb.read(REG_IRQ_STATUS, events);
    if (axi_memory.error_responses != responses_before + beats
        || axi_memory.error_last_cycle - axi_memory.error_first_cycle != longint'(beats - 1))
      fail($sformatf("%0d error responses given over %0d clk_fab cycles, expected %0d in consecutive cycles",
                     axi_memory.error_responses - responses_before,
                     axi_memory.error_last_cycle - axi_memory.error_first_cycle + 1, beats));
    else if (events[IRQ_AXI_ERROR] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%08h: AXI_ERROR not set by %0d error responses in consecutive cycles", events, beats));
  endtask

  // TEST: MODES
  task automatic test_modes();
    int switches;

    load_case("modes");
    program_case();
    commit(1'b1);
    switches = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (frame >= 34) begin
        frame_across_request((frame - 34) / 2);
        switches++;
      end else if (frame == 30) begin
        int frames_before;

        wait_armed();
        frames_before = frames_checked;
        timing_blank = 2 * pairs_per_line;
        start_frame();
        wait_lines(3, "mixer on the other source");
        mixer_mismatch(20);
        wait_frame(frames_before, "frame across a mixer source mismatch");
        timing_blank = 0;
      end else begin
        run_frame("modes");
      end
      #(real'(random_range(0, 300000)) / 1000.0);
      if (frame == 8 || frame == 23 || frame == 41)
        withdrawn_request(frame == 8 ? 0 : frame == 23 ? 2 : 6);
      if (frame == 16)
        request_stopped_source();
      if (frame == 12) begin
        mixer_behind_switch();
        switches++;
      end else if (frame < 34) begin
        switch_mode(!mode_hi);
        switches++;
      end
    end
    $display("modes: %0d frames, %0d switches, the mixer followed %0d times", frames_checked, switches, mixer_switches);
    $display("modes: requests across a frame start, func_lo %0d opened first %0d waited, func_hi %0d opened first %0d waited",
             races_opened[0], races_waited[0], races_opened[1], races_waited[1]);
    for (int source = 0; source < 2; source++)
      if (races_opened[source] == 0 || races_waited[source] == 0)
        fail($sformatf("requests across a frame start on source %0d did not meet both orders", source));
    if (frames_checked != case_frames || frames_partial != 0)
      fail($sformatf("%0d of %0d frames whole across mode switches", frames_checked, case_frames));
    if (switches < 50 || mixer_switches < switches)
      fail($sformatf("%0d switches, mixer followed %0d", switches, mixer_switches));
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] data;
    int          frames_before;
    int          partial_before;

    switch_mode(1'b1);
    load_case("workload");
    program_case();
    commit(1'b1);
    run_frame("before resets");

    // half of another set staged and not committed: the core reset keeps the committed set
    apb.write(REG_ORIENT, 32'h3);
    apb.write(12'h00C, 32'h0003_0002);
    apb.write(REG_WIN_SIZE, 32'h0002_0004);
    apb.write(12'h014, 32'h0012_3400);
    apb.write(12'h01C, 32'h0000_0100);
    apb.write(12'h020, 32'h0056_7800);
    apb.write(12'h028, 32'h0000_0400);

    // core reset alone
    axi_memory.latency = 320;
    wait_armed();
    start_frame();
    wait_lines(20, "core reset");
    wait_outstanding("core reset");
    allow_partial = 1'b1;
    core_reset(12, 1'b1);
    expect_quiet = 1'b1;
    #100;
    if (px_clk_src !== 1'b1 || px_clk_settled !== 1'b1)
      fail("core reset in func_hi moved the core clock");
    read_expect(REG_MODE, 32'h301, 32'h301, "MODE after a core reset in func_hi");
    read_expect(REG_RESYNCS, 32'hFFFF, 32'h0, "RESYNCS after a core reset");
    read_expect(REG_LATE_LINES, 32'hFFFF, 32'h0, "LATE_LINES after a core reset");
    read_expect(REG_CTRL, 32'h2, 32'h0, "COMMIT after a core reset");
    read_expect(REG_ORIENT, 32'hF, 32'h3, "staged ORIENT after a core reset");
    run_frame("after core reset");
    allow_partial = 1'b0;
    run_frame("second after core reset");

    // fab reset alone
    axi_memory.latency = 60;
    clear_irq(IRQ_RESYNC);
    wait_armed();
    frames_before = frames_checked;
    partial_before = frames_partial;
    start_frame();
    wait_lines(30, "fab reset");
    wait_outstanding("fab reset");
    allow_partial = 1'b1;
    fab_reset(8);
    wait (!timing_busy);
    #2000;
    run_frame("after fab reset");
    allow_partial = 1'b0;
    if (frames_partial != partial_before + 1 && frames_checked != frames_before + 2)
      fail("frame around the fab reset neither whole nor cut");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_RESYNC, frames_partial > partial_before ? 32'd1 << IRQ_RESYNC : 32'd0,
                "RESYNC after a fab reset");
    run_frame("second after fab reset");

    // core reset as the next prefetch starts, at a few distances from the frame end
    axi_memory.latency = 6;
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_armed();
      frames_before = frames_checked;
      start_frame();
      wait (frames_checked > frames_before);
      wait_mixer_cycles(3 + 5 * attempt);
      core_reset(6, 1'b0);
    end
    run_frame("after core resets at prefetch start");

    // fab reset with a frame prefetched: the frame may open short, and the next is whole
    wait_armed();
    fab_reset(8);
    #3000;
    allow_partial = 1'b1;
    wait_armed();
    start_frame();
    wait (!timing_busy);
    #3000;
    run_frame("after a fab reset with a frame prefetched");
    allow_partial = 1'b0;
    run_frame("second after a fab reset with a frame prefetched");

    // APB reset alone, with a read in the first cycle after it ends
    wait_armed();
    frames_before = frames_checked;
    start_frame();
    wait_lines(30, "apb reset");
    apb.write(REG_IRQ_ENABLE, 32'd1 << IRQ_FRAME_DONE);
    apb.sync();
    if (apb_irq !== 1'b1)
      fail("no apb_irq from FRAME_DONE before the APB reset");
    rst_apb_n = 1'b0;
    repeat (3)
      apb.sync();
    if (apb_irq !== 1'b0)
      fail("apb_irq while rst_apb_n is low");
    rst_apb_n = 1'b1;
    apb.allow_wait = 1'b1;
    begin
      logic error_response;

      apb.transfer_now(1'b0, REG_CTRL, 32'd0, data, error_response);
      if (error_response !== 1'b0 || data !== 32'd0)
        fail($sformatf("first access after the APB reset: CTRL 0x%08h pslverr %0d", data, error_response));
    end
    apb.allow_wait = 1'b0;
    read_expect(REG_MODE, 32'h301, 32'h301, "MODE in the frame across the APB reset");
    if (!frame_open)
      fail("frame across the APB reset ended before MODE was read");
    wait_frame(frames_before, "frame across the APB reset");
    if (frame_source !== 1'b1 || px_clk_src !== 1'b1 || px_clk_settled !== 1'b1)
      fail($sformatf("frame across the APB reset: source %0d, core source %0d settled %0d after it", frame_source,
                     px_clk_src, px_clk_settled));
    expect_quiet = 1'b1;
    read_expect(REG_MODE, 32'h301, 32'h301, "MODE after an APB reset");
    read_expect(REG_ORIENT, 32'hFFFF_FFFF, 32'd0, "ORIENT after an APB reset");
    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE after an APB reset");
    #3000;
    read_expect(REG_STATUS, 32'h3, 32'h0, "STATUS with ENABLE 0 after an APB reset");
    read_after_apb_reset(12'h044, 32'hFFFF_FFFF, 32'd0, 1'b1, "unmapped 0x044");
    read_after_apb_reset(REG_MODE, 32'hFFFF_FCFF, 32'h001, 1'b0, "MODE");
    program_case();
    commit(1'b1);
    run_frame("after APB reset");

    // two resets together leave the switch alone, all three are power-on
    together_reset(1'b1, 1'b0, 1'b1);
    if (px_clk_src !== 1'b1)
      fail("core and APB resets together moved the core clock");
    read_expect(REG_MODE, 32'h301, 32'h301, "MODE after core and APB resets together");
    together_reset(1'b0, 1'b1, 1'b1);
    read_expect(REG_MODE, 32'h301, 32'h301, "MODE after fab and APB resets together");

    // power-on resets under reads
    power_on_read(REG_MODE, 32'h301, 1'b0, 1'b0, 44.0, 0.0, 2.0, 5.0);
    apb.write(REG_IRQ_ENABLE, 32'h5B);
    power_on_read(REG_IRQ_ENABLE, 32'h5B, 1'b0, 1'b0, 93.0, 5.0, 2.0, 0.0);
    power_on_read(12'h062, 32'd0, 1'b1, 1'b0, 70.0, 3.0, 0.0, 5.0);
    power_on_read(12'h3FC, 32'd0, 1'b1, 1'b0, 55.0, 0.0, 0.0, 0.0);
    power_on_read(12'h044, 32'd0, 1'b1, 1'b1, 0.5, 2.0, 4.0, 0.0);
    power_on_read(12'h100, 32'd0, 1'b1, 1'b1, 20.5, 0.0, 4.0, 5.0);
    apb.write(REG_IRQ_ENABLE, 32'h5B);
    power_on_read(REG_IRQ_ENABLE, 32'd0, 1'b0, 1'b1, 10.5, 4.0, 0.0, 2.0);
    read_expect(REG_MODE, 32'hFFFF_FFFF, 32'h200, "MODE after power-on reset");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after power-on reset");
    program_case();
    commit(1'b1);
    run_frame("func_lo after power-on reset");
  endtask

  // The setup phase falls in the first clk_apb cycle after rst_apb_n rises, so the access waits
  // for the synchronizer and must then complete as at any other time. MODE.ACTIVE and SETTLED
  // are left out, since they pass synchronizers that restart with the APB reset.
  task automatic read_after_apb_reset(logic [11:0] address, logic [31:0] mask, logic [31:0] value, logic error_expected,
                                      string what);
    logic [31:0] data;
    logic        error_response;

    apb.sync();
    rst_apb_n = 1'b0;
    repeat (3)
      apb.sync();
    rst_apb_n = 1'b1;
    apb.allow_wait = 1'b1;
    apb.transfer_now(1'b0, address, 32'd0, data, error_response);
    apb.allow_wait = 1'b0;
    if ((data & mask) !== value || error_response !== error_expected)
      fail($sformatf("first access after an APB reset, read of %s: 0x%08h pslverr %0d, expected 0x%08h (mask 0x%08h) pslverr %0d",
                     what, data, error_response, value, mask, error_expected));
  endtask

  task automatic together_reset(logic core, logic fab, logic apb_domain);
    if (core) begin
      core_reset_assert = 1'b1;
      wait (!rst_core_n);
    end
    if (fab) begin
      @(posedge clk_fab);
      #0.2;
      rst_fab_n = 1'b0;
    end
    if (apb_domain) begin
      apb.sync();
      rst_apb_n = 1'b0;
    end
    #60;
    if (apb_domain) begin
      apb.sync();
      rst_apb_n = 1'b1;
    end
    if (fab) begin
      @(posedge clk_fab);
      #0.2;
      rst_fab_n = 1'b1;
    end
    if (core) begin
      core_reset_release = 1'b1;
      wait (rst_core_n);
    end
    #200;
  endtask

  // POWER-ON RESET UNDER A READ
  // The read is set up either just before the three pins fall or while they are low. It waits
  // in its access phase and must then answer as the register was in its setup cycle. For a
  // held read release_ns counts from the start of its access phase, in which the pins fall,
  // and for one set up in reset from the start of its setup phase. Each pin then rises its
  // own offset later.
  task automatic power_on_read(logic [11:0] address, logic [31:0] value, logic error_expected, logic set_up_in_reset,
                               real release_ns, real core_ns, real fab_ns, real apb_ns);
    logic [31:0] data;
    logic        error_response;
    realtime     apb_release;
    realtime     completed;
    string       what;

    what = set_up_in_reset ? "set up in" : "held through";
    apb.sync();
    if (set_up_in_reset) begin
      #1.5;
      power_on_assert();
      repeat (3)
        apb.sync();
    end
    apb.allow_wait = 1'b1;
    fork
      begin
        apb.transfer_now(1'b0, address, 32'd0, data, error_response);
        completed = $realtime - 1.0;
      end
      begin
        if (set_up_in_reset) begin
          #(release_ns);
        end else begin
          @(posedge clk_apb);
          #1.5;
          fork
            power_on_assert();
            #(release_ns);
          join
        end
        fork
          begin
            #(core_ns);
            core_reset_release = 1'b1;
            wait (rst_core_n);
          end
          begin
            #(fab_ns);
            @(posedge clk_fab);
            #0.2;
            rst_fab_n = 1'b1;
          end
          begin
            #(apb_ns);
            rst_apb_n = 1'b1;
            apb_release = $realtime;
          end
        join
      end
    join
    apb.allow_wait = 1'b0;

    // wait and answer
    if (apb.last_waits == 0)
      fail($sformatf("read of 0x%03h %s a power-on reset did not wait", address, what));
    if (data !== value || error_response !== error_expected)
      fail($sformatf("read of 0x%03h %s a power-on reset: 0x%08h pslverr %0d, expected 0x%08h pslverr %0d", address,
                     what, data, error_response, value, error_expected));
    if (completed - apb_release <= 20.0 || completed - apb_release > 30.0)
      fail($sformatf("read of 0x%03h %s a power-on reset completed %0.1f ns after rst_apb_n rose, expected the third clk_apb edge",
                     address, what, completed - apb_release));

    mode_hi = 1'b0;
    wait_matched("power-on reset");
  endtask

  // rst_core_n falls 0.1 ns before a rising edge of the core clock and the other two pins
  // 0.1 ns after it. That one edge clears px_data, which the power-on reset would otherwise
  // freeze by stopping the core clock.
  task automatic power_on_assert();
    logic on_disp;

    on_disp = px_clk_src;
    if (on_disp)
      @(posedge clk_disp);
    else
      @(posedge clk_lp);
    #((on_disp ? 0.909 : 1.818) - 0.1);
    rst_core_n = 1'b0;
    #0.2;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;
    #0.1;
    if (apb_pready !== 1'b0)
      fail("apb_pready still 1 after a power-on reset asserted");
  endtask

  // TEST: RESYNC
  task automatic test_resync();
    int frames_before;

    load_case("workload");
    program_case();
    axi_memory.latency = 320;
    commit(1'b1);
    run_frame("before resync");

    clear_irq(IRQ_RESYNC);
    allow_partial = 1'b1;
    wait_armed();
    timing_resync_line = 30;
    start_frame();
    wait (timing_line > timing_resync_line);
    if (axi_memory.outstanding == 0 || !frame_open)
      fail("px_frame_start mid-frame met no read outstanding");
    else
      $display("px_frame_start at line %0d with %0d bursts outstanding", lines_done, axi_memory.outstanding);
    wait (!timing_busy);
    timing_resync_line = -1;
    run_frame("after resync");
    allow_partial = 1'b0;
    if (frames_partial != 1)
      fail($sformatf("%0d frames cut by px_frame_start mid-frame, expected 1", frames_partial));
    read_expect(REG_RESYNCS, 32'hFFFF, 32'd1, "RESYNCS after a frame start mid-frame");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_RESYNC, 32'd1 << IRQ_RESYNC, "RESYNC event");
    clear_irq(IRQ_RESYNC);
    run_frame("second after resync");

    // frame start with nothing prefetched
    frames_before = frames_checked;
    timing_hold_last = 1'b1;
    wait_armed();
    start_frame();
    apb.write(REG_CTRL, 32'd0);
    timing_hold_last = 1'b0;
    wait_frame(frames_before, "last frame before disable");
    #2000;
    expect_quiet = 1'b1;
    timing_lines = 1;
    timing_period = pairs_per_line;
    timing_start = 1'b1;
    wait (!timing_start && !timing_busy);
    #1000;
    read_expect(REG_RESYNCS, 32'hFFFF, 32'd2, "RESYNCS after a frame start in blank");
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_RESYNC, 32'd1 << IRQ_RESYNC, "RESYNC after a frame start in blank");
    apb.write(REG_CTRL, 32'd1);
    run_frame("after enable");

    abandon_frame(1'b0);
    abandon_frame(1'b1);

    switch_mode(1'b1);
    drop_with_line_strobe();
    frame_starts_in_blank();
    drops_while_decoding();
  endtask

  // Lines are strobed well apart, so none is owed, and px_frame_start comes with the strobe of
  // a line not yet asked for. That strobe belongs to the next frame, so no pair of the dropped
  // frame may follow it. The bench surface's 2 x 2 window at ROT 0 is dropped at line 5 and at
  // line 8, the first of its second strip, and the next frame must come out whole.
  task automatic drop_with_line_strobe();
    int partial_before;

    plan_mixed(35, 25);
    build_surface();
    expect_window(1, 1, 2, 2);
    program_window(1, 1, 2, 2);
    axi_memory.latency = 6;
    commit(1'b1);
    partial_before = frames_partial;
    allow_partial = 1'b1;
    drop_check = 1'b1;
    timing_blank = 3 * pairs_per_line;
    for (int attempt = 0; attempt < 2; attempt++) begin
      wait_armed();
      timing_resync_line = attempt == 0 ? 5 : 8;
      start_frame();
      wait (!timing_busy);
      wait_mixer_cycles(8);
      timing_resync_line = -1;
    end
    drop_check = 1'b0;
    timing_blank = 0;

    // the next set is an empty window, which leaves ENABLE 1 and no frame prefetched
    apb.write(REG_WIN_SIZE, 32'd0);
    commit(1'b1);
    run_frame("frame after drops with a line strobe");
    drop_guard = 1'b0;
    allow_partial = 1'b0;
    if (frames_partial != partial_before + 2)
      fail($sformatf("%0d frames cut by px_frame_start with a line strobe, expected 2", frames_partial - partial_before));
    wait_commit_taken();
    wait_register(REG_IRQ_STATUS, 32'd1 << IRQ_BAD_WINDOW, 32'd1 << IRQ_BAD_WINDOW, 2000.0, "BAD_WINDOW for the empty window");
    clear_irq(IRQ_BAD_WINDOW);
  endtask

  // Two px_frame_start strobes 2 or 3 core cycles apart with ENABLE 1 and no frame prefetched.
  // Each raises RESYNC and counts in RESYNCS, so the bit must be set once they have crossed.
  task automatic frame_starts_in_blank();
    logic [31:0] resyncs_before;
    logic [31:0] resyncs_after;
    logic [31:0] events;

    expect_quiet = 1'b1;
    read_expect(REG_STATUS, 32'h3, 32'h0, "STATUS with ENABLE 1 and an empty window");
    read_expect(REG_CTRL, 32'h3, 32'h1, "CTRL with an empty window");
    clear_irq(IRQ_RESYNC);
    for (int attempt = 0; attempt < 6; attempt++) begin
      apb.read(REG_RESYNCS, resyncs_before);
      wait_mixer_cycles(random_range(1, 60));
      strobe_pattern = attempt % 2 == 0 ? 4'b0101 : 4'b1001;
      wait (strobe_pattern == 4'd0);
      repeat (20)
        @(posedge clk_apb);
      apb.read(REG_IRQ_STATUS, events);
      apb.read(REG_RESYNCS, resyncs_after);
      if (resyncs_after[15:0] != resyncs_before[15:0] + 16'd2)
        fail($sformatf("RESYNCS went from %0d to %0d for two px_frame_start strobes in blank", resyncs_before[15:0],
                       resyncs_after[15:0]));
      if (events[IRQ_RESYNC] !== 1'b1)
        fail($sformatf("IRQ_STATUS 0x%08h: RESYNC not set by two px_frame_start strobes %0d cycles apart in blank", events,
                       attempt % 2 == 0 ? 2 : 3));
      clear_irq(IRQ_RESYNC);
    end
  endtask

  // A drop must not leave a decoded sample behind for the next frame. The decoders wait on a
  // full rotation buffer for most of a frame and hold only the first sample of a tile there, so
  // the drops come while they run. In the bench surface's 4 x 4 window at ROT 0 with lines
  // strobed well apart, the reader frees strip 0 during line 6 and both decoders then run for
  // about 60 cycles. One drop in each of 16 consecutive cycles, about 30 cycles after line 6's
  // strobe and before line 7's, meets every cycle of a tile (16 in both planes). Each next
  // frame is checked up to its own drop, and the last one whole.
  task automatic drops_while_decoding();
    logic [31:0] resyncs_before;
    logic [31:0] resyncs_after;
    int          partial_before;

    expect_window(1, 1, 4, 4);
    program_window(1, 1, 4, 4);
    commit(1'b1);
    apb.read(REG_RESYNCS, resyncs_before);
    partial_before = frames_partial;
    allow_partial = 1'b1;
    timing_blank = 3 * pairs_per_line;
    for (int offset = 0; offset < 16; offset++) begin
      wait_armed();
      start_frame();
      wait (timing_line == 7);
      wait_mixer_cycles(28 + offset);
      timing_abort = 1'b1;
      strobe_pattern = 4'b0001;
      wait (strobe_pattern == 4'd0);
      wait_mixer_cycles(4);
      if (!frame_open || pair_index != 7 * pairs_per_line)
        fail($sformatf("drop while decoding after %0d pairs, expected it between lines 6 and 7", pair_index));
    end
    timing_blank = 0;
    run_frame("frame after drops while decoding");
    allow_partial = 1'b0;
    if (frames_partial != partial_before + 16)
      fail($sformatf("%0d frames cut by drops while decoding, expected 16", frames_partial - partial_before));
    apb.read(REG_RESYNCS, resyncs_after);
    if (resyncs_after[15:0] != resyncs_before[15:0] + 16'd16)
      fail($sformatf("RESYNCS went from %0d to %0d for 16 drops while decoding", resyncs_before[15:0],
                     resyncs_after[15:0]));
  endtask

  // A frame abandoned with reads outstanding and ENABLE cleared, so that no prefetch follows.
  // WALKER_BUSY must read 1 while the owed reads return, then fall and stay 0.
  task automatic abandon_frame(logic by_reset);
    string label;
    int    bursts_done;

    label = by_reset ? "core reset with ENABLE 0" : "px_frame_start mid-frame with ENABLE 0";
    apb.write(REG_CTRL, 32'd1);
    wait_armed();
    allow_partial = 1'b1;
    timing_resync_line = by_reset ? -1 : 20;
    start_frame();
    apb.write(REG_CTRL, 32'd0);
    if (by_reset) begin
      wait_lines(20, label);
      wait_outstanding(label);
      core_reset(12, 1'b0);
    end else begin
      wait (timing_line > timing_resync_line);
      if (axi_memory.outstanding == 0)
        fail($sformatf("%s: no read outstanding", label));
      wait_mixer_cycles(8);
    end
    expect_quiet = 1'b1;
    wait_walker_done(1'b0, 200.0, 20000.0, label);
    bursts_done = axi_memory.ar_count;
    wait (!timing_busy);
    timing_resync_line = -1;
    #1000;
    if (axi_memory.ar_count != bursts_done)
      fail($sformatf("%s: %0d reads after WALKER_BUSY fell", label, axi_memory.ar_count - bursts_done));
    read_expect(REG_STATUS, 32'h3, 32'h0, {"STATUS after ", label});
    if (frame_open) begin
      frames_partial++;
      frame_open = 1'b0;
    end
    allow_partial = 1'b0;
  endtask

  // TEST: WINDOWS
  task automatic test_windows();
    sequence_names[0] = "window_left";
    sequence_names[1] = "window_right";
    sequence_names[2] = "window_left_r90";
    sequence_names[3] = "window_right_r90";
    sequence_names[4] = "window_left_h1";
    sequence_names[5] = "window_right_h1";
    sequence_names[6] = "window_left_r180_v1";
    sequence_names[7] = "window_right_r180_v1";
    sequence_names[8] = "window_left_r180_h1_v1";
    sequence_names[9] = "window_right_r180_h1_v1";
    sequence_names[10] = "window_left_r90_h1_v1";
    sequence_names[11] = "window_right_r90_h1_v1";
    sequence_names[12] = "window_left_r270_v1";
    sequence_names[13] = "window_right_r270_v1";
    sequence_names[14] = "window_left_r270_h1";
    sequence_names[15] = "window_right_r270_h1";
    sequence_count = 16;
    sequence_disable = 1'b1;
    run_sequence("windows");
    if (frames_checked != 16)
      fail($sformatf("%0d window frames checked, expected 16", frames_checked));

    // longest lines
    #2000;
    switch_mode(1'b1);
    long_line_frame("window_long_r90");
    long_line_frame("window_long_r0");
    switch_mode(1'b0);

    // window outside the rules
    #2000;
    read_expect(REG_STATUS, 32'h1, 32'h0, "STATUS after ENABLE was cleared");
    clear_irq(IRQ_BAD_WINDOW);
    load_case("window_bad");
    program_case();
    commit(1'b1);
    expect_quiet = 1'b1;
    wait_commit_taken();
    #2000;
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_BAD_WINDOW, 32'd1 << IRQ_BAD_WINDOW, "BAD_WINDOW");
    read_expect(REG_STATUS, 32'h1, 32'h0, "STATUS with a bad window");
    clear_irq(IRQ_BAD_WINDOW);
    #2000;
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_BAD_WINDOW, 32'd0, "BAD_WINDOW once per commit");

    check_bad_window(32'h0, 32'h0002_0000, "W 0");
    check_bad_window(32'h0, 32'h0000_0004, "H 0");
    check_bad_window(32'h1, 32'h0002_0002 | (32'd271 << 16), "ROT 90 with a line of 271 tiles");
    check_bad_window(32'h2, 32'h0001_0101, "ROT 180 with a line of 257 tiles");

    load_case("window_left");
    program_case();
    commit(1'b1);
    run_frame("window after a bad window");
  endtask

  // The window is three strips. The prefetch fills both halves of the banks and stops with the
  // third strip waiting for the first half, so the walker is busy with no read outstanding, and
  // line 0 must come 2 cycles after its strobe. The walker ends once the third strip is in, a
  // strip before the frame ends, and WALKER_BUSY must then read 0 while FRAME_ACTIVE is 1.
  // ENABLE is cleared during the frame, so that no later frame reads this case's memory.
  task automatic long_line_frame(string name);
    logic [31:0] late_before;
    logic [31:0] late_after;
    int          bursts_before;
    int          bursts_done;
    int          bursts;
    int          quiet;
    int          frames_before;
    int          line_done;
    realtime     fetch_start;
    realtime     limit;

    load_case(name);
    program_case();
    apb.read(REG_LATE_LINES, late_before);
    bursts_before = axi_memory.ar_count;
    commit(1'b1);
    fetch_start = $realtime;
    wait_register(REG_STATUS, 32'h1, 32'h1, 5000.0, "STATUS.FRAME_ACTIVE");

    // prefetch stopped: no read outstanding and no new request for 500 ns
    quiet = 0;
    limit = $realtime + 40000.0;
    while (quiet < 400 && $realtime < limit) begin
      bursts = axi_memory.ar_count;
      @(posedge clk_fab);
      if (axi_memory.ar_count > bursts_before && axi_memory.ar_count == bursts && axi_memory.outstanding == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 400)
      fail($sformatf("%s: reads still running after %0.0f ns", name, $realtime - fetch_start));
    $display("%s: prefetch stopped after %0.0f ns", name, $realtime - fetch_start - 500.0);
    read_expect(REG_STATUS, 32'h3, 32'h3, {"STATUS with the third strip of ", name, " waiting"});

    frames_before = frames_checked;
    gaps = 0;
    gap_check = 1'b1;
    line0_check = 1'b1;
    timing_hold_last = 1'b1;
    start_frame();
    apb.write(REG_CTRL, 32'd0);
    timing_hold_last = 1'b0;

    // walker done with a strip still to go
    wait_lines(8, name);
    wait_walker_done(1'b1, 0.0, frame_timeout_ns(), name);
    bursts_done = axi_memory.ar_count;
    line_done = lines_done;
    if (!frame_open || line_done > expect_lines - 4)
      fail($sformatf("%s: WALKER_BUSY fell at line %0d of %0d", name, line_done, expect_lines));

    wait_frame(frames_before, name);
    line0_check = 1'b0;
    gap_check = 1'b0;
    if (axi_memory.ar_count != bursts_done)
      fail($sformatf("%s: %0d reads after WALKER_BUSY fell", name, axi_memory.ar_count - bursts_done));

    apb.read(REG_LATE_LINES, late_after);
    if (late_after[15:0] != late_before[15:0])
      fail($sformatf("%s: %0d lines late", name, late_after[15:0] - late_before[15:0]));
    if (gaps > 0)
      fail($sformatf("%s: %0d cycles without a pair while lines were owed", name, gaps));
    if (frames_checked > frames_before && frame_rate < 2.0)
      fail($sformatf("%s: %0.3f pixels per cycle, expected 2", name, frame_rate));
    $display("%s: %0d lines of %0d pixels, %0d bursts, WALKER_BUSY 0 from line %0d, %0.3f pixels per cycle", name,
             expect_lines, 2 * pairs_per_line, axi_memory.ar_count - bursts_before, line_done, frame_rate);
    #2000;
    read_expect(REG_STATUS, 32'h3, 32'h0, {"STATUS after ", name});
  endtask

  task automatic check_bad_window(logic [31:0] orient, logic [31:0] size, string what);
    apb.write(REG_ORIENT, orient);
    apb.write(REG_WIN_SIZE, size);
    commit(1'b1);
    wait_commit_taken();
    #1000;
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_BAD_WINDOW, 32'd1 << IRQ_BAD_WINDOW, {"BAD_WINDOW for ", what});
    read_expect(REG_STATUS, 32'h3, 32'h0, {"STATUS for ", what});
    clear_irq(IRQ_BAD_WINDOW);
  endtask

  // SCAN SHIFT WITH CLK_TEST HELD
  // In scan_shift every tree carries clk_test alone. With clk_test held low the registers
  // must not move while clk_apb runs on, so a write is lost and prdata keeps the last read.
  task automatic scan_hold();
    logic [31:0] held;
    logic [31:0] data;

    test_stopped = 1'b1;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4)
      @(posedge clk_apb);
    held = apb_prdata;
    apb.write(REG_ORIENT, 32'hA);
    apb.read(REG_MODE, data);
    if (data !== held)
      fail($sformatf("apb_prdata 0x%08h in scan_shift with clk_test held, expected 0x%08h held", data, held));
    repeat (4)
      @(posedge clk_apb);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #20;
    test_stopped = 1'b0;
    wait_matched("after scan_shift");
    read_expect(REG_ORIENT, 32'hFFFF_FFFF, 32'h5, "ORIENT after a write in scan_shift with clk_test held");
    read_expect(REG_MODE, 32'hFFFF_FFFF, 32'h200, "MODE after scan_shift");
  endtask

  // TEST: REGS
  task automatic check_rw(logic [11:0] address, logic [31:0] mask);
    logic [31:0] patterns [0:3];

    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5A5A_A5A5;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h0000_0000;
    for (int i = 0; i < 4; i++) begin
      apb.write(address, patterns[i]);
      read_expect(address, 32'hFFFF_FFFF, patterns[i] & mask, "read-back");
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [11:0] staged_address [0:14];
    logic [31:0] staged_mask [0:14];
    logic [11:0] unmapped [0:10];
    int          frames_before;
    int          rises;

    staged_address[0] = 12'h008;   staged_mask[0] = 32'h0000_000F;
    staged_address[1] = 12'h00C;   staged_mask[1] = 32'h03FF_03FF;
    staged_address[2] = 12'h010;   staged_mask[2] = 32'h03FF_03FF;
    staged_address[3] = 12'h014;   staged_mask[3] = 32'hFFFF_FFE0;
    staged_address[4] = 12'h018;   staged_mask[4] = 32'h0000_00FF;
    staged_address[5] = 12'h01C;   staged_mask[5] = 32'h000F_FFE0;
    staged_address[6] = 12'h020;   staged_mask[6] = 32'hFFFF_FF80;
    staged_address[7] = 12'h024;   staged_mask[7] = 32'h0000_00FF;
    staged_address[8] = 12'h028;   staged_mask[8] = 32'h000F_FF80;
    staged_address[9] = 12'h02C;   staged_mask[9] = 32'hFFFF_FFE0;
    staged_address[10] = 12'h030;  staged_mask[10] = 32'h0000_00FF;
    staged_address[11] = 12'h034;  staged_mask[11] = 32'h000F_FFE0;
    staged_address[12] = 12'h038;  staged_mask[12] = 32'hFFFF_FFC0;
    staged_address[13] = 12'h03C;  staged_mask[13] = 32'h0000_00FF;
    staged_address[14] = 12'h040;  staged_mask[14] = 32'h000F_FFC0;
    unmapped[0] = 12'h044;
    unmapped[1] = 12'h048;
    unmapped[2] = 12'h04C;
    unmapped[3] = 12'h064;
    unmapped[4] = 12'h068;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    unmapped[8] = 12'h001;
    unmapped[9] = 12'h006;
    unmapped[10] = 12'h05F;

    // reset values
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    read_expect(REG_MODE, 32'hFFFF_FFFF, 32'h200, "MODE reset value");
    for (int i = 0; i < 15; i++)
      read_expect(staged_address[i], 32'hFFFF_FFFF, 32'h0, "staged reset value");
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    read_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset value");
    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    read_expect(REG_LATE_LINES, 32'hFFFF_FFFF, 32'h0, "LATE_LINES reset value");
    read_expect(REG_RESYNCS, 32'hFFFF_FFFF, 32'h0, "RESYNCS reset value");
    if (apb_irq !== 1'b0)
      fail("apb_irq after reset");

    // read and write
    for (int i = 0; i < 15; i++)
      check_rw(staged_address[i], staged_mask[i]);
    check_rw(REG_IRQ_ENABLE, 32'h0000_00FF);
    apb.write(REG_CTRL, 32'hFFFF_FFFC);
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with only undefined bits written");
    apb.write(REG_MODE, 32'hFFFF_FCFE);
    read_expect(REG_MODE, 32'hFFFF_FFFF, 32'h200, "MODE with REQ 0 written");
    apb.write(REG_STATUS, 32'hFFFF_FFFF);
    apb.write(REG_LATE_LINES, 32'hFFFF_FFFF);
    apb.write(REG_RESYNCS, 32'hFFFF_FFFF);
    apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    read_expect(REG_LATE_LINES, 32'hFFFF_FFFF, 32'h0, "LATE_LINES after a write");
    read_expect(REG_RESYNCS, 32'hFFFF_FFFF, 32'h0, "RESYNCS after a write");
    read_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after a write of ones");

    // unmapped addresses
    apb.write(REG_ORIENT, 32'h5);
    for (int i = 0; i < 11; i++) begin
      apb.read_expect_error(unmapped[i], data, 1'b1);
      if (data !== 32'd0)
        fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], data));
      apb.write_expect_error(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    read_expect(REG_ORIENT, 32'hFFFF_FFFF, 32'h5, "ORIENT after writes to unmapped addresses");
    scan_hold();
    apb.write(REG_ORIENT, 32'h0);

    // mode switch with fetch disabled, at both phases against clk_lp
    for (int offset = 0; offset < 2; offset++) begin
      align_to_lp(offset);
      switch_mode(1'b1);
      switch_mode(1'b0);
    end

    // staged write while COMMIT is pending, and COMMIT while pending
    load_case("basic");
    program_case();
    commit(1'b1);
    wait_commit_taken();
    wait_armed();
    frames_before = frames_checked;
    timing_hold_last = 1'b1;
    start_frame();
    program_case();
    commit(1'b1);
    read_expect(REG_CTRL, 32'h3, 32'h3, "COMMIT pending");
    read_expect(REG_STATUS, 32'h5, 32'h5, "STATUS with COMMIT pending");
    apb.write(REG_ORIENT, 32'h6);
    apb.write(REG_WIN_SIZE, 32'h0002_0001);
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_COMMIT_IGNORED, 32'd0, "COMMIT_IGNORED before a second COMMIT");
    commit(1'b1);
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_COMMIT_IGNORED, 32'd1 << IRQ_COMMIT_IGNORED, "COMMIT_IGNORED");
    read_expect(REG_ORIENT, 32'hFFFF_FFFF, 32'h6, "staged ORIENT while COMMIT is pending");
    timing_hold_last = 1'b0;
    wait_frame(frames_before, "frame with COMMIT pending");
    run_frame("frame of the committed set");
    read_expect(REG_CTRL, 32'h3, 32'h1, "COMMIT taken at the frame boundary");
    clear_irq(IRQ_COMMIT_IGNORED);
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_COMMIT_IGNORED, 32'd0, "COMMIT_IGNORED cleared");

    // interrupt output
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_FRAME_DONE, 32'd1 << IRQ_FRAME_DONE, "FRAME_DONE");
    if (apb_irq !== 1'b0)
      fail("apb_irq with IRQ_ENABLE 0");
    apb.write(REG_IRQ_ENABLE, 32'd1 << IRQ_FRAME_DONE);
    apb.sync();
    if (apb_irq !== 1'b1)
      fail("no apb_irq with FRAME_DONE enabled and set");
    apb.write(REG_IRQ_ENABLE, 32'd1 << IRQ_LATE_LINE);
    apb.sync();
    if (apb_irq !== 1'b0)
      fail("apb_irq from a disabled bit");
    apb.write(REG_IRQ_ENABLE, 32'd1 << IRQ_FRAME_DONE);
    clear_irq(IRQ_FRAME_DONE);
    apb.sync();
    if (apb_irq !== 1'b0)
      fail("apb_irq after FRAME_DONE was cleared");

    // clear in the cycle of the event: each frame end must still raise apb_irq once
    rises = 0;
    for (int frame = 0; frame < 6; frame++) begin
      logic last_irq;

      wait_armed();
      frames_before = frames_checked;
      timing_hold_last = 1'b1;
      start_frame();
      wait (timing_line == timing_lines - 1);
      fork
        begin
          #(real'(random_range(20000, 60000)) / 1000.0);
          timing_hold_last = 1'b0;
        end
        begin
          last_irq = apb_irq;
          while (apb.psel !== 1'b1)
            @(posedge clk_apb);
          while (apb.psel === 1'b1) begin
            @(posedge clk_apb);
            if (apb_irq && !last_irq)
              rises++;
            last_irq = apb_irq;
          end
        end
        apb.write_burst(REG_IRQ_STATUS, 32'd1 << IRQ_FRAME_DONE, 40);
      join
      wait_frame(frames_before, "frame with FRAME_DONE cleared at its end");
      read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_FRAME_DONE, 32'd0, "FRAME_DONE after the clears");
    end
    if (rises != 6)
      fail($sformatf("%0d apb_irq pulses for 6 frame ends cleared as they came", rises));
    apb.write(REG_IRQ_ENABLE, 32'd0);

    // ENABLE cleared with a frame prefetched: that frame still runs, and no later one starts
    wait_armed();
    apb.write(REG_CTRL, 32'd0);
    #1000;
    read_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.FRAME_ACTIVE of the prefetched frame after ENABLE was cleared");
    run_frame("prefetched frame after ENABLE was cleared");
    #2000;
    read_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after the last frame with ENABLE 0");
  endtask

  // TEST: LO
  task automatic test_lo();
    int frames_before;

    load_case("basic");
    program_case();
    commit(1'b1);
    measure = 1'b1;
    run_frame("func_lo");
    measure = 1'b0;
    clear_irq(IRQ_LATE_LINE);
    timing_extra = 3;
    run_frame("func_lo with strobes beyond the last line");
    wait (!timing_busy);
    timing_extra = 0;
    #200;
    read_expect(REG_IRQ_STATUS, 32'd1 << IRQ_LATE_LINE, 32'd0, "LATE_LINE after strobes beyond the last line");
    read_expect(REG_LATE_LINES, 32'hFFFF, 32'd0, "LATE_LINES after strobes beyond the last line");
    timing_split = 5;
    run_frame("func_lo with px_frame_start ahead of line 0");
    timing_split = 0;
    wait_armed();
    frames_before = frames_checked;
    timing_blank = 2 * pairs_per_line;
    start_frame();
    wait_lines(6, "mixer on the other source");
    mixer_mismatch(30);
    wait_frame(frames_before, "frame across a mixer source mismatch");
    timing_blank = 0;
    run_frame("func_lo after");
    $display("func_lo: largest strobe to first pair %0d cycles, %0.3f pixels per cycle", latency_max, px_per_cycle_min);
    read_expect(REG_MODE, 32'h301, 32'h200, "MODE in func_lo");
  endtask

  // END OF RUN
  task automatic finish_run(string reason);
    int total;

    if (finished)
      return;
    finished = 1'b1;
    if (reason != "")
      fail(reason);
    if (frame_open && !allow_partial)
      fail($sformatf("frame open at the end, %0d of %0d pairs", pair_index, expect_pairs));
    total = errors + apb.errors + axi_memory.errors;
    if (line0_frames > 0)
      $display("line 0 of %0d prefetched frames valid 2 cycles after its strobe", line0_frames);
    $display("SUMMARY test=%s seed=%0d frames=%0d cut=%0d pairs=%0d mismatches=%0d bursts=%0d beats=%0d apb=%0d errors=%0d",
             test_name, seed, frames_checked, frames_partial, pairs_accepted, mismatches, axi_memory.ar_count,
             axi_memory.beat_count, apb.transfers, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #500_000;
    finish_run("watchdog: run did not finish in 500 us");
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (unsigned'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    axi_memory.random_state = random_state ^ 32'h5bd1_e995;
    $display("munia_pfe bench: test=%s seed=%0d", test_name, seed);
    #0.001;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_apb_n = 1'b0;
    start_clocks();
    startup();
    // Icarus compares a string case item wrongly, so the test is chosen by if
    if (test_name == "workload")
      test_workload();
    else if (test_name == "orient")
      test_orient();
    else if (test_name == "tiles")
      test_tiles();
    else if (test_name == "stall")
      test_stall();
    else if (test_name == "axi")
      test_axi();
    else if (test_name == "modes")
      test_modes();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "resync")
      test_resync();
    else if (test_name == "windows")
      test_windows();
    else if (test_name == "regs")
      test_regs();
    else if (test_name == "lo")
      test_lo();
    else
      fail($sformatf("unknown test %s", test_name));
    #200;
    finish_run("");
  end

endmodule
