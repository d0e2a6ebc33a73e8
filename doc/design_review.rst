==========================
Sneffels-ODP design review
==========================

.. sectnum::

The architecture plan was reviewed against the requirements before any design
work, by working concrete cases through it. Each finding below came with a
failing case, and the plan was fixed before the RTL was started. A second plan
review then worked the miss, fault and replay rules and the register-port
reset through further cases. Its fixes are the settled rules S1 to S6, which
the specification states as part of its rules 1, 5, 6 and 7 and its reset
section.

Rules and sections in the tables are those of the Sneffels-ODP specification.
Every finding names the testbench run (``+test=NAME``), model or flow report
that covers it. The Protocol models document describes the models. The status
column gives the outcome of the named run on the design as it stands: the
bench runs pass at commit 46e6551 with the sign-off command's seed and at the
other seeds named, and the layout figures come from the whole sign-off of
the A0 layout built at commit d397ff0 (runs, Sign-off of the A0 closure
layout) and the project's own checks on that layout. "Open" marks a listed
miss.

Plan review
===========

The plan review reported the following findings.

.. list-table::
   :header-rows: 1
   :widths: 9 27 8 25 23 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - O1, L3
     - A fill probe of page P passes SEL, then an invalidation of P reads the
       set before the fill is written. It finds nothing and reports done,
       and the fill then writes P, so P is translated after its
       invalidation.
     - serious
     - Rule 9. Fills and invalidations are interlocked where they enter the
       pipeline, and no invalidation enters while a fill is open or a walk
       runs.
     - ``invalidate``, with invalidations 0 to 4 cycles after a completion
       of the same page. Pipeline model.
     - passes
   * - O2
     - A demand miss attaches to an open prefetch of the next page. The
       prefetch completion faults and is dropped, so the demand request is
       never answered.
     - serious
     - Rules 1 and 3. An entry with a waiter is a demand entry, and only a
       prefetch without waiters is dropped.
     - ``prefetch``, with a demand miss attached to a prefetch whose
       completion faults. Message model.
     - passes
   * - O3
     - A miss matches entry E at SEL and would write its waiter at ORD, in
       the cycle in which E's fill closes the list at SEL. The waiter is never
       walked, or is answered with the page of a reused entry.
     - serious
     - Section 2 and rule 1. Allocate, attach and close all happen at SEL.
     - ``miss_merge``, with a miss of P one cycle before P's fill. Pipeline
       model.
     - passes
   * - O4
     - A replay misses after a successful page response, and its completion
       faults again. The head parks a second copy that names an answered PRI
       entry, repeats its ATS request and can overflow the queue.
     - serious
     - Rule 6. The head stays in place, takes a new PRI entry and sends a new
       page request.
     - ``fault_replay``, with a host that takes the page back after
       answering success. Message model.
     - passes
   * - O5, B1
     - A hit accepted while a fill or a walk holds the first stage waits in a
       skid buffer and is answered after seven or more cycles.
     - serious
     - Section 2. ``dma_req_ready`` is planned one cycle ahead, so an
       accepted request enters at once, and the ORD register drives
       ``dma_rsp``, so a hit takes five cycles.
     - Latency assertion on every hit in every run, with fills, walks and
       replays interleaved. ``workload`` goal
       ``bench_max_hit_latency_cycles``.
     - passes
   * - L1
     - A fault on page P joins PRI entry e after e was answered. The
       descriptor replays at once, faults again and loops without a new page
       request.
     - serious
     - Rule 5. A fault joins only an entry whose request is not yet
       answered.
     - ``fault_replay``, with a second fault on an answered page. Message
       model.
     - passes
   * - L2
     - The head of queue 0 is parked for order only, and the 16 shared PRI
       entries are held by descriptors behind it. The head replays and
       faults, finds no entry, and nothing moves.
     - serious
     - Rule 5. 24 entries, 16 shared and one kept for each queue head. A
       fault with no shared entry free parks as "request not sent".
     - ``resources_full``, filling every shared entry behind an
       order-parked head whose replay faults. Message model with a kept
       entry.
     - passes
   * - L4
     - A core reset while the acknowledge crosses to ``csr_clk`` makes it
       pulse with cleared read data. A short request cut by ``csr_rst_n`` is
       still performed by the core.
     - serious
     - Section 5.2. The core side of the handshake is reset by the
       synchronized ``csr_rst_n`` only, and a request is held while the core
       is in reset.
     - ``core_reset``, with a core reset in each of the four handshake
       phases. ``csr_reset``, with a request in flight. Both with an access
       in the first cycle after the reset ends.
     - passes
   * - L5
     - After a core reset alone, a page response for an index used before the
       reset lands on a new fault that reused the index, and an invalidation
       accepted before the reset is never completed.
     - serious
     - The hub's ATS and PRI state is reset with ``core_rst_n``, an
       integration rule. Answers that name nothing outstanding are dropped
       and counted.
     - ``core_reset`` in mid-traffic with a hub model that resets with the
       core. ``protocol_errors``, with injected stray answers that must be
       dropped and counted.
     - passes
   * - B2
     - Storage alone gives about 14,000 flops, and with pipeline and register
       flops about 15,500, so 55,000 to 60,000 cells. At 48% the outline is
       about 318 x 159 um, not 304 x 152 um.
     - serious
     - Sections 6.1 and 8.6. The completion is held in its
       tracker entry, and the first synthesis sets ``TRACKER_DEPTH`` and the
       outline.
     - First synthesis cell and area count in the run records, with the
       depth chosen. Outline frozen at RTL freeze.
     - done, depth 24
   * - B3
     - A0 repaired exactly to 5 ps hold and 160 ps transition leaves about
       1,000 endpoints under 10 ps and many nets over 110 ps, well over 3% of
       instances for B0.
     - serious
     - Section 9. The A0 layout is timed at the B0 figures at
       the first full pass and the fixes are counted. The A0 repair margins
       are raised if the count exceeds the budget.
     - B0 timing and transition report on the A0 layout at the first full
       pass, with the count against 3%.
     - within, 18 of 2,699 (B0 rounds)
   * - B4
     - Prefetch candidates have no CAM port, so each page crossing takes a
       pipeline slot, giving 0.73 to 0.80 lookups/ns on 512-byte streams.
     - serious
     - Section 4. Candidates queue and search the CAM on the completion port
       in cycles without a completion.
     - ``workload`` with prefetching streams, goal
       ``bench_lookups_per_ns``.
     - passes, 1.0 at every start
   * - O-m1
     - Only the head replays, one every five cycles, so a slot that keeps
       sending after a fault fills its queue.
     - minor
     - Rule 6. The replay issue pointer runs ahead of the head, and a replay
       that is not the head at ORD is discarded.
     - ``fault_replay`` reports the replay rate.
     - passes
   * - O-m2
     - Back-to-back fills share one forwarding register, so a lookup misses
       and sends a duplicate ATS request.
     - minor
     - Section 2. One forwarding entry for each open fill, up to three.
     - ``miss_merge``, with back-to-back completions and lookups and no
       duplicate ATS request.
     - passes
   * - O-m3, L-m6
     - An error response to a slot with parked work passes that work.
     - minor
     - Rule 4 covers every response.
     - ``order``, with an ATS error on a later miss of a slot with parked
       work.
     - passes
   * - L-m1
     - Duplicate completions can overflow an always-ready completion queue.
     - minor
     - Rule 2. Completions are matched at the port and duplicates dropped
       before they are queued.
     - ``protocol_errors``, with duplicate and unmatched completions.
     - passes
   * - L-m3
     - One full queue holds ``dma_req_ready`` low for every slot.
     - minor
     - None. The per-slot order rule needs the space. It is stated as the
       limit under a fault storm.
     - ``resources_full`` shows the stall under a fault storm and its
       recovery.
     - passes
   * - L-m4
     - Depths above 32 would need a sixth ATS tag bit after the pins are
       frozen.
     - minor
     - The ATS tag is 6 bits at every depth.
     - Trial synthesis at depths 24 and 40.
     - done
   * - L-m5
     - A threshold of 0 makes every first access confident and can prefetch
       past the top of the address space.
     - minor
     - Rule 8 and section 4. Streams have a valid bit, a threshold of 0
       disables prefetch, and no page past the top is offered.
     - ``prefetch``, with a threshold of 0 and a stream at the top of the
       address space.
     - passes
   * - B-m5
     - The 880 ps stage budget leaves out OCV on the clock and the SRAM
       setup.
     - minor
     - Sections 8.1 and 8.2. 845 ps a stage, 785 ps into an
       SRAM.
     - Placed timing at SS.
     - met, +87.8 ps at sign-off
   * - B-m6
     - The SRAM clock offset had no corner, and at FF it shrinks to about
       38 ps.
     - minor
     - Section 5.4. At least 40 ps at FF, checked there.
     - Clock-tree report of the SRAM clock offsets at FF.
     - passes, 43.8 ps

