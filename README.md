# Sneffels-ODP

Sneffels-ODP is the translation prefetch and page-fault replay engine of a
400G RDMA NIC. It takes one 128-bit DMA translation request per cycle,
answers hits from an eight-way, 2,048-entry translation cache five cycles
later, merges misses into up to 24 outstanding PCIe ATS requests, prefetches
the next pages of confident streams, parks faulted requests in eight replay
queues behind PRI page requests, and keeps the requests of each queue-pair
slot in order. It is built in ASAP7 at 1.0 GHz as one flat block with 21 SRAM
macros and full scan, and as revision D0 at 1.2 GHz (0.832 ns) for a fast
bin of the chip, on the same outline and pins. Revision E0 is D0 laid out
with spare cells, and E1 adds a register bit to E0 by a change in metal only.
Revision F0 is E1's function with five RTL defects mended, laid out anew at
D0's figures; it is the revision to build, and the only one that carries
the mends.

![A0 layout, placement by unit](doc/layout.png)

The A0 layout built at commit d397ff0, drawn by `make layout-picture`: the
standard cells coloured by unit and the macros outlined and named. The same
target draws the larger views `doc/layout_placement.png`,
`doc/layout_routed.png` (signal wiring) and `doc/layout_congestion.png`
(global-route usage of the placement after global route, routed again by
the open global router with the flow's settings, with circles on the gcell
edges that the flow's own global route left over capacity, as the open
items explain).

The design is described in the Sneffels-ODP specification, its ports and
registers in the Sneffels-ODP interface, and its clocks, resets, pins, scan
and views in the Sneffels-ODP integration notes. These, the Protocol models
and the Sneffels-ODP design review are in `doc/`, listed in its index.

## Status

All seven revisions are **signed off**, each by one whole run of the
sign-off command that gave SIGNOFF PASS in both modes and at every corner:

- **A0**, the first revision: the layout built from the committed files of commit
  d397ff0 in an empty build folder, judged from a clean checkout of commit
  46e6551 (run record in `runs/`, Sign-off of the A0 closure layout).
  Commit 667fccb then qualified one RTL assertion that failed the project's
  four-state reset check; synthesis ignores it, the synthesized netlist is
  byte for byte the same, and from that commit on the project's own checks
  all pass on that layout. The lock check had nothing to compare in that
  checkout and was run apart; it passes, as does continuous integration, at
  commit 76dc134. Continuous integration (`.ci/run` with an empty HOME, in a
  clean clone) passes at commit 9650cd4: 4 steps passed, 0 failed, in
  1,006 s, the C0 source checks on the patched copy among them.
- **B0**, the hold-and-slew ECO on that A0 database: the A0 layout rebuilt
  from empty from a clean clone of commit d9433ec (every stage's DEF equal
  to the d397ff0 build's) and `make b0` on it, judged by
  `signoff run signoff/sneffels_odp_b0.toml --record` (30 checks passed;
  run record in `runs/`, Whole sign-off of revision B0). Its figures are the
  B0 record in `runs/signoff.csv`, committed in b25d6a4.
- **C0**, the prefetch-quiesce functional ECO on that B0 database: `make c0`
  on the B0 layout of the release build of commit b25d6a4, with the ECO
  files of commit 0ed58fc and the testbench of commit ef0cf97, judged by
  `signoff run signoff/sneffels_odp_c0.toml --record` (30 checks
  passed; run record in `runs/`, Whole sign-off of revision C0). Its figures
  are the C0 record in `runs/signoff.csv`, committed in 1d14db1. A clean
  clone of commit f12eb7f with an empty build folder rebuilt A0, B0 and C0
  with `make c0`, and the C0 DEF and netlist came out equal to the judged
  ones.

- **D0**, the 1.2 GHz speed grade: C0's RTL synthesized at 0.832 ns and laid
  out anew on A0's outline, pins and M9 straps (`make d0`, the second D0
  layout run, from the files of commit c4b1da9), judged by
  `signoff run signoff/sneffels_odp_d0.toml --record` from the checkout of
  commit ddcb2e9 (30 checks passed; run record in `runs/`, Whole sign-off of
  revision D0). Its figures are the D0 record in `runs/signoff.csv`,
  committed in 89acf54. Continuous integration, with D0's lock, design and
  testbench checks, passes at commit 4859ae3: 5 steps passed, 0 failed, in
  1,000 s.
- **E0**, the spare-cell base: D0's flow with 133 spare groups placed after
  global placement (`make e0`, the first E0 layout run), judged by
  `signoff run signoff/sneffels_odp_e0.toml --record` from the checkout of
  commit 98eadef (30 checks passed; run record in `runs/`, Whole sign-off of
  revision E0). Its figures are the E0 record in `runs/signoff.csv`,
  committed in bc7666c.
- **F0**, E1's function with five RTL defects mended, laid out anew by
  E0's flow (`make f0`, the third F0 layout run), judged by
  `make signoff-f0 SIGNOFF_FLAGS=--record` from the checkout of commit
  f4d147b: SIGNOFF PASS, 30 checks passed (run record in `runs/`, Whole
  sign-off of revision F0), own checks and proofs passed. Its figures are
  the F0 record in `runs/signoff.csv`. F0 alone carries the mends; A0 to E1
  keep the defects listed under Revision F0. Continuous integration, with
  F0's lock, design and testbench checks, passes at commit 29dfdab (10 steps
  passed, 0 failed, in about 1,429 s of steps).
- **E1**, `CONTROL.replay_hold` added to E0 in metal only: `make e1` on
  that E0 layout with the gate list of commit a580909, judged by
  `signoff run signoff/sneffels_odp_e1.toml --record` from the checkout of
  commit 4710223 (30 checks passed; run record in `runs/`, Whole sign-off of
  revision E1). Its figures are the E1 record in `runs/signoff.csv`,
  committed in e3c0f02. Continuous integration, with E0's and E1's lock,
  design and testbench checks, passes at commit 4667e20 (8 steps passed, 0
  failed, in 764 s) and at commit 11ada02 (8 passed, 0 failed, 745 s).

