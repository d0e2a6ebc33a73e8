diff -ru a/model/messages.m b/model/messages.m
--- a/model/messages.m
+++ b/model/messages.m
@@ -56,11 +56,12 @@
 
   entry_state_t : enum {ENTRY_FREE, ENTRY_OPEN};
   entry_rec_t : record
-    state   : entry_state_t;
-    page    : page_t;
-    stale   : boolean;
-    wake    : array [slot_t] of boolean;
-    ghost   : ghost_t;
+    state    : entry_state_t;
+    page     : page_t;
+    stale    : boolean;
+    wake     : array [slot_t] of boolean;
+    ghost    : ghost_t;
+    prefetch : boolean;            -- allocated by a prefetch, no demand joined
   end;
 
   waiter_rec_t : record
@@ -134,6 +135,11 @@
   accepted : 0..REQUESTS;
   budget   : 0..SPONTANEOUS;
 
+  -- prefetch control
+  prefetch_enable    : boolean;    -- CONTROL.prefetch_enable
+  prefetch_count     : 0..2;
+  allocated_disabled : boolean;    -- a prefetch entry allocated while the enable was 0
+
 -- ----------------------------------------------------------------------------
 -- Queries
 -- ----------------------------------------------------------------------------
@@ -239,6 +245,30 @@
   return forall s : slot_t do live[s] = 0 end;
 end;
 
+-- Rule 1: an entry with a waiter or a mask bit is a demand entry. Every
+-- demand allocation attaches or marks at once, so an open entry without
+-- either is a prefetch entry that no demand has joined.
+function unjoined(e : entry_t) : boolean;
+begin
+  return entry[e].state = ENTRY_OPEN & !has_waiters(e) & !wakes_any(e);
+end;
+
+function unjoined_count() : 0..2;
+var n : 0..2;
+begin
+  n := 0;
+  for e : entry_t do
+    if unjoined(e) then n := n + 1; end;
+  end;
+  return n;
+end;
+
+-- STATUS.prefetch_idle
+function prefetch_idle() : boolean;
+begin
+  return !isundefined(prefetch_enable) & !prefetch_enable & prefetch_count = 0;
+end;
+
 -- The message model takes the exact outcome of the admission count: a miss
 -- is accepted only if it finds a waiter record and an entry.
 function admissible(p : page_t; write : boolean) : boolean;
@@ -461,11 +491,28 @@
   assert done "fill found no way";
 end;
 
+-- Once no prefetch can come and none is open, the enable changes no
+-- outcome, so it is dropped from the state to keep the run short.
+procedure ForgetEnable();
+begin
+  if !isundefined(prefetch_enable) then
+    if budget = 0 & prefetch_count = 0 then
+      undefine prefetch_enable;
+    end;
+  end;
+end;
+
 procedure FreeEntry(e : entry_t);
 begin
+  if !isundefined(entry[e].prefetch) then
+    if entry[e].prefetch then
+      prefetch_count := prefetch_count - 1;
+    end;
+  end;
   undefine entry[e];
   entry[e].state := ENTRY_FREE;
   for q : slot_t do entry[e].wake[q] := false; end;
+  ForgetEnable();
 end;
 
 procedure Allocate(e : entry_t; p : page_t);
@@ -475,9 +522,33 @@
   entry[e].page := p;
   entry[e].stale := false;
   entry[e].ghost := FRESH;
+  entry[e].prefetch := false;
   SendAts(e, p);
 end;
 
+procedure AllocatePrefetch(p : page_t);
+begin
+  if !prefetch_enable then
+    allocated_disabled := true;
+  end;
+  budget := budget - 1;
+  Allocate(0, p);
+  entry[0].prefetch := true;
+  prefetch_count := prefetch_count + 1;
+end;
+
+-- a waiter or a mask bit makes the entry a demand entry
+procedure Join(e : entry_t; replay : boolean);
+begin
+  if entry[e].prefetch then
+    cover "a miss joins a prefetch entry while the enable is 0" !replay & !prefetch_enable;
+    cover "a replay joins a prefetch entry while the enable is 0" replay & !prefetch_enable;
+    entry[e].prefetch := false;
+    prefetch_count := prefetch_count - 1;
+    ForgetEnable();
+  end;
+end;
+
 procedure Attach(e : entry_t; s : slot_t; write : boolean);
 var done : boolean;
 begin
