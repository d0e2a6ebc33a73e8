===============================
Sneffels-ODP integration notes
===============================

.. sectnum::

Sneffels-ODP sits between the DMA engines of the NIC and the PCIe hub. It
takes translation requests from the DMA side on ``dma_req``, answers them on
``dma_rsp``, and talks to the hub over the ATS request, completion and
invalidation ports and the PRI page request and response ports. A register
port on its own clock serves software. The block is one flat macro,
``sneffels_odp``, with its wide ports on the north edge facing the hub and its
clocks, resets, register port and scan on the south edge. The ports and
registers are defined in the Sneffels-ODP interface document, and the design
in the Sneffels-ODP specification. The notes below cover what the chip must
provide and what it can expect.

Clocks
======

The block takes two clocks, both on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Functional
     - Notes
   * - ``core_clk``
     - 1.0 GHz
     - Times every port except the register port. 100 MHz in scan shift.
   * - ``csr_clk``
     - 100 MHz
     - Times the register port. Asynchronous to ``core_clk``, with no phase
       relation needed. 100 MHz in scan shift.

The crossing between the two clocks is inside the block, through two-flop
synchronizers on the register handshake. The chip needs no constraint between
the clocks beyond declaring them asynchronous.

Resets
======

Both resets are active low, asserted asynchronously and removed
synchronously inside the block. No order between them is required. At power-up
both are asserted with the clocks running, and either may be released first.
The translation ports become ready within 600 ``core_clk`` cycles after
``core_rst_n`` rises, once the initialization sweep is done.

Each reset must be held low for at least the pulse below, with both clocks
running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - One ``core_clk`` period.
   * - ``csr_rst_n``
     - Three ``csr_clk`` periods and four ``core_clk`` periods, because it is
       taken into ``core_clk`` by a synchronizer without asynchronous clear.

The hub's ATS and PRI state must be reset with ``core_rst_n``, by the same
reset or one that covers it. A core reset discards every request in flight
inside the block, so no answer to an ATS or page request made before a core
reset may arrive after it. An answer that still arrives names nothing
outstanding and is dropped and counted in ``PROTOCOL_ERRORS``. It can also
land on a new request that reused its tag or index, so the hub reset is a
rule, not a recommendation. Likewise the DMA side gets no response for a
request accepted before a core reset, and must abandon such requests.

A reset of one domain alone has the following effect. The interface document,
section 7, gives the port-level detail.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``core_rst_n`` alone
     - ``csr_rst_n`` alone
   * - Translation ports
     - Every valid and ready low at once. Requests in flight discarded.
       Ready again after the initialization sweep.
     - Not affected.
   * - Configuration registers and counters
     - Back to reset values. A write made before the reset is undone.
     - Not affected.
   * - Register handshake
     - Not reset. A raised ``csr_ack`` and its read data stay. A request
       that arrives meanwhile is performed after the sweep.
     - Cleared on both sides. A request cut short is never performed.
       ``csr_req`` must be low while ``csr_rst_n`` is low.
   * - Hub
     - Must be reset with it.
     - Not affected.

Software that resets the core alone must write ``CONTROL`` and ``THRESHOLD``
again afterwards if it wants values other than the reset values.

Pins
====

The north edge carries the 605 signal pins of ``dma_req``, ``dma_rsp``,
``ats_req``, ``ats_cpl``, ``ats_inv``, ``pri_req`` and ``pri_rsp``, from west
to east in that order. Within each interface the pins follow the hub's pin
order, which is generated from the link structures of the RTL package and
frozen with the outline (specification, section 6.3). The hub should be placed
north of the block, with its own pins in the same order, so that the links
route straight across without crossing.

The south edge carries ``core_clk``, ``core_rst_n``, ``csr_clk``,
``csr_rst_n``, the register port and ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, 116 pins in all. Signal routing inside the block uses M1
to M7, and M8 and M9 carry its power mesh.

Port timing
===========

