// Two-level Sv32 page-table walker with a walk cache and one AXI read in flight.
module mmu_walker
  import mmu_walker_pkg::*;
#(
  parameter int COPY_ID            = 0,
  parameter int WALK_CACHE_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // WALK REQUEST, HELD BY THE OWNER'S QUEUE ENTRY UNTIL THE RESULT IS TAKEN
  input  logic        start_i,
  input  logic [19:0] vpn_i,
  input  logic [7:0]  asid_i,
  input  logic [1:0]  port_i,
  input  logic [21:0] root_i,
  input  logic        start_stale_i,    // the owner was queued before an invalidation
  output logic        idle_o,

  // RESULT
  output logic        result_valid_o,
  input  logic        result_ack_i,
  output logic        result_page_fault_o,
  output logic        result_access_fault_o,
  output logic        result_mega_o,
  output logic [21:0] result_ppn_o,
  output logic [6:0]  result_flags_o,   // D, A, G, U, X, W, R
  output logic        result_stale_o,   // also high in the cycle of an invalidation

  // WALK-CACHE INVALIDATION
  input  logic        inval_i,
  input  logic [1:0]  inval_kind_i,     // 1 by VA, 2 by ASID, 3 all
  input  logic [7:0]  inval_asid_i,
  input  logic [9:0]  inval_vpn1_i,

  // AXI4 READ MASTER
  output logic        ar_valid_o,
  output logic [33:0] ar_addr_o,
  input  logic        ar_ready_i,
  input  logic        r_valid_i,
  output logic        r_ready_o,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] r_data_i,         // RSW unused
  input  logic [1:0]  r_resp_i,         // only bit 1 tells an error
  /* verilator lint_on UNUSEDSIGNAL */

  // VOTING
  output logic [2:0]  differ_o,
  output logic [mmu_walker_pkg::walker_xw(WALK_CACHE_ENTRIES)-1:0] x_o,
  input  logic [mmu_walker_pkg::walker_xw(WALK_CACHE_ENTRIES)-1:0] x_b_i,
  input  logic [mmu_walker_pkg::walker_xw(WALK_CACHE_ENTRIES)-1:0] x_c_i
);

  localparam int CACHE_XW = walk_cache_xw(WALK_CACHE_ENTRIES);

  walk_state_t state_q;
  walk_state_t state_next;
  walk_state_t state_vote;
  walk_flags_t pte;
  logic [21:0] pte_ppn;
  logic [2:0]  state_differ;
  logic [2:0]  cache_differ;

  logic        hit;
  logic [21:0] hit_ppn;
  logic        cache_write;
  logic        leaf;
  logic        page_fault;
  logic        descend;
  logic        leaf_ok;

  // PTE DECODE
  assign pte     = state_q.flags;
  assign pte_ppn = state_q.ppn;
  assign leaf    = pte.r | pte.x;
  assign descend = state_q.level & !state_q.error & pte.v & !pte.r & !pte.w & !pte.x;

  assign page_fault = !pte.v
                    | (pte.w & !pte.r)
                    | (!state_q.level & !leaf)
                    | (state_q.level & leaf & pte_ppn[9:0] != '0)
                    | (leaf & !pte.a);

  assign leaf_ok = !state_q.error & !page_fault;

  // NEXT STATE
  always_comb begin
    state_next = state_q;

    if (inval_i && state_q.phase != WALK_IDLE) begin
      state_next.stale = 1'b1;
    end

    case (state_q.phase)
      WALK_IDLE: begin
        if (start_i) begin
          state_next.phase = WALK_LOOKUP;
          state_next.level = 1'b1;
          state_next.stale = start_stale_i;
        end
      end

      WALK_LOOKUP: begin
        state_next.phase = WALK_ADDRESS;
        if (hit) begin
          state_next.level = 1'b0;
          state_next.ppn   = hit_ppn;
        end
      end

      WALK_ADDRESS: begin
        if (ar_ready_i) begin
          state_next.phase = WALK_DATA;
        end
      end

      WALK_DATA: begin
        if (r_valid_i) begin
          state_next.phase = WALK_CHECK;
          state_next.error = r_resp_i[1];
          state_next.ppn   = r_data_i[31:10];
          state_next.flags = r_data_i[7:0];
        end
      end

      WALK_CHECK: begin
        if (descend) begin
          state_next.phase = WALK_ADDRESS;
          state_next.level = 1'b0;
        end else begin
          state_next.phase = WALK_DONE;
        end
      end

      WALK_DONE: begin
        if (result_ack_i) begin
          state_next.phase = WALK_IDLE;
        end
      end

      default: begin
        state_next.phase = WALK_IDLE;
      end
    endcase
  end

  logic r_ready_q;

  // STATE VOTE
  tmr_vote #(
    .WIDTH   (WALK_STATE_W),
    .COUNTED (1'b1)
  ) u_state_vote (
    .clk      (clk),
    .rst_n    (rst_n),
    .own_i    (state_next),
    .b_i      (x_b_i[WALK_STATE_W-1:0]),
    .c_i      (x_c_i[WALK_STATE_W-1:0]),
    .vote_o   (state_vote),
    .differ_o (),
    .count_o  (state_differ)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
    end else begin
      state_q <= state_vote;
    end
  end

  // WALK CACHE
  // A walk overtaken by an invalidation, even in this cycle, leaves no pointer.
  assign cache_write = state_q.phase == WALK_CHECK && descend && !state_q.stale && !inval_i;

  mmu_walk_cache #(
    .COPY_ID (COPY_ID),
    .ENTRIES (WALK_CACHE_ENTRIES)
  ) u_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_port_i   (port_i),
    .key_asid_i   (asid_i),
    .key_vpn1_i   (vpn_i[19:10]),
    .hit_o        (hit),
    .hit_ppn_o    (hit_ppn),
    .write_i      (cache_write),
    .write_ppn_i  (pte_ppn),
    .inval_i      (inval_i),
    .inval_kind_i (inval_kind_i),
    .inval_asid_i (inval_asid_i),
    .inval_vpn1_i (inval_vpn1_i),
    .differ_o     (cache_differ),
    .x_o          (x_o[WALK_STATE_W +: CACHE_XW]),
    .x_b_i        (x_b_i[WALK_STATE_W +: CACHE_XW]),
    .x_c_i        (x_c_i[WALK_STATE_W +: CACHE_XW])
  );

  assign x_o[WALK_STATE_W-1:0] = state_next;
  assign differ_o = walk_global_order(state_differ, COPY_ID) | cache_differ;

  // RESULT
  assign idle_o                = state_q.phase == WALK_IDLE;
  assign result_valid_o        = state_q.phase == WALK_DONE;
  assign result_access_fault_o = state_q.error;
  assign result_page_fault_o   = !state_q.error & page_fault;
  assign result_mega_o         = leaf_ok & state_q.level;
  assign result_ppn_o          = !leaf_ok ? '0
                               : state_q.level ? {pte_ppn[21:10], vpn_i[9:0]}
                               : pte_ppn;
  assign result_flags_o        = leaf_ok ? {pte.d, pte.a, pte.g, pte.u, pte.x, pte.w, pte.r} : '0;
  assign result_stale_o        = state_q.stale | inval_i;

  // AXI
  // RREADY is low in reset and high in every state after it. A beat can't
  // belong to this walk before its address is taken, so one left over from
  // before a reset is drained and ignored during initialization. Its next value
  // is the same constant in every copy, so it needs no voter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_ready_q <= 1'b0;
    end else begin
      r_ready_q <= 1'b1;
    end
  end

  // The address is formed from the owner's entry and the PPN register, which
  // are both voted and stable while the address is offered.
  assign ar_valid_o = state_q.phase == WALK_ADDRESS;
  assign ar_addr_o  = state_q.level ? {root_i, vpn_i[19:10], 2'b00} : {state_q.ppn, vpn_i[9:0], 2'b00};
  assign r_ready_o  = r_ready_q;

endmodule
