-- ============================================================================
-- messages.m : ATS, PRI and replay queue message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  SLOTS       : 2;    -- one replay queue each
  PAGES       : 2;
  WAYS        : 2;
  WAITERS     : 2;
  QUEUE_DEPTH : 3;
  SHARED_PRI  : 1;
  REQUESTS    : 4;    -- accepted over one run
  SPONTANEOUS : 1;    -- invalidations and prefetches over one run
  DRAIN_STEPS : 60;

  -- rules as first planned
  PLAN_PERMISSION_FAULT : false;
  PLAN_JOIN_KEPT        : false;
  PLAN_REPLAY_WAITER    : false;
  PLAN_REPLAY_ENTRY     : false;
  PLAN_REPLAY_ERROR     : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slot_t   : scalarset(SLOTS);
  page_t   : scalarset(PAGES);
  way_t    : scalarset(WAYS);
  waiter_t : scalarset(WAITERS);
  shared_t : scalarset(SHARED_PRI);
  entry_t  : 0..1;                 -- 0 demand and prefetch, 1 kept for replays
  pos_t    : 0..QUEUE_DEPTH-1;
  len_t    : 0..QUEUE_DEPTH;
  steps_t  : 0..DRAIN_STEPS;

  perm_t    : enum {PERM_RO, PERM_RW};
  outcome_t : enum {CPL_RO, CPL_RW, CPL_ABSENT, CPL_ERROR};
  host_t    : enum {HOST_ABSENT, HOST_RO, HOST_REFUSED, HOST_RW, HOST_DISABLED};
  start_host_t : enum {START_ABSENT, START_RO, START_REFUSED};

  -- Age of a translation against the invalidation in progress. MARKED was
  -- fetched before the invalidation was accepted, DEAD before it was done.
  ghost_t : enum {FRESH, MARKED, DEAD};

  way_rec_t : record
    page  : page_t;                -- undefined when the way is empty
    perm  : perm_t;
    ghost : ghost_t;
  end;

  entry_state_t : enum {ENTRY_FREE, ENTRY_OPEN};
  entry_rec_t : record
    state   : entry_state_t;
    page    : page_t;
    stale   : boolean;
    wake    : array [slot_t] of boolean;
    ghost   : ghost_t;
  end;

  waiter_rec_t : record
    slot  : slot_t;                -- undefined when the record is free
    write : boolean;
    entry : entry_t;
  end;

  pri_kind_t  : enum {NAMES_NONE, NAMES_SHARED, NAMES_KEPT, NOT_SENT};
  desc_kind_t : enum {DESC_REPLAY, DESC_ERROR};
  desc_t : record
    page   : page_t;
    write  : boolean;
    kind   : desc_kind_t;
    pri    : pri_kind_t;
    shared : shared_t;             -- NAMES_SHARED only
  end;
  queue_rec_t : record
    len  : len_t;
    item : array [pos_t] of desc_t;
  end;

  pri_state_t : enum {PRI_FREE, PRI_SENT, PRI_GRANTED, PRI_FAILED};
  pri_rec_t : record
    state : pri_state_t;
    page  : page_t;
  end;

  pri_msg_t : record
    page  : page_t;                -- undefined when nothing is outstanding
    write : boolean;
  end;

  inv_state_t : enum {INV_IDLE, INV_ACCEPTED};

  live_t     : array [slot_t] of len_t;
  cache_t    : array [way_t] of way_rec_t;
  entries_t  : array [entry_t] of entry_rec_t;
  waiters_t  : array [waiter_t] of waiter_rec_t;
  queues_t   : array [slot_t] of queue_rec_t;
  shared_a_t : array [shared_t] of pri_rec_t;
  kept_a_t   : array [slot_t] of pri_rec_t;
  hosts_t    : array [page_t] of host_t;
  ats_t      : array [entry_t] of page_t;
  pri_wait_t : array [shared_t] of pri_msg_t;
  kept_msg_t : array [slot_t] of pri_msg_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- engine
  live       : live_t;             -- accepted and not yet answered
  cache      : cache_t;
  entry      : entries_t;
  waiter     : waiters_t;
  queue      : queues_t;
  pri_shared : shared_a_t;
  pri_kept   : kept_a_t;

  -- hub
  host         : hosts_t;
  ats          : ats_t;            -- ATS request outstanding, by tag
  pri_wait     : pri_wait_t;
  pri_wait_kpt : kept_msg_t;
  inv_state    : inv_state_t;
  inv_page     : page_t;

  -- budgets
  accepted : 0..REQUESTS;
  budget   : 0..SPONTANEOUS;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function permits(p : perm_t; write : boolean) : boolean;
