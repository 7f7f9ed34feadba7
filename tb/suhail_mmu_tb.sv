`timescale 1ns/1ps

module suhail_mmu_tb;
  import mmu_reference_pkg::*;

  // RUN SETTINGS
  string       test = "random";
  int unsigned seed = 1;
  real         period_ns = 12.0;
  real         apb_period_ns = 20.0;
  longint      cycle_limit = 40000;
  bit          trace = '0;
  localparam int STALL_LIMIT = 3000;      // cycles without an accept or an answer
  localparam int RREADY_RELEASE_EDGES = 3;  // edges after rst_n rises before m_axi_rready must be high
  localparam int INIT_EDGES = 500;        // outputs stay quiet at least this long after rst_n rises
  localparam int INIT_LIMIT = 1000;       // and come back within this
  localparam int LEFTOVER_LIMIT = 500;    // cycles after rst_n rises to answer a read left over from a reset
  localparam int RESPONSE_BUFFER = 2;     // responses each port buffers
  localparam int APB_ACCESS_LIMIT = 24;   // pclk cycles in the access phase
  localparam int APB_ERROR_LIMIT = 4;     // pclk cycles for an answer while the core is down

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Both resets fall after time zero, so that asynchronous reset flops see an edge.
  initial begin
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The random run lets pclk drift against clk by 0.85% to sweep the crossing phases.
  initial begin
    #7.3;
    if (test == "random")
      apb_period_ns = 20.17;
    forever #(apb_period_ns / 2.0) pclk = ~pclk;
  end

  // DUT
  logic [3:0]   req_valid = '0;
  logic [63:0]  req_data [4] = '{default: 0};
  wire  [3:0]   req_ready;
  wire  [3:0]   resp_valid;
  wire  [39:0]  resp_data [4];
  logic [3:0]   resp_ready = '0;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  wire  [33:0]  m_axi_araddr;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;
  logic [31:0]  m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic [143:0] refill_in = '0;
  wire  [143:0] refill_out;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  logic         test_mode = 1'b0;
  wire  [16:0]  scan_out;

  suhail_mmu dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .miss0_req_valid (req_valid[0]),
    .miss0_req_ready (req_ready[0]),
    .miss0_req_data  (req_data[0]),
    .miss0_resp_valid(resp_valid[0]),
    .miss0_resp_ready(resp_ready[0]),
    .miss0_resp_data (resp_data[0]),
    .miss1_req_valid (req_valid[1]),
    .miss1_req_ready (req_ready[1]),
    .miss1_req_data  (req_data[1]),
    .miss1_resp_valid(resp_valid[1]),
    .miss1_resp_ready(resp_ready[1]),
    .miss1_resp_data (resp_data[1]),
    .miss2_req_valid (req_valid[2]),
    .miss2_req_ready (req_ready[2]),
    .miss2_req_data  (req_data[2]),
    .miss2_resp_valid(resp_valid[2]),
    .miss2_resp_ready(resp_ready[2]),
    .miss2_resp_data (resp_data[2]),
    .miss3_req_valid (req_valid[3]),
    .miss3_req_ready (req_ready[3]),
    .miss3_req_data  (req_data[3]),
    .miss3_resp_valid(resp_valid[3]),
    .miss3_resp_ready(resp_ready[3]),
    .miss3_resp_data (resp_data[3]),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .refill_in       (refill_in),
    .refill_out      (refill_out),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (17'd0),
    .scan_out        (scan_out)
  );

  // REFERENCE MODEL
  mmu_reference model = new();
  longint       cycle = '0;
  bit           finished = '0;

  function automatic void fail(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL test=%s cycle %0d: %s", test, cycle, reason);
    $error("%s", reason);
    $finish;
  endfunction

  // PAGE TABLES
  localparam logic [7:0] F_V = 8'h01;
  localparam logic [7:0] F_R = 8'h02;
  localparam logic [7:0] F_W = 8'h04;
  localparam logic [7:0] F_X = 8'h08;
  localparam logic [7:0] F_U = 8'h10;
  localparam logic [7:0] F_G = 8'h20;
  localparam logic [7:0] F_A = 8'h40;
  localparam logic [7:0] F_D = 8'h80;
  localparam logic [7:0] F_RWX = F_V | F_R | F_W | F_X | F_A | F_D;

  // Roots and level-0 tables are spread over every PPN bit, roots in the upper half.
  int unsigned tables_made = '0;

  function automatic logic [21:0] root_of(logic [7:0] asid);
    return {1'b1, 21'(asid) * 21'h0d1b5};
  endfunction

  function automatic logic [21:0] new_table();
    tables_made++;
    return {2'b01, 20'(tables_made) * 20'h5a3c7};
  endfunction

  // The two RSW bits are random, since the walk must ignore them.
  function automatic logic [31:0] leaf(logic [21:0] ppn, logic [7:0] flags);
    return {ppn, 2'($urandom), flags};
  endfunction

  function automatic logic [31:0] pointer(logic [21:0] table_ppn);
    return {table_ppn, 2'($urandom), F_V};
  endfunction

  // Valid leaf with random permissions, X-only and RW included
  function automatic logic [31:0] random_leaf();
    logic [7:0] flags;
    flags = F_V | F_A | ($urandom_range(1) ? F_D : 8'h00) | ($urandom_range(1) ? F_U : 8'h00);
    case ($urandom_range(3))
      0: flags |= F_R;
      1: flags |= F_R | F_W;
      2: flags |= F_X;
      default: flags |= F_R | F_W | F_X;
    endcase
    return leaf(22'($urandom), flags);
  endfunction

  function automatic logic [31:0] random_mega();
    logic [31:0] pte;
    pte = random_leaf();
    pte[19:10] = '0;
    return pte;
  endfunction

  function automatic logic [33:0] address1(logic [7:0] asid, logic [19:0] vpn);
    return level1_address(root_of(asid), vpn);
  endfunction

  function automatic bit is_pointer(logic [31:0] pte);
    return pte[PTE_V] && !pte[PTE_R] && !pte[PTE_W] && !pte[PTE_X];
  endfunction

  // Level-0 table of a region, made on first use
  function automatic logic [21:0] table_in(logic [21:0] root, logic [19:0] vpn);
    logic [31:0] pte;
    logic [21:0] table_ppn;
    pte = model.current(level1_address(root, vpn)).value;
    if (is_pointer(pte))
      return pte[31:10];
    table_ppn = new_table();
    model.write(level1_address(root, vpn), pointer(table_ppn), 2'd0, cycle);
    return table_ppn;
  endfunction

  function automatic logic [21:0] table_of(logic [7:0] asid, logic [19:0] vpn);
    return table_in(root_of(asid), vpn);
  endfunction

  function automatic logic [33:0] address0(logic [7:0] asid, logic [19:0] vpn);
    return level0_address(table_of(asid, vpn), vpn);
  endfunction

  function automatic void map_page_in(logic [21:0] root, logic [19:0] vpn, logic [31:0] pte);
    model.write(level0_address(table_in(root, vpn), vpn), pte, 2'd0, cycle);
  endfunction

  function automatic void map_page(logic [7:0] asid, logic [19:0] vpn, logic [31:0] pte);
    map_page_in(root_of(asid), vpn, pte);
  endfunction

  function automatic void map_mega(logic [7:0] asid, logic [19:0] vpn, logic [31:0] pte);
    model.write(address1(asid, vpn), pte, 2'd0, cycle);
  endfunction

  function automatic void set_resp(logic [33:0] address, logic [1:0] resp);
    model.write(address, model.current(address).value, resp, cycle);
  endfunction

  function automatic response_t expected(logic [31:0] pte, int level, logic [19:0] vpn, int tag);
    outcome_t outcome;
    outcome = judge_pte(pte, 2'd0, level, vpn, 4'(tag));
    return outcome.response;
  endfunction

  // MISS PORTS
  request_t  offer_queue [4][$];
  bit        offer_taken [4] = '{default: 0};
  bit        tag_busy [4][16] = '{default: '{default: 0}};
  bit        answered [4][16] = '{default: '{default: 0}};
  response_t answer_of [4][16] = '{default: '{default: 0}};
  longint    accepted_at [4][16] = '{default: '{default: 0}};
  longint    answered_at [4][16] = '{default: '{default: 0}};
  longint    offered_at [4] = '{default: 0};
  longint    longest_wait [4] = '{default: 0};
  int        ready_percent [4] = '{100, 100, 100, 100};
  bit        ready_hold [4] = '{default: 0};
  longint    accepts = '0;
  longint    answers = '0;
  longint    accepts_of [4] = '{default: 0};
  longint    last_progress = '0;

  function automatic int free_tag(int port);
    int first;
    first = $urandom_range(15);
    for (int k = 0; k < 16; k++)
      if (!tag_busy[port][(first + k) % 16])
        return (first + k) % 16;
    return -1;
  endfunction

  // Bit 28 of a request stays clear unless a run sets it on purpose.
  bit spare_set = '0;

  function automatic request_t make_request(int port, int tag, logic [1:0] kind, logic [19:0] vpn, logic [7:0] asid,
                                            logic [21:0] root);
    request_t request;
    request.reserved = 7'($urandom);
    request.kind = kind;
    request.tag = 4'(tag);
    request.spare = spare_set;
    request.asid = kind == BY_ALL ? 8'($urandom) : asid;
    request.vpn = (kind == BY_ASID || kind == BY_ALL) ? 20'($urandom) : vpn;
    request.root = kind == TRANSLATE ? root : 22'($urandom);
    return request;
  endfunction

  task automatic send_in(int port, logic [1:0] kind, logic [19:0] vpn, logic [7:0] asid, logic [21:0] root,
                         output int tag);
    tag = free_tag(port);
    while (tag < 0) begin
      @(negedge clk);
      tag = free_tag(port);
    end
    tag_busy[port][tag] = 1'b1;
    answered[port][tag] = 1'b0;
    offer_queue[port].push_back(make_request(port, tag, kind, vpn, asid, root));
  endtask

  task automatic send(int port, logic [1:0] kind, logic [19:0] vpn, logic [7:0] asid, output int tag);
    send_in(port, kind, vpn, asid, root_of(asid), tag);
  endtask

  task automatic translate(int port, logic [19:0] vpn, logic [7:0] asid, output int tag);
    send(port, TRANSLATE, vpn, asid, tag);
  endtask

  task automatic wait_answer(int port, int tag);
    while (!answered[port][tag])
      @(negedge clk);
  endtask

  task automatic wait_accepted(int port, int tag);
    while (!model.busy(port, tag) && !answered[port][tag])
      @(negedge clk);
  endtask

  // Translation, waited for
  task automatic lookup(int port, logic [19:0] vpn, logic [7:0] asid, output response_t response);
    int tag;
    translate(port, vpn, asid, tag);
    wait_answer(port, tag);
    response = answer_of[port][tag];
  endtask

  task automatic lookup_in(int port, logic [19:0] vpn, logic [7:0] asid, logic [21:0] root,
                           output response_t response);
    int tag;
    send_in(port, TRANSLATE, vpn, asid, root, tag);
    wait_answer(port, tag);
    response = answer_of[port][tag];
  endtask

  task automatic invalidate(int port, logic [1:0] kind, logic [19:0] vpn, logic [7:0] asid);
    int tag;
    send(port, kind, vpn, asid, tag);
    wait_answer(port, tag);
  endtask

  // A lost or late answer fails here with its request named, well before the watchdog.
  task automatic wait_answer_within(int port, int tag, int limit, string what);
    for (int k = 0; k < limit && !answered[port][tag]; k++)
      @(negedge clk);
    if (!answered[port][tag])
      fail($sformatf("%s: port %0d tag %0d not answered within %0d cycles", what, port, tag, limit));
  endtask

  function automatic bit port_idle(int port);
    bit empty;
    empty = !req_valid[port] && offer_queue[port].size() == 0;
    for (int t = 0; t < 16; t++)
      empty &= !model.busy(port, t);
    return empty;
  endfunction

  function automatic bit idle();
    bit empty;
    empty = req_valid == 4'd0 && model.outstanding() == 0;
    for (int p = 0; p < 4; p++)
      empty &= offer_queue[p].size() == 0;
    return empty;
  endfunction

  task automatic wait_idle();
    do
      @(negedge clk);
    while (!idle());
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic expect_response(string what, response_t got, response_t want);
    if (got != want)
      fail($sformatf("%s: got %s, expected %s", what, describe(got), describe(want)));
  endtask

  // AXI SLAVE
  typedef struct {
    logic [33:0] address;
    logic [31:0] data;
    logic [1:0]  resp;
    int          delay;
  } axi_read_t;

  bit          axi_busy = '0;
  bit          axi_r_done = '0;
  axi_read_t   axi_read = '{default: 0};
  bit          ar_waiting = '0;
  logic [33:0] ar_waiting_address = '0;
  int          axi_latency_min = 1;
  int          axi_latency_max = 4;
  int          arready_percent = 100;
  int          leftover_delay_min = 0;
  int          leftover_delay_max = 8;
  bit          axi_leftover = '0;     // read outstanding at a core reset, not yet answered
  int          slow_address [logic [33:0]];
  int          read_count [logic [33:0]];
  longint      reads_total = '0;

  function automatic int reads_of(logic [33:0] address);
    return read_count.exists(address) ? read_count[address] : 0;
  endfunction

  task automatic wait_read(logic [33:0] address, int count);
    while (reads_of(address) < count)
      @(negedge clk);
  endtask

  // SAMPLED OUTPUTS
  logic         s_rst_n = '0;
  logic [3:0]   s_req_ready = '0;
  logic [3:0]   s_resp_valid = '0;
  logic [39:0]  s_resp_data [4] = '{default: 0};
  logic         s_arvalid = '0;
  logic [33:0]  s_araddr = '0;
  logic         s_rready = '0;
  logic         s_irq = '0;
  logic [143:0] s_refill_out = '0;
  logic [143:0] refill_history [3] = '{default: 0};

  task automatic sample_core();
    s_rst_n = rst_n;
    s_req_ready = req_ready;
    s_resp_valid = resp_valid;
    for (int p = 0; p < 4; p++)
      s_resp_data[p] = resp_data[p];
    s_arvalid = m_axi_arvalid;
    s_araddr = m_axi_araddr;
    s_rready = m_axi_rready;
    s_irq = irq;
    s_refill_out = refill_out;
  endtask

  // CORE RESET STATE
  int     edges_in_reset = '0;
  int     edges_since_release = '0;
  bit     core_up = '0;
  real    core_up_ns = 0.0;
  real    core_fall_ns = -1.0;
  bit     assert_core_reset = '0;
  bit     pulse_core_reset = '0;      // low for a quarter period, between two edges
  bit     reset_pulsed = '0;
  bit     release_core_reset = '0;
  longint released_at = '0;
  int     release_port = -1;
  int     release_tag = '0;
  logic [19:0] release_vpn = '0;
  logic [7:0]  release_asid = '0;
  register_model before_reset = new();

  // EDGE CHECKS
  task automatic axi_edge();
    bit r_handshake;
    bit ar_handshake;
    version_t version;

    r_handshake = m_axi_rvalid && s_rready;
    ar_handshake = s_arvalid && m_axi_arready && s_rst_n;

    if (axi_busy && s_arvalid && !r_handshake)
      fail($sformatf("second read %09h requested while %09h is outstanding", s_araddr, axi_read.address));
    if (ar_waiting && s_rst_n && (!s_arvalid || s_araddr != ar_waiting_address))
      fail($sformatf("m_axi_arvalid or address changed before m_axi_arready (was %09h)", ar_waiting_address));

    axi_r_done = r_handshake;
    if (trace && r_handshake)
      $display("%0d R  %08h resp %0d", cycle, m_axi_rdata, m_axi_rresp);
    if (trace && ar_handshake)
      $display("%0d AR %09h", cycle, s_araddr);
    if (r_handshake) begin
      axi_busy = 1'b0;
      axi_leftover = 1'b0;
      model.read_done();
    end

    if (ar_handshake) begin
      if (s_araddr[1:0] != 2'b00)
        fail($sformatf("unaligned m_axi_araddr %09h", s_araddr));
      version = model.current(s_araddr);
      axi_read.address = s_araddr;
      axi_read.data = version.value;
      axi_read.resp = version.resp;
      axi_read.delay = $urandom_range(axi_latency_max, axi_latency_min) - 1;
      if (slow_address.exists(s_araddr))
        axi_read.delay += slow_address[s_araddr];
      axi_busy = 1'b1;
      read_count[s_araddr] = reads_of(s_araddr) + 1;
      reads_total++;
      model.read_issued();
    end

    ar_waiting = s_arvalid && !m_axi_arready && s_rst_n;
    ar_waiting_address = s_araddr;
  endtask

  task automatic port_edge();
    string    reason;
    request_t request;
    int       tag;

    if (s_rst_n && $countones(s_req_ready) > 1)
      fail($sformatf("req_ready %b is not one-hot", s_req_ready));

    for (int p = 0; p < 4; p++) begin
      if (req_valid[p] && s_req_ready[p] && s_rst_n) begin
        request = req_data[p];
        if (trace)
          $display("%0d port %0d accept %016h", cycle, p, request);
        reason = model.accept(p, request, cycle);
        if (reason != "")
          fail(reason);
        accepted_at[p][request.tag] = cycle;
        if (cycle - offered_at[p] > longest_wait[p])
          longest_wait[p] = cycle - offered_at[p];
        offer_taken[p] = 1'b1;
        accepts++;
        accepts_of[p]++;
        last_progress = cycle;
      end

      if (s_resp_valid[p] && resp_ready[p] && s_rst_n) begin
        tag = s_resp_data[p][35:32];
        if (trace)
          $display("%0d port %0d answer %s", cycle, p, describe(s_resp_data[p]));
        reason = model.answer(p, s_resp_data[p], cycle);
        if (reason != "")
          fail(reason);
        answer_of[p][tag] = s_resp_data[p];
        answered_at[p][tag] = cycle;
        answered[p][tag] = 1'b1;
        tag_busy[p][tag] = 1'b0;
        answers++;
        last_progress = cycle;
      end
    end
  endtask

  task automatic core_edge();
    bit quiet;

    cycle++;
    if (cycle < 3)
      return;

    if (!s_rst_n || reset_pulsed) begin
      reset_pulsed = 1'b0;
      edges_in_reset++;
      edges_since_release = 0;
      core_up = 1'b0;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
    end

    quiet = !s_rst_n || edges_since_release <= INIT_EDGES;
    if (quiet && (s_req_ready != 4'd0 || s_resp_valid != 4'd0 || s_arvalid))
      fail($sformatf("port active %0d edges after rst_n release (req_ready %b resp_valid %b arvalid %b)",
                     edges_since_release, s_req_ready, s_resp_valid, s_arvalid));

    // m_axi_rready falls with the reset pin, one edge late at most, and rises
    // with the internal release: two edges after the pin, plus its own register.
    if (edges_in_reset > 1 && s_rready !== 1'b0)
      fail($sformatf("m_axi_rready high %0d edges into a core reset", edges_in_reset));
    if (edges_since_release > RREADY_RELEASE_EDGES && s_rready !== 1'b1)
      fail($sformatf("m_axi_rready low %0d edges after rst_n release", edges_since_release));

    if (s_rst_n && s_req_ready != 4'd0 && !core_up) begin
      core_up = 1'b1;
      core_up_ns = $realtime;
    end

    axi_edge();
    port_edge();

    // Refill bus: a value present at edge k is seen after edge k+1.
    refill_history[2] = refill_history[1];
    refill_history[1] = refill_history[0];
    refill_history[0] = refill_in;
    if (cycle > 5 && s_refill_out !== refill_history[2])
      fail($sformatf("refill_out %036h, expected %036h", s_refill_out, refill_history[2]));

    if (s_irq !== 1'b0)
      fail($sformatf("irq high with IRQ_ENABLE %b: a copy disagreed with the majority", model.registers.irq_enable));

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (!idle() && cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no request accepted or answered for %0d cycles, %0d outstanding",
                     STALL_LIMIT, model.outstanding()));
    if (idle())
      last_progress = cycle;
  endtask

  // DRIVE
  // Offers not yet taken are withdrawn at a core reset, as the cores would.
  function automatic void withdraw(int port);
    request_t request;
    if (req_valid[port] && !offer_taken[port]) begin
      request = req_data[port];
      tag_busy[port][request.tag] = 1'b0;
      req_valid[port] = 1'b0;
    end
    foreach (offer_queue[port][k])
      tag_busy[port][offer_queue[port][k].tag] = 1'b0;
    offer_queue[port].delete();
  endfunction

  task automatic core_drive();
    if (pulse_core_reset) begin
      pulse_core_reset = 1'b0;
      assert_core_reset = 1'b1;
      reset_pulsed = 1'b1;
      released_at = cycle + 1;
      fork
        #(period_ns / 4.0) rst_n = 1'b1;
      join_none
    end

    if (assert_core_reset) begin
      assert_core_reset = 1'b0;
      rst_n = 1'b0;
      core_fall_ns = $realtime;
      core_up = 1'b0;
      before_reset.scrub_interval = model.registers.scrub_interval;
      before_reset.irq_enable = model.registers.irq_enable;
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 16; t++)
          if (model.busy(p, t))
            tag_busy[p][t] = 1'b0;
        withdraw(p);
      end
      model.core_reset(cycle);
    end

    for (int p = 0; p < 4; p++) begin
      if (!req_valid[p] || offer_taken[p]) begin
        offer_taken[p] = 1'b0;
        req_valid[p] = 1'b0;
        if (offer_queue[p].size() > 0) begin
          req_data[p] = offer_queue[p].pop_front();
          req_valid[p] = 1'b1;
          offered_at[p] = cycle + 1;
        end
      end
      resp_ready[p] = !ready_hold[p] && $urandom_range(99) < ready_percent[p];
    end

    // A request is offered in the very cycle that rst_n rises.
    if (release_core_reset) begin
      release_core_reset = 1'b0;
      rst_n = 1'b1;
      released_at = cycle + 1;
      if (release_port >= 0) begin
        if (req_valid[release_port])
          fail("release request collides with an offered one");
        release_tag = free_tag(release_port);
        tag_busy[release_port][release_tag] = 1'b1;
        answered[release_port][release_tag] = 1'b0;
        req_data[release_port] = make_request(release_port, release_tag, TRANSLATE, release_vpn, release_asid,
                                              root_of(release_asid));
        req_valid[release_port] = 1'b1;
        offered_at[release_port] = cycle + 1;
      end
    end

    // No beat is offered while rst_n is low, since m_axi_rready is low then. A read left over
    // from the reset gets a fresh delay, counted from the release.
    if (!rst_n) begin
      m_axi_rvalid = 1'b0;
      if (axi_busy && !axi_leftover) begin
        axi_leftover = 1'b1;
        axi_read.delay = $urandom_range(leftover_delay_max, leftover_delay_min);
      end
    end else if (axi_busy && !(m_axi_rvalid && !axi_r_done)) begin
      if (axi_read.delay > 0) begin
        axi_read.delay--;
        m_axi_rvalid = 1'b0;
      end else begin
        m_axi_rvalid = 1'b1;
        m_axi_rdata = axi_read.resp[1] ? $urandom : axi_read.data;
        m_axi_rresp = axi_read.resp[1] ? axi_read.resp : 2'($urandom_range(9) == 0);
      end
    end else if (!axi_busy) begin
      m_axi_rvalid = 1'b0;
    end
    m_axi_arready = $urandom_range(99) < arready_percent;

    refill_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endtask

  initial begin
    #0;
    refill_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    forever begin
      @(posedge clk);
      core_edge();
      #(period_ns / 4.0);
      core_drive();
      #(period_ns / 2.0);
      sample_core();
    end
  end

  // APB MASTER
  localparam int EXPECT_MODEL = 0;     // as the register model says
  localparam int EXPECT_ERROR = 1;     // pslverr, no effect
  localparam int EXPECT_CORE = 2;      // decided by the core reset timing

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          rule;
  } apb_op_t;

  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  apb_op_t     apb_queue [$];
  apb_op_t     apb_op = '{default: 0};
  apb_state_t  apb_state = APB_IDLE;
  bit          apb_hands_off = '0;   // pins driven by a run's own task
  int          apb_access_cycles = '0;
  real         apb_start_ns = 0.0;
  int          apb_done = '0;
  logic [31:0] apb_last_data = '0;
  logic        apb_last_error = '0;
  bit          assert_apb_reset = '0;
  bit          release_apb_reset = '0;
  bit          apb_release_op_valid = '0;
  apb_op_t     apb_release_op = '{default: 0};
  logic        s_presetn = '0;
  logic        s_pready = '0;
  logic        s_pslverr = '0;
  logic [31:0] s_prdata = '0;
  longint      apb_edges = '0;
  int          apb_outcomes [3] = '{default: 0};

  function automatic int core_expectation();
    real margin;
    margin = 6.0 * apb_period_ns;
    if (core_fall_ns < 0.0 || $realtime < core_fall_ns)
      return EXPECT_MODEL;
    if (apb_start_ns >= core_fall_ns + margin && (!core_up || apb_start_ns + margin <= core_up_ns))
      return EXPECT_ERROR;
    if (core_up && apb_start_ns >= core_up_ns + margin)
      return EXPECT_MODEL;
    return -1;
  endfunction

  function automatic string error_report(logic [11:0] offset, logic [31:0] data);
    if (offset == IRQ_STATUS)
      return $sformatf("IRQ_STATUS reads %08h: copies %b disagreed with the majority", data, data[2:0]);
    return $sformatf("ERR_COUNT%0d reads %0d: copy %0d disagreed with the majority", (offset - ERR_COUNT0) / 4,
                     data, (offset - ERR_COUNT0) / 4);
  endfunction

  task automatic apb_complete();
    int          expectation;
    logic [11:0] offset;

    apb_done++;
    apb_last_data = s_prdata;
    apb_last_error = s_pslverr;
    offset = {apb_op.address[11:2], 2'b00};
    expectation = apb_op.rule == EXPECT_CORE ? core_expectation() : apb_op.rule;
    apb_outcomes[expectation < 0 ? 2 : expectation]++;
    if (trace)
      $display("%0d APB %0s %03h %08h in %0d pclk cycles, pslverr %0d", cycle, apb_op.write ? "write" : "read",
               apb_op.address, apb_op.write ? apb_op.data : s_prdata, apb_access_cycles, s_pslverr);
    if (apb_access_cycles > APB_ACCESS_LIMIT)
      fail($sformatf("APB transfer took %0d pclk cycles", apb_access_cycles));

    case (expectation)
      EXPECT_ERROR: begin
        if (!s_pslverr)
          fail($sformatf("APB %s %03h while the core is down ended without pslverr",
                         apb_op.write ? "write" : "read", apb_op.address));
        if (apb_access_cycles > APB_ERROR_LIMIT)
          fail($sformatf("APB error answer took %0d pclk cycles", apb_access_cycles));
      end

      EXPECT_MODEL: begin
        if (!model.registers.mapped(offset)) begin
          if (!s_pslverr)
            fail($sformatf("APB access to unmapped %03h without pslverr", apb_op.address));
          if (!apb_op.write && s_prdata != 32'd0)
            fail($sformatf("APB read of unmapped %03h returned %08h", apb_op.address, s_prdata));
        end else if (s_pslverr) begin
          fail($sformatf("APB %s %03h ended with pslverr", apb_op.write ? "write" : "read", apb_op.address));
        end else if (apb_op.write) begin
          model.registers.write(apb_op.address, apb_op.data);
        end else if (offset inside {ERR_COUNT0, ERR_COUNT1, ERR_COUNT2, IRQ_STATUS} && s_prdata != 32'd0) begin
          fail(error_report(offset, s_prdata));
        end else if (!model.registers.check_read(apb_op.address, s_prdata)) begin
          fail($sformatf("APB read %03h returned %08h, expected %08h", apb_op.address, s_prdata,
                         model.registers.read(offset)));
        end
      end

      // The transfer overlapped a core reset edge: either outcome.
      default: begin
        if (!s_pslverr && model.registers.mapped(offset)) begin
          if (apb_op.write)
            model.registers.write_maybe(apb_op.address, apb_op.data);
          else if (!model.registers.check_read(apb_op.address, s_prdata)
                   && s_prdata != before_reset.read(offset))
            fail($sformatf("APB read %03h across a core reset returned %08h", apb_op.address, s_prdata));
        end
      end
    endcase
  endtask

  task automatic apb_edge();
    apb_edges++;
    if (apb_edges < 3)
      return;
    if (!s_presetn) begin
      if (s_pready || s_pslverr || s_prdata != 32'd0)
        fail("APB outputs active while presetn is low");
      return;
    end

    if (apb_state == APB_ACCESS) begin
      apb_access_cycles++;
      if (s_pready) begin
        apb_complete();
        apb_state = APB_IDLE;
      end
    end else if (apb_state == APB_SETUP) begin
      apb_state = APB_ACCESS;
    end
  endtask

  task automatic apb_start(apb_op_t op);
    apb_op = op;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = op.write;
    apb_paddr = op.address;
    apb_pwdata = op.data;
    apb_state = APB_SETUP;
    apb_access_cycles = 0;
    apb_start_ns = $realtime;
  endtask

  task automatic apb_drive();
    if (apb_hands_off)
      return;

    if (assert_apb_reset) begin
      assert_apb_reset = 1'b0;
      presetn = 1'b0;
      if (apb_state != APB_IDLE && apb_op.write)
        model.registers.write_maybe(apb_op.address, apb_op.data);
      apb_state = APB_IDLE;
    end

    if (release_apb_reset) begin
      release_apb_reset = 1'b0;
      presetn = 1'b1;
      if (apb_release_op_valid) begin
        apb_release_op_valid = 1'b0;
        apb_start(apb_release_op);
        return;
      end
    end

    case (apb_state)
      APB_IDLE:
        if (presetn && apb_queue.size() > 0) begin
          apb_start(apb_queue.pop_front());
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwdata = $urandom;
          apb_paddr = 12'($urandom);
        end
      APB_ACCESS:
        apb_penable = 1'b1;
      default: ;
    endcase
  endtask

  initial begin
    forever begin
      @(posedge pclk);
      apb_edge();
      #(apb_period_ns / 4.0);
      apb_drive();
      #(apb_period_ns / 2.0);
      s_presetn = presetn;
      s_pready = apb_pready;
      s_pslverr = apb_pslverr;
      s_prdata = apb_prdata;
    end
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, int rule);
    int count;
    count = apb_done + apb_queue.size() + (apb_state != APB_IDLE) + 1;
    apb_queue.push_back('{write, address, data, rule});
    while (apb_done < count)
      @(negedge pclk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_transfer(1'b1, address, data, EXPECT_MODEL);
  endtask

  task automatic apb_read(logic [11:0] address);
    apb_transfer(1'b0, address, 32'd0, EXPECT_MODEL);
  endtask

  // Random register traffic, checked against the model or the reset timing
  bit apb_traffic_on = '0;

  task automatic apb_traffic(int rule, bit writes);
    logic [11:0] address;
    while (apb_traffic_on) begin
      if (apb_queue.size() == 0) begin
        address = $urandom_range(7) == 0 ? 12'($urandom) : 12'($urandom_range(6) * 4);
        if (writes && $urandom_range(3) == 0)
          apb_queue.push_back('{1'b1, address, $urandom_range(1) ? $urandom : $urandom_range(200), rule});
        else
          apb_queue.push_back('{1'b0, address, 32'd0, rule});
      end
      @(negedge pclk);
    end
    while (apb_queue.size() > 0 || apb_state != APB_IDLE)
      @(negedge pclk);
  endtask

  // RESET SEQUENCES
  task automatic core_reset_pulse(int low_cycles, int port, logic [19:0] vpn, logic [7:0] asid);
    @(negedge clk);
    assert_core_reset = 1'b1;
    wait_cycles(low_cycles);
    release_port = port;
    release_vpn = vpn;
    release_asid = asid;
    release_core_reset = 1'b1;
    @(negedge clk);
  endtask

  task automatic wait_core_up();
    while (!core_up)
      @(negedge clk);
  endtask

  // No copy is ever upset here, so every count stays zero and irq stays low with every source enabled.
  task automatic enable_interrupts();
    apb_write(IRQ_ENABLE, 32'd7);
    apb_read(IRQ_ENABLE);
  endtask

  task automatic check_errors();
    apb_read(ERR_COUNT0);
    apb_read(ERR_COUNT1);
    apb_read(ERR_COUNT2);
    apb_read(IRQ_STATUS);
  endtask

  // Bring up, then one translation on a scratch page, which must walk
  task automatic start_up();
    response_t response;
    map_page(8'hff, 20'hfffff, leaf(22'h3fffff, F_RWX));
    wait_cycles(8);
    release_apb_reset = 1'b1;
    wait_cycles(3);
    release_core_reset = 1'b1;
    @(negedge clk);
    lookup(0, 20'hfffff, 8'hff, response);
    if (reads_total != 2)
      fail($sformatf("first request after power-up made %0d reads, expected a two-level walk", reads_total));
    enable_interrupts();
    wait_idle();
  endtask

  task automatic finish_run();
    wait_idle();
    wait_cycles(20);
    if (model.outstanding() != 0)
      fail($sformatf("%0d requests never answered", model.outstanding()));
    if (model.accepted_count != model.answered_count + model.dropped_count)
      fail("accepted requests do not add up to answered and dropped ones");
    while (apb_queue.size() > 0 || apb_state != APB_IDLE)
      @(negedge pclk);
    check_errors();
    $display("FIGURE cycles %0d", cycle);
    $display("accepted %0d answered %0d dropped %0d reads %0d apb %0d (%0d checked, %0d errors due, %0d either way)",
             accepts, answers, model.dropped_count, reads_total, apb_done, apb_outcomes[EXPECT_MODEL],
             apb_outcomes[EXPECT_ERROR], apb_outcomes[2]);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // TRAFFIC
  typedef struct {
    logic [7:0]  asid;
    logic [19:0] vpn;
  } page_t;

  page_t pages [$];
  bit    traffic_on [4] = '{default: 0};
  int    traffic_depth = 2;
  int    traffic_gap = 0;            // idle cycles between requests, at most
  int    inval_percent = 0;
  bit    own_pages = '0;             // port p picks only pages p, p + 4, p + 8 and so on

  // Invalidations are 80% by VA, 15% by ASID and 5% of all.
  task automatic traffic(int port);
    int    tag;
    page_t page;
    int    pick;
    while (traffic_on[port]) begin
      if (offer_queue[port].size() < traffic_depth && free_tag(port) >= 0) begin
        if (own_pages)
          page = pages[4 * $urandom_range(pages.size() / 4 - 1) + port];
        else
          page = pages[$urandom_range(pages.size() - 1)];
        pick = $urandom_range(1999);
        if (pick < inval_percent * 16)
          send(port, BY_VA, page.vpn, page.asid, tag);
        else if (pick < inval_percent * 19)
          send(port, BY_ASID, page.vpn, page.asid, tag);
        else if (pick < inval_percent * 20)
          send(port, BY_ALL, page.vpn, page.asid, tag);
        else
          translate(port, page.vpn, page.asid, tag);
      end
      wait_cycles(1 + (traffic_gap > 0 ? $urandom_range(traffic_gap) : 0));
    end
  endtask

  task automatic start_traffic();
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      traffic_on[port] = 1'b1;
      fork
        traffic(port);
      join_none
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 1'b0;
    wait_cycles(4);
  endtask

  // Pages in consecutive sets of one ASID, one table per region
  task automatic add_pages(logic [7:0] asid, logic [19:0] first, int count, bit prefill);
    for (int k = 0; k < count; k++) begin
      map_page(asid, first + 20'(k), random_leaf());
      pages.push_back('{asid, first + 20'(k)});
    end
    if (prefill) begin
      for (int k = 0; k < count; k++) begin
        int tag;
        translate(k % 4, first + 20'(k), asid, tag);
      end
      wait_idle();
    end
  endtask

  // RUN 1: WORKLOAD
  task automatic run_workload();
    longint window = 2500;
    longint accepts_start;
    longint reads_start;
    longint port_start [4];
    longint rate;

    // Each port reads the pages it filled itself, since a port never hits another port's entries.
    start_up();
    add_pages(8'd1, 20'h10000, 64, 1'b1);
    axi_latency_min = 2;
    axi_latency_max = 2;
    traffic_depth = 3;
    own_pages = 1'b1;
    start_traffic();
    wait_cycles(100);

    accepts_start = accepts;
    reads_start = reads_total;
    for (int p = 0; p < 4; p++)
      port_start[p] = accepts_of[p];
    wait_cycles(window);
    rate = (accepts - accepts_start) * 1000 / window;
    $display("FIGURE lookups_per_kcycle %0d", rate);

    if (reads_total != reads_start)
      fail($sformatf("%0d AXI reads while every translation was resident", reads_total - reads_start));
    if (rate < 990)
      fail($sformatf("%0d lookups per 1000 cycles, below the specification's 990", rate));
    for (int p = 0; p < 4; p++)
      if ((accepts_of[p] - port_start[p]) * 5 < accepts - accepts_start)
        fail($sformatf("port %0d got %0d of %0d grants", p, accepts_of[p] - port_start[p], accepts - accepts_start));

    stop_traffic();
    finish_run();
  endtask

  // Held response buffers, filled and then drained while another answer arrives.
  // Port p uses the four resident pages from first + 4p.
  task automatic hold_and_drain(logic [19:0] first, logic [7:0] asid);
    int          tags [6];
    longint      accepts_start;
    response_t   response;
    logic [19:0] base;

    for (int p = 0; p < 4; p++) begin
      base = first + 20'(4 * p);
      ready_hold[p] = 1'b1;
      accepts_start = accepts_of[p];
      for (int k = 0; k < 6; k++)
        translate(p, base + 20'(k % 4), asid, tags[k]);
      lookup((p + 1) % 4, first + 20'(4 * ((p + 1) % 4)), asid, response);
      wait_cycles(40);
      if (accepts_of[p] - accepts_start != RESPONSE_BUFFER)
        fail($sformatf("held port %0d took %0d requests, expected %0d", p, accepts_of[p] - accepts_start,
                       RESPONSE_BUFFER));
      ready_hold[p] = 1'b0;
      for (int k = 0; k < 6; k++)
        wait_answer(p, tags[k]);

      for (int held = 1; held < RESPONSE_BUFFER; held++)
        for (int offset = 0; offset < 7; offset++) begin
          ready_hold[p] = 1'b1;
          for (int k = 0; k < held; k++)
            translate(p, base + 20'(k), asid, tags[k]);
          for (int k = 0; k < held; k++)
            wait_accepted(p, tags[k]);
          wait_cycles(6);
          translate(p, base + 20'(held), asid, tags[held]);
          wait_accepted(p, tags[held]);
          wait_cycles(offset);
          ready_hold[p] = 1'b0;
          for (int k = 0; k <= held; k++)
            wait_answer(p, tags[k]);
        end
    end
  endtask

  // RUN 2: LATENCY
  task automatic run_latency();
    response_t response;
    longint    took [8];
    longint    worst;
    longint    reads_start;
    int        port;
    int        tag;

    start_up();
    for (int k = 0; k < 4; k++) begin
      map_page(8'd2, 20'h20040 + 20'(k), random_leaf());
      map_page(8'd2, 20'h21040 + 20'(k), random_leaf());
      lookup(k, 20'h20040 + 20'(k), 8'd2, response);
      lookup(k, 20'h21040 + 20'(k), 8'd2, response);
    end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++) begin
        map_page(8'd2, 20'h20060 + 20'(4 * p + k), random_leaf());
        lookup(p, 20'h20060 + 20'(4 * p + k), 8'd2, response);
      end
    wait_cycles(60);

    // One hit at a time on each port and way, quiet in between
    worst = 0;
    reads_start = reads_total;
    for (int k = 0; k < 8; k++) begin
      port = k % 4;
      longest_wait[port] = 0;
      translate(port, (k < 4 ? 20'h20040 : 20'h21040) + 20'(k % 4), 8'd2, tag);
      wait_answer(port, tag);
      took[k] = answered_at[port][tag] - accepted_at[port][tag];
      if (took[k] > worst)
        worst = took[k];
      if (longest_wait[port] > 3)
        fail($sformatf("quiet port %0d waited %0d cycles for req_ready", port, longest_wait[port]));
      wait_cycles(40);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    if (reads_total != reads_start)
      fail("a resident translation walked");
    foreach (took[k])
      if (took[k] != 4)
        fail($sformatf("quiet hit %0d took %0d cycles, not 4", k, took[k]));

    hold_and_drain(20'h20060, 8'd2);
    if (reads_total != reads_start)
      fail("a resident translation walked");
    finish_run();
  endtask

  // RUN 3: CORE RESET
  task automatic run_core_reset();
    int held_tag;
    int walking_tag;
    int held [2 * RESPONSE_BUFFER];

    start_up();
    apb_write(SCRUB_INTERVAL, 32'd300);
    add_pages(8'd3, 20'h30000, 24, 1'b1);
    add_pages(8'd3, 20'h30400, 24, 1'b0);
    axi_latency_min = 3;
    axi_latency_max = 12;
    arready_percent = 60;
    inval_percent = 3;
    traffic_gap = 2;
    start_traffic();
    apb_traffic_on = 1'b1;
    fork
      apb_traffic(EXPECT_CORE, 1'b0);
    join_none
    wait_cycles(400);

    // Full response buffers on two held ports
    traffic_on[0] = 1'b0;
    traffic_on[2] = 1'b0;
    while (!port_idle(0) || !port_idle(2))
      @(negedge clk);
    ready_hold[0] = 1'b1;
    ready_hold[2] = 1'b1;
    for (int k = 0; k < RESPONSE_BUFFER; k++) begin
      translate(0, 20'h30000 + 20'(k), 8'd3, held[k]);
      translate(2, 20'h30010 + 20'(k), 8'd3, held[k + RESPONSE_BUFFER]);
    end
    foreach (held[k])
      while (!model.busy(k < RESPONSE_BUFFER ? 0 : 2, held[k]))
        @(negedge clk);
    wait_cycles(8);

    // The reset clears the counts, so they are read first.
    check_errors();

    // A read outstanding, answered close to the end of the drain window
    map_page(8'd3, 20'h30c00, random_leaf());
    slow_address[address0(8'd3, 20'h30c00)] = 30;
    translate(1, 20'h30c00, 8'd3, walking_tag);
    wait_read(address0(8'd3, 20'h30c00), 1);
    wait_cycles(2);
    leftover_delay_min = LEFTOVER_LIMIT - 40;
    leftover_delay_max = LEFTOVER_LIMIT - 2;

    // Core reset, with a request held through it and one offered as it ends
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 1'b0;
    assert_core_reset = 1'b1;
    wait_cycles(10);
    if (!axi_leftover)
      fail("no read outstanding at the core reset");
    ready_hold[0] = 1'b0;
    ready_hold[2] = 1'b0;
    apb_transfer(1'b1, SCRUB_INTERVAL, 32'd2000, EXPECT_CORE);
    translate(3, 20'h30402, 8'd3, held_tag);
    wait_cycles(4);
    release_port = 1;
    release_vpn = 20'h30005;
    release_asid = 8'd3;
    release_core_reset = 1'b1;
    wait_cycles(2);

    // Writes during initialization must fail and leave no trace.
    wait_cycles(100);
    apb_transfer(1'b1, IRQ_ENABLE, 32'd7, EXPECT_CORE);
    apb_transfer(1'b1, SCRUB_INTERVAL, 32'd100, EXPECT_CORE);
    wait_core_up();
    wait_answer(release_port, release_tag);
    if (accepted_at[release_port][release_tag] - released_at > INIT_LIMIT)
      fail($sformatf("ports came back %0d cycles after rst_n", accepted_at[release_port][release_tag] - released_at));
    wait_answer(3, held_tag);
    wait_cycles(30);
    apb_traffic_on = 1'b0;
    while (apb_queue.size() > 0 || apb_state != APB_IDLE)
      @(negedge pclk);
    apb_read(SCRUB_INTERVAL);
    if (apb_last_data != 32'd1024)
      fail($sformatf("SCRUB_INTERVAL reads %0d after a core reset", apb_last_data));
    apb_read(IRQ_ENABLE);
    if (apb_last_data != 32'd0)
      fail($sformatf("IRQ_ENABLE reads %0d after a core reset", apb_last_data));
    enable_interrupts();

    start_traffic();
    wait_cycles(500);
    stop_traffic();

    // Short reset, its leftover read answered as rst_n rises
    map_page(8'd3, 20'h30c01, random_leaf());
    slow_address[address0(8'd3, 20'h30c01)] = 20;
    translate(1, 20'h30c01, 8'd3, walking_tag);
    wait_read(address0(8'd3, 20'h30c01), 1);
    leftover_delay_min = 0;
    leftover_delay_max = 0;
    if (!axi_busy)
      fail("no read outstanding at the second core reset");
    core_reset_pulse(4, 2, 20'h30006, 8'd3);
    wait_answer(2, release_tag);
    enable_interrupts();
    finish_run();
  endtask

  // APB RESET DURING A WRITE
  // presetn falls at a swept time across a register write, and the master then clears its outputs one
  // pin at a time, pwrite a few ns after psel. Every register must then read as before, except the
  // written one, which may instead hold exactly the written value.
  task automatic clear_apb_pins();
    real clear_at [47];
    real now_ns;

    clear_at[0] = $urandom_range(300) / 100.0;
    clear_at[1] = $urandom_range(300) / 100.0;
    clear_at[2] = $urandom_range(600, 300) / 100.0;
    for (int k = 3; k < 47; k++)
      clear_at[k] = $urandom_range(1000) / 100.0;
    for (int step = 0; step <= 40; step++) begin
      now_ns = step * 0.25;
      if (clear_at[0] <= now_ns)
        apb_psel = 1'b0;
      if (clear_at[1] <= now_ns)
        apb_penable = 1'b0;
      if (clear_at[2] <= now_ns)
        apb_pwrite = 1'b0;
      for (int k = 0; k < 12; k++)
        if (clear_at[3 + k] <= now_ns)
          apb_paddr[k] = 1'b0;
      for (int k = 0; k < 32; k++)
        if (clear_at[15 + k] <= now_ns)
          apb_pwdata[k] = 1'b0;
      #0.25;
    end
  endtask

  int interrupted_writes = '0;
  int interrupted_taken = '0;

  task automatic apb_reset_write(logic [11:0] address, logic [31:0] data, real offset_ns, bit junk);
    real         hold_ns;
    bit          cut;
    logic [31:0] old_value;

    while (apb_queue.size() > 0 || apb_state != APB_IDLE)
      @(negedge pclk);
    old_value = model.registers.read(address);
    apb_queue.push_back('{1'b1, address, data, EXPECT_MODEL});
    wait (apb_state == APB_SETUP);
    #(offset_ns);

    apb_hands_off = 1'b1;
    presetn = 1'b0;
    if (trace)
      $display("%0d presetn %0.1f ns into write %03h %08h, transfer %0s", cycle, offset_ns, address, data,
               apb_state == APB_IDLE ? "ended" : "cut");
    cut = apb_state != APB_IDLE;
    if (cut)
      model.registers.write_maybe(address, data);
    apb_state = APB_IDLE;
    clear_apb_pins();

    // Address and data may also wander while the reset is held.
    hold_ns = $urandom_range(150, 40);
    while (hold_ns > 0.0) begin
      #(3.7);
      hold_ns -= 3.7;
      if (junk) begin
        apb_paddr = 12'($urandom);
        apb_pwdata = $urandom;
      end
    end
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    apb_hands_off = 1'b0;

    for (int offset = 0; offset <= 'h14; offset += 4)
      apb_read(12'(offset));
    interrupted_writes += cut;
    interrupted_taken += cut && model.registers.read(address) != old_value;
  endtask

  task automatic apb_reset_sweep();
    localparam int STEPS = 35;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  enable;

    for (int attempt = 0; attempt < 2 * STEPS; attempt++) begin
      if (attempt % 2 == 0) begin
        enable = model.registers.irq_enable == 3'd5 ? 3'd2 : 3'd5;
        address = IRQ_ENABLE | 12'($urandom_range(3));
        data = {16'($urandom), 1'b1, 12'($urandom), enable};
      end else begin
        address = SCRUB_INTERVAL | 12'($urandom_range(3));
        data = {16'($urandom), 1'b1, 15'($urandom)};
        if (data[15:0] == model.registers.scrub_interval)
          data[0] = ~data[0];
      end
      apb_reset_write(address, data, 0.5 + 5.0 * (attempt / 2), attempt % 4 >= 2);
    end
    $display("%0d writes cut by presetn, %0d of them took effect", interrupted_writes, interrupted_taken);
  endtask

  // RUN 4: APB RESET
  // presetn during a write, a read and idle under translation traffic, then the sweep across a write
  task automatic run_apb_reset();
    longint progress_before;

    start_up();
    apb_write(SCRUB_INTERVAL, 32'd500);
    apb_write(IRQ_ENABLE, 32'd3);
    add_pages(8'd4, 20'h40000, 32, 1'b1);
    add_pages(8'd4, 20'h40800, 8, 1'b0);
    axi_latency_min = 1;
    axi_latency_max = 8;
    traffic_gap = 1;
    start_traffic();

    for (int round = 0; round < 3; round++) begin
      // Reset in the access phase of a write, of a read, then idle
      if (round < 2) begin
        apb_queue.push_back('{round == 0, round == 0 ? IRQ_ENABLE : SCRUB_INTERVAL, 32'($urandom_range(7)), EXPECT_MODEL});
        while (apb_state != APB_ACCESS)
          @(negedge pclk);
        wait_cycles($urandom_range(2));
      end
      @(posedge pclk);
      progress_before = accepts + answers;
      assert_apb_reset = 1'b1;
      repeat (8) @(posedge pclk);
      apb_release_op = '{1'b0, round == 1 ? SCRUB_INTERVAL : IRQ_ENABLE, 32'd0, EXPECT_MODEL};
      apb_release_op_valid = 1'b1;
      release_apb_reset = 1'b1;
      @(negedge pclk);
      if (accepts + answers == progress_before)
        fail("translations stopped while presetn was low");
      while (apb_state != APB_IDLE)
        @(negedge pclk);
      apb_read(round == 1 ? IRQ_ENABLE : SCRUB_INTERVAL);
      apb_write(IRQ_ENABLE, 32'(round + 4));
      apb_read(IRQ_ENABLE);
      enable_interrupts();
      wait_cycles(200);
    end

    // Random writes may clear a count, so the counts are read first.
    check_errors();
    apb_traffic_on = 1'b1;
    fork
      apb_traffic(EXPECT_MODEL, 1'b1);
    join_none
    wait_cycles(600);
    apb_traffic_on = 1'b0;
    enable_interrupts();
    stop_traffic();
    wait_idle();

    apb_reset_sweep();
    finish_run();
  endtask

  // RUN 5: EVICTION AROUND A FILL
  task automatic run_eviction();
    start_up();

    // Four pages per set, two of them hot, so that most fills evict an entry the other ports are reading
    for (int set = 0; set < 3; set++)
      for (int k = 0; k < 4; k++) begin
        logic [19:0] vpn;
        vpn = {4'(k), 8'(k * 3), 8'(set * 37 + 5)};
        map_page(8'd5, vpn, random_leaf());
        repeat (k < 2 ? 3 : 1)
          pages.push_back('{8'd5, vpn});
      end
    axi_latency_min = 1;
    axi_latency_max = 6;
    arready_percent = 70;
    traffic_depth = 2;
    start_traffic();
    wait_cycles(2000);
    stop_traffic();
    finish_run();
  endtask

  // FULL PENDING-MISS QUEUE
  // One walk and three more misses on its page fill the queue. A fifth request to the page and a miss
  // to another page arrive at a swept time while the walk's level-0 read is answered late.
  task automatic queue_full();
    logic [7:0]  asid = 8'd22;
    logic [19:0] vpn;
    logic [19:0] elsewhere;
    logic [31:0] pte;
    logic [31:0] pte_elsewhere;
    logic [31:0] new_pte;
    logic [33:0] slow;
    int          ports [6] = '{0, 0, 1, 2, 3, 3};
    int          delays [8] = '{0, 3, 8, 20, 35, 44, 50, 58};
    int          tags [6];
    response_t   response;

    axi_latency_min = 1;
    axi_latency_max = 3;
    for (int round = 0; round < 8; round++) begin
      vpn = {10'(round + 200), 10'($urandom)};
      elsewhere = {10'(round + 300), 10'($urandom)};
      pte = random_leaf();
      pte_elsewhere = random_leaf();
      map_page(asid, vpn, pte);
      map_page(asid, elsewhere, pte_elsewhere);
      slow = address0(asid, vpn);
      slow_address[slow] = 50;

      for (int j = 0; j < 4; j++)
        translate(ports[j], vpn, asid, tags[j]);
      wait_read(slow, 1);
      wait_cycles(delays[round]);
      translate(ports[4], vpn, asid, tags[4]);
      translate(ports[5], elsewhere, asid, tags[5]);

      for (int j = 0; j < 6; j++) begin
        wait_answer_within(ports[j], tags[j], 1500, $sformatf("round %0d, request %0d", round, j));
        expect_response($sformatf("round %0d, request %0d on port %0d", round, j, ports[j]),
                        answer_of[ports[j]][tags[j]],
                        j == 5 ? expected(pte_elsewhere, 0, elsewhere, tags[j]) : expected(pte, 0, vpn, tags[j]));
      end
      slow_address.delete(slow);

      // A second answer to any of them would find no request waiting.
      wait_cycles(40);

      // One translation on every port, and only the new one after a change and an invalidation by VA
      for (int k = 0; k < 2; k++)
        for (int p = 0; p < 4; p++) begin
          lookup(p, vpn, asid, response);
          expect_response($sformatf("round %0d, port %0d after the queue drained", round, p), response,
                          expected(pte, 0, vpn, response.tag));
        end
      new_pte = random_leaf();
      map_page(asid, vpn, new_pte);
      invalidate(round % 4, BY_VA, vpn, asid);
      for (int k = 0; k < 3; k++)
        for (int p = 0; p < 4; p++) begin
          lookup(p, vpn, asid, response);
          expect_response($sformatf("round %0d, port %0d after invalidation by VA", round, p), response,
                          expected(new_pte, 0, vpn, response.tag));
        end
    end
  endtask

  // ONE ASID IN SEVERAL ADDRESS SPACES
  // Core 0 runs P and core 1 runs Q, both as ASID 0, which hart-local ASIDs allow. Core 2 also runs R
  // as ASID 7, and cores 2 and 3 both run S as ASID 4.
  task automatic shared_asid();
    logic [21:0] root_p = 22'h100;
    logic [21:0] root_q = 22'h200;
    logic [21:0] root_r = 22'h300;
    logic [21:0] root_s = 22'h340;
    logic [31:0] pte_p;
    logic [31:0] pte_q;
    logic [31:0] pte_r;
    logic [31:0] pte_s;
    logic [33:0] slow [2];
    int          tags [4];
    int          reads_start;
    longint      total_start;
    response_t   response;

    axi_latency_min = 1;
    axi_latency_max = 4;

    // Private pages: core 0 caches P's page first.
    pte_p = random_leaf();
    pte_q = random_leaf();
    map_page_in(root_p, 20'h00400, pte_p);
    map_page_in(root_q, 20'h00400, pte_q);
    for (int k = 0; k < 2; k++) begin
      lookup_in(0, 20'h00400, 8'd0, root_p, response);
      expect_response("P's page on core 0", response, expected(pte_p, 0, 20'h00400, response.tag));
      lookup_in(1, 20'h00400, 8'd0, root_q, response);
      expect_response("Q's page on core 1, ASID 0 as on core 0", response, expected(pte_q, 0, 20'h00400, response.tag));
    end

    // Global pages: every space maps the page as global, each to its own frame.
    pte_p = random_leaf() | F_G;
    pte_q = random_leaf() | F_G;
    pte_r = random_leaf() | F_G;
    map_page_in(root_p, 20'h00410, pte_p);
    map_page_in(root_q, 20'h00410, pte_q);
    map_page_in(root_r, 20'h00410, pte_r);
    lookup_in(0, 20'h00410, 8'd0, root_p, response);
    expect_response("P's global page on core 0", response, expected(pte_p, 0, 20'h00410, response.tag));
    for (int k = 0; k < 2; k++) begin
      lookup_in(1, 20'h00410, 8'd0, root_q, response);
      expect_response("Q's global page on core 1", response, expected(pte_q, 0, 20'h00410, response.tag));
      lookup_in(2, 20'h00410, 8'd7, root_r, response);
      expect_response("R's global page on core 2", response, expected(pte_r, 0, 20'h00410, response.tag));
    end

    // Walk cache: core 0 caches P's pointer for VPN[19:10] 2, then core 1 misses in that region.
    pte_p = random_leaf();
    pte_q = random_leaf();
    map_page_in(root_p, 20'h00801, random_leaf());
    map_page_in(root_p, 20'h00802, pte_p);
    map_page_in(root_q, 20'h00802, pte_q);
    lookup_in(0, 20'h00801, 8'd0, root_p, response);
    reads_start = reads_of(level1_address(root_q, 20'h00802));
    lookup_in(1, 20'h00802, 8'd0, root_q, response);
    expect_response("Q's page on core 1 in a region whose P pointer core 0 cached", response,
                    expected(pte_q, 0, 20'h00802, response.tag));
    if (reads_of(level1_address(root_q, 20'h00802)) != reads_start + 1)
      fail("core 1 missed in region 2 without reading Q's level-1 entry");
    lookup_in(0, 20'h00802, 8'd0, root_p, response);
    expect_response("P's page on core 0 after core 1 walked Q", response, expected(pte_p, 0, 20'h00802, response.tag));

    // Two cores miss on one page at once, in different spaces
    pte_p = random_leaf();
    pte_q = random_leaf();
    map_page_in(root_p, 20'h00c05, pte_p);
    map_page_in(root_q, 20'h00c05, pte_q);
    slow[0] = level0_address(table_in(root_p, 20'h00c05), 20'h00c05);
    slow[1] = level0_address(table_in(root_q, 20'h00c05), 20'h00c05);
    slow_address[slow[0]] = 20;
    slow_address[slow[1]] = 20;
    send_in(0, TRANSLATE, 20'h00c05, 8'd0, root_p, tags[0]);
    send_in(1, TRANSLATE, 20'h00c05, 8'd0, root_q, tags[1]);
    wait_answer(0, tags[0]);
    wait_answer(1, tags[1]);
    expect_response("P's page missed by core 0 with core 1", answer_of[0][tags[0]],
                    expected(pte_p, 0, 20'h00c05, tags[0]));
    expect_response("Q's page missed by core 1 with core 0", answer_of[1][tags[1]],
                    expected(pte_q, 0, 20'h00c05, tags[1]));

    // and in one space, where each core walks for itself
    pte_s = random_leaf();
    map_page_in(root_s, 20'h00c06, pte_s);
    slow[0] = level0_address(table_in(root_s, 20'h00c06), 20'h00c06);
    slow_address[slow[0]] = 20;
    send_in(2, TRANSLATE, 20'h00c06, 8'd4, root_s, tags[2]);
    send_in(3, TRANSLATE, 20'h00c06, 8'd4, root_s, tags[3]);
    for (int p = 2; p < 4; p++) begin
      wait_answer(p, tags[p]);
      expect_response($sformatf("S's page on core %0d", p), answer_of[p][tags[p]],
                      expected(pte_s, 0, 20'h00c06, tags[p]));
    end
    if (reads_of(level1_address(root_s, 20'h00c06)) != 2 || reads_of(slow[0]) != 2)
      fail($sformatf("page missed by two cores in one space took %0d and %0d reads, expected one walk for each core",
                     reads_of(level1_address(root_s, 20'h00c06)), reads_of(slow[0])));

    // Bit 28 is ignored, on fills, hits and invalidations.
    pte_p = random_leaf();
    pte_q = random_leaf();
    map_page_in(root_p, 20'h01420, pte_p);
    map_page_in(root_p, 20'h01421, pte_q);
    lookup_in(0, 20'h01420, 8'd0, root_p, response);
    total_start = reads_total;
    spare_set = 1'b1;
    lookup_in(0, 20'h01420, 8'd0, root_p, response);
    spare_set = 1'b0;
    expect_response("request with bit 28 set", response, expected(pte_p, 0, 20'h01420, response.tag));
    if (reads_total != total_start)
      fail("request with bit 28 set missed an entry filled with it clear");
    spare_set = 1'b1;
    lookup_in(0, 20'h01421, 8'd0, root_p, response);
    spare_set = 1'b0;
    total_start = reads_total;
    lookup_in(0, 20'h01421, 8'd0, root_p, response);
    expect_response("request with bit 28 clear", response, expected(pte_q, 0, 20'h01421, response.tag));
    if (reads_total != total_start)
      fail("request with bit 28 clear missed an entry filled with it set");

    pte_p = random_leaf();
    pte_q = random_leaf();
    map_page_in(root_p, 20'h01420, pte_p);
    map_page_in(root_p, 20'h01421, pte_q);
    wait_cycles(4);
    spare_set = 1'b1;
    invalidate(3, BY_ASID, 20'd0, 8'd0);
    spare_set = 1'b0;
    lookup_in(0, 20'h01420, 8'd0, root_p, response);
    expect_response("entry after invalidation by ASID with bit 28 set", response,
                    expected(pte_p, 0, 20'h01420, response.tag));
    lookup_in(0, 20'h01421, 8'd0, root_p, response);
    expect_response("entry after invalidation by ASID with bit 28 set", response,
                    expected(pte_q, 0, 20'h01421, response.tag));

    pte_p = random_leaf();
    map_page_in(root_p, 20'h01420, pte_p);
    wait_cycles(4);
    spare_set = 1'b1;
    invalidate(2, BY_VA, 20'h01420, 8'd0);
    spare_set = 1'b0;
    lookup_in(0, 20'h01420, 8'd0, root_p, response);
    expect_response("entry after invalidation by VA with bit 28 set", response,
                    expected(pte_p, 0, 20'h01420, response.tag));
  endtask

  // RUN 6: SHARED MISSES
  // Every port walks a missing page for itself, and a second request from one port waits for its walk.
  // The run goes on to a full pending-miss queue and to one ASID in several address spaces.
  task automatic run_shared_miss();
    logic [19:0] vpn;
    logic [31:0] pte;
    logic [33:0] slow;
    int          tags [5];
    int          order [5];
    int          ports;

    start_up();
    axi_latency_min = 1;
    axi_latency_max = 8;

    // Four requests in consecutive cycles, or one port twice
    for (int k = 0; k < 8; k++) begin
      vpn = {10'(k + 16), 10'($urandom)};
      pte = random_leaf();
      map_page(8'd6, vpn, pte);
      order = '{0, 1, 2, 3, 0};
      if (k >= 6) begin
        order[0] = k - 6;
        order[1] = k - 6;
      end
      for (int j = 0; j < 4; j++)
        translate(order[j], vpn, 8'd6, tags[j]);
      for (int j = 0; j < 4; j++) begin
        wait_answer(order[j], tags[j]);
        expect_response($sformatf("shared miss %0d port %0d", k, order[j]), answer_of[order[j]][tags[j]],
                        expected(pte, 0, vpn, tags[j]));
      end
      ports = k >= 6 ? 3 : 4;
      if (reads_of(address1(8'd6, vpn)) != ports || reads_of(address0(8'd6, vpn)) != ports)
        fail($sformatf("page %05h missed by %0d ports took %0d and %0d reads, expected one walk for each port",
                       vpn, ports, reads_of(address1(8'd6, vpn)), reads_of(address0(8'd6, vpn))));
    end

    // Misses accepted at every cycle around the first one's fill. The walking port asks again first.
    order = '{0, 0, 1, 2, 3};
    axi_latency_max = 1;
    for (int offset = 0; offset < 16; offset++) begin
      vpn = {10'(offset + 40), 10'($urandom)};
      pte = random_leaf();
      map_page(8'd6, vpn, pte);
      slow = address0(8'd6, vpn);
      slow_address[slow] = 8;
      translate(0, vpn, 8'd6, tags[0]);
      wait_read(slow, 1);
      wait_cycles(offset);
      for (int j = 1; j < 5; j++) begin
        translate(order[j], vpn, 8'd6, tags[j]);
        @(negedge clk);
      end
      for (int j = 0; j < 5; j++) begin
        wait_answer(order[j], tags[j]);
        expect_response($sformatf("miss racing a fill, offset %0d port %0d", offset, order[j]),
                        answer_of[order[j]][tags[j]], expected(pte, 0, vpn, tags[j]));
      end
      if (reads_of(slow) != 4)
        fail($sformatf("page missed by four ports around a fill at offset %0d took %0d level-0 reads, expected 4",
                       offset, reads_of(slow)));
    end
    wait_idle();

    queue_full();
    wait_idle();
    shared_asid();
    finish_run();
  endtask

  // RUN 7: FAULTS
  task automatic run_faults();
    logic [19:0] vpn;
    logic [33:0] address;
    int          tags [4];
    response_t   fault;

    start_up();
    axi_latency_min = 6;
    axi_latency_max = 10;
    arready_percent = 50;

    // Unmapped leaf asked for twice by one port, then an unmapped region
    vpn = 20'h70123;
    address = address0(8'd7, vpn);
    translate(0, vpn, 8'd7, tags[0]);
    translate(0, vpn, 8'd7, tags[1]);
    for (int j = 0; j < 2; j++) begin
      wait_answer(0, tags[j]);
      fault = '0;
      fault.page_fault = 1'b1;
      fault.tag = 4'(tags[j]);
      expect_response("shared unmapped page", answer_of[0][tags[j]], fault);
    end
    if (reads_of(address) != 1)
      fail($sformatf("shared unmapped page read %0d times, expected one walk", reads_of(address)));

    vpn = 20'h7f3c1;
    translate(2, vpn, 8'd7, tags[2]);
    translate(2, vpn, 8'd7, tags[3]);
    wait_idle();
    if (reads_of(address1(8'd7, vpn)) != 1)
      fail("shared unmapped region walked twice");

    // Faults are not cached.
    translate(0, 20'h70123, 8'd7, tags[1]);
    wait_idle();
    if (reads_of(address) != 2)
      fail("page fault was cached");

    // Each page-fault rule
    map_page(8'd7, 20'h70200, leaf(22'h1234, F_V | F_W | F_A));
    map_page(8'd7, 20'h70201, leaf(22'h1235, F_V | F_R));
    map_page(8'd7, 20'h70202, pointer(22'h1236));
    map_mega(8'd7, 20'h71000, leaf(22'h1237, F_RWX));
    map_mega(8'd7, 20'h71400, leaf(22'h1238, F_V | F_W | F_A));
    map_mega(8'd7, 20'h71800, leaf(22'h1400, F_V | F_R | F_X));
    map_page(8'd7, 20'h70203, leaf(22'h1239, F_V | F_X | F_A));
    for (int k = 0; k < 4; k++)
      translate(k, 20'h70200 + 20'(k), 8'd7, tags[k]);
    wait_idle();
    translate(0, 20'h71000, 8'd7, tags[0]);
    translate(1, 20'h71400, 8'd7, tags[1]);
    translate(2, 20'h71800, 8'd7, tags[2]);
    wait_idle();
    for (int k = 0; k < 3; k++)
      if (!answer_of[k][tags[k]].page_fault)
        fail($sformatf("faulting megapage %0d not answered with a page fault", k));

    // AXI errors: SLVERR at level 0 for two requests of one port, DECERR at level 1 for two ports
    vpn = 20'h72345;
    map_page(8'd7, vpn, random_leaf());
    address = address0(8'd7, vpn);
    set_resp(address, 2'd2);
    slow_address[address] = 10;
    for (int j = 0; j < 2; j++)
      translate(0, vpn, 8'd7, tags[j]);
    for (int j = 0; j < 2; j++) begin
      wait_answer(0, tags[j]);
      fault = '0;
      fault.access_fault = 1'b1;
      fault.tag = 4'(tags[j]);
      expect_response("SLVERR walk", answer_of[0][tags[j]], fault);
    end
    if (reads_of(address) != 1)
      fail("SLVERR page walked more than once");

    vpn = 20'h74345;
    map_page(8'd7, vpn, random_leaf());
    set_resp(address1(8'd7, vpn), 2'd3);
    slow_address[address1(8'd7, vpn)] = 10;
    translate(1, vpn, 8'd7, tags[1]);
    translate(3, vpn, 8'd7, tags[3]);
    wait_idle();
    if (!answer_of[1][tags[1]].access_fault || !answer_of[3][tags[3]].access_fault)
      fail("DECERR walk not answered with an access fault");

    // Once the memory answers, the same pages translate.
    set_resp(address, 2'd0);
    set_resp(address1(8'd7, vpn), 2'd0);
    translate(0, 20'h72345, 8'd7, tags[0]);
    translate(1, vpn, 8'd7, tags[1]);
    wait_idle();
    if (answer_of[0][tags[0]].access_fault || answer_of[1][tags[1]].access_fault)
      fail("access fault was cached");
    finish_run();
  endtask

  // WALK CACHE AFTER AN INVALIDATION
  // The level-1 entry of a region is moved to a new table and the old table is reused for data that
  // looks like valid leaves. Requests accepted after the invalidation's response must walk the new table.
  task automatic walk_cache_inval();
    string       kind_names [4] = '{"translate", "by VA", "by ASID", "all"};
    logic [7:0]  asid = 8'd3;
    logic [9:0]  region;
    logic [19:0] vpn [2];
    logic [21:0] old_table;
    logic [21:0] moved_table;
    logic [31:0] old_pte [2];
    logic [31:0] new_pte [2];
    logic [1:0]  kind;
    logic [33:0] slow;
    string       what;
    int          port;
    int          old_reads [2];
    int          walk_tag;
    int          inval_tag;
    response_t   response;

    axi_latency_min = 1;
    axi_latency_max = 4;

    // Rounds 0 to 2 move a pointer cached by two ports. Rounds 3 to 5 move it while a walk that has
    // read it waits for its level-0 entry.
    for (int round = 0; round < 6; round++) begin
      kind = round % 3 == 0 ? BY_ASID : round % 3 == 1 ? BY_ALL : BY_VA;
      region = round < 3 ? 10'd5 : 10'd6;
      what = $sformatf("round %0d, invalidation %s", round, kind_names[kind]);
      vpn[0] = {region, 10'($urandom_range(511))};
      vpn[1] = {region, 10'($urandom_range(1023, 512))};
      for (int k = 0; k < 2; k++) begin
        old_pte[k] = random_leaf();
        new_pte[k] = random_leaf();
        map_page(asid, vpn[k], old_pte[k]);
      end
      old_table = table_of(asid, vpn[0]);
      port = 2 + round % 2;

      if (round < 3) begin
        for (int p = 0; p < 2; p++) begin
          lookup(p, vpn[0], asid, response);
          expect_response($sformatf("%s: first walk on port %0d", what, p), response,
                          expected(old_pte[0], 0, vpn[0], response.tag));
        end
      end else begin
        slow = level0_address(old_table, vpn[0]);
        slow_address[slow] = 40;
        translate(0, vpn[0], asid, walk_tag);
        wait_read(slow, reads_of(slow) + 1);
      end

      // Move the region to a new table, then invalidate.
      moved_table = new_table();
      for (int k = 0; k < 2; k++)
        model.write(level0_address(moved_table, vpn[k]), new_pte[k], 2'd0, cycle);
      model.write(address1(asid, vpn[0]), pointer(moved_table), 2'd0, cycle);
      send(port, kind, vpn[0], asid, inval_tag);
      wait_answer(port, inval_tag);

      if (round >= 3) begin
        if (!answered[0][walk_tag])
          fail($sformatf("%s: invalidation answered before the walk it overtook", what));
        if (accepted_at[port][inval_tag] >= answered_at[0][walk_tag])
          fail($sformatf("%s: the invalidation was not accepted during the walk", what));
        expect_response($sformatf("%s: requester of the overtaken walk", what), answer_of[0][walk_tag],
                        expected(old_pte[0], 0, vpn[0], walk_tag));
        slow_address.delete(slow);
      end

      // The old table is reused. Its words look like leaves, global in the by-ASID rounds, which keep
      // global TLB entries but not walk-cache entries.
      for (int k = 0; k < 2; k++) begin
        model.write(level0_address(old_table, vpn[k]), random_leaf() | (kind == BY_ASID ? F_G : 8'h00), 2'd0,
                    cycle);
        old_reads[k] = reads_of(level0_address(old_table, vpn[k]));
      end

      // The page never cached first, then the one cached before the move
      for (int k = 1; k >= 0; k--)
        for (int p = 0; p < 2; p++) begin
          lookup(p, vpn[k], asid, response);
          expect_response($sformatf("%s: page %05h on port %0d", what, vpn[k], p), response,
                          expected(new_pte[k], 0, vpn[k], response.tag));
        end
      for (int k = 0; k < 2; k++)
        if (reads_of(level0_address(old_table, vpn[k])) != old_reads[k])
          fail($sformatf("%s: a walk after the invalidation read the old table for page %05h", what, vpn[k]));
      wait_idle();
    end
  endtask

  // RUN 8: INVALIDATION DURING A WALK AND OF THE WALK CACHE
  task automatic run_inval_walk();
    logic [19:0] vpn;
    logic [31:0] old_pte;
    logic [31:0] new_pte;
    logic [33:0] slow;
    logic [21:0] table_ppn;
    int          tags [4];
    logic [1:0]  kind;
    bit          at_level1;
    response_t   response;

    start_up();
    axi_latency_min = 1;
    axi_latency_max = 3;

    for (int round = 0; round < 6; round++) begin
      kind = 2'(round % 3 + 1);
      at_level1 = round >= 3;
      vpn = {10'(round + 100), 10'($urandom)};
      old_pte = random_leaf();
      new_pte = random_leaf();
      map_page(8'd8, vpn, old_pte);
      slow = at_level1 ? address1(8'd8, vpn) : address0(8'd8, vpn);
      slow_address[slow] = 40;

      translate(0, vpn, 8'd8, tags[0]);
      wait_read(slow, 1);

      // The walk has read the old entry; the new one goes in behind it.
      if (at_level1) begin
        table_ppn = new_table();
        model.write(address1(8'd8, vpn), pointer(table_ppn), 2'd0, cycle);
        model.write(level0_address(table_ppn, vpn), new_pte, 2'd0, cycle);
      end else begin
        map_page(8'd8, vpn, new_pte);
      end
      translate(1, vpn, 8'd8, tags[1]);
      while (!model.busy(1, tags[1]))
        @(negedge clk);
      send(2, kind, vpn, 8'd8, tags[2]);
      while (!model.busy(2, tags[2]))
        @(negedge clk);
      translate(3, vpn, 8'd8, tags[3]);

      for (int j = 0; j < 4; j++)
        wait_answer(j, tags[j]);
      expect_response($sformatf("round %0d: requester of the overtaken walk", round), answer_of[0][tags[0]],
                      expected(old_pte, 0, vpn, tags[0]));
      if (answered_at[2][tags[2]] < answered_at[0][tags[0]])
        fail($sformatf("round %0d: invalidation answered reads_start the walk it overtook", round));
      if (!at_level1) begin
        expect_response($sformatf("round %0d: miss behind the overtaken walk", round), answer_of[1][tags[1]],
                        expected(new_pte, 0, vpn, tags[1]));
        expect_response($sformatf("round %0d: request behind the invalidation", round), answer_of[3][tags[3]],
                        expected(new_pte, 0, vpn, tags[3]));
      end

      lookup(0, vpn, 8'd8, response);
      expect_response($sformatf("round %0d: request after the invalidation", round), response,
                      expected(new_pte, 0, vpn, response.tag));
      slow_address.delete(slow);
      wait_idle();
    end

    // Empty TLB and walk cache, as after reset
    invalidate(0, BY_ALL, 20'd0, 8'd0);
    walk_cache_inval();
    root_change_checks();
    finish_run();
  endtask

  // MEGAPAGE FILTER ACROSS SWEEPS
  // Two megapages share a VPN[19:16] region. A sweep that keeps the second one's pieces must leave the
  // region marked, so that an invalidation by VA of the second one's base, a page never cached, still
  // removes them.
  task automatic mega_filter();
    logic [7:0]  asid = 8'd20;
    logic [7:0]  other = 8'd21;
    logic [19:0] first;
    logic [19:0] second;
    logic [19:0] piece [3];
    logic [31:0] first_pte;
    logic [31:0] old_pte;
    logic [31:0] new_pte;
    string       what;
    response_t   response;

    axi_latency_min = 1;
    axi_latency_max = 4;
    for (int round = 0; round < 3; round++) begin
      first = {round == 0 ? 4'h3 : round == 1 ? 4'hb : 4'h7, 16'h0000};
      second = first + 20'h00400;
      piece[0] = first + 20'h007;
      piece[1] = second + 20'h005;
      piece[2] = second + 20'h0f3;
      first_pte = random_mega();
      old_pte = random_mega();
      new_pte = random_mega();
      map_mega(asid, first, first_pte);
      map_mega(asid, second, old_pte);

      // Pieces of both on port 0, one of the second on port 1
      lookup(0, piece[0], asid, response);
      expect_response("piece of the first megapage", response, expected(first_pte, 1, piece[0], response.tag));
      for (int k = 1; k < 3; k++) begin
        lookup(0, piece[k], asid, response);
        expect_response("piece of the second megapage", response, expected(old_pte, 1, piece[k], response.tag));
      end
      lookup(1, piece[1], asid, response);
      expect_response("piece of the second megapage", response, expected(old_pte, 1, piece[1], response.tag));

      // A sweep that keeps the second megapage's pieces
      case (round)
        0: begin
          what = "after a sweep by VA in the first megapage";
          invalidate(2, BY_VA, first + 20'h123, asid);
        end
        1: begin
          what = "after a sweep by another ASID";
          invalidate(2, BY_ASID, 20'd0, other);
        end
        default: begin
          what = "after a sweep by VA of another ASID";
          invalidate(2, BY_VA, first + 20'h123, other);
        end
      endcase

      // Remap the second megapage and invalidate its base.
      map_mega(asid, second, new_pte);
      wait_cycles(4);
      invalidate(3, BY_VA, second, asid);
      for (int k = 1; k < 3; k++) begin
        lookup(0, piece[k], asid, response);
        expect_response($sformatf("piece %05h on port 0 %s", piece[k], what), response,
                        expected(new_pte, 1, piece[k], response.tag));
      end
      lookup(1, piece[1], asid, response);
      expect_response($sformatf("piece %05h on port 1 %s", piece[1], what), response,
                      expected(new_pte, 1, piece[1], response.tag));
      lookup(0, piece[0], asid, response);
      expect_response($sformatf("first megapage %s", what), response, expected(first_pte, 1, piece[0], response.tag));
    end
  endtask

  // RUN 9: MEGAPAGE PIECES AND FILTER
  task automatic run_megapage();
    logic [19:0] piece [2];
    logic [31:0] old_pte;
    logic [31:0] new_pte;
    response_t   response;
    longint      reads_start;
    int          tag;

    start_up();
    axi_latency_min = 2;
    axi_latency_max = 5;
    piece[0] = 20'h93000;
    piece[1] = 20'h93001;
    old_pte = leaf(22'h2a5000, F_RWX);
    new_pte = leaf(22'h1b3000, F_V | F_R | F_A | F_D);
    map_mega(8'd9, piece[0], old_pte);
    map_page(8'd9, 20'h55012, random_leaf());

    for (int k = 0; k < 2; k++) begin
      lookup(k, piece[k], 8'd9, response);
      expect_response("megapage piece", response, expected(old_pte, 1, piece[k], response.tag));
    end
    lookup(2, 20'h55012, 8'd9, response);

    // Cached pieces hit on the ports that filled them.
    reads_start = reads_total;
    for (int k = 0; k < 2; k++)
      lookup(k, piece[k], 8'd9, response);
    if (reads_total != reads_start)
      fail("cached megapage piece walked again");

    // Write-protect the megapage, invalidate one piece, and both must change.
    map_mega(8'd9, piece[0], new_pte);
    wait_cycles(5);
    invalidate(1, BY_VA, piece[0], 8'd9);
    for (int k = 0; k < 2; k++) begin
      lookup(k, piece[k], 8'd9, response);
      expect_response($sformatf("piece %0d after invalidation", k), response,
                      expected(new_pte, 1, piece[k], response.tag));
    end

    // An unrelated entry survives; a by-VA invalidation outside marked regions is quick.
    reads_start = reads_total;
    lookup(2, 20'h55012, 8'd9, response);
    if (reads_total != reads_start)
      fail("invalidation by VA removed an unrelated entry");
    map_page(8'd9, 20'h55013, random_leaf());
    lookup(3, 20'h55013, 8'd9, response);
    send(0, BY_VA, 20'h55013, 8'd9, tag);
    wait_answer(0, tag);
    if (answered_at[0][tag] - accepted_at[0][tag] > 50)
      fail($sformatf("invalidation by VA of an unmarked region took %0d cycles", answered_at[0][tag] - accepted_at[0][tag]));

    // Empty TLB and filter, as after reset
    invalidate(0, BY_ALL, 20'd0, 8'd0);
    mega_filter();
    finish_run();
  endtask

  // ASID one bit away from the invalidated one, three at a time in an emptied walk cache
  task automatic asid_neighbours();
    logic [7:0]  target = 8'haa;
    logic [7:0]  asid;
    logic [19:0] region;
    response_t   response;
    longint      reads_start;
    int          walks_start;

    for (int group = 0; group < 3; group++) begin
      invalidate(0, BY_ALL, 20'd0, 8'd0);
      region = 20'hb8000 + 20'(group * 'h400);
      map_page(target, region, random_leaf());
      lookup(0, region, target, response);
      for (int k = 1; k <= 3; k++) begin
        asid = target ^ (8'd1 << ((3 * group + k - 1) % 8));
        map_page(asid, region + 20'(k), random_leaf());
        lookup(k, region + 20'(k), asid, response);
      end

      invalidate(3, BY_ASID, 20'd0, target);
      reads_start = reads_total;
      for (int k = 1; k <= 3; k++) begin
        asid = target ^ (8'd1 << ((3 * group + k - 1) % 8));
        lookup(k, region + 20'(k), asid, response);
      end
      if (reads_total != reads_start)
        fail($sformatf("invalidation by ASID %02h removed a neighbouring ASID's entry", target));
      walks_start = reads_of(address1(target, region));
      map_page(target, region + 20'd4, random_leaf());
      lookup(0, region + 20'd4, target, response);
      if (reads_of(address1(target, region)) != walks_start + 1)
        fail($sformatf("invalidation by ASID %02h kept its walk cache", target));
    end
  endtask

  // SCAN CAPTURE
  // test_mode changes only while the ports are idle and both reset pins are high.
  task automatic scan_capture();
    logic [19:0] vpn = 20'hc5010;
    logic [19:0] page;
    logic [7:0]  asid = 8'd21;
    int          tags [4];
    response_t   response;
    longint      reads_start;

    for (int k = 0; k < 4; k++)
      map_page(asid, vpn + 20'(k), random_leaf());
    wait_idle();
    test_mode = 1'b1;
    wait_cycles(4);
    lookup(0, vpn, asid, response);
    apb_write(SCRUB_INTERVAL, 32'd700);
    apb_read(SCRUB_INTERVAL);
    check_errors();

    // Core reset straight from the pin, a request offered as it ends
    reads_start = reads_total;
    core_reset_pulse(6, 2, vpn + 20'd1, asid);
    wait_answer(2, release_tag);
    if (reads_total - reads_start != 2)
      fail($sformatf("first request after rst_n in test mode made %0d reads, expected a two-level walk",
                     reads_total - reads_start));
    if (accepted_at[2][release_tag] - released_at > INIT_LIMIT)
      fail($sformatf("ports came back %0d cycles after rst_n in test mode", accepted_at[2][release_tag] - released_at));
    apb_read(SCRUB_INTERVAL);
    enable_interrupts();

    // APB reset straight from the pin, a read started as it ends
    @(posedge pclk);
    assert_apb_reset = 1'b1;
    repeat (4) @(posedge pclk);
    apb_release_op = '{1'b0, IRQ_ENABLE, 32'd0, EXPECT_MODEL};
    apb_release_op_valid = 1'b1;
    release_apb_reset = 1'b1;
    @(negedge pclk);
    while (apb_state != APB_IDLE)
      @(negedge pclk);

    // Traffic in capture
    for (int k = 0; k < 4; k++)
      translate(k, vpn + 20'(k), asid, tags[k]);
    send(1, BY_VA, vpn, asid, tags[1]);
    apb_write(SCRUB_INTERVAL, 32'd90);
    apb_read(SCRUB_INTERVAL);
    wait_idle();
    for (int k = 0; k < 4; k++)
      translate(3 - k, vpn + 20'(k), asid, tags[k]);
    wait_idle();
    check_errors();

    // Pulses on rst_n that span no clk edge, at each step of a walk shared by two ports.
    // A copy flop that misses the reset keeps its old value to the next edge, where the vote counts it.
    axi_latency_min = 2;
    axi_latency_max = 2;
    for (int offset = 0; offset < 12; offset++) begin
      page = 20'hd0000 + 20'(offset * 'h400);
      map_page(asid, page, random_leaf());
      translate(0, page, asid, tags[0]);
      translate(1, page, asid, tags[1]);
      wait_read(address1(asid, page), 1);
      wait_cycles(offset);
      pulse_core_reset = 1'b1;
      wait_cycles(2);

      reads_start = reads_total;
      lookup(2, page + 20'd1, asid, response);
      if (reads_total - reads_start != 2)
        fail($sformatf("first request after a short rst_n pulse made %0d reads, expected a two-level walk",
                       reads_total - reads_start));
      if (accepted_at[2][response.tag] - released_at > INIT_LIMIT)
        fail($sformatf("ports came back %0d cycles after a short rst_n pulse",
                       accepted_at[2][response.tag] - released_at));
      enable_interrupts();
      check_errors();
    end

    test_mode = 1'b0;
    wait_cycles(4);
    lookup(1, vpn + 20'd2, asid, response);
    apb_read(IRQ_ENABLE);
  endtask

  // RUN 10: FIRST REQUEST AFTER RESET, INVALIDATION BY ASID AND ALL
  task automatic run_first_miss();
    logic [19:0] page_a = 20'ha0010;
    logic [19:0] page_b = 20'ha0011;
    logic [19:0] page_g = 20'ha4020;
    logic [31:0] new_a;
    logic [31:0] new_b;
    logic [31:0] new_g;
    logic [21:0] shared;
    response_t   response;
    longint      reads_start;

    start_up();
    axi_latency_min = 1;
    axi_latency_max = 4;
    map_page(8'd10, page_a, random_leaf());
    map_page(8'd11, page_b, random_leaf());
    shared = table_of(8'd10, page_g);
    model.write(address1(8'd11, page_g), pointer(shared), 2'd0, cycle);
    map_page(8'd10, page_g, random_leaf() | F_G);
    lookup(0, page_a, 8'd10, response);
    lookup(1, page_b, 8'd11, response);
    lookup(2, page_g, 8'd10, response);
    lookup(3, page_g, 8'd11, response);
    wait_idle();
    check_errors();

    core_reset_pulse(10, -1, 20'd0, 8'd0);
    wait_cycles(3);
    reads_start = reads_total;
    lookup(2, page_a, 8'd10, response);
    if (reads_total - reads_start != 2)
      fail($sformatf("first request after rst_n made %0d reads, expected a two-level walk", reads_total - reads_start));
    enable_interrupts();
    lookup(1, page_b, 8'd11, response);
    lookup(0, page_g, 8'd10, response);

    // New entries without a fence; ASID 10 is invalidated first.
    new_a = random_leaf();
    new_b = random_leaf();
    new_g = random_leaf() | F_G;
    map_page(8'd10, page_a, new_a);
    map_page(8'd11, page_b, new_b);
    map_page(8'd10, page_g, new_g);
    wait_cycles(4);
    invalidate(3, BY_ASID, 20'd0, 8'd10);
    reads_start = reads_total;
    lookup(2, page_a, 8'd10, response);
    expect_response("ASID entry after invalidation by ASID", response, expected(new_a, 0, page_a, response.tag));
    if (reads_total - reads_start != 2)
      fail("invalidation by ASID kept the walk cache of its ASID");
    reads_start = reads_total;
    lookup(1, page_b, 8'd11, response);
    lookup(0, page_g, 8'd11, response);
    if (reads_total != reads_start)
      fail("invalidation by ASID removed another ASID's or a global entry");

    invalidate(0, BY_ALL, 20'd0, 8'd0);
    lookup(1, page_b, 8'd11, response);
    expect_response("entry after invalidation of all", response, expected(new_b, 0, page_b, response.tag));
    lookup(2, page_g, 8'd11, response);
    expect_response("global entry after invalidation of all", response, expected(new_g, 0, page_g, response.tag));

    // By VA from another ASID and port removes a global entry.
    new_g = random_leaf() | F_G;
    map_page(8'd10, page_g, new_g);
    invalidate(3, BY_VA, page_g, 8'd12);
    lookup(2, page_g, 8'd10, response);
    expect_response("global entry after invalidation by VA", response, expected(new_g, 0, page_g, response.tag));

    asid_neighbours();
    scan_capture();
    finish_run();
  endtask

  // RUN 11: REGISTERS
  task automatic run_registers();
    logic [11:0] unmapped [6] = '{12'h018, 12'h01c, 12'h020, 12'h100, 12'h7fc, 12'hffc};
    logic [31:0] writes [8] = '{32'hffff_0123, 32'd0, 32'd63, 32'd64, 32'd65, 32'h0000_ffff, 32'd1, 32'd1024};

    start_up();
    add_pages(8'd11, 20'hb0000, 40, 1'b0);
    axi_latency_max = 6;
    traffic_gap = 3;
    inval_percent = 1;
    start_traffic();

    for (int offset = 0; offset <= 'h14; offset += 4)
      apb_read(12'(offset));
    foreach (writes[k]) begin
      apb_write(SCRUB_INTERVAL, writes[k]);
      apb_read(SCRUB_INTERVAL);
    end
    apb_write(12'h003, 32'd200);
    apb_read(12'h001);
    apb_write(IRQ_ENABLE, 32'hffff_ffff);
    apb_read(IRQ_ENABLE);
    apb_write(IRQ_ENABLE, 32'h0000_0005);
    apb_read(12'h016);
    enable_interrupts();

    // Clearing zero counts and status sets nothing.
    for (int offset = 'h4; offset <= 'h10; offset += 4) begin
      apb_write(12'(offset), 32'hffff_ffff);
      apb_read(12'(offset));
      apb_write(12'(offset), 32'hffff_fffe);
      apb_read(12'(offset));
      apb_write(12'(offset), 32'd0);
      apb_read(12'(offset));
    end
    apb_write(IRQ_STATUS, 32'd7);
    apb_read(IRQ_STATUS);
    apb_write(IRQ_STATUS, 32'd2);
    apb_read(IRQ_STATUS);
    foreach (unmapped[k]) begin
      apb_write(unmapped[k], 32'hffff_ffff);
      apb_read(unmapped[k]);
    end
    for (int offset = 0; offset <= 'h14; offset += 4)
      apb_read(12'(offset));

    // Fastest scrubbing under traffic
    apb_write(SCRUB_INTERVAL, 32'd64);
    check_errors();
    apb_traffic_on = 1'b1;
    fork
      apb_traffic(EXPECT_MODEL, 1'b1);
    join_none
    wait_cycles(1000);
    apb_traffic_on = 1'b0;
    enable_interrupts();
    stop_traffic();
    finish_run();
  endtask

  // RUN 8, CONTINUED: ROOT CHANGE
  // Port 0 moves ASID 0x33 to a new root table and invalidates by that ASID, as Sv32 asks before a root
  // change. Translations accepted after the invalidation's response must come from the new tables, while
  // old-root requests accepted before it may see either. Every wrong answer is listed and the run goes
  // on, so that one run shows which phases of the old-root walk fail.
  localparam logic [7:0] MOVED_ASID = 8'h33;
  localparam logic [7:0] OTHER_ASID = 8'h44;
  localparam int         ROOT_WAIT = 2000;     // cycles to answer any request of this run

  int    root_checks = '0;
  int    root_wrong = '0;
  string root_first_wrong = "";

  function automatic void root_verdict(bit ok, string what);
    root_checks++;
    if (ok)
      return;
    root_wrong++;
    if (root_wrong == 1)
      root_first_wrong = what;
    $display("MISMATCH cycle %0d: %s", cycle, what);
  endfunction

  function automatic void leaf_pair(output logic [31:0] old_pte, output logic [31:0] new_pte);
    old_pte = random_leaf();
    do
      new_pte = random_leaf();
    while (new_pte[31:10] == old_pte[31:10]);
  endfunction

  function automatic string old_page_note(response_t got, logic [31:0] old_pte, logic [19:0] vpn, int tag);
    if (got == expected(old_pte, 0, vpn, tag))
      return ", the old root's page";
    return "";
  endfunction

  function automatic bit expect_new(string what, int port, int tag, logic [19:0] vpn, logic [31:0] old_pte,
                                    logic [31:0] new_pte);
    response_t got;
    response_t want;
    got = answer_of[port][tag];
    want = expected(new_pte, 0, vpn, tag);
    root_verdict(got == want, $sformatf("%s: got %s%s, expected %s", what, describe(got),
                                        old_page_note(got, old_pte, vpn, tag), describe(want)));
    return got == want;
  endfunction

  function automatic void expect_either(string what, int port, int tag, logic [19:0] vpn, logic [31:0] old_pte,
                                        logic [31:0] new_pte);
    response_t got;
    got = answer_of[port][tag];
    root_verdict(got == expected(old_pte, 0, vpn, tag) || got == expected(new_pte, 0, vpn, tag),
                 $sformatf("%s: got %s, expected %s or %s", what, describe(got),
                           describe(expected(old_pte, 0, vpn, tag)), describe(expected(new_pte, 0, vpn, tag))));
  endfunction

  // An answered tag's records are kept from reuse until the sequence has checked them.
  function automatic void keep_tag(int port, int tag, bit keep);
    tag_busy[port][tag] = keep;
  endfunction

  task automatic send_new_root(logic [19:0] page [2], logic [21:0] new_root, output int tags [2]);
    for (int k = 0; k < 2; k++)
      send_in(0, TRANSLATE, page[k], MOVED_ASID, new_root, tags[k]);
  endtask

  task automatic check_new_root(string what, logic [19:0] page [2], logic [31:0] old_pte [2],
                                logic [31:0] new_pte [2], int tags [2], output bit right);
    right = 1'b1;
    for (int k = 0; k < 2; k++) begin
      wait_answer_within(0, tags[k], ROOT_WAIT, what);
      right &= expect_new($sformatf("%s, page %05h with the new root", what, page[k]), 0, tags[k], page[k],
                          old_pte[k], new_pte[k]);
    end
  endtask

  // Tags are reused from here on, so every answer of the sequence is checked before this.
  task automatic ask_again(string what, logic [19:0] page [2], logic [21:0] new_root, logic [31:0] old_pte [2],
                           logic [31:0] new_pte [2]);
    response_t response;

    wait_idle();
    for (int k = 0; k < 2; k++) begin
      lookup_in(0, page[k], MOVED_ASID, new_root, response);
      void'(expect_new($sformatf("%s, page %05h with the new root once idle", what, page[k]), 0, response.tag,
                       page[k], old_pte[k], new_pte[k]));
    end
  endtask

  // Sequence A: port 2's walk W, port 0's old-root miss Y held behind it, and port 0's invalidation by
  // ASID the next cycle. The invalidation overtakes W, and Y walks the old root only after W ends. The
  // new-root requests Z follow the invalidation's response at swept gaps, so as to meet Y's walk at each
  // of its phases.
  string y_phases [4] = '{"before Y walks", "during Y's level-1 read", "during Y's level-0 read",
                          "after Y's answer"};
  int    y_phase_runs [4] = '{default: 0};
  int    y_phase_wrong [4] = '{default: 0};
  int    y_spacing_low = 1000;
  int    y_spacing_high = 0;

  task automatic root_change_behind_walk();
    int          z_gaps [15] = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 20, 25, 30, 40, 50, 60};
    logic [21:0] old_root;
    logic [21:0] new_root;
    logic [19:0] page [2];
    logic [19:0] walked;
    logic [31:0] old_pte [2];
    logic [31:0] new_pte [2];
    logic [31:0] walked_pte;
    logic [33:0] y_reads [2];
    string       what;
    int          rep;
    int          w_tag;
    int          y_tag;
    int          inval_tag;
    int          z_tags [2];
    int          phase;
    bit          right;

    old_root = new_table();
    for (int y_offset = 0; y_offset < 6; y_offset++)
      foreach (z_gaps[g]) begin
        rep = y_offset * $size(z_gaps) + g;
        what = $sformatf("A%0d (Y offered %0d after W, Z %0d after the response)", rep, y_offset + 1, z_gaps[g]);

        // Fresh region, both roots mapping its two pages
        new_root = new_table();
        page[0] = {10'h100 + 10'(rep), 2'b00, 8'(rep * 3)};
        page[1] = {10'h100 + 10'(rep), 2'b10, 8'(rep * 3 + 128)};
        walked = {10'h200 + 10'(rep), 2'b01, 8'(rep * 3 + 64)};
        for (int k = 0; k < 2; k++) begin
          leaf_pair(old_pte[k], new_pte[k]);
          map_page_in(old_root, page[k], old_pte[k]);
          map_page_in(new_root, page[k], new_pte[k]);
        end
        walked_pte = random_leaf();
        map_page(OTHER_ASID, walked, walked_pte);
        y_reads[0] = level1_address(old_root, page[0]);
        y_reads[1] = level0_address(table_in(old_root, page[0]), page[0]);
        wait_cycles(2);

        // W, then Y and the invalidation back to back on port 0
        translate(2, walked, OTHER_ASID, w_tag);
        wait_cycles(y_offset + 1);
        send_in(0, TRANSLATE, page[0], MOVED_ASID, old_root, y_tag);
        send(0, BY_ASID, 20'd0, MOVED_ASID, inval_tag);
        wait_answer_within(0, inval_tag, ROOT_WAIT, what);
        wait_cycles(z_gaps[g]);

        // Z and the second page of its region, Y's progress taken as Z is accepted
        keep_tag(0, y_tag, 1'b1);
        keep_tag(0, inval_tag, 1'b1);
        send_new_root(page, new_root, z_tags);
        wait_accepted(0, z_tags[0]);
        phase = answered[0][y_tag] ? 3 : reads_of(y_reads[1]) > 0 ? 2 : reads_of(y_reads[0]) > 0 ? 1 : 0;
        check_new_root(what, page, old_pte, new_pte, z_tags, right);
        y_phase_runs[phase]++;
        y_phase_wrong[phase] += !right;

        wait_answer_within(2, w_tag, ROOT_WAIT, what);
        wait_answer_within(0, y_tag, ROOT_WAIT, what);
        root_verdict(answer_of[2][w_tag] == expected(walked_pte, 0, walked, w_tag),
                     $sformatf("%s, W on port 2: got %s, expected %s", what, describe(answer_of[2][w_tag]),
                               describe(expected(walked_pte, 0, walked, w_tag))));
        expect_either($sformatf("%s, Y with the old root", what), 0, y_tag, page[0], old_pte[0], new_pte[0]);
        root_verdict(accepted_at[0][inval_tag] < answered_at[2][w_tag],
                     $sformatf("%s: the invalidation was accepted at %0d, after W's answer at %0d", what,
                               accepted_at[0][inval_tag], answered_at[2][w_tag]));
        root_verdict(answered_at[2][w_tag] <= answered_at[0][inval_tag],
                     $sformatf("%s: the invalidation was answered at %0d, before W's answer at %0d", what,
                               answered_at[0][inval_tag], answered_at[2][w_tag]));
        if (accepted_at[0][y_tag] - accepted_at[2][w_tag] < y_spacing_low)
          y_spacing_low = accepted_at[0][y_tag] - accepted_at[2][w_tag];
        if (accepted_at[0][y_tag] - accepted_at[2][w_tag] > y_spacing_high)
          y_spacing_high = accepted_at[0][y_tag] - accepted_at[2][w_tag];
        keep_tag(0, y_tag, 1'b0);
        keep_tag(0, inval_tag, 1'b0);

        ask_again(what, page, new_root, old_pte, new_pte);
        old_root = new_root;
      end
  endtask

  // Sequence B: port 0's own old-root walk O, with a waiter on its page or a held miss in its region,
  // and an invalidation by ASID from port 1 during O's level-1 or level-0 read, since it removes the
  // ASID's entries of every port. Two requests outstanding use up port 0's credits, so the invalidation
  // comes from port 0 itself only in the third variant, where O walks alone.
  string owner_variants [3] = '{"waiter", "held miss", "walk alone"};
  int    owner_runs [3] = '{default: 0};
  int    owner_wrong [3] = '{default: 0};

  task automatic root_change_own_walk();
    int          offsets [4] = '{2, 12, 24, 34};
    int          gaps [4] = '{0, 3, 20, 45};
    logic [21:0] old_root;
    logic [21:0] new_root;
    logic [19:0] page [2];
    logic [31:0] old_pte [2];
    logic [31:0] new_pte [2];
    string       what;
    int          variant;
    int          inval_port;
    int          owner_tag;
    int          behind_tag;
    int          inval_tag;
    int          z_tags [2];
    bit          right;

    old_root = new_table();
    for (int rep = 0; rep < 48; rep++) begin
      variant = rep % 3;
      inval_port = variant == 2 ? 0 : 1;
      what = $sformatf("B%0d (%s, invalidation from port %0d %0d after O's first read, Z %0d after the response)",
                       rep, owner_variants[variant], inval_port, offsets[(rep / 3) % 4], gaps[rep / 12]);

      new_root = new_table();
      page[0] = {10'h180 + 10'(rep), 2'b00, 8'(rep * 5 + 7)};
      page[1] = {10'h180 + 10'(rep), 2'b11, 8'(rep * 5 + 135)};
      for (int k = 0; k < 2; k++) begin
        leaf_pair(old_pte[k], new_pte[k]);
        map_page_in(old_root, page[k], old_pte[k]);
        map_page_in(new_root, page[k], new_pte[k]);
      end
      wait_cycles(2);

      // O and the request behind it, then the invalidation during O's walk
      send_in(0, TRANSLATE, page[0], MOVED_ASID, old_root, owner_tag);
      if (variant < 2)
        send_in(0, TRANSLATE, page[variant], MOVED_ASID, old_root, behind_tag);
      wait_read(level1_address(old_root, page[0]), 1);
      wait_cycles(offsets[(rep / 3) % 4]);
      send(inval_port, BY_ASID, 20'd0, MOVED_ASID, inval_tag);
      wait_answer_within(inval_port, inval_tag, ROOT_WAIT, what);
      wait_cycles(gaps[rep / 12]);

      keep_tag(0, owner_tag, 1'b1);
      if (variant < 2)
        keep_tag(0, behind_tag, 1'b1);
      keep_tag(inval_port, inval_tag, 1'b1);
      send_new_root(page, new_root, z_tags);
      check_new_root(what, page, old_pte, new_pte, z_tags, right);
      owner_runs[variant]++;
      owner_wrong[variant] += !right;

      wait_answer_within(0, owner_tag, ROOT_WAIT, what);
      expect_either($sformatf("%s, O with the old root", what), 0, owner_tag, page[0], old_pte[0], new_pte[0]);
      root_verdict(accepted_at[inval_port][inval_tag] < answered_at[0][owner_tag],
                   $sformatf("%s: the invalidation was accepted at %0d, after O's answer at %0d", what,
                             accepted_at[inval_port][inval_tag], answered_at[0][owner_tag]));
      root_verdict(answered_at[0][owner_tag] <= answered_at[inval_port][inval_tag],
                   $sformatf("%s: the invalidation was answered at %0d, before O's answer at %0d", what,
                             answered_at[inval_port][inval_tag], answered_at[0][owner_tag]));
      if (variant < 2) begin
        wait_answer_within(0, behind_tag, ROOT_WAIT, what);
        expect_either($sformatf("%s, %s with the old root", what, owner_variants[variant]), 0, behind_tag,
                      page[variant], old_pte[variant], new_pte[variant]);
        root_verdict(accepted_at[0][behind_tag] < accepted_at[inval_port][inval_tag],
                     $sformatf("%s: the invalidation was accepted at %0d, before the %s at %0d", what,
                               accepted_at[inval_port][inval_tag], owner_variants[variant],
                               accepted_at[0][behind_tag]));
        keep_tag(0, behind_tag, 1'b0);
      end
      keep_tag(0, owner_tag, 1'b0);
      keep_tag(inval_port, inval_tag, 1'b0);

      ask_again(what, page, new_root, old_pte, new_pte);
      old_root = new_root;
    end
  endtask

  task automatic root_change_checks();
    string phases;
    string variants;

    axi_latency_min = 20;
    axi_latency_max = 20;
    root_change_behind_walk();
    root_change_own_walk();
    wait_idle();

    phases = $sformatf("%s %0d (%0d wrong)", y_phases[0], y_phase_runs[0], y_phase_wrong[0]);
    for (int k = 1; k < 4; k++)
      phases = {phases, $sformatf(", %s %0d (%0d wrong)", y_phases[k], y_phase_runs[k], y_phase_wrong[k])};
    variants = $sformatf("%s %0d (%0d wrong)", owner_variants[0], owner_runs[0], owner_wrong[0]);
    for (int k = 1; k < 3; k++)
      variants = {variants, $sformatf(", %s %0d (%0d wrong)", owner_variants[k], owner_runs[k], owner_wrong[k])};
    $display("sequence A: Y accepted %0d to %0d cycles after W; Z accepted %s", y_spacing_low, y_spacing_high,
             phases);
    $display("sequence B: %s", variants);
    if (root_wrong > 0)
      fail($sformatf("%0d of %0d checks failed, first: %s", root_wrong, root_checks, root_first_wrong));
  endtask

  // RUN 12: RANDOM
  task automatic change_tables();
    page_t       page;
    logic [31:0] pte;
    int          tag;
    int          port;
    while (traffic_on[0]) begin
      wait_cycles($urandom_range(150, 30));
      page = pages[$urandom_range(pages.size() - 1)];
      case ($urandom_range(9))
        0: pte = 32'd0;
        1: pte = random_leaf() & ~32'(F_A);
        2: pte = leaf(22'($urandom), F_V | F_W | F_A);
        default: pte = random_leaf();
      endcase
      if (page.vpn[19:16] == 4'hc)
        map_mega(page.asid, page.vpn, pte[PTE_V] ? {pte[31:20], 10'd0, pte[9:0]} : pte);
      else if (page.vpn[15:12] == 4'hf)
        map_page(page.asid, page.vpn, pte | F_G);
      else
        map_page(page.asid, page.vpn, pte);
      if ($urandom_range(1)) begin
        port = $urandom_range(3);
        send(port, BY_VA, page.vpn, page.asid, tag);
      end
    end
  endtask

  task automatic vary_back_pressure();
    while (traffic_on[0]) begin
      wait_cycles($urandom_range(300, 100));
      for (int p = 0; p < 4; p++)
        ready_percent[p] = $urandom_range(3) == 0 ? 100 : $urandom_range(100, 30);
      ready_hold[$urandom_range(3)] = 1'b1;
      wait_cycles($urandom_range(60, 10));
      for (int p = 0; p < 4; p++)
        ready_hold[p] = 1'b0;
      axi_latency_max = $urandom_range(12, 1);
      arready_percent = $urandom_range(100, 40);
    end
  endtask

  task automatic run_random();
    logic [21:0] shared;

    start_up();
    for (int asid = 13; asid < 16; asid++) begin
      add_pages(8'(asid), {4'h1, 8'(asid), 8'h00}, 6, 1'b0);
      add_pages(8'(asid), {4'h1, 8'(asid), 8'h00} + 20'h400, 6, 1'b0);
      add_pages(8'(asid), 20'h2_0010 + 20'(asid), 3, 1'b0);
      add_pages(8'(asid), 20'h6_0000, 3, 1'b0);
      map_mega(8'(asid), {4'hc, 6'(asid), 10'h000}, random_mega());
      for (int k = 0; k < 3; k++)
        pages.push_back('{8'(asid), {4'hc, 6'(asid), 10'(k * 9'h101)}});
      pages.push_back('{8'(asid), {4'h5, 8'(asid), 8'h33}});
    end
    // Global pages in one table that every ASID's root points to
    shared = table_of(8'd13, 20'h3f000);
    for (int asid = 14; asid < 16; asid++)
      model.write(address1(8'(asid), 20'h3f000), pointer(shared), 2'd0, cycle);
    for (int k = 0; k < 4; k++) begin
      map_page(8'd13, 20'h3f000 + 20'(k), random_leaf() | F_G);
      for (int asid = 13; asid < 16; asid++)
        pages.push_back('{8'(asid), 20'h3f000 + 20'(k)});
    end
    set_resp(address0(8'd14, {4'h1, 8'd14, 8'h02}), 2'd2);

    axi_latency_max = 8;
    traffic_gap = 2;
    traffic_depth = 3;
    inval_percent = 2;
    start_traffic();
    fork
      change_tables();
      vary_back_pressure();
    join_none
    wait_cycles(6000);
    stop_traffic();
    for (int p = 0; p < 4; p++) begin
      ready_hold[p] = 1'b0;
      ready_percent[p] = 100;
    end
    finish_run();
  endtask

  // MAIN
  initial begin
    wait_cycles(1);
    case (test)
      "workload":    begin cycle_limit = 12000; run_workload();    end
      "latency":     begin cycle_limit = 8000;  run_latency();     end
      "core_reset":  begin cycle_limit = 8000;  run_core_reset();  end
      "apb_reset":   begin cycle_limit = 28000; run_apb_reset();   end
      "eviction":    begin cycle_limit = 8000;  run_eviction();    end
      "shared_miss": begin cycle_limit = 26000; run_shared_miss(); end
      "faults":      begin cycle_limit = 6000;  run_faults();      end
      "inval_walk":  begin cycle_limit = 98000; run_inval_walk();  end
      "megapage":    begin cycle_limit = 14000; run_megapage();    end
      "first_miss":  begin cycle_limit = 20000; run_first_miss();  end
      "registers":   begin cycle_limit = 10000; run_registers();   end
      "random":      begin cycle_limit = 14000; run_random();      end
      default:       fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