Release 1.0 is the build of commit b25d6a4 from a clean clone and an empty
build folder, with `signoff run --release` for each revision; the
Sneffels-ODP release 1.0 notes in `doc/` say how it was run and what it
gave, and the Release 1.0 record gives both verdicts and the SHA-256 sum of
every view. Both release runs gave SIGNOFF PASS with the release bars (A0:
30 checks passed, 4 not applicable; B0: 31 passed, 3 not applicable), and
gave the same value for every figure in the tables below, the mutant scores
being those given for the bench of commit f2acfff. The run record in `runs/`
(Release 1.0 sign-off) gives both runs' check lines.

E0 and E1 are in no release yet; release 1.3 is to add them (see the open
items). Release 1.2, the current release, is the build of commit 2d90025 from a
clean clone and an empty build folder. D0 was signed off there by
`make signoff-d0` with `signoff run --release`: SIGNOFF PASS, 31 checks
passed, and all 19 recorded figures came out equal; its own checks and
proof passed, and its DEF, netlist and views equal those of the recorded
run. A0, B0 and C0 were rebuilt in the same build, and their final DEF,
netlist and views equal release 1.1's (the GDS and SPEF with their time
stamps left out), and every file that their release 1.1 runs read is
unchanged, so their release 1.1 sign-off stands (`make release-compare`,
`make release-record RELEASE_STANDING=...`). The Sneffels-ODP release 1.2
notes and the Release 1.2 record in `doc/` give the results and every view's
SHA-256 sum, which a rebuild now repeats; the run record in `runs/`
(Release 1.2 sign-off) gives every check line. No tag marks the release
commit.

Release 1.1 is the build of commit 471126b from a
clean clone and an empty build folder: `make signoff-a0`, `make signoff-b0`
and `make signoff-c0`, each with `signoff run --release`. The three release
runs gave SIGNOFF PASS with the release bars (A0: 30 checks passed, 4 not
applicable; B0: 31 passed, 3 not applicable; C0: 31 passed, 3 not
applicable), each record check passed, and every recorded figure of A0, B0
and C0 came out equal, so every figure in the tables below stands for the
release build too. The own checks and proofs of the three layouts passed in
the same build. The Sneffels-ODP release 1.1 notes in `doc/` say how it was
run, what it gave and what changed, and give the SHA-256 sum of every view;
the Release 1.1 record gives the three verdicts, the main figures and the
same sums; the run record in `runs/` (Release 1.1 sign-off) gives every
check line. No tag marks the release commit. The GDS and SPEF carry the
time at which they were written, so their sums differ from build to build;
with those stamps left out (`make views-compare`), every view of A0 and B0
equals release 1.0's, and every view of C0 equals that of the judged C0
layout.

The RTL was frozen at commit fd25ae7 with the outline (die 345.6 x 177.12
um, 61,212.672 um2; core 336.96 x 168.48 um) and the order of the 605 north
pins. The RTL changed after freeze for the reasons the design review gives
(admission count, bounded reads, two faults that the bench found and a
four-state assertion); the floorplan takes the frozen outline as fixed
figures, so the die did not move.

## Targets and results

The figures below come from the whole sign-off run of the A0 layout built at
commit d397ff0 (sign-off run of commit 46e6551, with its
bench and configuration) and from `make checks` on the same layout, unless a row says
otherwise. The run record in `runs/` (Sign-off of the A0 closure layout)
gives the report lines and the worst paths.

| Target | Specification | Result (A0) | Status |
|---|---|---|---|
| Clock | core 1.0 GHz, register port 100 MHz | setup +87.8 ps, worst over both modes and all corners (func, SS); clock skew 25.5 ps, port registers within 13.5 ps of the mean arrival | met |
| Hold | 5 ps uncertainty at SS and FF | +9.6 ps (FF, both modes) | met |
| Throughput | 1.0 lookups/ns, less fill and replay cycles | 1.0 on the RTL and on both netlists from every start (24 of 24 gate simulations) | met |
| Hit latency | at most 6 cycles | 5 cycles in every run | met |
| Cells | about 50,000 (estimate); corrected planned size about 76,500 | 76,089 synthesized at `TRACKER_DEPTH` = 24 (75,588 logic cells), 89,948 placed with scan, tree and repair | see note |
| Flops | | 17,149, all but the 6 synchronizer flops in 16 scan chains of up to 1,144, each ending on a flop that reset clears | |
| Outline | 2:1, long side north, 48% starting utilization | core 336.96 x 168.48 um, die 345.6 x 177.12 um (61,213 um2), frozen; 47.93% for this netlist | met |
| Pins | wide ports north in the hub's order; register port, clocks and scan south | 605 north pins in order | met |
| Layers | M1 to M7 signal, M8 and M9 power | signal on M2 to M7 | met |
| Max transition | 160 ps on data nets | no pin over the limit | met |
| SLVT share | at most 28% of cells | 1.4% | met |
| Hold buffers | under 10% of cell area | 2.43% | met |
| Static IR drop | 3% per rail | 1.11% (7.8 mV) | met |
| DRC, LVS | kit deck, no class beyond a stock block's | pass (126 of 630 windows drawn); 0 router violations | met |
| Coverage | 90% of lines and branches | 98.9% and 98.3% | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% in the sign-off run; 29 of 30 and 19 of 20 with the bench of commit f2acfff | met |
| SRAM clock lead | at least 40 ps at FF | 43.8 ps against the driving flops | met |
| Scan outputs after reset | no unknown control output | none, on the RTL and both netlists | met |
| Power | estimate at TT on the workload | 174.4 mW in the release run, with the standard cells at 37.5 mW and the SRAMs at 136.9 mW (94.4 mW from Liberty plus the specified 42.5 mW). About 80 mW with the SRAMs at the specified figures, an estimate (see below) | recorded |
| B0 change budget | at most 3% of instances | 9 cells resized (10 resizes) of 89,969 (0.01%), `make b0` in the d9433ec build | within |

The cell count is about 52% over the first estimate of 50,000; the count at
`TRACKER_DEPTH` = 24, the smallest accepted depth, is the corrected planned
size (specification, section 8), and the locked sign-off size check takes
100,000 cells as its planned size. The DRC deck was run on the windows that
the sign-off command draws, not on the whole die. SRAM timing and power rest
on typical views only and are estimates. The design is one flat level, so
flat timing across a hierarchy does not apply.

