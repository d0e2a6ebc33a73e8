=============================
Whole sign-off of revision E1
=============================

1. Run
======

The E1 layout is change 4 of the run record E1 change runs, built by ``make
e1`` on E0's signed-off layout (build of commit 98eadef, run record Whole
sign-off of revision E0), with the gate list, rounds and views of commit
a580909. It was judged by a whole ``signoff run signoff/sneffels_odp_e1.toml
--record`` at eight jobs from the checkout of commit 4710223, which took 40
minutes (2,380 s to its last check) and wrote the E1 rows of
``runs/signoff.csv``. A first whole run, from commit a580909, failed only the
design check, because the E1 bench listed thirteen runs where sign-off takes
twelve at most; every other check passed. Commit 4710223 runs the registers
and replay_hold tests as one run (``+test=registers,replay_hold``), each from
power-on reset, and the second run is the one recorded.

2. Verdict
==========

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  bench        16 of 16 items passed, 93 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  design       14 of 14 items passed, 209 s
    PASS  frozen       13 of 13 items passed, 430 s
    PASS  equiv        6 of 6 items passed, 461 s
    PASS  rtl          6 of 6 items passed, 580 s
    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  lvs          7 of 7 items passed, 778 s
    PASS  grid         7 of 7 items passed, 790 s
    PASS  placement    4 of 4 items passed, 804 s
    PASS  electrical   13 of 13 items passed, 915 s
    PASS  parasitics   3 of 3 items passed, 918 s
    PASS  slack        42 of 42 items passed, 921 s
    PASS  corners      11 of 11 items passed, 921 s
    PASS  macros       15 of 15 items passed, 944 s
    PASS  power        4 of 4 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1398 s
    PASS  exceptions   3 of 3 items passed, 2084 s
    PASS  clocks       16 of 16 items passed, 2084 s
    PASS  constrained  19 of 19 items passed, 2084 s
    PASS  sdc          23 of 23 items passed, 2085 s
    PASS  routing      6 of 6 items passed, 2421 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sneffels_odp_e1: 30 passed; not applicable: antenna, levels, faults, record

3. E1 against E0
================

The figures of this run against those of the whole E0 sign-off run:

================================  ====================  ====================
Figure                            E0 run                E1 run
================================  ====================  ====================
Setup slack, func SS, TT, FF      +12.97, +110.6,       +12.97, +109.4,
                                  +142.5 ps             +143.8 ps
Setup slack, shift SS             +372.9 ps             +372.8 ps
Hold slack, SS (both modes)       +24.8 ps              +24.8 ps
Hold slack, FF (both modes)       +7.7 ps               +7.7 ps
Maximum transition                110 ps met            110 ps met
Clock skew, port skew             35.7 ps, 16.6 ps      35.7 ps, 16.6 ps
Clock latency at SS, clock slew   388.5 ps, 25.1 ps     388.5 ps, 25.3 ps
Placed cells, cell area           99,594, 14,637.5 um2  99,594, 14,637.5 um2
Cells added, removed, resized,    (new layout)          0, 0, 0, 0
moved against the start
Nets routed again                 (new layout)          27
Wire length, vias                 720,632 um, 1,001,315 720,876 um, 1,001,481
Power, workload at TT             212.18 mW             212.19 mW
Static IR drop                    1.48 % (10.32 mV)     1.48 % (10.32 mV)
Lookups per ns, hit latency       1.2019, 5 cycles      1.2019, 5 cycles
Lines and branches covered        98.9 %, 98.3 %        98.9 %, 98.3 %
Mutants, all and control          96.7 %, 95 %          96.7 %, 95 %
Reference netlist cells           77,089                77,526
================================  ====================  ====================

The worst paths of E1 are E0's, within 0.1 ps: no path that limits a figure
passes a changed net. The frozen check held E0's ports, pins, pin order, outline,
cells and places (fill included), clock tree (the two spare flops allowed as
new sinks) and the layers M7 to M9 with their vias; equiv proved the layout
against the reference netlist and rtl against E1's patched RTL, both with
scan held off.

4. Spares used and the changed nets
===================================

Eleven spares of two groups are used, as the run record E1 change runs
lists pin by pin. The worst paths through the changed nets, timed by
``eco/e1_timing.tcl`` on sign-off's SS and FF extractions
(``build/signoff-e1/parasitics``):

