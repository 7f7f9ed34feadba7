// Lookup engine of one copy, everything but the walker and the register block.
module mmu_engine
  import mmu_pkg::*;
#(
  parameter int COPY_ID = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // MISS PORTS
  input  logic [3:0]            req_valid_i,
  output logic [3:0]            req_ready_o,
  input  logic [255:0]          req_data_i,
  output logic [3:0]            resp_valid_o,
  input  logic [3:0]            resp_ready_i,
  output logic [159:0]          resp_data_o,

  // WALKER
  output logic                  walk_start_o,
  output logic [19:0]           walk_vpn_o,
  output logic [7:0]            walk_asid_o,
  output logic [1:0]            walk_port_o,
  output logic [21:0]           walk_root_o,
  output logic                  walk_start_stale_o,
  input  logic                  walk_idle_i,
  input  logic                  walk_result_valid_i,
  output logic                  walk_result_ack_o,
  input  logic                  walk_page_fault_i,
  input  logic                  walk_access_fault_i,
  input  logic                  walk_mega_i,
  input  logic [21:0]           walk_ppn_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]            walk_flags_i,      // D, A, G, U, X, W, R (A is set in every leaf)
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  walk_stale_i,
  output logic                  walk_inval_o,
  output logic [1:0]            walk_inval_kind_o,
  output logic [7:0]            walk_inval_asid_o,
  output logic [9:0]            walk_inval_vpn1_o,

  // REGISTER BLOCK
  input  logic [15:0]           scrub_interval_i,
  output logic                  core_ready_o,

  // VOTING
  output logic [2:0]            differ_o,
  output logic [2:0]            rewrite_differ_o,
  output logic                  words_differ_o,
  output logic [ENGINE_XW-1:0]  x_o,
  input  logic [ENGINE_XW-1:0]  x_b_i,
  input  logic [ENGINE_XW-1:0]  x_c_i
);

  // CROSS-COPY SLICES
  localparam int ARBITER_AT = 0;
  localparam int LOOKUP_AT  = ARBITER_AT + ARBITER_XW;
  localparam int PMQ_AT     = LOOKUP_AT + LOOKUP_XW;
  localparam int SCRUB_AT   = PMQ_AT + PMQ_XW;
  localparam int INVAL_AT   = SCRUB_AT + SCRUB_XW;
  localparam int INIT_AT    = INVAL_AT + INVAL_XW;
  localparam int RESP_AT    = INIT_AT + INIT_XW;

  logic core_ready;

  // Arbiter
  logic [3:0] accept;
  logic       maybe_inval;
  logic [3:0] resp_pop;
  logic [7:0] req_kind;
  logic [1:0] pmq_claims;
  logic       pmq_claim_s3;
  logic       grant_walk;
  logic       grant_scrub;
  logic       grant_inval;
  logic       grant_pmq;

  // Pipeline
  op_t              op_next;
  op_t              port_op;
  op_t              pmq_op;
  op_t              scrub_op;
  op_t              inval_op;
  op_t              s1;
  op_t              s2;
  op_t              s3;
  logic [3:0][31:0] own;
  logic [3:0]       word_clean;
  logic             usable;
  logic             hit;
  resp_t            hit_resp;
  logic [1:0]       way_valid;
  logic             dirty;
  logic             words_differ;

  // Port-0 writes
  logic [1:0]  write_ways;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [1:0]  init_ways;
  logic [8:0]  init_address;        // counted in the scrubber
  logic [1:0]  clear_ways;
  logic [8:0]  clear_address;
  logic [1:0]  scrub_ways;
  logic [8:0]  scrub_address;
  logic [31:0] scrub_data;
  logic [1:0]  fill_ways;
  logic [8:0]  fill_address;
  logic [31:0] fill_data;
  tag_word_t   fill_tag;
  trans_word_t fill_trans;

  // Queue and walk
  logic [3:0]                   pmq_free;
  logic [1:0]                   pmq_first_free;
  pmq_entry_t [PMQ_ENTRIES-1:0] pmq_entries;
  logic                         walk_active;
  logic                         walk_way;
  logic                         fill_mega;
  logic [3:0]                   fill_region;
  logic                         inval_pending;
  logic                         inval_free;
  logic                         clear_pending;

  // Slot requests
  logic want_fill_tag;
  logic want_walk;
  logic want_pmq;
  logic want_scrub_sequence;
  logic want_scrub_check;
  logic want_scrub_forced;
  logic want_scrub_idle;
  logic want_sweep;
  logic want_inval_done;

  // Responses
  logic [3:0] push_possible;
  logic [3:0] push;
  resp_t      push_data;
  resp_t      other_resp;

  logic [2:0] arbiter_differ;
  logic [2:0] lookup_differ;
  logic [2:0] pmq_differ;
  logic [2:0] scrub_differ;
  logic [2:0] inval_differ;
  logic [2:0] init_differ;
  logic [3:0][2:0] resp_differ;

  // PORT REQUESTS
  // Each port's operation is formed ahead of the mux, and the mux is an AND-OR
  // because ready is one-hot. The fields are selected by the registered ready
  // alone and only the kind by accept, so the valid pins reach the L1 voter
  // through the kind bits only. A slot whose port held ready without valid
  // carries that port's fields with an idle kind.
  op_t [3:0] offered;

  always_comb begin
    port_op = '0;
    for (int p = 0; p < 4; p++) begin
      offered[p]      = '0;
      offered[p].kind = req_data_i[64*p + REQ_KIND +: 2] == KIND_TRANSLATE ? OP_LOOKUP
                      : 4'(req_data_i[64*p + REQ_KIND +: 2]) + 4'd2;
      offered[p].vpn  = req_data_i[64*p + REQ_VPN +: 20];
      offered[p].asid = req_data_i[64*p + REQ_ASID +: 8];
      offered[p].root = req_data_i[64*p + REQ_ROOT +: 22];
      offered[p].tag  = req_data_i[64*p + REQ_TAG +: 4];
      offered[p].port = 2'(p);
      req_kind[2*p +: 2] = req_data_i[64*p + REQ_KIND +: 2];
      port_op      = port_op | (offered[p] & {$bits(op_t){req_ready_o[p]}});
      port_op.kind = port_op.kind & ~(4'(req_ready_o[p] & ~accept[p]) * 4'hf);
    end
  end

  // Grants are exclusive, so the L1 sources merge by OR.
  assign op_next = port_op | pmq_op | scrub_op | inval_op;

  // CREDIT
  assign pmq_claims    = {op_claims_entry(s1.kind), op_claims_entry(s2.kind)};
  assign pmq_claim_s3  = op_is_inval(s3.kind) || (s3.kind == OP_LOOKUP && !hit);
  assign inval_pending = clear_pending
                      || op_is_inval(s1.kind)
                      || op_is_inval(s2.kind)
                      || op_is_inval(s3.kind)
                      || maybe_inval;

  // ARBITER
  mmu_arbiter #(.COPY_ID(COPY_ID)) u_arbiter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_ready_i          (core_ready),
    .req_valid_i           (req_valid_i),
    .req_kind_i            (req_kind),
    .req_ready_o           (req_ready_o),
    .accept_o              (accept),
    .maybe_inval_o         (maybe_inval),
    .resp_pop_i            (resp_pop),
    .pmq_free_i            (pmq_free),
    .pmq_claims_i          (pmq_claims),
    .pmq_claim_s3_i        (pmq_claim_s3),
    .inval_free_i          (inval_free),
    .want_fill_tag_i       (want_fill_tag),
    .want_scrub_sequence_i (want_scrub_sequence),
    .want_sweep_i          (want_sweep),
    .want_walk_i           (want_walk),
    .want_scrub_check_i    (want_scrub_check),
    .want_pmq_i            (want_pmq),
    .want_inval_done_i     (want_inval_done),
    .want_scrub_forced_i   (want_scrub_forced),
    .want_scrub_idle_i     (want_scrub_idle),
    .grant_walk_o          (grant_walk),
    .grant_scrub_o         (grant_scrub),
    .grant_inval_o         (grant_inval),
    .grant_pmq_o           (grant_pmq),
    .differ_o              (arbiter_differ),
    .x_o                   (x_o[ARBITER_AT +: ARBITER_XW]),
    .x_b_i                 (x_b_i[ARBITER_AT +: ARBITER_XW]),
    .x_c_i                 (x_c_i[ARBITER_AT +: ARBITER_XW])
  );

  // PORT-0 WRITES
  // Initialization, the sweep's clears and the L1 operation's own write never
  // share a cycle, so the first one present drives the port. A fill's tag word
  // takes its VPN, ASID and port from the walk owner's entry, which is voted,
  // rather than from the unvoted fields of stage 1.
  assign fill_ways    = (s1.kind == OP_FILL_TRANS || s1.kind == OP_FILL_TAG) ? (walk_way ? 2'b10 : 2'b01) : 2'b00;
  assign fill_address = {s1.vpn[7:0], s1.kind == OP_FILL_TRANS};

  always_comb begin
    fill_trans.u   = walk_flags_i[3];
    fill_trans.x   = walk_flags_i[2];
    fill_trans.w   = walk_flags_i[1];
    fill_trans.r   = walk_flags_i[0];
    fill_trans.ppn = walk_ppn_i;
    fill_tag.d     = walk_flags_i[6];
    fill_tag.mega  = walk_mega_i;
    fill_tag.g     = walk_flags_i[4];
    fill_tag.port  = walk_port_o;
    fill_tag.asid  = walk_asid_o;
    fill_tag.vpn   = walk_vpn_o[19:8];
    fill_tag.valid = 1'b1;
    fill_data = secded_encode(s1.kind == OP_FILL_TRANS ? 26'(fill_trans) : 26'(fill_tag));
  end

  always_comb begin
    if (!core_ready) begin
      write_ways    = init_ways;
      write_address = init_address;
      write_data    = '0;
    end else if (|clear_ways) begin
      write_ways    = clear_ways;
      write_address = clear_address;
      write_data    = '0;
    end else if (|scrub_ways) begin
      write_ways    = scrub_ways;
      write_address = scrub_address;
      write_data    = scrub_data;
    end else begin
      write_ways    = fill_ways;
      write_address = fill_address;
      write_data    = fill_data;
    end
  end

  // PIPELINE
  mmu_lookup #(.COPY_ID(COPY_ID)) u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_i            (op_next),
    .write_ways_i    (write_ways),
    .write_address_i (write_address),
    .write_data_i    (write_data),
    .s1_o            (s1),
    .s2_o            (s2),
    .s3_o            (s3),
    .own_o           (own),
    .word_clean_o    (word_clean),
    .usable_o        (usable),
    .hit_o           (hit),
    .hit_resp_o      (hit_resp),
    .way_valid_o     (way_valid),
    .dirty_o         (dirty),
    .words_differ_o  (words_differ),
    .differ_o        (lookup_differ),
    .x_o             (x_o[LOOKUP_AT +: LOOKUP_XW]),
    .x_b_i           (x_b_i[LOOKUP_AT +: LOOKUP_XW]),
    .x_c_i           (x_c_i[LOOKUP_AT +: LOOKUP_XW])
  );

  // PENDING-MISS QUEUE AND WALK CONTROL
  mmu_pmq #(.COPY_ID(COPY_ID)) u_pmq (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .s3_i                  (s3),
    .hit_i                 (hit),
    .clean_i               (usable),
    .way_valid_i           (way_valid),
    .grant_pmq_i           (grant_pmq),
    .grant_walk_i          (grant_walk),
    .inval_pending_i       (inval_pending),
    .want_pmq_o            (want_pmq),
    .want_walk_o           (want_walk),
    .want_fill_tag_o       (want_fill_tag),
    .op_o                  (pmq_op),
    .free_o                (pmq_free),
    .first_free_o          (pmq_first_free),
    .entries_o             (pmq_entries),
    .walk_active_o         (walk_active),
    .walk_way_o            (walk_way),
    .fill_mega_o           (fill_mega),
    .fill_region_o         (fill_region),
    .start_o               (walk_start_o),
    .start_vpn_o           (walk_vpn_o),
    .start_asid_o          (walk_asid_o),
    .start_port_o          (walk_port_o),
    .start_root_o          (walk_root_o),
    .start_stale_o         (walk_start_stale_o),
    .idle_i                (walk_idle_i),
    .result_valid_i        (walk_result_valid_i),
    .result_page_fault_i   (walk_page_fault_i),
    .result_access_fault_i (walk_access_fault_i),
    .result_mega_i         (walk_mega_i),
    .result_stale_i        (walk_stale_i),
    .result_ack_o          (walk_result_ack_o),
    .differ_o              (pmq_differ),
    .x_o                   (x_o[PMQ_AT +: PMQ_XW]),
    .x_b_i                 (x_b_i[PMQ_AT +: PMQ_XW]),
    .x_c_i                 (x_c_i[PMQ_AT +: PMQ_XW])
  );

  // SCRUBBER
  mmu_scrubber #(.COPY_ID(COPY_ID)) u_scrubber (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_ready_i     (core_ready),
    .scrub_interval_i (scrub_interval_i),
    .init_address_o   (init_address),
    .grant_i          (grant_scrub),
    .want_sequence_o  (want_scrub_sequence),
    .want_check_o     (want_scrub_check),
    .want_forced_o    (want_scrub_forced),
    .want_idle_o      (want_scrub_idle),
    .op_o             (scrub_op),
    .s1_i             (s1),
    .s3_i             (s3),
    .dirty_i          (dirty),
    .own_i            (own),
    .write_ways_o     (scrub_ways),
    .write_address_o  (scrub_address),
    .write_data_o     (scrub_data),
    .differ_o         (scrub_differ),
    .rewrite_differ_o (rewrite_differ_o),
    .x_o              (x_o[SCRUB_AT +: SCRUB_XW]),
    .x_b_i            (x_b_i[SCRUB_AT +: SCRUB_XW]),
    .x_c_i            (x_c_i[SCRUB_AT +: SCRUB_XW])
  );

  // INVALIDATION
  mmu_inval #(.COPY_ID(COPY_ID)) u_inval (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s1_i                (s1),
    .s2_i                (s2),
    .s3_i                (s3),
    .own_i               (own),
    .word_clean_i        (word_clean),
    .entries_i           (pmq_entries),
    .first_free_i        (pmq_first_free),
    .walk_active_i       (walk_active),
    .fill_mega_i         (fill_mega),
    .fill_region_i       (fill_region),
    .grant_i             (grant_inval),
    .want_sweep_o        (want_sweep),
    .want_done_o         (want_inval_done),
    .free_o              (inval_free),
    .clear_pending_o     (clear_pending),
    .op_o                (inval_op),
    .write_ways_o        (clear_ways),
    .write_address_o     (clear_address),
    .walker_inval_o      (walk_inval_o),
    .walker_inval_kind_o (walk_inval_kind_o),
    .walker_inval_asid_o (walk_inval_asid_o),
    .walker_inval_vpn1_o (walk_inval_vpn1_o),
    .differ_o            (inval_differ),
    .x_o                 (x_o[INVAL_AT +: INVAL_XW]),
    .x_b_i               (x_b_i[INVAL_AT +: INVAL_XW]),
    .x_c_i               (x_c_i[INVAL_AT +: INVAL_XW])
  );

  // INITIALIZATION
  mmu_init #(.COPY_ID(COPY_ID)) u_init (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_ready_o    (core_ready),
    .write_ways_o    (init_ways),
    .address_i       (init_address),
    .differ_o        (init_differ),
    .x_o             (x_o[INIT_AT +: INIT_XW]),
    .x_b_i           (x_b_i[INIT_AT +: INIT_XW]),
    .x_c_i           (x_c_i[INIT_AT +: INIT_XW])
  );

  assign core_ready_o = core_ready;

  // RESPONSES IN CYCLE 3
  // The hit data arrives last, so it is selected last.
  always_comb begin
    other_resp     = '0;
    other_resp.tag = s3.tag;
    case (s3.kind)
      OP_PAGE_FAULT: begin
        other_resp.ppn[1:0] = RESP_PAGE_FAULT;
      end
      OP_ACCESS_FAULT: begin
        other_resp.ppn[1:0] = RESP_ACCESS_FAULT;
      end
      OP_FILL_TAG, OP_WALK_END: begin
        if (walk_access_fault_i) begin
          other_resp.ppn[1:0] = RESP_ACCESS_FAULT;
        end else if (walk_page_fault_i) begin
          other_resp.ppn[1:0] = RESP_PAGE_FAULT;
        end else begin
          other_resp.mega = walk_mega_i;
          other_resp.d    = walk_flags_i[6];
          other_resp.g    = walk_flags_i[4];
          other_resp.u    = walk_flags_i[3];
          other_resp.x    = walk_flags_i[2];
          other_resp.w    = walk_flags_i[1];
          other_resp.r    = walk_flags_i[0];
          other_resp.ppn  = walk_ppn_i;
        end
      end
      default: begin
        other_resp.ppn[1:0] = RESP_INVAL;
      end
    endcase
  end

  assign push_data = op_is_lookup(s3.kind) ? hit_resp : other_resp;

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign push_possible[p] = op_responds(s3.kind) && s3.port == 2'(p);
    assign push[p]          = push_possible[p] && (!op_is_lookup(s3.kind) || hit);

    mmu_resp_buffer #(.COPY_ID(COPY_ID)) u_resp (
      .clk             (clk),
      .rst_n           (rst_n),
      .push_possible_i (push_possible[p]),
      .push_i          (push[p]),
      .push_data_i     (push_data),
      .resp_valid_o    (resp_valid_o[p]),
      .resp_ready_i    (resp_ready_i[p]),
      .resp_data_o     (resp_data_o[40*p +: 40]),
      .pop_o           (resp_pop[p]),
      .differ_o        (resp_differ[p]),
      .x_o             (x_o[RESP_AT + p*RESP_XW +: RESP_XW]),
      .x_b_i           (x_b_i[RESP_AT + p*RESP_XW +: RESP_XW]),
      .x_c_i           (x_c_i[RESP_AT + p*RESP_XW +: RESP_XW])
    );
  end

  // FLAGS
  assign words_differ_o = words_differ;
  assign differ_o = arbiter_differ | lookup_differ | pmq_differ | scrub_differ | inval_differ | init_differ
                  | resp_differ[0] | resp_differ[1] | resp_differ[2] | resp_differ[3];

endmodule
