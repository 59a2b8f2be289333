`timescale 1ns/1ps

module pfe_axi_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   arid,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic [3:0]   arcache,
    input  logic [2:0]   arprot,
    input  logic         arvalid,
    output logic         arready,
    output logic [3:0]   rid,
    output logic [255:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready
);

  localparam int BEATS = 65536;                    // one 2 MB region
  localparam logic [255:0] UNWRITTEN = {8{32'hDEAD_BEA7}};

  logic [255:0] memory [0:BEATS-1];

  // SETTINGS
  logic [39:0] region_base = 40'd0;
  int          latency = 6;                        // cycles from AR to first beat
  int          latency_jitter = 0;
  int          hold_beat = -1;                     // beat number held back until this is cleared
  int          stall_percent = 0;                  // arready low
  int          error_beat = -1;                    // first beat number given SLVERR
  int          error_beats = 1;                    // beats from it given SLVERR
  int          beat_gap_percent = 0;               // rvalid low inside a burst
  int unsigned random_state = 32'h1234_5678;

  // RESULTS
  int          errors = 0;
  int          ar_count = 0;
  int          beat_count = 0;
  int          error_responses = 0;
  int          outstanding = 0;                    // bursts accepted and not finished
  int          beat_gaps = 0;                      // cycles with rvalid low inside a burst
  longint      error_first_cycle = -1;             // cycles of the first and last SLVERR beat taken
  longint      error_last_cycle = -1;
  longint      cycle = 0;

  // OUTSTANDING BURSTS
  int          burst_index [$];
  int          burst_beats [$];
  longint      burst_due [$];
  int          beat_in_burst = 0;
  longint      last_due = 0;
  logic        beat_waiting = 1'b0;                // rvalid high and not taken at the last edge
  logic        beat_gap = 1'b0;

  // AR STABILITY
  logic        ar_waiting = 1'b0;
  logic [39:0] ar_waiting_addr = 40'd0;
  logic [7:0]  ar_waiting_len = 8'd0;
  logic        reset_seen = 1'b1;
  logic        monitor_on = 1'b0;                  // reset checks, once the first reset has acted

  initial begin
    arready = 1'b0;
    rid = 4'd0;
    rdata = 256'd0;
    rresp = 2'd0;
    rlast = 1'b0;
    rvalid = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns axi: %s", $realtime, message);
  endtask

  task automatic load(string path);
    for (int i = 0; i < BEATS; i++)
      memory[i] = UNWRITTEN;
    $readmemh(path, memory);
  endtask

  task automatic clear();
    for (int i = 0; i < BEATS; i++)
      memory[i] = UNWRITTEN;
  endtask

  task automatic flush();
    burst_index.delete();
    burst_beats.delete();
    burst_due.delete();
    beat_in_burst = 0;
    outstanding = 0;
    ar_waiting = 1'b0;
  endtask

  // ADDRESS CHECKS
  task automatic check_ar();
    logic [39:0] offset;
    int          beats;

    beats = int'(arlen) + 1;
    offset = araddr - region_base;
    if (arid != 4'd0)
      report($sformatf("arid %0d, expected 0", arid));
    if (arsize != 3'd5)
      report($sformatf("arsize %0d at 0x%010h, expected 5", arsize, araddr));
    if (arburst != 2'd1)
      report($sformatf("arburst %0d at 0x%010h, expected INCR", arburst, araddr));
    if (arcache != 4'b0011 || arprot != 3'd0)
      report($sformatf("arcache %0d arprot %0d at 0x%010h", arcache, arprot, araddr));
    if (arlen > 8'd2)
      report($sformatf("arlen %0d at 0x%010h, expected 0 to 2", arlen, araddr));
    if (araddr[4:0] != 5'd0)
      report($sformatf("araddr 0x%010h not aligned to a beat", araddr));
    if (araddr < region_base || offset >= 40'h20_0000 || offset + 40'(beats * 32) > 40'h20_0000)
      report($sformatf("araddr 0x%010h len %0d outside the region at 0x%010h", araddr, arlen, region_base));
    if (int'(araddr[11:0]) + beats * 32 > 4096)
      report($sformatf("burst at 0x%010h len %0d crosses a 4 KB boundary", araddr, arlen));
  endtask

  task automatic accept_ar();
    int     index;
    longint due;

    check_ar();
    index = int'((araddr - region_base) >> 5);
    if (araddr < region_base || index > BEATS - 3)
      index = 0;
    due = cycle + longint'(latency);
    if (latency_jitter > 0)
      due += longint'(next_random() % (latency_jitter + 1));
    if (due < last_due)
      due = last_due;
    last_due = due;
    burst_index.push_back(index);
    burst_beats.push_back(int'(arlen) + 1);
    burst_due.push_back(due);
    ar_count++;
    outstanding++;
  endtask

  // CYCLE
  initial begin
    forever begin
      @(posedge clk);
      cycle++;

      if (!rst_n) begin
        if (monitor_on && arvalid)
          report("arvalid while rst_fab_n is low");
        if (monitor_on && rready)
          report("rready while rst_fab_n is low");
        flush();
        beat_waiting = 1'b0;
        reset_seen = 1'b1;
      end else begin
        if (monitor_on && reset_seen && (arvalid || rready))
          report("arvalid or rready in the first cycle after rst_fab_n rose");
        reset_seen = 1'b0;

        if (ar_waiting) begin
          if (!arvalid)
            report($sformatf("arvalid dropped before arready at 0x%010h", ar_waiting_addr));
          else if (araddr != ar_waiting_addr || arlen != ar_waiting_len)
            report($sformatf("AR changed while waiting: 0x%010h to 0x%010h", ar_waiting_addr, araddr));
        end
        ar_waiting = arvalid && !arready;
        ar_waiting_addr = araddr;
        ar_waiting_len = arlen;
        if (arvalid && arready)
          accept_ar();

        beat_waiting = rvalid && !rready;
        if (rvalid && rready) begin
          if (rdata === UNWRITTEN)
            report($sformatf("read of beat 0x%05h, which the case does not hold", burst_index[0] + beat_in_burst));
          if (rresp != 2'd0) begin
            error_responses++;
            if (error_first_cycle < 0)
              error_first_cycle = cycle;
            error_last_cycle = cycle;
          end
          beat_count++;
          beat_in_burst++;
          if (beat_in_burst == burst_beats[0]) begin
            void'(burst_index.pop_front());
            void'(burst_beats.pop_front());
            void'(burst_due.pop_front());
            beat_in_burst = 0;
            outstanding--;
          end
        end
      end

      #0.1;

      // NEXT OUTPUTS
      // arready may be high in reset, so a request is taken in the first cycle after it
      arready = (next_random() % 100) >= stall_percent;
      if (!rst_n) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        rresp = 2'd0;
      end else begin
        // A gap inside a burst may only follow a taken beat or another gap, because an offered
        // beat must stay until it is taken. Nothing is drawn with gaps off, to keep arready as it was.
        beat_gap = 1'b0;
        if (beat_gap_percent > 0 && burst_index.size() > 0 && beat_in_burst > 0 && !beat_waiting)
          beat_gap = (next_random() % 100) < beat_gap_percent;
        if (beat_gap)
          beat_gaps++;

        if (burst_index.size() > 0 && cycle >= burst_due[0] && !beat_gap && beat_count != hold_beat) begin
          int index;

          index = burst_index[0] + beat_in_burst;
          rvalid = 1'b1;
          rdata = memory[index];
          rlast = (beat_in_burst == burst_beats[0] - 1);
          rresp = (error_beat >= 0 && beat_count >= error_beat && beat_count < error_beat + error_beats) ? 2'd2 : 2'd0;
        end else begin
          rvalid = 1'b0;
          rlast = 1'b0;
          rresp = 2'd0;
        end
      end
    end
  end

endmodule
