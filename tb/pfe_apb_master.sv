`timescale 1ns/1ps

module pfe_apb_master (
    input  logic        clk,
    input  logic        rst_n,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr,
    input  logic        irq
);

  int   errors = 0;
  int   transfers = 0;
  int   last_waits = 0;                            // wait states of the last transfer
  logic allow_wait = 1'b0;                         // wait states expected after a reset
  logic reset_seen = 1'b1;
  logic monitor_on = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns apb: %s", $realtime, message);
  endtask

  // Drive point: 1 ns after a rising edge.
  task automatic sync();
    @(posedge clk);
    #1;
  endtask

  // One transfer from a drive point, leaving the bus idle at the next drive point.
  task automatic transfer_now(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error_response);
    int waits;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(posedge clk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge clk);
      if (pready)
        break;
      waits++;
      if (waits > 200) begin
        report($sformatf("no pready for the access to 0x%03h", address));
        break;
      end
    end
    if (waits > 0 && !allow_wait)
      report($sformatf("%0d wait states on the access to 0x%03h", waits, address));
    read_data = prdata;
    error_response = pslverr;
    last_waits = waits;
    transfers++;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error_response);
    sync();
    transfer_now(write, address, data, read_data, error_response);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error_response;

    transfer(1'b1, address, data, unused, error_response);
    if (error_response)
      report($sformatf("pslverr on the write to 0x%03h", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error_response;

    transfer(1'b0, address, 32'd0, data, error_response);
    if (error_response)
      report($sformatf("pslverr on the read of 0x%03h", address));
  endtask

  task automatic write_expect_error(input logic [11:0] address, input logic [31:0] data, input logic expected);
    logic [31:0] unused;
    logic        error_response;

    transfer(1'b1, address, data, unused, error_response);
    if (error_response !== expected)
      report($sformatf("pslverr %0d on the write to 0x%03h, expected %0d", error_response, address, expected));
  endtask

  task automatic read_expect_error(input logic [11:0] address, output logic [31:0] data, input logic expected);
    logic error_response;

    transfer(1'b0, address, 32'd0, data, error_response);
    if (error_response !== expected)
      report($sformatf("pslverr %0d on the read of 0x%03h, expected %0d", error_response, address, expected));
  endtask

  // Back-to-back writes with no idle cycle, so every second edge completes one.
  task automatic write_burst(input logic [11:0] address, input logic [31:0] data, input int count);
    sync();
    for (int i = 0; i < count; i++) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = address;
      pwdata = data;
      @(posedge clk);
      #1;
      penable = 1'b1;
      @(posedge clk);
      if (!pready)
        report($sformatf("no pready in a write burst to 0x%03h", address));
      if (pslverr)
        report($sformatf("pslverr in a write burst to 0x%03h", address));
      transfers++;
      #1;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // RESET MONITOR
  initial begin
    forever begin
      @(posedge clk);
      if (monitor_on) begin
        if (!rst_n && pready)
          report("pready while rst_apb_n is low");
        if (!rst_n && reset_seen && (pslverr || prdata != 32'd0 || irq))
          report($sformatf("pslverr %0d prdata 0x%08h irq %0d while rst_apb_n is low", pslverr, prdata, irq));
        if (rst_n && reset_seen && pready)
          report("pready in the first cycle after rst_apb_n rose");
      end
      reset_seen = !rst_n;
    end
  end

endmodule
