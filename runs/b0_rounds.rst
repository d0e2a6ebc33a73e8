=============
B0 ECO rounds
=============

The B0 stage started from the routed A0 layout in ``build/flow`` and timed it at
10 ps of hold uncertainty and 110 ps of maximum transition on data nets, with
parasitics extracted from each round's routing. The functional and scan
shift modes were timed at SS and FF in each round, each corner in a session
of its own as in sign-off. This record is
written by ``eco/b0_rounds.py`` from the stage's timing and change files.

1. Rounds
=========

Each round's changes and the figures before and after it are listed below.

=====  =====  =======  =====  =================  =============  ==========  ===========  =============  ===========
Round  Added  Resized  Moved  Largest move (um)  Nets rerouted  Hold fails  Hold (ps)    Slew (ps)      Setup (ps)
=====  =====  =======  =====  =================  =============  ==========  ===========  =============  ===========
1      0      9        4      1.081              18             0 > 0       4.67 > 4.67  135.1 > 121.8  79.2 > 79.2
2      0      1        1      0.540              2              0 > 0       4.67 > 4.67  121.8 > 106.9  79.2 > 79.2
=====  =====  =======  =====  =================  =============  ==========  ===========  =============  ===========

Hold fails counts the endpoints under 0 ps in the worst mode and corner.
Hold, slew and setup give the worst figure over both modes and corners.

2. Hold fixes and setup
=======================

Each hold fix was weighed against the setup slack through its pin, as listed below.

=====  =========  ===========  ==========  ============  ============  =========  ================  =======
Round  Endpoints  Delay cells  North band  Other branch  Cut to setup  By driver  Least setup (ps)  Unfixed
=====  =========  ===========  ==========  ============  ============  =========  ================  =======
1      0          0            0           0             0             0          none              0
2      0          0            0           0             0             0          none              0
=====  =========  ===========  ==========  ============  ============  =========  ================  =======

The north band is the 60.0 um below the north edge. Other branch counts fixes
put on a pin behind the endpoint, and by driver those placed beside the driver
of the pin's wire, where no site was free by the pin. Least setup is the
smallest setup slack left at a fixed pin by the plan's delay estimate.
Unfixed counts the endpoints and nets that the plan left, which it lists in
the round's plan.tsv.

3. Budget
=========

In all, 0 cells were added and 10 resized, 10 changes or 0.01%
of the 89969 instances of A0 (fillers and taps aside), against 3%
(2699 cells). That is 2689 changes inside the budget.

4. Figures
==========

A0 and B0 at the B0 figures are compared below.

=========================  ======  ======
Figure                     A0      B0
=========================  ======  ======
setup func SS (ps)         79.24   79.24
hold func SS (ps)          16.00   16.00
setup func FF (ps)         256.76  256.61
hold func FF (ps)          4.67    4.67
setup shift SS (ps)        464.68  464.67
hold shift SS (ps)         16.00   16.00
setup shift FF (ps)        674.29  674.28
hold shift FF (ps)         4.67    4.67
hold endpoints under 0 ps  0       0
pins over 110 ps at SS     114     0
worst slew at SS (ps)      135.1   106.9
=========================  ======  ======

The B0 figures are met.