Each port budget is the delay that the outside may use, counted from the mean
clock arrival at the block's port registers, which lie within 30 ps of that
mean. An input budget is the latest arrival of the input after the launching
edge. An output budget is the time that the outside needs before the
capturing edge. The block is signed off with these budgets, a ``BUFx4`` driver
on every input and a 10 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 32 16 16 36

   * - Ports
     - Input (ps)
     - Output (ps)
     - Clock
   * - ``dma_req_*``, ``dma_rsp_*``
     - 350
     - 400
     - ``core_clk``, 1.0 ns
   * - ``ats_*``, ``pri_*``
     - 500
     - 550
     - ``core_clk``, 1.0 ns
   * - ``csr_*``
     - 4,000
     - 4,000
     - ``csr_clk``, 10 ns
   * - Every port in scan shift
     - 4,000
     - 4,000
     - both clocks, 10 ns

The minimum input delay is 0, so an input may change at the clock edge, and
the outside's hold requirement on outputs is 0. ``csr_rdata`` is launched in
the core domain and held stable by the handshake. It may be sampled only while
``csr_ack`` is high.

``dma_rsp`` has no ready. The DMA side must accept a response in every cycle,
up to one per cycle at full rate.

Power
=====

The block is fed over its M9 straps, 16 of each net at a 21.6 um pitch,
which the chip grid must reach; the LEF view gives their positions. The
static IR-drop limit of 3% on each rail is the block's share of the chip's
budget, because the drops of block and chip add, and the chip grid must keep
its own drop within what remains. For the chip's analysis the macros count
42.5 mW, at the specification's 3.0 mW for each 256x128 SRAM, 1.5 mW for
each 128x64 and 0.5 mW for the 64x64.

The A0 sign-off run of the release build of commit b25d6a4 gives 174.4 mW
for the whole block at TT on the workload, and a drop of 1.11% (7.8 mV).
The sign-off command adds each macro's specified power to the power that the
macro's Liberty view gives at the workload's activity, so every SRAM is
counted with both. The split below is summed by cell from the run's power
report.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 18 22

   * - Cells
     - Count
     - Liberty on the workload (mW)
     - Specified (mW)
     - In the block figure (mW)
   * - Standard cells
     - 89,948
     - 37.5
     -
     - 37.5
   * - 256x128 SRAM
     - 8
     - 22.7
     - 24.0
     - 46.7
   * - 128x64 register file
     - 12
     - 66.2
     - 18.0
     - 84.2
   * - 64x64 register file
     - 1
     - 5.5
     - 0.5
     - 6.0
   * - Block
     -
     - 131.9
     - 42.5
     - 174.4

The block figure and the drop therefore carry the SRAMs at 136.9 mW, about
three times the specified 42.5 mW, so the drop is pessimistic. Each 128x64
register file alone gives about 5.5 mW in Liberty, where the specification
gives 1.5 mW. With the SRAMs at the specified figures, the block would take
about 80 mW at TT on the workload (37.5 mW of standard cells and 42.5 mW of
SRAMs). This is an estimate for the chip's power budget, which no run has
checked. B0 resizes 9 cells and adds none, and its sign-off run of the same
build gives the same figures.

Scan
====

The block has full scan with 16 chains. Chains 0 to 14 shift on ``core_clk``
and chain 15 on ``csr_clk``, both at 100 MHz in shift mode. ``scan_in[i]``
feeds chain i and ``scan_out[i]`` ends it. ``scan_en`` selects shift on every
scan flop and opens every unit clock gate (SE pin), so it must be low in
functional operation and distributed as a buffered net. Chains hold at most
1,144 flops each at ``TRACKER_DEPTH`` = 24. The order of each chain follows placement
and is delivered with the netlist.

The reset synchronizers are off the chains. Both resets must be held inactive
during scan test, so that the synchronizer outputs stay constant through
shift and capture.

Throughput and stalls
=====================

With no internal work, the block accepts one request per cycle and returns
one hit per cycle, five cycles after acceptance. Fills, waiter returns,
replays and invalidations each take one input slot, during which
``dma_req_ready`` is low. Misses, faults and prefetches otherwise run beside
the lookups. ``STALL_CYCLES`` counts the cycles in which ``dma_req_ready`` is
low after the initialization sweep.

