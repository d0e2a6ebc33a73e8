=====================================
Slew of the scan enable tree
=====================================

1. Run
======

The first routed database (scan outputs already freed of their old drivers)
was given to sign-off's slack and electrical checks alone, between layout
runs. Slack passed in both modes at every corner. The electrical check
failed on slew:

::

    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 282 pins over; worst load_slew16282/A 0.2556 ns
        (at most 0.16), u_order.dma_rsp_data[10]$_SDFFE_PP0P_/SE 0.2549 ns
        fail slew/func/TT: 65 pins over; worst load_slew16282/A 0.1796 ns
    figures: period_ns=1 setup_slack_ns=0.077389 hold_slack_ns=0.013234

2. Diagnosis
============

Of the 283 pins in the SS report, 241 are SE pins of scan flops and the rest
are the inputs and outputs of the buffers of the ``scan_en`` tree. The
flow's own limit report showed none of them. ``scan_en`` is held at 0 by
case analysis in the functional mode and at 1 in shift, so the flow's timer
propagates no slew on its tree, and design-rule repair after placement never
saw it grow with the routed wire. Sign-off judges the slew of these nets all
the same.

3. Fix
======

Design-rule repair at the clock tree and global route stages, the stage
limit reports and the B0 what-if now run with the case analysis on
``scan_en`` lifted, and the functional value is set again after. The tree is
then repaired like any other net.

4. Figures
==========

The figures below are from sign-off's slack and electrical checks and from
the B0 what-if. The second database also carries newer RTL.

=====================================  ===================  ==========
Figure                                 Before               After
=====================================  ===================  ==========
pins over 160 ps at SS (sign-off)      282                  0
electrical check                       fail                 pass
setup slack (sign-off)                 +77.4 ps             +110.6 ps
hold slack (sign-off)                  +13.2 ps             +12.9 ps
nets over 110 ps (B0 what-if)          3 (tree not seen)    11
=====================================  ===================  ==========

The B0 what-if of the first full pass missed the tree as well. With it
counted, 11 nets (106 pins) break the B0 slew limit, still far inside the
3% budget, so the A0 margins stay as they are.

5. Not checked
==============

Only sign-off's slack and electrical checks were run on these databases.