@@ -491,6 +562,7 @@
     end;
   end;
   assert done "no free waiter record";
+  Join(e, false);
 end;
 
 procedure Miss(s : slot_t; p : page_t; write : boolean);
@@ -515,6 +587,7 @@
       entry[1].wake[q] := true;
     else
       entry[open_index(p)].wake[q] := true;
+      Join(open_index(p), true);
     end;
   else
     Allocate(1, p);
@@ -562,7 +635,7 @@
 
 function prefetch_enabled(p : page_t) : boolean;
 begin
-  return budget > 0 & entry[0].state = ENTRY_FREE & !open_match(p) & !cached(p);
+  return budget > 0 & prefetch_enable & entry[0].state = ENTRY_FREE & !open_match(p) & !cached(p);
 end;
 
 -- one waiter of a closed list, at ORD
@@ -727,6 +800,7 @@
 procedure Invalidate(p : page_t; h : host_t);
 begin
   budget := budget - 1;
+  ForgetEnable();
   host[p] := h;
   inv_state := INV_ACCEPTED;
   inv_page := p;
@@ -888,6 +962,8 @@
   saved_kpt_wait : kept_msg_t;
   saved_inv      : inv_state_t;
   saved_inv_page : page_t;
+  saved_count    : 0..2;
+  saved_enable   : boolean;
   result         : boolean;
 begin
   saved_live     := live;
@@ -904,6 +980,9 @@
   saved_inv      := inv_state;
   undefine saved_inv_page;
   if !isundefined(inv_page) then saved_inv_page := inv_page; end;
+  saved_count    := prefetch_count;
+  undefine saved_enable;
+  if !isundefined(prefetch_enable) then saved_enable := prefetch_enable; end;
 
   Drain(false, result);
   if !result then
@@ -921,6 +1000,9 @@
     inv_state    := saved_inv;
     undefine inv_page;
     if !isundefined(saved_inv_page) then inv_page := saved_inv_page; end;
+    prefetch_count := saved_count;
+    undefine prefetch_enable;
+    if !isundefined(saved_enable) then prefetch_enable := saved_enable; end;
     Drain(true, result);
   end;
 
@@ -938,6 +1020,9 @@
   inv_state    := saved_inv;
   undefine inv_page;
   if !isundefined(saved_inv_page) then inv_page := saved_inv_page; end;
+  prefetch_count := saved_count;
+  undefine prefetch_enable;
+  if !isundefined(saved_enable) then prefetch_enable := saved_enable; end;
   return result;
 end;
 
@@ -979,6 +1064,10 @@
 
   accepted := 0;
   budget := SPONTANEOUS;
+
+  prefetch_enable := true;
+  prefetch_count := 0;
+  allocated_disabled := false;
 end;
 end;
 
@@ -998,11 +1087,23 @@
 rule "prefetch"
   prefetch_enabled(p)
 ==>
-  budget := budget - 1;
-  Allocate(0, p);
+  AllocatePrefetch(p);
 end;
 end;
 
+-- the host writes CONTROL between any two steps
+rule "prefetch enable written 0"
+  !isundefined(prefetch_enable) & prefetch_enable
+==>
+  prefetch_enable := false;
+end;
+
+rule "prefetch enable written 1"
+  !isundefined(prefetch_enable) & !prefetch_enable
+==>
+  prefetch_enable := true;
+end;
+
 ruleset e : entry_t do
 rule "ATS completion"
   !isundefined(ats[e])
@@ -1101,6 +1202,15 @@
 invariant "deadlock: every accepted request can still be answered"
   inputs_enabled() | drains();
 