Every item of the table now passes on the A0 layout built at commit d397ff0.
The workload's throughput at random starts and the SRAM clock lead, which
were open on the layout before it, are items C1 and C2 of the closure review
below.

Second plan review
==================

The second plan review reported the following cases. Each held for the plan,
and each fix is now a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 25 21 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A read caches page P read-only, then a write of slot 5 hits P. Taken
       as a fault, it parks and sends a page request with write. The host
       grants it, but a page response does not change the cache, so the
       replay hits the same read-only entry and faults again. The write never
       finishes, its queue fills, and intake stops for every slot.
     - serious
     - S1, in rule 1. A hit without the needed permission is a miss, for
       replays too. It fetches the page with write access, and the fill
       refreshes the cached way in place.
     - ``review_cases``, a write to a page cached read-only, as a new request
       and as a replay.
     - passes
   * - 2
     - At depth 32, sixteen prefetches and twelve demand misses are open, so
       only the four replay entries are free. The demand share still shows
       room and ready stays high. The next miss to a new page finds no entry
       at SEL and is lost or takes a replay entry. A prefetch can also take
       the last entry between admission and SEL.
     - serious
     - S2, in rule 7. Admission counts the free entries outside the kept
       four against every request not yet past SEL and the two that the
       registered ready may still admit. Prefetches use only the surplus.
     - ``review_cases``, with the tracker filled by held prefetches and
       demand misses, then 60 back-to-back misses to new pages, none lost.
       ``resources_full`` fills the prefetch share and the waiter pool.
     - passes
   * - 3
     - Queue 0 holds head H on page A in its kept entry, then N on page B
       marked "request not sent". D faults on A and joins the kept entry.
       When A is granted and H leaves, N needs the kept entry that D still
       names. Holding it hangs the queue, and reusing it can hand D the
       failure of B.
     - serious
     - S3, in rule 5. Faults join only shared entries, each held until its
       last descriptor leaves. A kept entry serves the current head alone and
       is never joined. The message model holds a queue of three.
     - ``review_cases``, with that queue and a host that grants A and
       refuses B. Message model.
     - passes
   * - 4
     - Slots 0 and 1 in queues 0 and 1 are parked on page P and share one PRI
       entry. Both replay after the response and miss. The second finds the
       first's tracker entry open. Attaching a waiter answers it twice, and
       taking another kept entry leaves two open entries for P.
     - serious
     - S4, in rules 1 and 6. A replay miss on an open entry sets its queue's
       bit in the entry's wake mask and attaches no waiter. The completion
       wakes every marked head.
     - ``review_cases``, with that pair of slots. ``fault_replay``. Pipeline
       model.
     - passes
   * - 5
     - A head replays after a successful page response, misses, and its
       completion has an error status. It is not a waiter, so no error is
       returned, and it replays and gets the same error forever. The queue
       fills and intake stops, while messages keep moving.
     - serious
     - S5, in rule 6. An error on a completion that wakes a head returns
       that head with ``RSP_ERROR`` and removes it from its queue.
     - ``review_cases``, with an error completion for a replay miss. The
       head is answered once and the queue drains.
     - passes
   * - 6
     - A register write has been performed, and the synchronized request and
       the acknowledge are both high. ``csr_rst_n`` falls just before a
       ``core_clk`` edge and, asserted asynchronously, clears the acknowledge
       but not the request flop, so the core performs the access again. A
       flop can also go metastable into a configuration write enable.
     - serious
     - S6, in section 5.2. ``csr_rst_n`` reaches the core side of the
       handshake through a two-flop synchronizer without asynchronous clear.
       It must be low for at least 3 ``csr_clk`` and 4 ``core_clk``
       periods.
     - ``csr_reset``, with ``csr_rst_n`` falling at every offset of a
       ``core_clk`` cycle after a performed write. No access may repeat.
     - passes