The power split comes from the power report of the A0 sign-off run of the
release build of commit b25d6a4 (run record in `runs/`, Release 1.0
sign-off). The sign-off command adds each macro's specified power to the
power that its Liberty view gives at the workload's activity. The SRAMs'
Liberty views give 94.4 mW (2.8 mW for each 256x128, 5.5 mW for each 128x64,
where the specification gives 1.5 mW, and 5.5 mW for the 64x64), so the
block figure and the static IR drop carry the SRAMs at 136.9 mW, about three
times the specified 42.5 mW, and the drop is pessimistic. With the SRAMs at
the specified 3.0, 1.5 and 0.5 mW, the block would take about 80 mW (37.5
mW of standard cells plus 42.5 mW), an estimate that no run has checked.
The B0 sign-off run of the same build gives the same split.

## Revision B0

B0 raises the hold uncertainty to 10 ps and lowers the data-net transition
limit to 110 ps, on the A0 database with its macros, pins, power grid and
clock tree frozen. `make b0` runs the ECO on the routed A0 layout
(`build/flow/6_final.odb`) into `build/b0/`: each round times both modes at
SS and FF on OpenROAD's extraction of the round's routed DEF
(`flow/extract.tcl`), plans hold cells and resizes (`eco/b0_plan.py`), and
applies them on the routed database with fillers out, incremental routing
of the touched nets and fill back (`eco/b0_apply.tcl`), until the B0
figures are met. In the build of commit d9433ec (and again in the release
build, with the same figures):

| Round | Added | Resized | Moved (largest) | Nets rerouted | Worst hold (ps) | Worst slew (ps) |
|---|---|---|---|---|---|---|
| 1 | 0 | 9 | 4 (1.08 um) | 18 | +4.67 to +4.67 | 135.1 to 121.8 |
| 2 | 0 | 1 | 1 (0.54 um) | 2 | +4.67 to +4.67 | 121.8 to 106.9 |

No hold fix was needed, because the A0 hold repair, with its margin of 7 ps
over 5 ps from the measured correlation, leaves every endpoint at least
4.6 ps above the B0 uncertainty. The 10 resizes touch 9 cells, 0.01% of the
A0 instances against 3% (run record in `runs/`, B0 ECO rounds). The whole
B0 sign-off run of that build gave:

| Target | Specification | Result (B0) | Status |
|---|---|---|---|
| Hold | 10 ps uncertainty at SS and FF | +4.6 ps (FF, both modes) | met |
| Max transition | 110 ps on data nets | no pin over the limit | met |
| Setup | 30 ps uncertainty | +87.8 ps (func, SS) | met |
| Frozen | ports, pins, outline, clock tree, logic, M8, M9 | all kept | met |
| Moves | at most 2 um, no macro | 5 cells, largest 1.08 um | met |
| Equivalence to A0 | proved | equivalent, register by register | met |

The first B0 ECO timed its rounds on the layout tool's own extraction, which
gives the net from `dma_req_data[26]` 14.5 fF where OpenROAD's, which
sign-off reads, gives 16.0 fF (121.1 and 111.8 pF over all nets, differing
net by net); its whole sign-off run failed the transition limit at two pins
of that net (117 and 110.2 ps). The rounds, the hand-off SPEF and the timing
models now take OpenROAD's extraction.

To rebuild B0: `make` (the A0 layout), then `make b0`, `make views
REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0`, and
`signoff run signoff/sneffels_odp_b0.toml`; or `make signoff-b0`, which runs
them all with the B0 checks and proof. To rerun only the ECO on an existing
A0 layout, delete `build/b0/`, or give `A0_DIR` another routed layout.

## Revision C0

C0 changes how prefetching stops and adds one status bit, as a functional
ECO on the signed-off B0 database at B0's figures (specification, section
10; interface, section 8). `CONTROL.prefetch_enable` = 0 becomes a condition
held while the register is 0: pushes into the candidate queue are dropped,
the queue and the allocation stage are held empty and prefetch allocation is
blocked, so no prefetch entry is allocated after the edge of the write.
`STATUS.prefetch_idle` (bit 2) reads 1 when the enable is 0 and no open
tracker entry is a prefetch entry. The frozen sources are not edited: the
RTL, testbench, reference model and protocol model changes are patches in
`eco/c0/`, which make applies to a copy of the sources in `build/c0/src/`.