Under a fault storm the replay queues limit intake. Each of the eight queues
serves the slots with equal ``slot`` modulo 8 and has 64 credits, one held by
every request of those slots from acceptance to response. Two credits of every
queue are kept free, so one queue with 63 requests in flight holds
``dma_req_ready`` low for every slot. Intake then waits until the host answers
page requests and the queue drains. This is the specification's stated limit.
``STATUS.queue_full`` shows the condition. Spreading the faulting slots over
the queues delays the stall but does not remove it, because the ready is
shared by all slots. The tracker and the waiter pool hold ``dma_req_ready``
low in the same way when misses outrun the hub.

Hand-off views
==============

The seven revisions, A0, B0, C0, D0, E0, E1 and F0, are delivered with the
views below.
They are written from the routed database by ``make views``, which names
every file after the revision (``sneffels_odp_a0``, ``sneffels_odp_b0``,
``sneffels_odp_c0``, ``sneffels_odp_d0``, ``sneffels_odp_e0``,
``sneffels_odp_e1`` and ``sneffels_odp_f0``), lists the
files with their SHA-256 sums in ``sneffels_odp_a0.sha256``, and reads each
view back before it finishes. The block's cell is ``sneffels_odp`` in every
view and in every revision.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Use at the parent level
   * - GDS
     - ``sneffels_odp_a0.gds``
     - Merged into the chip's layout. The SRAM macros are empty cells in it,
       since the kit has no layout for them.
   * - LEF
     - ``sneffels_odp_a0.lef``
     - Abstract for floorplanning and routing, a ``BLOCK`` of 345.6 x
       177.12 um with the 721 signal pins on M5 and M7 at the north and south
       edges. Every layer from M1 to M9 is obstructed over the whole outline,
       so the parent routes nothing across the block. Supply is taken from the
       ``VDD`` and ``VSS`` pins, which are the M9 straps of the block's mesh.
   * - Liberty
     - ``sneffels_odp_a0_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the routed block, one for each corner. Each clock
       pin carries the block's insertion delay as its clock tree path, and
       the arcs count from the clock pins, so the parent's tree must allow
       for that latency.
   * - Netlist
     - ``sneffels_odp_a0.v``
     - Verilog of the routed block with its scan chains stitched, for flat
       timing, simulation and LVS at the parent. Filler and tap cells hold
       no devices and are left out.
   * - SPEF
     - ``sneffels_odp_a0_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the routed block, one for each corner, read with the
       netlist for flat timing (``read_spef -path`` with the block's instance
       name). The kit has one set of extraction rules, so the three files are
       one extraction, paired with the Liberty of their corner by name. It is
       OpenROAD's extraction of the routed DEF, as sign-off reads it; the
       layout tool's own extraction gives about 8% more capacitance in all
       and differs net by net, and is not handed off. The timing models are
       written from this SPEF.
   * - SDC
     - ``sneffels_odp_a0_func.sdc``, ``_shift.sdc``
     - The block's own constraints by mode, as signed off, with the drivers
       and loads of section 4 and the port budgets counted from the register
       at the mean clock arrival (``-reference_pin``). They serve timing of
       the block alone or inside a flat run. The parent's own SDC must meet
       the budgets of section 4 at the block's ports.

The timing models describe the ``func`` mode. The parent times each analysis
with the views below, where a flat run reads the netlist and the SPEF of the
corner in place of the Liberty.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Analysis
     - Corners
     - Views
   * - Functional setup
     - SS
     - Liberty, or flat with ``_func.sdc``
   * - Functional hold
     - SS and FF
     - Liberty, or flat with ``_func.sdc``
   * - Scan shift setup
     - SS
     - Flat with ``_shift.sdc``
   * - Scan shift hold
     - SS and FF
     - Flat with ``_shift.sdc``
   * - Typical timing and power
     - TT
     - Liberty, or flat with ``_func.sdc``

