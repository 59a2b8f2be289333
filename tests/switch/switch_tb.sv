`timescale 1fs / 1fs

module switch_tb;

  // SOURCES
  localparam longint DispHalf  = 454_500;
  localparam longint LpHalf    = 909_000;
  localparam longint TestHalf  = 5_000_000;
  localparam longint MinPulse  = 454_500;
  localparam longint SettleMax = 60_000_000;  // 60 ns for a leg change
  localparam int     Switches  = 60;

  logic clk_disp = 1'b0;
  logic clk_lp   = 1'b0;
  logic clk_test = 1'b0;
  logic disp_run = 1'b1;
  logic lp_run   = 1'b1;

  logic por_n     = 1'b0;
  logic test_mode = 1'b0;
  logic select    = 1'b0;

  wire  clk_core;
  wire  disp_on;
  wire  lp_on;

  longint disp_rise_at = -1;
  longint disp_fall_at = -1;
  longint lp_rise_at   = -1;
  longint lp_fall_at   = -1;
  longint test_rise_at = -1;
  longint test_fall_at = -1;

  pfe_clock_switch dut (
    .clk_disp  (clk_disp),
    .clk_lp    (clk_lp),
    .clk_test  (clk_test),
    .por_n     (por_n),
    .test_mode (test_mode),
    .select    (select),
    .clk_core  (clk_core),
    .disp_on   (disp_on),
    .lp_on     (lp_on)
  );

  // Each source stops after a whole period and restarts with a rising edge
  // at the moment its run flag rises, so a restart takes a new phase.
  initial begin : gen_disp
    #(123_457);
    forever begin
      if (disp_run) begin
        disp_rise_at = $time;
        clk_disp = 1'b1;
        #(DispHalf);
        disp_fall_at = $time;
        clk_disp = 1'b0;
        #(DispHalf);
      end else begin
        @(posedge disp_run);
      end
    end
  end

  initial begin : gen_lp
    #(777_781);
    forever begin
      if (lp_run) begin
        lp_rise_at = $time;
        clk_lp = 1'b1;
        #(LpHalf);
        lp_fall_at = $time;
        clk_lp = 1'b0;
        #(LpHalf);
      end else begin
        @(posedge lp_run);
      end
    end
  end

  initial begin : gen_test
    #(3_141_593);
    forever begin
      test_rise_at = $time;
      clk_test = 1'b1;
      #(TestHalf);
      test_fall_at = $time;
      clk_test = 1'b0;
      #(TestHalf);
    end
  end

  // Source edge to output edge per leg, from the SDF. Zero without delays.
  longint disp_rise_latency = 0;
  longint disp_fall_latency = 0;
  longint lp_rise_latency   = 0;
  longint lp_fall_latency   = 0;
  longint test_rise_latency = 0;
  longint test_fall_latency = 0;

  initial begin : latencies
    void'($value$plusargs("disp_rise_fs=%d", disp_rise_latency));
    void'($value$plusargs("disp_fall_fs=%d", disp_fall_latency));
    void'($value$plusargs("lp_rise_fs=%d", lp_rise_latency));
    void'($value$plusargs("lp_fall_fs=%d", lp_fall_latency));
    void'($value$plusargs("test_rise_fs=%d", test_rise_latency));
    void'($value$plusargs("test_fall_fs=%d", test_fall_latency));
  end

  // CHECKERS
  int     errors        = 0;
  int     pulses        = 0;
  int     short_pulses  = 0;
  longint shortest_high = -1;
  longint shortest_low  = -1;
  int     switch_count  = 0;
  bit     checking      = 1'b0;
  int     core_source   = -1;  // 0 disp, 1 lp, 2 test
  longint core_rise_at  = -1;
  longint core_fall_at  = -1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0d fs: %s", $time, text);
    end
  endtask

  // Every pulse counts against the limit, the cells' own duty distortion too
  task automatic measure(input bit high, input longint width);
    if (high && (shortest_high < 0 || width < shortest_high)) shortest_high = width;
    if (!high && (shortest_low < 0 || width < shortest_low)) shortest_low = width;
    if (width < MinPulse) begin
      short_pulses++;
      if (short_pulses <= 5) begin
        if (high) $display("SHORT PULSE at %0d fs: high pulse of %0d fs", $time, width);
        else $display("SHORT PULSE at %0d fs: low pulse of %0d fs", $time, width);
      end
    end
  endtask

  // Exactly one leg may be high at a rising output edge, and that source must
  // have risen exactly one leg latency earlier.
  always @(clk_core) begin
    if (checking) begin
      if (clk_core === 1'b1) begin
        if (core_fall_at >= 0) measure(1'b0, $time - core_fall_at);
        core_source = -1;
        if ((dut.disp_gated === 1'b1) + (dut.lp_gated === 1'b1) + (dut.test_gated === 1'b1) != 1) begin
          fail("rising output edge without exactly one leg high");
        end else if (dut.disp_gated === 1'b1) begin
          core_source = 0;
          if ($time - disp_rise_at != disp_rise_latency) fail("output rose without a clk_disp rising edge");
        end else if (dut.lp_gated === 1'b1) begin
          core_source = 1;
          if ($time - lp_rise_at != lp_rise_latency) fail("output rose without a clk_lp rising edge");
        end else begin
          core_source = 2;
          if ($time - test_rise_at != test_rise_latency) fail("output rose without a clk_test rising edge");
        end
        core_rise_at = $time;
      end else if (clk_core === 1'b0) begin
        pulses++;
        if (core_rise_at >= 0) begin
          measure(1'b1, $time - core_rise_at);
          case (core_source)
            0: begin
              if ($time - disp_fall_at != disp_fall_latency
                  || $time - core_rise_at != DispHalf + disp_fall_latency - disp_rise_latency) begin
                fail($sformatf("high pulse of %0d fs is not a clk_disp phase", $time - core_rise_at));
              end
            end
            1: begin
              if ($time - lp_fall_at != lp_fall_latency
                  || $time - core_rise_at != LpHalf + lp_fall_latency - lp_rise_latency) begin
                fail($sformatf("high pulse of %0d fs is not a clk_lp phase", $time - core_rise_at));
              end
            end
            2: begin
              if ($time - test_fall_at != test_fall_latency
                  || $time - core_rise_at != TestHalf + test_fall_latency - test_rise_latency) begin
                fail($sformatf("high pulse of %0d fs is not a clk_test phase", $time - core_rise_at));
              end
            end
            default: fail("falling output edge after an unknown rise");
          endcase
        end
        core_fall_at = $time;
      end else begin
        fail("output is unknown");
      end
    end
  end

  always @(dut.disp_gated or dut.lp_gated or dut.test_gated or disp_on or lp_on) begin
    if (checking) begin
      if ((dut.disp_gated === 1'b1) + (dut.lp_gated === 1'b1) + (dut.test_gated === 1'b1) > 1) begin
        fail("two legs high together");
      end
      if (disp_on === 1'b1 && lp_on === 1'b1) begin
        fail("disp_on and lp_on both set");
      end
    end
  end

  // STIMULUS TASKS
  task automatic wait_random(input longint low, input longint high);
    longint span;
    span = high - low;
    #(low + ({$urandom, $urandom} % span));
  endtask

  // Waits until the leg of the select is on and the other off, then checks
  // that the next output pulses come from that source.
  task automatic expect_leg(input string where);
    longint start;
    int     source;
    int     seen;
    start = $time;
    while (!(disp_on === select && lp_on === !select) && $time - start < SettleMax) begin
      #(1000);
    end
    if (!(disp_on === select && lp_on === !select)) begin
      fail($sformatf("%s: legs disp %b lp %b do not follow select %b", where, disp_on, lp_on, select));
    end else begin
      source = select ? 0 : 1;
      seen = 0;
      repeat (4) begin
        @(negedge clk_core);
        if (core_source != source) seen++;
      end
      if (seen > 1) begin
        fail($sformatf("%s: output pulses not from the selected source", where));
      end
    end
  endtask

  task automatic expect_leg_off(input string where, input longint span);
    longint start;
    start = $time;
    while ($time - start < span) begin
      if (select == 1'b0 && disp_on === 1'b1) fail($sformatf("%s: clk_disp leg on against the select", where));
      if (select == 1'b1 && lp_on === 1'b1) fail($sformatf("%s: clk_lp leg on against the select", where));
      #(10_000);
    end
  endtask

  task automatic stop_disp();
    @(negedge clk_disp);
    disp_run = 1'b0;
  endtask

  task automatic stop_lp();
    @(negedge clk_lp);
    lp_run = 1'b0;
  endtask

  // Moves the select and counts the switch once the new leg carries the output.
  task automatic switch_to(input logic target, input string where);
    select = target;
    expect_leg(where);
    switch_count++;
  endtask

  // SEQUENCE
  initial begin : stimulus
    int     index;
    longint gap;

    if (!$value$plusargs("seed=%d", index)) index = 1;
    void'($urandom(index));

    #(20_000_000);
    checking = 1'b1;
    por_n = 1'b1;
    expect_leg("power-on");

    // Random switches, with the idle source restarted at a new phase on
    // every third one
    for (index = 0; index < Switches; index++) begin
      wait_random(5_000_000, 40_000_000);
      if (index % 3 == 2) begin
        if (select) begin
          stop_lp();
          wait_random(1_000_000, 9_000_000);
          lp_run = 1'b1;
        end else begin
          stop_disp();
          wait_random(1_000_000, 9_000_000);
          disp_run = 1'b1;
        end
        wait_random(2_000_000, 5_000_000);
      end
      switch_to(!select, $sformatf("switch %0d", index));
    end

    // Reset in the middle of a switch
    for (index = 0; index < 6; index++) begin
      wait_random(5_000_000, 20_000_000);
      select = !select;
      wait_random(0, 5_000_000);
      por_n = 1'b0;
      wait_random(2_000_000, 20_000_000);
      por_n = 1'b1;
      expect_leg($sformatf("reset during switch %0d", index));
    end

    // Withdrawn request while the new source is stopped, in both directions
    if (select) switch_to(1'b0, "back to clk_lp");
    stop_disp();
    select = 1'b1;
    wait_random(20_000_000, 40_000_000);
    select = 1'b0;
    expect_leg("withdrawn request, clk_disp stopped");
    wait_random(5_000_000, 20_000_000);
    disp_run = 1'b1;
    expect_leg_off("clk_disp restarted", 80_000_000);
    switch_to(1'b1, "switch after clk_disp restart");

    stop_lp();
    select = 1'b0;
    wait_random(20_000_000, 40_000_000);
    select = 1'b1;
    expect_leg("withdrawn request, clk_lp stopped");
    wait_random(5_000_000, 20_000_000);
    lp_run = 1'b1;
    expect_leg_off("clk_lp restarted", 80_000_000);
    switch_to(1'b0, "switch after clk_lp restart");

    // The new source stops right after its first stage took the request, so
    // it restarts with that request still inside
    for (index = 0; index < 3; index++) begin
      select = 1'b1;
      wait (lp_on === 1'b0);
      @(posedge clk_disp);
      disp_run = 1'b0;
      wait_random(10_000_000, 20_000_000);
      select = 1'b0;
      expect_leg("withdrawn request, clk_disp stopped with the request taken");
      wait_random(1_000_000, 10_000_000);
      disp_run = 1'b1;
      expect_leg_off("clk_disp restarted with the request taken", 40_000_000);
    end
    switch_to(1'b1, "switch to clk_disp");
    for (index = 0; index < 3; index++) begin
      select = 1'b0;
      wait (disp_on === 1'b0);
      @(posedge clk_lp);
      lp_run = 1'b0;
      wait_random(10_000_000, 20_000_000);
      select = 1'b1;
      expect_leg("withdrawn request, clk_lp stopped with the request taken");
      wait_random(1_000_000, 10_000_000);
      lp_run = 1'b1;
      expect_leg_off("clk_lp restarted with the request taken", 40_000_000);
    end

    // Test mode entry and exit from each source
    for (index = 0; index < 2; index++) begin
      wait_random(5_000_000, 20_000_000);
      test_mode = 1'b1;
      wait_random(40_000_000, 60_000_000);
      if (disp_on !== 1'b0 || lp_on !== 1'b0) fail("functional leg on in test mode");
      repeat (3) begin
        @(negedge clk_core);
        if (core_source != 2) fail("test mode output not from clk_test");
      end
      test_mode = 1'b0;
      expect_leg($sformatf("test mode exit %0d", index));
      switch_to(!select, $sformatf("switch after test mode %0d", index));
    end

    #(20_000_000);
    checking = 1'b0;
    if (switch_count < 50) fail($sformatf("only %0d switches", switch_count));
    $display("SHORTEST PULSES: high %0d fs, low %0d fs, %0d pulses under %0d fs",
             shortest_high, shortest_low, short_pulses, MinPulse);
    if (errors == 0 && short_pulses == 0) begin
      $display("SWITCH TEST PASS: %0d switches, %0d output pulses checked", switch_count, pulses);
    end else begin
      $display("SWITCH TEST FAIL: %0d errors, %0d short pulses, %0d switches, %0d output pulses checked",
               errors, short_pulses, switch_count, pulses);
    end
    $finish;
  end

  initial begin : watchdog
    #(64'd20_000_000_000);
    $display("SWITCH TEST FAIL: watchdog expired");
    $finish;
  end

endmodule
