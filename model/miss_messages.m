const
  REQUESTS : 3;                -- outstanding requests, from any ports
  PAGES   : 2;                 -- one 4 MiB region, page p in set p
  ENTRIES : 2;                 -- pending-miss queue
  DEPTH   : 2;                 -- lookup pipeline, stage 1 to stage 3
  IDS     : 3;                 -- translation identities, 0 is a PTE with V clear
  PROVE_ANSWERS : false;       -- proved at two requests, too slow at three
  ROOT_CHANGES  : true;        -- false keeps the first root

  -- RULE SWITCHES, the shipped values are the design
  FAULT_RELEASES_WAITERS   : true;
  OVERTAKEN_STOPS_MATCHING : true;
  INVAL_WAITS_FOR_WALK     : true;
  MEGAPAGE_FILTER          : true;
  FILTER_CLEARED_AT_START  : true;
  STALE_WALK_SKIPS_CACHE   : true;
  RELEASE_WITHOUT_SLOT     : true;    -- false carries the fill release down the pipeline
  ADMIT_BY_CREDIT          : true;    -- a request is admitted only with a queue entry for it
  WAITERS_TAKE_RESULT      : false;   -- true answers them from the walk result
  HELD_MISS_REPLAYS        : false;   -- true, with the hold, replays a held miss
  RELEASE_BEFORE_INVAL     : true;
  QUEUED_MISS_MARKED       : true;    -- false marks only the walk in progress

type
  who_t   : scalarset(REQUESTS);   -- a port and tag
  page_t  : 0..PAGES-1;
  entry_t : 0..ENTRIES-1;
  id_t    : 0..IDS-1;
  root_t  : 0..1;
  slot_t  : 0..DEPTH-1;
  count_t : 0..DEPTH;
  entry_or_none_t : 0..ENTRIES;   -- ENTRIES is none

  kind_t : enum { TRANSLATE, INVAL_VA, INVAL_ALL };
  mode_t : enum { POINTER, MEGA };    -- level-1 PTE of the region
  result_t : enum { LEAF, PAGE_FAULT, ACCESS_FAULT };

  core_state_t : enum { IDLE, WAIT };
  core_t : record
    state : core_state_t;
    kind  : kind_t;
    page  : page_t;
    floor : array [page_t] of id_t;   -- oldest identity it may receive, or the fences it sets
    root  : root_t;                   -- TRANSLATE only
  end;

  tlb_entry_t : record
    valid : boolean;
    mega  : boolean;
    id    : id_t;
  end;

  item_kind_t : enum { LOOKUP, INVAL, RELEASE };
  item_t : record
    kind   : item_kind_t;
    who    : who_t;
    req    : kind_t;                  -- INVAL only
    page   : page_t;
    replay : boolean;
    entry  : entry_t;                 -- replayed entry, or the filled owner
    hit    : boolean;
    id     : id_t;
    held   : boolean;                 -- stage 3 held it
    reread : boolean;                 -- behind a held stage 3, reads the TLB again
    early  : boolean;                 -- read the TLB before the fill now in progress
  end;

  queue_state_t : enum { FREE, QUEUED, WALKING, FILLING, WAITER, REPLAY, REPLAYING };
  entry_rec_t : record
    state     : queue_state_t;
    who       : who_t;
    page      : page_t;
    owner     : entry_t;
    overtaken : boolean;              -- in the queue when an invalidation was in stage 3
  end;
  queue_t : array [entry_t] of entry_rec_t;

  walker_state_t : enum { W_IDLE, W_LEVEL1, W_LEVEL0, W_DONE, W_FILLED };
  walker_t : record
    state   : walker_state_t;
    entry   : entry_t;
    page    : page_t;
    stale   : boolean;
    pointer : 0..1;                   -- pointer version used for level 0
    result  : result_t;
    mega    : boolean;
    id      : id_t;
  end;

  inval_state_t : enum { V_IDLE, V_SWEEP, V_WAIT };
  inval_t : record
    state : inval_state_t;
    who   : who_t;
    kind  : kind_t;
    page  : page_t;
    set   : page_t;                   -- next set of a sweep
    walk  : boolean;                  -- an overtaken walk has not answered yet
  end;

