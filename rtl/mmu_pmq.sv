// Pending-miss queue and walk control, which merge misses into the walk in progress and release them at its end.
module mmu_pmq
  import mmu_pkg::*;
#(
  parameter int COPY_ID = 0
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // CYCLE 3
  input  op_t                                s3_i,
  input  logic                               hit_i,
  input  logic                               clean_i,
  input  logic [1:0]                         way_valid_i,

  // SLOTS
  input  logic                               grant_pmq_i,
  input  logic                               grant_walk_i,
  input  logic                               inval_pending_i,   // an invalidation accepted and not yet in cycle 3
  output logic                               want_pmq_o,
  output logic                               want_walk_o,
  output logic                               want_fill_tag_o,
  output op_t                                op_o,

  // QUEUE
  output logic [PMQ_ENTRIES-1:0]             free_o,
  output logic [1:0]                         first_free_o,
  output pmq_entry_t [PMQ_ENTRIES-1:0]       entries_o,

  // WALK
  output logic                               walk_active_o,
  output logic                               walk_way_o,
  output logic                               fill_mega_o,       // a megapage piece is being filled
  output logic [3:0]                         fill_region_o,
  output logic                               start_o,
  output logic [19:0]                        start_vpn_o,
  output logic [7:0]                         start_asid_o,
  output logic [1:0]                         start_port_o,
  output logic [21:0]                        start_root_o,
  output logic                               start_stale_o,
  input  logic                               idle_i,
  input  logic                               result_valid_i,
  input  logic                               result_page_fault_i,
  input  logic                               result_access_fault_i,
  input  logic                               result_mega_i,
  input  logic                               result_stale_i,
  output logic                               result_ack_o,

  // VOTING
  output logic [2:0]                         differ_o,
  output logic [PMQ_XW-1:0]                  x_o,
  input  logic [PMQ_XW-1:0]                  x_b_i,
  input  logic [PMQ_XW-1:0]                  x_c_i
);

  localparam int STATE_W = $bits(pmq_state_t);
  localparam int WORD_XW = PMQ_ENTRY_W;

  pmq_state_t state_q;
  pmq_state_t state_next;
  pmq_state_t state_vote;
  logic [2:0] state_differ;

  pmq_entry_t [PMQ_ENTRIES-1:0] entry_q;
  pmq_entry_t                   entry_new;
  pmq_entry_t                   owner;
  pmq_entry_t                   issued_entry;
  logic [PMQ_ENTRIES-1:0][2:0]  entry_state;
  logic [PMQ_ENTRIES-1:0][2:0]  entry_next;
  logic [PMQ_ENTRIES-1:0]       entry_write;
  logic [PMQ_ENTRIES-1:0][2:0]  entry_differ;

  logic [PMQ_ENTRIES-1:0] free;
  logic [PMQ_ENTRIES-1:0] match;
  logic [PMQ_ENTRIES-1:0] issuable;
  logic [PMQ_ENTRIES-1:0] issued;
  logic [1:0]             issue_index;
  logic [1:0]             target;
  logic                   any_free;
  logic                   victim;
  logic                   fill_case;
  logic                   walk_good;
  logic                   result_ready;
  logic                   inval_now;
  logic                   walk_live;
  logic                   walk_active;
  logic [2:0]             released;

  assign entry_state = state_q.entry_state;

  // ENTRY SEARCH
  // Issue starts at the entry after the last walk owner. The first replay to
  // reach cycle 3 takes the next walk, and new misses fill the lowest free
  // entries, so a fixed order could pass over a held miss at every walk end.
  always_comb begin
    first_free_o = '0;
    any_free     = 1'b0;
    for (int i = PMQ_ENTRIES - 1; i >= 0; i--) begin
      free[i]     = entry_state[i] == PMQ_FREE;
      issuable[i] = entry_state[i] == PMQ_REPLAY
                 || entry_state[i] == PMQ_PAGE_FAULT
                 || entry_state[i] == PMQ_ACCESS_FAULT;
      if (free[i]) begin
        first_free_o = 2'(i);
        any_free     = 1'b1;
      end
    end

    issue_index = '0;
    for (int k = PMQ_ENTRIES - 1; k >= 0; k--) begin
      if (issuable[state_q.walk_owner + 2'(k + 1)]) begin
        issue_index = state_q.walk_owner + 2'(k + 1);
      end
    end
  end

  assign free_o = free;

  // A walk is in progress while its owner holds an entry.
  always_comb begin
    walk_active = 1'b0;
    for (int i = 0; i < PMQ_ENTRIES; i++) begin
      walk_active = walk_active || entry_state[i] == PMQ_WALK;
    end
  end

  // MATCH AGAINST THE LIVE WALK
  // A walk is live unless its owner was queued when an invalidation reached
  // cycle 3. Such an owner may carry a root that software has since replaced,
  // so its walk fills nothing and takes no new misses. ASIDs are local to a
  // core, so a miss joins only its own port's walk.
  assign walk_live = !state_q.overtaken[state_q.walk_owner];

  for (genvar i = 0; i < PMQ_ENTRIES; i++) begin : g_match
    assign match[i] = entry_state[i] == PMQ_WALK
                   && walk_live
                   && entry_q[i].vpn == s3_i.vpn
                   && entry_q[i].asid == s3_i.asid
                   && entry_q[i].port == s3_i.port;
  end

  assign victim = !way_valid_i[0] ? 1'b0
                : !way_valid_i[1] ? 1'b1
                : state_q.replace_way;

  // WALK RESULT
  assign owner        = entry_q[state_q.walk_owner];
  assign issued_entry = entry_q[issue_index];
  assign walk_good    = walk_live && !result_stale_i;
  assign fill_case    = walk_good && !result_page_fault_i && !result_access_fault_i;
  assign result_ready = walk_active && result_valid_i && !state_q.walk_ending;
  assign inval_now    = op_is_inval(s3_i.kind);

  assign released = !walk_good            ? PMQ_REPLAY
                  : result_page_fault_i   ? PMQ_PAGE_FAULT
                  : result_access_fault_i ? PMQ_ACCESS_FAULT
                  : PMQ_REPLAY;

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    entry_next = entry_state;
    target     = s3_i.kind == OP_REPLAY ? s3_i.entry : first_free_o;

    // Cycle 3
    if (op_is_lookup(s3_i.kind)) begin
      if (hit_i) begin
        if (s3_i.kind == OP_REPLAY) begin
          entry_next[target] = PMQ_FREE;
        end
      end else if (!clean_i) begin
        entry_next[target] = PMQ_REPLAY;
      end else if (|match) begin
        entry_next[target] = PMQ_WAIT;
      end else if (walk_active) begin
        entry_next[target] = PMQ_HOLD;
      end else begin
        entry_next[target]    = PMQ_WALK;
        state_next.walk_owner = target;
        state_next.walk_way   = victim;
      end
    end

    // A new operation takes its entry unmarked, and an invalidation marks
    // every entry. Replays keep their entry and its mark.
    for (int i = 0; i < PMQ_ENTRIES; i++) begin
      if (entry_write[i]) begin
        state_next.overtaken[i] = 1'b0;
      end
    end

    if (inval_now) begin
      entry_next[first_free_o] = PMQ_BUSY;
      state_next.overtaken     = '1;
    end

    if (s3_i.kind == OP_PAGE_FAULT || s3_i.kind == OP_ACCESS_FAULT || s3_i.kind == OP_INVAL_DONE) begin
      entry_next[s3_i.entry] = PMQ_FREE;
    end

    // Every walk end frees its owner and releases the waiters.
    if (op_is_walk_end(s3_i.kind)) begin
      for (int i = 0; i < PMQ_ENTRIES; i++) begin
        case (entry_state[i])
          PMQ_WALK: entry_next[i] = PMQ_FREE;
          PMQ_WAIT: entry_next[i] = released;
          PMQ_HOLD: entry_next[i] = PMQ_REPLAY;
          default:  entry_next[i] = entry_state[i];
        endcase
      end
      state_next.walk_ending = 1'b0;
    end

    // Issue
    if (grant_pmq_i) begin
      entry_next[issue_index] = PMQ_BUSY;
    end

    if (grant_walk_i && !state_q.walk_ending) begin
      state_next.walk_ending = 1'b1;
      if (fill_case) begin
        state_next.replace_way = !state_q.replace_way;
      end
    end

    state_next.entry_state = entry_next;
  end

  tmr_vote #(
    .WIDTH   (STATE_W),
    .COUNTED (1'b1)
  ) u_state_vote (
    .clk      (clk),
    .rst_n    (rst_n),
    .own_i    (state_next),
    .b_i      (x_b_i[STATE_W-1:0]),
    .c_i      (x_c_i[STATE_W-1:0]),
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

  assign x_o[STATE_W-1:0] = state_next;

  // ENTRY PAYLOADS
  // Every port operation in cycle 3 writes the first free entry, hit or not,
  // so the write enable comes from registers. The entry counts only
  // once its state leaves FREE.
  assign entry_new = {s3_i.vpn, s3_i.asid, s3_i.root, s3_i.tag, s3_i.port};

  for (genvar i = 0; i < PMQ_ENTRIES; i++) begin : g_entry
    assign entry_write[i] = op_claims_entry(s3_i.kind) && any_free && first_free_o == 2'(i);

    mmu_held_word #(
      .COPY_ID (COPY_ID),
      .WIDTH   (PMQ_ENTRY_W)
    ) u_word (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable_i (entry_write[i]),
      .data_i   (entry_new),
      .q_o      (entry_q[i]),
      .differ_o (entry_differ[i]),
      .x_o      (x_o[STATE_W + i*WORD_XW +: WORD_XW]),
      .x_b_i    (x_b_i[STATE_W + i*WORD_XW +: WORD_XW]),
      .x_c_i    (x_c_i[STATE_W + i*WORD_XW +: WORD_XW])
    );
  end

  assign entries_o = entry_q;

  // SLOT REQUESTS
  always_comb begin
    issued = '0;
    if (grant_pmq_i) begin
      issued[issue_index] = 1'b1;
    end
  end

  assign want_pmq_o      = |(issuable & ~issued);
  assign want_walk_o     = result_ready && !grant_walk_i && (!fill_case || !inval_pending_i);
  assign want_fill_tag_o = grant_walk_i && !state_q.walk_ending && fill_case;

  // ISSUED OPERATIONS
  always_comb begin
    op_o = '0;
    if (grant_walk_i) begin
      op_o.kind  = state_q.walk_ending ? OP_FILL_TAG
                 : fill_case           ? OP_FILL_TRANS
                 : OP_WALK_END;
      op_o.vpn   = owner.vpn;
      op_o.asid  = owner.asid;
      op_o.tag   = owner.tag;
      op_o.port  = owner.port;
      op_o.entry = state_q.walk_owner;
    end else if (grant_pmq_i) begin
      op_o.kind  = entry_state[issue_index] == PMQ_REPLAY     ? OP_REPLAY
                 : entry_state[issue_index] == PMQ_PAGE_FAULT ? OP_PAGE_FAULT
                 : OP_ACCESS_FAULT;
      op_o.vpn   = issued_entry.vpn;
      op_o.asid  = issued_entry.asid;
      op_o.root  = issued_entry.root;
      op_o.tag   = issued_entry.tag;
      op_o.port  = issued_entry.port;
      op_o.entry = issue_index;
    end
  end

  // WALKER
  // An owner whose walker is idle is still to be started, because the walker
  // returns to idle only at the walk end that frees the owner. A start in the
  // cycle of an invalidation would leave the walk unmarked in the walker, so
  // it waits a cycle, and the engine treats that walk as overtaken. The walker
  // reads the owner's fields until the walk ends.
  assign start_o      = walk_active && idle_i && !inval_now;
  assign start_vpn_o  = owner.vpn;
  assign start_asid_o = owner.asid;
  assign start_port_o = owner.port;
  assign start_root_o = owner.root;
  assign start_stale_o = !walk_live;
  assign result_ack_o = op_is_walk_end(s3_i.kind);

  assign walk_active_o = walk_active;
  assign walk_way_o    = state_q.walk_way;
  assign fill_mega_o   = grant_walk_i && !state_q.walk_ending && fill_case && result_mega_i;
  assign fill_region_o = owner.vpn[19:16];

  // FLAGS
  always_comb begin
    differ_o = to_copy_order(state_differ, COPY_ID);
    for (int i = 0; i < PMQ_ENTRIES; i++) begin
      differ_o = differ_o | entry_differ[i];
    end
  end

endmodule
