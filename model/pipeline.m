-- ============================================================================
-- pipeline.m : lookup pipeline cycle by cycle, one cache set
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  SLOTS        : 2;    -- one replay queue each
  PAGES        : 3;    -- all in the one modelled set
  WAYS         : 2;
  UNKEPT       : 3;    -- tracker entries for demand misses and prefetches
  ENTRIES      : UNKEPT + 1;    -- the last one is kept for replay misses
  PREFETCH_CAP : 1;    -- TRACKER_DEPTH / 2 in proportion
  WAITERS      : 2;
  QUEUE_DEPTH  : 3;
  FORWARDS     : 3;    -- fill forwarding entries
  REQUESTS     : 2;    -- accepted over one run
  SPONTANEOUS  : 1;    -- invalidations and prefetches over one run
  DRAIN_CYCLES : 80;

  -- 0 as settled
  -- 1 as first planned: free places of the demand share against the
  --   requests in the pipeline, prefetches within their own share
  -- 2 settled count, prefetches within their own share
  -- 3 prefetches from the surplus, no places for the registered ready
  ADMISSION : 0;

  -- rules as first planned and forwarding left out
  PLAN_ATTACH_AT_ORD  : false;   -- a miss writes its waiter at ORD
  PLAN_NO_INTERLOCK   : false;   -- invalidations not held off by fills and walks
  PLAN_NO_WAY_CLAIM   : false;   -- an open fill does not claim its way
  PLAN_NO_SEL_FORWARD : false;   -- younger operations miss the update made at SEL

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slot_t    : scalarset(SLOTS);
  page_t    : scalarset(PAGES);
  way_t     : 0..WAYS-1;
  entry_t   : 0..ENTRIES-1;
  waiter_t  : 0..WAITERS-1;
  forward_t : 0..FORWARDS-1;
  id_t      : 0..REQUESTS-1;
  issued_t  : 0..REQUESTS;
  count_t   : 0..QUEUE_DEPTH;
  pos_t     : 0..QUEUE_DEPTH-1;
  stage_t   : 0..4;            -- IN, RD, CMP, SEL, ORD
  cycles_t  : 0..DRAIN_CYCLES;

  perm_t    : enum {PERM_RO, PERM_RW};
  outcome_t : enum {CPL_RO, CPL_RW, CPL_ABSENT};

  -- Age of a translation against the invalidation in progress. MARKED was
  -- fetched before the invalidation was accepted, DEAD before it was done.
  ghost_t   : enum {FRESH, MARKED, DEAD};

  kind_t    : enum {OP_REQ, OP_REPLAY, OP_WALK, OP_PROBE, OP_WRITE, OP_INVP, OP_INVC};

  -- decision made at SEL and carried out at ORD
  result_t  : enum {RES_RETURN, RES_PARK_ORDER, RES_PARK_FAULT,
                    RES_WAIT, RES_DISCARD, RES_ATTACH, RES_DONE};

  op_t : record
    kind    : kind_t;          -- undefined for a bubble
    id      : id_t;
    slot    : slot_t;
    page    : page_t;
    write   : boolean;
    entry   : entry_t;
    outcome : outcome_t;       -- completion of a probe or a waiter

    -- SRAM read at RD
    hit     : boolean;
    way     : way_t;
    perm    : perm_t;
    empty   : array [way_t] of boolean;

    -- forwarded copies
    count   : count_t;
    plru    : way_t;

    result  : result_t;
    ghost   : ghost_t;         -- age of a returned translation
    touch   : boolean;         -- writes the replacement bits at ORD
  end;

  way_rec_t : record
    page  : page_t;            -- undefined when empty
    perm  : perm_t;
    ghost : ghost_t;
  end;

  forward_rec_t : record
    entry : entry_t;           -- undefined when free
    page  : page_t;
    way   : way_t;
    perm  : perm_t;
    ghost : ghost_t;
  end;

  entry_state_t : enum {ENTRY_FREE, ENTRY_SENT, ENTRY_DONE, ENTRY_CLOSED};
  entry_rec_t : record
    state    : entry_state_t;
    page     : page_t;
    stale    : boolean;
    prefetch : boolean;        -- allocated by a prefetch, no waiter yet
    outcome  : outcome_t;
    wake     : array [slot_t] of boolean;
    ghost    : ghost_t;
  end;

  waiter_rec_t : record
    id    : id_t;              -- undefined when free
    slot  : slot_t;
    write : boolean;
    entry : entry_t;
  end;

  desc_kind_t : enum {DESC_ORDER, DESC_FAULT};
  desc_t : record
    id    : id_t;
    page  : page_t;
    write : boolean;
    kind  : desc_kind_t;
    pri   : boolean;           -- page response outstanding
  end;
  queue_rec_t : record
    len  : count_t;
    item : array [pos_t] of desc_t;
  end;

  request_state_t : enum {REQ_IDLE, REQ_LIVE, REQ_DONE};
  request_t : record
    state : request_state_t;
    slot  : slot_t;
  end;

  inv_state_t : enum {INV_IDLE, INV_PENDING, INV_ACTIVE};

  pipe_a_t      : array [stage_t] of op_t;
  sram_a_t      : array [way_t] of way_rec_t;
  count_a_t     : array [slot_t] of count_t;
  forward_a_t   : array [forward_t] of forward_rec_t;
  entry_a_t     : array [entry_t] of entry_rec_t;
  waiter_a_t    : array [waiter_t] of waiter_rec_t;
  queue_a_t     : array [slot_t] of queue_rec_t;
  replaying_a_t : array [slot_t] of boolean;
  request_a_t   : array [id_t] of request_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  pipe      : pipe_a_t;
  plan      : op_t;            -- plan register, internal work for the next IN
  ready     : boolean;         -- dma_req_ready register

  sram      : sram_a_t;
  plru      : way_t;
  count     : count_a_t;
  forward   : forward_a_t;
  entry     : entry_a_t;
  waiter    : waiter_a_t;
  queue     : queue_a_t;
  replaying : replaying_a_t;
  budget    : 0..SPONTANEOUS;

  inv_state : inv_state_t;
  inv_page  : page_t;
  inv_way   : way_t;           -- way found by the probe, undefined if none

  request   : request_a_t;
  issued    : issued_t;
  arrival   : op_t;            -- request accepted at this edge
  created   : forward_rec_t;   -- forwarding entry made at SEL in this cycle

  -- the same operations applied one at a time in SEL order
  seq_way    : sram_a_t;
  seq_plru   : way_t;
  seq_count  : count_a_t;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function other(w : way_t) : way_t;
