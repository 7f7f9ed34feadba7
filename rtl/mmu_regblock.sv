// APB register block of one copy: its own pclk bridge and the core-clock register file.
module mmu_regblock #(
  parameter int COPY_ID = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready_i,
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel_i,
  input  logic        apb_penable_i,
  input  logic        apb_pwrite_i,
  input  logic [11:0] apb_paddr_i,
  input  logic [31:0] apb_pwdata_i,
  output logic [31:0] apb_prdata_o,
  output logic        apb_pready_o,
  output logic        apb_pslverr_o,
  input  logic [2:0]  err_hit_i,
  output logic [15:0] scrub_interval_o,
  output logic        irq_o,
  output logic [2:0]  differ_o,
  output logic [mmu_infra_pkg::REGBLOCK_XW-1:0] x_o,
  input  logic [mmu_infra_pkg::REGBLOCK_XW-1:0] x_b_i,
  input  logic [mmu_infra_pkg::REGBLOCK_XW-1:0] x_c_i
);

  import mmu_infra_pkg::*;

  localparam int FW = REGFILE_XW;
  localparam int BW = BRIDGE_XW;

  logic        req;
  logic        held_write;
  logic [9:0]  held_word;
  logic [15:0] held_data;
  logic        ack;
  logic        ready;
  logic [15:0] rdata;

  logic [18:0] unused_inputs;
  assign unused_inputs = {scan_en, apb_paddr_i[1:0], apb_pwdata_i[31:16]};

  // REGISTER FILE, CLK
  mmu_regfile #(.COPY_ID(COPY_ID)) u_regfile (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .core_ready_i     (core_ready_i),
    .req_i            (req),
    .ack_o            (ack),
    .ready_o          (ready),
    .rdata_o          (rdata),
    .pwrite_i         (held_write),
    .word_i           (held_word),
    .pwdata_i         (held_data),
    .err_hit_i        (err_hit_i),
    .scrub_interval_o (scrub_interval_o),
    .irq_o            (irq_o),
    .differ_o         (differ_o),
    .x_o              (x_o[FW-1:0]),
    .x_b_i            (x_b_i[FW-1:0]),
    .x_c_i            (x_c_i[FW-1:0])
  );

  // APB BRIDGE, PCLK
  mmu_apb_bridge u_bridge (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel_i    (apb_psel_i),
    .apb_penable_i (apb_penable_i),
    .apb_pwrite_i  (apb_pwrite_i),
    .apb_paddr_i   (apb_paddr_i[11:2]),
    .apb_pwdata_i  (apb_pwdata_i[15:0]),
    .apb_prdata_o  (apb_prdata_o),
    .apb_pready_o  (apb_pready_o),
    .apb_pslverr_o (apb_pslverr_o),
    .req_o         (req),
    .held_write_o  (held_write),
    .held_word_o   (held_word),
    .held_data_o   (held_data),
    .ack_i         (ack),
    .ready_i       (ready),
    .rdata_i       (rdata),
    .x_o           (x_o[FW +: BW]),
    .x_b_i         (x_b_i[FW +: BW]),
    .x_c_i         (x_c_i[FW +: BW])
  );

endmodule
