===========================
Sneffels-ODP specification
===========================

.. sectnum::

Design
======

Sneffels-ODP is the translation prefetch and page-fault replay engine of a
400G RDMA NIC, one per chip. It accepts one 128-bit DMA translation request
per cycle at 1.0 GHz, which is 1.0 G lookups/s and matches a 512-bit PCIe Gen5
x16 datapath at one beat per ns. A hit is answered five cycles after
acceptance, one cycle inside the specification's bound of six. Misses are sent
to the PCIe hub as ATS translation requests, the next pages of confident
streams are prefetched, and faulted requests are parked until the host answers
a PRI page request. The block is one flat level, ``sneffels_odp``, in ASAP7
with 21 SRAM macros and about 76,500 standard cells, the planned size at a
tracker depth of 24 (section 8; 76,089 were synthesized). Its ports
and registers are defined in the Sneffels-ODP interface document.

Names
-----

The sign-off limits, the RTL, the constraints and the scripts use the
following names.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Name
   * - Top module and sign-off level
     - ``sneffels_odp``, flat, one level
   * - B0 revision configuration
     - ``sneffels_odp_b0``, same level, own configuration
   * - Clocks
     - ``core_clk`` (1.0 ns), ``csr_clk`` (10 ns, asynchronous)
   * - Resets
     - ``core_rst_n``, ``csr_rst_n``, active low, asserted asynchronously
   * - Modes
     - ``func``, ``shift`` (both clocks at 10 ns from the tester)
   * - Sizing parameter
     - ``TRACKER_DEPTH``, 24 (planned 32, accepted 24 to 40)
   * - Throughput figures
     - ``FIGURE lookups_per_ns`` and ``FIGURE hit_latency_cycles``, printed
       by the workload run

Units and memories
------------------

Each unit is a module of its own behind one clock gate with a meaningful
enable. Every SRAM sits behind a wrapper, and the shipped fake macro models
are replaced by models of the project's own with the pins of the LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 54 34

   * - Unit
     - Function
     - Storage
   * - intake
     - Request register, ``dma_req_ready`` planned one cycle ahead,
       admission count and queue credits
     - flops
   * - cache
     - 8 ways of 256 sets, tag compare beside each way, one-hot way select,
       tree pseudo-LRU of 7 bits per set
     - 8 x ``fakeram_256x128`` (1RW), replacement bits in flops
   * - stream
     - Stream state of each of 512 slots, up to two prefetch candidates,
       four-entry candidate queue
     - 4 x ``fakeregfile_128x64``, ``slot[8:7]`` selects the macro
   * - tracker
     - ``TRACKER_DEPTH`` entries with a PASID and page CAM in flops, one
       lookup port and one completion port, the completion held in its
       entry, waiter lists, wake marks
     - 1 x ``fakeregfile_64x64`` waiter pool of 64 records, next pointers in
       flops
   * - replay
     - Eight queues of 64 descriptors, PRI table of 24 entries (16 shared,
       one kept for each queue head) with its own page CAM
     - 8 x ``fakeregfile_128x64`` in four pairs
   * - order
     - Parked count of each slot (512 x 7 bits), queue = ``slot`` modulo 8
     - flops
   * - csr
     - Register port, enables, threshold, counters, four-phase handshake
       into ``core_clk``
     - flops

The memories hold the following words. Their layouts are planned and belong
to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Memory
     - Words x bits
     - Word
   * - cache way
     - 256 x 128
     - Valid (1), PASID (20), page bits [51:8] as tag (44), physical page
       (52) and permissions (2), 119 bits. The set is ``page[7:0]``.
   * - stream bank
     - 128 x 64
     - Valid (1), last page (52), stride in pages (8, signed) and confidence
       (3) of one slot.
   * - waiter pool
     - 64 x 64
     - A waiting request less the PASID and page that its entry holds: slot,
       ``va[11:0]``, length, tag and write, 51 bits.
   * - replay pair
     - 2 x 128 x 64
     - Pair p holds queue 2p in words 0 to 63 and queue 2p + 1 in words 64
       to 127. A descriptor's low and high halves lie in the two macros of
       its pair, so one is written or read in one cycle.

A descriptor holds the request less ``slot[2:0]``, which its queue gives, and
adds the PRI entry it names, a "request not sent" flag and the status it is to
be returned with (translation to be looked up, error or malformed). That is
128 bits.

The tracker entries, the PRI table and the fill forwarding entries number 24,
24 and 3, so their entry numbers can name entries that do not exist. A number
past the last entry names the entry with the top bit of its number cleared
(tracker entry 27 reads entry 11, forwarding entry 3 reads entry 1). This
holds for reads inside the block, and a completion or page response with such
a number is dropped. No read reaches past the end of an array, in simulation
or in the netlist.

Lookup pipeline
===============

Every operation passes one five-stage pipeline: a new request, a fill probe
and a fill write, a waiter return, a replay, and an invalidation probe and
clear. An operation that enters at edge t loads the stage registers at the
edges below. The ORD register is also the ``dma_rsp`` register, so a hit
accepted at edge t is sampled by the receiver at edge t + 5.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Loaded at
     - Work
   * - IN
     - t
     - Request register. Set index and SRAM address for all ways. Order-table
       and stream reads start.
   * - RD
     - t + 1
     - SRAM access. Parked count and stream state registered.
   * - CMP
     - t + 2
     - Tag compare beside each way. Hit bit and payload registered in the
       way's channel.
   * - SEL
     - t + 3
     - One-hot way select, permission check, every tracker list operation
       (allocate, attach, mark, close) and the order decision.
   * - ORD
     - t + 4
     - Parked count, park or return. Replacement and stream write-back.
       Drives ``dma_rsp``.

The arbiter plans the IN slot one cycle ahead. Internal work goes before new
requests, in this order: a fill write or an invalidation clear, which each
follow their probe by four slots, an initialization step, a waiter return, an
invalidation probe, a fill probe and a replay. ``dma_req_ready`` is a register
that is low for exactly the edges that this work or the admission count takes,
so an accepted request enters IN at its acceptance edge and never waits.

Order is the order in which operations pass ORD. The order table, the queue
tails, the replacement bits and the stream state are written only at ORD, and
the tracker lists only at SEL. A younger operation carries forwarded copies of
the parked count, the stream state and the replacement bits, updated by every
older operation in flight for the same slot or set. The per-slot update thus
closes in one cycle (slot compare, count step and forward multiplexer), which
is the per-slot bypass loop named as a risk in the requirements.

A fill takes two pipeline slots, a probe and a write, because the ways are
single-ported. The probe compares the page with all ways, so a page already
present is refreshed in its own way and never written twice. Otherwise the
victim is the lowest-numbered invalid way that no other open fill of the set
has claimed, or else the way that the replacement bits point to, or, if
another open fill has claimed that way, the lowest-numbered unclaimed way.
This claim rule overrides the replacement bits, so a hit between two fills of
one set can give a victim other than the one that the same fills made one at
a time would give. Each fill holds a forwarding entry from the edge after its
probe's SEL until the edge at which its write enters SEL, where the next
entry may be made, so at most three are held at a time. A lookup of that page
hits on the entry.

