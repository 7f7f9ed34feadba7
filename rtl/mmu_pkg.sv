// Field layouts, operation codes, SEC-DED code and cross-copy widths of the lookup engine.
package mmu_pkg;

  import mmu_infra_pkg::*;
  import mmu_walker_pkg::*;

  localparam int WALK_CACHE_ENTRIES = 4;   // 4 to 16

  // REQUEST FIELDS
  localparam int REQ_VPN  = 0;
  localparam int REQ_ASID = 20;   // eight bits, bit 28 reserved
  localparam int REQ_ROOT = 29;
  localparam int REQ_TAG  = 51;
  localparam int REQ_KIND = 55;

  localparam logic [1:0] KIND_TRANSLATE = 2'd0;

  // RESPONSE KINDS
  // A translation always has R or X set, since every other leaf faults, so
  // the buffered response keeps no kind field. The other kinds are told apart
  // by PPN[1:0], which the pins show as zero.
  localparam logic [1:0] RESP_INVAL        = 2'd0;
  localparam logic [1:0] RESP_PAGE_FAULT   = 2'd1;
  localparam logic [1:0] RESP_ACCESS_FAULT = 2'd2;

  // Buffered response, expanded to 37 bits where the copy drives the output voter
  typedef struct packed {
    logic [3:0]  tag;
    logic        mega;
    logic        d;
    logic        g;
    logic        u;
    logic        x;
    logic        w;
    logic        r;
    logic [21:0] ppn;
  } resp_t;

  localparam int RESP_W     = $bits(resp_t);
  localparam int RESP_OUT_W = 37;
  localparam int RESP_DEPTH = 2;            // the port register and one held response

  function automatic logic [RESP_OUT_W-1:0] resp_expand(resp_t resp);
    logic [RESP_OUT_W-1:0] bits;
    logic                  translation;
    translation = resp.r || resp.x;
    bits        = '0;
    if (translation) begin
      bits[21:0] = resp.ppn;
      bits[22]   = resp.r;
      bits[23]   = resp.w;
      bits[24]   = resp.x;
      bits[25]   = resp.u;
      bits[26]   = resp.g;
      bits[27]   = 1'b1;
      bits[28]   = resp.d;
      bits[29]   = resp.mega;
    end
    bits[30]    = !translation && resp.ppn[1:0] == RESP_PAGE_FAULT;
    bits[31]    = !translation && resp.ppn[1:0] == RESP_ACCESS_FAULT;
    bits[35:32] = resp.tag;
    bits[36]    = !translation && resp.ppn[1:0] == RESP_INVAL;
    return bits;
  endfunction

  // TLB WORDS, DATA PART
  typedef struct packed {
    logic        d;
    logic        mega;
    logic        g;
    logic [1:0]  port;    // the port that filled it
    logic [7:0]  asid;
    logic [11:0] vpn;     // VPN[19:8]
    logic        valid;
  } tag_word_t;

  typedef struct packed {
    logic        u;
    logic        x;
    logic        w;
    logic        r;
    logic [21:0] ppn;
  } trans_word_t;

  // Captured words in capture order. Bit 0 of the index is the word's address bit and bit 1 its way.
  localparam int WORD_TAG0   = 0;
  localparam int WORD_TRANS0 = 1;
  localparam int WORD_TAG1   = 2;
  localparam int WORD_TRANS1 = 3;

  // Bit j of a word's digest is the parity of its bits j, j+4, j+8 and so on.
  function automatic logic [3:0] word_digest(logic [31:0] word);
    logic [3:0] digest;
    digest = '0;
    for (int i = 0; i < 32; i++) begin
      digest[i % 4] = digest[i % 4] ^ word[i];
    end
    return digest;
  endfunction

  // SEC-DED (32,26)
  // Hamming positions 1 to 31 with an overall parity bit. Data bit i sits at
  // the i-th position that is not a power of two, check bit j at position 2**j.
  // Word layout: data [25:0], check [30:26], overall parity [31].
  localparam logic [5*26-1:0] SECDED_MASK = {
    26'h3fff800,
    26'h3fc07f0,
    26'h3c3c78e,
    26'h333366d,
    26'h2aaad5b
  };

  localparam logic [32*5-1:0] SECDED_POSITION = {
    5'd0,  5'd16, 5'd8,  5'd4,  5'd2,  5'd1,
    5'd31, 5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23,
    5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13,
    5'd12, 5'd11, 5'd10, 5'd9,  5'd7,  5'd6,  5'd5,  5'd3
  };

  function automatic logic [31:0] secded_encode(logic [25:0] data);
    logic [4:0] check;
    for (int j = 0; j < 5; j++) begin
      check[j] = ^(data & SECDED_MASK[26*j +: 26]);
    end
    return {^{check, data}, check, data};
  endfunction

  // Bit 5 is the overall parity. A nonzero syndrome with even parity is a double error.
  function automatic logic [5:0] secded_syndrome(logic [31:0] word);
    logic [4:0] check;
    for (int j = 0; j < 5; j++) begin
      check[j] = word[26 + j] ^ ^(word[25:0] & SECDED_MASK[26*j +: 26]);
    end
    return {^word, check};
  endfunction

  function automatic logic secded_uncorrectable(logic [31:0] word);
    logic [5:0] syndrome;
    syndrome = secded_syndrome(word);
    return !syndrome[5] && syndrome[4:0] != '0;
  endfunction

  function automatic logic [31:0] secded_correct(logic [31:0] word);
    logic [5:0]  syndrome;
    logic [31:0] flip;
    syndrome = secded_syndrome(word);
    for (int b = 0; b < 32; b++) begin
      flip[b] = syndrome[5] && syndrome[4:0] == SECDED_POSITION[5*b +: 5];
    end
    return word ^ flip;
  endfunction

  // PIPELINE OPERATIONS, KIND 0 AN EMPTY SLOT
  localparam logic [3:0] OP_LOOKUP       = 4'd1;    // from a port
  localparam logic [3:0] OP_REPLAY       = 4'd2;    // lookup of a queued miss
  localparam logic [3:0] OP_INVAL_VA     = 4'd3;    // request kind + 2
  localparam logic [3:0] OP_INVAL_ASID   = 4'd4;
  localparam logic [3:0] OP_INVAL_ALL    = 4'd5;
  localparam logic [3:0] OP_PAGE_FAULT   = 4'd6;    // answer to a waiter
  localparam logic [3:0] OP_ACCESS_FAULT = 4'd7;
  localparam logic [3:0] OP_FILL_TRANS   = 4'd8;
  localparam logic [3:0] OP_FILL_TAG     = 4'd9;    // ends the walk in cycle 3
  localparam logic [3:0] OP_WALK_END     = 4'd10;   // walk end without a fill
  localparam logic [3:0] OP_SWEEP        = 4'd11;
  localparam logic [3:0] OP_SCRUB_CHECK  = 4'd13;
  localparam logic [3:0] OP_SCRUB_WRITE  = 4'd14;
  localparam logic [3:0] OP_INVAL_DONE   = 4'd15;

  typedef struct packed {
    logic [3:0]  kind;
    logic [19:0] vpn;      // maintenance operations carry their set in [7:0]
    logic [7:0]  asid;
    logic [21:0] root;
    logic [3:0]  tag;
    logic [1:0]  port;
    logic [1:0]  entry;    // queue entry, or rewrite step
  } op_t;

  // Fields of the stage-1 operation that drive the macros
  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] set;
    logic [1:0] entry;
  } slot_t;

  // An invalidation by VA reads its set's tag words on the way to cycle 3.
  function automatic logic op_reads_tag(logic [3:0] kind);
    return kind == OP_LOOKUP || kind == OP_REPLAY || kind == OP_SCRUB_CHECK || kind == OP_INVAL_VA;
  endfunction

  // A sweep reads the tag word through port 1.
  function automatic logic op_reads_trans(logic [3:0] kind);
    return kind == OP_LOOKUP || kind == OP_REPLAY || kind == OP_SCRUB_CHECK || kind == OP_SWEEP;
  endfunction

  function automatic logic op_is_lookup(logic [3:0] kind);
    return kind == OP_LOOKUP || kind == OP_REPLAY;
  endfunction

  function automatic logic op_is_inval(logic [3:0] kind);
    return kind == OP_INVAL_VA || kind == OP_INVAL_ASID || kind == OP_INVAL_ALL;
  endfunction

  // Port operations take a queue entry unless they hit.
  function automatic logic op_claims_entry(logic [3:0] kind);
    return kind == OP_LOOKUP || op_is_inval(kind);
  endfunction

  function automatic logic op_is_walk_end(logic [3:0] kind);
    return kind == OP_FILL_TAG || kind == OP_WALK_END;
  endfunction

  function automatic logic op_responds(logic [3:0] kind);
    return op_is_lookup(kind) || kind == OP_PAGE_FAULT || kind == OP_ACCESS_FAULT
        || op_is_walk_end(kind) || kind == OP_INVAL_DONE;
  endfunction

  // PENDING-MISS QUEUE
  localparam int PMQ_ENTRIES = 4;

  localparam logic [2:0] PMQ_FREE         = 3'd0;
  localparam logic [2:0] PMQ_WALK         = 3'd1;   // owns the walk in progress
  localparam logic [2:0] PMQ_WAIT         = 3'd2;   // merged into the walk in progress
  localparam logic [2:0] PMQ_HOLD         = 3'd3;   // waits for the walker to go idle
  localparam logic [2:0] PMQ_REPLAY       = 3'd4;
  localparam logic [2:0] PMQ_PAGE_FAULT   = 3'd5;
  localparam logic [2:0] PMQ_ACCESS_FAULT = 3'd6;
  localparam logic [2:0] PMQ_BUSY         = 3'd7;   // in the pipeline, or held by an invalidation

  typedef struct packed {
    logic [19:0] vpn;
    logic [7:0]  asid;
    logic [21:0] root;
    logic [3:0]  tag;
    logic [1:0]  port;
  } pmq_entry_t;

  localparam int PMQ_ENTRY_W = $bits(pmq_entry_t);

  // VOTED STATE OF EACH UNIT
  typedef struct packed {
    logic [3:0]      ready;
    logic [1:0]      last;
    logic [2:0]      grant;           // engine slot grant, GRANT_*
    logic [3:0][1:0] outstanding;   // requests in flight and responses buffered, per port
    logic [3:0]      known_translate; // offered and not taken at the last edge, a translation
    logic [3:0]      popped;          // response taken at the last edge
  } arbiter_state_t;

  localparam logic [2:0] GRANT_NONE  = 3'd0;
  localparam logic [2:0] GRANT_WALK  = 3'd1;
  localparam logic [2:0] GRANT_SCRUB = 3'd2;
  localparam logic [2:0] GRANT_INVAL = 3'd3;
  localparam logic [2:0] GRANT_PMQ   = 3'd4;

  typedef struct packed {
    logic [PMQ_ENTRIES-1:0][2:0] entry_state;
    logic [PMQ_ENTRIES-1:0]      overtaken;    // queued when an invalidation was in cycle 3
    logic [1:0]                  walk_owner;
    logic                        walk_way;
    logic                        walk_ending;  // end or fill issued
    logic                        replace_way;
  } pmq_state_t;

  typedef struct packed {
    logic [15:0] count;
    logic [7:0]  pointer;
    logic        due;
    logic        forced;
    logic        request;     // a lookup reported the set below
    logic        locked;      // the set below was reported and the pointer has not passed it
    logic [7:0]  set;
    logic [2:0]  phase;
    logic        clear_tag;   // the last step found an uncorrectable translation word
    logic [31:0] word;        // own word of the next step, held corrected once voted
  } scrub_state_t;

  localparam logic [2:0] SCRUB_IDLE   = 3'd0;
  localparam logic [2:0] SCRUB_GUARD1 = 3'd1;
  localparam logic [2:0] SCRUB_GUARD2 = 3'd2;
  localparam logic [2:0] SCRUB_STEP0  = 3'd4;   // steps 4 to 7, step k writes word k ^ 1
  localparam logic [2:0] SCRUB_STEP3  = 3'd7;

  typedef struct packed {
    logic [1:0]  phase;
    logic [1:0]  kind;        // 1 by VA, 2 by ASID, 3 all
    logic [1:0]  entry;
    logic        overtook;
    logic        all_sets;    // 0 for a single-set clear
    logic [7:0]  set;
    logic [1:0]  drain;
    logic [15:0] filter;      // VPN[19:16] regions that may hold megapage pieces
    logic        clear_valid;
    logic [1:0]  clear_ways;
    logic [7:0]  clear_set;
  } inval_state_t;

  localparam logic [1:0] INVAL_IDLE   = 2'd0;
  localparam logic [1:0] INVAL_SWEEP  = 2'd1;
  localparam logic [1:0] INVAL_DRAIN  = 2'd2;
  localparam logic [1:0] INVAL_FINISH = 2'd3;

  // Initialization counts its addresses in the scrubber's interval counter.
  typedef struct packed {
    logic done;
  } init_state_t;

  typedef struct packed {
    resp_t data;
    logic  valid;
    logic  held;    // a second response waits behind the port register
  } resp_state_t;

  // CROSS-COPY WIDTHS
  localparam int ARBITER_XW = $bits(arbiter_state_t);
  localparam int LOOKUP_XW  = $bits(slot_t) + 2 + 4 * 4 + 1;   // stage-1 slot, capture enables, digests, syndrome
  localparam int PMQ_XW     = $bits(pmq_state_t) + PMQ_ENTRIES * PMQ_ENTRY_W;
  localparam int SCRUB_XW   = $bits(scrub_state_t);
  localparam int INVAL_XW   = $bits(inval_state_t);
  localparam int INIT_XW    = $bits(init_state_t);
  localparam int RESP_XW    = $bits(resp_state_t) + RESP_W;

  localparam int ENGINE_XW = ARBITER_XW + LOOKUP_XW + PMQ_XW + SCRUB_XW + INVAL_XW + INIT_XW + 4 * RESP_XW;
  localparam int XCOPY_W   = ENGINE_XW + walker_xw(WALK_CACHE_ENTRIES) + REGBLOCK_XW + RESETS_XW;

  // Voter flags from (own, b, c) to copy order.
  function automatic logic [2:0] to_copy_order(logic [2:0] flags, int copy_id);
    logic [2:0] ordered;
    for (int k = 0; k < 3; k++) begin
      ordered[(copy_id + k) % 3] = flags[k];
    end
    return ordered;
  endfunction

endpackage
