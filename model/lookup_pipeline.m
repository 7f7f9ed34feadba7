const
  PORTS    : 2;
  PAGES    : 2;
  WAYS     : 2;                -- one set
  ENTRIES  : 2;                -- pending-miss queue
  VERSIONS : 3;                -- PTE versions, 0 is a PTE with V clear
  INVALIDATORS : 2;            -- ports below this one may invalidate
  SCRUBBING    : true;
  ROOT_CHANGES : true;         -- false keeps the first root

  -- RULE SWITCHES, the shipped values are the design
  MATCH_STAGE           : 3;   -- 1 is the match of the first plan
  FILL_BACK_TO_BACK     : true;
  FILL_WAITS_FOR_SCRUB  : true;
  CLEAR_WAITS_FOR_SCRUB : true;
  FILL_WAITS_FOR_CLEAR  : true;
  ADMIT_BY_CREDIT       : true;  -- a request is admitted only with a queue entry for it
  WAITERS_TAKE_RESULT   : false; -- true answers them from the walk result
  SAME_CYCLE_END        : true;
  QUEUED_MISS_MARKED    : true;  -- false marks only the walk owner

type
  port_t  : 0..PORTS-1;
  page_t  : scalarset(PAGES);
  way_t   : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  ver_t   : 0..VERSIONS-1;
  root_t  : 0..1;
  entry_or_none_t : 0..ENTRIES;   -- ENTRIES is none
  way_or_none_t   : 0..WAYS;      -- WAYS is none

  kind_t : enum { TRANSLATE, INVALIDATE };

  core_state_t : enum { IDLE, OFFER, WAIT };
  core_t : record
    state : core_state_t;
    kind  : kind_t;
    page  : page_t;
    floor : ver_t;             -- oldest version it may receive, or the fence it sets
    root  : root_t;            -- TRANSLATE only
  end;

  request_t : record
    port    : port_t;
    kind    : kind_t;
    page    : page_t;
    replay  : boolean;
    entry   : entry_t;         -- own queue entry of a replay
    matched : boolean;         -- early match, MATCH_STAGE 1 only
    owner   : entry_t;
  end;

  -- tag word (valid, page) and translation word (owner_page, ver) of one way
  way_word_t : record
    valid      : boolean;
    page       : page_t;
    owner_page : page_t;       -- page whose walk wrote the translation word
    ver        : ver_t;
  end;
  set_t : array [way_t] of way_word_t;

  stage_t : record
    full  : boolean;
    req   : request_t;
    data  : set_t;
    fresh : boolean;           -- stage 2, read latched at the last edge
    held  : boolean;           -- stage 3, held at least one cycle
  end;

  queue_state_t : enum { FREE, QUEUED, WALKING, WAITER, REPLAY, REPLAYING };
  entry_rec_t : record
    state     : queue_state_t;
    port      : port_t;
    page      : page_t;
    owner     : entry_t;       -- WAITER only
    overtaken : boolean;       -- in the queue when an invalidation was in stage 3
  end;
  queue_t : array [entry_t] of entry_rec_t;

  walker_state_t : enum { W_IDLE, W_BUSY, W_DONE };
  walker_t : record
    state : walker_state_t;
    entry : entry_t;
    page  : page_t;
    stale : boolean;
    ver   : ver_t;
  end;

  fill_phase_t : enum { F_NONE, F_WAIT, F_HALF, F_DONE };
  fill_t : record
    phase : fill_phase_t;
    way   : way_t;
  end;

  inval_state_t : enum { V_IDLE, V_CLEAR, V_WAIT };
  inval_t : record
    state : inval_state_t;
    port  : port_t;
    page  : page_t;
    ways  : array [way_t] of boolean;
    walk  : boolean;           -- an overtaken walk has not answered yet
  end;

  scrub_phase_t : enum { S_IDLE, S_WANT, S_ARRIVE, S_VOTE, S_REWRITE };
  scrub_t : record
    phase : scrub_phase_t;
    data  : set_t;
  end;

  slot_t : enum { SL_IDLE, SL_S1, SL_S2, SL_FILL_TRANS, SL_FILL_TAG, SL_CLEAR,
                  SL_SCRUB_READ, SL_SCRUB_WRITE };

  grant_kind_t : enum { G_NONE, G_PORT, G_REPLAY };
  grant_t : record
    kind  : grant_kind_t;
    port  : port_t;
    entry : entry_t;
  end;

  machine_t : record
    core   : array [port_t] of core_t;
    ver    : array [page_t] of ver_t;      -- page tables
    old_ver : array [page_t] of ver_t;     -- tables under the retired root
    root   : root_t;                       -- root that software has installed
    fence  : array [page_t] of ver_t;      -- set by answered invalidations
    grant  : grant_t;                      -- registered req_ready or replay pick
    last   : port_t;                       -- round-robin position
    slot   : slot_t;                       -- registered use of the macros
    s1     : stage_t;
    s2     : stage_t;
    s3     : stage_t;
    queue  : queue_t;
    walker : walker_t;
    fill   : fill_t;
    victim : way_t;
    inval  : inval_t;
    scrub  : scrub_t;
    tlb    : set_t;
  end;

