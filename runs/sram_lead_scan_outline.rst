==============================================================
SRAM clocks against their own flops, scan ends, frozen outline
==============================================================

1. SRAM clock lead
==================

The own check of the SRAM clock lead failed on the layout of flow commit
0b2d84b. It reads, at FF and without derates, the lead of each SRAM's clock
pin over the earliest flop that drives the SRAM. The least was 29.6 ps (cache
way 3), against the 40 ps of the specification (section 5.4).

::

    FAIL sram-clock least SRAM clock lead 29.6 ps at FF (u_cache.gen_way[3].u_way.u_sram.u_macro), 21 SRAMs

The tree aimed every SRAM 90 ps ahead of the mean of all core flops at SS,
and the flow's stage check read 44.7 ps at FF against that mean, midway
between early and late arrival. The earliest of an SRAM's driving flops
comes up to 10 ps before their mean at FF, and the own check also takes the
late SRAM arrival against the early flop arrival, so the flow passed a layout
that the own check failed.

The clock tree stage now aims each SRAM at its own driving flops. Each SRAM
gets its own latency on its clock pins, a trial tree is built, the lead of
every SRAM over the earliest of its driving flops is read at SS, and the
latency is corrected by the miss for the next trial. The trials are taken
back with their wiring. A change of one SRAM's latency moves nearby branches
by up to about 10 ps, so the trials do not settle exactly. The loop stops
when no lead is more than 5 ps short of 90 ps or 15 ps over, or after four
trials, and the trial with the highest least lead is kept. The flow's stage
checks read the lead as the own check does (late SRAM arrival against the
early flop arrival, derates off), and agree with it within 0.3 ps.

The leads of the final layout are listed below by SRAM type, with the setup
slack of the read paths and of the paths into the SRAMs at SS.

======================  ======  ==============  ==============  ==============  ==============
SRAM type               Corner  Lead, before    Lead, after     Read setup      Input setup
======================  ======  ==============  ==============  ==============  ==============
``fakeram_256x128``     FF      29.4 ps         49.8 ps
``fakeregfile_128x64``  FF      33.7 ps         49.3 ps
``fakeregfile_64x64``   FF      35.0 ps         51.8 ps
``fakeram_256x128``     SS      56.4 ps         81.1 ps         +503.5 ps       +174.8 ps
``fakeregfile_128x64``  SS      58.7 ps         76.0 ps         +621.8 ps       +103.3 ps
``fakeregfile_64x64``   SS      58.5 ps         87.4 ps         +176.1 ps       +299.2 ps
======================  ======  ==============  ==============  ==============  ==============

Before the change the read paths had +484.7, +596.0 and +148.6 ps at SS and
the input paths +277.2, +101.5 and +268.5 ps. The earlier clock gives the
read paths what it takes from the address and write data. The hold of the
SRAM inputs at FF rose from +18.9 ps (cache ways) to +39.5 ps. The own check
reads the rebuilt layout as follows:

::

    PASS sram-clock least SRAM clock lead 49.1 ps at FF (u_replay.gen_pair[2].u_high.u_macro), 21 SRAMs, wires extracted

By type the own check gives at least 50.1 ps (cache ways), 49.1 ps (replay
register files), 50.4 ps (stream register files) and 51.6 ps (waiter pool).

The trials of the rebuilt layout read these leads at SS, and the third,
within the bounds, was kept:

::

    SRAM clock trial 1: leads at SS 61.5 to 72.3 ps over the own driving flops
    SRAM clock trial 2: leads at SS 79.8 to 95.2 ps over the own driving flops
    SRAM clock trial 3: leads at SS 89.6 to 102.9 ps over the own driving flops

From the tree to the extracted layout the least lead fell by 8 to 14 ps at
SS and by about 2 ps at FF in the two layouts rebuilt this way.

2. Scan chain ends
==================

The four-state reset check failed on the final netlist, because four chains
ended on flops that no reset clears:

::

    scan_out[0], [10], [11] and [12] unknown in 973 of 4,590 cycles

The stitch now finds the flops that a reset clears from the netlist. The
output of each reset synchronizer is held at its value in reset, and a scan
flop whose D input is then constant takes that value at every edge of the
reset. 2,021 of the 17,142 scan flops qualify. In each chain's walking order
the last unit whose flop qualifies is moved to the end of the chain. A stripe
that holds none takes the nearest one from a stripe that holds more than one.
With the current netlist the westernmost stripe held none and took one 59 um
from its end. A synchronizer's first stage still never ends a chain.

3. Frozen outline
=================

The floorplan took the outline from the netlist at 48% starting utilization,
so an RTL change after freeze could move the die. It now takes the frozen die
(345.6 x 177.12 um) and core (336.96 x 168.48 um) as fixed figures from the
floorplan settings, checks them against the core margin, the row height and
the macro grid, and reports the starting utilization of the netlist:

::

    standard cells           76397
    standard cell area       12107.8 um2
    macro area               14840.7 um2
    tap area, estimated      281.6 um2
    core, frozen             336.960 x 168.480 um
    die, frozen              345.600 x 177.120 um
    starting utilization     47.96 %
    sizing rule at freeze    48 %

The utilization check and the floorplan check in CI still hold the starting
utilization, counted from the floorplan layout, to 48% within one point. With
a fixed outline they now tell whether the netlist still fits the sizing rule,
not how the core was sized. Neither had to change.

4. Figures
==========

The figures below compare the layout of flow commit 0b2d84b with the layout
rebuilt with these changes and the repair margins of the run record
``repair_margins.rst``. The rebuilt layout also carries the RTL changes to
the admission count made since, so the netlists differ as well.

==================================  ====================  ====================
Figure                              Before                After
==================================  ====================  ====================
SRAM clock lead at FF, own check    29.6 ps, fail         49.1 ps, pass
four-state reset check              fail, 4 scan outputs  pass
scan shift, 16 chains               not run here          pass
starting utilization                47.98 %, sized        47.96 %, frozen
utilization check (floorplan DEF)   not run here          47.89 %, pass
setup at SS, flow                   +95.7 ps              +75.8 ps
hold at FF, flow                    +13.7 ps              +10.3 ps
hold buffers, own check             3.18 % (5,344 cells)  2.24 % (3,649 cells)
SLVT cells                          not run               1.1 %
router markers                      0                     0
==================================  ====================  ====================

5. Not checked
==============

The SRAM figures rest on the typical-only SRAM models and are estimates. The
trial loop was run on two placements of the same netlist only. Sign-off's
layout checks (DRC, LVS, IR drop) were not run on the rebuilt layout.