begin
  return WAYS - 1 - w;
end;

function permits(p : perm_t; write : boolean) : boolean;
begin
  return !write | p = PERM_RW;
end;

function fills(o : outcome_t) : boolean;
begin
  return o = CPL_RO | o = CPL_RW;
end;

function is(s : stage_t; k : kind_t) : boolean;
begin
  return !isundefined(pipe[s].kind) & pipe[s].kind = k;
end;

function planned(k : kind_t) : boolean;
begin
  return !isundefined(plan.kind) & plan.kind = k;
end;

function open_match(p : page_t) : boolean;
begin
  return exists e : entry_t do
    (entry[e].state = ENTRY_SENT | entry[e].state = ENTRY_DONE) & entry[e].page = p
  end;
end;

function open_index(p : page_t) : entry_t;
begin
  for e : entry_t do
    if (entry[e].state = ENTRY_SENT | entry[e].state = ENTRY_DONE) & entry[e].page = p then
      return e;
    end;
  end;
  error "open_index without a match";
end;

function free_unkept() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if e < UNKEPT & entry[e].state = ENTRY_FREE then n := n + 1; end;
  end;
  return n;
end;

function demand_held() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if e < UNKEPT & entry[e].state != ENTRY_FREE & !entry[e].prefetch then n := n + 1; end;
  end;
  return n;
end;

function prefetches() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].prefetch then n := n + 1; end;
  end;
  return n;
end;

function free_waiters() : 0..WAITERS;
var n : 0..WAITERS;
begin
  n := 0;
  for w : waiter_t do
    if isundefined(waiter[w].id) then n := n + 1; end;
  end;
  return n;
end;

function has_waiters(e : entry_t) : boolean;
begin
  return exists w : waiter_t do !isundefined(waiter[w].id) & waiter[w].entry = e end;
end;

function wakes_any(e : entry_t) : boolean;
begin
  return exists s : slot_t do entry[e].wake[s] end;
end;

function waiting(s : slot_t) : boolean;
begin
  return exists e : entry_t do entry[e].state != ENTRY_FREE & entry[e].wake[s] end;
end;

-- requests accepted and not yet past SEL
function requests_before_sel() : 0..4;
var n : 0..4;
begin
  n := 0;
  for s : stage_t do
    if s <= 3 & is(s, OP_REQ) then n := n + 1; end;
  end;
  return n;
end;

-- credits held before this edge, so not by a request accepted at it
function live_of(s : slot_t) : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for i : id_t do
    if request[i].state = REQ_LIVE & (isundefined(arrival.kind) | arrival.id != i) then
      if request[i].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

-- A probe in flight for entry e, or one entering at this edge
function probing(e : entry_t) : boolean;
begin
  return (planned(OP_PROBE) & plan.entry = e)
       | exists s : stage_t do s <= 3 & is(s, OP_PROBE) & pipe[s].entry = e end;
end;

-- A fill lies between its probe and its write
function fill_open() : boolean;
begin
  return (planned(OP_PROBE) & fills(plan.outcome))
       | exists s : stage_t do s <= 2 & is(s, OP_PROBE) & fills(pipe[s].outcome) end;
end;

-- A walk is in progress from the issue of the probe that closes its list
-- until its last waiter is returned.
function walk_open() : boolean;
begin
  return (exists e : entry_t do entry[e].state = ENTRY_CLOSED end)
       | (planned(OP_PROBE) & has_waiters(plan.entry))
       | exists s : stage_t do s <= 3 & is(s, OP_PROBE) & has_waiters(pipe[s].entry) end;
end;

-- An invalidation lies between its probe and its clear
function invalidation_open() : boolean;
begin
  return planned(OP_INVP) | exists s : stage_t do s <= 2 & is(s, OP_INVP) end;
end;

-- fills with a completion in hand, up to the edge at which the write enters
-- SEL
function open_fills() : 0..ENTRIES + FORWARDS;
var n : 0..ENTRIES + FORWARDS;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = ENTRY_DONE & fills(entry[e].outcome) then n := n + 1; end;
  end;
  for f : forward_t do
    if !isundefined(forward[f].entry) then n := n + 1; end;
  end;
  return n;
end;

function head_ready(s : slot_t) : boolean;
begin
  return queue[s].len > 0 & !queue[s].item[0].pri & !replaying[s] & !waiting(s);
end;

function quiet() : boolean;
begin
  return forall i : id_t do request[i].state != REQ_LIVE end;
end;

-- ----------------------------------------------------------------------------
-- Responses and parking
-- ----------------------------------------------------------------------------

procedure Answer(i : id_t; s : slot_t; translation : boolean; ghost : ghost_t; head : boolean);
begin
  assert request[i].state = REQ_LIVE "request answered twice";
  if head then
    assert queue[s].len > 0 & queue[s].item[0].id = i "order: answer from a queue that it does not head";
  else
    assert queue[s].len = 0 "order: response passed parked work of its slot";
  end;
  if translation then
    assert ghost != DEAD "data: translation returned after its invalidation was done";
  end;
  request[i].state := REQ_DONE;
  undefine request[i].slot;
end;

procedure Park(o : op_t; kind : desc_kind_t);
var n : count_t;
begin
  n := queue[o.slot].len;
  assert n < QUEUE_DEPTH "park found its queue full";
  queue[o.slot].item[n].id := o.id;
  queue[o.slot].item[n].page := o.page;
  queue[o.slot].item[n].write := o.write;
  queue[o.slot].item[n].kind := kind;
  queue[o.slot].item[n].pri := kind = DESC_FAULT;
  queue[o.slot].len := n + 1;