Replacement uses seven bits per set. Bit 0 chooses between ways 0 to 3 and 4
to 7, bits 1 and 2 choose a pair inside each half, and bits 3 to 6 choose a
way inside each pair. A bit of 0 points to the lower-numbered side. An access
to way w sets every bit on its path to point away from w, that is, bit 0 to
``~w[2]``, bit ``1 + w[2]`` to ``~w[1]`` and bit ``3 + w[2:1]`` to ``~w[0]``.
Hits, refreshes and fill writes are accesses, written at ORD. The bits reset
to 0.

Miss, fault and order rules
===========================

The nine rules below govern the tracker, the replay queues and the order
table. They are checked by the models in the Protocol models document and by
the testbench runs listed in the design review.

1. **Misses.** A lookup hits when a valid way holds its PASID and page and the
   cached permissions include its access. A hit without the needed access (a
   write to a read-only page) is a miss, for new requests and replays alike.
   A miss searches the tracker CAM at SEL. If an open entry of the PASID and
   page exists, a new request attaches a waiter record to it, and a replay
   sets its queue's bit in the entry's 8-bit wake mask and attaches nothing.
   Otherwise a new request allocates a free entry outside the four kept for
   replays, and a replay allocates one of the four kept entries and sets its
   own mask bit. A replay that finds no kept entry free is discarded and
   issued again. Each allocation sends an ATS request with the access of the
   miss. An entry with a waiter or a mask bit is a demand entry, whatever
   allocated it. A page has at most one open entry.

2. **Completions at the port.** A completion is matched as it arrives. Its
   tag must name an entry whose ATS request is outstanding, and that entry's
   PASID and page must equal the completion's. The physical page, permissions
   and status are written into the entry and only the entry number is
   queued. A completion that matches no outstanding request, a second
   completion for one request, or a tag that names another entry is dropped
   before it is queued and counted in ``PROTOCOL_ERRORS``. The queue thus
   never overflows, and ``ats_cpl_ready`` is low only in reset and during the
   initialization sweep.

3. **Completion outcome.** A successful completion with read permission fills
   the cache, closes the entry's waiter list at SEL and walks the list,
   injecting one waiter per cycle. Closed lists are walked one at a time, in
   round-robin order of entry number from the entry after the one walked last,
   so a closed list waits for at most ``TRACKER_DEPTH`` - 1 other walks. A
   write waiter of a read-only page faults, and every other waiter is answered
   with the translation. A completion without read permission (not present)
   walks the list in the same way and every waiter faults. A completion with
   an error status walks the list and answers every waiter with ``RSP_ERROR``.
   The completion also wakes the head of every queue marked in the wake mask
   (rule 6), at the SEL stage of its probe, where the list is closed. A
   prefetch entry without waiters or marks is freed without filling on any
   outcome other than success. An entry marked stale by an invalidation (rule
   9) neither fills nor walks on its completion. If it has waiters or marks,
   it sends the same ATS request again and keeps them, and otherwise it is
   freed.

4. **Order.** At ORD, an operation of slot S is returned only if the parked
   count of S is zero or the operation is the head of the queue of S.
   Otherwise it parks at the tail of queue (S modulo 8) and the count of S
   rises by one. This applies to every response, whether a translation, an
   error or a malformed request. An operation that faults always parks. A
   descriptor parked with an error or a malformed status keeps that status and
   is returned with it at the head. Every other descriptor is looked up again
   at the head. A miss that waits as a waiter is not parked, so later requests
   of its slot can pass it. A miss attaches or allocates at SEL whether or not
   its slot has parked work, and the order rule applies when its waiter
   returns. A malformed request (a reserved bit set, a length of zero, or
   ``va[11:0] + length`` above 4096) looks up nothing and goes straight to the
   order decision with ``RSP_MALFORMED``.

5. **PRI entries.** A faulted descriptor names a PRI entry. It joins a shared
   entry of the same PASID and page whose request asks for write if the fault
   needs write, only while that entry's request is outstanding, that is,
   allocated and not yet answered. Otherwise it takes a free shared entry and
   a page request is sent. If every shared entry is taken, it parks marked
   "request not sent" and takes its queue's kept entry when it becomes the
   head. A shared entry is held until the last descriptor naming it leaves its
   queue. A kept entry serves only the current head of its queue, is released
   when that head leaves, and is never joined. A descriptor parked only for
   order names no entry. Each page request carries ``{generation, entry}``,
   and the entry's 4-bit generation steps with every request it sends.

6. **Replays.** A queue head replays when it names no PRI entry or its entry
   has its response. The replay issue pointer may run ahead of the head, up to
   the first descriptor that still waits for a page response, and a queue
   whose head waits for a completion issues nothing. A replay that is not the
   head when it reaches ORD is discarded and issued again. A discard at ORD
   winds the issue pointer of its queue back to the head, from which the queue
   issues again, and no judgement made before the discard holds the queue. A
   replay stays in its queue until its translation or an error is returned,
   and the count of its slot then falls by one. A replay that misses follows
   rule 1 and waits for the completion of its entry. On success the head
   replays again. On a fault it stays in place, takes a new PRI entry (a free
   shared one, else its kept one) and a new page request is sent. On an error
   status it is returned with ``RSP_ERROR`` through ORD and leaves its queue.
   A PRI failure returns the head with ``RSP_FAULT``.

7. **Admission.** Every accepted request holds one credit of its slot's queue
   from acceptance until it is returned, so a park always finds space. At
   every edge the intake sets ``dma_req_ready`` for the next edge. Only
   requests that may still take a tracker entry or a waiter record are
   reserved for. The ready is set high only if the free tracker entries
   outside the four kept ones are at least the sum of the following:

   * the accepted requests at IN, RD and CMP,
   * one if the request at SEL allocates an entry (rule 1),
   * one if ``dma_req_ready`` is high, for the request that the current edge
     may accept,
   * one for the next edge.

   The free waiter records must cover the same sum, except that a request at
   SEL is counted whenever it misses, whether it allocates or attaches. A
   request at SEL that hits or is malformed is counted in neither. Every
   queue must also have at least two free credits. The counts are taken from
   the state before the edge, with the SEL decision of that cycle, whether or
   not a request arrives at the edge. A demand miss therefore always finds an
   entry or an open entry to attach to. A prefetch allocates only in a cycle
   in which the free entries outside the kept four exceed the entry sum, and
   prefetches never hold more than ``TRACKER_DEPTH`` / 2 entries. One full
   queue thus holds off every slot, which is the specification's limit under
   a fault storm.

