package mmu_reference_pkg;

  // LAYOUTS
  typedef struct packed {
    logic [6:0]  reserved;
    logic [1:0]  kind;
    logic [3:0]  tag;
    logic [21:0] root;
    logic        spare;     // bit 28, ignored
    logic [7:0]  asid;
    logic [19:0] vpn;
  } request_t;

  typedef struct packed {
    logic [2:0]  reserved;
    logic        inval;
    logic [3:0]  tag;
    logic        access_fault;
    logic        page_fault;
    logic        mega;
    logic        d;
    logic        a;
    logic        g;
    logic        u;
    logic        x;
    logic        w;
    logic        r;
    logic [21:0] ppn;
  } response_t;

  localparam logic [1:0] TRANSLATE = 2'd0;
  localparam logic [1:0] BY_VA     = 2'd1;
  localparam logic [1:0] BY_ASID   = 2'd2;
  localparam logic [1:0] BY_ALL    = 2'd3;

  // PTE BITS
  localparam int PTE_V = 0;
  localparam int PTE_R = 1;
  localparam int PTE_W = 2;
  localparam int PTE_X = 3;
  localparam int PTE_U = 4;
  localparam int PTE_G = 5;
  localparam int PTE_A = 6;
  localparam int PTE_D = 7;

  // REGISTER OFFSETS
  localparam logic [11:0] SCRUB_INTERVAL = 12'h000;
  localparam logic [11:0] ERR_COUNT0     = 12'h004;
  localparam logic [11:0] ERR_COUNT1     = 12'h008;
  localparam logic [11:0] ERR_COUNT2     = 12'h00C;
  localparam logic [11:0] IRQ_STATUS     = 12'h010;
  localparam logic [11:0] IRQ_ENABLE     = 12'h014;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // A replaced PTE stays acceptable for one more cycle, because a read and a
  // bench write in the same cycle have no defined order.
  localparam longint OVERLAP = 1;

  typedef struct {
    longint     start;
    logic [31:0] value;
    logic [1:0]  resp;
  } version_t;

  typedef struct {
    bit       busy;
    request_t request;
    longint   accepted;
    longint   read_barrier;
  } pending_t;

  typedef struct {
    logic [1:0]  kind;
    logic [19:0] vpn;
    logic [7:0]  asid;
    longint      accepted;
    longint      answered;
  } invalidation_t;

  typedef struct {
    bit        leaf;      // translation, not a fault
    bit        pointer;   // level-1 PTE that points to a level-0 table
    response_t response;
  } outcome_t;

  function automatic logic [33:0] level1_address(logic [21:0] root, logic [19:0] vpn);
    return {root, vpn[19:10], 2'b00};
  endfunction

  function automatic logic [33:0] level0_address(logic [21:0] table_ppn, logic [19:0] vpn);
    return {table_ppn, vpn[9:0], 2'b00};
  endfunction

  // Outcome of one PTE read in a walk
  function automatic outcome_t judge_pte(logic [31:0] pte, logic [1:0] resp, int level, logic [19:0] vpn, logic [3:0] tag);
    outcome_t outcome;
    bit leaf;
    outcome = '{default: '0};
    outcome.response.tag = tag;
    leaf = pte[PTE_R] | pte[PTE_X];

    if (resp[1]) begin
      outcome.response.access_fault = 1'b1;
      return outcome;
    end

    if (!pte[PTE_V] || (pte[PTE_W] && !pte[PTE_R])) begin
      outcome.response.page_fault = 1'b1;
      return outcome;
    end

    if (!leaf) begin
      if (level == 1)
        outcome.pointer = 1'b1;
      else
        outcome.response.page_fault = 1'b1;
      return outcome;
    end

    if (!pte[PTE_A] || (level == 1 && pte[19:10] != 10'd0)) begin
      outcome.response.page_fault = 1'b1;
      return outcome;
    end

    outcome.leaf = 1'b1;
    outcome.response.r = pte[PTE_R];
    outcome.response.w = pte[PTE_W];
    outcome.response.x = pte[PTE_X];
    outcome.response.u = pte[PTE_U];
    outcome.response.g = pte[PTE_G];
    outcome.response.a = 1'b1;
    outcome.response.d = pte[PTE_D];
    if (level == 1) begin
      outcome.response.mega = 1'b1;
      outcome.response.ppn = {pte[31:20], vpn[9:0]};
    end else begin
      outcome.response.ppn = pte[31:10];
    end
    return outcome;
  endfunction

  function automatic string describe(response_t response);
    if (response.inval)
      return $sformatf("inval tag %0d", response.tag);
    if (response.page_fault)
      return $sformatf("page fault tag %0d", response.tag);
    if (response.access_fault)
      return $sformatf("access fault tag %0d", response.tag);
    return $sformatf("ppn %06h d%0d a%0d g%0d u%0d x%0d w%0d r%0d mega %0d tag %0d", response.ppn, response.d,
                     response.a, response.g, response.u, response.x, response.w, response.r, response.mega,
                     response.tag);
  endfunction

  // REGISTERS
  class register_model;
    logic [15:0] scrub_interval;
    logic [2:0]  irq_enable;
    logic [31:0] alternate [logic [11:0]];   // value that an interrupted write may have left

    function new();
      reset();
    endfunction

    function void reset();
      scrub_interval = 16'd1024;
      irq_enable = 3'd0;
      alternate.delete();
    endfunction

    function bit mapped(logic [11:0] address);
      logic [11:0] offset;
      offset = {address[11:2], 2'b00};
      return offset <= IRQ_ENABLE;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      case ({address[11:2], 2'b00})
        SCRUB_INTERVAL: return {16'd0, scrub_interval};
        IRQ_ENABLE:     return {29'd0, irq_enable};
        default:        return 32'd0;
      endcase
    endfunction

    // The error counters and interrupt status stay zero, since no copy is upset here.
    function void write(logic [11:0] address, logic [31:0] data);
      case ({address[11:2], 2'b00})
        SCRUB_INTERVAL: scrub_interval = data[15:0] < 16'd64 ? 16'd64 : data[15:0];
        IRQ_ENABLE:     irq_enable = data[2:0];
        default:        ;
      endcase
    endfunction

    function void write_maybe(logic [11:0] address, logic [31:0] data);
      register_model after;
      logic [11:0] offset;
      offset = {address[11:2], 2'b00};
      after = new();
      after.scrub_interval = scrub_interval;
      after.irq_enable = irq_enable;
      after.write(address, data);
      if (after.read(offset) != read(offset))
        alternate[offset] = after.read(offset);
    endfunction

    // A read settles a register that an interrupted write left open.
    function bit check_read(logic [11:0] address, logic [31:0] data);
      logic [11:0] offset;
      offset = {address[11:2], 2'b00};
      if (data == read(offset)) begin
        alternate.delete(offset);
        return 1'b1;
      end
      if (alternate.exists(offset) && data == alternate[offset]) begin
        write(offset, data);
        alternate.delete(offset);
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // MMU
  class mmu_reference;
    version_t        memory [logic [33:0]][$];
    logic [29:0]     spaces [4][$];   // {ASID, root} pairs each port has used
    invalidation_t   done [$];
    pending_t        pending [4][16];
    register_model   registers;
    longint          reads_issued = 0;
    longint          reads_done = 0;
    longint          accepted_count = 0;
    longint          answered_count = 0;
    longint          dropped_count = 0;

    function new();
      registers = new();
      foreach (pending[port, tag])
        pending[port][tag] = '{1'b0, '0, 0, 0};
    endfunction

    // PAGE-TABLE MEMORY
    function void write(logic [33:0] address, logic [31:0] value, logic [1:0] resp, longint now);
      version_t version;
      if (!memory.exists(address) && now > 0) begin
        version = '{0, 32'd0, 2'd0};
        memory[address].push_back(version);
      end
      version = '{now, value, resp};
      if (memory.exists(address) && memory[address][$].start == now)
        memory[address][$] = version;
      else
        memory[address].push_back(version);
    endfunction

    function version_t current(logic [33:0] address);
      if (!memory.exists(address))
        return '{0, 32'd0, 2'd0};
      return memory[address][$];
    endfunction

    function int versions(logic [33:0] address);
      return memory.exists(address) ? memory[address].size() : 1;
    endfunction

    function version_t version_at(logic [33:0] address, int index);
      if (!memory.exists(address))
        return '{0, 32'd0, 2'd0};
      return memory[address][index];
    endfunction

    // First time at which a version is no longer acceptable
    function longint end_of(logic [33:0] address, int index);
      return index + 1 < versions(address) ? version_at(address, index + 1).start + OVERLAP : NEVER;
    endfunction

    // Earliest time not before `from` at which a version was current, or -1
    function longint live_from(logic [33:0] address, int index, longint from, longint latest);
      longint first;
      first = version_at(address, index).start;
      if (from > first)
        first = from;
      return (first < end_of(address, index) && first <= latest) ? first : -1;
    endfunction

    // REQUESTS
    function string accept(int port, request_t request, longint now);
      if (pending[port][request.tag].busy)
        return $sformatf("port %0d tag %0d accepted while still outstanding", port, request.tag);
      pending[port][request.tag] = '{1'b1, request, now, reads_issued};
      accepted_count++;
      if (request.kind == TRANSLATE && !({request.asid, request.root} inside {spaces[port]}))
        spaces[port].push_back({request.asid, request.root});
      return "";
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (pending[port, tag])
        count += pending[port][tag].busy;
      return count;
    endfunction

    function bit busy(int port, int tag);
      return pending[port][tag].busy;
    endfunction

    function void read_issued();
      reads_issued++;
    endfunction

    function void read_done();
      reads_done++;
    endfunction

    // Everything in flight is dropped, and the TLB is empty from here on.
    function void core_reset(longint now);
      foreach (pending[port, tag]) begin
        dropped_count += pending[port][tag].busy;
        pending[port][tag].busy = 1'b0;
      end
      done.push_back('{BY_ALL, 20'd0, 8'd0, now, now});
      registers.reset();
    endfunction

    // Acceptance time of the latest invalidation, answered before the
    // request was accepted, that removed every cached source of `outcome`
    function longint window_start(request_t request, longint accepted, outcome_t outcome);
      longint start;
      bit global_leaf;
      bit covers;
      start = 0;
      global_leaf = outcome.leaf && outcome.response.g;
      foreach (done[k]) begin
        if (done[k].answered >= accepted)
          continue;
        case (done[k].kind)
          BY_ALL:  covers = 1'b1;
          BY_ASID: covers = done[k].asid == request.asid && !global_leaf;
          BY_VA:   covers = (done[k].asid == request.asid || global_leaf)
                            && (done[k].vpn == request.vpn
                                || (outcome.leaf && outcome.response.mega && done[k].vpn[19:10] == request.vpn[19:10]));
          default: covers = 1'b0;
        endcase
        if (covers && done[k].accepted > start)
          start = done[k].accepted;
      end
      return start;
    endfunction

    // Whether a level-1 pointer of `asid` read at `read` can still be in the walk cache at `used`
    function bit pointer_kept(logic [19:0] vpn, logic [7:0] asid, longint read, longint used);
      foreach (done[k]) begin
        if (done[k].accepted <= read || done[k].answered > used)
          continue;
        case (done[k].kind)
          BY_ALL:  return 1'b0;
          BY_ASID: if (done[k].asid == asid) return 1'b0;
          BY_VA:   if (done[k].vpn[19:10] == vpn[19:10]) return 1'b0;
          default: ;
        endcase
      end
      return 1'b1;
    endfunction

    // Every translation the walk from `root` under `asid` gave between the window start and now
    function void walk_outcomes(request_t request, logic [21:0] root, logic [7:0] asid, longint accepted,
                                longint now, bit own, ref response_t found [$]);
      logic [33:0] address1;
      logic [33:0] address0;
      version_t    pte1;
      version_t    pte0;
      outcome_t    outcome1;
      outcome_t    outcome0;
      longint      start;
      longint      time1;
      longint      time0;
      longint      last1;

      address1 = level1_address(root, request.vpn);
      for (int i = 0; i < versions(address1); i++) begin
        pte1 = version_at(address1, i);
        outcome1 = judge_pte(pte1.value, pte1.resp, 1, request.vpn, request.tag);

        if (!outcome1.pointer) begin
          if (!own && !(outcome1.leaf && outcome1.response.g))
            continue;
          start = window_start(request, accepted, outcome1);
          if (live_from(address1, i, start, now) >= 0)
            found.push_back(outcome1.response);
          continue;
        end

        address0 = level0_address(pte1.value[31:10], request.vpn);
        for (int j = 0; j < versions(address0); j++) begin
          pte0 = version_at(address0, j);
          outcome0 = judge_pte(pte0.value, pte0.resp, 0, request.vpn, request.tag);
          if (!own && !(outcome0.leaf && outcome0.response.g))
            continue;
          start = window_start(request, accepted, outcome0);
          time1 = live_from(address1, i, start, now);
          if (time1 < 0)
            continue;
          time0 = live_from(address0, j, time1, now);
          if (time0 < 0)
            continue;

          // A level-0 entry written after its pointer was replaced is reached only through a cached
          // pointer, which no invalidation may have removed in between.
          last1 = end_of(address1, i) - 1;
          if (last1 < time0 && !pointer_kept(request.vpn, asid, last1, time0))
            continue;
          found.push_back(outcome0.response);
        end
      end
    endfunction

    // A port sees only what it walked itself: its current space, older roots of its ASID, and the
    // global leaves of its other spaces.
    function void acceptable(int port, request_t request, longint accepted, longint now, ref response_t found [$]);
      logic [29:0] own_space;
      found.delete();
      own_space = {request.asid, request.root};
      walk_outcomes(request, request.root, request.asid, accepted, now, 1'b1, found);
      foreach (spaces[port][k])
        if (spaces[port][k] != own_space)
          walk_outcomes(request, spaces[port][k][21:0], spaces[port][k][29:22], accepted, now,
                        spaces[port][k][29:22] == request.asid, found);
    endfunction

    // Judge one response; an empty string means it was expected.
    function string answer(int port, response_t response, longint now);
      pending_t    entry;
      response_t   found [$];
      string       choices;

      if (!pending[port][response.tag].busy)
        return $sformatf("port %0d answered tag %0d, which no request awaits (%s)", port, response.tag,
                         describe(response));
      entry = pending[port][response.tag];
      pending[port][response.tag].busy = 1'b0;
      answered_count++;

      if (response.reserved != 3'd0)
        return $sformatf("port %0d tag %0d: reserved response bits set", port, response.tag);

      if (entry.request.kind != TRANSLATE) begin
        if (!response.inval || response[31:0] != 32'd0)
          return $sformatf("port %0d tag %0d: invalidation answered with %s", port, response.tag,
                           describe(response));
        if (reads_done < entry.read_barrier)
          return $sformatf("port %0d tag %0d: invalidation answered while a read of an overtaken walk was outstanding",
                           port, response.tag);
        done.push_back('{entry.request.kind, entry.request.vpn, entry.request.asid, entry.accepted, now});
        return "";
      end

      if (response.inval)
        return $sformatf("port %0d tag %0d: translation answered as an invalidation", port, response.tag);
      if (response.page_fault + response.access_fault > 1)
        return $sformatf("port %0d tag %0d: both fault flags set", port, response.tag);
      if ((response.page_fault || response.access_fault) && response[29:0] != 30'd0)
        return $sformatf("port %0d tag %0d: fault with translation bits set", port, response.tag);

      acceptable(port, entry.request, entry.accepted, now, found);
      foreach (found[k])
        if (found[k] == response)
          return "";

      choices = "";
      foreach (found[k])
        choices = {choices, "\n    ", describe(found[k])};
      return $sformatf("port %0d vpn %05h asid %0d accepted at %0d answered at %0d: got %s, acceptable:%s", port,
                       entry.request.vpn, entry.request.asid, entry.accepted, now, describe(response),
                       found.size() == 0 ? " none" : choices);
    endfunction
  endclass

endpackage