var
  m : machine_t;


-- EMPTY RECORDS

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.full := false;
end;

procedure free_entry(var e : entry_rec_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure idle_core(var c : core_t);
begin
  undefine c;
  c.state := IDLE;
end;

procedure clear_way(var w : way_word_t);
begin
  undefine w;
  w.valid := false;
end;


-- QUEUE LOOKUPS

function live(q : queue_t; e : entry_t) : boolean;
begin
  return (q[e].state = QUEUED | q[e].state = WALKING) & !q[e].overtaken;
end;

function find_owner(q : queue_t; page : page_t) : entry_or_none_t;
begin
  for e : entry_t do
    if live(q, e) then
      if q[e].page = page then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function find_free(q : queue_t) : entry_or_none_t;
begin
  for e : entry_t do
    if q[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function find_state(q : queue_t; s : queue_state_t) : entry_or_none_t;
begin
  for e : entry_t do
    if q[e].state = s then
      return e;
    end;
  end;
  return ENTRIES;
end;

function hit_way(d : set_t; page : page_t) : way_or_none_t;
var found : way_or_none_t;
begin
  found := WAYS;
  for w : way_t do
    if d[w].valid then
      if d[w].page = page then
        assert found = WAYS "two ways hit one page";
        found := w;
      end;
    end;
  end;
  return found;
end;

function same_word(a : way_word_t; b : way_word_t) : boolean;
begin
  if a.valid != b.valid then return false; end;
  if a.valid then
    if a.page != b.page then return false; end;
  end;
  if isundefined(a.ver) != isundefined(b.ver) then return false; end;
  if !isundefined(a.ver) then
    if a.ver != b.ver | a.owner_page != b.owner_page then return false; end;
  end;
  return true;
end;

function inval_in_flight(n : machine_t) : boolean;
begin
  return (n.s1.full & n.s1.req.kind = INVALIDATE)
       | (n.s2.full & n.s2.req.kind = INVALIDATE)
       | (n.s3.full & n.s3.req.kind = INVALIDATE)
       | n.inval.state = V_CLEAR;
end;

function credit(n : machine_t) : boolean;
var free : 0..ENTRIES; claims : 0..3;
begin
  free := 0;
  for e : entry_t do
    if n.queue[e].state = FREE then free := free + 1; end;
  end;
  claims := 0;
  if n.s1.full & n.s1.req.kind = TRANSLATE & !n.s1.req.replay then claims := claims + 1; end;
  if n.s2.full & n.s2.req.kind = TRANSLATE & !n.s2.req.replay then claims := claims + 1; end;
  if n.s3.full & n.s3.req.kind = TRANSLATE & !n.s3.req.replay then claims := claims + 1; end;
  return free > claims;
end;

function scrub_open(n : machine_t) : boolean;
begin
  return n.scrub.phase = S_ARRIVE | n.scrub.phase = S_VOTE | n.scrub.phase = S_REWRITE;
end;


-- RESPONSES AND THEIR CHECKS

procedure answer_translation(var n : machine_t; port : port_t; page : page_t; v : ver_t);
begin
  assert n.core[port].state = WAIT "response to a port with nothing outstanding";
  assert n.core[port].kind = TRANSLATE "translation answers an invalidation";
  assert n.core[port].page = page "translation of another page";
  assert v >= n.core[port].floor "translation from before a completed invalidation";
  idle_core(n.core[port]);
end;

procedure answer_invalidation(var n : machine_t; port : port_t);
var page : page_t;
begin
  assert n.core[port].state = WAIT "response to a port with nothing outstanding";
  assert n.core[port].kind = INVALIDATE "invalidation answers a translation";
  page := n.core[port].page;
  for w : way_t do
    if n.tlb[w].valid then
      if n.tlb[w].page = page then
        assert n.tlb[w].ver >= n.core[port].floor "invalidation answered with an old entry in place";
      end;
    end;
  end;
  if n.fence[page] < n.core[port].floor then
    n.fence[page] := n.core[port].floor;
  end;
  idle_core(n.core[port]);
end;


-- QUEUE UPDATE FOR A MISS IN STAGE 3

procedure queue_miss(var n : machine_t; slot : entry_t; owner : entry_or_none_t;
                     ended : entry_or_none_t; req : request_t);
begin
  n.queue[slot].port := req.port;
  n.queue[slot].page := req.page;
  undefine n.queue[slot].owner;
  if !req.replay then
    n.queue[slot].overtaken := false;
  end;
  if owner = ENTRIES then
    n.queue[slot].state := QUEUED;
  elsif owner = ended & SAME_CYCLE_END then
    n.queue[slot].state := REPLAY;
  else
    n.queue[slot].state := WAITER;
    n.queue[slot].owner := owner;
  end;
end;


-- CORES AND PAGE TABLES

ruleset p : port_t; k : kind_t; page : page_t do
  rule "core offers a request"
    m.core[p].state = IDLE & (k = TRANSLATE | p < INVALIDATORS)
  ==>
  begin
    m.core[p].state := OFFER;
    m.core[p].kind := k;
    m.core[p].page := page;
  end;
end;

ruleset page : page_t do
  rule "page table entry changes"
    m.ver[page] < VERSIONS - 1
  ==>
  begin
    m.ver[page] := m.ver[page] + 1;
  end;
end;

-- Software builds new tables and installs their root. The retired tables stay
-- in memory for walks that carry the old root. The change waits for a mapping
-- of every page in both tables, which keeps the state space small.
rule "root changes"
  ROOT_CHANGES & m.root = 0 & forall page : page_t do m.ver[page] = VERSIONS - 2 end
==>
begin
  m.root := 1;
  for page : page_t do
    m.old_ver[page] := m.ver[page];
    m.ver[page] := m.ver[page] + 1;
  end;
end;

rule "scrub visit due"
  SCRUBBING & m.scrub.phase = S_IDLE
==>
begin
  m.scrub.phase := S_WANT;
end;


-- ONE CLOCK CYCLE

ruleset memory_answers : boolean; differ : boolean do
  rule "cycle"
    (memory_answers -> m.walker.state = W_BUSY) & (differ -> m.scrub.phase = S_VOTE)
  ==>
  var
    n : machine_t;
    ended : entry_or_none_t;
    ended_ver : ver_t;
    answered : boolean;
    s3_leaves : boolean;
    s2_moves : boolean;
    s1_moves : boolean;
    s1_loads : boolean;
    owner : entry_or_none_t;
    slot : entry_or_none_t;
    way : way_or_none_t;
    any_way : boolean;
    overtook : boolean;
    pick : entry_or_none_t;
    s2_free : boolean;
    s1_free : boolean;
    port : port_t;
    found : boolean;
  begin
    n := m;

    -- WALK END
    ended := ENTRIES;
    answered := false;
    if m.walker.state = W_DONE & (m.walker.stale | m.walker.ver = 0) then
      if !m.walker.stale then
        ended := m.walker.entry;
        ended_ver := 0;
        answered := true;
      end;
      answer_translation(n, m.queue[m.walker.entry].port, m.walker.page, m.walker.ver);
      free_entry(n.queue[m.walker.entry]);
      for e : entry_t do
        if m.queue[e].state = WAITER then
          if m.queue[e].owner = m.walker.entry then
            assert !m.walker.stale "waiter left on an overtaken walk";
            answer_translation(n, m.queue[e].port, m.queue[e].page, 0);
            free_entry(n.queue[e]);
          end;
        end;
      end;
      if m.walker.stale & m.inval.state != V_IDLE then
        n.inval.walk := false;
      end;
      undefine n.walker;
      n.walker.state := W_IDLE;
    elsif m.fill.phase = F_DONE then
      ended := m.walker.entry;
      ended_ver := m.walker.ver;
      answered := WAITERS_TAKE_RESULT;
      answer_translation(n, m.queue[ended].port, m.walker.page, m.walker.ver);
      free_entry(n.queue[ended]);
      for e : entry_t do
        if m.queue[e].state = WAITER then
          if m.queue[e].owner = ended then
            if WAITERS_TAKE_RESULT then
              answer_translation(n, m.queue[e].port, m.queue[e].page, m.walker.ver);
              free_entry(n.queue[e]);
            else
              n.queue[e].state := REPLAY;
              undefine n.queue[e].owner;
            end;
          end;
        end;
      end;
      undefine n.walker;
      n.walker.state := W_IDLE;
      undefine n.fill;
      n.fill.phase := F_NONE;
    elsif m.walker.state = W_DONE & m.fill.phase = F_NONE then
      n.fill.phase := F_WAIT;
      way := WAYS;
      for w : way_t do
        if way = WAYS & !m.tlb[w].valid then
          way := w;
        end;
      end;
      if way = WAYS then
        n.fill.way := m.victim;
        n.victim := (m.victim + 1) % WAYS;
      else
        n.fill.way := way;
      end;
    end;

    -- WALKER
    if memory_answers then
      n.walker.state := W_DONE;
      if m.core[m.queue[m.walker.entry].port].root = m.root then
        n.walker.ver := m.ver[m.walker.page];
      else
        n.walker.ver := m.old_ver[m.walker.page];
      end;
    end;

    -- A start in the cycle of an invalidation in stage 3 would miss the mark
    -- that the invalidation sets, so the walker waits a cycle.
    if m.walker.state = W_IDLE & !(m.s3.full & m.s3.req.kind = INVALIDATE) then
      pick := find_state(m.queue, QUEUED);
      if pick != ENTRIES then
        n.walker.state := W_BUSY;
        n.walker.entry := pick;
        n.walker.page := m.queue[pick].page;
        n.walker.stale := m.queue[pick].overtaken;
        n.queue[pick].state := WALKING;
      end;
    end;

    -- STAGE 3
    s3_leaves := true;
    if m.s3.full then
      if m.s3.req.kind = TRANSLATE then
        way := hit_way(m.s3.data, m.s3.req.page);
        if way != WAYS then
          assert m.s3.data[way].owner_page = m.s3.req.page "hit on a translation word of another page";
          answer_translation(n, m.s3.req.port, m.s3.req.page, m.s3.data[way].ver);
          if m.s3.req.replay then
            free_entry(n.queue[m.s3.req.entry]);
          end;
        else
          if MATCH_STAGE = 3 then
            owner := find_owner(m.queue, m.s3.req.page);
          elsif m.s3.req.matched then
            owner := m.s3.req.owner;
          else
            owner := ENTRIES;
          end;
          -- an owner ending in this cycle answers the miss as one of its waiters
          if owner != ENTRIES & owner = ended & answered & SAME_CYCLE_END then
            answer_translation(n, m.s3.req.port, m.s3.req.page, ended_ver);
            if m.s3.req.replay then
              free_entry(n.queue[m.s3.req.entry]);
            end;
          elsif m.s3.req.replay then
            queue_miss(n, m.s3.req.entry, owner, ended, m.s3.req);
          else
            slot := find_free(m.queue);
            if slot = ENTRIES then
              s3_leaves := false;
            else
              queue_miss(n, slot, owner, ended, m.s3.req);
            end;
          end;
        end;
      else
        if m.inval.state != V_IDLE then
          s3_leaves := false;
        else
          any_way := false;
          for w : way_t do
            n.inval.ways[w] := false;
            if m.s3.data[w].valid then
              if m.s3.data[w].page = m.s3.req.page then
                n.inval.ways[w] := true;
                any_way := true;
              end;
            end;
          end;

          -- overtake the walk in progress, including a result not yet filled
          overtook := false;
          if m.walker.state = W_BUSY | (m.walker.state = W_DONE & m.fill.phase != F_DONE
                                        & !m.walker.stale & m.walker.ver != 0) then
            assert (m.fill.phase = F_NONE | m.fill.phase = F_WAIT) & m.slot != SL_FILL_TRANS
              "fill writing under an invalidation";
            overtook := true;
            n.walker.stale := true;
            undefine n.fill;
            n.fill.phase := F_NONE;
            n.queue[m.walker.entry].overtaken := true;
          end;

          -- Every queued request may carry a root that software has since
          -- replaced, so each is marked and walks overtaken if it becomes an owner.
          -- Without that, only the owner is marked, started or not.
          if QUEUED_MISS_MARKED then
            for e : entry_t do
              if n.queue[e].state != FREE then
                n.queue[e].overtaken := true;
              end;
            end;
          elsif m.walker.state = W_IDLE then
            pick := find_state(n.queue, QUEUED);
            if pick != ENTRIES then
              n.queue[pick].overtaken := true;
            end;
          end;

          -- release waiters of marked owners
          for e : entry_t do
            if n.queue[e].state = WAITER then
              if !live(n.queue, n.queue[e].owner) then
                n.queue[e].state := REPLAY;
                undefine n.queue[e].owner;
              end;
            end;
          end;

          n.inval.port := m.s3.req.port;
          n.inval.page := m.s3.req.page;
          n.inval.walk := overtook;
          if any_way then
            n.inval.state := V_CLEAR;
          elsif overtook then
            n.inval.state := V_WAIT;
          else
            answer_invalidation(n, m.s3.req.port);
            undefine n.inval;
            n.inval.state := V_IDLE;
          end;
        end;
      end;
    end;
    if m.s3.full then
      if s3_leaves then
        empty_stage(n.s3);
      else
        n.s3.held := true;
      end;
    end;

    -- STAGES 2 AND 1
    s2_moves := m.s2.full & m.s2.fresh & (!m.s3.full | s3_leaves);
    if s2_moves then
      n.s3 := m.s2;
      n.s3.held := false;
      undefine n.s3.fresh;
      empty_stage(n.s2);
    elsif m.s2.full then
      n.s2.fresh := false;
      undefine n.s2.data;
    end;

    s1_moves := m.slot = SL_S1 & m.s1.full & (!m.s2.full | s2_moves);
    if s1_moves then
      n.s2 := m.s1;
      n.s2.data := m.tlb;
      n.s2.fresh := true;
      if MATCH_STAGE = 1 & !m.s1.req.replay then
        owner := find_owner(m.queue, m.s1.req.page);
        n.s2.req.matched := owner != ENTRIES;
        if owner != ENTRIES then
          n.s2.req.owner := owner;
        end;
      end;
      empty_stage(n.s1);
    end;
    if m.slot = SL_S2 then
      assert m.s2.full & !m.s2.fresh "stage 2 re-read without a request";
      n.s2.data := m.tlb;
      n.s2.fresh := true;
    end;

    -- LOAD STAGE 1
    s1_loads := false;
    if m.grant.kind = G_PORT then
      assert m.core[m.grant.port].state = OFFER "ready given to a port that was not offering";
      s1_loads := true;
      n.s1.full := true;
      n.s1.req.port := m.grant.port;
      n.s1.req.kind := m.core[m.grant.port].kind;
      n.s1.req.page := m.core[m.grant.port].page;
      n.s1.req.replay := false;
      undefine n.s1.req.entry;
      n.s1.req.matched := false;
      undefine n.s1.req.owner;
      n.core[m.grant.port].state := WAIT;
      if m.core[m.grant.port].kind = TRANSLATE then
        n.core[m.grant.port].floor := m.fence[m.core[m.grant.port].page];
        n.core[m.grant.port].root := m.root;
      else
        n.core[m.grant.port].floor := m.ver[m.core[m.grant.port].page];
      end;
    elsif m.grant.kind = G_REPLAY then
      assert m.queue[m.grant.entry].state = REPLAY "replay picked for an entry that is not waiting to replay";
      s1_loads := true;
      n.s1.full := true;
      n.s1.req.port := m.queue[m.grant.entry].port;
      n.s1.req.kind := TRANSLATE;
      n.s1.req.page := m.queue[m.grant.entry].page;
      n.s1.req.replay := true;
      n.s1.req.entry := m.grant.entry;
      n.s1.req.matched := false;
      undefine n.s1.req.owner;
      n.queue[m.grant.entry].state := REPLAYING;
    end;
    if s1_loads then
      assert !m.s1.full | s1_moves "request accepted into an occupied stage 1";
    end;

    -- WRITE SLOTS
    switch m.slot
    case SL_FILL_TRANS:
      assert m.fill.phase = F_WAIT "translation write without a fill";
      n.tlb[m.fill.way].owner_page := m.walker.page;
      n.tlb[m.fill.way].ver := m.walker.ver;
      n.fill.phase := F_HALF;
    case SL_FILL_TAG:
      assert m.fill.phase = F_HALF "tag write without a fill";
      n.tlb[m.fill.way].valid := true;
      n.tlb[m.fill.way].page := m.walker.page;
      n.fill.phase := F_DONE;
    case SL_CLEAR:
      assert m.inval.state = V_CLEAR "clear without an invalidation";
      for w : way_t do
        if m.inval.ways[w] then
          clear_way(n.tlb[w]);
        end;
      end;
      n.inval.state := V_WAIT;
    case SL_SCRUB_READ:
      assert m.scrub.phase = S_WANT "scrub read without a visit";
      n.scrub.phase := S_ARRIVE;
      n.scrub.data := m.tlb;
    case SL_SCRUB_WRITE:
      assert m.scrub.phase = S_REWRITE "scrub write without a visit";
      for w : way_t do
        assert same_word(m.scrub.data[w], m.tlb[w]) "scrub rewrite restores a word that was written after its read";
      end;
      undefine n.scrub;
      n.scrub.phase := S_IDLE;
    else
    end;

    -- SCRUB VOTE
    if m.scrub.phase = S_ARRIVE then
      n.scrub.phase := S_VOTE;
    elsif m.scrub.phase = S_VOTE then
      if differ then
        n.scrub.phase := S_REWRITE;
      else
        undefine n.scrub;
        n.scrub.phase := S_IDLE;
      end;
    end;

    -- INVALIDATION RESPONSE
    if n.inval.state = V_WAIT & !n.inval.walk then
      answer_invalidation(n, n.inval.port);
      undefine n.inval;
      n.inval.state := V_IDLE;
    end;

    -- NEXT SLOT
    if n.fill.phase = F_HALF & FILL_BACK_TO_BACK then
      n.slot := SL_FILL_TAG;
    elsif n.scrub.phase = S_REWRITE then
      n.slot := SL_SCRUB_WRITE;
    elsif n.inval.state = V_CLEAR & !(CLEAR_WAITS_FOR_SCRUB & scrub_open(n)) then
      n.slot := SL_CLEAR;
    elsif n.fill.phase = F_WAIT & !(FILL_WAITS_FOR_SCRUB & scrub_open(n))
                               & !(FILL_WAITS_FOR_CLEAR & inval_in_flight(n)) then
      n.slot := SL_FILL_TRANS;
    elsif n.s2.full & !n.s2.fresh then
      n.slot := SL_S2;
    elsif n.s1.full then
      n.slot := SL_S1;
    elsif n.fill.phase = F_HALF then
      n.slot := SL_FILL_TAG;
    elsif n.scrub.phase = S_WANT then
      n.slot := SL_SCRUB_READ;
    else
      n.slot := SL_IDLE;
    end;

    -- NEXT GRANT
    -- Stage 3 can be held only with the queue full or the invalidation unit busy,
    -- which is known a cycle ahead. That keeps req_ready a plain register.
    s2_free := !n.s2.full
             | (n.s2.fresh & (!n.s3.full | (find_free(n.queue) != ENTRIES & n.inval.state = V_IDLE)));
    s1_free := !n.s1.full | (n.slot = SL_S1 & s2_free);
    undefine n.grant;
    n.grant.kind := G_NONE;
    if s1_free then
      pick := find_state(n.queue, REPLAY);
      if pick != ENTRIES then
        n.grant.kind := G_REPLAY;
        n.grant.entry := pick;
      else
        found := false;
        for i : 1..PORTS do
          port := (m.last + i) % PORTS;
          if !found & n.core[port].state = OFFER & (!ADMIT_BY_CREDIT | credit(n)) then
            found := true;
            n.grant.kind := G_PORT;
            n.grant.port := port;
            n.last := port;
          end;
        end;
      end;
    end;

    m := n;
  end;
end;


-- START AFTER THE INITIALIZATION SWEEP

startstate
begin
  undefine m;
  for p : port_t do
    idle_core(m.core[p]);
  end;
  m.root := 0;
  for page : page_t do
    m.ver[page] := 0;
    m.fence[page] := 0;
  end;
  m.grant.kind := G_NONE;
  m.last := 0;
  m.slot := SL_IDLE;
  empty_stage(m.s1);
  empty_stage(m.s2);
  empty_stage(m.s3);
  for e : entry_t do
    free_entry(m.queue[e]);
  end;
  m.walker.state := W_IDLE;
  m.fill.phase := F_NONE;
  m.victim := 0;
  m.inval.state := V_IDLE;
  m.scrub.phase := S_IDLE;
  for w : way_t do
    clear_way(m.tlb[w]);
  end;
end;


-- PROPERTIES

invariant "one walk owner per page"
  forall e : entry_t do forall f : entry_t do
    (e != f & live(m.queue, e) & live(m.queue, f)) -> m.queue[e].page != m.queue[f].page
  end end;

invariant "a page is held in one way at most"
  forall v : way_t do forall w : way_t do
    (v != w & m.tlb[v].valid & m.tlb[w].valid) -> m.tlb[v].page != m.tlb[w].page
  end end;

invariant "waiters wait on a live owner of their page"
  forall e : entry_t do
    m.queue[e].state = WAITER
      -> (live(m.queue, m.queue[e].owner) & m.queue[m.queue[e].owner].page = m.queue[e].page)
  end;

invariant "a walk is overtaken exactly when its owner is marked"
  m.walker.state != W_IDLE
    -> (m.queue[m.walker.entry].state = WALKING
        & m.queue[m.walker.entry].overtaken = m.walker.stale);

liveness "every outstanding request is answered"
  forall p : port_t do m.core[p].state != WAIT end;

cover "stage 3 held on a full queue"
  ADMIT_BY_CREDIT | PORTS <= ENTRIES | m.s3.full & m.s3.held & m.s3.req.kind = TRANSLATE;

cover "invalidation held behind a busy invalidation"
  m.s3.full & m.s3.held & m.s3.req.kind = INVALIDATE;

cover "stage 2 re-read"
  PORTS <= ENTRIES | m.slot = SL_S2;

cover "fill evicts a valid way"
  PAGES <= WAYS | m.slot = SL_FILL_TRANS & m.tlb[m.fill.way].valid;

cover "invalidation waits for an overtaken walk"
  m.inval.state = V_WAIT & m.inval.walk;

cover "walk with a retired root after the invalidation's response"
  !ROOT_CHANGES | m.walker.state = W_BUSY & m.walker.stale & m.inval.state = V_IDLE
    & m.core[m.queue[m.walker.entry].port].root != m.root;

cover "fill waits on a scrub visit"
  !SCRUBBING | m.fill.phase = F_WAIT & m.scrub.phase = S_REWRITE;

cover "clear waits on a scrub visit"
  !SCRUBBING | m.inval.state = V_CLEAR & m.scrub.phase = S_REWRITE;

cover "a waiter on a walk"
  m.queue[0].state = WAITER & m.queue[1].state = WALKING;

cover "replay in flight"
  PORTS < 3 | exists e : entry_t do m.queue[e].state = REPLAYING end;