end;

procedure Dequeue(s : slot_t);
begin
  for k : pos_t do
    if k + 1 < queue[s].len then queue[s].item[k] := queue[s].item[k + 1]; end;
  end;
  undefine queue[s].item[queue[s].len - 1];
  queue[s].len := queue[s].len - 1;
end;

-- ----------------------------------------------------------------------------
-- Tracker
-- ----------------------------------------------------------------------------

procedure FreeEntry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
  entry[e].prefetch := false;
  for s : slot_t do entry[e].wake[s] := false; end;
end;

procedure Allocate(e : entry_t; p : page_t; pf : boolean);
begin
  assert entry[e].state = ENTRY_FREE "allocation of a busy tracker entry";
  entry[e].state := ENTRY_SENT;
  entry[e].page := p;
  entry[e].stale := false;
  entry[e].prefetch := pf;
  entry[e].ghost := FRESH;
  for s : slot_t do entry[e].wake[s] := false; end;
end;

procedure Attach(e : entry_t; o : op_t);
var done : boolean;
begin
  assert entry[e].state = ENTRY_SENT | entry[e].state = ENTRY_DONE "waiter attached to a closed list";
  done := false;
  for w : waiter_t do
    if !done & isundefined(waiter[w].id) then
      waiter[w].id := o.id;
      waiter[w].slot := o.slot;
      waiter[w].write := o.write;
      waiter[w].entry := e;
      done := true;
    end;
  end;
  assert done "demand miss found no waiter record";
  entry[e].prefetch := false;
end;

-- ----------------------------------------------------------------------------
-- Cache view at SEL
-- ----------------------------------------------------------------------------

function claimed(w : way_t) : boolean;
begin
  return exists f : forward_t do !isundefined(forward[f].entry) & forward[f].way = w end;
end;

-- The SRAM as read at RD, overridden by the forwarding entries. Returns the
-- way, or WAYS when the page is absent.
function view_way(o : op_t) : 0..WAYS;
var w : 0..WAYS;
begin
  w := WAYS;
  if o.hit then
    w := o.way;
    if !PLAN_NO_WAY_CLAIM then
      for f : forward_t do
        if !isundefined(forward[f].entry) & forward[f].way = o.way & forward[f].page != o.page then
          w := WAYS;
        end;
      end;
    end;
  end;
  for f : forward_t do
    if !isundefined(forward[f].entry) & forward[f].page = o.page then
      w := forward[f].way;
    end;
  end;
  return w;
end;

-- youngest forwarding entry of the page, FORWARDS if none
function view_forward(o : op_t) : 0..FORWARDS;
var n : 0..FORWARDS;
begin
  n := FORWARDS;
  for f : forward_t do
    if !isundefined(forward[f].entry) & forward[f].page = o.page then n := f; end;
  end;
  return n;
end;

function view_perm(o : op_t) : perm_t;
var f : 0..FORWARDS;
begin
  f := view_forward(o);
  if f < FORWARDS then return forward[f].perm; end;
  return o.perm;
end;

function view_ghost(o : op_t) : ghost_t;
var f : 0..FORWARDS;
begin
  f := view_forward(o);
  if f < FORWARDS then return forward[f].ghost; end;
  return o.ghost;
end;

-- lowest invalid unclaimed way, else the replacement way if unclaimed,
-- else the lowest unclaimed way
function victim(o : op_t) : way_t;
begin
  for w : way_t do
    if o.empty[w] & (PLAN_NO_WAY_CLAIM | !claimed(w)) then return w; end;
  end;
  if PLAN_NO_WAY_CLAIM | !claimed(o.plru) then return o.plru; end;
  for w : way_t do
    if !claimed(w) then return w; end;
  end;
  error "fill found every way claimed";
end;

function seq_find(p : page_t) : 0..WAYS;
begin
  for w : way_t do
    if !isundefined(seq_way[w].page) & seq_way[w].page = p then return w; end;
  end;
  return WAYS;
end;

-- One at a time, a way whose fill is still open is not chosen either.
function seq_victim() : way_t;
begin
  for w : way_t do
    if isundefined(seq_way[w].page) then return w; end;
  end;
  if PLAN_NO_WAY_CLAIM | !claimed(seq_plru) then return seq_plru; end;
  for w : way_t do
    if !claimed(w) then return w; end;
  end;
  error "fill found every way claimed";
end;

procedure CheckCopies(o : op_t; counted : boolean; lru : boolean);
begin
  if counted then
    assert o.count = seq_count[o.slot] "forwarding: order count differs from one-at-a-time order";
  end;
  if lru then
    assert o.plru = seq_plru "forwarding: replacement bits differ from one-at-a-time order";
  end;
end;

-- lookup of a new request or a replay, checked against the sequential view
procedure Lookup(var o : op_t; var hit : boolean);
var w : 0..WAYS; sw : 0..WAYS;
begin
  w := view_way(o);
  sw := seq_find(o.page);
  assert w = sw "cache view differs from one-at-a-time order";
  if w < WAYS then
    assert view_perm(o) = seq_way[w].perm "cache permission differs from one-at-a-time order";
  end;
  hit := w < WAYS & permits(view_perm(o), o.write);
  if hit then
    o.ghost := view_ghost(o);
    o.plru := other(w);
    o.touch := true;
    seq_plru := other(w);
  end;
end;

-- ----------------------------------------------------------------------------
-- Admission
-- ----------------------------------------------------------------------------

-- requests at IN, RD and CMP
function requests_ahead_of_sel() : 0..3;
var n : 0..3;
begin
  n := 0;
  for s : stage_t do
    if s <= 2 & is(s, OP_REQ) then n := n + 1; end;
  end;
  return n;
end;

