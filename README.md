# Sneffels-ODP

Sneffels-ODP is the translation prefetch and page-fault replay engine of a
400G RDMA NIC. It takes one 128-bit DMA translation request per cycle,
answers hits from an eight-way, 2,048-entry translation cache five cycles
later, merges misses into up to 24 outstanding PCIe ATS requests, prefetches
the next pages of confident streams, parks faulted requests in eight replay
queues behind PRI page requests, and keeps the requests of each queue-pair
slot in order. It is built in ASAP7 at 1.0 GHz as one flat block with 21 SRAM
macros and full scan.

![Routed A0 layout](doc/layout.png)

The routed A0 layout of flow commit c9e054a, drawn by `make layout-picture`
(macros and the wires on M3 to M7).

The design is described in the Sneffels-ODP specification, its ports and
registers in the Sneffels-ODP interface, and its clocks, resets, pins, scan
and views in the Sneffels-ODP integration notes. These, the Protocol models
and the Sneffels-ODP design review are in `doc/`, listed in its index.

## Status

Revision A0 is **not signed off**. The routed layout of flow commit c9e054a
passes every layout and timing check of the sign-off command in both modes
and at every corner but the static IR drop, which flow commit 0b2d84b mends
(judged on its rebuilt layout by the layout checks it touches). The RTL
passes its bench, coverage and mutants. Open are the throughput
figure at one random start of the netlist simulations and two of the
project's own checks. Each open item
stands in `signoff/pending` with its figure and cause. The B0 revision is not
started.

The RTL is frozen at commit fd25ae7, and with it the outline (die 345.6 x
177.12 um, 61,212.672 um2; core 336.96 x 168.48 um) and the order of the 605
north pins, as the RTL freeze record in `runs/` states. A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

The figures below come from sign-off runs on the layout built by the flow at
commit c9e054a (RTL at commit fd25ae7, testbench at c480047), whose layout
checks were judged in one run and whose function, power and timing checks in
a second, and from `make checks` on the same layout. The first whole
sign-off run, on the layout before it, and the second are recorded in
`runs/` (First whole sign-off of the A0 layout).

That layout failed the static IR drop at the SRAM supply pins (11.2% on VDD,
10.0% on VSS). The flow at commit 0b2d84b gives each macro its own M5 straps
and halves the M8 pitch. Its rebuilt layout was judged by the grid, power,
ir, drc, routing, slack and electrical checks, which all pass (IR drop 2.82%
on VDD and 2.62% on VSS, setup +109.7 ps, hold +13.7 ps), and the IR row
below is from it. The other checks, lvs and gatesim among them, have not yet
been run on that layout; the run record in `runs/` (Static IR drop at the
SRAM macros) gives the figures.

| Target | Specification | Result | Status |
|---|---|---|---|
| Clock | core 1.0 GHz, register port 100 MHz | setup +116.2 ps, worst over both modes and all corners (func, SS); clock skew 24.7 ps, port registers within 11.1 ps of the mean arrival | met |
| Hold | 5 ps uncertainty at SS and FF | +12.9 ps (func, FF) | met |
| Throughput | 1.0 lookups/ns, less fill and replay cycles | 1.0 on the RTL; 0.9997 on the netlists from one random start | open |
| Hit latency | at most 6 cycles | 5 cycles in every run | met |
| Cells | about 50,000 (estimate) | 76,500 synthesized at `TRACKER_DEPTH` = 24 (75,917 without buffers and ties), 91,717 placed with scan, tree and repair | see note |
| Flops | | 17,132, all but the 6 synchronizer flops in 16 scan chains of up to 1,144 | |
| Outline | 2:1, long side north, 48% starting utilization | core 336.96 x 168.48 um, die 345.6 x 177.12 um (61,213 um2), 47.90% | met |
| Pins | wide ports north in the hub's order; register port, clocks and scan south | 605 north pins in order | met |
| Layers | M1 to M7 signal, M8 and M9 power | signal on M2 to M7 | met |
| Max transition | 160 ps on data nets | no pin over the limit | met |
| SLVT share | at most 28% of cells | 2.9% | met |
| Hold buffers | under 10% of cell area | 3.21% | met |
| Static IR drop | 3% per rail | 2.82% VDD, 2.62% VSS (after the macro straps) | met |
| DRC, LVS | kit deck, no class beyond a stock block's | pass (126 of 630 windows drawn) | met |
| Coverage | 90% of lines and branches | 99.2% and 98.9% | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | met |
| SRAM clock lead | at least 40 ps at FF | 30.2 ps against the driving flops | open |
| Scan outputs after reset | no unknown control output | four `scan_out` unknown after power-up on the final netlist | open |
| Power | estimate at TT on the workload | 176.6 mW (SRAMs at the specification's figures) | recorded |
| B0 what-if | fixes under 3% of instances | 0 hold endpoints, 8 nets over 110 ps | within |

The cell count is 54% over the estimate at the smallest accepted tracker
depth; the record of the trial synthesis in `runs/` gives the counts at
depths 24, 32 and 40. The locked limits set the planned size to 100,000
cells, twice the estimate, so the sign-off size check passes; against
1.5 times the estimate of 50,000 the netlist would be 1.2% over, which
`signoff/pending` lists. The DRC deck was run on the windows that the sign-off
command draws, not on the whole die. SRAM timing and power rest on typical
views only and are estimates.

The design is one flat level, so flat timing across a hierarchy does not
apply.

## Open items

- Throughput at a random start. A burst of new-page misses with 15 ATS
  requests open trips the admission count for a cycle, which is neither a
  fill nor a replay cycle. The count reserves an entry for every request in
  the pipeline stages, hits included. The sign-off seed of the RTL bench
  gives 1.0, the bench's own seed 8 gives 0.9999 and the netlist runs from
  start seed 3 give 0.9997.
- SRAM clock lead. The tree aims each SRAM 90 ps ahead of the mean of the
  core flops at SS, which gives 43.6 ps at FF on that measure, but only
  30.2 ps against the flops that drive the SRAM.
- Scan outputs. Four chains end on flops that no reset clears, so their
  `scan_out` pins are unknown after power-up in functional mode.
- Weaknesses that fail no check today: the equivalence proof in CI leaves
  the reference's unknown values free, because 17 RTL reads can index past
  the end of an array, and the bench does not check the victim way when an
  open fill has claimed one. Both stand in `signoff/pending`.

## Build and test

The test command, which continuous integration runs, is

    bash scripts/ci.sh

It runs the sign-off command on the sources (lock, design, testbench,
mutants and coverage), then the flow through global placement with the
floorplan and flow checks and their bad inputs, the equivalence proof of the
placed netlist against the RTL and the early sign-off of the placed layout.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, pins, power grid, placement with scan, clock tree, routing, GDS in `build/flow/` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off run and the own checks |
| `make checks` | the project's own checks (described in `checks/`), `make checks-bad` their bad inputs |
| `make ci-flow` | the flow through global placement and its checks |
| `make b0-whatif` | the routed A0 layout timed at the B0 figures |
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
| `make -f tb/bench.mk all` | every testbench run in the Verilator build |

`build/` is a link to a folder outside the checkout, made by hand; every
result rebuilds from the committed files. Run records are in `runs/`.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
alone decides sign-off, and the synthesis, layout, simulation and
equivalence tools that the tool notes in `tools/` name with their versions
and the steps each one runs. Open tools draw the pictures and merge the GDS.
Everything that names one of the four tools stands in `tools/`.