begin
  return !write | p = PERM_RW;
end;

function cached(p : page_t) : boolean;
begin
  return exists w : way_t do !isundefined(cache[w].page) & cache[w].page = p end;
end;

function hit(p : page_t; write : boolean) : boolean;
begin
  return exists w : way_t do
    !isundefined(cache[w].page) & cache[w].page = p & permits(cache[w].perm, write)
  end;
end;

function hit_ghost(p : page_t) : ghost_t;
begin
  for w : way_t do
    if !isundefined(cache[w].page) & cache[w].page = p then
      return cache[w].ghost;
    end;
  end;
  error "hit_ghost on a page that is not cached";
end;

function open_match(p : page_t) : boolean;
begin
  return exists e : entry_t do entry[e].state = ENTRY_OPEN & entry[e].page = p end;
end;

function open_index(p : page_t) : entry_t;
begin
  for e : entry_t do
    if entry[e].state = ENTRY_OPEN & entry[e].page = p then
      return e;
    end;
  end;
  error "open_index without a match";
end;

function free_waiter() : boolean;
begin
  return exists w : waiter_t do isundefined(waiter[w].slot) end;
end;

function has_waiters(e : entry_t) : boolean;
begin
  return exists w : waiter_t do !isundefined(waiter[w].slot) & waiter[w].entry = e end;
end;

function waiters_of(s : slot_t) : 0..WAITERS;
var n : 0..WAITERS;
begin
  n := 0;
  for w : waiter_t do
    if !isundefined(waiter[w].slot) then
      if waiter[w].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function wakes_any(e : entry_t) : boolean;
begin
  return exists q : slot_t do entry[e].wake[q] end;
end;

function waiting(q : slot_t) : boolean;
begin
  return exists e : entry_t do entry[e].state != ENTRY_FREE & entry[e].wake[q] end;
end;

function shared_named(i : shared_t) : boolean;
begin
  return exists q : slot_t do exists k : pos_t do
    k < queue[q].len & queue[q].item[k].pri = NAMES_SHARED & queue[q].item[k].shared = i
  end end;
end;

function kept_named(q : slot_t) : boolean;
begin
  return exists k : pos_t do k < queue[q].len & queue[q].item[k].pri = NAMES_KEPT end;
end;

function head_page(q : slot_t) : page_t;
begin
  return queue[q].item[0].page;
end;

function head_write(q : slot_t) : boolean;
begin
  return queue[q].item[0].write;
end;

function quiet() : boolean;
begin
  return forall s : slot_t do live[s] = 0 end;
end;

-- The message model takes the exact outcome of the admission count: a miss
-- is accepted only if it finds a waiter record and an entry.
function admissible(p : page_t; write : boolean) : boolean;
begin
  if hit(p, write) then return true; end;
  if cached(p) & PLAN_PERMISSION_FAULT then return true; end;
  return free_waiter() & (open_match(p) | entry[0].state = ENTRY_FREE);
end;

function replay_possible(q : slot_t) : boolean;
var p : page_t;
begin
  p := head_page(q);
  if hit(p, head_write(q)) then return true; end;
  if cached(p) & PLAN_PERMISSION_FAULT then return true; end;
  if open_match(p) then
    if PLAN_REPLAY_WAITER then return free_waiter(); end;
    if PLAN_REPLAY_ENTRY then return entry[1].state = ENTRY_FREE; end;
    return true;
  end;
  return entry[1].state = ENTRY_FREE;
end;

-- ----------------------------------------------------------------------------
-- Messages to the hub
-- ----------------------------------------------------------------------------

procedure SendAts(e : entry_t; p : page_t);
begin
  assert isundefined(ats[e]) "ATS tag reused while outstanding";
  ats[e] := p;
end;

procedure SendPriShared(i : shared_t; p : page_t; write : boolean);
begin
  assert isundefined(pri_wait[i].page) "PRI index reused while outstanding";
  pri_shared[i].state := PRI_SENT;
  pri_shared[i].page := p;
  pri_wait[i].page := p;
  pri_wait[i].write := write;
end;

procedure SendPriKept(q : slot_t; p : page_t; write : boolean);
begin
  assert isundefined(pri_wait_kpt[q].page) "PRI index reused while outstanding";
  pri_kept[q].state := PRI_SENT;
  pri_kept[q].page := p;
  pri_wait_kpt[q].page := p;
  pri_wait_kpt[q].write := write;
