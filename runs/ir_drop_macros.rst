=================================
Static IR drop at the SRAM macros
=================================

1. Finding
==========

The whole sign-off of the routed A0 layout (flow commit c9e054a) failed the
static IR check on both nets. The block is fed over the eight M9 strap pins
of each net.

::

    fail drop/VDD: 11.224 % (at most 3), 78.6 mV at u_stream.gen_bank[1].u_regfile.u_macro (8.5, 55.824)
    fail drop/VSS: 10 % (at most 3), 70 mV at u_stream.gen_bank[1].u_regfile.u_macro (8.5, 55.44)

Every failing point was a macro supply pin. The four stream register files
on the west edge and the replay register files at x = 298 um were worst
(55.6 to 78.6 mV), then the waiter file (60.7 mV), the outer replay pairs
(38.6 to 45.6 mV) and the cache SRAMs (up to 22.1 mV). The standard cells
were mostly under 20 mV. The worst of them (35.8 mV) sat just above the
waiter file and shared its strap.

2. Cause
========

The macros' supply pins are horizontal M4 stripes across the whole macro,
with M1 to M4 obstructed. The macro grid had no straps of its own and only
connected M4 to whatever M5 crossed the macro. The core's M5 straps repeat
every 10.8 um, so each register file (8.36 um wide) was crossed by exactly
one VDD and one VSS strap, and each cache SRAM (16.72 um) by one or two.

That strap then had to carry the macro's current vertically, along 0.12 um
of M5, to the nearest M8 strap of its net. With M8 at a 21.6 um pitch a
33.6 um register file meets one or two M8 straps of each net, so pins lay up
to about 20 um of thin M5 away from the mesh, behind a single via stack.

The IR check loads each register file with about 7.0 mW, each cache SRAM
with 5.8 mW and the waiter file with 6.0 mW, from Liberty and the locked
macro figures. That is about 10 mA for each register file.

3. Change
=========

Two changes were made to the power grid, in ``flow/pdn.tcl`` and
``flow/settings.tcl``.

The macro grid now has its own M5 straps over each macro, VDD and VSS 0.12 um
wide and 0.072 um apart, at a 1.08 um pitch from an offset of 0.81 um. They
cross every M4 supply stripe, connect to it through V4, and connect to the M8
mesh with the same stack as the core grid (78 nm cut pitch, at most six
rows). A register file gets seven straps of each net and a cache SRAM
fifteen. The offset keeps the outermost strap 0.75 um (register files) and
0.54 um (cache SRAMs) clear of the macro edge that holds the M4 signal pins.
The straps take 0.31 um of every 1.08 um of M5 over the macros.

The M8 mesh pitch went from 21.6 to 10.8 um. Finer macro straps alone still
left most of the drop in the vertical run on M5 to a single M8 crossing.
M8 carries no signals, so the only cost is the extra via stacks at the core
straps' M5 to M8 crossings.

The rebuilt layout routes with no marker and closes at +95.7 ps setup at SS
and +13.7 ps hold at FF (flow figures).

4. Figures
==========

The same checks were run on the rebuilt layout: power, ir and grid in one
run, drc, routing, slack and electrical in another. All seven pass.

::

    PASS  ir           2 of 2 items passed, 1509 s
    drop/VDD: 2.8181 % (at most 3), 19.7 mV at clkbuf_5_0__f__019007_ (102.168, 8.37)
    drop/VSS: 2.6191 % (at most 3), 18.3 mV at u_replay.gen_pair[2].u_high.u_macro (336.82, 55.44)

The worst VDD point is no longer a macro but a clock buffer on the south edge
between two cache SRAMs, so the remaining drop is spread over the mesh. The
table below gives the worst drop of each group of macros, from the check's
per-pin voltages, and the other figures of the two layouts.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Worst drop, VDD                    78.6 mV, 11.2%  19.7 mV, 2.82%
Worst drop, VSS                    70.0 mV, 10.0%  18.3 mV, 2.62%
Stream register files, VDD         78.6 mV         11.5 mV
Replay pairs 0 and 1, VDD          72.9 mV         12.4 mV
Replay pairs 2 and 3, VDD          45.6 mV         15.8 mV
Waiter file, VDD                   60.7 mV         12.5 mV
Cache SRAMs, VDD                   22.1 mV         3.8 mV
VDD nodes over 20 mV               2,025           0
VSS nodes over 20 mV               3,929           0
Power (workload)                   176.57 mW       176.58 mW
Setup slack, sign-off              +116.2 ps       +109.7 ps
Hold slack, sign-off               +12.9 ps        +13.7 ps
Wire length                        716,760 um      716,140 um
=================================  ==============  ==============

Before the rebuild, the choice of pitches was judged with the router's own
static IR analysis on the power grid alone, with only the macros loaded at
the sign-off's macro power. Its drops read about half as high again as the
sign-off's on the old grid, so only the ratios were used.

=====================================  ===================
Power grid                             Worst macro drop
=====================================  ===================
Old grid                               120.6 mV
Macro straps at 2.16 um                106.5 mV
Macro straps at 1.08 um                70.5 mV
Macro straps at 2.16 um, M8 at 10.8    32.8 mV
Macro straps at 1.08 um, M8 at 10.8    24.4 mV
=====================================  ===================

5. Not checked
==============

The VDD margin is 1.3 mV. The other sign-off checks (among them lvs,
antenna, macros and gatesim) were not run on the rebuilt layout, and the
DRC deck ran on 126 of the die's 630 windows.

The IR check puts 136.9 mW on the 21 macros, against the 42.5 mW that
Sneffels-ODP specification, section Power and layers, assumes. That section
also still gives 21.6 um as the planned M8 pitch.
