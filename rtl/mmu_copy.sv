// One of the three lockstep copies of the MMU.
module mmu_copy
  import mmu_pkg::*;
#(
  parameter int COPY_ID = 0
) (
  input  logic               clk,
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               presetn,
  input  logic               scan_en,
  input  logic               test_mode,

  // MISS PORTS
  input  logic [3:0]         req_valid_i,
  output logic [3:0]         req_ready_o,
  input  logic [255:0]       req_data_i,
  output logic [3:0]         resp_valid_o,
  input  logic [3:0]         resp_ready_i,
  output logic [159:0]       resp_data_o,

  // AXI4 READ MASTER
  output logic               ar_valid_o,
  output logic [33:0]        ar_addr_o,
  input  logic               ar_ready_i,
  input  logic               r_valid_i,
  output logic               r_ready_o,
  input  logic [31:0]        r_data_i,
  input  logic [1:0]         r_resp_i,

  // APB3 SLAVE
  input  logic               apb_psel_i,
  input  logic               apb_penable_i,
  input  logic               apb_pwrite_i,
  input  logic [11:0]        apb_paddr_i,
  input  logic [31:0]        apb_pwdata_i,
  output logic [31:0]        apb_prdata_o,
  output logic               apb_pready_o,
  output logic               apb_pslverr_o,
  output logic               irq_o,

  // OTHER COPIES
  output logic [XCOPY_W-1:0] xcopy_o,
  input  logic [XCOPY_W-1:0] xcopy_b_i,
  input  logic [XCOPY_W-1:0] xcopy_c_i
);

  // CROSS-COPY SLICES
  localparam int WALKER_XW   = mmu_walker_pkg::walker_xw(WALK_CACHE_ENTRIES);
  localparam int RESETS_AT   = 0;
  localparam int REGBLOCK_AT = RESETS_AT + mmu_infra_pkg::RESETS_XW;
  localparam int WALKER_AT   = REGBLOCK_AT + mmu_infra_pkg::REGBLOCK_XW;
  localparam int ENGINE_AT   = WALKER_AT + WALKER_XW;

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        core_ready;
  logic [15:0] scrub_interval;
  logic [2:0]  regblock_differ;
  logic [2:0]  walker_differ;
  logic [2:0]  engine_differ;
  logic [2:0]  rewrite_differ;
  logic        words_differ;
  logic        words_differ_q;
  logic [2:0]  err_hit;

  logic        walk_start;
  logic [19:0] walk_vpn;
  logic [7:0]  walk_asid;
  logic [1:0]  walk_port;
  logic [21:0] walk_root;
  logic        walk_start_stale;
  logic        walk_idle;
  logic        walk_result_valid;
  logic        walk_result_ack;
  logic        walk_page_fault;
  logic        walk_access_fault;
  logic        walk_mega;
  logic [21:0] walk_ppn;
  logic [6:0]  walk_flags;
  logic        walk_stale;
  logic        walk_inval;
  logic [1:0]  walk_inval_kind;
  logic [7:0]  walk_inval_asid;
  logic [9:0]  walk_inval_vpn1;

  // RESETS
  mmu_resets #(.COPY_ID(COPY_ID)) u_resets (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .core_rst_n_o (core_rst_n),
    .apb_rst_n_o  (apb_rst_n),
    .x_o          (xcopy_o[RESETS_AT +: mmu_infra_pkg::RESETS_XW]),
    .x_b_i        (xcopy_b_i[RESETS_AT +: mmu_infra_pkg::RESETS_XW]),
    .x_c_i        (xcopy_c_i[RESETS_AT +: mmu_infra_pkg::RESETS_XW])
  );

  // REGISTER BLOCK
  mmu_regblock #(.COPY_ID(COPY_ID)) u_regblock (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .core_ready_i     (core_ready),
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .scan_en          (scan_en),
    .apb_psel_i       (apb_psel_i),
    .apb_penable_i    (apb_penable_i),
    .apb_pwrite_i     (apb_pwrite_i),
    .apb_paddr_i      (apb_paddr_i),
    .apb_pwdata_i     (apb_pwdata_i),
    .apb_prdata_o     (apb_prdata_o),
    .apb_pready_o     (apb_pready_o),
    .apb_pslverr_o    (apb_pslverr_o),
    .err_hit_i        (err_hit),
    .scrub_interval_o (scrub_interval),
    .irq_o            (irq_o),
    .differ_o         (regblock_differ),
    .x_o              (xcopy_o[REGBLOCK_AT +: mmu_infra_pkg::REGBLOCK_XW]),
    .x_b_i            (xcopy_b_i[REGBLOCK_AT +: mmu_infra_pkg::REGBLOCK_XW]),
    .x_c_i            (xcopy_c_i[REGBLOCK_AT +: mmu_infra_pkg::REGBLOCK_XW])
  );

  // WALKER
  mmu_walker #(
    .COPY_ID            (COPY_ID),
    .WALK_CACHE_ENTRIES (WALK_CACHE_ENTRIES)
  ) u_walker (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .start_i               (walk_start),
    .vpn_i                 (walk_vpn),
    .asid_i                (walk_asid),
    .port_i                (walk_port),
    .root_i                (walk_root),
    .start_stale_i         (walk_start_stale),
    .idle_o                (walk_idle),
    .result_valid_o        (walk_result_valid),
    .result_ack_i          (walk_result_ack),
    .result_page_fault_o   (walk_page_fault),
    .result_access_fault_o (walk_access_fault),
    .result_mega_o         (walk_mega),
    .result_ppn_o          (walk_ppn),
    .result_flags_o        (walk_flags),
    .result_stale_o        (walk_stale),
    .inval_i               (walk_inval),
    .inval_kind_i          (walk_inval_kind),
    .inval_asid_i          (walk_inval_asid),
    .inval_vpn1_i          (walk_inval_vpn1),
    .ar_valid_o            (ar_valid_o),
    .ar_addr_o             (ar_addr_o),
    .ar_ready_i            (ar_ready_i),
    .r_valid_i             (r_valid_i),
    .r_ready_o             (r_ready_o),
    .r_data_i              (r_data_i),
    .r_resp_i              (r_resp_i),
    .differ_o              (walker_differ),
    .x_o                   (xcopy_o[WALKER_AT +: WALKER_XW]),
    .x_b_i                 (xcopy_b_i[WALKER_AT +: WALKER_XW]),
    .x_c_i                 (xcopy_c_i[WALKER_AT +: WALKER_XW])
  );

  // ENGINE
  mmu_engine #(.COPY_ID(COPY_ID)) u_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .req_valid_i         (req_valid_i),
    .req_ready_o         (req_ready_o),
    .req_data_i          (req_data_i),
    .resp_valid_o        (resp_valid_o),
    .resp_ready_i        (resp_ready_i),
    .resp_data_o         (resp_data_o),
    .walk_start_o        (walk_start),
    .walk_vpn_o          (walk_vpn),
    .walk_asid_o         (walk_asid),
    .walk_port_o         (walk_port),
    .walk_root_o         (walk_root),
    .walk_start_stale_o  (walk_start_stale),
    .walk_idle_i         (walk_idle),
    .walk_result_valid_i (walk_result_valid),
    .walk_result_ack_o   (walk_result_ack),
    .walk_page_fault_i   (walk_page_fault),
    .walk_access_fault_i (walk_access_fault),
    .walk_mega_i         (walk_mega),
    .walk_ppn_i          (walk_ppn),
    .walk_flags_i        (walk_flags),
    .walk_stale_i        (walk_stale),
    .walk_inval_o        (walk_inval),
    .walk_inval_kind_o   (walk_inval_kind),
    .walk_inval_asid_o   (walk_inval_asid),
    .walk_inval_vpn1_o   (walk_inval_vpn1),
    .scrub_interval_i    (scrub_interval),
    .core_ready_o        (core_ready),
    .differ_o            (engine_differ),
    .rewrite_differ_o    (rewrite_differ),
    .words_differ_o      (words_differ),
    .x_o                 (xcopy_o[ENGINE_AT +: ENGINE_XW]),
    .x_b_i               (xcopy_b_i[ENGINE_AT +: ENGINE_XW]),
    .x_c_i               (xcopy_c_i[ENGINE_AT +: ENGINE_XW])
  );

  // ERROR FLAGS
  // Not voted: they hold comparisons of the three copies and feed only the voted counters.
  // A copy whose own macro word differs from the others' decides differently in every
  // cycle 3 that reads the word, until the scrubber rewrites it. The state votes of such a
  // cycle are left out of the counts, registered alongside the chunk flags, and the word
  // counts once in its rewrite step instead.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_differ_q <= 1'b0;
      err_hit        <= '0;
    end else begin
      words_differ_q <= words_differ;
      err_hit        <= ((regblock_differ | walker_differ | engine_differ) & ~{3{words_differ_q}}) | rewrite_differ;
    end
  end

endmodule