end;

-- ----------------------------------------------------------------------------
-- Responses and order
-- ----------------------------------------------------------------------------

procedure Answer(s : slot_t; translation : boolean; ghost : ghost_t; head : boolean);
begin
  assert live[s] > 0 "request answered twice";
  if !head then
    assert queue[s].len = 0 "order: response passed parked work of its slot";
  end;
  if translation then
    assert ghost != DEAD "data: translation returned after its invalidation was done";
  end;
  live[s] := live[s] - 1;
end;

procedure Park(s : slot_t; p : page_t; write : boolean; kind : desc_kind_t; pri : pri_kind_t);
var n : len_t;
begin
  n := queue[s].len;
  assert n < QUEUE_DEPTH "park found its queue full";
  queue[s].item[n].page := p;
  queue[s].item[n].write := write;
  queue[s].item[n].kind := kind;
  queue[s].item[n].pri := pri;
  queue[s].len := n + 1;
end;

-- order decision at ORD for an operation that is not a queue head
procedure Ord(s : slot_t; p : page_t; write : boolean; translation : boolean; ghost : ghost_t);
begin
  if queue[s].len = 0 then
    Answer(s, translation, ghost, false);
  elsif translation then
    Park(s, p, write, DESC_REPLAY, NAMES_NONE);
  else
    Park(s, p, write, DESC_ERROR, NAMES_NONE);
  end;
end;

-- join, else a free shared entry, else "request not sent"
procedure ParkFault(s : slot_t; p : page_t; write : boolean);
var done : boolean;
begin
  done := false;

  for i : shared_t do
    if !done & pri_shared[i].state = PRI_SENT & pri_shared[i].page = p then
      Park(s, p, write, DESC_REPLAY, NAMES_SHARED);
      queue[s].item[queue[s].len - 1].shared := i;
      done := true;
    end;
  end;

  if !done & PLAN_JOIN_KEPT & pri_kept[s].state = PRI_SENT & pri_kept[s].page = p then
    Park(s, p, write, DESC_REPLAY, NAMES_KEPT);
    done := true;
  end;

  for i : shared_t do
    if !done & pri_shared[i].state = PRI_FREE then
      SendPriShared(i, p, write);
      Park(s, p, write, DESC_REPLAY, NAMES_SHARED);
      queue[s].item[queue[s].len - 1].shared := i;
      done := true;
    end;
  end;

  if !done then
    Park(s, p, write, DESC_REPLAY, NOT_SENT);
  end;
end;

procedure ReleasePri(q : slot_t);
var i : shared_t;
begin
  switch queue[q].item[0].pri
  case NAMES_SHARED:
    i := queue[q].item[0].shared;
    queue[q].item[0].pri := NAMES_NONE;
    undefine queue[q].item[0].shared;
    if !shared_named(i) then
      assert pri_shared[i].state != PRI_SENT "shared PRI entry freed with its request outstanding";
      undefine pri_shared[i];
      pri_shared[i].state := PRI_FREE;
    end;
  case NAMES_KEPT:
    queue[q].item[0].pri := NAMES_NONE;
    if !kept_named(q) then
      assert pri_kept[q].state != PRI_SENT "kept PRI entry freed with its request outstanding";
      undefine pri_kept[q];
      pri_kept[q].state := PRI_FREE;
    end;
  else
  end;
end;

procedure Dequeue(q : slot_t);
begin
  ReleasePri(q);
  for k : pos_t do
    if k + 1 < queue[q].len then
      queue[q].item[k] := queue[q].item[k + 1];
    end;
  end;
  undefine queue[q].item[queue[q].len - 1];
  queue[q].len := queue[q].len - 1;
end;

procedure AnswerHead(q : slot_t; translation : boolean; ghost : ghost_t);
begin
  Answer(q, translation, ghost, true);
  Dequeue(q);
end;

-- a head that faults again takes a free shared entry, else its kept one
procedure NewPri(q : slot_t);
var p : page_t; write : boolean; done : boolean;
begin
  p := head_page(q);
  write := head_write(q);
  done := false;
  ReleasePri(q);

  for i : shared_t do
    if !done & pri_shared[i].state = PRI_FREE then
      SendPriShared(i, p, write);
      queue[q].item[0].pri := NAMES_SHARED;
      queue[q].item[0].shared := i;
      done := true;
    end;
  end;

  if !done then
    assert pri_kept[q].state = PRI_FREE "kept PRI entry busy for a faulted head";
    SendPriKept(q, p, write);
    queue[q].item[0].pri := NAMES_KEPT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cache and tracker