var
  core     : array [who_t] of core_t;
  mode     : mode_t;
  id       : array [page_t] of id_t;      -- translation identity now in the page tables
  old_id   : array [page_t] of id_t;      -- last identity under the replaced pointer or root
  pointer  : 0..1;                        -- pointer version
  root     : root_t;                      -- root that software has installed
  fence    : array [page_t] of id_t;
  tlb      : array [page_t] of tlb_entry_t;
  filter   : boolean;                     -- the region may hold megapage pieces
  cache    : record valid : boolean; pointer : 0..1; end;   -- walk cache
  pipe     : array [slot_t] of item_t;    -- stages 1 to 3 as an in-order channel
  count    : count_t;
  queue    : queue_t;
  walker   : walker_t;
  inval    : inval_t;
  level1   : record full : boolean; bad : boolean; pointer : 0..1; id : id_t; end;


-- QUEUE AND PIPELINE FUNCTIONS

procedure idle_core(var c : core_t);
begin
  undefine c;
  c.state := IDLE;
end;

procedure free_entry(var e : entry_rec_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure push(it : item_t);
begin
  assert count < DEPTH "push into a full pipeline";
  pipe[count] := it;
  count := count + 1;
end;

procedure pop();
begin
  for s : slot_t do
    if s < DEPTH - 1 then
      pipe[s] := pipe[s + 1];
    end;
  end;
  undefine pipe[DEPTH - 1];
  count := count - 1;
end;

-- Stage 3 is held, so stage 2 loses its read data and reads again.
procedure hold_head();
begin
  pipe[0].held := true;
  for s : slot_t do
    if s > 0 & s < count then
      if pipe[s].kind = LOOKUP then
        pipe[s].reread := true;
      end;
    end;
  end;
end;

-- A filled owner matches until its fill is released, marked or not.
function matchable(e : entry_t) : boolean;
begin
  return queue[e].state = FILLING
       | ((queue[e].state = QUEUED | queue[e].state = WALKING)
          & (!queue[e].overtaken | !OVERTAKEN_STOPS_MATCHING));
end;

function find_owner(page : page_t) : entry_or_none_t;
begin
  for e : entry_t do
    if matchable(e) then
      if queue[e].page = page then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function find_free() : entry_or_none_t;
begin
  for e : entry_t do
    if queue[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function replay_waiting() : boolean;
begin
  return exists e : entry_t do queue[e].state = REPLAY end;
end;

function filling() : boolean;
begin
  return exists e : entry_t do queue[e].state = FILLING end;
end;

function walk_root() : root_t;
begin
  return core[queue[walker.entry].who].root;
end;

function credit() : boolean;
var free : 0..ENTRIES; claims : 0..DEPTH;
begin
  free := 0;
  for e : entry_t do
    if queue[e].state = FREE then free := free + 1; end;
  end;
  claims := 0;
  for s : slot_t do
    if s < count then
      if pipe[s].kind = LOOKUP & !pipe[s].replay then claims := claims + 1; end;
    end;
  end;
  return free > claims;
end;

function inval_in_pipe() : boolean;
begin
  return exists s : slot_t do s < count & pipe[s].kind = INVAL end;
end;

function covers(kind : kind_t; inval_page : page_t; page : page_t) : boolean;
begin
  return kind = INVAL_ALL | inval_page = page | mode = MEGA;
end;

-- Lookups that read the TLB before the fill have passed stage 3, or will read again.
function release_allowed() : boolean;
begin
  return forall s : slot_t do
    s >= count | pipe[s].kind != LOOKUP | !pipe[s].early | pipe[s].held | pipe[s].reread
  end;
end;


-- RESPONSES AND THEIR CHECKS

procedure answer(who : who_t; page : page_t; result : result_t; answer_id : id_t);
begin
  assert core[who].state = WAIT "response for a tag with nothing outstanding";
  assert core[who].kind = TRANSLATE "translation answers an invalidation";
  assert core[who].page = page "translation of another page";
  if result = LEAF then
    assert answer_id > 0 "leaf from a PTE with V clear";
    assert answer_id >= core[who].floor[page] "translation from before a completed invalidation";
  elsif result = PAGE_FAULT then
    assert answer_id = 0 "page fault from a valid PTE";
    assert core[who].floor[page] = 0 "page fault from before a completed invalidation";
  end;
  idle_core(core[who]);
end;

procedure answer_inval();
var c : core_t;
begin
  c := core[inval.who];
  assert c.state = WAIT "response for a tag with nothing outstanding";
  assert c.kind != TRANSLATE "invalidation answers a translation";
  for p : page_t do
    if covers(c.kind, c.page, p) then
      if tlb[p].valid then
        assert tlb[p].id >= c.floor[p] "invalidation answered with an old entry in place";
      end;
      if cache.valid then
        assert ((cache.pointer = pointer) ? id[p] : old_id[p]) >= c.floor[p]
          "walk-cache pointer from before a completed invalidation";
      end;
      if fence[p] < c.floor[p] then
        fence[p] := c.floor[p];
      end;
    end;
  end;
  idle_core(core[inval.who]);
  undefine inval;
  inval.state := V_IDLE;
end;

procedure release_waiters(owner : entry_t; result : result_t);
begin
  for e : entry_t do
    if queue[e].state = WAITER then
      if queue[e].owner = owner then
        if result = LEAF then
          queue[e].state := REPLAY;
          undefine queue[e].owner;
        else
          answer(queue[e].who, queue[e].page, result, 0);
          free_entry(queue[e]);
        end;
      end;
    end;
  end;
end;

procedure release_fill(e : entry_t);
begin
  if queue[e].state != FILLING | walker.state != W_FILLED then
    error "fill release for an entry that is not filling";
  end;
  release_waiters(e, LEAF);
  free_entry(queue[e]);
  undefine walker;
  walker.state := W_IDLE;
  for s : slot_t do
    if s < count then
      if pipe[s].kind = LOOKUP then
        pipe[s].early := false;
      end;
    end;
  end;
end;


-- ENVIRONMENT: CORES, PAGE TABLES, MEMORY

ruleset page : page_t do
  rule "leaf PTE changes"
    mode = POINTER & id[page] < IDS - 1
  ==>
  begin
    id[page] := id[page] + 1;
  end;
end;

rule "level-1 pointer changes"
  mode = POINTER & pointer = 0 & forall p : page_t do id[p] < IDS - 1 end
==>
begin
  pointer := 1;
  for p : page_t do
    old_id[p] := id[p];
    id[p] := id[p] + 1;
  end;
end;

-- Software builds new tables and installs their root. The retired tables stay
-- in memory for walks that carry the old root. The change waits for a mapping
-- of every page in both tables, which keeps the state space small.
rule "root changes"
  ROOT_CHANGES & root = 0 & (mode = MEGA | pointer = 0)
  & forall p : page_t do id[p] = IDS - 2 end
==>
begin
  root := 1;
  if mode = POINTER then
    pointer := 1;
  end;
  for p : page_t do
    old_id[p] := id[p];
    id[p] := id[p] + 1;
  end;
end;

rule "megapage PTE changes"
  mode = MEGA & id[0] < IDS - 1
==>
begin
  for p : page_t do
    id[p] := id[p] + 1;
  end;
end;



-- FRONT: ACCEPT OR REPLAY, READ THE TLB

ruleset w : who_t; k : kind_t; page : page_t do
  rule "front accepts a request"
    core[w].state = IDLE & (k != INVAL_ALL | page = 0) & count < DEPTH & !replay_waiting()
    & (k != TRANSLATE | !ADMIT_BY_CREDIT | credit())
  ==>
  var it : item_t;
  begin
    undefine it;
    it.who := w;
    it.page := page;
    core[w].state := WAIT;
    core[w].kind := k;
    core[w].page := page;

    -- Only the floors that the response checks are kept, so that requests
    -- differing in the others share a state.
    if k = TRANSLATE then
      core[w].floor[page] := fence[page];
      core[w].root := root;
    else
      for q : page_t do
        if covers(k, page, q) then
          core[w].floor[q] := id[q];
        end;
      end;
    end;
    it.held := false;
    if core[w].kind = TRANSLATE then
      it.kind := LOOKUP;
      it.replay := false;
      it.reread := false;
      it.early := false;
      it.hit := tlb[it.page].valid;
      if it.hit then
        it.id := tlb[it.page].id;
      end;
    else
      it.kind := INVAL;
      it.req := core[w].kind;
    end;
    push(it);
  end;
end;

ruleset e : entry_t do
  rule "front replays a queue entry"
    queue[e].state = REPLAY & count < DEPTH
  ==>
  var it : item_t;
  begin
    undefine it;
    it.kind := LOOKUP;
    it.who := queue[e].who;
    it.page := queue[e].page;
    it.replay := true;
    it.entry := e;
    it.held := false;
    it.reread := false;
    it.early := false;
    it.hit := tlb[it.page].valid;
    if it.hit then
      it.id := tlb[it.page].id;
    end;
    queue[e].state := REPLAYING;
    push(it);
  end;
end;


-- STAGE 3: HITS, MISSES, INVALIDATIONS

rule "stage 3 takes a lookup"
  count > 0 & pipe[0].kind = LOOKUP
==>
var it : item_t; owner : entry_or_none_t; slot : entry_or_none_t;
begin
  it := pipe[0];
  if it.replay then
    if queue[it.entry].state != REPLAYING then
      error "replayed lookup for an entry that is not replaying";
    end;
  end;
  if it.reread then
    it.hit := tlb[it.page].valid;
    if it.hit then
      it.id := tlb[it.page].id;
    else
      undefine it.id;
    end;
  end;

  if it.hit then
    answer(it.who, it.page, LEAF, it.id);
    if it.replay then
      free_entry(queue[it.entry]);
    end;
    pop();
  else
    owner := find_owner(it.page);
    if it.replay then
      slot := it.entry;
    else
      slot := find_free();
    end;

    if owner != ENTRIES & WAITERS_TAKE_RESULT then
      if queue[owner].state = FILLING then
        -- answered from the walk result like the owner's other waiters
        answer(it.who, it.page, LEAF, walker.id);
        if it.replay then
          free_entry(queue[it.entry]);
        end;
        pop();
        return;
      end;
    end;

    if slot = ENTRIES then
      hold_head();
    else
      queue[slot].who := it.who;
      queue[slot].page := it.page;
      undefine queue[slot].owner;
      if !it.replay then
        queue[slot].overtaken := false;
      end;
      if it.held & HELD_MISS_REPLAYS then
        queue[slot].state := REPLAY;
      elsif owner = ENTRIES then
        queue[slot].state := QUEUED;
      else
        queue[slot].state := WAITER;
        queue[slot].owner := owner;
      end;
      pop();
    end;
  end;
end;

rule "stage 3 holds an invalidation"
  count > 0 & pipe[0].kind = INVAL & !pipe[0].held
  & (inval.state != V_IDLE | (RELEASE_BEFORE_INVAL & filling()))
==>
begin
  hold_head();
end;

-- A filled owner stops matching two cycles after its tag write, before any later
-- invalidation reaches stage 3. Here that order is a guard.
rule "stage 3 takes an invalidation"
  count > 0 & pipe[0].kind = INVAL & inval.state = V_IDLE
  & !(RELEASE_BEFORE_INVAL & filling())
==>
var it : item_t;
begin
  it := pipe[0];
  inval.who := it.who;
  inval.kind := it.req;
  inval.page := it.page;
  inval.walk := false;

  -- overtake the walk in progress, including a result not yet filled
  if walker.state != W_IDLE & walker.state != W_FILLED then
    walker.stale := true;
    inval.walk := INVAL_WAITS_FOR_WALK;
    if queue[walker.entry].state != WALKING then
      error "walk in progress without a walking entry";
    end;
    queue[walker.entry].overtaken := true;
  end;

  -- Every queued request may carry a root that software has since replaced,
  -- so each is marked and walks overtaken if it becomes an owner.
  if QUEUED_MISS_MARKED then
    for e : entry_t do
      if queue[e].state != FREE then
        queue[e].overtaken := true;
      end;
    end;
  end;

  -- release waiters of marked owners
  if OVERTAKEN_STOPS_MATCHING then
    for e : entry_t do
      if queue[e].state = WAITER then
        if !matchable(queue[e].owner) then
          queue[e].state := REPLAY;
          undefine queue[e].owner;
        end;
      end;
    end;
  end;
  cache.valid := false;
  undefine cache.pointer;

  if it.req = INVAL_VA & !(MEGAPAGE_FILTER & filter) then
    if tlb[it.page].valid then
      undefine tlb[it.page];
      tlb[it.page].valid := false;
    end;
    inval.state := V_WAIT;
  else
    -- Every sweep here removes the region's pieces, so clearing the filter at
    -- its start leaves marked only the pieces filled during it.
    if FILTER_CLEARED_AT_START then
      filter := false;
    end;
    inval.state := V_SWEEP;
    inval.set := 0;
  end;
  pop();
end;

rule "stage 3 takes a fill release"
  count > 0 & pipe[0].kind = RELEASE
==>
begin
  release_fill(pipe[0].entry);
  pop();
end;

rule "sweep clears one set"
  inval.state = V_SWEEP
==>
var s : page_t;
begin
  s := inval.set;
  if tlb[s].valid then
    if inval.kind = INVAL_ALL | s = inval.page | tlb[s].mega then
      undefine tlb[s];
      tlb[s].valid := false;
    end;
  end;
  if s = PAGES - 1 then
    if !FILTER_CLEARED_AT_START then
      filter := false;
    end;
    inval.state := V_WAIT;
    undefine inval.set;
  else
    inval.set := s + 1;
  end;
end;

rule "invalidation answers"
  inval.state = V_WAIT & !inval.walk
==>
begin
  answer_inval();
end;


-- WALKER

ruleset e : entry_t do
  rule "walker starts"
    walker.state = W_IDLE & queue[e].state = QUEUED
  ==>
  begin
    queue[e].state := WALKING;
    undefine walker;
    walker.entry := e;
    walker.page := queue[e].page;
    walker.stale := queue[e].overtaken;
    if cache.valid then
      walker.state := W_LEVEL0;
      walker.pointer := cache.pointer;
    else
      walker.state := W_LEVEL1;
    end;
  end;
end;

-- The level-1 read is sampled when memory answers and taken later, so an
-- invalidation can fall between. Level-0 data is taken as it is sampled. A root
-- change needs pointer 0, so the retired root's level-1 entry holds pointer 0.
ruleset bad : boolean do
  rule "memory answers the level-1 read"
    walker.state = W_LEVEL1 & !level1.full
  ==>
  begin
    level1.full := true;
    level1.bad := bad;
    if !bad then
      if mode = MEGA then
        level1.id := (walk_root() = root) ? id[walker.page] : old_id[walker.page];
      else
        level1.pointer := (walk_root() = root) ? pointer : 0;
      end;
    end;
  end;
end;

rule "walker takes level-1 data"
  level1.full
==>
begin
  if walker.state != W_LEVEL1 then
    error "level-1 data with no level-1 read outstanding";
  end;
  if level1.bad then
    walker.state := W_DONE;
    walker.result := ACCESS_FAULT;
  elsif mode = MEGA then
    walker.state := W_DONE;
    walker.id := level1.id;
    walker.mega := true;
    walker.result := (level1.id = 0) ? PAGE_FAULT : LEAF;
  else
    walker.state := W_LEVEL0;
    walker.pointer := level1.pointer;
    if !(walker.stale & STALE_WALK_SKIPS_CACHE) then
      cache.valid := true;
      cache.pointer := level1.pointer;
    end;
  end;
  undefine level1;
  level1.full := false;
end;

ruleset bad : boolean do
  rule "walker takes level-0 data"
    walker.state = W_LEVEL0
  ==>
  begin
    walker.state := W_DONE;
    if bad then
      walker.result := ACCESS_FAULT;
    else
      walker.mega := false;
      walker.id := (walker.pointer = pointer) ? id[walker.page] : old_id[walker.page];
      walker.result := (walker.id = 0) ? PAGE_FAULT : LEAF;
    end;
    undefine walker.pointer;
  end;
end;


-- WALK END, FILL AND ITS RELEASE

rule "engine takes a walk result"
  walker.state = W_DONE
  & (walker.stale | walker.result != LEAF
     | (!inval_in_pipe() & (RELEASE_WITHOUT_SLOT | count < DEPTH)))
==>
var e : entry_t; it : item_t;
begin
  e := walker.entry;
  if walker.stale then
    if queue[e].state != WALKING | !queue[e].overtaken then
      error "overtaken walk result for an entry that is not marked";
    end;
    answer(queue[e].who, queue[e].page, walker.result,
           (walker.result = ACCESS_FAULT) ? 0 : walker.id);
    if !OVERTAKEN_STOPS_MATCHING then
      release_waiters(e, walker.result);
    end;
    free_entry(queue[e]);
    if inval.state != V_IDLE then
      inval.walk := false;
    end;
  elsif walker.result = LEAF then
    if queue[e].state != WALKING then
      error "walk result for an entry that is not walking";
    end;
    answer(queue[e].who, queue[e].page, LEAF, walker.id);
    if WAITERS_TAKE_RESULT then
      for w : entry_t do
        if queue[w].state = WAITER then
          if queue[w].owner = e then
            answer(queue[w].who, queue[w].page, LEAF, walker.id);
            free_entry(queue[w]);
          end;
        end;
      end;
    end;
    tlb[walker.page].valid := true;
    tlb[walker.page].mega := walker.mega;
    tlb[walker.page].id := walker.id;
    if walker.mega then
      filter := true;
    end;
    queue[e].state := FILLING;
    if RELEASE_WITHOUT_SLOT then
      for s : slot_t do
        if s < count then
          if pipe[s].kind = LOOKUP then
            pipe[s].early := true;
          end;
        end;
      end;
    else
      undefine it;
      it.kind := RELEASE;
      it.entry := e;
      push(it);
    end;
    walker.state := W_FILLED;
    return;
  else
    if queue[e].state != WALKING then
      error "walk result for an entry that is not walking";
    end;
    answer(queue[e].who, queue[e].page, walker.result, 0);
    if FAULT_RELEASES_WAITERS then
      release_waiters(e, walker.result);
    end;
    free_entry(queue[e]);
  end;
  undefine walker;
  walker.state := W_IDLE;
end;

ruleset e : entry_t do
  rule "fill released"
    RELEASE_WITHOUT_SLOT & queue[e].state = FILLING & release_allowed()
  ==>
  begin
    release_fill(e);
  end;
end;


-- START AFTER THE INITIALIZATION SWEEP, ONE START STATE PER REGION MODE

ruleset start_mode : mode_t do
  startstate
  begin
    for w : who_t do
      idle_core(core[w]);
    end;
    mode := start_mode;
    pointer := 0;
    root := 0;
    for p : page_t do
      id[p] := 0;
      undefine old_id[p];
      fence[p] := 0;
      undefine tlb[p];
      tlb[p].valid := false;
    end;
    filter := false;
    cache.valid := false;
    undefine cache.pointer;
    undefine pipe;
    count := 0;
    for e : entry_t do
      free_entry(queue[e]);
    end;
    undefine walker;
    walker.state := W_IDLE;
    undefine inval;
    inval.state := V_IDLE;
    undefine level1;
    level1.full := false;
  end;
end;


-- PROPERTIES

invariant "one walk owner per page"
  forall e : entry_t do forall f : entry_t do
    (e != f & matchable(e) & matchable(f))
      -> queue[e].page != queue[f].page
  end end;

invariant "waiters wait on a live owner of their page"
  forall e : entry_t do
    queue[e].state = WAITER
      -> (matchable(queue[e].owner) & queue[queue[e].owner].page = queue[e].page)
  end;

invariant "a walk is overtaken exactly when its owner is marked"
  (walker.state = W_LEVEL1 | walker.state = W_LEVEL0 | walker.state = W_DONE)
    -> (queue[walker.entry].state = WALKING & queue[walker.entry].overtaken = walker.stale);

invariant "a megapage piece is marked in the filter or not yet swept"
  MEGAPAGE_FILTER -> forall p : page_t do
    (tlb[p].valid & tlb[p].mega)
      -> (filter | (inval.state = V_SWEEP & inval.set <= p))
  end;

liveness "every outstanding request is answered"
  !PROVE_ANSWERS | forall w : who_t do core[w].state != WAIT end;

cover "megapage piece cleared by a sweep"
  inval.state = V_SWEEP & tlb[1].valid & tlb[1].mega & inval.page = 0;

cover "fault answers a waiter"
  walker.state = W_DONE & walker.result != LEAF & !walker.stale
    & exists e : entry_t do queue[e].state = WAITER end;

cover "overtaken walk with a replaying waiter"
  REQUESTS < 3 | walker.state != W_IDLE & walker.stale & exists e : entry_t do queue[e].state = REPLAY end;

cover "walk with a retired root after the invalidation's response"
  !ROOT_CHANGES | walker.state = W_LEVEL1 & walker.stale & inval.state = V_IDLE & walk_root() != root;

cover "walk through a cached pointer"
  walker.state = W_LEVEL0 & cache.valid;

cover "lookup held for a queue entry"
  ADMIT_BY_CREDIT | count > 0 & pipe[0].kind = LOOKUP & pipe[0].held;

cover "fill released past a held lookup"
  ADMIT_BY_CREDIT | count > 0 & pipe[0].kind = LOOKUP & pipe[0].held & filling();
