=====================================
First detailed routes at depth 24
=====================================

1. Runs
=======

The first databases through the clock tree and global route (no overflow,
setup met at SS) went to detailed routing with signal and clock routing on
M2 to M7. Three faults stopped it in turn. Each was found from the router's
marker report and fixed before the next run.

2. Spacing at the east replay column
====================================

The first route stalled at about 700 markers after six passes, all but a few
of them M4 spacing to an obstruction, 0.01 um wide, at x = 332.68 um on
every input pin of the four replay macros of the east column. The router's
own lines are kept with the tools' log excerpts.

The register-file LEF leaves 0.076 um between its pins and its M4
obstruction. These macros face west (R0), and the router dropped its V4 via
straight onto each pin and padded the landing eastward into that gap:

::

    - _018305_ ( u_replay.gen_pair\[2\].u_low.u_macro rdata_out[0] ) ...
      + ROUTED M4 ( 332652 4380 ) RECT ( 11 -12 61 12 )

The east-facing copies and the waiter pool were reached on M4 from outside
the macro. The floorplan now puts a V4 blockage over the first 0.1 um of each
west-facing register file, so that those pins are reached on M4 as well. A
one-pass trial left no marker in that strip.

3. Port pins
============

The second route closed the router's own count at zero, and then gave 1,413
markers on the port pins: 721 of width on M5 and M7, and 692 of minimum
area that show only when the pin shapes are not counted.

The pins were 0.048 um wide, a width that the width tables of M5 (0.024,
0.12, ...) and M7 (0.032, 0.16, ...) do not allow. They are now the layers'
own widths, 0.024 um on M5 and 0.032 um on M7. The router's stub inside a
pin is also under the minimum area once the pin shape is not counted. A wire
of the layer's width drawn along each pin after routing gave 692 overlap
faults where it met the router's stub, so it is drawn before routing and the
router joins its wires to it.

4. Figures
==========

The table gives the router's markers at the end of each detailed route.

=========================================  ==========  =============  ==============
Run                                        Markers     Wiring faults  Antenna faults
=========================================  ==========  =============  ==============
first route, trial database                704         not run        not run
V4 blockage, 0.048 um pins                 1,413       0              0
0.024 and 0.032 um pins, metal after       692         692            0
port metal before routing                  0           0              0
=========================================  ==========  =============  ==============

5. Not checked
==============

The sign-off routing and DRC checks were not run on these databases. ASAP7
has no antenna rules, so the antenna count of zero says nothing about the
kit.