Closure review
==============

A review of the A0 closure, made on the repository before the last layout
runs, reported the following cases. The status column gives the outcome on
the A0 layout built at commit d397ff0 and its whole sign-off run (runs,
Sign-off of the A0 closure layout).

.. list-table::
   :header-rows: 1
   :widths: 9 27 8 25 23 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - C1
     - A burst of new-page misses with 15 ATS requests open trips the
       admission count for a cycle, because it reserves a tracker entry for
       every request in the stages, hits included. The netlist workload from
       one random start measured 0.9997 lookups/ns.
     - serious
     - Rule 7. The count reserves only for requests that may still take an
       entry or a waiter record.
     - ``workload`` at seeds 1 to 40, ``review_cases`` case 2, the pipeline
       model, and the sign-off gate simulations from every start.
     - passes, 24 of 24 gate simulations
   * - C2
     - The tree aims every SRAM at the mean of the core flops, so the lead
       over the flops that drive an SRAM was 30.2 ps at FF, against 40 ps.
     - minor
     - Section 5.4. Each SRAM is aimed at its own driving flops.
     - ``check-sram-clock`` at FF, and the SRAM read paths at SS.
     - passes, 43.8 ps
   * - C3
     - Four scan chains end on flops that no reset clears, so their
       ``scan_out`` pins are unknown after power-up.
     - minor
     - The stitch ends every chain on a flop that a reset clears, never on a
       synchronizer's first stage.
     - ``check-xreset`` on the RTL and both netlists, ``check-scan``.
     - passes
   * - C4
     - 17 reads by entry number can index past the end of an array at depth
       24, so the CI equivalence proof had to leave the reference's unknown
       values free and could not pair registers.
     - minor
     - Section 1. Every such read stays inside its array. The CI proof pairs
       registers one to one against a word-level reference.
     - ``make equivalence`` and ``make equivalence-bad``.
     - passes
   * - C5
     - The bench drove but did not check the victim way when an open fill had
       claimed one.
     - minor
     - The reference model predicts every fill's victim under the claim rule,
       and lookups are checked against it. The check found that the victim
       missed the replacement-bit access one slot ahead, which the RTL now
       forwards.
     - ``miss_merge`` and every run with a fill; ``make -f tb/bench.mk
       claim-mutant``.
     - passes
   * - C6
     - Hold was repaired 15 ps above the uncertainty, so A0 carried hold
       buffers for a margin that the specification gives only to B0, and the
       B0 what-if found nothing to fix.
     - minor
     - Section 9. Repair margins of 7 ps for hold and 2 ps for setup, from the
       measured difference between the flow's and sign-off's timing.
     - Run record, Hold and setup repair margins for A0; ``check-hold-buffers``;
       ``make b0-whatif``.
     - done, 2.43% hold buffers, B0 needs 18 cells
   * - C7
     - A0 left 1.3 mV of the 3% IR-drop limit on VDD, and B0 freezes the grid
       while it adds cells.
     - serious
     - Section 7. M5 straps at 5.4 um and M9 at 21.6 um.
     - Sign-off ir check; run record, IR-drop headroom for the B0 ECO.
     - passes, 1.11%
   * - C8
     - The floorplan computed the outline from the netlist, so an RTL change
       after freeze could move the die.
     - minor
     - The frozen die and core are fixed figures, and the floorplan reports
       the utilization that results.
     - Sign-off goals on the outline; ``check-utilization``.
     - done, 47.93%
   * - C9
     - The cell count was stated against the first estimate of about 50,000.
     - minor
     - Section 8. The count at depth 24, about 76,500, is the corrected
       planned size; the sign-off size check takes the locked 100,000.
     - Sign-off size check.
     - done
   * - C10
     - The layout picture was 472 pixels wide and showed no macro outline or
       name, and no path excerpts were kept.
     - minor
     - ``make layout-picture`` draws placement by unit with named macros, the
       routing and the congestion map. The worst paths of the signing-off run
       are kept in ``runs/``.
     - ``doc/layout_*.png``; run record of the sign-off.
     - done