-- ----------------------------------------------------------------------------

-- a page already present is refreshed in its own way
procedure Fill(p : page_t; o : outcome_t; ghost : ghost_t);
var done : boolean; perm : perm_t;
begin
  if o = CPL_RW then perm := PERM_RW; else perm := PERM_RO; end;
  done := false;

  for w : way_t do
    if !done & !isundefined(cache[w].page) & cache[w].page = p then
      cache[w].perm := perm;
      cache[w].ghost := ghost;
      done := true;
    end;
  end;

  for w : way_t do
    if !done & isundefined(cache[w].page) then
      cache[w].page := p;
      cache[w].perm := perm;
      cache[w].ghost := ghost;
      done := true;
    end;
  end;

  assert done "fill found no way";
end;

procedure FreeEntry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
  for q : slot_t do entry[e].wake[q] := false; end;
end;

procedure Allocate(e : entry_t; p : page_t);
begin
  assert entry[e].state = ENTRY_FREE "allocation of a busy tracker entry";
  entry[e].state := ENTRY_OPEN;
  entry[e].page := p;
  entry[e].stale := false;
  entry[e].ghost := FRESH;
  SendAts(e, p);
end;

procedure Attach(e : entry_t; s : slot_t; write : boolean);
var done : boolean;
begin
  done := false;
  for w : waiter_t do
    if !done & isundefined(waiter[w].slot) then
      waiter[w].slot := s;
      waiter[w].write := write;
      waiter[w].entry := e;
      done := true;
    end;
  end;
  assert done "no free waiter record";
end;

procedure Miss(s : slot_t; p : page_t; write : boolean);
begin
  if open_match(p) then
    Attach(open_index(p), s, write);
  else
    Allocate(0, p);
    Attach(0, s, write);
  end;
end;

procedure ReplayMiss(q : slot_t);
var p : page_t;
begin
  p := head_page(q);
  if open_match(p) then
    if PLAN_REPLAY_WAITER then
      Attach(open_index(p), q, head_write(q));
    elsif PLAN_REPLAY_ENTRY then
      Allocate(1, p);
      entry[1].wake[q] := true;
    else
      entry[open_index(p)].wake[q] := true;
    end;
  else
    Allocate(1, p);
    entry[1].wake[q] := true;
  end;
end;

-- completion outcome for a marked queue head
procedure Wake(q : slot_t; p : page_t; o : outcome_t);
begin
  assert queue[q].len > 0 "wake mask names an empty queue";
  assert head_page(q) = p "wake mask names a head of another page";
  if o = CPL_RW | (o = CPL_RO & !head_write(q)) then
    -- replays again
  elsif o = CPL_ERROR then
    if !PLAN_REPLAY_ERROR then
      AnswerHead(q, false, FRESH);
    end;
  else
    NewPri(q);
  end;
end;

-- ----------------------------------------------------------------------------
-- Steps
-- ----------------------------------------------------------------------------

function request_enabled(s : slot_t; p : page_t; write : boolean) : boolean;
begin
  return accepted < REQUESTS & live[s] < QUEUE_DEPTH & admissible(p, write);
end;

procedure Request(s : slot_t; p : page_t; write : boolean);
begin
  accepted := accepted + 1;
  live[s] := live[s] + 1;
  if hit(p, write) then
    Ord(s, p, write, true, hit_ghost(p));
  elsif cached(p) & PLAN_PERMISSION_FAULT then
    ParkFault(s, p, write);
  else
    Miss(s, p, write);
  end;
end;

function prefetch_enabled(p : page_t) : boolean;
begin
  return budget > 0 & entry[0].state = ENTRY_FREE & !open_match(p) & !cached(p);
end;

-- one waiter of a closed list, at ORD
procedure Walk(w : waiter_t; p : page_t; o : outcome_t; ghost : ghost_t);
var s : slot_t; write : boolean;
begin
  s := waiter[w].slot;
  write := waiter[w].write;
  undefine waiter[w];

  if o = CPL_RW | (o = CPL_RO & !write) then
    Ord(s, p, write, true, ghost);
  elsif o = CPL_ERROR then
    Ord(s, p, write, false, FRESH);
  else
    ParkFault(s, p, write);
  end;