8. **Streams.** A stream is valid once written after reset. It is confident
   when its last strides agreed as often as the threshold register asks, and
   a threshold of 0 disables prefetch. When a confident stream enters a new
   page, it offers the pages one and two strides ahead that lie beyond the
   pages it has already offered and inside the address space. A prefetch
   allocates an entry only if the CAM has no match and the prefetch share has
   room. Section 4 gives the exact rules.

9. **Invalidations.** An invalidation enters IN only when no fill lies between
   its probe and its write and no waiter list is closed or being walked. A
   list that a fill closed before the invalidation arrived is walked first,
   while the invalidation waits, so its waiters are answered before
   ``ats_inv_done``. While an invalidation waits or is between its probe
   and its clear, no fill probe enters, so no new list is closed. Its probe reads the set, its clear writes the
   matching ways invalid, and at SEL it marks the open tracker entries of the
   page stale. ``ats_inv_done`` is raised once the clear has passed ORD. A
   global invalidation marks every open entry stale and clears all 256 sets,
   one set per cycle, with new requests held off until ``ats_inv_done``.

What a reset does to these rules is given in section 5.2.

Streams and prefetch
====================

Each slot has one stream: a valid bit, the last page, a stride in pages (8
bits, signed) and a confidence (3 bits, saturating at 7). The initialization
sweep clears the valid bits. Every new request that is not malformed updates
the stream of its slot at ORD, whether it hits or misses. Replays and waiter
returns do not. For a request to page P the update is as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Condition
     - Update
   * - Stream not valid
     - Valid, last page P, stride 0, confidence 0.
   * - P equals the last page
     - None.
   * - P minus the last page equals the stride
     - Confidence rises by one, last page P.
   * - Any other P
     - Stride becomes P minus the last page if it lies in -128 to 127, else
       0. Confidence 0, last page P.

P minus the last page is the signed difference of the two pages, without
wrap, so the step from page 2^52 - 1 to page 0 is -(2^52 - 1), outside -128
to 127.

After the update the stream is confident if ``THRESHOLD`` is not 0 and the
confidence is at least ``THRESHOLD``. A request that moves a confident stream
to a new page offers page P + 2 x stride, and also P + stride if the stream
was not confident before this request. A page outside 0 to 2^52 - 1 is not
offered. Offers carry the PASID of the request and ask for read access. No
offers are made while ``CONTROL.prefetch_enable`` is 0.

Offers wait in a four-entry candidate queue, and a new offer to a full queue
drops the oldest. A candidate searches the tracker CAM on the completion port,
in a cycle in which no completion arrives, so prefetching takes no pipeline
slot. If no open entry matches and the prefetch share has room (rule 7), it
allocates a prefetch entry and sends its ATS request. Otherwise it is dropped.
A prefetch completion fills the cache like any other.

Clocks, resets and test
=======================

Clocks
------

The block has two clocks, which enter on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 1.0 GHz
     - Every unit and every port except the register port. 100 MHz in scan
       shift.
   * - ``csr_clk``
     - 100 MHz
     - Register port, asynchronous to ``core_clk``. 100 MHz in scan shift.

The register port crosses by a four-phase handshake. ``csr_req`` is
registered on ``csr_clk`` as a request flag, beside ``csr_clk`` registers that
take the write flag, address and write data at the edge that raises it. The
flag and the acknowledge are synchronized with two flops, and the field
registers and the read data are held stable by the protocol. The
configuration registers and counters are in the core domain.

Resets
------

Each domain has its own reset synchronizer (``odp_reset_sync``), with
asynchronous assertion and synchronous removal. The synchronizers stay off
the scan chains. All other flops use synchronous reset, because ASAP7 scan
flops have no asynchronous reset. The synchronized core reset also holds every
valid and ready output of the core interfaces low while it is asserted, so no
port takes a transfer at the edge after ``core_rst_n`` falls.

After the core reset is removed, an initialization sweep clears the 256 cache
sets and the 512 stream entries before any inbound ready rises. It passes
the pipeline as 512 operations, one a cycle, each clearing one stream entry
and the cache set given by its low eight bits, so it takes 512 cycles. The
tracker, queues, PRI table and order table are in flops or keep their valid
state in flops, and are cleared by the reset itself.

``csr_rst_n`` is taken into ``core_clk`` by a two-flop synchronizer without
asynchronous clear (``odp_reset_bridge``), and the core side of the handshake
(request synchronizer, acknowledge and read-data register) is reset
synchronously by its output. Assertion and removal then both reach the
handshake flops on a ``core_clk`` edge, so they see the reset in the same
cycle. The request passes one stage more than the bridged reset, so a reset
that falls no later than ``csr_req`` rises reaches the handshake first. The
core reset does not touch the handshake. A core reset alone therefore leaves a
raised acknowledge and its read data in place, and a request that arrives
while the core is in reset is held and performed once the initialization
sweep is done. A register-port reset alone clears the handshake on both sides,
so a request cut short by it is never performed. The minimum reset pulses are
given in the integration notes.

Scan
----

Full scan uses 16 chains, 15 on ``core_clk`` and one on ``csr_clk``, stitched
by placement. The 17,126 flops of the depth-24 netlist (15,500 were
planned) give chains of at most 1,144 flops on ``core_clk``. Chain 15 holds the ``csr_clk`` flops of the register port. The
reset synchronizers stay off the chains, and no chain ends on a
synchronizer's first stage. Each unit has one ``ICGx1`` clock gate whose SE
pin is ``scan_en``, so every gated flop shifts.

SRAM clocks
-----------

The SRAM clock pins are planned, not left to the tree builder. They are
balanced to arrive at least 40 ps before the flops that drive them at the FF
corner. The tree aims each SRAM 90 ps ahead of its own driving flops at SS,
since the lead shrinks with the insertion delay of about 400 ps at SS and 240 ps at FF. Their inputs need 50 ps of hold, 55 ps with the 10%
derate of a typical-only model, on short paths that have over 600 ps of setup
slack. The early clock also gives the read path the same time. The offset is
checked at FF, where it is smallest. Section 8.4 derives the margin.

Floorplan
=========

Outline
-------

The core is sized from the estimate below, then from the first synthesis,
and frozen at RTL freeze. It is a 2:1 rectangle with the long side north, at
48% starting utilization, counted as standard cells, taps and macros over the
core area. The cell areas are those of the ASAP7 LEF (scan flop
``SDFHx1``, 1.35 x 0.27 um). The counts are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 14 24 22

   * - Item
     - Count
     - Unit area (um2)
     - Area (um2)
   * - Scan flops
     - 15,500
     - 0.36
     - 5,580
   * - Other cells
     - 40,000
     - 0.09 (mean)
     - 3,600
   * - Tap and end-cap cells, one about every 25 um in 588 rows
     - about 8,800
     - 0.029
     - about 250
   * - **Standard cells**
     -
     -
     - **about 9,400**
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 8
     - 1,404.5
     - 11,236
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 12
     - 280.9
     - 3,371
   * - ``fakeregfile_64x64``, 8.36 x 28 um
     - 1
     - 234.1
     - 234
   * - **Macros**
     - 21
     -
     - **14,841**
   * - **Total**
     -
     -
     - **about 24,240**