-- the request at SEL misses, as SelRequest will find, and takes a record
function sel_misses() : boolean;
var w : 0..WAYS;
begin
  if !is(3, OP_REQ) then return false; end;
  w := view_way(pipe[3]);
  return !(w < WAYS & permits(view_perm(pipe[3]), pipe[3].write));
end;

-- it also finds no open entry and takes a free one
function sel_allocates() : boolean;
begin
  return sel_misses() & !open_match(pipe[3].page);
end;

-- places for the request that the ready register may take at this edge
-- and for the next edge
function places() : 0..2;
begin
  if ready then return 2; end;
  return 1;
end;

-- requests that may still take an entry, and those that may still take a
-- record
function entry_claims() : 0..4;
begin
  if sel_allocates() then return requests_ahead_of_sel() + 1; end;
  return requests_ahead_of_sel();
end;

function record_claims() : 0..4;
begin
  if sel_misses() then return requests_ahead_of_sel() + 1; end;
  return requests_ahead_of_sel();
end;

-- dma_req_ready for the edge after this one, from the registers before this
-- edge
function admit() : boolean;
var n : 0..4; credits : boolean;
begin
  n := requests_before_sel();
  credits := forall s : slot_t do live_of(s) + 2 <= QUEUE_DEPTH end;
  switch ADMISSION
  case 1:
    return credits & UNKEPT - demand_held() >= n & free_waiters() >= n;
  case 3:
    return credits & free_unkept() >= entry_claims() & free_waiters() >= record_claims();
  else
    return credits & free_unkept() >= entry_claims() + places()
                   & free_waiters() >= record_claims() + places();
  end;
end;

-- a prefetch candidate may take an entry in this cycle
function prefetch_allowed() : boolean;
begin
  if prefetches() >= PREFETCH_CAP | free_unkept() = 0 then return false; end;
  switch ADMISSION
  case 0:
    return free_unkept() >= entry_claims() + places() + 1;
  case 3:
    return free_unkept() >= entry_claims() + 1;
  else
    return true;
  end;
end;

-- ----------------------------------------------------------------------------
-- SEL
-- ----------------------------------------------------------------------------

procedure SelRequest(var o : op_t);
var hit : boolean; done : boolean;
begin
  CheckCopies(o, true, true);

  Lookup(o, hit);
  if hit then
    if o.count = 0 then
      o.result := RES_RETURN;
    else
      o.result := RES_PARK_ORDER;
      o.count := o.count + 1;
    end;
  elsif open_match(o.page) then
    o.entry := open_index(o.page);
    if PLAN_ATTACH_AT_ORD then
      o.result := RES_ATTACH;
    else
      Attach(o.entry, o);
      o.result := RES_WAIT;
    end;
  else
    done := false;
    for e : entry_t do
      if !done & e < UNKEPT & entry[e].state = ENTRY_FREE then
        Allocate(e, o.page, false);
        o.entry := e;
        if PLAN_ATTACH_AT_ORD then
          o.result := RES_ATTACH;
        else
          Attach(e, o);
          o.result := RES_WAIT;
        end;
        done := true;
      end;
    end;
    assert done "demand miss found no tracker entry";
  end;
  seq_count[o.slot] := o.count;
end;

procedure SelReplay(var o : op_t);
var hit : boolean;
begin
  CheckCopies(o, true, true);
  Lookup(o, hit);
  if hit then
    o.result := RES_RETURN;
    o.count := o.count - 1;
  elsif open_match(o.page) then
    entry[open_index(o.page)].wake[o.slot] := true;
    entry[open_index(o.page)].prefetch := false;
    o.result := RES_WAIT;
  elsif entry[ENTRIES - 1].state = ENTRY_FREE then
    Allocate(ENTRIES - 1, o.page, false);
    entry[ENTRIES - 1].wake[o.slot] := true;
    o.result := RES_WAIT;
  else
    -- no kept entry free, issued again
    o.result := RES_DISCARD;
  end;
  seq_count[o.slot] := o.count;
end;

procedure SelWalk(var o : op_t);
begin
  CheckCopies(o, true, false);
  if o.outcome = CPL_RW | (o.outcome = CPL_RO & !o.write) then
    if o.count = 0 then
      o.result := RES_RETURN;
    else
      o.result := RES_PARK_ORDER;
      o.count := o.count + 1;
    end;
  else
    o.result := RES_PARK_FAULT;
    o.count := o.count + 1;
  end;
  seq_count[o.slot] := o.count;
end;

procedure SelProbe(var o : op_t);
var e : entry_t; w : 0..WAYS; sw : 0..WAYS; perm : perm_t;
begin
  e := o.entry;
  o.result := RES_DONE;
  assert entry[e].state = ENTRY_DONE "probe for an entry without a completion";

  -- stale: asked again for its waiters and marks
  if entry[e].stale then
    if has_waiters(e) | wakes_any(e) then
      entry[e].state := ENTRY_SENT;
      entry[e].stale := false;
      entry[e].ghost := FRESH;
      undefine entry[e].outcome;
    else
      FreeEntry(e);
    end;
    return;
  end;

  -- fill: a page already present is refreshed in its own way
  if fills(o.outcome) then
    CheckCopies(o, false, true);
    if o.outcome = CPL_RW then perm := PERM_RW; else perm := PERM_RO; end;
    w := view_way(o);
    if w = WAYS then w := victim(o); end;
    sw := seq_find(o.page);
    if sw = WAYS then sw := seq_victim(); end;
    assert w = sw "fill way differs from one-at-a-time order";

    created.entry := e;
    created.page := o.page;
    created.way := w;
    created.perm := perm;
    created.ghost := entry[e].ghost;

    o.plru := other(w);
    o.touch := true;
    seq_plru := other(w);
    seq_way[w].page := o.page;
    seq_way[w].perm := perm;
  end;

  -- wake the marked queue heads
  for s : slot_t do
    if entry[e].wake[s] then
      entry[e].wake[s] := false;
      assert queue[s].len > 0 "wake mask names an empty queue";
      if !(o.outcome = CPL_RW | (o.outcome = CPL_RO & !queue[s].item[0].write)) then
        queue[s].item[0].pri := true;
      end;
    end;
  end;

  -- close the list
  if has_waiters(e) then
    entry[e].state := ENTRY_CLOSED;
    entry[e].outcome := o.outcome;
  else
    FreeEntry(e);
  end;
