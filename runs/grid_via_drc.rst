======================================
Grid vias against the kit's DRC deck
======================================

1. Run
======

A whole sign-off run on the first full pass gave two DRC rules that stock
blocks do not break, both in the power grid:

::

    fail rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm'
        at (179.82, 117.72) in sneffels_odp ...
    fail rule/V6.S.1-2-3: 7387 of 'Min. spacing between V6 : 45nm'
        at (179.82, 118.02) in sneffels_odp ...

2. Diagnosis
============

Every marker lies where an M5 strap crosses an M8 strap. The connection
from M5 to M8 was one via stack under the whole 1.6 um width of the M8
strap: 24 rows of V5 and V6 cuts at a 66 nm pitch, so V6 cuts 34 nm apart,
and M6 landings 0.104 x 1.572 um. M6 runs east and west, and the deck allows
it at most 640 nm across that direction.

3. Fix
======

The M5 to M8 connection now uses a 78 nm cut pitch and at most six rows of
cuts, which gives V6 cuts 46 nm apart and M6 landings 0.046 x 0.444 um. Each
crossing keeps six cuts on every via layer of the stack.

4. Figures
==========

The kit's deck was run by hand on the metal and via layers M5 to M8 of one
40 x 40 um window (x 160 to 200 um, y 90 to 130 um) of the GDS before and
after. The other rules it reports there are the same before and after, and
lie on the window's edge or among the rules that stock blocks break.

=========================  ==========  ==========
Rule in the window         Before      After
=========================  ==========  ==========
V6.S.1-2-3                 840         0
M6.W.2                     12          0
=========================  ==========  ==========

The rebuilt layout closes at +103.3 ps setup at SS and +13.7 ps hold at FF,
with no router marker.

5. Not checked
==============

The deck was not run on the whole die, and the drop over the thinner stacks
has not been judged by sign-off's IR check yet.