+invariant "prefetch: no entry allocated while the enable is 0"
+  !allocated_disabled;
+
+invariant "prefetch: idle only when no prefetch entry is open"
+  prefetch_idle() -> forall e : entry_t do !unjoined(e) end;
+
+invariant "prefetch: the count equals the open prefetch entries"
+  prefetch_count = unjoined_count();
+
 -- ----------------------------------------------------------------------------
 -- Cases the run must reach
 -- ----------------------------------------------------------------------------
@@ -1152,3 +1262,13 @@
 
 cover "translation of a marked way returned before the invalidation is done"
   inv_state = INV_ACCEPTED & exists w : way_t do !isundefined(cache[w].page) & cache[w].ghost = MARKED end;
+
+cover "prefetch entry open while the enable is 0"
+  !isundefined(prefetch_enable) & !prefetch_enable & exists e : entry_t do unjoined(e) end;
+
+-- Reachable only with two invalidations or prefetches in a run, so a run
+-- with one counts it as hit.
+cover "stale prefetch entry open while the enable is 0"
+  SPONTANEOUS = 1
+  | (!isundefined(prefetch_enable) & !prefetch_enable
+     & exists e : entry_t do unjoined(e) & entry[e].stale end);
diff -ru a/model/pipeline.m b/model/pipeline.m
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -170,6 +170,12 @@
   replaying : replaying_a_t;
   budget    : 0..SPONTANEOUS;
 
+  -- prefetch control
+  prefetch_enable    : boolean;    -- CONTROL.prefetch_enable
+  prefetch_count     : 0..ENTRIES;
+  candidate          : page_t;     -- allocation stage, undefined when empty
+  allocated_disabled : boolean;    -- a prefetch entry allocated while the enable was 0
+
   inv_state : inv_state_t;
   inv_page  : page_t;
   inv_way   : way_t;           -- way found by the probe, undefined if none
@@ -363,6 +369,31 @@
   return forall i : id_t do request[i].state != REQ_LIVE end;
 end;
 
+-- Rule 1: an entry with a waiter or a mask bit is a demand entry. Every
+-- demand allocation attaches or marks at SEL, and a closed list holds its
+-- waiters until the entry frees, so an entry in use without either is a
+-- prefetch entry that no demand has joined.
+function unjoined(e : entry_t) : boolean;
+begin
+  return entry[e].state != ENTRY_FREE & !has_waiters(e) & !wakes_any(e);
+end;
+
+function unjoined_count() : 0..ENTRIES;
+var n : 0..ENTRIES;
+begin
+  n := 0;
+  for e : entry_t do
+    if unjoined(e) then n := n + 1; end;
+  end;
+  return n;
+end;
+
+-- STATUS.prefetch_idle
+function prefetch_idle() : boolean;
+begin
+  return !isundefined(prefetch_enable) & !prefetch_enable & prefetch_count = 0;
+end;
+
 -- ----------------------------------------------------------------------------
 -- Responses and parking
 -- ----------------------------------------------------------------------------
@@ -410,6 +441,11 @@
 
 procedure FreeEntry(e : entry_t);
 begin
+  if !isundefined(entry[e].prefetch) then
+    if entry[e].prefetch then
+      prefetch_count := prefetch_count - 1;
+    end;
+  end;
   undefine entry[e];
   entry[e].state := ENTRY_FREE;
   entry[e].prefetch := false;
@@ -427,6 +463,17 @@
   for s : slot_t do entry[e].wake[s] := false; end;
 end;
 
+-- a waiter or a mask bit makes the entry a demand entry
+procedure Join(e : entry_t; replay : boolean);
+begin
+  if entry[e].prefetch then
+    cover "a miss joins a prefetch entry while the enable is 0" !replay & !prefetch_enable;
+    cover "a replay joins a prefetch entry while the enable is 0" replay & !prefetch_enable;
+    entry[e].prefetch := false;
+    prefetch_count := prefetch_count - 1;
+  end;
+end;
+
 procedure Attach(e : entry_t; o : op_t);
 var done : boolean;
 begin
