// Glitch-free core clock selection between clk_disp, clk_lp and clk_test.
module pfe_clock_switch (
  input  logic clk_disp,
  input  logic clk_lp,
  input  logic clk_test,
  input  logic por_n,      // low only while all three domain resets are asserted
  input  logic test_mode,
  input  logic select,     // 1 clk_disp, 0 clk_lp
  output logic clk_core,
  output logic disp_on,    // clk_disp flop, raw
  output logic lp_on       // clk_lp flop, raw
);

  logic disp_rst_n;
  logic lp_rst_n;
  logic test_clear_n;
  logic test_stage1;
  logic test_on;
  logic test_tail;
  logic test_hold;
  logic disp_leg_clear_n;
  logic lp_leg_clear_n;
  logic disp_stage1_clear_n;
  logic lp_stage1_clear_n;
  logic disp_stage1;
  logic lp_stage1;
  logic disp_gated;
  logic lp_gated;
  logic test_gated;

  // RESET PER SOURCE CLOCK
  pfe_reset_sync u_reset_disp (
    .clk        (clk_disp),
    .rst_n      (por_n),
    .test_mode  (1'b0),
    .rst_sync_n (disp_rst_n)
  );

  pfe_reset_sync u_reset_lp (
    .clk        (clk_lp),
    .rst_n      (por_n),
    .test_mode  (1'b0),
    .rst_sync_n (lp_rst_n)
  );

  // TEST LEG
  // The test leg turns on two clk_test edges after test_mode rises, once the
  // functional legs have been cleared. On exit the functional legs stay
  // cleared until one clk_test cycle after the last test pulse.
  assign test_clear_n = por_n | test_mode;

  always_ff @(posedge clk_test or negedge test_clear_n) begin
    if (!test_clear_n) begin
      test_stage1 <= 1'b0;
      test_on     <= 1'b0;
      test_tail   <= 1'b0;
    end else begin
      test_stage1 <= test_mode;
      test_on     <= test_stage1;
      test_tail   <= test_on;
    end
  end

  assign test_hold = test_mode | test_on | test_tail;

  // FUNCTIONAL LEGS
  // Each leg synchronizes the select in its own clock. Its first stage is
  // held cleared while the other leg is on, and the clear is asynchronous so
  // that a stopped source cannot keep a stale request that turns its leg on
  // beside the other leg when it restarts. The on flops are not cleared by
  // the other leg, which keeps the two legs free of a loop through the
  // clear pins.
  assign disp_leg_clear_n    = disp_rst_n & ~test_hold;
  assign lp_leg_clear_n      = lp_rst_n & ~test_hold;
  assign disp_stage1_clear_n = disp_leg_clear_n & ~lp_on;
  assign lp_stage1_clear_n   = lp_leg_clear_n & ~disp_on;

  always_ff @(posedge clk_disp or negedge disp_stage1_clear_n) begin
    if (!disp_stage1_clear_n) begin
      disp_stage1 <= 1'b0;
    end else begin
      disp_stage1 <= select;
    end
  end

  always_ff @(posedge clk_disp or negedge disp_leg_clear_n) begin
    if (!disp_leg_clear_n) begin
      disp_on <= 1'b0;
    end else begin
      disp_on <= disp_stage1;
    end
  end

  always_ff @(posedge clk_lp or negedge lp_stage1_clear_n) begin
    if (!lp_stage1_clear_n) begin
      lp_stage1 <= 1'b0;
    end else begin
      lp_stage1 <= ~select;
    end
  end

  always_ff @(posedge clk_lp or negedge lp_leg_clear_n) begin
    if (!lp_leg_clear_n) begin
      lp_on <= 1'b0;
    end else begin
      lp_on <= lp_stage1;
    end
  end

  // GATES AND OUTPUT OR
  pfe_clock_gate u_gate_disp (
    .clk         (clk_disp),
    .enable      (disp_on),
    .test_enable (1'b0),
    .gated_clk   (disp_gated)
  );

  pfe_clock_gate u_gate_lp (
    .clk         (clk_lp),
    .enable      (lp_on),
    .test_enable (1'b0),
    .gated_clk   (lp_gated)
  );

  pfe_clock_gate u_gate_test (
    .clk         (clk_test),
    .enable      (test_on),
    .test_enable (1'b0),
    .gated_clk   (test_gated)
  );

  pfe_clock_or #(
    .INPUTS (3)
  ) u_clock_or (
    .clk_in  ({test_gated, lp_gated, disp_gated}),
    .clk_out (clk_core)
  );

endmodule