end;

-- hub answer and its use at the port, in one step
procedure Complete(e : entry_t);
var p : page_t; o : outcome_t;
begin
  p := ats[e];
  undefine ats[e];
  assert entry[e].state = ENTRY_OPEN & entry[e].page = p "ATS completion for no open entry";

  switch host[p]
  case HOST_RO:       o := CPL_RO;
  case HOST_RW:       o := CPL_RW;
  case HOST_DISABLED: o := CPL_ERROR;
  else                o := CPL_ABSENT;
  end;

  -- stale: asked again for the waiters and marks it holds
  if entry[e].stale then
    if has_waiters(e) | wakes_any(e) then
      entry[e].stale := false;
      entry[e].ghost := FRESH;
      SendAts(e, p);
    else
      FreeEntry(e);
    end;
    return;
  end;

  if o = CPL_RO | o = CPL_RW then
    Fill(p, o, entry[e].ghost);
  end;
  for q : slot_t do
    if entry[e].wake[q] then
      entry[e].wake[q] := false;
      Wake(q, p, o);
    end;
  end;
  for w : waiter_t do
    if !isundefined(waiter[w].slot) then
      if waiter[w].entry = e then
        Walk(w, p, o, entry[e].ghost);
      end;
    end;
  end;
  FreeEntry(e);
end;

function head_error_enabled(q : slot_t) : boolean;
begin
  return queue[q].len > 0 & queue[q].item[0].kind = DESC_ERROR;
end;

function head_kept_enabled(q : slot_t) : boolean;
begin
  return queue[q].len > 0 & queue[q].item[0].pri = NOT_SENT & pri_kept[q].state = PRI_FREE;
end;

procedure HeadKept(q : slot_t);
begin
  SendPriKept(q, head_page(q), head_write(q));
  queue[q].item[0].pri := NAMES_KEPT;
end;

function head_failed(q : slot_t) : boolean;
begin
  return queue[q].len > 0
       & (  (queue[q].item[0].pri = NAMES_SHARED & pri_shared[queue[q].item[0].shared].state = PRI_FAILED)
          | (queue[q].item[0].pri = NAMES_KEPT & pri_kept[q].state = PRI_FAILED));
end;

function replay_enabled(q : slot_t) : boolean;
begin
  return queue[q].len > 0
       & queue[q].item[0].kind = DESC_REPLAY
       & (  queue[q].item[0].pri = NAMES_NONE
          | (queue[q].item[0].pri = NAMES_SHARED & pri_shared[queue[q].item[0].shared].state = PRI_GRANTED)
          | (queue[q].item[0].pri = NAMES_KEPT & pri_kept[q].state = PRI_GRANTED))
       & !waiting(q)
       & replay_possible(q);
end;

procedure Replay(q : slot_t);
var p : page_t;
begin
  p := head_page(q);
  if hit(p, head_write(q)) then
    AnswerHead(q, true, hit_ghost(p));
  elsif cached(p) & PLAN_PERMISSION_FAULT then
    NewPri(q);
  else
    ReplayMiss(q);
  end;
end;

-- a read is granted read-only (copy on write), a write read-write
function grant(h : host_t; write : boolean) : host_t;
begin
  if write then return HOST_RW; end;
  if h = HOST_ABSENT then return HOST_RO; end;
  return h;
end;

function refuses(h : host_t) : boolean;
begin
  return h = HOST_REFUSED | h = HOST_DISABLED;
end;

procedure AnswerPriShared(i : shared_t);
var p : page_t;
begin
  p := pri_wait[i].page;
  assert pri_shared[i].state = PRI_SENT & pri_shared[i].page = p "page response for no outstanding request";
  if refuses(host[p]) then
    pri_shared[i].state := PRI_FAILED;
  else
    host[p] := grant(host[p], pri_wait[i].write);
    pri_shared[i].state := PRI_GRANTED;
  end;
  undefine pri_wait[i];
end;

procedure AnswerPriKept(q : slot_t);
var p : page_t;
begin
  p := pri_wait_kpt[q].page;
  assert pri_kept[q].state = PRI_SENT & pri_kept[q].page = p "page response for no outstanding request";
  if refuses(host[p]) then
    pri_kept[q].state := PRI_FAILED;
  else
    host[p] := grant(host[p], pri_wait_kpt[q].write);
    pri_kept[q].state := PRI_GRANTED;
  end;
  undefine pri_wait_kpt[q];