Revision C0 review
==================

The C0 change, a prefetch disable held as a condition and the
``STATUS.prefetch_idle`` bit (specification, section 10), was reviewed as a
plan before its patch was written. The review reported the following cases,
numbered C1 to C4 within this section. Bench runs are those of the C0
testbench, which is the bench with the C0 patch applied, on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 25 21 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - A prefetch entry for page P is open when the enable is written 0, and
       a demand miss of P then joins it, which clears its prefetch mark and
       the prefetch count while its ATS request is outstanding. A flag for
       "allocated by a prefetch" would need a flop per entry, which breaks
       the frozen clock tree and scan chains.
     - serious
     - Section 10.2. ``prefetch_idle`` is built from the prefetch count, and
       an entry that a demand has joined is a demand entry (rule 1). No flop
       is added.
     - ``+test=review_cases``: completion, invalidation and demand join of an
       open prefetch entry around the write, with ``prefetch_idle`` read at
       each step; sign-off frozen check (clock tree) and ``check-c0-scan``.
     - passes
   * - C2
     - A core reset alone during a drain sets the enable back to 1 and empties
       the tracker, so a held STATUS read returns ``prefetch_idle`` = 1 while
       prefetching is on again. A register-port reset that cuts the CONTROL
       write leaves the enable at 1 and can read 1 between offers.
     - serious
     - Section 10.2. ``prefetch_idle`` also requires the enable to be 0, so
       after either reset it reads 0 and the host writes again.
     - ``+test=core_reset`` and ``+test=csr_reset``: each reset alone during a
       drain, with a STATUS read in the first access after it ends.
     - passes
   * - C3
     - The functional step moves an unchanged cell 1.8 um and a later round
       moves it 1.8 um more, 3.6 um from B0, and the rounds take a fresh 3%
       budget on top of the functional change, because the B0 rounds measure
       from their own start layout.
     - serious
     - Section 10.3. Moves are measured from B0's final placement in every
       round, and one budget covers the functional step and the rounds,
       removed cells included.
     - ``check-c0-moves`` and ``check-c0-budget``, each with its bad input (a
       cell 2.5 um from its B0 place after two rounds, and an overrun counted
       over both steps).
     - passes, 0 cells moved, 27 changes
   * - C4
     - A flush keyed to the CONTROL write misses the offers already in the two
       registers ahead of the candidate queue, which enter the queue one edge
       after the clear and allocate at W + 3 and W + 4.
     - serious
     - Section 10.1. The disable is a condition held while the enable register
       is 0: pushes dropped, queue and allocation stage held empty, allocation
       blocked.
     - ``+test=review_cases``: the write with an offer in each register ahead
       of the queue, 0 to 4 candidates queued and one at the allocation stage;
       ``make c0-rule-mutants`` (the flush at the write is caught).
     - passes