At 48% the core is 24,240 / 0.48, about 50,500 um2. A 2:1 rectangle of that
area has a short side of the square root of 25,250, which gives 318 x 159 um
(50,562 um2). Standard cells alone fill about a third of the area left free
by the macros (9,400 of 35,700 um2), so spare sites lie within 2 um of most
cells for the B0 ECO.

Placement
---------

The floorplan follows the data flow from the north pins down to the ways and
back to the response register.

::

   north: dma_req | dma_rsp | ats_req | ats_cpl | ats_inv | pri_req | pri_rsp
   +---------------------------------------------------------------------------+
   | intake, stream  | way select, order, response | tracker CAM | PRI, replay |
   |S0|                                                           +--+  +--+  |
   |S1| W0>|c|<W1  W2>|c|<W3  W4>|c|<W5  W6>|c|<W7       [C]      |Q |  |Q |  |
   |S2|                                                           |0-3  4-7|  |
   |S3|                                                           +--+  +--+  |
   +---------------------------------------------------------------------------+
   south: core_clk, core_rst_n, csr_clk, csr_rst_n, csr_*, scan_*

The eight ways (16.72 x 84 um) stand in a row along the south edge in four
back-to-back pairs, pins facing a 12 um channel that holds each pair's compare
and payload registers. The row is 4 x (2 x 16.72 + 12), about 182 um wide. The
stream macros (S0 to S3) stack on the west edge, 134 um high, pins east. The
replay macros stand in two columns (Q) that face each other across their
control logic, with the waiter-pool macro (C) beside the tracker. The port
logic sits under its pins, so every port register is within about 60 um of
its pin. Macros block M1 to M4 only, so M5 to M7 route over them. The north
band keeps extra room for hold buffers at the input ports.

Pins
----

The north edge carries the 605 signal pins of the hub and DMA interfaces,
counted from the port list: ``dma_req`` 130, ``dma_rsp`` 85, ``ats_req`` 81,
``ats_cpl`` 136, ``ats_inv`` 76, ``pri_req`` 84 and ``pri_rsp`` 13. They lie
0.384 um apart, alternately on M5 and M7, with a gap of four places between
interfaces, and take about 240 um in the middle of the edge. Their order is
the hub's pin order, written by a script from the link structures of the RTL
package and frozen with the outline. From west to east the interfaces follow
the order above. Within an interface the handshake pins come first (valid,
ready, done), then the fields of the link structure from bit 0 upward, each
field from its bit 0. ``dma_req_data`` and ``dma_rsp_data`` follow
``dma_req_t`` and ``dma_rsp_t`` the same way.

The south edge carries the 116 pins of the clocks, resets, register port and
scan: four clock and reset pins, 79 register-port pins and 33 scan pins.

Power and layers
================

Signal and clock routing uses M1 to M7. M8 and M9 carry the power mesh, which
reaches the M1 and M2 rails and the M4 macro pins through via stacks and
intermediate straps on M5. The pitches are 21.6 um for the M9 straps,
10.8 um for M8 and 5.4 um for M5, so that every channel between two cache
ways holds two M5 straps of each net and a pair of M9 straps lies over each
column of register files. Each macro has its own M5 straps at a 1.08 um
pitch across its M4 supply stripes, tied up to M8, because a register file
is narrower than the core strap pitch. The block is fed over its M9 straps,
16 pins of each net.

The static IR-drop limit is 3% of the supply on each rail. For the analysis
the macros count 3.0 mW for each 256x128, 1.5 mW for each 128x64 and 0.5 mW
for the 64x64, which is 8 x 3.0 + 12 x 1.5 + 0.5 = 42.5 mW. The logic adds
about 30 mW (an estimate, replaced by the power from the workload run's
activity), and the sign-off analysis also counts the macros' own Liberty
power (about 137 mW in all). The worst point on VDD is a clock buffer in the
channel between two cache ways on the south edge. The grid leaves at least
half of the 3% to the B0 ECO, which freezes it: with about 2,000 added cells
spread over the block the estimated drop stays near 2%, while 1.1 mW added
within 17 um of that point would reach 2.5%. The A0 layout built at commit
d397ff0 measured 1.11% (7.8 mV) at sign-off (run record, Sign-off of the A0
closure layout). Because the drops of block and chip add, the 3% is the
block's share, and the chip grid must hold its own drop within the chip's
budget.

Budgets
=======

The main sizes and margins are derived below at SS (0.63 V, 100 C) with 5%
OCV on cells and nets, unless stated otherwise. The SRAM models have only a
typical view, so they take a 10% derate instead, and every figure that rests
on them is an estimate.

Stage
-----

A flop-to-flop stage leaves about 845 ps of cell and wire delay.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Clock skew between launch and capture
     - -30
   * - Capture flop setup, scan flop at SS
     - -35
   * - OCV on the clock branches not shared, 5% of about 180 ps on each side
     - -18
   * - Left for clock-to-output, cells and wire, derated
     - 887
   * - **Before derating, 887 / 1.05**
     - **about 845**

Into an SRAM
------------

A path into an SRAM input leaves about 785 ps. The planned SRAM clock offset
takes the place of the skew term.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - SRAM clock ahead of the launching flops, SS
     - -70
   * - SRAM setup, 50 ps with the 10% derate
     - -55
   * - Clock OCV
     - -18
   * - Left, derated
     - 827
   * - **Before derating, 827 / 1.05**
     - **about 785**

SRAM read
---------

The read path from a way to its channel register starts with 240 ps of
clock-to-output (218 ps with the 10% derate). Without credit for the early
SRAM clock, 1,000 - 30 - 30 - 35 - 18 - 240 = 647 ps remain, or about 615 ps
of compare logic and wire before derating. The compare sits beside its way, so its
wire is about 20 um. The early SRAM clock adds about 90 ps to this at SS.

SRAM hold
---------

The SRAM hold margin at FF is small on a direct flop-to-SRAM path, and is
checked on the placed clock tree.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Term
     - A0 (ps)
     - B0 (ps)
   * - SRAM hold, 50 ps with the 10% derate
     - 55
     - 55
   * - Hold uncertainty
     - 5
     - 10
   * - OCV on the clock branches not shared at FF, about 5% of 120 ps on each
       side
     - 12
     - 12
   * - **Needed**
     - **72**
     - **77**
   * - SRAM clock ahead of the launching flops, FF
     - 40
     - 40
   * - Launch flop clock-to-output at FF, derated early (about 27 ps)
     - 26
     - 26
   * - At least one gate in the address or data path at FF
     - 8
     - 8
   * - **Available**
     - **74**
     - **74**

