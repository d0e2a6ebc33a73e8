================
Protocol models
================

.. sectnum::

The miss, fault and order rules of the Sneffels-ODP specification are checked
by two Murphi models in ``model/``. The message model holds the tracker, the
waiter records, the replay queues, the PRI entries and the hub, and takes
each message as one step. The pipeline model runs the five stages IN, RD,
CMP, SEL and ORD one clock edge at a time, with the plan and ready registers,
the forwarding of the parked count and the replacement bits, the fill
forwarding entries, the tracker lists and the invalidation interlock. Both
are checked by the Rumur model checker (Debian package ``rumur``), whose C
output is compiled with ``-O2 -mcx16`` and run on four threads. ``make
model`` runs them, and ``make model-plans`` runs each rule as first planned.
Neither runs in CI.

Message model
=============

The message model is sized at the smallest point at which the cases of the
design review collide. Its sizes are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Size
     - Note
   * - Slots, each with its own replay queue
     - 2
     -
   * - Pages
     - 2
     - Each starts absent, read-only or refused by the host.
   * - Cache ways
     - 2
     - One set, no eviction.
   * - Tracker entries
     - 1 + 1
     - One for demand misses and prefetches, one kept for replay misses.
   * - Waiter records
     - 2
     -
   * - Queue depth
     - 3
     - A queue can hold three descriptors.
   * - PRI entries
     - 1 + 2
     - One shared, one kept for each queue head.
   * - Requests in one run
     - 4
     - At most three live in one slot.
   * - Invalidations and prefetches in one run
     - 1
     - An invalidation leaves its page absent or disabled.