end;

procedure SelInvalidationProbe(var o : op_t);
begin
  o.result := RES_DONE;
  if o.hit then inv_way := o.way; else undefine inv_way; end;
  for e : entry_t do
    if (entry[e].state = ENTRY_SENT | entry[e].state = ENTRY_DONE) & entry[e].page = o.page then
      entry[e].stale := true;
    end;
  end;
end;

-- drop what ORD does not use
procedure Trim(var o : op_t);
begin
  undefine o.hit;
  undefine o.way;
  undefine o.perm;
  undefine o.empty;
  undefine o.outcome;
  if o.kind = OP_PROBE | o.kind = OP_INVC | o.kind = OP_WRITE then
    undefine o.entry;
    undefine o.page;
  end;
  if !(o.result = RES_PARK_ORDER | o.result = RES_PARK_FAULT | o.result = RES_ATTACH) then
    undefine o.page;
    undefine o.write;
  end;
  if o.result != RES_ATTACH then undefine o.entry; end;
  if o.result != RES_RETURN then undefine o.ghost; end;
  if !o.touch then undefine o.plru; end;
end;

procedure SelStage();
begin
  if isundefined(pipe[3].kind) then return; end;
  switch pipe[3].kind
  case OP_REQ:    SelRequest(pipe[3]);
  case OP_REPLAY: SelReplay(pipe[3]);
  case OP_WALK:   SelWalk(pipe[3]);
  case OP_PROBE:  SelProbe(pipe[3]);
  case OP_INVP:   SelInvalidationProbe(pipe[3]);
  case OP_WRITE:  pipe[3].result := RES_DONE;
  case OP_INVC:
    pipe[3].result := RES_DONE;
    for w : way_t do
      if !isundefined(seq_way[w].page) & seq_way[w].page = pipe[3].page then
        undefine seq_way[w];
      end;
    end;
  end;
  Trim(pipe[3]);
end;

-- ----------------------------------------------------------------------------
-- ORD
-- ----------------------------------------------------------------------------

procedure InvalidationDone();
begin
  for w : way_t do
    if !isundefined(sram[w].page) & sram[w].ghost = MARKED then sram[w].ghost := DEAD; end;
  end;
  for f : forward_t do
    if !isundefined(forward[f].entry) & forward[f].ghost = MARKED then forward[f].ghost := DEAD; end;
  end;
  for e : entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].ghost = MARKED then entry[e].ghost := DEAD; end;
  end;
  for s : stage_t do
    if !isundefined(pipe[s].kind) & !isundefined(pipe[s].ghost) then
      if pipe[s].ghost = MARKED then pipe[s].ghost := DEAD; end;
    end;
  end;
  if !isundefined(plan.kind) & !isundefined(plan.ghost) then
    if plan.ghost = MARKED then plan.ghost := DEAD; end;
  end;
  inv_state := INV_IDLE;
  undefine inv_page;
  undefine inv_way;
end;

procedure OrdStage();
var o : op_t;
begin
  if isundefined(pipe[4].kind) then return; end;
  o := pipe[4];

  if o.kind = OP_REQ | o.kind = OP_REPLAY | o.kind = OP_WALK then
    count[o.slot] := o.count;
  end;
  if (o.kind = OP_REQ | o.kind = OP_REPLAY | o.kind = OP_PROBE) & o.touch then
    plru := o.plru;
  end;
  if o.kind = OP_REPLAY then
    replaying[o.slot] := false;
  end;

  switch o.result
  case RES_RETURN:
    Answer(o.id, o.slot, true, o.ghost, o.kind = OP_REPLAY);
    if o.kind = OP_REPLAY then Dequeue(o.slot); end;
  case RES_PARK_ORDER: Park(o, DESC_ORDER);
  case RES_PARK_FAULT: Park(o, DESC_FAULT);
  case RES_ATTACH:     Attach(o.entry, o);
  case RES_DONE:
    -- ats_inv_done
    if o.kind = OP_INVC then InvalidationDone(); end;
  else
  end;
end;

-- ----------------------------------------------------------------------------
-- RD
-- ----------------------------------------------------------------------------

procedure RdStage();
var hits : 0..WAYS;
begin
  if isundefined(pipe[1].kind) then return; end;
  switch pipe[1].kind
  case OP_WRITE:
    for f : forward_t do
      if !isundefined(forward[f].entry) & forward[f].entry = pipe[1].entry then
        sram[forward[f].way].page := forward[f].page;
        sram[forward[f].way].perm := forward[f].perm;
        sram[forward[f].way].ghost := forward[f].ghost;
      end;
    end;
  case OP_INVC:
    if !isundefined(inv_way) then
      assert !isundefined(sram[inv_way].page) & sram[inv_way].page = pipe[1].page "invalidation clears another page";
      undefine sram[inv_way];
    end;
  case OP_WALK:
  else
    hits := 0;
    pipe[1].hit := false;
    for w : way_t do
      pipe[1].empty[w] := isundefined(sram[w].page);
      if !isundefined(sram[w].page) & sram[w].page = pipe[1].page then
        hits := hits + 1;
        pipe[1].hit := true;
        pipe[1].way := w;
        pipe[1].perm := sram[w].perm;
        pipe[1].ghost := sram[w].ghost;
      end;
    end;
    assert hits <= 1 "ownership: two ways hit";
    if pipe[1].kind != OP_PROBE then undefine pipe[1].empty; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Forwarding
-- ----------------------------------------------------------------------------

