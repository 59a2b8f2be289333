`timescale 1ns/1ps

module mode_power_scan;

  // TESTER PINS
  // Shift holds test_mode and scan_en high and every reset released. The functional clocks run,
  // as the scan_shift constraints define them.
  logic         clk_disp = 1'b0;
  logic         clk_lp = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_apb = 1'b0;
  logic         clk_test = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         rst_apb_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;

  // HELD FUNCTIONAL INPUTS
  logic         m_axi_arready = 1'b0;
  logic [3:0]   m_axi_rid = 4'd0;
  logic [255:0] m_axi_rdata = 256'd0;
  logic [1:0]   m_axi_rresp = 2'd0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         px_ready = 1'b0;
  logic         px_line_start = 1'b0;
  logic         px_frame_start = 1'b0;
  logic         px_mixer_src = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;

  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire  [59:0]  px_data;
  wire          px_valid;
  wire          px_sof;
  wire          px_eol;
  wire          px_clk_src;
  wire          px_clk_settled;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;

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

  string vcd_file = "activity.vcd";
  int    settle = 16;
  int    cycles = 400;
  int    seed = 1;
  int    ones = 0;
  real   start_ns = 0.0;

  // FUNCTIONAL CLOCKS
  always begin
    #0.455 clk_disp = 1'b1;
    #0.454 clk_disp = 1'b0;
  end

  always begin
    #0.909 clk_lp = ~clk_lp;
  end

  always begin
    #0.625 clk_fab = ~clk_fab;
  end

  always begin
    #5.0 clk_apb = ~clk_apb;
  end

  // One tester cycle of 10 ns. The pattern changes away from the rising edge.
  task automatic shift_cycle();
    #2.0;
    scan_in = 16'($urandom());
    #3.0;
    clk_test = 1'b1;
    #5.0;
    clk_test = 1'b0;
  endtask

  // The flops start from random values (--x-initial unique), which stands for chains that
  // already hold a random fill, so no pattern has to be shifted through first.
  initial begin
    void'($value$plusargs("power_vcd=%s", vcd_file));
    void'($value$plusargs("power_settle=%d", settle));
    void'($value$plusargs("power_cycles=%d", cycles));
    void'($value$plusargs("power_seed=%d", seed));
    void'($urandom(seed));

    repeat (settle)
      shift_cycle();

    start_ns = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, mode_power_scan.dut);
    repeat (cycles) begin
      shift_cycle();
      ones += $countones(scan_out);
    end
    $display("POWER WINDOW %0.3f to %0.3f ns, %0d shift cycles, scan_out ones %0.3f of bits", start_ns, $realtime,
             cycles, real'(ones) / real'(16 * cycles));
    $finish;
  end

endmodule