`make c0` synthesizes the patched RTL with the A0 synthesis script and
settings (C0's reference netlist), writes the change list
(`eco/c0_changes.py`), applies it on B0's final database
(`eco/c0_apply.tcl`: fillers out, the new cells beside their loads with
every other cell locked, the touched nets routed again, fill back) and then
runs the B0 timing rounds at C0's figures, with moves planned from B0's final
placement. The change list is a gate list of 24 cells on B0's nets, one
group for each hunk of the RTL patch, where the reference netlist's cones of
the changed registers, cut at nets that B0 carries, hold at least 3,593
cells. In the C0 ECO run (run record in `runs/`, C0 ECO rounds):

| Step | Added | Removed | Rewired | Resized | Moved from B0 | Nets rerouted | Worst hold (ps) | Worst slew (ps) | Setup through changed cells (ps) |
|---|---|---|---|---|---|---|---|---|---|
| functional | 24 | 0 | 12 pins | 0 | 0 | 69 | +4.67 to +4.67 | 106.9 to 342.1 | 80.6 |
| round 1 | 3 | 0 | | 1 | 0 | 7 | +4.67 to +4.67 | 342.1 to 119.0 | 81.9 |
| round 2 | 0 | 0 | | 1 | 0 | 2 | +4.67 to +4.67 | 119.0 to 106.9 | 82.0 |

No changed cell lies in the north band (the 60 um below the north edge): the
stream and tracker gates stand 60 to 75 um below it, next to their
registers, and the read path of `STATUS` at the south edge. The worst setup
path of the layout, +82.3 ps at sign-off, runs through the gate in front of
the tracker's allocation-stage register. The slew of the functional step
came from the enable register's output, which now also runs from the
register port at the south edge to the new gates beside the stream and
tracker registers, and from two bits of the prefetch count that run to the
`STATUS` read gates; round 1 buffered those nets and sized up the enable's
new inverter. Both resizes were of cells that the functional step added, so
against B0 the layout has 27 cells added and none removed or resized, 0.03%
of B0's 89,969 instances against 3%, and no B0 cell moved.

`make c0-equivalence` proves C0's final netlist against B0's with registers
paired: they differ at 2,120 registers, each listed in
`runs/c0_equivalence_points.txt`, and every one lies behind a gate or a
rewired pin of the change list; `make c0-equivalence-bad` shows a point
outside it on a copy with one more changed gate. `make c0-rtl-equivalence`
proves the final netlist against the patched RTL. The whole C0 sign-off run
gave:

| Target | Specification | Result (C0) | Status |
|---|---|---|---|
| Hold | 10 ps uncertainty at SS and FF | +4.6 ps (FF, both modes) | met |
| Max transition | 110 ps on data nets | no pin over the limit | met |
| Setup | 30 ps uncertainty | +82.3 ps (func, SS) | met |
| Frozen | ports, pins, pin order, outline, clock tree, M8, M9 | all kept | met |
| Budget | 3% of B0's instances over both steps | 27 added, 0.03% | met |
| Moves | at most 2 um from B0, no macro | no B0 cell moved | met |
| Equivalence | reference netlist and patched RTL | equivalent | met |
| Throughput | 1.0 lookups/ns with prefetching on | 1.0 on the RTL and on both netlists from every start (24 of 24 gate simulations) | met |
| Coverage, mutants | as A0 | 98.9% of lines and 98.3% of branches; 96.7% and 95% of mutants | met |

The patched testbench checks both rules at the cycle in the existing
twelve runs, and four rule mutants (`make c0-rule-mutants`) each fail their
run. The two protocol models were run with the C0 rules (`make c0-model`,
Protocol models, section 8). The own checks (`make c0-checks`) hold the moves
and the budget to B0's placement over every step, each with its bad input,
and pass the scan shift check with the chains equal to B0's and the
four-state reset check on C0's netlists.

To rebuild C0: `make` and `make b0`, then `make c0`, `make views REVISION=c0
FLOW_DIR=build/c0 VIEWS_SDC=constraints/b0` and
`signoff run signoff/sneffels_odp_c0.toml`; or `make signoff-c0`, which runs
them with the C0 checks and proofs. To rerun only the ECO on a B0 layout,
delete `build/c0/` (the patched sources and reference netlist are made
again), or give `B0_DIR` another routed layout.

## Revision D0

D0 is the C0 function laid out again with `core_clk` at 0.832 ns (1.202
GHz), for a fast bin of the chip, at B0's hold and slew figures
(specification, section 11). The outline, ports, pins, pin order and M9
straps are A0's, so the chip floorplan and its grid take D0 unchanged;
everything below M9 is laid out anew. `doc/layout_d0.png` and
`doc/layout_d0_placement.png`, drawn by `make d0-layout-picture` from the D0
layout of the sign-off run, show its standard cells by unit. The port budgets outside the block stay at the
specification's figures, and the testbench, the one released in 1.1, runs
all twelve of its runs at 0.832 ns, whose half periods are whole
picoseconds (see the known weaknesses for 0.833 ns).

C0's routed layout timed at D0's figures (`make d0-c0-endpoints`) failed by
up to 88.8 ps at 638 endpoints, on deep logic built for 1.0 ns rather than
long wires (run record, C0's layout at D0's figures). Synthesized at 0.832
ns with the A0 script and settings, the RTL met with A0's macro places and
straps: +36.5 ps at placement, and the SRAMs kept their clock lead. The hold
repair margins were then set by path group from the measured difference
between the flow and sign-off (`make d0-hold-correlation`): 8 ps for
register paths and the ATS and PRI inputs, 20 ps for the DMA request
inputs. That moved the ATS and PRI inputs from +20.3 to +34.5 ps in the flow
and the endpoints under 40 ps from 169 to 36 (run record, D0 layout runs).
The RTL is C0's, unchanged. The whole D0 sign-off run gave:

| Target | Specification | Result (D0) | Status |
|---|---|---|---|
| Clock | core 0.832 ns (1.202 GHz), register port 100 MHz | setup +18.15 ps (func, SS, the `core_rst_n` recovery), +33.2 ps on register paths; clock skew 30.6 ps, port registers within 14.8 ps of the mean arrival | met |
| Hold | 10 ps uncertainty at SS and FF | +7.9 ps (FF, both modes) | met |
| Port budgets outside | DMA 350 / 400 ps, ATS and PRI 500 / 550 ps, register port 4 ns | as specified; worst inside: ATS and PRI outputs +26.9 ps, inputs +36.0 ps, DMA +123.5 ps | met |
| Throughput | 1.2 lookups/ns | 1.2019 on the RTL and on both netlists from every start (24 of 24 gate simulations) | met |
| Hit latency | at most 6 cycles | 5 cycles in every run | met |
| Max transition | 110 ps on data nets | no pin over the limit | met |
| Frozen | A0's ports, pins, pin order, outline, M9 | all kept; 723 pins equal to A0's (own check) | met |
| Cells | planned 76,500 (locked size check at 100,000) | 77,089 synthesized, 97,322 placed with scan, tree and repair | met |
| SLVT share | at most 28% of cells, planned about 20% | 5.8% | met |
| Hold buffers | under 10% of cell area | 3.47% | met |
| SRAM clock lead | at least 40 ps at FF | 42.9 ps | met |
| Static IR drop | 3% per rail, SRAMs at 3.6, 1.8 and 0.6 mW | 1.48% (10.35 mV) | met |
| Power | estimate at TT on the workload | 209.8 mW, standard cells 45.9 mW, SRAMs 163.9 mW | recorded |
| DRC, LVS | kit deck | pass; 0 router violations | met |
| Equivalence | synthesized netlist and C0's patched RTL | equivalent (sign-off equiv and rtl, `make d0-equivalence`) | met |
| Coverage, mutants | as C0 | 98.9% and 98.3%; 96.7% and 95% | met |

The own checks (`make d0-checks`) pass on the same layout, each with its bad
input: scan shift through the 16 chains with B0's ports and chained flops,
the four-state reset check on the RTL and both netlists, pin order and every
pin equal to A0's, SRAM clock lead at FF, hold buffers, SLVT share and the
starting utilization (48.06%).

To rebuild D0: `make` (the A0 layout, whose final DEF is D0's frozen
reference), then `make d0`, `make views REVISION=d0 FLOW_DIR=build/d0
VIEWS_SDC=constraints/d0` and `signoff run signoff/sneffels_odp_d0.toml`;
or `make signoff-d0`, which runs them with the own checks and the proof.
D0's settings are `flow/d0_settings.tcl` and its constraints
`constraints/d0/`; `make d0-STAGE` reruns one stage, and a stage reruns when
the content of its inputs changes.

## Revisions E0 and E1

E0 is D0 laid out again with spare cells, so that a later functional change
can be made in metal only once the base wafers are started (specification,
E0 and E1 revisions). A spare stage after global placement
(`flow/spares.tcl`, plan in `flow/e0_spares.tcl`) places 133 groups of 17
cells, two inverters, two buffers, nine gates, a scan flop and two ties,
every input tied and every output open: 122 on a 19.8 x 18.9 um grid and 11
in the channels between macros, so that every standard cell has a group
within 15 um. E0 otherwise runs D0's flow, settings and constraints, and D0
rebuilds unchanged. `doc/layout_e0_spares.png` (`make e0-layout-picture`,
from the signed-off layout) shows the groups.

| Target | Specification | Result (E0) | Status |
|---|---|---|---|
| Clock | core 0.832 ns, register port 100 MHz | setup +12.97 ps (func, SS, a register path), +22.9 ps on the `core_rst_n` recovery; clock skew 35.7 ps, port registers within 16.6 ps | met |
| Hold | 10 ps uncertainty at SS and FF | +7.7 ps (FF, both modes) | met |
| Throughput, latency | 1.2 lookups/ns, at most 6 cycles | 1.2019, 5 cycles | met |
| Frozen | A0's ports, pins, pin order, outline, M9 | all kept; 723 pins equal to A0's | met |
| Spares | groups at most 20 um apart, about 1% of cell area | 133 groups, 2,261 cells, 236.6 um2, 1.62% of the cell area without spares; farthest cell 14.8 um from a group | met, area above plan |
| Utilization | 48% starting | 48.06% without spares, 48.48% with them | met |
| SLVT, hold buffers | at most 28% of cells, under 10% of area (spares left out) | 6.5%, 3.56% | met |
| SRAM clock lead | at least 40 ps at FF | 45.6 ps | met |
| Static IR drop, power | 3% per rail; estimate at TT | 1.48% (10.32 mV); 212.2 mW | met |
| Setup where E1's hold enters | at least 40 ps at SS | +254.4 ps on sign-off's extraction | met |

E1 adds `CONTROL` bit 2, `replay_hold`, which stops the issue of page-fault
replays while the host changes page tables, and releases them in queue
order (interface, E1 revision). The RTL, testbench, reference model and
protocol models change by patches in `eco/e1/` on C0's patched copy. The
patched RTL synthesized at 0.832 ns is E1's reference netlist, and
`eco/e1/gates.tcl` makes the change on E0's routed database with 11 spares
of two groups, found with E0's nets by register and pin names. The changed
nets are routed on M2 to M4 around every other net held as special wiring,
and spliced into E0's DEF; one timing round puts a spare buffer in each new
scan link. `doc/layout_e1_spares.png` (`make e1-layout-picture`) marks the
spares used.

| Target | Specification | Result (E1) | Status |
|---|---|---|---|
| Clock, hold | as E0 | setup +12.97 ps, hold +7.7 ps (E0's paths) | met |
| Metal only | no cell added, removed, resized or moved, fill included | 0, 0, 0, 0 (sign-off frozen check); 27 nets routed again | met |
| Clock tree | E0's, spare flops as new sinks | 1,119 clock nets' wiring equal to E0's, 2 leaves with a branch to a spare flop | met |
| Masks | base and power layers unchanged | V1 to M4 and, where four nets of E0 were routed again near the change, V4, M5, V5 and M6 (10 masks); no base or power layer differs | met, 10 masks |
| Hold entry | at least 40 ps at SS on E0 | +215.3 ps through the spare gate in E1 | met |
| Scan | `core_clk` chains, shift hold at FF | both spare flops in `core_clk` chains (16 chains, up to 1,146 flops), links +13.2 and +13.4 ps at FF | met |
| Function | the hold's edge of effect, queue order, E-r1 | all 12 sign-off runs pass, with `registers` and `replay_hold` as one; 6 rule mutants caught; models pass with 4 faults caught | met |
| Equivalence | reference netlist and patched RTL; E1 against E0 | sign-off equiv and rtl pass; 30 points differ from E0, all behind the gate list | met |

To rebuild E0 and E1: `make` (A0, the frozen start), then `make e0`,
`make views REVISION=e0 FLOW_DIR=build/e0 VIEWS_SDC=constraints/d0` and
`signoff run signoff/sneffels_odp_e0.toml`; then `make e1-sources e1-synth
e1`, `make views REVISION=e1 FLOW_DIR=build/e1 VIEWS_SDC=constraints/d0` and
`signoff run signoff/sneffels_odp_e1.toml`. `make signoff-e0` and
`make signoff-e1` run these with the own checks (`make e0-checks`,
`make e1-checks`, `make e1-d0-checks`) and the proofs of E1 against E0
(`make e1-e0-equivalence` and its bad input). `make e1-bench`,
`make e1-rule-mutants`, `make e1-model` and `make e1-model-bad` run E1's
testbench, mutants and protocol models.

## Revision F0

F0 is E1's function with five defects mended at their causes
(specification, F0 revision), laid out once by E0's flow, spare groups
included, at D0's figures on A0's outline, pins and M9 straps. The mends are
`f0/rtl.patch` on E1's patched copy (`make f0-sources`), and the testbench
gains one test for each in `f0/bench.patch`; each test fails on E1's RTL
(`make f0-before`) and passes on F0's at `TRACKER_DEPTH` 24 and 40
(`make f0-bench`, `make f0-bench-40`).

| Defect in A0 to E1 | Mend in F0 | Test |
|---|---|---|
| A replay queue can stop for good: a block set by a descriptor behind the head survives the discard of the head's replay at ORD, so the queue waits for a page response that may never come, fills, and holds `dma_req_ready` low for every slot | a rewind of the queue clears its block, and a judgement blocks only while the issue pointer still names its descriptor | `f0_replay_rewind` |
| Requests can wait without bound under sustained misses or faults: the walk of closed waiter lists, the ATS request port and the PRI request port each take the lowest-numbered entry first | all three pick round robin from the entry after the one served last (interface, sections 2.3 and 2.5, give the order and the bound) | `f0_fairness` |
| Register fields later than two `core_clk` edges after the synchronized request (1,664 ps at 0.832 ns, 2,000 ps at 1.0 ns) can be missed, though their budget is 4,000 ps | `csr_req` and the fields are registered on `csr_clk`, and the core synchronizes a request flag; an access is about one `csr_clk` cycle later | `f0_csr_skew` |
| A page response for an entry whose request is still in the port, or taken at the same edge, is used | such a response is dropped and counted in `PROTOCOL_ERRORS` | `f0_stray_response` |
| A stream step across the end of the page space is taken modulo 2^52, so pages 2^52 - 1 then 0 prefetch pages 1 and 2 | the step is a 53-bit signed difference | `f0_stride_wrap` |

The first layout run missed the `core_rst_n` recovery at sign-off by
13.5 ps. The SRAM-lead trial that the flow kept gave a tree whose flops
arrived 36 ps later than E0's after routing (420.8 against 384.5 ps at SS),
and that bound leaves the reset's path one period less the 350 ps budget
and the tree's mean arrival. The third run, F0's layout, keeps the
earliest of the four tree trials whose SRAM lead at FF reaches 40 ps, and
fixes the four reset synchronizer flops beside their pin (run record in
`runs/`, F0 layout runs). Both settings are F0's alone; A0 rebuilt after the
change equals its earlier build byte for byte. `doc/layout_f0.png`
(`make f0-layout-picture`, from that run) shows the placement by unit.

The figures come from the whole sign-off run of F0 run 3 from the checkout
of commit f4d147b (run record in `runs/`, Whole sign-off of revision F0;
figures in `runs/signoff.csv`).

| Target | Specification | Result (F0) | Status |
|---|---|---|---|
| Clock | core 0.832 ns, register port 100 MHz | setup +28.77 ps (func, SS, a clock-gate enable), +70.6 ps on the `core_rst_n` recovery; clock skew 23.5 ps, port registers within 12.5 ps | met |
| Hold | 10 ps uncertainty at SS and FF | +7.5 ps (FF, both modes) | met |
| Throughput, latency | 1.2 lookups/ns, at most 6 cycles | 1.2019, 5 cycles, equal to D0's | met |
| Frozen | A0's ports, pins, pin order, outline, M9 | all kept; 723 pins equal to A0's | met |
| Function | the five mends, E1's function otherwise | all 12 sign-off runs pass with the five new tests; each new test fails on E1's RTL; the register-port reset mutant caught | met |
| Equivalence | final netlist against the mended RTL | sign-off equiv and rtl pass; `make f0-equivalence` both proofs equivalent | met |
| Spares, utilization | E0's plan | 133 groups, 2,261 cells, 236.6 um2; 48.27% without spares | met |
| SLVT, hold buffers, SRAM lead | at most 28% of cells, under 10% of area, at least 40 ps at FF | 10.9%, 3.14%, 48.6 ps | met |
| Static IR drop, power | 3% per rail; estimate at TT | 1.33% (9.34 mV); 211.3 mW | met |
| Coverage, mutants | 90% of lines and branches; 85% and 70% | 99.0% and 98.4%; 96.7% and 95% | met |

To rebuild F0: `make` (A0, the frozen start), then `make f0`,
`make views REVISION=f0 FLOW_DIR=build/f0 VIEWS_SDC=constraints/f0` and
`signoff run signoff/sneffels_odp_f0.toml`; `make signoff-f0` runs these
with the own checks (`make f0-checks`) and the proof of the final netlist
against the mended RTL (`make f0-equivalence`).

## Open items and known weaknesses

- A0 to E1 keep the five defects that F0 mends (table in Revision F0):
  a replay queue that can stop for good and then hold `dma_req_ready` low,
  requests that can wait without bound under sustained misses or faults,
  register fields that can be missed inside their 4 ns budget, a page
  response used before its request is taken, and a stream step taken
  modulo 2^52. F0 alone carries the mends.
- Release 1.3 is open. E0 and E1 have their recorded runs; their release
  runs, from a clean checkout of the release commit and an empty build folder
  with E0 shown equal to its record before E1 is applied, and A0 to D0
  rebuilt and compared with release 1.2, are not yet made (row in
  `signoff/pending`). F0 is in no release either.
- The ECO and metal-change stages of B0, C0 and E1 (`eco/`), which F0's new
  layout does not need, are no longer part of `make signoff` or continuous
  integration. They stay in the tree as the targets `signoff-b0`,
  `signoff-c0` and `signoff-e1`. B0's and C0's last ran in the release 1.2
  build of commit 2d90025, and E1's in its recorded run from the checkout of
  commit 4710223; none has been run since.
- F0's own scan check flushes every chain and holds every scan flop on one,
  but does not compare the chain members with a reference netlist, since F0
  adds flops to E0's; the `csr_clk` chain's new members are counted by the
  stitch log only.
- F0 testbench. `f0_fairness` drives the hub at fixed take periods, not at
  random, so its bounds (twice the round-robin wait) hold for those
  patterns; `f0_csr_skew` needs `core_clk` to drift against `csr_clk` and
  fails rather than skips at a 1.0 ns period, where the two do not drift;
  the tests at depth 40 are the five new ones and the runs that hold them.
  Every F0 run uses seed 1.
- The invalidation bounds of interface section 2.4 (83 + 3 x `TRACKER_DEPTH`
  and 336 + 3 x `TRACKER_DEPTH` cycles) are derived from the RTL's cycle
  counts; loaded simulation at depth 24 stayed far below them, and no run
  drives the worst case.
- F0's worst path is the port reset's hold-low of `ats_req_valid`, from the
  synchronizer now fixed beside the south pins to the north edge.
- E0's spare area is 1.62% of the cell area, above the plan's 1%: a 20 um
  grid over a core that is one third macros needs 122 grid groups, and the
  channels between macros 11 more.
- E1's mask list holds V4, M5, V5 and M6 as well as V1 to M4. The router,
  though it kept the wiring of the nets of E0 that only gain pins, laid
  parts of four of them again near the new pins on M2 to M4 and dropped five
  of their vias to M5 and M6 (run record, E1 change runs).
- Sign-off's bench takes twelve runs at most, so E1's sign-off runs the
  `registers` and `replay_hold` tests as one run, each from power-on reset;
  `make e1-bench` and the rule mutants run `replay_hold` on its own as well.
- E1 testbench. The exact edges of the hold checks assume a quiet block
  (a replay enters IN four edges after its issue); the limit on kept-entry
  page requests under a hold has not been seen failing a mutant; the PRI
  port latency is bounded from below only; and some replay answers (a head
  answered with an error after its replay missed) are not judged.
- E1 protocol models. They leave out the register port, the edges of effect,
  the replay unit's read, fetch and judge registers, its candidate queue and
  both resets; the pipeline model has no PRI entries and reaches "request
  not sent" only in its `PRI_FULL` run, and at the settled size of three
  kept and one unkept entry it was run once, in 490 s, outside the time
  limit, so `make e1-model` runs it at two and one.
- The own proof of E1's final netlist against its patched RTL
  (`make e1-equivalence`) ended its first proof, registers paired,
  equivalent, and its second, against the plain reference with registers
  free, without an answer in its 300 s budget ("no relation between the
  registers was found"), also when given both resets; E0's netlist against
  C0's RTL passes both. Sign-off's rtl check proves E1's pair.
- The own scan member check leaves spare flops out on both sides, so E1's two
  new chain members are counted ("2 chained") and flushed by the shift check
  but not held to a member list.
- Hold at the DMA request inputs. On an A0 layout the flow read these paths
  up to 17 ps better than sign-off at global route, more than A0's hold
  repair margin of 7 ps; they passed because the repair had left them well
  above the margin (run record, Hold and setup repair margins for A0). A0,
  B0 and C0 keep that margin. D0 repairs them with 20 ps; on D0's layouts
  the flow and sign-off read them within 4 ps, and the margins rest on those
  two layouts (run record, D0 layout runs).
- Mutants. Two mutants survive the bench of commit f2acfff and are argued
  equivalent, not proved. Inverting the scan enable at the stream unit's
  clock gate changes only clock power in functional mode, and in shift mode
  only the stitched netlist, which the RTL mutants do not reach (the scan
  shift check covers the chains). Leaving `~reset_n` out of the pipeline's
  clock enable matters only from an arbitrary power-up state, where it can
  delay clearing a lookup bit into the initialization sweep without any
  change at the ports.
- The claim-rule branch in which the replacement bits point at a way that an
  open fill has claimed is reached by no run, so branch coverage fell to
  98.3%. With fill probes at least three slots apart it appears
  unreachable, but this is not proven.
- The congestion picture shows the open global router's usage, not the
  flow's. The open tools can't read the grid usage that the layout tool
  keeps in its database, and the guides carry none, so the picture script
  routes the placement after global route again with the flow's layers,
  adjustment and iterations, on the same 0.57 um grid. In the release build
  of commit b25d6a4 that route ends without overflow, while the flow's own
  global route left four horizontal gcell edges one track over their
  adjusted capacity, each with free tracks left. The two are different
  routers, and the open one clears its last overflow in two extra
  iterations. The picture circles those four edges from the flow's
  congestion report, and detailed routing finished with no violation.
- The timing views leave out path exceptions written with `-to` and model
  the functional mode only; scan shift at the parent is timed flat.
- View sums. Since release 1.2 the GDS is merged with its library and
  structure dates set to zero and each SPEF view is written with an empty
  `*DATE`, so a rebuild of one layout gives every view the same SHA-256
  sum, and `make views-compare VIEWS_REF=DIR` compares whole files. The GDS
  and SPEF of release 1.1 and earlier carry the time at which they were
  written, so their sums in those release notes cannot be rebuilt;
  `VIEWS_STAMPS=aside` compares them with the GDS dates zeroed and the
  SPEF's `*DATE` line left out.
- The testbench at 0.833 ns. Its `core_clk` generator toggles every half
  period rounded to the simulator's 1 ps precision, so at 0.833 ns the clock
  runs at 0.834 ns while the bench still counts with 0.833 ns. The
  review_cases run plans the edge of a register write from the stated period
  (`access_edge()`), counts one edge too many, and fails ("write of 0 among
  offers performed at edge 15950, planned for edge 15951"); the workload
  figure, divided by 0.833 ns, reads 1.2004 lookups/ns where the clock gives
  about 1.199. D0 runs at 0.832 ns, whose halves are whole picoseconds, and
  `make d0-bench-0833` reproduces the failure. The testbench is the one
  released in 1.1 and is not changed for D0.
- C0 testbench. Some edges that the specification leaves unobservable are
  checked to the tightest bound it allows: a candidate is judged by its
  earliest allocation edge, the ATS request of an allocated entry is
  expected within 200 edges, and candidates that made no request by the end
  of a drain are taken as dropped. The counter-carry delay of a register
  access and the request synchronizer resolving one edge later are not
  exercised.
- C0 protocol models. They leave out the offer register, the push registers
  and the candidate queue (the pipeline model checks the allocation stage),
  the register port's timing and both resets, and the runs with two
  invalidations or prefetches are cut to three requests and to one to stay
  inside five minutes.
- The C0 timing rounds name their cells after the B0 planner
  (`b0_r1_slew_1` and so on), since they reuse its scripts.

## Build and test

The test command, which continuous integration runs, is

    bash scripts/ci.sh

It runs the sign-off command on the sources (lock, design, testbench,
mutants and coverage), then, on a copy of the sources with the C0 patches
applied, the C0 configuration's lock, design, testbench and mutants checks
and the D0 and E0 configurations' lock, design and testbench checks (the
testbench at 0.832 ns), then on a copy with the E1 patches the E1
configuration's lock, design and testbench checks, then on a copy with the
F0 patches the F0 configuration's lock, design and testbench checks (the
five tests of its mends among them), then the flow through global placement with the
floorplan and flow checks and their bad inputs, the equivalence proof of the
placed netlist against the RTL (and its failure on a changed gate) and the
early sign-off of the placed layout.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, pins, power grid, placement with scan, clock tree, routing, GDS in `build/flow/` |
| `make signoff` | the four layouts: A0 views, whole sign-off run and own checks, and the same for the D0, E0 and F0 layouts, with their proofs (`make -j2` runs two side by side, which took over 42 GB, so on a smaller machine run `make signoff-a0`, `make signoff-d0`, `make signoff-e0` and `make signoff-f0` one after another; `SIGNOFF_FLAGS` passes `--record` or `--release`); `make signoff-b0`, `make signoff-c0` and `make signoff-e1` run the ECO and metal-change revisions apart |
| `make release-record` | `doc/release_1_2_record.rst` from a release build (`RELEASE=1.0` or `1.1` for the earlier ones; `RELEASE_STANDING=DIR` takes the sign-off of a revision not run again from an earlier release build, if every file that run read is unchanged): each revision's verdict and figures and each view's SHA-256, and a check that the release notes give every sum (`make release-record-bad` and `make release-standing-bad` show it failing) |
| `make release-compare RELEASE_STANDING=DIR` | A0, B0 and C0 against an earlier release build: final DEF and netlist byte for byte, views with the time stamps aside |
| `make views-compare VIEWS_REF=DIR` | one revision's views against another build's, whole files by their SHA-256 (`VIEWS_STAMPS=aside` for the stamped views of release 1.1 and earlier; `make views-compare-bad` shows both failing) |
| `make b0` | the B0 ECO rounds on the routed A0 layout, into `build/b0/`, with its GDS |
| `make b0-equivalence`, `make b0-checks` | B0 proved against A0; B0 moves and change budget |
| `make c0` | the C0 functional step and timing rounds on the routed B0 layout, into `build/c0/`, with its GDS (`make c0-sources` and `make c0-synth` for the patched copy and the reference netlist) |
| `make c0-equivalence`, `make c0-rtl-equivalence`, `make c0-checks` | C0 against B0 with every differing point listed; C0 against the patched RTL; C0 moves, budget, scan and reset checks |
| `make c0-rule-mutants`, `make c0-model` | the C0 rule mutants against the patched testbench; the protocol models with the C0 rules |
| `make d0` | the D0 layout: C0's patched sources synthesized at 0.832 ns and laid out with `flow/d0_settings.tcl` and `constraints/d0/`, into `build/d0/` (`make d0-STAGE` for one stage) |
| `make d0-checks`, `make d0-equivalence` | D0's own checks, each with its bad input; D0's final netlist against C0's patched RTL |
| `make d0-c0-endpoints`, `make d0-hold-correlation` | C0's routed layout at D0's figures, failing endpoints by class and unit; the flow's hold against sign-off's by path group |
| `make d0-bench-0833`, `make d0-layout-picture` | the testbench's failure at 0.833 ns reproduced; the D0 pictures in `doc/` |
| `make e0`, `make e0-checks`, `make e0-layout-picture` | the E0 layout with its spare stage, into `build/e0/`; E0's own checks (spare check and D0's checks with spares left out), each with its bad input; the spare picture |
| `make e1`, `make e1-checks`, `make e1-d0-checks` | the E1 change on E0's routed layout, into `build/e1/` (`make e1-sources`, `make e1-synth` for the patched copy and the reference netlist, `make e1-timing` for the changed nets' paths); spares used, clock wiring and mask list against E0; D0's checks on E1 |
| `make e1-e0-equivalence`, `make e1-equivalence` | E1 against E0 with every differing point held to the gate list (`-bad` with one more changed gate); E1 against its patched RTL |
| `make e1-bench`, `make e1-rule-mutants`, `make e1-model` | E1's testbench runs at 0.832 ns; the six rule mutants; the protocol models with the hold (`make e1-model-bad` for the faults) |
| `make f0`, `make f0-checks`, `make f0-equivalence` | the F0 layout on the mended sources, into `build/f0/` (`make f0-STAGE` for one stage, `make f0-sources` for the patched copy); F0's own checks, each with its bad input; F0's final netlist against its patched RTL |
| `make f0-bench`, `make f0-bench-40`, `make f0-before`, `make f0-layout-picture` | F0's testbench runs at 0.832 ns at depth 24; its five new tests at depth 40; each new test failing on E1's RTL; the F0 pictures in `doc/` |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC by mode (`REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0` for B0, `REVISION=c0 FLOW_DIR=build/c0 VIEWS_SDC=constraints/b0` for C0, `REVISION=d0 FLOW_DIR=build/d0 VIEWS_SDC=constraints/d0` for D0, `e0` or `e1` with `build/e0` or `build/e1` and `constraints/d0`, and `REVISION=f0 FLOW_DIR=build/f0 VIEWS_SDC=constraints/f0` for F0) |
| `make checks` | the project's own checks (described in `checks/`), `make checks-bad` their bad inputs |
| `make ci-flow` | the flow through global placement and its checks |
| `make layout-picture` | the pictures in `doc/` |
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
| `make -f tb/bench.mk all` | every testbench run in the Verilator build |

B0 is rebuilt by `make b0` after `make`, and signed off by
`signoff run signoff/sneffels_odp_b0.toml`; C0 by `make c0` after those, and
`signoff run signoff/sneffels_odp_c0.toml`; D0 by `make d0` after `make`, and
`signoff run signoff/sneffels_odp_d0.toml` (all within `make signoff`). `build/` is a link to a folder
outside the checkout, made by hand; every result rebuilds from the committed
files, and a stage reruns when the content of its inputs changes. Run
records are in `runs/`.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
alone decides sign-off, and the synthesis, layout, simulation and
equivalence tools that the tool notes in `tools/` name with their versions
and the steps each one runs. Open tools draw the pictures and merge the GDS.
Everything that names one of the four tools stands in `tools/`.