==============================  ==========  ==========
Net                             Setup, SS   Hold, FF
==============================  ==========  ==========
``net4398``                     +126.0 ps   +117.2 ps
``_027932_``                    +215.3 ps   +90.5 ps
``e1_fifo_room_held``           +215.3 ps   +50.5 ps
``e1_hold_issue_n``             +251.3 ps   +13.2 ps
``e1_read_value_2_n``           +309.6 ps   +66.6 ps
``e1_read_value_2_held``        +309.6 ps   +66.6 ps
``_040159_``                    +309.6 ps   +71.7 ps
``_027981_``                    +404.4 ps   +68.5 ps
``e1_control_write_n``          +404.9 ps   +68.1 ps
``e1_replay_hold_next``         +404.9 ps   +35.5 ps
``_057603_``                    +404.9 ps   +57.0 ps
``e1_replay_hold_written``      +404.9 ps   +35.5 ps
``e1_replay_hold_n``            +568.2 ps   +13.4 ps
``e1_replay_hold``              +568.2 ps   +28.0 ps
``_028381_``                    +588.4 ps   +30.3 ps
``e1_spare_c12_l07_scan_link``  +631.2 ps   +13.2 ps
``e1_spare_c11_l03_scan_link``  +633.3 ps   +13.4 ps
``net23429``                    +650.2 ps   +45.7 ps
``net23090``                    +653.0 ps   +44.1 ps
==============================  ==========  ==========

The tightest setup path through a changed net runs through ``net4398``, from
``u_core_reset.stage_2$_DFF_PN0_/QN`` to ``u_stream.offer_valid$_SDFF_PP0_/D``. The hold enters the read start at the FIFO room
term with +215.3 ps at SS, against +254.4 ps on E0 before the change.
The tightest hold is the scan link through ``e1_hold_issue_n`` (+13.2 ps at FF in
shift mode), after timing round 1.

5. Worst paths
==============

The tables below are written by ``scripts/path_excerpts.py`` from the run's
setup reports at SS and hold reports at FF.

The 5 worst setup paths in func mode at SS:

==========  ==========  ====================================  =========================================
Slack (ps)  Group       Startpoint                            Endpoint
==========  ==========  ====================================  =========================================
+13.0       core_clk    ``u_order.ord_pri_entry[1]$_DFF_P_``  ``u_replay.pri_refs[3][8]$_SDFFE_PP0P_``
+21.8       core_clk    ``u_order.ord_pri_entry[1]$_DFF_P_``  ``u_replay.pri_refs[3][9]$_SDFFE_PP0P_``
+22.8       path delay  ``core_rst_n``                        ``u_port_reset.stage_2$_DFF_PN0_``
+22.9       path delay  ``core_rst_n``                        ``u_core_reset.stage_2$_DFF_PN0_``
+29.4       core_clk    ``u_order.ord_pri_entry[2]$_DFF_P_``  ``u_replay.pri_refs[14][9]$_SDFFE_PP0P_``
==========  ==========  ====================================  =========================================

The 5 worst hold paths in func mode at FF:

==========  ========  =========================================  =========================================
Slack (ps)  Group     Startpoint                                 Endpoint
==========  ========  =========================================  =========================================
+7.7        core_clk  ``u_replay.table_page[24]$_DFF_P_``        ``u_replay.fifo[0][28]$_DFFE_PP_``
+8.2        core_clk  ``u_order.cmp_count[0]$_DFF_P_``           ``u_order.count_table[165][4]$_DFFE_PP_``
+8.3        core_clk  ``u_order.count_table[386][2]$_DFFE_PP_``  ``u_order.count_table[402][2]$_DFFE_PP_``
+8.4        core_clk  ``u_order.count_table[230][6]$_DFFE_PP_``  ``u_order.count_table[230][0]$_DFFE_PP_``
+8.4        core_clk  ``u_order.count_table[410][6]$_DFFE_PP_``  ``u_order.count_table[434][5]$_DFFE_PP_``
==========  ========  =========================================  =========================================

The 5 worst setup paths in shift mode at SS:

==========  ==========  ================================  ==================================
Slack (ps)  Group       Startpoint                        Endpoint
==========  ==========  ================================  ==================================
+372.8      path delay  ``core_rst_n``                    ``u_port_reset.stage_2$_DFF_PN0_``
+372.9      path delay  ``core_rst_n``                    ``u_core_reset.stage_2$_DFF_PN0_``
+381.4      path delay  ``core_rst_n``                    ``u_port_reset.stage_1$_DFF_PN0_``
+381.5      path delay  ``core_rst_n``                    ``u_core_reset.stage_1$_DFF_PN0_``
+688.1      path delay  ``u_csr.read_data[3]$_DFFE_PP_``  ``csr_rdata[3]``
==========  ==========  ================================  ==================================

The 5 worst hold paths in shift mode at FF:

==========  ========  =========================================  =========================================
Slack (ps)  Group     Startpoint                                 Endpoint
==========  ========  =========================================  =========================================
+7.7        core_clk  ``u_replay.table_page[24]$_DFF_P_``        ``u_replay.fifo[0][28]$_DFFE_PP_``
+8.2        core_clk  ``u_order.cmp_count[0]$_DFF_P_``           ``u_order.count_table[165][4]$_DFFE_PP_``
+8.3        core_clk  ``u_order.count_table[386][2]$_DFFE_PP_``  ``u_order.count_table[402][2]$_DFFE_PP_``
+8.4        core_clk  ``u_order.count_table[230][6]$_DFFE_PP_``  ``u_order.count_table[230][0]$_DFFE_PP_``
+8.4        core_clk  ``u_order.count_table[410][6]$_DFFE_PP_``  ``u_order.count_table[434][5]$_DFFE_PP_``
==========  ========  =========================================  =========================================