The timing models are written with the ``func`` constraints, one corner to a
session, because a session that holds several corners gives the fast model
the slow clock-to-output and hides hold misses at the parent. The models
leave the input drivers to the parent, since a driving cell in the block's
constraints would be counted into every arc. Path exceptions written with
``-to`` (those on the register port and between the two clocks) are not
carried into the models, so those arcs may read tighter than the block's
sign-off. Paths through the SRAMs rest on their typical-only models with a
10% derate, so those figures are estimates.

B0 is a timing ECO on the signed-off A0 database. Its ports, pins, outline,
clock tree and logic are those of A0, and only cell sizes and added buffers
differ. Its views are built the same way from its own database, with its own
constraints (a hold uncertainty of 10 ps and a data-net transition limit of
110 ps), and carry the name ``sneffels_odp_b0``. The parent keeps its
floorplan and routing to the block, replaces the A0 files with the B0 ones,
and times the chip again with the B0 models and parasitics.

C0 is a functional ECO on the signed-off B0 database, timed at B0's figures
with B0's constraints. Its ports, pins and pin order, outline, clock tree,
power grid and scan chains are those of B0, so the LEF, the pin timing
budgets and the SDC of each mode are unchanged in form, and the parent keeps
its floorplan, routing and constraints. Only the register behaviour below
differs, through 27 added cells and 2 resized ones (the C0 ECO rounds record
in ``runs/``). The parent replaces the B0 files with the ``sneffels_odp_c0``
ones and times the chip again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - C0 against B0
   * - Ports and pins
     - Unchanged.
   * - ``CONTROL.prefetch_enable``
     - 0 is a condition held while the register is 0: no prefetch entry is
       allocated after the edge of the write, and offers and candidates in
       flight are dropped (Sneffels-ODP interface, section 8).
   * - ``STATUS.prefetch_idle`` (bit 2)
     - New, read-only. 1 when the enable is 0 and no prefetch entry is open.
       Reads 0 in A0 and B0. ``STATUS`` still resets to 0x00000001.
   * - ``ID``
     - Unchanged, so software that must tell C0 from B0 reads
       ``STATUS.prefetch_idle`` after writing the enable 0 with no prefetch
       open.
   * - Views
     - Same files, pins and cell name, rebuilt from the C0 database. The LEF
       equals B0's but for its name. The timing models are timed anew on
       C0's extraction, and the SDC's port budgets count from the register
       nearest the mean clock arrival of C0's tree, which can be another
       register than in B0.