end;

function invalidate_enabled(p : page_t; h : host_t) : boolean;
begin
  return budget > 0 & inv_state = INV_IDLE & (h = HOST_ABSENT | h = HOST_DISABLED);
end;

-- The host takes the page back or disables it, and invalidates it. What was
-- fetched before is marked here and counts as dead once the invalidation is
-- done.
procedure Invalidate(p : page_t; h : host_t);
begin
  budget := budget - 1;
  host[p] := h;
  inv_state := INV_ACCEPTED;
  inv_page := p;
  for w : way_t do
    if !isundefined(cache[w].page) & cache[w].page = p & cache[w].ghost = FRESH then
      cache[w].ghost := MARKED;
    end;
  end;
  for e : entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].page = p & entry[e].ghost = FRESH then
      entry[e].ghost := MARKED;
    end;
  end;
end;

function invalidation_done_enabled() : boolean;
begin
  return inv_state = INV_ACCEPTED;
end;

procedure InvalidationDone();
begin
  for w : way_t do
    if !isundefined(cache[w].page) & cache[w].page = inv_page then
      undefine cache[w];
    end;
  end;
  for e : entry_t do
    if entry[e].state = ENTRY_OPEN & entry[e].page = inv_page then
      entry[e].stale := true;
    end;
  end;

  for w : way_t do
    if !isundefined(cache[w].page) & cache[w].ghost = MARKED then cache[w].ghost := DEAD; end;
  end;
  for e : entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].ghost = MARKED then entry[e].ghost := DEAD; end;
  end;
  inv_state := INV_IDLE;
  undefine inv_page;
end;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

function inputs_enabled() : boolean;
begin
  return (exists s : slot_t do exists p : page_t do
            request_enabled(s, p, false) | request_enabled(s, p, true) end end)
       | (exists p : page_t do prefetch_enabled(p) end)
       | (budget > 0 & inv_state = INV_IDLE);
end;

-- one step of the engine or the hub, in a fixed order of preference
procedure DrainStep(var moved : boolean; verbose : boolean);
begin
  moved := false;

  if invalidation_done_enabled() then
    if verbose then put "\tdrain: invalidation done\n"; end;
    InvalidationDone();
    moved := true;
    return;
  end;

  for q : slot_t do
    if !moved & head_error_enabled(q) then
      if verbose then put "\tdrain: head returns error, "; put q; put "\n"; end;
      AnswerHead(q, false, FRESH);
      moved := true;
    end;
    if !moved & head_failed(q) then
      if verbose then put "\tdrain: head returns fault, "; put q; put "\n"; end;
      AnswerHead(q, false, FRESH);
      moved := true;
    end;
    if !moved & head_kept_enabled(q) then
      if verbose then put "\tdrain: head takes kept entry, "; put q; put "\n"; end;
      HeadKept(q);
      moved := true;
    end;
    if !moved & replay_enabled(q) then
      if verbose then put "\tdrain: head replays, "; put q; put "\n"; end;
      Replay(q);
      moved := true;
    end;
  end;
  if moved then return; end;

  for e : entry_t do
    if !moved & !isundefined(ats[e]) then
      if verbose then put "\tdrain: ATS completion, "; put e; put "\n"; end;
      Complete(e);
      moved := true;
    end;
  end;
  if moved then return; end;

  for i : shared_t do
    if !moved & !isundefined(pri_wait[i].page) then
      if verbose then put "\tdrain: page response, shared entry\n"; end;
      AnswerPriShared(i);
      moved := true;
    end;
  end;
  for q : slot_t do
    if !moved & !isundefined(pri_wait_kpt[q].page) then
      if verbose then put "\tdrain: page response, kept entry, "; put q; put "\n"; end;
      AnswerPriKept(q);
      moved := true;
    end;
  end;
end;

function live_count() : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for s : slot_t do n := n + live[s]; end;
  return n;
end;

-- Steps of the engine and the hub without new inputs until one more
-- request is answered. That is enough, because the state reached has less
-- work left or can take an input, and is checked in turn. A state whose
-- inputs are spent and that cannot drain this way is a deadlock or a
-- livelock.
procedure Drain(verbose : boolean; var result : boolean);
var steps : steps_t; moved : boolean; start : 0..REQUESTS;
begin
  start := live_count();
  steps := 0;
  moved := true;
  while start > 0 & live_count() = start & moved & steps < DRAIN_STEPS do
    DrainStep(moved, verbose);
    steps := steps + 1;
  end;
  result := start = 0 | live_count() < start;
  if verbose & !moved then put "\tdrain: no step left\n"; end;
  if verbose & moved & !result then put "\tdrain: step limit reached\n"; end;