The A0 margin is about 2 ps and the B0 figures leave about -3 ps, so the
shortest SRAM input paths are expected among the B0 hold fixes (an estimate).
The offset of at least 40 ps at FF is reported from the clock tree.

Ports
-----

Each port budget is the time used outside the block, counted from the mean
clock arrival at the port registers, which lie within 30 ps of that mean. The
time left inside follows.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Outside (ps)
     - Inside, before derating
   * - ``dma_*`` inputs
     - 350
     - 1,000 - 350 - 30 - 35 - 30 = 555, about 530 ps pin to register
   * - ``dma_*`` outputs
     - 400
     - 1,000 - 400 - 30 - 30 = 540, about 515 ps clock to pin
   * - ``ats_*``, ``pri_*`` inputs
     - 500
     - 1,000 - 500 - 30 - 35 - 30 = 405, about 385 ps pin to register
   * - ``ats_*``, ``pri_*`` outputs
     - 550
     - 1,000 - 550 - 30 - 30 = 390, about 370 ps clock to pin
   * - ``csr_*``
     - 4,000
     - about 5,900 ps of the 10 ns ``csr_clk`` period

Every port register is within about 60 um of its pin, so these budgets hold
with a few buffers. The ATS completion is registered at the port before its
PASID and page are broadcast to the tracker CAM.

Invalidation
------------

The time from the acceptance of an invalidation at edge i to its
``ats_inv_done`` is its own pipeline work plus its wait for the walks of the
lists closed before it (rule 9). With nothing waiting it takes the edges
below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Page
     - Global
   * - Acceptance to the probe at IN
     - 3
     - 3
   * - Probe to the last clear at IN (one clear four slots after the probe,
       or 256 clears one a cycle from the second edge after it)
     - 4
     - 257
   * - Last clear at IN to ORD, then to the edge of ``ats_inv_done``
     - 6
     - 6
   * - **Nothing waiting**
     - **13**
     - **266**

A list of n waiters takes n + 3 cycles from the start of its walk to the
edge at which the next walk can start or the invalidation's probe can be
planned: the start, n waiter slots and two cycles to free the entry. No fill
probe is planned after edge i + 1, and the list that the last fill probe
closes can start its walk at edge i + 7, five edges after the probe of an
invalidation with nothing waiting is planned. A completion that loads the probe register can hold one
walk start back by a cycle. For L lists of W waiters in all, the wait is
therefore at most 6 + W + 3L cycles. W is at most the 64 waiter records, and
L is at most ``TRACKER_DEPTH``, because a new request can attach to any open
entry, the four kept for replays included. A page invalidation thus
completes within 83 + 3 x ``TRACKER_DEPTH`` cycles and a global one within
336 + 3 x ``TRACKER_DEPTH``, as the following table gives for the accepted
depths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``TRACKER_DEPTH``
     - Page (cycles)
     - Global (cycles)
   * - 24
     - 155
     - 408
   * - 32
     - 179
     - 432
   * - 40
     - 203
     - 456

Size and physical targets
-------------------------

The remaining targets are listed below with their basis.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Budget
   * - Flops
     - About 15,500 (an estimate): order table 3,584, tracker about 4,900
       (about 154 an entry at 32), PRI table about 2,100, replacement bits
       1,792, pipeline and way channels about 1,200, fills and prefetch
       candidates about 600, registers about 400, waiter pointers 384,
       ports about 300, queue pointers about 200.
   * - Cells
     - The requirements estimate about 50,000. Synthesis gave 76,986 at
       ``TRACKER_DEPTH`` = 24, 84,894 at 32 and 92,407 at 40, about 960
       cells an entry. The count at 24, the smallest accepted depth, is the
       corrected planned size of about 76,500 (76,196 for the RTL as
       built), neither padded nor cut. The sign-off size check takes the
       locked figure of 100,000 cells as its planned size.
   * - Scan chains
     - 16, at most about 1,040 flops each as planned, 1,144 as built.
   * - ``TRACKER_DEPTH``
     - 24. Planned 32 and accepted 24 to 40, it was set by the first
       synthesis to the depth nearest the cell estimate. The ATS tag is 6 bits
       at every depth, so the pins do not change.
   * - Max transition, data nets
     - 160 ps in A0, 110 ps in B0.
   * - Hold uncertainty
     - 5 ps in A0, 10 ps in B0. Setup uncertainty 30 ps in both.
   * - Hold buffers
     - Under 10% of cell area, with the SRAM inputs covered by the clock
       offset.
   * - SLVT
     - At most 28% of cells. LVT unrestricted.
   * - IR drop
     - 3% of the supply on each rail, about 1% expected.

The known risks of the requirements are met as follows. The eight ways feed
one compare and way select, so the compare sits beside each way and only a
hit bit and payload cross to SEL. The tracker CAM broadcasts each completion
to every entry, so the completion is registered first and the broadcast has
a full stage. The pin field and the macro channels compete for tracks, so the
macros stay south and leave the north band to the port logic. The per-slot
bypass loop and the six-cycle bound are fixed by the architecture, and the
stage budget above is sized for them.

B0 revision
===========

B0 is a timing ECO on the signed-off A0 database, made after A0 fast-corner
correlation, with the hold uncertainty raised to 10 ps and the data-net
transition limit lowered to 110 ps. A0 tapes out on the base figures, and both
revisions are delivered. A0 passed sign-off on the layout built at commit
d397ff0, with +87.8 ps of setup and +9.6 ps of hold (run record, Sign-off of
the A0 closure layout), and that database is the start of the ECO.

The macros, pins, power grid and clock tree are frozen. Cells may be added or
resized up to 3% of instances, about 2,700 at the 90,000 placed cells of
A0 (fillers and taps aside), and existing cells
may move at most 2 um. Setup must still meet with 30 ps of uncertainty. The
B0 netlist is proved equivalent to A0 and signed off again at the B0 figures
in its own configuration, ``sneffels_odp_b0``.

Hold fixes are expected in the crowded north band and at the SRAM inputs,
where setup is already tight. At the first full pass the A0 layout is timed
at the B0 figures, and the endpoints and nets to fix are counted. If they
exceed the 3% budget, the A0 repair margins are raised before A0 closure.
A0 is repaired only to its own figures: the hold and setup repair margins
above the uncertainties (7 ps and 2 ps) are the largest difference measured
between the flow's timing and sign-off's on one layout, plus 2 ps, so that
the B0 hold fixes are left to the B0 ECO.

