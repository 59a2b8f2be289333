`timescale 1ns/1ps

module mode_power_window;

  string vcd_file = "activity.vcd";
  string source = "disp";
  int    frame = 1;
  int    pairs = 0;
  int    frames_seen = 0;
  int    accepted = 0;
  real   start_ns = 0.0;

  // Outputs are sampled at the falling edge of the mixer's source, half a cycle after they change.
  task automatic next_cycle();
    if (source == "lp")
      @(negedge munia_pfe_tb.clk_lp);
    else
      @(negedge munia_pfe_tb.clk_disp);
  endtask

  function automatic logic pair_taken();
    return munia_pfe_tb.px_valid && munia_pfe_tb.px_ready;
  endfunction

  function automatic int bench_errors();
    return munia_pfe_tb.errors + munia_pfe_tb.apb.errors + munia_pfe_tb.axi_memory.errors;
  endfunction

  initial begin
    void'($value$plusargs("power_vcd=%s", vcd_file));
    void'($value$plusargs("power_source=%s", source));
    void'($value$plusargs("power_frame=%d", frame));
    void'($value$plusargs("power_pairs=%d", pairs));

    // WHOLE RUN
    // Frame 0 dumps from time 0, and the bench ends the run itself.
    if (frame == 0) begin
      $dumpfile(vcd_file);
      $dumpvars(0, munia_pfe_tb.dut);
      $display("POWER WINDOW whole run from 0.000 ns");
    end else begin

      // FIRST PAIR OF THE FRAME
      while (frames_seen < frame) begin
        next_cycle();
        if (pair_taken() && munia_pfe_tb.px_sof)
          frames_seen++;
      end
      start_ns = $realtime;
      $dumpfile(vcd_file);
      $dumpvars(0, munia_pfe_tb.dut);

      // LAST PAIR OF THE FRAME
      // The simulator ignores $dumpoff, so the run ends with the window.
      accepted = 1;
      while (accepted < pairs) begin
        next_cycle();
        if (pair_taken())
          accepted++;
      end
      $display("POWER WINDOW %0.3f to %0.3f ns, frame %0d, %0d pairs, bench errors %0d",
               start_ns, $realtime, frame, accepted, bench_errors());
      $finish;
    end
  end

endmodule