Revision D0 review
==================

The D0 plan, C0's function laid out again at 0.832 ns on A0's outline, pins
and M9 straps (specification, section 11), was reviewed before its layout
began. The review reported the following cases, numbered D1 to D5 within
this section.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 25 21 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - At 0.833 ns the testbench's clock generator rounds each half period to
       0.417 ns, so the clock runs at 0.834 ns. The review_cases run then
       fails ("write of 0 among offers performed at edge 15950, planned for
       edge 15951"), and the workload figure, divided by 0.833, reads 1.2004
       lookups/ns where the clock gives 1.199.
     - serious
     - Section 11.1. ``core_clk`` at 0.832 ns (1.202 GHz), whose halves are
       whole picoseconds. The fault at 0.833 ns is a known weakness of the
       testbench as released in 1.1, which D0 does not change.
     - All twelve runs at 0.832 ns in sign-off's bench check and in
       continuous integration; ``make d0-bench-0833`` reproduces the failure
       at 0.833 ns.
     - passes at 0.832 ns; fault reproduced
   * - D2
     - Port budgets scaled with the period ask the neighbours for 291 / 333
       ps (DMA) and 416 / 458 ps (ATS, PRI) outside the block. Their
       clock-to-output and the chip wires do not shrink, so a hub output that
       needs its 550 ps misses by up to 92 ps at chip level while D0 signs
       off.
     - serious
     - Section 11.1. The budgets outside the block stay at 350 / 400 ps,
       500 / 550 ps and 4 ns, and the inside gets what is left of 0.832 ns
       (section 11.2).
     - Whole D0 sign-off with the locked port budgets; the worst path of
       each port group in the run record.
     - passes; worst group ATS and PRI outputs, +26.9 ps
   * - D3
     - The chip grid meets the block's M9 straps, whose places are in the
       LEF. A D0 with straps moved still passes its own checks, yet the chip
       cannot take it unchanged. Moving the replay register files away from
       their strap pair raised the VSS drop to 2.62% at 1.0 GHz in an A0
       trial, about 3.1% at 1.2 GHz.
     - serious
     - Section 11.3. ``[frozen]`` keeps the M9 layer. No macro is moved, so
       each register-file column stays under its strap pair, and the drop is
       checked at D0's power.
     - Sign-off frozen check on M9 against A0's final DEF; ``check-d0-pins``
       (every pin equal to A0's); sign-off ir check at D0's power.
     - passes; 1.48% in the whole D0 run
   * - D4
     - Re-planning each SRAM's clock lead against 55 + 10 ps of hold leaves
       out the OCV on the SRAM's own clock branch. A 31 ps lead at FF leaves
       direct flop-to-SRAM inputs about 12 ps short, and the hold cells land
       on the replay address and data pins whose setup the shorter lead was
       meant to recover.
     - serious
     - Section 11.2. Every SRAM keeps the lead of at least 40 ps at FF; the
       replay paths are recovered by synthesis at 0.832 ns with A0's macro
       places.
     - ``check-d0-sram-clock`` at FF; the replay SRAM input paths before
       (C0's layout at D0's figures, -88.8 ps) and after (D0, +32.9 ps in
       the flow) in the D0 run records.
     - passes, 42.9 ps; replay inputs +32.9 ps
   * - D5
     - The release run compares against a committed record, so D0 needs a
       recorded run before its release run. The make files and release
       scripts change for D0, and four release runs of 85 minutes in a row do
       not fit in one session.
     - serious
     - D0's recorded run first, then its release run from a clean checkout;
       A0, B0 and C0 rebuilt in that build and shown equal to release 1.1's,
       their 1.1 sign-off standing only where their configurations' files are
       unchanged, otherwise signed off again one run at a time.
     - D0's recorded and release runs; the rebuilt revisions compared with
       release 1.1's; ``make release-record RELEASE=1.2``.
     - open

Revisions E0 and E1 review
==========================

The E0 and E1 plan, a spare-cell base and a change in metal only on it
(specification, E0 and E1 revisions), was reviewed before E0's layout
began. The review reported the following cases, numbered E-r1 to E-r5
within this section.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 25 21 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E-r1
     - A queue head replays at edge t and the hold takes effect at t + 1.
       The replay misses, its completion returns "not present", and rule 6
       asks for a new page request, which the replay unit sends only when
       the issue reads the head, which the hold stops. A host that waits for
       its open faults before release waits for ever against an interface
       that says page requests go on. The same holds for a head parked
       "request not sent".
     - serious
     - Interface, E1 revision: a head's own page request waits under the
       hold and is sent after release, in queue order; page requests of
       shared entries at park time go on.
     - The replay_hold run: a repeat fault of a head issued at H - 1 and at
       H, and a "request not sent" head, each under a hold and released;
       the mutants that send the head's request under the hold or block
       shared requests; the protocol models' invariants and faults.
     - passes
   * - E-r2
     - The natural change adds the hold to the issue pick, which drives the
       replay SRAM address through 20 stages and closed at about +33 ps on
       D0. A fixed-size spare gate up to 15 um away costs about 30 ps at SS,
       so E1 misses 0.832 ns by design.
     - serious
     - Specification, E1 revision: the hold enters through its own register
       beside the replay issue, at the FIFO room term of the read start,
       measured on E0 before the gate list; the edge of effect counts that
       register.
     - E0's slack at that net in E0's record; the paths through the changed
       nets in E1's record.
     - passes; +254.4 ps on E0, +215.3 ps in E1
   * - E-r3
     - Rerouting on a routed database also moves neighbouring wires and
       clock trunks. With thousands of register endpoints under 22 ps of
       hold, a moved trunk can open hold misses that only spare buffers can
       fix, while the frozen clock tree check passes, and the mask list grows
       to every layer.
     - serious
     - Specification, E1 revision: changed nets routed in a session from
       the patched DEF with every other net held as special wiring and
       spliced in; unused layers in ``[frozen] layers``; an own check of
       every clock net's wiring.
     - ``check-e1-clock-wiring`` with its bad input; the mask list; E1's
       hold at FF.
     - passes; 1,119 clock nets equal, 2 with a branch; hold +7.7 ps;
       masks V1 to M6
   * - E-r4
     - The used flop is stitched into the nearest chain, which near the
       register port is the two-flop ``csr_clk`` chain. In shift the core
       tree's insertion delay against the short ``csr_clk`` tree leaves about
       200 ps of hold miss on that link, which no sign-off check judges, and
       the scan flop's QN inverts the rest of the chain for the scan check.
     - serious
     - Specification, E1 revision: each flop joins a ``core_clk`` chain
       behind a register of its own clock leaf; shift hold timed at FF; the
       scan check flushes the chains with the new members.
     - The scan shift check on E1 (16 chains, 2 spare flops chained); shift
       hold at FF in E1's whole run and on the new links.
     - passes; links +13.2 and +13.4 ps at FF after a spare buffer each
   * - E-r5
     - The gate list names E0's spares and generated nets from the recorded
       E0. A release build whose E0 differs makes E1 stop or connect the
       wrong nets, and the four whole runs do not fit one session.
     - serious
     - The gate list finds nets by register, pin and instance names; E0's
       and E1's recorded runs first, then a release build that shows E0
       equal to its record before E1 is applied, and E1 equal to its record.
     - The release 1.3 run record with the E0 and E1 comparisons.
     - open