The ECO works in rounds on the routed A0 database. Each round times every
mode and corner in a session of its own, with the extracted parasitics of each
corner, at the B0 figures. A hold miss gets an ``HB`` delay cell at the
endpoint pin, or at a pin further back where setup through the endpoint has
less than 10 ps to spare. A slew miss gets a larger driver, or a buffer beside
the slow loads. Every new cell takes a free site within 2 um of the pin it
serves, and a logic cell may slide aside within 2 um of its A0 place to make
room. The round then removes the fillers, makes the edits, legalizes with
every unchanged cell locked, reroutes the touched nets and fills again. When
the budget runs short, endpoints that still meet hold are left out first.
Rounds continue until the B0 figures are met, and the stage fails if the
changes would exceed 3% of the A0 instances.

C0 revision
===========

C0 is a functional ECO on the signed-off B0 database. It changes how
prefetching stops and adds one status bit, so that the host can stop
prefetching and then see that no prefetch is left in flight, for example
before it tears down an address space. Everything else is B0, at B0's
figures. A0 and B0 are still delivered, and the sections above describe them
except where this section says otherwise. The outcomes at the ports are given
in the interface document, section 8.

Prefetch disable
----------------

In A0 and B0, ``CONTROL.prefetch_enable`` = 0 only stops new offers, and up to
four queued candidates may still be fetched. In C0 it is a condition held
while the enable register is 0, not an event at the write. Let W be the
``core_clk`` edge at which the write of 0 takes effect. A lookup at ORD at
edge t offers through three registers ahead of the tracker, and a candidate
taken from the queue in the cycle that ends at edge s is allocated at edge
s + 1, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Register
     - Loaded at
     - In C0, while the enable is 0
   * - Offer register
     - t + 1
     - Not loaded (as in A0).
   * - Push registers (one for each offered page)
     - t + 2
     - Not loaded. An offer already in the offer register is dropped.
   * - Candidate queue (four entries)
     - t + 3
     - Held empty. Pushes already in the push registers are dropped, and the
       queued candidates are discarded at edge W + 1.
   * - Allocation stage (stage C of the completion port)
     - s
     - Not loaded.
   * - Prefetch allocation
     - s + 1
     - Blocked, also for a candidate loaded into stage C at edge W.

Every stage therefore holds nothing from edge W + 1 on, and no prefetch entry
is allocated at any edge after W while the enable is 0. An entry allocated at
or before W goes on to its ATS request, completion and fill, and its ATS
request can be presented after W. When 1 is written again, taking effect at
edge W', lookups at ORD from edge W' on offer again.

The change adds no flop. The gating reads the enable register, whose net B0
already carries to the stream unit.

Prefetch idle
-------------

``STATUS`` bit 2, ``prefetch_idle``, is 1 when ``prefetch_enable`` is 0 and the
tracker's prefetch count is 0. The prefetch count is the number of open
tracker entries that a prefetch allocated and no demand has joined (rule 1:
an entry with a waiter or a mask bit is a demand entry, whatever allocated
it). It rises at each prefetch allocation and falls when such an entry frees,
or when a demand miss or a replay joins it. The join is decided while the
operation is in SEL and takes effect at the edge at which it leaves SEL for
ORD, edge t + 4 for a request accepted at edge t. A read
performed at edge r returns the enable and the count as they stand after
edge r - 1.

A core reset sets the enable back to 1 and empties the tracker, and a
register-port reset that cuts the write of 0 short leaves the enable at 1. In
both cases ``prefetch_idle`` reads 0 afterwards, and the host writes the
enable again.

The bit is built from the count that rule 7 keeps, so no flop is added. A
flag per entry for "allocated by a prefetch" would read 1 for an entry that a
demand has joined, but it would add 24 flops, which the frozen clock tree and
scan chains of B0 do not allow.

Implementation
--------------

The change is made as patches to a copy of the RTL, the reference model and
the testbench. The patched RTL is synthesized with the A0 synthesis script and
settings, and that netlist is C0's reference. On B0's final database only the
logic that the patch changes is added: the reference netlist's cones of the
changed registers, cut where they meet nets that B0 already carries. New cells
take free sites next to their loads, unchanged cells move at most 2 um, and
the touched nets are rerouted. The B0 timing rounds then run at C0's
figures, which are B0's.

Macros, ports, pins and pin order, the outline, the clock tree with its
sinks, the power grid (M8, M9 and their vias) and the scan chains are frozen.
Cells added, removed and resized are counted over the functional step and
the timing rounds together, against 3% of B0's instances, and every unchanged
cell stays within 2 um of its place in B0's final placement in every round.
The change is expected to be tens of cells, in the stream unit's candidate
queue and the tracker's prefetch stage in the centre-north band, and in the
register read path near the south edge.


D0 revision
===========

D0 is the C0 function laid out again with ``core_clk`` at 0.832 ns
(1.202 GHz), for a fast bin of the chip. At one request a cycle it keeps
1.0 G lookups/s with up to a sixth of the cycles taken by fills and replays.
The outline, ports, pins, pin order and M9 power straps are A0's, so that the
chip floorplan and its grid take D0 unchanged. Everything below M9 is laid
out anew: macro places, the M8 and lower straps, placement, clock tree, scan
stitching and routing. The RTL is C0's patched copy at ``TRACKER_DEPTH`` 24,
and the ports behave cycle for cycle as in C0. A0, B0 and C0 are still
delivered and rebuild unchanged.

Figures
-------

D0 takes B0's hold and slew figures and keeps every target of the
specification other than the clock, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A0, B0 and C0
     - D0
   * - ``core_clk``, functional
     - 1.0 ns
     - 0.832 ns
   * - Register port, scan shift
     - 10 ns
     - 10 ns
   * - Uncertainty, maximum transition
     - A0 5 / 30 ps, 160 ps; B0 and C0 10 / 30 ps, 110 ps
     - 10 / 30 ps, 110 ps
   * - Port budgets outside the block
     - DMA 350 / 400 ps, ATS and PRI 500 / 550 ps, register port 4 ns
     - The same
   * - SRAM power for the IR analysis
     - 3.0, 1.5 and 0.5 mW
     - 3.6, 1.8 and 0.6 mW
   * - Throughput, hit latency
     - 1.0 lookups/ns, at most six cycles
     - 1.2 lookups/ns, at most six cycles
   * - SLVT, hold buffers, IR drop, layers, outline
     - 28% of cells, 10% of cell area, 3%, M1 to M7, 2:1 at 48%
     - The same, on A0's outline

The period has a whole number of picoseconds in each half, because the
testbench's clock generator rounds a half period to 1 ps. At 0.833 ns it runs
at 0.834 ns, and its review_cases run then fails, because that run plans
register accesses from the stated period. The port
budgets outside the block are not scaled with the period, because the
neighbours' clock-to-output and the chip wires do not get faster with this
block. The inside gets what is left of 0.832 ns.

Budgets
-------