D0 is the C0 function in a layout of its own for a fast bin, with
``core_clk`` at 0.832 ns (1.202 GHz) and the hold and slew figures of B0
(specification, section 11). Its outline, ports, pins, pin order and M9
straps equal A0's, so the LEF's outline, pins and supply pins are those of
A0, B0 and C0, and the parent keeps its floorplan, pin routing and grid.
Everything below M9 is new: macro places (kept at A0's), placement, clock
tree, scan stitching and routing. The parent replaces the files with the
``sneffels_odp_d0`` ones, runs ``core_clk`` at 0.832 ns and times the chip
again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - D0 against C0
   * - Clock
     - ``core_clk`` at 0.832 ns. ``csr_clk`` and scan shift stay at 10 ns.
   * - Port budgets
     - Unchanged outside the block: the parent still gives the DMA ports
       350 / 400 ps, the ATS and PRI ports 500 / 550 ps and the register port
       4 ns, and the block meets them inside 0.832 ns.
   * - Ports, pins, pin order, M9 straps
     - Equal to A0's, as the own pin check and sign-off's frozen check hold.
   * - Registers and cycle behaviour
     - Those of C0, including ``STATUS.prefetch_idle``.
   * - Scan
     - The same 16 chains and ports, holding the same flops in another
       order, since they are stitched anew.
   * - Timing models
     - Written at 0.832 ns from D0's extraction, with the clock insertion
       delay of D0's own tree (392 ps at SS); the SDC's port budgets count
       from the register nearest the mean clock arrival of that tree.
   * - Power
     - 209.8 mW on the workload at TT, with the standard cells at 45.9 mW and
       the SRAMs at 163.9 mW (their Liberty power plus the specified 3.6, 1.8
       and 0.6 mW), against 174.4 mW for C0 at 1.0 GHz; the static drop is
       1.48%. Both are estimates, since the SRAMs have typical views only.

E0 is D0 with spare cells, as a base for changes in metal only. Its ports,
pins, pin order, outline and M9 straps equal A0's, its registers and cycle
behaviour are D0's, and its figures are D0's within a few picoseconds
(specification, E0 revision). The parent takes its views as D0's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - E0 against D0
   * - Spare cells
     - 133 groups of 17 cells (2,261 cells, 236.6 um2) on a 19.8 x 18.9 um
       grid, with every input tied and every output open. They are in the
       netlist and GDS views, named ``spare_cNN_lNN_*`` and ``spare_fNN_*``,
       and hold no function. Their tie cells and the spare flops are
       ordinary cells to LVS and power analysis.
   * - Scan
     - The same 16 chains and ports; the spare flops are in no chain.
   * - Timing models, power
     - Written from E0's extraction; 212.2 mW on the workload at TT, 2.3 mW
       over D0 for the spares' leakage; static drop 1.48%.

E1 is E0 with ``CONTROL.replay_hold`` (interface, E1 revision), made by a
change in metal only. Everything at the ports is as in E0 while the bit is
0, and the parent replaces the views with the ``sneffels_odp_e1`` ones.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - E1 against E0
   * - Register
     - ``CONTROL`` bit 2, read-write, reset 0 by ``core_rst_n``. It takes
       effect at edge p + 1 for a write performed at edge p: no replay is
       issued after that edge while it is 1, and a head's own page request
       waits for the release. Software that writes ``CONTROL`` must write
       bit 2 as it wants it, since every write sets all three bits.
   * - Cells and places
     - E0's, fill included: 11 spares of two groups are connected, and no
       cell is added, removed, resized or moved.
   * - Masks
     - The metal revision needs the masks of V1, M2, V2, M3, V3, M4, V4,
       M5, V5 and M6. The change is routed on M2 to M4; V4 to M6 change
       where the router laid parts of four nets again near the change. The
       base layers, M1, M7 to M9 and their vias are E0's.
   * - Scan
     - The same 16 chains and ports, two of them one flop longer, each new
       flop inverting the rest of its chain once more; no flop joins the
       ``csr_clk`` chain. Patterns for E0 must be generated again for E1.
   * - Timing models, power
     - Written from E1's extraction; the worst paths, clock latency and
       power are E0's within 0.1 ps and 0.01 mW.

F0 is E1's function with five mends (specification, F0 revision), laid out
anew by E0's flow, spare groups included, at D0's figures. Its outline,
ports, pins, pin order and M9 straps equal A0's, so the parent keeps its
floorplan, pin routing and grid, replaces the views with the
``sneffels_odp_f0`` ones and times the chip again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - F0 against E1
   * - Register port
     - ``csr_req`` and the fields are registered on ``csr_clk``, so the fields
       need only meet the 4 ns budget of section 4. Each access is performed
       about one ``csr_clk`` cycle later than in E1, and ``csr_ack`` follows
       ``csr_req`` in three ``csr_clk`` cycles each way, four where a
       synchronizer resolves late (interface, section 2.6). When the chip
       declares the two clocks asynchronous, no arc of the register port
       inputs crosses into ``core_clk``.
   * - Cycle behaviour
     - E1's, with the order of ATS requests, page requests and list walks
       round robin, and the stray page responses and stream steps of the
       F0 revision table. Software sees no new register or bit.
   * - Cells, scan
     - A new netlist: the same 16 chains and ports, with the new
       ``csr_clk`` registers on the ``csr_clk`` chain. Patterns must be
       generated for F0. The spare groups are E0's plan, placed anew.
   * - Timing models, power
     - Written from F0's extraction, with the clock insertion delay of F0's
       own tree (376.6 ps at SS); 211.3 mW on the workload at TT and a
       static drop of 1.33%.