-- the update of an older operation into a younger one of its slot, and its
-- replacement bits into every younger one of the set
procedure Forward(var young : op_t; old : op_t);
begin
  if isundefined(young.kind) | isundefined(old.kind) then return; end;
  if (old.kind = OP_REQ | old.kind = OP_REPLAY | old.kind = OP_WALK)
     & (young.kind = OP_REQ | young.kind = OP_REPLAY | young.kind = OP_WALK) then
    if old.slot = young.slot then
      young.count := old.count;
    end;
  end;
  if (old.kind = OP_REQ | old.kind = OP_REPLAY | old.kind = OP_PROBE) & old.touch
     & (young.kind = OP_REQ | young.kind = OP_REPLAY | young.kind = OP_PROBE) then
    young.plru := old.plru;
  end;
end;

-- table reads of the operation in IN, before this edge's ORD write
procedure ReadTables(var o : op_t; c : count_t; lru : way_t);
begin
  if isundefined(o.kind) then return; end;
  if o.kind = OP_REQ | o.kind = OP_REPLAY | o.kind = OP_WALK then
    o.count := c;
  end;
  if o.kind = OP_REQ | o.kind = OP_REPLAY | o.kind = OP_PROBE then
    o.plru := lru;
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------

procedure ClearOp(var o : op_t);
begin
  undefine o;
  o.touch := false;
end;

-- Work for the edge after this one, decided from the registers before this
-- edge: write or clear, waiter return, invalidation probe, fill probe, replay.
procedure PlanNext(var next : op_t);
var done : boolean;
begin
  ClearOp(next);

  -- write and clear follow their probe by four slots
  if is(2, OP_PROBE) & fills(pipe[2].outcome) & !entry[pipe[2].entry].stale then
    next.kind := OP_WRITE;
    next.entry := pipe[2].entry;
    next.page := pipe[2].page;
    return;
  end;
  if is(2, OP_INVP) then
    next.kind := OP_INVC;
    next.page := pipe[2].page;
    return;
  end;

  -- waiter return
  done := false;
  for e : entry_t do
    if !done & entry[e].state = ENTRY_CLOSED then
      for w : waiter_t do
        if !done & !isundefined(waiter[w].id) & waiter[w].entry = e then
          next.kind := OP_WALK;
          next.id := waiter[w].id;
          next.slot := waiter[w].slot;
          next.write := waiter[w].write;
          next.page := entry[e].page;
          next.entry := e;
          next.outcome := entry[e].outcome;
          next.ghost := entry[e].ghost;
          undefine waiter[w];
          done := true;
        end;
      end;
      if !has_waiters(e) then FreeEntry(e); end;
    end;
  end;
  if done then return; end;

  -- invalidation probe
  if inv_state = INV_PENDING & (PLAN_NO_INTERLOCK | (!fill_open() & !walk_open())) then
    next.kind := OP_INVP;
    next.page := inv_page;
    inv_state := INV_ACTIVE;
    return;
  end;

  -- fill probe, held off while an invalidation waits or is open
  if PLAN_NO_INTERLOCK | (inv_state != INV_PENDING & !invalidation_open()) then
    for e : entry_t do
      if isundefined(next.kind) & entry[e].state = ENTRY_DONE & !probing(e) then
        next.kind := OP_PROBE;
        next.entry := e;
        next.page := entry[e].page;
        next.outcome := entry[e].outcome;
      end;
    end;
  end;
  if !isundefined(next.kind) then return; end;

  -- replay of a queue head
  for s : slot_t do
    if isundefined(next.kind) & head_ready(s) then
      next.kind := OP_REPLAY;
      next.id := queue[s].item[0].id;
      next.slot := s;
      next.page := queue[s].item[0].page;
      next.write := queue[s].item[0].write;
      replaying[s] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- The entry of a fill is freed at the edge at which its write enters SEL,
-- since every lookup that read the set before the write has then passed
-- SEL. The entry made at SEL in this cycle is written at the same edge.
procedure ForwardEntries();
var done : boolean;
begin
  if is(2, OP_WRITE) then
    for f : forward_t do
      if !isundefined(forward[f].entry) & forward[f].entry = pipe[2].entry then
        undefine forward[f];
      end;
    end;
    for f : forward_t do
      if f + 1 < FORWARDS & isundefined(forward[f].entry) then
        forward[f] := forward[f + 1];
        undefine forward[f + 1];
      end;
    end;
  end;

  if !isundefined(created.entry) then
    done := false;
    for f : forward_t do
      if !done & isundefined(forward[f].entry) then
        forward[f] := created;
        done := true;
      end;
    end;
    assert done "no fill forwarding entry free";
    undefine created;
  end;
end;

procedure Cycle();
var c : count_t; lru : way_t; next_plan : op_t; next_ready : boolean;
begin
  -- plan and ready registers for the next edge
  PlanNext(next_plan);
  next_ready := isundefined(next_plan.kind) & admit();

  -- IN reads the tables before this edge's ORD write
  c := 0;
  lru := plru;
  if !isundefined(pipe[0].kind) then
    if pipe[0].kind = OP_REQ | pipe[0].kind = OP_REPLAY | pipe[0].kind = OP_WALK then
      c := count[pipe[0].slot];
    end;
  end;

  SelStage();
  OrdStage();
  RdStage();
  ForwardEntries();

  -- forwarding from ORD and SEL into younger operations
  ReadTables(pipe[0], c, lru);
  Forward(pipe[0], pipe[4]);
  if !PLAN_NO_SEL_FORWARD then
    Forward(pipe[0], pipe[3]);
    Forward(pipe[1], pipe[3]);
    Forward(pipe[2], pipe[3]);
  end;

  -- shift
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  if !isundefined(plan.kind) then
    assert isundefined(arrival.kind) "request accepted at an edge planned for internal work";
    pipe[0] := plan;
  else
    pipe[0] := arrival;
  end;
  ClearOp(arrival);
  if is(4, OP_WRITE) | is(4, OP_INVP) then
    ClearOp(pipe[4]);
  end;

  plan := next_plan;
  ready := next_ready;
end;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

