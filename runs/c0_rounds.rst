==============
C0 ECO rounds
==============

The C0 stage started from the routed B0 layout in ``build/b0``. The functional
step added the gate list of the change, and the timing rounds then worked at
C0's figures (10 ps of hold uncertainty, 110 ps of maximum transition), each mode
and corner timed in a session of its own on OpenROAD's extraction of the
step's routed DEF. Moves are counted from B0's final placement. This record is
written by ``eco/c0_rounds.py`` from the stage's change and timing files.

1. Steps
========

Each step's changes and the figures before and after it are listed below.

==========  =====  =======  =======  =============  ====================  =============  ===========  =============  ===========  ================  =========================
Step        Added  Removed  Resized  Moved from B0  Largest from B0 (um)  Nets rerouted  Hold (ps)    Slew (ps)      Setup (ps)   North setup (ps)  Changed cells' setup (ps)
==========  =====  =======  =======  =============  ====================  =============  ===========  =============  ===========  ================  =========================
functional  24     0        0        0              0.000                 69             4.67 > 4.67  106.9 > 342.1  79.2 > 79.2  none              80.6
round 1     3      0        1        0              0.000                 7              4.67 > 4.67  342.1 > 119.0  79.2 > 79.2  none              81.9
round 2     0      0        1        0              0.000                 2              4.67 > 4.67  119.0 > 106.9  79.2 > 79.2  none              82.0
==========  =====  =======  =======  =============  ====================  =============  ===========  =============  ===========  ================  =========================

Hold, slew and setup give the worst figure over both modes and corners, before
the step (B0's final layout for the functional step) and after it. North setup
is the worst setup slack at SS through the changed cells in the 60 um below
the north edge, with their count, and the last column the worst through any
changed cell. Changed cells are those that the change list adds or rewires.

2. Budget
=========

In all, 27 cells were added, 0 removed and 2 resized, 29 changes or
0.03% of the 89969 instances of B0 (fillers and taps aside), against
3% (2699 cells), counted over the functional step and the rounds.

C0's figures are met.
