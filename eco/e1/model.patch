diff -ru a/model/messages.m b/model/messages.m
--- a/model/messages.m
+++ b/model/messages.m
@@ -78,10 +78,12 @@
     kind   : desc_kind_t;
     pri    : pri_kind_t;
     shared : shared_t;             -- NAMES_SHARED only
+    rank   : pos_t;                -- place in its queue, kept through every shift
   end;
   queue_rec_t : record
-    len  : len_t;
-    item : array [pos_t] of desc_t;
+    len     : len_t;
+    item    : array [pos_t] of desc_t;
+    refault : boolean;             -- the head faulted again, its page request not yet made
   end;
 
   pri_state_t : enum {PRI_FREE, PRI_SENT, PRI_GRANTED, PRI_FAILED};
@@ -140,6 +142,12 @@
   prefetch_count     : 0..2;
   allocated_disabled : boolean;    -- a prefetch entry allocated while the enable was 0
 
+  -- replay hold
+  replay_hold : boolean;           -- CONTROL.replay_hold, as the replay issue sees it
+  issued_held : boolean;           -- a head replayed or was returned while held
+  own_held    : boolean;           -- a head made its own page request while held
+  unsent_free : boolean;           -- a fault parked "request not sent" beside a free shared entry
+
 -- ----------------------------------------------------------------------------
 -- Queries
 -- ----------------------------------------------------------------------------
@@ -345,7 +353,11 @@
   queue[s].item[n].write := write;
   queue[s].item[n].kind := kind;
   queue[s].item[n].pri := pri;
+  queue[s].item[n].rank := n;
   queue[s].len := n + 1;
+  if pri = NOT_SENT & exists i : shared_t do pri_shared[i].state = PRI_FREE end then
+    unsent_free := true;
+  end;
 end;
 
 -- order decision at ORD for an operation that is not a queue head
@@ -381,6 +393,7 @@
 
   for i : shared_t do
     if !done & pri_shared[i].state = PRI_FREE then
+      cover "page request of a shared entry sent at a park while held" replay_hold;
       SendPriShared(i, p, write);
       Park(s, p, write, DESC_REPLAY, NAMES_SHARED);
       queue[s].item[queue[s].len - 1].shared := i;
@@ -417,20 +430,46 @@
   end;
 end;
 
+-- A hold with every queue empty changes nothing until a descriptor parks,
+-- so it is forgotten when the last one leaves, to keep the run short.
 procedure Dequeue(q : slot_t);
 begin
   ReleasePri(q);
   for k : pos_t do
     if k + 1 < queue[q].len then
       queue[q].item[k] := queue[q].item[k + 1];
+      if queue[q].item[k].rank > 0 then
+        queue[q].item[k].rank := queue[q].item[k].rank - 1;
+      end;
     end;
   end;
   undefine queue[q].item[queue[q].len - 1];
   queue[q].len := queue[q].len - 1;
+  queue[q].refault := false;
+  if forall s : slot_t do queue[s].len = 0 end then
+    replay_hold := false;
+  end;
+end;
+
+-- A head is returned, replays or makes its own page request only when the
+-- replay unit issues it, which at this level is the step itself.
+procedure Issued();
+begin
+  if replay_hold then
+    issued_held := true;
+  end;
+end;
+
+procedure OwnRequest();
+begin
+  if replay_hold then
+    own_held := true;
+  end;
 end;
 
 procedure AnswerHead(q : slot_t; translation : boolean; ghost : ghost_t);
 begin
+  Issued();
   Answer(q, translation, ghost, true);
   Dequeue(q);
 end;
@@ -439,6 +478,7 @@
 procedure NewPri(q : slot_t);
 var p : page_t; write : boolean; done : boolean;
 begin
+  OwnRequest();
   p := head_page(q);
   write := head_write(q);
   done := false;
@@ -603,11 +643,13 @@
   if o = CPL_RW | (o = CPL_RO & !head_write(q)) then
     -- replays again
   elsif o = CPL_ERROR then
+    -- returned with the error at its next issue
     if !PLAN_REPLAY_ERROR then
-      AnswerHead(q, false, FRESH);
+      queue[q].item[0].kind := DESC_ERROR;
     end;
   else
