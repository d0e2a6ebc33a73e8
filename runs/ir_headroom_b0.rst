===============================
IR-drop headroom for the B0 ECO
===============================

1. Finding
==========

The B0 ECO freezes the power grid, and adds hold buffers and upsized cells
to the A0 layout. The A0 layout of flow commit 0b2d84b met the static IR
limit with 1.3 mV to spare on VDD, which a few hundred buffers beside its
worst point could use up.

::

    drop/VDD: 2.8181 % (at most 3), 19.7 mV at clkbuf_5_0__f__019007_ (102.168, 8.37)
    drop/VSS: 2.6191 % (at most 3), 18.3 mV at u_replay.gen_pair[2].u_high.u_macro (336.82, 55.44)

2. Cause
========

The worst VDD point is the east end of the second row in the 12 um channel
between cache ways 2 and 3 (x = 92.56 to 102.60 um), 4 um above the core's
south edge. The channel was crossed by one VDD strap on M5, at x = 93.61 um,
since the core straps repeat every 10.8 um and the next one falls on the
SRAM. The drop along that row rises from 13.7 mV at the strap to 19.7 mV at
its east end, so 6 mV is lost in 9 um of M1 and M2 rails (0.018 um wide,
about 28 ohm/um together).

The 13.7 mV at the strap comes from the path up to the M9 feed. The rows
below the first VDD strap on M8 (y = 13.32 um) hang from that single M5
strap: about 5 mV in 5 um of 0.12 um M5, 3.5 mV in its one six-cut stack
from M5 to M8 (0.75 mA) and 2.7 mV in 10.8 um of M8 to the M9 strap at
x = 105.1 um. M9 itself, fed along its whole length, adds almost nothing.

The load is dense there. The southern 10 um of the channel draws 0.41 mW on
101 um2 (4.1 W/mm2), four times the mean of the standard-cell area
(0.95 W/mm2), because nine clock-tree buffers (0.10 mW) sit
beside the way registers (0.23 mW). The other channels between ways were
next (14 to 17 mV).

On VSS the worst points were the replay register files on the east edge
(x = 332.64 to 341.00 um), 8 to 16 um east of the last VSS strap on M9
(x = 324.72 um). Each of them draws about 10 mA, which reaches M9 along
three M8 straps.

3. Change
=========

Both causes lie below M9, so the change adds paths there, and no cut pitch
of the vias changes.

The core M5 straps go from a 10.8 to a 5.4 um pitch. Every channel between
the cache ways now has two straps of each net, and no rail runs more than
about 4 um to one. Each strap and its stack to M8 carries half the current.

The M9 straps go from a 43.2 to a 21.6 um pitch, with the offset moved from
10.8 to 6.48 um so that a pair of straps lies over the register-file columns
on both edges (centres at 10.8 and 14.4 um, and at 334.8 and 338.4 um). The
block now has 16 M9 pins of each net instead of 8, and a VDD strap over
three of the four channels between ways.

The M8 pitch (10.8 um), the strap widths, the V6 cut pitch of the stacks
(78 nm) and the M8 to M9 cut pitch (114 nm) are as before. M8 and M9 carry
no signals. The layout tool now warns (PDN-0257) that one VSS rail just
below the waiter file has no via up over 16 um, where the macro's halo cuts
the straps. The old grid left 21.6 um of the same rail without a via, which
was not reported because the warning starts at two strap pitches.

4. Figures
==========

The layout was rebuilt to GDS from the same netlist, floorplan and pins as
before, and the grid, power, ir, drc and routing checks were run on it.
All five pass. The routing check finds no rule violation, open or short and
no signal above M7.

::

    PASS  ir           2 of 2 items passed, 4074 s
        note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 16 pin shapes on M9
    drop/VDD: 1.2119 % (at most 3), 8.48 mV at clkbuf_5_0__f__019007_ (102.168, 8.37)
    drop/VSS: 1.0597 % (at most 3), 7.42 mV at u_tracker.u_waiters.u_macro (257.332, 74.4)