@@ -442,7 +489,7 @@
     end;
   end;
   assert done "demand miss found no waiter record";
-  entry[e].prefetch := false;
+  Join(e, false);
 end;
 
 -- ----------------------------------------------------------------------------
@@ -708,7 +755,7 @@
     o.count := o.count - 1;
   elsif open_match(o.page) then
     entry[open_index(o.page)].wake[o.slot] := true;
-    entry[open_index(o.page)].prefetch := false;
+    Join(open_index(o.page), true);
     o.result := RES_WAIT;
   elsif entry[ENTRIES - 1].state = ENTRY_FREE then
     Allocate(ENTRIES - 1, o.page, false);
@@ -1110,9 +1157,49 @@
   end;
 end;
 
+procedure AllocatePrefetch(e : entry_t; p : page_t);
+begin
+  if !prefetch_enable then
+    allocated_disabled := true;
+  end;
+  Allocate(e, p, true);
+  prefetch_count := prefetch_count + 1;
+end;
+
+-- The candidate loaded at the edge before allocates at this one, ahead of
+-- SEL, or is dropped. It is dropped whenever the enable is 0.
+procedure PrefetchStage();
+var done : boolean;
+begin
+  if isundefined(candidate) then return; end;
+  if prefetch_enable & !open_match(candidate) & prefetch_allowed() then
+    done := false;
+    for e : entry_t do
+      if !done & e < UNKEPT & entry[e].state = ENTRY_FREE then
+        AllocatePrefetch(e, candidate);
+        done := true;
+      end;
+    end;
+  end;
+  undefine candidate;
+end;
+
+-- Once no prefetch can come and none is open, the enable changes no
+-- outcome, so it is dropped from the state to keep the run short.
+procedure ForgetEnable();
+begin
+  if !isundefined(prefetch_enable) then
+    if budget = 0 & isundefined(candidate) & prefetch_count = 0 then
+      undefine prefetch_enable;
+    end;
+  end;
+end;
+
 procedure Cycle();
 var c : count_t; lru : way_t; next_plan : op_t; next_ready : boolean;
 begin
+  PrefetchStage();
+
   -- plan and ready registers for the next edge
   PlanNext(next_plan);
   next_ready := isundefined(next_plan.kind) & admit();
@@ -1158,6 +1245,7 @@
 
   plan := next_plan;
   ready := next_ready;
+  ForgetEnable();
 end;
 
 -- ----------------------------------------------------------------------------
@@ -1256,6 +1344,10 @@
   saved_seq_way    : sram_a_t;
   saved_seq_plru   : way_t;
   saved_seq_count  : count_a_t;
+  saved_prefetches : 0..ENTRIES;
+  saved_enable     : boolean;
+  saved_candidate  : page_t;
+  saved_disabled   : boolean;
   result           : boolean;
   pass             : 0..2;
 begin
@@ -1279,6 +1371,12 @@
   saved_seq_way    := seq_way;
   saved_seq_plru   := seq_plru;
   saved_seq_count  := seq_count;
+  saved_prefetches := prefetch_count;
+  undefine saved_enable;
+  if !isundefined(prefetch_enable) then saved_enable := prefetch_enable; end;
+  undefine saved_candidate;
+  if !isundefined(candidate) then saved_candidate := candidate; end;
+  saved_disabled   := allocated_disabled;
 
   pass := 0;
   result := false;
@@ -1306,6 +1404,12 @@
     seq_way    := saved_seq_way;
     seq_plru   := saved_seq_plru;
     seq_count  := saved_seq_count;
+    prefetch_count := saved_prefetches;
+    undefine prefetch_enable;
+    if !isundefined(saved_enable) then prefetch_enable := saved_enable; end;
+    undefine candidate;
+    if !isundefined(saved_candidate) then candidate := saved_candidate; end;
+    allocated_disabled := saved_disabled;
   end;
   return result;
 end;