function fill_quiet() : boolean;
begin
  return !planned(OP_PROBE)
       & (forall s : stage_t do !is(s, OP_PROBE) end)
       & (forall f : forward_t do isundefined(forward[f].entry) end);
end;

-- The modelled set has two ways and the real one eight with at most three
-- open fills, so the hub here holds a filling completion while two fills are
-- open, which keeps an unclaimed way for every fill.
function completion_allowed(e : entry_t; o : outcome_t) : boolean;
begin
  return entry[e].state = ENTRY_SENT & (!fills(o) | open_fills() < WAYS);
end;

procedure ShowCycle(cycles : cycles_t);
begin
  put "\tdrain cycle "; put cycles;
  for s : stage_t do
    put " "; if isundefined(pipe[s].kind) then put "-"; else put pipe[s].kind; end;
  end;
  put " plan "; if isundefined(plan.kind) then put "-"; else put plan.kind; end;
  for e : entry_t do put " "; put entry[e].state; end;
  for s : slot_t do put " "; put queue[s].len; end;
  put " "; put inv_state; put "\n";
end;

function live_count() : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for i : id_t do
    if request[i].state = REQ_LIVE then n := n + 1; end;
  end;
  return n;
end;

-- Edges without new inputs, each with at most one hub event (a read-write
-- completion once no fill is open, else a page response), until one more
-- request is answered. That is enough, because the state reached has less
-- work left or can take an input, and is checked in turn.
procedure Drain(verbose : boolean; var result : boolean);
var cycles : cycles_t; start : 0..REQUESTS; done : boolean;
begin
  start := live_count();
  cycles := 0;
  while start > 0 & live_count() = start & cycles < DRAIN_CYCLES do
    done := !fill_quiet();
    for e : entry_t do
      if !done & completion_allowed(e, CPL_RW) then
        entry[e].state := ENTRY_DONE;
        entry[e].outcome := CPL_RW;
        done := true;
      end;
    end;
    for s : slot_t do
      for k : pos_t do
        if !done & k < queue[s].len & queue[s].item[k].pri then
          queue[s].item[k].pri := false;
          done := true;
        end;
      end;
    end;
    if verbose then ShowCycle(cycles); end;
    Cycle();
    cycles := cycles + 1;
  end;
  result := start = 0 | live_count() < start;
end;

-- The state is put back after the drain. A failed drain is run again with
-- its cycles printed ahead of the trace.
function drains() : boolean;
var
  saved_pipe       : pipe_a_t;
  saved_plan       : op_t;
  saved_ready      : boolean;
  saved_sram       : sram_a_t;
  saved_plru       : way_t;
  saved_count      : count_a_t;
  saved_forward    : forward_a_t;
  saved_entry      : entry_a_t;
  saved_waiter     : waiter_a_t;
  saved_queue      : queue_a_t;
  saved_replaying  : replaying_a_t;
  saved_inv_state  : inv_state_t;
  saved_inv_page   : page_t;
  saved_inv_way    : way_t;
  saved_request    : request_a_t;
  saved_seq_way    : sram_a_t;
  saved_seq_plru   : way_t;
  saved_seq_count  : count_a_t;
  result           : boolean;
  pass             : 0..2;
begin
  saved_pipe       := pipe;
  saved_plan       := plan;
  saved_ready      := ready;
  saved_sram       := sram;
  saved_plru       := plru;
  saved_count      := count;
  saved_forward    := forward;
  saved_entry      := entry;
  saved_waiter     := waiter;
  saved_queue      := queue;
  saved_replaying  := replaying;
  saved_inv_state  := inv_state;
  undefine saved_inv_page;
  if !isundefined(inv_page) then saved_inv_page := inv_page; end;
  undefine saved_inv_way;
  if !isundefined(inv_way) then saved_inv_way := inv_way; end;
  saved_request    := request;
  saved_seq_way    := seq_way;
  saved_seq_plru   := seq_plru;
  saved_seq_count  := seq_count;

  pass := 0;
  result := false;
  while !result & pass < 2 do
    Drain(pass = 1, result);
    pass := pass + 1;

    pipe       := saved_pipe;
    plan       := saved_plan;
    ready      := saved_ready;
    sram       := saved_sram;
    plru       := saved_plru;
    count      := saved_count;
    forward    := saved_forward;
    entry      := saved_entry;
    waiter     := saved_waiter;
    queue      := saved_queue;
    replaying  := saved_replaying;
    inv_state  := saved_inv_state;
    undefine inv_page;
    if !isundefined(saved_inv_page) then inv_page := saved_inv_page; end;
    undefine inv_way;
    if !isundefined(saved_inv_way) then inv_way := saved_inv_way; end;
    request    := saved_request;
    seq_way    := saved_seq_way;
    seq_plru   := saved_seq_plru;
    seq_count  := saved_seq_count;
  end;
  return result;
end;

function inputs_enabled() : boolean;
begin
  return (ready & issued < REQUESTS)
       | (budget > 0 & inv_state = INV_IDLE)
       | (budget > 0 & prefetch_allowed() & exists p : page_t do !open_match(p) end);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : stage_t do ClearOp(pipe[s]); end;
  ClearOp(plan);
  undefine sram;
  plru := 0;
  undefine count;
  undefine queue;
  for s : slot_t do
    count[s] := 0;
    queue[s].len := 0;
    replaying[s] := false;
  end;
  undefine forward;
  for e : entry_t do FreeEntry(e); end;
  undefine waiter;
  budget := SPONTANEOUS;
  inv_state := INV_IDLE;
  undefine inv_page;
  undefine inv_way;
  undefine request;
  for i : id_t do request[i].state := REQ_IDLE; end;
  issued := 0;
  ClearOp(arrival);
  undefine created;

  undefine seq_way;
  seq_plru := 0;
  for s : slot_t do
    seq_count[s] := 0;
  end;
  ready := true;
end;

-- ----------------------------------------------------------------------------
-- Edges, each with at most one outside event and a request
-- ----------------------------------------------------------------------------