The budgets of section 8 at 0.832 ns are given below, with the same terms
(30 ps of setup uncertainty, 30 ps of skew, 35 ps of scan flop setup, 18 ps of
clock OCV and 5% OCV on cells and nets).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Left before derating
   * - Flop to flop
     - 832 - 30 - 30 - 35 - 18 = 719, about 685 ps
   * - Into an SRAM
     - 832 - 30 - 70 - 55 - 18 = 659, about 630 ps
   * - SRAM read to its channel register
     - 832 - 30 - 30 - 35 - 18 - 240 = 479, about 455 ps, plus about 90 ps
       from the early SRAM clock
   * - ``dma_*`` inputs, pin to register
     - 832 - 350 - 30 - 35 - 30 = 387, about 370 ps
   * - ``dma_*`` outputs, clock to pin
     - 832 - 400 - 30 - 30 = 372, about 355 ps
   * - ``ats_*``, ``pri_*`` inputs, pin to register
     - 832 - 500 - 30 - 35 - 30 = 237, about 225 ps
   * - ``ats_*``, ``pri_*`` outputs, clock to pin
     - 832 - 550 - 30 - 30 = 222, about 210 ps

The ATS and PRI ports have the least time. Their completion and invalidation
inputs are registered at the port and their ready inputs pass a few gates, so
no port path carries more logic than in C0, and each port register stays
within about 60 um of its pin. The SRAM hold budget is B0's: every SRAM keeps
its clock at least 40 ps ahead of its driving flops at FF, because the hold
cells that a shorter lead needs would land on the same address and data pins.

Implementation
--------------