end;

-- The state is put back after the drain. A failed drain is run again with
-- its steps printed ahead of the trace.
function drains() : boolean;
var
  saved_live     : live_t;
  saved_cache    : cache_t;
  saved_entry    : entries_t;
  saved_waiter   : waiters_t;
  saved_queue    : queues_t;
  saved_shared   : shared_a_t;
  saved_kept     : kept_a_t;
  saved_host     : hosts_t;
  saved_ats      : ats_t;
  saved_pri_wait : pri_wait_t;
  saved_kpt_wait : kept_msg_t;
  saved_inv      : inv_state_t;
  saved_inv_page : page_t;
  result         : boolean;
begin
  saved_live     := live;
  saved_cache    := cache;
  saved_entry    := entry;
  saved_waiter   := waiter;
  saved_queue    := queue;
  saved_shared   := pri_shared;
  saved_kept     := pri_kept;
  saved_host     := host;
  saved_ats      := ats;
  saved_pri_wait := pri_wait;
  saved_kpt_wait := pri_wait_kpt;
  saved_inv      := inv_state;
  undefine saved_inv_page;
  if !isundefined(inv_page) then saved_inv_page := inv_page; end;

  Drain(false, result);
  if !result then
    live         := saved_live;
    cache        := saved_cache;
    entry        := saved_entry;
    waiter       := saved_waiter;
    queue        := saved_queue;
    pri_shared   := saved_shared;
    pri_kept     := saved_kept;
    host         := saved_host;
    ats          := saved_ats;
    pri_wait     := saved_pri_wait;
    pri_wait_kpt := saved_kpt_wait;
    inv_state    := saved_inv;
    undefine inv_page;
    if !isundefined(saved_inv_page) then inv_page := saved_inv_page; end;
    Drain(true, result);
  end;

  live         := saved_live;
  cache        := saved_cache;
  entry        := saved_entry;
  waiter       := saved_waiter;
  queue        := saved_queue;
  pri_shared   := saved_shared;
  pri_kept     := saved_kept;
  host         := saved_host;
  ats          := saved_ats;
  pri_wait     := saved_pri_wait;
  pri_wait_kpt := saved_kpt_wait;
  inv_state    := saved_inv;
  undefine inv_page;
  if !isundefined(saved_inv_page) then inv_page := saved_inv_page; end;
  return result;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- A page starts absent, read-only or refused. Read-write comes from a
-- granted write and disabled from an invalidation.
ruleset h0 : start_host_t; h1 : start_host_t do
startstate "start"
var n : 0..PAGES;
begin
  for s : slot_t do live[s] := 0; end;
  undefine cache;
  undefine waiter;
  undefine queue;
  for q : slot_t do queue[q].len := 0; end;
  for e : entry_t do FreeEntry(e); end;
  undefine pri_shared;
  for i : shared_t do pri_shared[i].state := PRI_FREE; end;
  undefine pri_kept;
  for q : slot_t do pri_kept[q].state := PRI_FREE; end;

  n := 0;
  for p : page_t do
    switch (n = 0 ? h0 : h1)
    case START_ABSENT: host[p] := HOST_ABSENT;
    case START_RO:     host[p] := HOST_RO;
    case START_REFUSED: host[p] := HOST_REFUSED;
    end;
    n := n + 1;
  end;
  undefine ats;
  undefine pri_wait;
  undefine pri_wait_kpt;
  inv_state := INV_IDLE;
  undefine inv_page;

  accepted := 0;
  budget := SPONTANEOUS;
end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset s : slot_t; p : page_t; write : boolean do
rule "request"
  request_enabled(s, p, write)
==>
  Request(s, p, write);
end;
end;

ruleset p : page_t do
rule "prefetch"
  prefetch_enabled(p)
==>
  budget := budget - 1;
  Allocate(0, p);
end;
end;

ruleset e : entry_t do
rule "ATS completion"
  !isundefined(ats[e])
==>
  Complete(e);
end;
end;

ruleset q : slot_t do

rule "head returns error"
  head_error_enabled(q)
==>
  AnswerHead(q, false, FRESH);
end;

rule "head takes kept entry"
  head_kept_enabled(q)
==>
  HeadKept(q);