procedure Arrive(s : slot_t; p : page_t; write : boolean);
begin
  arrival.kind := OP_REQ;
  arrival.id := issued;
  arrival.slot := s;
  arrival.page := p;
  arrival.write := write;
  request[issued].state := REQ_LIVE;
  request[issued].slot := s;
  issued := issued + 1;
end;

rule "edge"
  true
==>
  Cycle();
end;

ruleset s : slot_t; p : page_t; write : boolean do
rule "edge with a request"
  ready & issued < REQUESTS
==>
  Arrive(s, p, write);
  Cycle();
end;
end;

ruleset e : entry_t; o : outcome_t do
rule "edge with a completion"
  completion_allowed(e, o)
==>
  entry[e].state := ENTRY_DONE;
  entry[e].outcome := o;
  Cycle();
end;
end;

ruleset e : entry_t; o : outcome_t; s : slot_t; p : page_t; write : boolean do
rule "edge with a completion and a request"
  completion_allowed(e, o) & ready & issued < REQUESTS
==>
  entry[e].state := ENTRY_DONE;
  entry[e].outcome := o;
  Arrive(s, p, write);
  Cycle();
end;
end;

-- marks what was fetched before acceptance
ruleset p : page_t do
rule "edge with an invalidation"
  inv_state = INV_IDLE & budget > 0
==>
  budget := budget - 1;
  inv_state := INV_PENDING;
  inv_page := p;
  for w : way_t do
    if !isundefined(sram[w].page) & sram[w].page = p & sram[w].ghost = FRESH then sram[w].ghost := MARKED; end;
  end;
  for f : forward_t do
    if !isundefined(forward[f].entry) & forward[f].page = p & forward[f].ghost = FRESH then forward[f].ghost := MARKED; end;
  end;
  for e : entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].page = p & entry[e].ghost = FRESH then entry[e].ghost := MARKED; end;
  end;
  for s : stage_t do
    if !isundefined(pipe[s].kind) & !isundefined(pipe[s].ghost) & !isundefined(pipe[s].page) then
      if pipe[s].page = p & pipe[s].ghost = FRESH then pipe[s].ghost := MARKED; end;
    end;
  end;
  if !isundefined(plan.kind) & !isundefined(plan.ghost) then
    if plan.page = p & plan.ghost = FRESH then plan.ghost := MARKED; end;
  end;
  Cycle();
end;
end;

ruleset s : slot_t; k : pos_t do
rule "edge with a page response"
  k < queue[s].len & queue[s].item[k].pri
==>
  queue[s].item[k].pri := false;
  Cycle();
end;
end;

ruleset p : page_t do
rule "edge with a prefetch"
  budget > 0 & !open_match(p) & prefetch_allowed()
==>
var done : boolean;
begin
  budget := budget - 1;
  done := false;
  for e : entry_t do
    if !done & e < UNKEPT & entry[e].state = ENTRY_FREE then
      Allocate(e, p, true);
      done := true;
    end;
  end;
  Cycle();
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: a page is cached at most once"
  forall w : way_t do forall v : way_t do
    (w != v & !isundefined(sram[w].page) & !isundefined(sram[v].page)) -> sram[w].page != sram[v].page
  end end;

invariant "one open tracker entry per page"
  forall e : entry_t do forall d : entry_t do
    (e != d & (entry[e].state = ENTRY_SENT | entry[e].state = ENTRY_DONE)
            & (entry[d].state = ENTRY_SENT | entry[d].state = ENTRY_DONE))
      -> entry[e].page != entry[d].page
  end end;

invariant "prefetches stay within their share"
  prefetches() <= PREFETCH_CAP;

-- With the hub silent and no inputs, the pipeline empties within a few
-- edges, since only one of the two slots can be discarding replays. Every
-- deadlock or livelock therefore reaches an idle pipeline, and only there is
-- the drain run.
function idle() : boolean;
begin
  return isundefined(plan.kind) & forall s : stage_t do isundefined(pipe[s].kind) end;
end;

invariant "deadlock: every accepted request can still be answered"
  inputs_enabled() | !idle() | drains();

-- ----------------------------------------------------------------------------
-- Cases the run must reach
-- ----------------------------------------------------------------------------

cover "back-to-back requests of one slot"
  is(1, OP_REQ) & is(2, OP_REQ) & pipe[1].slot = pipe[2].slot;

cover "replay of a head followed by a request of its slot"
  is(2, OP_REPLAY) & is(1, OP_REQ) & pipe[1].slot = pipe[2].slot;

cover "miss at SEL one cycle before its entry's probe closes the list"
  is(3, OP_REQ) & is(2, OP_PROBE) & pipe[3].page = pipe[2].page;

cover "lookup at SEL while its page has a forwarding entry"
  (is(3, OP_REQ) | is(3, OP_REPLAY))
  & exists f : forward_t do !isundefined(forward[f].entry) & forward[f].page = pipe[3].page end;

cover "back-to-back fills"
  is(3, OP_PROBE) & is(2, OP_PROBE) & fills(pipe[3].outcome) & fills(pipe[2].outcome);

cover "lookup hits in the SRAM a way that a fill refills for another page"
  (is(3, OP_REQ) | is(3, OP_REPLAY) | is(3, OP_PROBE)) & pipe[3].hit
  & exists f : forward_t do
      !isundefined(forward[f].entry) & forward[f].way = pipe[3].way & forward[f].page != pipe[3].page
    end;

cover "invalidation held off by an open fill"
  inv_state = INV_PENDING & fill_open();

cover "invalidation held off by a waiter walk"
  inv_state = INV_PENDING & walk_open();

cover "request held off while a tracker entry is free"
  !ready & isundefined(plan.kind) & free_unkept() > 0;

cover "prefetch entry in use with a request in flight"
  prefetches() > 0 & requests_before_sel() > 0;

cover "replay miss marks an open entry"
  exists e : entry_t do exists s : slot_t do
    entry[e].wake[s] & e < UNKEPT
  end end;
