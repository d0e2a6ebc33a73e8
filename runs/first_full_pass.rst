================================
First full pass to GDS, depth 24
================================

1. Run
======

The RTL at ``TRACKER_DEPTH`` = 24, with the split event counters of the
register port, was taken by ``make`` from synthesis to the merged GDS:
floorplan at 48%, pins, power grid, global placement with the 16 chains,
placement, clock tree with the SRAM lead, repair at SS and FF, global route,
detailed route on M2 to M7, fillers, extraction and the GDS merge. Timing
below is on extracted parasitics with 5% OCV, 10% on the SRAMs, 30 ps setup
and 5 ps hold uncertainty.

2. Results
==========

The figures below are from the stage reports.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
core, die                               336.96 x 168.48 um, 345.60 x 177.12 um
starting utilization                    47.9 %
cells (no fillers or taps)              91,543, 13,752 um2
flops                                   17,148 (chains of 1,132 to 1,141 flops)
hold buffers                            4,770, 2.9 % of cell area
SLVT cells                              2.4 %
utilization after repair                51 %
setup at SS, at FF                      +68.3 ps, +251.8 ps, TNS 0
hold at SS, at FF                       +29.4 ps, +13.1 ps
global route                            no overflow
router markers, wiring, antenna         0, 0, 0
SRAM clock lead at SS, at FF            77.4 to 89.9 ps, 46.4 to 55.2 ps
port registers from the mean, SS, FF    -11.8 to +7.9 ps, -2.7 to +5.8 ps
core_clk mean arrival at SS, at FF      416.9 ps, 255.5 ps
======================================  ==========================================

The timing through the stages shows where margin was spent:

===================  =============  ============  ===========
Stage                Setup SS (ps)  Hold FF (ps)  Area (um2)
===================  =============  ============  ===========
placement            +100.1         not timed     28,276
clock tree, repair   +46.7          +15.0         28,904
global route         +57.9          +15.0         28,945
extracted, final     +68.3          +13.1         28,945
===================  =============  ============  ===========

3. B0 what-if
=============

``make b0-whatif`` times the routed database at the B0 figures (10 ps hold
uncertainty, 110 ps maximum transition on data nets):

::

    instances, without fillers and taps             92086
    ECO budget, 3% of instances                      2762
    hold endpoints failing, SS and FF                   0
    nets over 110 ps                                    3
    cells to add or resize, at least                    3

The A0 hold repair already aims 15 ps above the 5 ps uncertainty, so the
B0 uncertainty of 10 ps leaves every endpoint met, and only three nets (the
inputs of three slew buffers, up to 116 ps) break the tighter slew limit.
That is far inside the 3% budget, so the A0 repair margins were not raised.
The count left out the tree of ``scan_en``, whose slew the flow's timer did
not see under case analysis; the record of the scan enable slew gives the
count with it (11 nets), which does not change the decision.
The finding of the design review on this point (1,000 endpoints under
10 ps) assumed an A0 repaired exactly to 5 ps.

4. Not checked
==============

The SRAM figures rest on typical-only models and are estimates. Sign-off's
own extraction, DRC and LVS were not run here. The fake SRAMs have no layout
in the kit and are empty cells in the GDS.