6. Own checks and proofs
========================

``make e1-checks`` and ``make e1-d0-checks`` on the same layout gave the
lines below, and each bad input failed as it must (a standard cell moved one
site and a scan input rewired outside the gate list, a clock wire moved, a
shape added on the gate layer, and D0's bad inputs).

::

    PASS e1-spares-used 985912 instances, 11 spares used of 2261 (35 spare pins changed), 4 other pins changed, 39 gate list rows, farthest driver or load 95.31 um (spare_c12_l07_dff D to spare_c11_l03_inv0 Y), no instance added, removed, resized or moved, build/e1/6_final.def, build/e1/6_final.v against build/e0/6_final.def
    PASS e1-clock-wiring 1121 clock nets (1121 marked USE CLOCK, 1121 traced from core_clk csr_clk), 1119 equal, 2 with a new spare flop sink, build/e1/6_final.def against build/e0/6_final.def
    PASS e1-masks 43 layers compared in 185 s (10 s reading, 4 threads, 40 um tiles), masks that differ: M2 20/0 (118 shapes, 0 labels), V1 21/0 (88 shapes, 0 labels), V2 25/0 (163 shapes, 0 labels), M3 30/0 (147 shapes, 0 labels), V3 35/0 (159 shapes, 0 labels), M4 40/0 (79 shapes, 0 labels), V4 45/0 (8 shapes, 0 labels), M5 50/0 (
    PASS d0-scan 16 chains of 17143 flops, 6 flops off the chains, 133 spare flops left out (2 chained), against build/e0/6_final.v, the same scan ports and chained flops, build/e1/6_final.v
    PASS scan 16 chains of 2 to 1146 flops, 2215 bits compared after 1210 shifts, build/e1/6_final.v
    PASS xreset 0 of 4600 cycles with an unknown control output, three resets, RTL synth.v 6_final.v, seeds 1 2 3
    PASS pin-order 605 north pins in the hub's order, build/e1/6_final.def
    PASS d0-pins 723 pins equal to build/flow/6_final.def in name, direction, layer, size and place, build/e1/6_final.def
    PASS sram-clock least SRAM clock lead 45.6 ps at FF (u_cache.gen_way[0].u_way.u_sram.u_macro), 21 SRAMs, wires extracted, build/e1/6_final.def
    PASS hold-buffers hold buffers 3.56 % of 14401 um2 cell area (6129 cells, 512 um2), 2261 spare cells left out, build/e1/6_final.def
    PASS vt SLVT 6.5 % (planned about 20 %) of 97333 standard cells (6354), 2261 spare cells left out, build/e1/6_final.def

``make e1-e0-equivalence`` compared E1's final netlist with E0's, registers
paired by name, and decided every point: 30 differ, all behind the pins that
the gate list moved (``make e1-e0-equivalence`` lists them in
``build/e1/e0_equivalence/points.txt``). They are the two spare flops,
``u_csr.read_data[2]``, the replay read start's registers (``read_valid``,
``read_mask[0..7]``, ``above_last[0..7]``) and the read enables of the
eight replay register files, and the two scan successors of the spare
flops. ``make e1-e0-equivalence-bad``, with one more inverter of E1 made a
buffer, showed a point outside the gate list, as it must.

7. Mask list
============

The per-layer XOR of E0's and E1's GDS (``checks/mask_list.py``) gives the
layers below, with the count of differing shapes on each. No base layer and
no power-grid layer differs.

=======  ========  ================
Layer    GDS       Differing shapes
=======  ========  ================
V1       21/0      88
M2       20/0      118
V2       25/0      163
M3       30/0      147
V3       35/0      159
M4       40/0      79
V4       45/0      8
M5       50/0      5
V5       55/0      2
M6       60/0      1
=======  ========  ================

The change is routed on M2 to M4, so the metal revision needs the masks of
V1 to M4. V4, M5, V5 and M6 change only where the router laid again, near
the new pins, parts of four nets of E0 that gain a load, whose vias up to M5
and M6 it did not lay back; their masks are needed too, ten masks in all. M1
is unchanged. M7 to M9 and every layer below V1 are E0's.

8. Layout
=========

The spare groups of E1 with the eleven spares that the change uses
(``make e1-layout-picture``, from this layout):

.. image:: ../doc/layout_e1_spares.png

9. Not checked
==============

The own proof of E1's final netlist against its patched RTL
(``make e1-equivalence``) ended its first proof equivalent and its second,
against the plain reference with registers free, without an answer within
its 300 s budget; sign-off's rtl check proved the same pair. SRAM timing and
power rest on typical-only models, as for D0.