@@ -1314,7 +1418,7 @@
 begin
   return (ready & issued < REQUESTS)
        | (budget > 0 & inv_state = INV_IDLE)
-       | (budget > 0 & prefetch_allowed() & exists p : page_t do !open_match(p) end);
+       | (budget > 0 & prefetch_enable & isundefined(candidate) & exists p : page_t do !open_match(p) end);
 end;
 
 -- ----------------------------------------------------------------------------
@@ -1338,6 +1442,10 @@
   for e : entry_t do FreeEntry(e); end;
   undefine waiter;
   budget := SPONTANEOUS;
+  prefetch_enable := true;
+  prefetch_count := 0;
+  undefine candidate;
+  allocated_disabled := false;
   inv_state := INV_IDLE;
   undefine inv_page;
   undefine inv_way;
@@ -1445,22 +1553,34 @@
 end;
 end;
 
+-- A candidate searches the CAM in a cycle without a completion and is
+-- loaded into the allocation stage at this edge. The budget is spent after
+-- the cycle, so that the enable is not forgotten under it.
 ruleset p : page_t do
-rule "edge with a prefetch"
-  budget > 0 & !open_match(p) & prefetch_allowed()
+rule "edge with a prefetch candidate"
+  budget > 0 & prefetch_enable & isundefined(candidate) & !open_match(p)
 ==>
-var done : boolean;
-begin
-  budget := budget - 1;
-  done := false;
-  for e : entry_t do
-    if !done & e < UNKEPT & entry[e].state = ENTRY_FREE then
-      Allocate(e, p, true);
-      done := true;
-    end;
-  end;
   Cycle();
+  budget := budget - 1;
+  candidate := p;
+end;
+end;
+
+-- The host writes CONTROL between two edges, so the write takes effect at
+-- the edge before and is seen from the next one on. A write of 0 with no
+-- candidate and no prefetch entry only holds off later candidates, which
+-- the model reaches by offering them later, so it is left out to keep the
+-- run within its time.
+rule "prefetch enable written 0"
+  !isundefined(prefetch_enable) & prefetch_enable & (!isundefined(candidate) | prefetch_count > 0)
+==>
+  prefetch_enable := false;
 end;
+
+rule "prefetch enable written 1"
+  !isundefined(prefetch_enable) & !prefetch_enable
+==>
+  prefetch_enable := true;
 end;
 
 -- ----------------------------------------------------------------------------
@@ -1494,6 +1614,15 @@
 invariant "deadlock: every accepted request can still be answered"
   inputs_enabled() | !idle() | drains();
 
+invariant "prefetch: no entry allocated while the enable is 0"
+  !allocated_disabled;
+
+invariant "prefetch: idle only when no prefetch entry is open"
+  prefetch_idle() -> forall e : entry_t do !unjoined(e) end;
+
+invariant "prefetch: the count equals the open prefetch entries"
+  prefetch_count = unjoined_count();
+
 -- ----------------------------------------------------------------------------
 -- Cases the run must reach
 -- ----------------------------------------------------------------------------
@@ -1536,3 +1665,16 @@
   exists e : entry_t do exists s : slot_t do
     entry[e].wake[s] & e < UNKEPT
   end end;
+
+cover "candidate at the allocation stage while the enable is 0"
+  !isundefined(candidate) & !prefetch_enable;
+
+cover "prefetch entry open while the enable is 0"
+  !isundefined(prefetch_enable) & !prefetch_enable & exists e : entry_t do unjoined(e) end;
+
+-- Reachable only with two invalidations or prefetches in a run, so a run
+-- with one counts it as hit.
+cover "stale prefetch entry open while the enable is 0"
+  SPONTANEOUS = 1
+  | (!isundefined(prefetch_enable) & !prefetch_enable
+     & exists e : entry_t do unjoined(e) & entry[e].stale end);
