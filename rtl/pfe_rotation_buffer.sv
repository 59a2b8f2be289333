// Rotation buffer of one plane: write assembly, banks and line reader.
module pfe_rotation_buffer #(
  parameter bit CHROMA = 1'b0,
  parameter int LANES  = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                frame_run,
  input  logic [1:0]          cfg_rot,
  input  logic                cfg_flip_h,
  input  logic                cfg_flip_v,
  input  logic [8:0]          cfg_line_tiles,
  input  logic [9:0]          cfg_strips,
  input  logic                stop_writes,

  // SAMPLES
  input  logic                sample_valid,
  output logic                sample_ready,
  input  logic [LANES*10-1:0] sample_data,
  input  logic [5:0]          sample_index,
  input  logic                sample_tile_last,
  input  logic                sample_strip_last,

  // STRIP HANDOVER
  input  logic [9:0]          strips_written_both,
  input  logic [9:0]          strips_read_both,
  output logic [9:0]          strips_written,
  output logic [9:0]          strips_read,
  output logic                read_waiting,

  // WORDS
  output logic                word_valid,
  output logic [239:0]        word_data,
  output logic [1:0]          word_segments,
  output logic                word_line_last,
  output logic                word_frame_last,
  input  logic                word_ready
);

  localparam int BANKS = CHROMA ? 3 : 6;

  logic                   write_valid;
  logic [2:0]             write_bank;
  logic [7:0]             write_address;
  logic [239:0]           write_data;
  logic                   write_grant;
  logic                   read_valid;
  logic [2:0]             read_bank;
  logic [7:0]             read_address;
  logic [BANKS-1:0][255:0] bank_data;

  // WRITE SIDE
  pfe_write_assembly #(
    .CHROMA (CHROMA),
    .LANES  (LANES)
  ) u_write_assembly (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_run         (frame_run),
    .cfg_rot           (cfg_rot),
    .cfg_flip_h        (cfg_flip_h),
    .cfg_flip_v        (cfg_flip_v),
    .stop_writes       (stop_writes),
    .sample_valid      (sample_valid),
    .sample_ready      (sample_ready),
    .sample_data       (sample_data),
    .sample_index      (sample_index),
    .sample_tile_last  (sample_tile_last),
    .sample_strip_last (sample_strip_last),
    .strips_read_both  (strips_read_both),
    .strips_written    (strips_written),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_grant       (write_grant)
  );

  // READ SIDE
  pfe_line_reader #(
    .CHROMA (CHROMA),
    .BANKS  (BANKS)
  ) u_line_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_run           (frame_run),
    .cfg_line_tiles      (cfg_line_tiles),
    .cfg_strips          (cfg_strips),
    .strips_written_both (strips_written_both),
    .strips_read         (strips_read),
    .read_waiting        (read_waiting),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .bank_data           (bank_data),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_segments       (word_segments),
    .word_line_last      (word_line_last),
    .word_frame_last     (word_frame_last),
    .word_ready          (word_ready)
  );

  // BANK PORTS
  // Reader and writer work in different halves. Only chroma bank C1 holds parts of both,
  // and when both want it in one cycle the reader wins and the writer waits.
  logic             bank_conflict;
  logic [BANKS-1:0] read_hit;
  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0] bank_ce_pin;
  logic [BANKS-1:0] bank_we_pin;
  logic [7:0]       bank_address [BANKS];
  logic [239:0]     bank_write_word;

  assign bank_conflict = read_valid && write_valid && read_bank == write_bank;
  assign write_grant = write_valid && !bank_conflict;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_hit[bank] = read_valid && read_bank == 3'(bank);
      write_hit[bank] = write_grant && write_bank == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_run) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_hit | write_hit;
      bank_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_address[bank] <= read_hit[bank] ? read_address : write_address;
    end
    if (write_grant) begin
      bank_write_word <= write_data;
    end
  end

  // The enable flops are scan flops, so the banks would be read and written at random while the
  // chains shift. The enables are held off while scan_en is high and act as before in capture.
  assign bank_ce_pin = bank_ce & ~{BANKS{scan_en}};
  assign bank_we_pin = bank_we & ~{BANKS{scan_en}};

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pfe_sram_256x256 u_sram (
      .clk     (clk),
      .ce_in   (bank_ce_pin[bank]),
      .we_in   (bank_we_pin[bank]),
      .addr_in (bank_address[bank]),
      .wd_in   ({16'd0, bank_write_word}),
      .rd_out  (bank_data[bank])
    );
  end

endmodule
