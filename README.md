# Sneffels-ODP

Sneffels-ODP is the translation prefetch and page-fault replay engine of a
400G RDMA NIC. It takes one 128-bit DMA translation request per cycle,
answers hits from an eight-way, 2,048-entry translation cache five cycles
later, merges misses into up to 24 outstanding PCIe ATS requests, prefetches
the next pages of confident streams, parks faulted requests in eight replay
queues behind PRI page requests, and keeps the requests of each queue-pair
slot in order. It is built in ASAP7 at 1.0 GHz as one flat block with 21 SRAM
macros and full scan.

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

Both revisions are **signed off**, each by one whole run of the sign-off
command that gave SIGNOFF PASS in both modes and at every corner:

- **A0**, the first revision: the layout built from the committed files of commit
  d397ff0 in an empty build folder, judged from a clean checkout of commit
  46e6551 (run record in `runs/`, Sign-off of the A0 closure layout).
  Commit 667fccb then qualified one RTL assertion that failed the project's
  four-state reset check; synthesis ignores it, the synthesized netlist is
  byte for byte the same, and from that commit on the project's own checks
  all pass on that layout. The lock check had nothing to compare in that
  checkout and was run apart; it passes, as does continuous integration, at
  commit 76dc134. Continuous integration (`.ci/run` with an empty HOME, in a
  clean clone) passes again at commit 41a5c2c: 2 steps passed, 0 failed.
- **B0**, the hold-and-slew ECO on that A0 database: the A0 layout rebuilt
  from empty from a clean clone of commit d9433ec (every stage's DEF equal
  to the d397ff0 build's) and `make b0` on it, judged by
  `signoff run signoff/sneffels_odp_b0.toml --record` (30 checks passed;
  run record in `runs/`, Whole sign-off of revision B0). Its figures are the
  B0 record in `runs/signoff.csv`, committed in b25d6a4.

Release 1.0 is the build of commit b25d6a4 from a clean clone and an empty
build folder, with `signoff run --release` for each revision; the
Sneffels-ODP release 1.0 notes in `doc/` say how it was run and what it
gave, and the Release 1.0 record gives both verdicts and the SHA-256 sum of
every view. Both release runs gave SIGNOFF PASS with the release bars (A0:
30 checks passed, 4 not applicable; B0: 31 passed, 3 not applicable), and
gave the same value for every figure in the tables below, the mutant scores
being those given for the bench of commit f2acfff. The run record in `runs/`
(Release 1.0 sign-off) gives both runs' check lines.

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

## Open items and known weaknesses

- Hold at the DMA request inputs. The flow reads these paths up to 17 ps
  better than sign-off at global route, more than the hold repair margin of
  7 ps. They pass because the repair leaves them well above the margin; an
  input path left at the margin could miss sign-off hold (run record, Hold
  and setup repair margins for A0).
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

## Build and test

The test command, which continuous integration runs, is

    bash scripts/ci.sh

It runs the sign-off command on the sources (lock, design, testbench,
mutants and coverage), then the flow through global placement with the
floorplan and flow checks and their bad inputs, the equivalence proof of the
placed netlist against the RTL (and its failure on a changed gate) and the
early sign-off of the placed layout.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, pins, power grid, placement with scan, clock tree, routing, GDS in `build/flow/` |
| `make signoff` | both revisions: A0 views, whole sign-off run and own checks; the B0 ECO, its views, whole sign-off run, own checks and proof (`make -j2` runs the two side by side, which took over 42 GB, so on a smaller machine run `make signoff-a0` and then `make signoff-b0`; `SIGNOFF_FLAGS` passes `--record` or `--release`) |
| `make release-record` | `doc/release_record.rst` from a release build: both verdicts and figures and each view's SHA-256 |
| `make b0` | the B0 ECO rounds on the routed A0 layout, into `build/b0/`, with its GDS |
| `make b0-equivalence`, `make b0-checks` | B0 proved against A0; B0 moves and change budget |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC by mode (`REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0` for B0) |
| `make checks` | the project's own checks (described in `checks/`), `make checks-bad` their bad inputs |
| `make ci-flow` | the flow through global placement and its checks |
| `make layout-picture` | the pictures in `doc/` |
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
| `make -f tb/bench.mk all` | every testbench run in the Verilator build |

B0 is rebuilt by `make b0` after `make`, and signed off by
`signoff run signoff/sneffels_odp_b0.toml` (both within `make signoff`). `build/` is a link to a folder
outside the checkout, made by hand; every result rebuilds from the committed
files, and a stage reruns when the content of its inputs changes. Run
records are in `runs/`.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
alone decides sign-off, and the synthesis, layout, simulation and
equivalence tools that the tool notes in `tools/` name with their versions
and the steps each one runs. Open tools draw the pictures and merge the GDS.
Everything that names one of the four tools stands in `tools/`.
