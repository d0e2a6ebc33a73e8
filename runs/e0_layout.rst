=====================
E0 layout runs
=====================

1. Plan
=======

E0 is D0's flow, settings and constraints on C0's patched sources with one
stage added: the spare groups of ``flow/e0_spares.tcl``, placed by
``flow/spares.tcl`` after global placement and scan stitching and before
legalization. The synthesized netlist equals D0's (77,089 cells), and the
floorplan, pins and power grid are D0's, which are A0's outline, pins and M9
straps. The stages up to the power grid were taken from D0's build, whose
input hashes equal E0's, and ``make e0`` ran from global placement at eight
threads.

2. Spare groups
===============

A group holds 17 cells in two rows, 3.7 x 0.54 um and 1.78 um2. The cell
sizes follow the repair of the released layouts, in which the inverters and
buffers that repair inserted were mostly INVx2 (656) and INVx1 (536), and
BUFx2 (3,527) and BUFx4 (2,115), counted by name (``load_slew``, ``hold``,
``rebuffer``, ``input`` and ``output`` cells) in A0's final netlist. The
gates are the sizes that the netlist uses most, and every cell is of the L
flavor, which is 98.6% of the logic.

The grid has 17 columns at 19.8 um and 9 lines at 18.9 um, centred on the
core. Of its 153 points, 122 took a group within 3 um of the point, and 31
fell on a macro with no free place within that reach (the cache SRAMs, the
west stream banks and the east replay column). The core's channels that the
grid missed, between cache ways and beside the macro columns, took 11 fill
groups until every row lay within 15 um of a group. Placement:

==================================  ===============================
Item                                E0 run 1
==================================  ===============================
Groups (grid, fill)                 133 (122, 11)
Spare cells                         2,261
Spare area                          236.6 um2
Farthest standard cell from a group 14.7 um (median 7.6 um)
==================================  ===============================

The spare area is 1.6% of the standard-cell area without spares, more than
the plan's 1%. A 20 um grid over this floorplan needs that many groups,
because a third of the core is macros with narrow channels between them, and
each channel needs groups of its own to keep its cells within 15 um.

3. Runs
=======

One layout run was made. It was judged at placement and at global route
against D0's second run, whose settings it shares, and routed since it was
within a few picoseconds of D0 with no overflow.

==========================  ===================  ===================
Figure (flow, SS)           D0 run 2             E0 run 1
==========================  ===================  ===================
Setup after placement       +36.5 ps             +33.6 ps
Setup after the tree        -75.1 ps             -60.4 ps
Setup at global route       +17.5 ps             +11.0 ps
Hold at global route (FF)   +8.0 ps              +8.1 ps
Overflow at global route    0                    0
Setup after routing         +20.1 ps             +13.8 ps
Hold after routing (FF)     +8.1 ps              +7.8 ps
Routing markers, antennas   0, 0                 0, 0
==========================  ===================  ===================

Legalization moved the standard cells around the groups with D0's
displacement (18.7 um at most). The worst register path after routing is
``u_order.ord_pri_entry[1]`` to ``u_replay.pri_refs[3][8]``, in the replay
unit's PRI count update, which the groups beside it lengthen by a few
wires. Sign-off read +13.0 ps on it (run record, Whole sign-off of revision
E0).

4. A0 and D0 after the change
=============================

The spare stage is sourced only when a spare plan is named, but it changed
the inputs of the global placement stage of every layout, so A0 and D0 were
built again from global placement on (``make``, then ``make d0``) from the
files of commit 37e3997. Their final DEF and netlist equal byte for byte
those built before the change from the same sources:

::

    b4e520506a8ac80ff06838b762d1db784ee51ecf8c33d94e961a353cafcd6ce1  build/flow/6_final.def
    f6296d95f859b1fa3cec8b16bb4b90f5c570fa8966e194f7a7f377fd404ae60a  build/flow/6_final.v
    c946ffd3cec4ee795d6b0d1400142d5f287732ca58aad728351d93b687f724bf  build/d0/6_final.def
    a63d8a660a0967298ba661e52a972cc3069e148ca05e5b55e83a42b5647d56a5  build/d0/6_final.v

E0's final netlist was also proved equal to C0's patched RTL with scan held
off (``make d0-equivalence D0_DIR=build/e0``), both proofs ending
equivalent.