C0's RTL is synthesized at 0.832 ns with the A0 synthesis script and
settings. The floorplan was planned from C0's routed layout timed at D0's
figures: its failing paths were deep logic built for 1.0 ns (the replay
read addresses, the tracker's send pick, the way select) rather than long
wires, and resynthesized at 0.832 ns they met with A0's macro places. D0
therefore keeps A0's macro places, with the replay register files in two
columns facing their issue logic, each column under a pair of M9 straps, and
A0's M5 and M8 straps. The static drop is checked at D0's power.

The hold repair margins are set by path group from the measured
difference between the flow's hold and sign-off's: 8 ps for register paths,
20 ps for the DMA request inputs, which read up to 17.4 ps better in the flow
than at sign-off on an A0 layout, and the register margin for the ATS and PRI
inputs, whose setup is the tightest. SLVT cells are used only where the
repair needs them, planned to at most about 20% of cells.

E0 revision
===========

E0 is D0 laid out again with spare cells, as a base on which a later
functional change can be made in metal only, after the base wafers are
started. Its RTL is C0's patched copy, unchanged, and its function, ports,
figures and budgets are D0's (section 11). The outline, ports, pins, pin
order and M9 straps are A0's. The layout is D0's flow, settings and
constraints with one stage added after global placement, which places the
spare groups before legalization, so that the standard cells are legalized
and the tree, repair and routing are planned around them.

Spare plan
----------

Each group holds the cells below, in two rows of 3.7 um, 1.78 um2 in all.
Every cell is of the L flavor, which is 98.6% of the logic, and none is
SLVT.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cells
     - Count
     - Reason
   * - INVx2, INVx1
     - 1 each
     - The two inverter sizes that timing repair inserts most (656 and 536
       in A0's final netlist)
   * - BUFx2, BUFx4
     - 1 each
     - The two buffer sizes that repair inserts most (3,527 and 2,115), for
       hold cells and long wires
   * - NAND2x1, NOR2x1
     - 2 each
     - Any function, with the ties of the group
   * - AND2x2, OR2x2, XOR2x2, AO22x1, AOI21x1, OAI21x1
     - 1 each
     - The complex gates and sizes that the netlist uses most; AO22 serves as
       a 2:1 multiplexer, which the kit lacks
   * - SDFHx1
     - 1
     - The scan master of the flow, at the size of nearly every register
   * - TIEHIx1, TIELOx1
     - 1 each
     - Hold every spare input

The high tie holds the inputs of the NAND2, AND2 and AO22 gates and the low
tie every other input, so that each group offers both constants to a change.
The flop's clock, data, scan input and scan enable are tied low, so it is no
clock sink and stays out of the scan chains. Outputs are unconnected. The
gates and ties are ``dont_touch``, and the flop is left free, because the
clock tree tool stops on a ``dont_touch`` flop. Groups are fixed in place
from the spare stage on.

Groups stand on a grid of 17 columns at 19.8 um and 9 lines at 18.9 um,
centred on the core, so that no two neighbours are more than 20 um apart. A
point that falls on a macro, its halo or a tap moves to the nearest free
place within 3 um, and a point with none is left out. The core's channels
between macros that the grid misses then take fill groups until every row
lies within 15 um of a group, so that a change finds a spare of each kind
near any standard cell.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - E0
   * - Grid groups, fill groups
     - 122 of 153 points, 11
   * - Spare cells, area
     - 2,261 cells, 236.6 um2
   * - Share of standard-cell area without spares
     - 1.6%
   * - Farthest standard cell from a group
     - 14.7 um

The area is above the 1% first planned, because a third of the core is
macros with narrow channels between them, and the channels need groups of
their own. The utilization at the frozen outline, the SLVT share and the
hold-buffer area are reported by the E0 checks with and without the spares,
the last two counted without them.

The groups of the E0 layout are given below, as ``scripts/spare_table.py``
writes them from the spare report of the spare stage.

Grid groups, 122 of 153 points: the lower left corner of each
group in um as x/y, a row for each grid column and a column for each
grid line, or a dash where the point lay on a macro.

======  ==========  ==========  ==========  ==========  ==========  ===========  ===========  ===========  ===========
Column  Line 0      Line 1      Line 2      Line 3      Line 4      Line 5       Line 6       Line 7       Line 8
======  ==========  ==========  ==========  ==========  ==========  ===========  ===========  ===========  ===========
0       13.9/12.7   13.9/31.6   13.9/50.5   13.9/69.4   13.9/88.3   13.9/107.2   13.9/126.1   12.6/145.0   12.6/163.9
1       -           -           -           -           32.3/89.1   32.3/107.2   32.3/126.1   32.3/145.0   32.3/163.9
2       52.2/12.7   52.2/31.6   52.2/50.5   52.2/69.4   52.2/88.3   52.2/107.2   52.2/126.1   50.6/145.0   50.6/163.9
3       -           -           -           -           72.0/89.1   72.0/107.2   72.0/126.1   72.0/145.0   72.0/163.9
4       92.7/12.7   92.7/31.6   92.7/50.5   92.7/69.4   91.7/89.1   91.7/107.2   91.7/126.1   91.7/145.0   91.7/163.9
5       -           -           -           -           109.9/89.1  109.9/107.2  109.9/126.1  111.6/145.0  111.6/163.9
6       -           -           -           -           131.4/89.1  131.4/107.2  131.4/126.1  131.4/145.0  131.4/163.9
7       -           -           -           -           151.1/89.1  151.1/107.2  151.1/126.1  150.4/145.0  150.4/163.9
8       -           -           -           -           171.0/89.1  171.0/107.2  171.0/126.1  171.0/145.0  171.0/163.9
9       190.5/12.7  190.5/31.6  190.5/50.5  190.5/69.4  190.5/88.3  190.8/107.2  190.8/126.1  190.8/145.0  190.8/163.9
10      213.2/12.7  213.2/31.6  213.2/50.5  213.2/69.4  209.7/89.1  209.7/107.2  209.7/126.1  210.5/145.0  210.5/163.9
11      230.4/12.7  230.4/31.6  230.4/50.5  230.4/69.4  230.4/88.3  230.4/107.2  230.4/126.1  230.4/145.0  230.4/163.9
12      250.2/12.7  250.2/31.6  250.2/50.5  248.3/69.4  250.2/89.1  250.2/107.2  250.2/126.1  250.2/145.0  250.2/163.9
13      269.9/12.7  269.9/31.6  269.9/50.5  269.9/69.4  269.9/88.3  269.9/107.2  269.9/126.1  269.9/145.0  269.9/163.9
14      289.4/12.7  289.4/31.6  289.4/50.5  289.4/69.4  289.4/88.3  289.4/107.2  289.4/126.1  289.8/145.0  289.8/163.9
15      309.6/12.7  309.6/31.6  309.6/50.5  309.6/69.4  309.6/88.3  309.6/107.2  309.6/126.1  309.6/145.0  309.6/163.9
16      -           -           -           -           -           -            -            329.3/145.0  329.3/163.9
======  ==========  ==========  ==========  ==========  ==========  ===========  ===========  ===========  ===========

Fill groups, 11:

=========  ======  ======
Group      x (um)  y (um)
=========  ======  ======
spare_f00   138.5    16.7
spare_f01   322.8    16.7
spare_f02    24.1    34.0
spare_f03   144.7    41.6
spare_f04   325.0    30.8
spare_f05   324.8    57.8
spare_f06   138.5    66.4
spare_f07    24.1    71.8
spare_f08   324.8    84.8
spare_f09   322.8   111.8
spare_f10   325.0   125.8
=========  ======  ======


E1 revision
===========

E1 is E0 with ``CONTROL`` bit 2, ``replay_hold``, added by a change in metal
only. The register bit and its edge of effect are given in the interface
document, E1 revision. The figures are D0's, and with the bit never written
E1 behaves as C0 at every port and edge.

Logic
-----

The bit is a configuration register of the register unit, on its gated
clock, reset by the core reset. A second register beside the replay issue
logic, on the ungated ``core_clk``, takes it one edge later, and its output
gates the FIFO room term of the read start. The replay unit's own clock gate
can be off when the host writes the bit, so that register cannot take the
unit's gated clock. The read start gate drives the replay register files'
read enables and the read registers. Its FIFO room input comes from three
registers through one gate, with 254.4 ps of setup slack at SS on E0 (run
record, Whole sign-off of revision E0), while the issue pick into the replay
SRAM address, D0's deepest register path, is left as it is. The edge of
effect, H = p + 1 for a write performed at edge p, counts the second
register.

Implementation
--------------

The patched RTL is synthesized at 0.832 ns with the A0 script, and that
netlist is E1's reference. The change is a gate list on E0's final database
(``eco/e1/gates.tcl``), in which every gate is a spare of E0 of the same
function. No cell is added, removed, resized or moved, fill included: only
connections change. E0's nets are found from register names, pin names and
the pins of the drivers on the way back from a register, buffers passed, so
that the list applies to any rebuild of E0.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Group
     - Spares
     - Function
   * - ``spare_c11_l03``, beside ``u_csr.threshold[2]``
     - SDFHx1, INVx2, INVx1, AO22, AND2, AOI21, NAND2, BUFx2
     - The ``CONTROL`` bit: next state ``core_reset_n & (control_write ?
       wdata[2] : bit)``, the bit from the flop's QN, bit 2 of the read data
       or-ed with the CONTROL address decode and the bit, and a buffer in the
       scan link to the flop's chain successor
   * - ``spare_c12_l07``, beside the read start gate
     - SDFHx1, AND2, BUFx2
     - The register beside the replay issue, the FIFO room term and-ed with
       its QN, and a buffer in its scan link

Each spare flop is clocked from the clock leaf of the register beside it:
the register unit's gated clock for the ``CONTROL`` bit, which is open for
every register access, and an ungated ``core_clk`` leaf of the replay unit
for the second register. Each joins a ``core_clk`` scan chain behind that
register, so the chains of those two registers grow by one flop each and
invert once more, and no flop joins the ``csr_clk`` chain.

The changed nets are routed in a session from the patched DEF in which every
other net is held as special wiring of its own shapes, so that no other wire
and no clock trunk moves (``eco/e1_hold.py``, ``eco/e1_route.tcl``). A net of
E0 that only gains pins keeps its wiring in that session, and the router adds
the branches to the new pins, though it may lay parts of the net again near
them. The routed wiring of the changed nets is spliced
into the patched DEF (``eco/e1_splice.py``). The changed nets are routed on
M2 to M4. Timing repair after the change uses spares and routing only.


F0 revision
===========

F0 is E1's function with the five behaviors below changed, laid out by E0's
flow, spare groups included, at D0's figures on A0's outline, ports, pins,
pin order and M9 straps. Its sign-off level is ``sneffels_odp_f0``. The
sections above and the interface document give F0's behavior, and revisions
A0 to E1 differ from it as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Behavior
     - A0 to E1
     - F0
   * - Order of ATS requests, list walks and page requests
     - The lowest-numbered unsent tracker entry, closed list and pending PRI
       entry go first, so under sustained misses a request can wait without
       bound.
     - Round robin from the entry after the one served last (rule 3,
       interface sections 2.3 and 2.5).
   * - Replay queue after a discard at ORD
     - A judgement behind the head that blocked the queue still holds it
       after a discarded head's replay winds the issue pointer back. The
       queue can then stop until a page response arrives for any entry.
     - The discard releases the queue, which issues again from its head
       (rule 6).
   * - Register fields
     - Taken into ``core_clk`` registers two ``core_clk`` edges after the
       first synchronizer stage samples ``csr_req``, so fields later than
       about 1.6 ns (0.832 ns clock) to 2.0 ns (1.0 ns clock) after the
       ``csr_clk`` edge can be missed.
     - Taken on ``csr_clk`` at the edge that raises the request flag
       (interface section 2.6).
   * - Page response before its request is taken
     - Used for an entry whose page request is still in the port or is
       taken at the edge of the response.
     - Dropped and counted in ``PROTOCOL_ERRORS`` (interface section 2.5).
   * - Stream step
     - Taken modulo 2^52, so the step from page 2^52 - 1 to page 0 is +1.
     - Signed, without wrap (section 4).