-    NewPri(q);
+    -- new page request at its next issue
+    queue[q].refault := true;
   end;
 end;
 
@@ -713,10 +755,23 @@
 
 procedure HeadKept(q : slot_t);
 begin
+  OwnRequest();
   SendPriKept(q, head_page(q), head_write(q));
   queue[q].item[0].pri := NAMES_KEPT;
 end;
 
+-- the head that faulted again takes its new PRI entry when it is issued
+function head_refault_enabled(q : slot_t) : boolean;
+begin
+  return queue[q].len > 0 & queue[q].refault;
+end;
+
+procedure HeadRefault(q : slot_t);
+begin
+  queue[q].refault := false;
+  NewPri(q);
+end;
+
 function head_failed(q : slot_t) : boolean;
 begin
   return queue[q].len > 0
@@ -727,6 +782,7 @@
 function replay_enabled(q : slot_t) : boolean;
 begin
   return queue[q].len > 0
+       & !queue[q].refault
        & queue[q].item[0].kind = DESC_REPLAY
        & (  queue[q].item[0].pri = NAMES_NONE
           | (queue[q].item[0].pri = NAMES_SHARED & pri_shared[queue[q].item[0].shared].state = PRI_GRANTED)
@@ -735,9 +791,17 @@
        & replay_possible(q);
 end;
 
+-- a step of the head that the replay unit takes when it issues the head
+function head_pending(q : slot_t) : boolean;
+begin
+  return head_error_enabled(q) | head_kept_enabled(q) | head_refault_enabled(q)
+       | head_failed(q) | replay_enabled(q);
+end;
+
 procedure Replay(q : slot_t);
 var p : page_t;
 begin
+  Issued();
   p := head_page(q);
   if hit(p, head_write(q)) then
     AnswerHead(q, true, hit_ghost(p));
@@ -869,22 +933,27 @@
   end;
 
   for q : slot_t do
-    if !moved & head_error_enabled(q) then
+    if !moved & !replay_hold & head_error_enabled(q) then
       if verbose then put "\tdrain: head returns error, "; put q; put "\n"; end;
       AnswerHead(q, false, FRESH);
       moved := true;
     end;
-    if !moved & head_failed(q) then
+    if !moved & !replay_hold & head_failed(q) then
       if verbose then put "\tdrain: head returns fault, "; put q; put "\n"; end;
       AnswerHead(q, false, FRESH);
       moved := true;
     end;
-    if !moved & head_kept_enabled(q) then
+    if !moved & !replay_hold & head_kept_enabled(q) then
       if verbose then put "\tdrain: head takes kept entry, "; put q; put "\n"; end;
       HeadKept(q);
       moved := true;
     end;
-    if !moved & replay_enabled(q) then
+    if !moved & !replay_hold & head_refault_enabled(q) then
+      if verbose then put "\tdrain: head takes a new PRI entry, "; put q; put "\n"; end;
+      HeadRefault(q);
+      moved := true;
+    end;
+    if !moved & !replay_hold & replay_enabled(q) then
       if verbose then put "\tdrain: head replays, "; put q; put "\n"; end;
       Replay(q);
       moved := true;
@@ -915,6 +984,13 @@
       moved := true;
     end;
   end;
+
+  -- the host releases the hold once nothing else moves
+  if !moved & replay_hold then
+    if verbose then put "\tdrain: hold released\n"; end;
+    replay_hold := false;
+    moved := true;
+  end;
 end;
 
 function live_count() : 0..REQUESTS;
@@ -964,6 +1040,10 @@
   saved_inv_page : page_t;
   saved_count    : 0..2;
   saved_enable   : boolean;
+  saved_hold     : boolean;
+  saved_issued   : boolean;
+  saved_own      : boolean;
+  saved_unsent   : boolean;
   result         : boolean;
 begin
   saved_live     := live;
@@ -983,6 +1063,10 @@
   saved_count    := prefetch_count;
   undefine saved_enable;
   if !isundefined(prefetch_enable) then saved_enable := prefetch_enable; end;
+  saved_hold     := replay_hold;
+  saved_issued   := issued_held;
+  saved_own      := own_held;
+  saved_unsent   := unsent_free;
 
   Drain(false, result);
   if !result then
@@ -1003,6 +1087,10 @@
     prefetch_count := saved_count;
     undefine prefetch_enable;
     if !isundefined(saved_enable) then prefetch_enable := saved_enable; end;
+    replay_hold  := saved_hold;
+    issued_held  := saved_issued;
+    own_held     := saved_own;
+    unsent_free  := saved_unsent;
     Drain(true, result);
   end;
 
@@ -1023,6 +1111,10 @@
   prefetch_count := saved_count;
   undefine prefetch_enable;
   if !isundefined(saved_enable) then prefetch_enable := saved_enable; end;
+  replay_hold  := saved_hold;
+  issued_held  := saved_issued;
+  own_held     := saved_own;
+  unsent_free  := saved_unsent;
   return result;
 end;
 
@@ -1040,7 +1132,10 @@
   undefine cache;
   undefine waiter;
   undefine queue;
-  for q : slot_t do queue[q].len := 0; end;
+  for q : slot_t do
+    queue[q].len := 0;
+    queue[q].refault := false;
+  end;
   for e : entry_t do FreeEntry(e); end;
   undefine pri_shared;
   for i : shared_t do pri_shared[i].state := PRI_FREE; end;
@@ -1068,6 +1163,11 @@
   prefetch_enable := true;
   prefetch_count := 0;
   allocated_disabled := false;
+
+  replay_hold := false;
+  issued_held := false;
+  own_held := false;
+  unsent_free := false;
 end;
 end;
 
@@ -1104,6 +1204,27 @@
   prefetch_enable := true;
 end;
 
+-- Only the steps of a head read the hold, so a write is taken only where
+-- one of them could be taken. A write at any other step has the outcome of
+-- one at the next step at which that holds, and leaving it out keeps the
+-- run within its time.
+rule "replay hold written 1"
+  !replay_hold & exists q : slot_t do head_pending(q) end
+==>
+  replay_hold := true;
+end;
+
+rule "replay hold written 0"
+  replay_hold & exists q : slot_t do head_pending(q) end
+==>
+  cover "hold released with parked work" exists q : slot_t do queue[q].len > 0 end;
+  cover "hold released with a head that waits for its own page request"
+    exists q : slot_t do
+      queue[q].len > 0 & (queue[q].refault | queue[q].item[0].pri = NOT_SENT)
+    end;
+  replay_hold := false;
+end;
+
 ruleset e : entry_t do
 rule "ATS completion"
   !isundefined(ats[e])
@@ -1115,25 +1236,31 @@
 ruleset q : slot_t do
 
 rule "head returns error"
-  head_error_enabled(q)
+  !replay_hold & head_error_enabled(q)
 ==>
   AnswerHead(q, false, FRESH);
 end;
 
 rule "head takes kept entry"
-  head_kept_enabled(q)
+  !replay_hold & head_kept_enabled(q)
 ==>
   HeadKept(q);
 end;
 
 rule "head returns fault"
-  head_failed(q)
+  !replay_hold & head_failed(q)
 ==>
   AnswerHead(q, false, FRESH);
 end;
 
+rule "head takes a new PRI entry"
+  !replay_hold & head_refault_enabled(q)
+==>
+  HeadRefault(q);
+end;
+
 rule "head replays"
-  replay_enabled(q)
+  !replay_hold & replay_enabled(q)
 ==>
   Replay(q);
 end;
@@ -1211,6 +1338,20 @@
 invariant "prefetch: the count equals the open prefetch entries"
   prefetch_count = unjoined_count();
 
+invariant "hold: no replay issued while held"
+  !issued_held;
+
+invariant "hold: no own page request of a head while held"
+  !own_held;
+
+invariant "hold: a faulted park sends its page request while a shared entry is free"
+  !unsent_free;
+
+invariant "order: parked descriptors keep their queue order"
+  forall q : slot_t do forall k : pos_t do
+    k < queue[q].len -> queue[q].item[k].rank = k
+  end end;
+
 -- ----------------------------------------------------------------------------
 -- Cases the run must reach
 -- ----------------------------------------------------------------------------
@@ -1272,3 +1413,18 @@
   SPONTANEOUS = 1
   | (!isundefined(prefetch_enable) & !prefetch_enable
      & exists e : entry_t do unjoined(e) & entry[e].stale end);
+
+cover "head with a repeat fault while held"
+  replay_hold & exists q : slot_t do queue[q].len > 0 & queue[q].refault end;
+
+cover "head parked as request not sent while held"
+  replay_hold & exists q : slot_t do queue[q].len > 0 & queue[q].item[0].pri = NOT_SENT end;
+
+cover "queue full while held"
+  replay_hold & exists q : slot_t do queue[q].len = QUEUE_DEPTH end;
+
+cover "head waits for the completion of its replay while held"
+  replay_hold & exists q : slot_t do waiting(q) end;
+
+cover "head with an error status while held"
+  replay_hold & exists q : slot_t do queue[q].len > 0 & queue[q].item[0].kind = DESC_ERROR end;
diff -ru a/model/pipeline.m b/model/pipeline.m
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -33,6 +33,10 @@
   PLAN_NO_WAY_CLAIM   : false;   -- an open fill does not claim its way
   PLAN_NO_SEL_FORWARD : false;   -- younger operations miss the update made at SEL
 
+  -- Every shared PRI entry is taken by faults of other sets, so a fault
+  -- parks "request not sent" and its head takes its kept entry.
+  PRI_FULL : false;
+
 -- ----------------------------------------------------------------------------
 -- Types
 -- ----------------------------------------------------------------------------
@@ -122,11 +126,14 @@
 
   desc_kind_t : enum {DESC_ORDER, DESC_FAULT};
   desc_t : record
-    id    : id_t;
-    page  : page_t;
-    write : boolean;
-    kind  : desc_kind_t;
-    pri   : boolean;           -- page response outstanding
+    id     : id_t;
+    page   : page_t;
+    write  : boolean;
+    kind   : desc_kind_t;
+    pri    : boolean;          -- page response outstanding
+    own    : boolean;          -- the head's own page request not yet made
+    unsent : boolean;          -- parked as "request not sent"
+    rank   : pos_t;            -- place in its queue, kept through every shift
   end;
   queue_rec_t : record
     len  : count_t;
@@ -176,6 +183,12 @@
   candidate          : page_t;     -- allocation stage, undefined when empty
   allocated_disabled : boolean;    -- a prefetch entry allocated while the enable was 0
 
+  -- replay hold
+  replay_hold : boolean;       -- the register beside the replay issue
+  issued_held : boolean;       -- a replay issued while held
+  own_held    : boolean;       -- a head made its own page request while held
+  unsent_free : boolean;       -- a fault parked without its page request though an entry was free
+
   inv_state : inv_state_t;
   inv_page  : page_t;
   inv_way   : way_t;           -- way found by the probe, undefined if none
@@ -361,7 +374,8 @@
 
 function head_ready(s : slot_t) : boolean;
 begin
-  return queue[s].len > 0 & !queue[s].item[0].pri & !replaying[s] & !waiting(s);
+  return !replay_hold & queue[s].len > 0 & !queue[s].item[0].pri & !queue[s].item[0].own
+       & !replaying[s] & !waiting(s);
 end;
 
 function quiet() : boolean;
@@ -422,17 +436,44 @@
   queue[o.slot].item[n].page := o.page;
   queue[o.slot].item[n].write := o.write;
   queue[o.slot].item[n].kind := kind;
-  queue[o.slot].item[n].pri := kind = DESC_FAULT;
+  queue[o.slot].item[n].pri := kind = DESC_FAULT & !PRI_FULL;
+  queue[o.slot].item[n].own := kind = DESC_FAULT & PRI_FULL;
+  queue[o.slot].item[n].unsent := kind = DESC_FAULT & PRI_FULL;
+  queue[o.slot].item[n].rank := n;
   queue[o.slot].len := n + 1;
+  if kind = DESC_FAULT & !PRI_FULL & !queue[o.slot].item[n].pri then
+    unsent_free := true;
+  end;
+  cover "fault parked with its page request while held"
+    PRI_FULL | (queue[o.slot].item[n].pri & replay_hold);
 end;
 
+-- A hold with every queue empty changes nothing until a descriptor parks,
+-- so it is forgotten when the last one leaves, to keep the run short.
 procedure Dequeue(s : slot_t);
 begin
   for k : pos_t do
-    if k + 1 < queue[s].len then queue[s].item[k] := queue[s].item[k + 1]; end;
+    if k + 1 < queue[s].len then
+      queue[s].item[k] := queue[s].item[k + 1];
+      if queue[s].item[k].rank > 0 then
+        queue[s].item[k].rank := queue[s].item[k].rank - 1;
+      end;
+    end;
   end;
   undefine queue[s].item[queue[s].len - 1];
   queue[s].len := queue[s].len - 1;
+  if forall q : slot_t do queue[q].len = 0 end then
+    replay_hold := false;
+  end;
+end;
+
+-- the page request that a head makes itself when the replay unit judges it
+procedure OwnRequest(s : slot_t);
+begin
+  if replay_hold then own_held := true; end;
+  queue[s].item[0].own := false;
+  queue[s].item[0].unsent := false;
+  queue[s].item[0].pri := true;
 end;
 
 -- ----------------------------------------------------------------------------
@@ -834,7 +875,7 @@
       entry[e].wake[s] := false;
       assert queue[s].len > 0 "wake mask names an empty queue";
       if !(o.outcome = CPL_RW | (o.outcome = CPL_RO & !queue[s].item[0].write)) then
-        queue[s].item[0].pri := true;
+        queue[s].item[0].own := true;
       end;
     end;
   end;
@@ -943,6 +984,7 @@
   end;
   if o.kind = OP_REPLAY then
     replaying[o.slot] := false;
+    cover "replay discarded at ORD while held" o.result = RES_DISCARD & replay_hold;
   end;
 
   switch o.result
@@ -1110,6 +1152,7 @@
   -- replay of a queue head
   for s : slot_t do
     if isundefined(next.kind) & head_ready(s) then
+      if replay_hold then issued_held := true; end;
       next.kind := OP_REPLAY;
       next.id := queue[s].item[0].id;
       next.slot := s;
@@ -1195,10 +1238,31 @@
   end;
 end;
 
+-- The replay unit reads a head that needs its own page request like any
+-- other replay and makes the request as it judges it, which takes no
+-- pipeline slot. One head is judged at an edge.
+function own_ready(s : slot_t) : boolean;
+begin
+  return !replay_hold & queue[s].len > 0 & queue[s].item[0].own & !replaying[s] & !waiting(s);
+end;
+
+procedure JudgeOwn();
+var done : boolean;
+begin
+  done := false;
+  for s : slot_t do
+    if !done & own_ready(s) then
+      OwnRequest(s);
+      done := true;
+    end;
+  end;
+end;
+
 procedure Cycle();
 var c : count_t; lru : way_t; next_plan : op_t; next_ready : boolean;
 begin
   PrefetchStage();
+  JudgeOwn();
 
   -- plan and ready registers for the next edge
   PlanNext(next_plan);
@@ -1292,7 +1356,9 @@
 -- Edges without new inputs, each with at most one hub event (a read-write
 -- completion once no fill is open, else a page response), until one more
 -- request is answered. That is enough, because the state reached has less
--- work left or can take an input, and is checked in turn.
+-- work left or can take an input, and is checked in turn. A hold is kept
+-- until the pipeline is empty and the hub has nothing left to answer, and
+-- then released by the host.
 procedure Drain(verbose : boolean; var result : boolean);
 var cycles : cycles_t; start : 0..REQUESTS; done : boolean;
 begin
@@ -1315,6 +1381,10 @@
         end;
       end;
     end;
+    if !done & replay_hold & isundefined(plan.kind) & forall t : stage_t do isundefined(pipe[t].kind) end then
+      if verbose then put "\tdrain: hold released\n"; end;
+      replay_hold := false;
+    end;
     if verbose then ShowCycle(cycles); end;
     Cycle();
     cycles := cycles + 1;
@@ -1348,6 +1418,10 @@
   saved_enable     : boolean;
   saved_candidate  : page_t;
   saved_disabled   : boolean;
+  saved_hold       : boolean;
+  saved_issued     : boolean;
+  saved_own        : boolean;
+  saved_unsent     : boolean;
   result           : boolean;
   pass             : 0..2;
 begin
@@ -1377,6 +1451,10 @@
   undefine saved_candidate;
   if !isundefined(candidate) then saved_candidate := candidate; end;
   saved_disabled   := allocated_disabled;
+  saved_hold       := replay_hold;
+  saved_issued     := issued_held;
+  saved_own        := own_held;
+  saved_unsent     := unsent_free;
 
   pass := 0;
   result := false;
@@ -1410,6 +1488,10 @@
     undefine candidate;
     if !isundefined(saved_candidate) then candidate := saved_candidate; end;
     allocated_disabled := saved_disabled;
+    replay_hold := saved_hold;
+    issued_held := saved_issued;
+    own_held    := saved_own;
+    unsent_free := saved_unsent;
   end;
   return result;
 end;
@@ -1446,6 +1528,10 @@
   prefetch_count := 0;
   undefine candidate;
   allocated_disabled := false;
+  replay_hold := false;
+  issued_held := false;
+  own_held := false;
+  unsent_free := false;
   inv_state := INV_IDLE;
   undefine inv_page;
   undefine inv_way;
@@ -1548,6 +1634,7 @@
 rule "edge with a page response"
   k < queue[s].len & queue[s].item[k].pri
 ==>
+  cover "page response while held" replay_hold;
   queue[s].item[k].pri := false;
   Cycle();
 end;
@@ -1583,6 +1670,32 @@
   prefetch_enable := true;
 end;
 
+-- The host writes CONTROL between two edges. The model holds only the
+-- register beside the replay issue, since a write can come at any edge.
+-- Only the issue reads it, so a write is taken only while a head could be
+-- issued or judged or its replay is in flight. A write at any other edge
+-- has the outcome of one at the next edge at which that holds, and leaving
+-- it out keeps the run within its time.
+function issue_pending() : boolean;
+begin
+  return exists s : slot_t do queue[s].len > 0 & !queue[s].item[0].pri & !waiting(s) end;
+end;
+
+rule "replay hold written 1"
+  !replay_hold & issue_pending()
+==>
+  replay_hold := true;
+end;
+
+rule "replay hold written 0"
+  replay_hold & issue_pending()
+==>
+  cover "hold released with parked work" exists s : slot_t do queue[s].len > 0 end;
+  cover "hold released with a head that waits for its own page request"
+    exists s : slot_t do queue[s].len > 0 & queue[s].item[0].own end;
+  replay_hold := false;
+end;
+
 -- ----------------------------------------------------------------------------
 -- Properties
 -- ----------------------------------------------------------------------------
@@ -1623,6 +1736,20 @@
 invariant "prefetch: the count equals the open prefetch entries"
   prefetch_count = unjoined_count();
 
+invariant "hold: no replay issued while held"
+  !issued_held;
+
+invariant "hold: no own page request of a head while held"
+  !own_held;
+
+invariant "hold: a faulted park sends its page request while a shared entry is free"
+  !unsent_free;
+
+invariant "order: parked descriptors keep their queue order"
+  forall s : slot_t do forall k : pos_t do
+    k < queue[s].len -> queue[s].item[k].rank = k
+  end end;
+
 -- ----------------------------------------------------------------------------
 -- Cases the run must reach
 -- ----------------------------------------------------------------------------
@@ -1678,3 +1805,19 @@
   SPONTANEOUS = 1
   | (!isundefined(prefetch_enable) & !prefetch_enable
      & exists e : entry_t do unjoined(e) & entry[e].stale end);
+
+cover "replay in flight while held"
+  replay_hold & (planned(OP_REPLAY) | exists t : stage_t do is(t, OP_REPLAY) end);
+
+-- A fault parks "request not sent" only when every shared entry is taken,
+-- so each of the two covers below is reached in one of the two runs.
+cover "head with a repeat fault while held"
+  PRI_FULL
+  | (replay_hold & exists s : slot_t do queue[s].len > 0 & queue[s].item[0].own end);
+
+cover "head parked as request not sent while held"
+  !PRI_FULL
+  | (replay_hold & exists s : slot_t do queue[s].len > 0 & queue[s].item[0].unsent end);
+
+cover "queue holds off the intake while held"
+  replay_hold & exists s : slot_t do queue[s].len + 2 > QUEUE_DEPTH end;