The state is the live count of each slot, the cache ways (page, permission
and age), the tracker entries (state, page, stale flag, wake mask and age),
the waiter records (slot, access and entry), the queues of descriptors
(page, access, error or replay, and the PRI entry named or "request not
sent"), the shared and kept PRI entries, and on the hub side the page state,
the outstanding ATS and PRI requests and the invalidation in progress. Fields
that are not in use are left undefined, so that equal states compare equal.
The hub answers from the page state. An ATS request of an absent or refused
page completes without read permission, of a disabled page with an error
status. A page request of a refused or disabled page fails, and otherwise
makes the page read-only for a read and read-write for a write.

A new request is looked up when it is accepted. It is answered, parked for
order, attached as a waiter or allocates the demand entry, as rules 1 and 4
give. A completion fills the cache, wakes the marked queue heads and returns
every waiter of its list in one step. Queue heads replay, take their kept
entry, or are answered with an error or a fault, as rules 5 and 6 give.

Pipeline model
==============

The pipeline model holds one cache set and every operation that passes the
pipeline: new requests, replays, waiter returns, fill probes and writes, and
invalidation probes and clears. Its sizes are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Size
     - Note
   * - Slots, each with its own replay queue
     - 2
     - Queue depth 3, so two free credits admit a request.
   * - Pages in the set
     - 3
     -
   * - Ways
     - 2
     - Replacement by one bit, the two-way form of the specification's
       tree.
   * - Tracker entries
     - 3 + 1
     - Three unkept, one kept for replay misses. A second run uses 2 + 1.
   * - Prefetch share
     - 1
     - ``TRACKER_DEPTH`` / 2 in proportion.
   * - Waiter records
     - 2
     -
   * - Fill forwarding entries
     - 3
     -
   * - Requests in one run
     - 2
     -
   * - Invalidations and prefetches in one run
     - 1
     -

Each rule of the model is one clock edge, with at most one event from the
hub or the source: a request at an edge at which ``dma_req_ready`` is high,
an ATS completion (read-only, read-write or not present), a page response, an
accepted invalidation of one page, or a prefetch candidate that takes an
entry. At every edge the plan register and ``dma_req_ready`` are loaded with
the decision for the next edge, made from the registers before the edge. The
stages then work as the specification gives. SEL makes the lookup, the order
decision and every tracker list operation, ORD writes the parked count and
the replacement bits and answers or parks, and RD reads or writes the ways.
A younger operation takes the update of an older one at SEL and at ORD. A
copy of the cache, the counts and the replacement bits, updated one
operation at a time in SEL order, is compared with what each operation sees
at SEL.

Properties
==========

Both models check the properties below. An assertion fails at once, and a
property fails in any reachable state in which it does not hold.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - No page is held by two ways.
     - No page is held by two ways or hits in two ways at RD, and the way of
       every lookup and fill equals the one-at-a-time choice.
   * - Data
     - No translation fetched before an invalidation is returned after it is
       done.
     - The same, through the SRAM, the forwarding entries and the waiters.
   * - Order
     - A response never passes parked work of its slot.
     - The same, and the parked count of each operation at SEL equals the
       one-at-a-time count.
   * - Deadlock
     - Every accepted request can still be answered.
     - The same.
   * - Tracker
     - One open entry per page, every live request held exactly once, every
       PRI entry in use named and every named entry in use.
     - One open entry per page, a demand miss always finds an entry and a
       waiter record, prefetches within their share.
   * - Messages
     - A completion, a page response or a wake that no state expects is an
       error, as is a reused tag or index.
     - A request never meets planned internal work at IN.

Deadlock is checked by a drain. From a state in which no new input can be
taken, the model runs its own steps, with the hub answering, until one more
request is answered. A state from which that fails is a deadlock or a
livelock, and its drain is printed ahead of the trace. One more answer is
enough, because the state it reaches has less work left or can take an
input, and is checked in turn. In the pipeline model the drain runs only where
the pipeline is idle, which every stuck state reaches with the hub silent,
because at most one of the two slots can be discarding replays. Rumur's own
liveness check was not used, since its final pass did not finish in the time
limit. States without any enabled rule are also reported as deadlocks by the
checker. No first plan of the pipeline model deadlocks, so its drain was
seen to fail on a copy whose replay-in-flight flag is never cleared.

Each model also lists cases that the run must reach, such as three
descriptors in one queue, a later descriptor of the head's page while the
head holds its kept entry, a miss at SEL one cycle before its entry's probe
closes the list, and an invalidation held off by an open fill. A case that is
not reached fails the run.

Runs
====

The runs below were made with ``make model`` on the models of commit 1cd3187,
on 21 December 2026, with four threads. The pipeline model changed at commit
4761034 (admission reserves only for requests that may still take an entry
or a record), after the runs of commit 0c833e5 that an earlier version of
this table gave (2,695,009 and 871,541 states for the two pipeline runs).

.. list-table::
   :header-rows: 1
   :widths: 36 18 14 32

   * - Run
     - States
     - Time (s)
     - Result
   * - Message model
     - 2,765,894
     - 116
     - Pass
   * - Pipeline model
     - 4,507,680
     - 124
     - Pass
   * - Pipeline model, 2 + 1 tracker entries
     - 2,063,140
     - 47
     - Pass, every case reached

What the models leave out
=========================

The models leave out the following, which the testbench covers.

* Both leave out resets, the initialization sweep, global invalidations,
  protocol errors and stray answers, generations of page requests, the
  register port and the stream rules. Prefetches are single pages offered
  at any time.
* The message model takes a lookup at acceptance and a waiter walk in one
  step, has one unkept tracker entry and no eviction, and takes the exact
  outcome of the admission count instead of the count itself. Its faults join
  an outstanding shared page request whatever that request's access, while
  the design joins a write fault only to a request that asks for write
  (specification, rule 5).
* The pipeline model has no error completions and no PRI failures, and only
  the head of a queue replays, one at a time, so the replay issue pointer
  never runs ahead. Its set has two ways, while the real set has eight with
  at most three fills open, so the hub holds back a filling completion while
  two fills are open. That keeps an unclaimed way for every fill.

Decisions
=========

The models needed the following decisions where the specification is not
explicit. Each is asked of the specification.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Point
     - Decision
   * - Registered ready
     - The plan register and ``dma_req_ready`` for edge t + 1 are loaded at
       edge t from the registers before edge t. The two places of rule 7
       are counted whether or not a request arrives, and the credits of a
       request accepted at edge t are not yet counted.
   * - Walk in progress
     - A walk is in progress from the issue of the probe that closes a list
       with waiters until its last waiter is returned. Walks are never held.
       An invalidation enters only when none is in progress and no fill is
       open, and while it waits or is open no fill probe enters.
   * - Arbiter order
     - Write or clear, waiter return, invalidation probe, fill probe,
       replay, as the specification lists them.
   * - Forwarding entries
     - An entry is made at the edge after its probe's SEL and freed at the
       edge at which its write enters SEL. Three entries then hold a fill
       probe at every edge, because the oldest is freed at the edge at which
       the fourth is made.
   * - Victim
     - When the replacement bits point to a way claimed by an open fill,
       which a hit between two fills can cause, the lowest-numbered
       unclaimed way is taken. The victim then differs from the one that the
       bits would give one fill at a time, and a reference model must apply
       the same rule.
   * - Wake and walk
     - A completion wakes the marked heads at its probe's SEL, before its
       waiters are returned.

First plans
===========

Each first plan is a constant of its model, and ``make model-plans`` turns
each on alone and expects a counterexample. The table gives them with the
testbench run that repeats the case (``review_cases`` is the second plan
review's run).

.. list-table::
   :header-rows: 1
   :widths: 22 8 44 26

   * - Constant
     - Case
     - Counterexample
     - Testbench
   * - ``PLAN_PERMISSION_FAULT``
     - 1
     - A write that hits a page cached read-only faults, is granted write,
       replays onto the same read-only way and faults again without end.
       The read parked behind it is never answered (deadlock).
     - ``review_cases`` case 1
   * - ``ADMISSION`` 1, 2 and 3
     - 2
     - With two unkept entries, two requests to new pages are let in at
       consecutive edges and a prefetch takes the last entry before the
       second reaches SEL, which then finds no entry.
     - ``review_cases`` case 2, ``resources_full``
   * - ``PLAN_JOIN_KEPT``
     - 3
     - A later fault of the head's page joins its kept entry. When the head
       faults again, its kept entry is still named and the shared one is
       taken, so it cannot send a page request.
     - ``review_cases`` case 3
   * - ``PLAN_REPLAY_WAITER``, ``PLAN_REPLAY_ENTRY``
     - 4
     - A head replays onto a page whose ATS request from a later miss is
       outstanding. A waiter holds the head twice, and a kept entry opens a
       second entry for the page.
     - ``review_cases`` case 4
   * - ``PLAN_REPLAY_ERROR``
     - 5
     - After a granted page request the host disables the page. The head's
       replay gets an error completion, replays again and gets the same error
       without end (deadlock).
     - ``review_cases`` case 5
   * - ``PLAN_ATTACH_AT_ORD``
     - O3
     - A second miss of a page matches its entry at SEL one cycle before the
       completion's probe closes the list, and writes its waiter at ORD into
       the closed list.
     - ``miss_merge``
   * - ``PLAN_NO_INTERLOCK``
     - O1
     - An invalidation accepted one edge after a completion of its page
       probes the set before the fill is written. The fill lands after it,
       and a later read hits the old translation.
     - ``invalidate``
   * - ``PLAN_NO_WAY_CLAIM``
     - O-m2
     - Two completions of one set at consecutive edges both see the same
       invalid way, and the second fill would overwrite the first.
     - ``miss_merge``
   * - ``PLAN_NO_SEL_FORWARD``
     - none
     - The second of two fills at consecutive edges misses the replacement
       update that the first made at SEL.
     - ``miss_merge``, replacement order

C0 revision
===========

In C0 a prefetch enable of 0 is a condition held while the register is 0,
and ``STATUS.prefetch_idle`` reads 1 when the enable is 0 and the tracker's
prefetch count is 0, as the C0 revision section of the specification gives.
Both models take these rules from the patch ``eco/c0/model.patch``, which
``make c0-model`` applies to a copy of ``model/`` in ``build/c0/model`` before
it makes the runs below under the same rules as ``make model``.

Model changes
-------------

The host writes ``CONTROL.prefetch_enable`` to 0 or 1 between any two steps.
The enable resets to 1. The prefetch count rises at each prefetch allocation
and falls when a demand miss attaches to a prefetch entry, when a replay
marks one, and when one frees after its completion, stale or not. Every
entry carries the mark that the count follows, as the tracker does, and the
idle bit is formed from the enable and the count.

In the message model a prefetch is one step, from the offer to the
allocation of the entry and its ATS request, and that step is taken only
while the enable is 1. Nothing of a prefetch is in flight between steps at
this level.

The pipeline model holds the allocation stage as a register. A candidate is
loaded into it at an edge at which the enable is 1 and no open entry matches
its page, and at the next edge it allocates ahead of SEL or is dropped. It is
dropped whenever the enable is 0, which includes a candidate loaded at the
edge of the write. A write between two edges takes effect at the edge before,
so an allocation at that edge is still allowed and none follows while the
enable stays 0.

Once no prefetch can come and the count is 0, the enable changes no step of
the model and the idle property holds for either value, so the enable is
dropped from the state to keep the runs inside the time limit. In the
pipeline model a write of 0 is taken only while a candidate or a prefetch
entry is in flight, for the same reason. A write with neither only holds off
later candidates, which the model reaches by offering them later.

Properties
----------

Both models check the three properties below, in every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Check
   * - No allocation while disabled
     - A prefetch entry allocated at a step or edge at which the enable is 0
       is recorded, and the record must stay clear.
   * - Idle
     - While ``prefetch_idle`` is 1, no open entry is a prefetch entry that
       no demand has joined.
   * - Count
     - The prefetch count equals the number of open entries with neither a
       waiter nor a mask bit. A demand allocation attaches or marks in the
       same step, so such an entry is a prefetch entry that no demand has
       joined.

The count is compared with the entries themselves and not with their marks,
so a mark that is kept after a join or cleared without one also fails it.
The runs must reach a miss and a replay that join a prefetch entry while the
enable is 0 (after which ``prefetch_idle`` can read 1 while the entry's ATS
request is outstanding), a prefetch entry open while the enable is 0, and in
the pipeline model a candidate in the allocation stage while the enable is 0.
A stale prefetch entry while the enable is 0 needs an invalidation and a
prefetch in one run, so only the runs with two of them must reach it.

Runs
----

The runs below were made with ``make c0-model`` on the models of commit
0ed58fc with the patch applied, on 21 December 2026, with four threads. The
settled runs without the C0 rules, made the same day on the same machine, are
given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 8 14 16

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Without C0
     - Result
   * - Message model
     - 2,995,917
     - 11,035,946
     - 125
     - 2,765,894 states, 116 s
     - Pass
   * - Pipeline model
     - 6,678,769
     - 16,063,066
     - 245
     - 4,507,680 states, 124 s
     - Pass
   * - Pipeline model, 2 + 1 tracker entries
     - 2,963,261
     - 6,988,016
     - 87
     - 2,063,140 states, 47 s
     - Pass
   * - Message model, 3 requests, two invalidations or prefetches
     - 1,536,067
     - 6,693,498
     - 71
     -
     - Pass
   * - Pipeline model, 1 request, two invalidations or prefetches
     - 360,058
     - 971,698
     - 13
     -
     - Pass. Back-to-back requests of one slot and a replay followed by a
       request of its slot are out of reach with one request.

The pipeline model at its settled size takes 245 s of the 300 s limit. With
two invalidations or prefetches, the message model at its settled size and
the pipeline model even at 2 + 1 entries did not finish within the limit
(7.3 and 10.2 million states explored), so those runs were cut to three
requests and to one.

Test faults
-----------

``make c0-model-bad`` applies the test patch
``tests/cases/c0_model_bad.patch`` on top of the C0 patch and runs
each fault alone in both models. Each run must end on its own property, as
the following table gives, and the target fails otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Fault
     - Property
     - Counterexample
   * - A prefetch allocates while the enable is 0
     - No allocation while disabled
     - Message model: the enable is written 0, then a prefetch allocates.
       Pipeline model: a candidate is loaded at an edge, 0 is written at
       that edge, and the candidate allocates at the next one.
   * - A join leaves the count as it is
     - Count
     - A prefetch entry is allocated and a miss of its page joins it.
   * - ``prefetch_idle`` reads the enable alone
     - Idle
     - A prefetch entry is allocated and the enable is written 0.

Every counterexample was found in under a second, after two to five steps.

What the C0 models leave out
----------------------------

The C0 models leave out the following, which the testbench covers.

* The offer register, the push registers and the four-entry candidate queue.
  A candidate can arrive at any step or edge while the enable is 1, which
  is more often than streams offer, and the queue being held empty is
  checked only through the allocation stage that it feeds.
* The register port. The access edge and the read timing of ``STATUS`` are
  not modelled, and ``prefetch_idle`` is checked in every state, as if it
  were read at every edge.
* Resets of either domain, after which the enable is 1 again.
* The difference between an ATS request that is unsent or held by
  ``ats_req_ready`` and one that is presented. Both models send it when the
  entry is allocated.
* ``THRESHOLD`` and the stream rules, as before.
* At the settled sizes a run has one invalidation or one prefetch, so a
  stale prefetch entry is checked only in the two cut runs.
* In the pipeline model a candidate whose page misses at SEL in the same
  cycle allocates ahead of SEL, and the miss then joins it, so the count
  rises and falls at one edge. The tracker drops such a candidate instead.
  Both leave one open entry for the page and the count at 0.

A stale prefetch entry frees at the SEL stage of its completion's probe, as
rule 3 gives, and not at the invalidation, so ``prefetch_idle`` reads 0 until
that probe has passed.


E1 revision
===========

In E1, ``CONTROL.replay_hold`` stops the replay issue while it is 1, as the E1
revision sections of the specification and the interface document give.
Parking, page requests of shared entries, page responses, completions, fills,
waiter returns, invalidations and the order rule go on, and a head's own page
request waits for the release. Both models take these rules from the patch
``eco/e1/model.patch``, which ``make e1-model`` applies after the C0 patch to
a copy of ``model/`` in ``build/e1/model`` before it makes the runs below
under the same rules as ``make model``.

Model changes
-------------

The host writes the hold between any two steps or edges, and each model holds
it as the replay issue sees it. Only the replay issue reads it.

In the message model, every step of a queue head stands for one issue of that
head: a replay, the return of a descriptor parked with an error, the return
of a head whose page request failed, the kept entry of a head parked "request
not sent", and the new PRI entry of a head that faulted again. These steps
are taken only while the hold is 0. A completion that wakes a head no longer
acts for it at once. An error status marks the head to be returned with the
error, and a fault marks it to take a new PRI entry and send its page request,
each at the head's next issue, as the replay unit does when it judges the
head. The head keeps the PRI entry that it names until then.

The pipeline model holds the register beside the replay issue. No replay is
planned while it is 1, while a replay already in the plan register or in the
pipeline goes on, and one discarded at ORD waits with its queue. A head that
faults again is marked at the SEL stage of its completion's probe. Its page
request is made at an edge at which the head is judged while the hold is 0,
one head an edge, outside the arbiter, since the judgement takes no pipeline
slot. The pipeline model has no PRI entries, so the constant ``PRI_FULL``
stands for every shared entry being taken by faults of other sets. With it,
every fault parks "request not sent" and makes its page request when its head
is judged.

Two rules keep the runs short without leaving out an outcome. The hold is
forgotten when the last descriptor leaves its queue. A write of either value
is taken only where a step of a head could come next, or in the pipeline
model where a head could be issued or judged or its replay is in flight. A
write at any other point has the outcome of one at the next such point,
because no step in between reads the hold.

Properties
----------

Both models check the properties below in every reachable state, besides
those of the base models and of C0. That no descriptor is lost or repeated
rests on the base checks: no request is answered twice, the message model
holds every live request exactly once, and in both models the drain answers
every request.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Check
   * - No replay while held
     - A head that replays or is returned at a step at which the hold is 1
       (message model), or a replay planned at an edge at which it is 1
       (pipeline model), is recorded, and the record must stay clear.
   * - No own page request while held
     - A kept entry taken by a "request not sent" head, or a new PRI entry
       taken by a head that faulted again, while the hold is 1 is recorded,
       and the record must stay clear.
   * - Shared requests go on
     - A fault that parks "request not sent" while a shared entry is free is
       recorded, and the record must stay clear. In the pipeline model this
       is a fault that parks without its page request while ``PRI_FULL`` is
       off.
   * - Queue order
     - Every descriptor carries its place in the queue from its park, moved
       with it at every shift, and must stand at that place.
   * - Release
     - The drain of the deadlock check keeps the hold while the hub answers
       and the engine and the pipeline work, and releases it only when
       nothing else can move. It must still answer one more request. The work
       under a hold therefore comes to rest, and a release leaves no request
       unanswered.

The runs must also reach the cases below. In the pipeline model the repeat
fault and the "request not sent" head are each reached in one of its two
runs, so each counts as hit in the other.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Message model
     - Pipeline model
   * - Head with a repeat fault while held
     - Yes
     - ``PRI_FULL`` off
   * - Head parked as "request not sent" while held
     - Yes
     - ``PRI_FULL`` on
   * - Queue full while held (pipeline model: two of three places taken, so
       ``dma_req_ready`` is held low by rule 7)
     - Yes
     - Yes
   * - Hold released with parked work, and with a head that waits for its
       own page request
     - Yes
     - Yes
   * - Page request of a shared entry sent at a park while held
     - Yes
     - ``PRI_FULL`` off
   * - Page response while held
     -
     - Yes
   * - Head that waits for the completion of its replay while held, head
       with an error status while held
     - Yes
     -
   * - Replay in flight while held, replay discarded at ORD while held
     -
     - Yes

Runs
----

The runs below were made with ``make e1-model`` on the models and patches
as committed with the E1 model patch, with four threads. The
C0 runs, made the same day on the same machine, are given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 8 14 16

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Without E1
     - Result
   * - Message model
     - 5,917,585
     - 23,358,382
     - 204
     - 2,995,917 states, 94 s
     - Pass
   * - Pipeline model, 2 + 1 tracker entries
     - 8,407,293
     - 24,601,019
     - 208
     - 2,963,261 states, 64 s
     - Pass
   * - Pipeline model, 2 + 1 tracker entries, ``PRI_FULL``
     - 8,549,606
     - 24,866,988
     - 213
     -
     - Pass

Every case was reached in every run. At its settled size of 3 + 1 tracker
entries, the pipeline model with the E1 rules passed once, run by hand
without the time limit, with 17,526,547 states and 51,701,501 rules fired in
490 s, against 6,678,769 states in 169 s without E1. That is past the limit,
so ``make e1-model`` runs it with 2 + 1 entries. The message model at its
settled size takes 204 s of the 300 s limit.

Test faults
-----------

``make e1-model-bad`` applies the test patch
``tests/cases/e1_model_bad.patch`` on top of both patches and runs each fault
alone in both models. Each run must end on its own property, as the following
table gives, and the target fails otherwise. The last column gives the
testbench mutant of the same or the nearest fault.

.. list-table::
   :header-rows: 1
   :widths: 22 18 42 18

   * - Fault
     - Property
     - Counterexample
     - Testbench
   * - A head that faults again makes its page request at the wake
     - No own page request while held
     - Message model: a write joins a read's page request (the design sends
       a write page request of its own instead), is granted read-only,
       replays and misses, the hold is written, and the completion gives
       read-only. Pipeline model: the hold is written while a head's
       replay is in flight, and the replay misses and its completion is not
       present.
     - ``e1_head_request_sent``
   * - A replay is issued while held
     - No replay while held
     - A fault parks, its page response arrives, the hold is written and the
       head replays.
     - ``e1_hold_ignored``
   * - The release swaps the first two descriptors of a queue
     - Queue order
     - Two descriptors park in one queue, and the hold is written and
       released.
     - ``e1_release_reordered``, which reorders across queues
   * - A fault parks "request not sent" while held
     - Shared requests go on
     - A fault parks while held with a shared entry free (pipeline model:
       with ``PRI_FULL`` off).
     - ``e1_shared_requests_blocked``

Every counterexample was found within 26 s, after 5 to 35 steps or edges.

What the E1 models leave out
----------------------------

The E1 models leave out the following, which the testbench covers.

* The register port, the ``CONTROL`` register and the edge of effect. A write
  is taken between two steps or edges at the register that the issue reads,
  so p + 1, p' + 2 and the edges from issue to IN are not modelled.
* The replay unit's read, fetch and judgement registers and its two-entry
  candidate queue. The pipeline model plans a replay straight from the head,
  and only heads replay, so a replay that is not the head at ORD is never
  discarded. A replay discarded for want of a kept tracker entry is reached.
* The order across queues after a release. Only the order within each queue
  is checked.
* Resets, so neither the core reset that clears the hold nor a register-port
  reset during a hold.
* In the pipeline model, PRI entries, joins and PRI failures. A "request not
  sent" head is reached only in the run in which every fault takes that
  path.
* The pipeline model at 3 + 1 tracker entries, except in the one run by hand.

Decisions
---------

The models needed the following decisions where the specification is not
explicit. Each is asked of the specification.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Point
     - Decision
   * - Wake of a head
     - A completion that faults or gives an error status for a waiting head
       marks the head, and the new PRI entry or the error return comes at
       the head's next issue. With the hold at 0, a park in between can take
       the last shared entry, and the head then takes its kept entry.
   * - Old PRI entry of a head that faulted again
     - Kept until the head is judged. No park can join it meanwhile, since
       its request was answered.