end;

rule "head returns fault"
  head_failed(q)
==>
  AnswerHead(q, false, FRESH);
end;

rule "head replays"
  replay_enabled(q)
==>
  Replay(q);
end;

rule "page response, kept entry"
  !isundefined(pri_wait_kpt[q].page)
==>
  AnswerPriKept(q);
end;

end;

ruleset i : shared_t do
rule "page response, shared entry"
  !isundefined(pri_wait[i].page)
==>
  AnswerPriShared(i);
end;
end;

ruleset p : page_t; h : host_t do
rule "invalidation accepted"
  invalidate_enabled(p, h)
==>
  Invalidate(p, h);
end;
end;

rule "invalidation done"
  invalidation_done_enabled()
==>
  InvalidationDone();
end;

rule "idle"
  quiet()
==>
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: a page is cached at most once"
  forall w : way_t do forall v : way_t do
    (w != v & !isundefined(cache[w].page) & !isundefined(cache[v].page)) -> cache[w].page != cache[v].page
  end end;

invariant "one open tracker entry per page"
  !(entry[0].state = ENTRY_OPEN & entry[1].state = ENTRY_OPEN & entry[0].page = entry[1].page);

invariant "a live request is held exactly once"
  forall s : slot_t do live[s] = waiters_of(s) + queue[s].len end;

invariant "a PRI entry in use is named"
  (forall i : shared_t do pri_shared[i].state != PRI_FREE -> shared_named(i) end)
  & (forall q : slot_t do pri_kept[q].state != PRI_FREE -> kept_named(q) end);

invariant "a named PRI entry is in use"
  forall q : slot_t do forall k : pos_t do
    k < queue[q].len ->
      ((queue[q].item[k].pri = NAMES_SHARED -> pri_shared[queue[q].item[k].shared].state != PRI_FREE)
     & (queue[q].item[k].pri = NAMES_KEPT -> pri_kept[q].state != PRI_FREE))
  end end;

invariant "deadlock: every accepted request can still be answered"
  inputs_enabled() | drains();

-- ----------------------------------------------------------------------------
-- Cases the run must reach
-- ----------------------------------------------------------------------------

cover "three descriptors in one queue"
  exists q : slot_t do queue[q].len = QUEUE_DEPTH end;

cover "two waiters on one entry"
  forall w : waiter_t do !isundefined(waiter[w].slot) & waiter[w].entry = 0 end;

cover "a descriptor parked as request not sent"
  exists q : slot_t do exists k : pos_t do k < queue[q].len & queue[q].item[k].pri = NOT_SENT end end;

cover "a later descriptor of the head's page while the head holds its kept entry"
  exists q : slot_t do exists k : pos_t do
    k > 0 & k < queue[q].len & queue[q].item[0].pri = NAMES_KEPT & pri_kept[q].state = PRI_SENT
    & queue[q].item[k].page = head_page(q)
  end end;

cover "two queue heads marked in one wake mask"
  exists e : entry_t do forall q : slot_t do entry[e].wake[q] end end;

cover "ATS request outstanding for a stale entry"
  exists e : entry_t do entry[e].state = ENTRY_OPEN & entry[e].stale & !isundefined(ats[e]) end;

cover "error pending for an entry that wakes a head"
  exists e : entry_t do
    !isundefined(ats[e]) & host[ats[e]] = HOST_DISABLED & !entry[e].stale & wakes_any(e)
  end;

cover "fault pending for an entry that wakes a head"
  exists e : entry_t do
    !isundefined(ats[e]) & (host[ats[e]] = HOST_ABSENT | host[ats[e]] = HOST_REFUSED)
    & !entry[e].stale & wakes_any(e)
  end;

cover "write head waits on an entry while its page is cached read-only"
  exists q : slot_t do
    queue[q].len > 0 & head_write(q) & waiting(q)
    & cached(head_page(q)) & !hit(head_page(q), true)
  end;

cover "write descriptor names a read page request"
  exists q : slot_t do exists k : pos_t do
    k < queue[q].len & queue[q].item[k].pri = NAMES_SHARED & queue[q].item[k].write
    & !isundefined(pri_wait[queue[q].item[k].shared].page)
    & !pri_wait[queue[q].item[k].shared].write
  end end;

cover "translation of a marked way returned before the invalidation is done"
  inv_state = INV_ACCEPTED & exists w : way_t do !isundefined(cache[w].page) & cache[w].ghost = MARKED end;