The worst VDD point is the same clock buffer, now at 8.5 mV, and the drop
is spread evenly over the block. The table below compares the layout of
flow commit 0b2d84b with the rebuilt one. The drop of each group is the
worst of the check's per-pin voltages.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Worst drop, VDD                    19.7 mV, 2.82%  8.5 mV, 1.21%
Worst drop, VSS                    18.3 mV, 2.62%  7.4 mV, 1.06%
Margin to 3% (21 mV), VDD          1.3 mV          12.5 mV
Margin to 3% (21 mV), VSS          2.7 mV          13.6 mV
Channels between ways, VDD         19.7 mV         8.5 mV
Stream register files, VDD         11.5 mV         7.8 mV
Replay files, east column, VSS     18.3 mV         5.2 mV
Waiter file, VSS                   11.4 mV         7.4 mV
North band (y > 150 um), VDD       6.2 mV          2.9 mV
VDD pins over 10 mV                3,882           0
VSS pins over 10 mV                881             0
M9 pins of each net                8               16
Power (workload)                   176.58 mW       176.63 mW
Setup slack, flow, SS              +95.7 ps        +89.7 ps
Hold slack, flow, FF               +13.7 ps        +13.9 ps
Router markers, flow               0               0
Wire length                        716,138 um      717,266 um
Stock DRC markers, not judged      49,798          64,385
=================================  ==============  ==============

Global routing left three edges over the adjusted capacity, all with free
tracks, against one before. The stock DRC markers rise with the extra via
stacks. They lie in the 14 rules that stock blocks break too.

5. Estimate for B0
==================

The B0 load was estimated with a static analysis of the rebuilt layout in
OpenROAD, with the kit's resistances and the sign-off's power of every
instance and macro. On the old layout this analysis read 19.8 mV on VDD,
against the check's 19.7 mV. The added cells were put into the filler sites
nearest each point, at 1 uW each. That is a BUFx2 or HB delay cell switching
about once a cycle, 28 times the mean of the 5,344 hold buffers of the A0
layout (0.036 uW) and 1.6 times the largest (0.64 uW). Upsized cells are
taken as covered by that figure.

Two cases were run. The spread case adds 2,000 cells (2.0 mW): 300 at the
worst VDD point, 300 beside the waiter file, 700 in the north band and 700
beside the SRAM pins. The packed case puts all 2,000 into the sites nearest
the worst VDD point, which reach 16.7 um from it. The spread case was run
with the power of the old layout's instances, so its VDD figure is its rise
over the same analysis without the added cells (5.6 mV over 8.25 mV) added
to the check's 8.48 mV. The following table gives the worst drops.

========  =============  =====================  =========  ===============
Case      Added cells    VDD                    VSS        Margin to 3%
========  =============  =====================  =========  ===============
None      0              8.5 mV (1.21%)         7.4 mV     12.5 mV
Spread    2,000, 2.0 mW  about 14.1 mV (2.0%)   8.8 mV     6.9 mV
Packed    2,000, 2.0 mW  24.1 mV (3.44%)        not run    fails by 3.1 mV
========  =============  =====================  =========  ===============

The grid thus carries a spread B0 ECO of a couple of thousand buffers at
about 2.0%, which leaves 0.5 points to 2.5%. It does not carry 2 mW in one
spot. Near the worst point each added milliwatt within about 17 um raises
the drop by about 7.8 mV, and by about 19 mV when packed within 4 um. The
B0 ECO should therefore keep what it adds within 17 um of the cache clock
buffers on the south edge to about 1.1 mW (1,100 cells at 1 uW) to hold
2.5%, and to 1.6 mW to hold 3%. At the hold buffers' measured mean power,
that is tens of thousands of cells.

6. Not checked
==============

The routing check of the first run stopped when one of its tiles was
killed for lack of memory on the machine, and passed when run again on its
own. The
slack, electrical, antenna, lvs and gatesim checks and the rest were not
run on the rebuilt layout, so its setup and hold are the flow's figures.
The DRC deck ran on 126 of the die's 630 windows.

The B0 figures are estimates from one analysis of the A0 layout with
assumed cells, not from a B0 layout. They rest on the SRAMs' Liberty power
and the specification's macro figures, which are estimates too.

Sneffels-ODP specification, section Power and layers, still gives the old
M5 and M9 pitches.
