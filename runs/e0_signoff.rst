=============================
Whole sign-off of revision E0
=============================

1. Run
======

The E0 layout is E0 run 1 (run record E0 layout runs), built by ``make e0``
at eight threads, with its views committed in 98eadef. It was judged by a
whole ``signoff run signoff/sneffels_odp_e0.toml --record`` at eight jobs
from the checkout of commit 98eadef, which took 41 minutes (2,488 s to its
last check) and wrote the E0 rows of ``runs/signoff.csv``.

2. Verdict
==========

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 115 s
    PASS  crossings    8 of 8 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  design       14 of 14 items passed, 320 s
    PASS  frozen       5 of 5 items passed, 380 s
    PASS  rtl          6 of 6 items passed, 413 s
    PASS  gatesim      24 of 24 items passed, 466 s
    PASS  grid         7 of 7 items passed, 586 s
    PASS  placement    4 of 4 items passed, 663 s
    PASS  lvs          7 of 7 items passed, 672 s
    PASS  electrical   13 of 13 items passed, 985 s
    PASS  parasitics   3 of 3 items passed, 988 s
    PASS  slack        42 of 42 items passed, 995 s
    PASS  corners      11 of 11 items passed, 995 s
    PASS  power        4 of 4 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1310 s
    PASS  macros       15 of 15 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1427 s
    PASS  ir           2 of 2 items passed, 1462 s
    PASS  exceptions   3 of 3 items passed, 2169 s
    PASS  constrained  19 of 19 items passed, 2169 s
    PASS  clocks       16 of 16 items passed, 2169 s
    PASS  sdc          23 of 23 items passed, 2170 s
    PASS  routing      6 of 6 items passed, 2488 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sneffels_odp_e0: 30 passed; not applicable: antenna, levels, faults, record

3. Figures
==========

The figures of this run against those of the whole D0 sign-off run (Whole
sign-off of revision D0):

================================  ====================  ====================
Figure                            D0 run                E0 run
================================  ====================  ====================
Period, ``core_clk``              0.832 ns              0.832 ns
Setup slack, func SS              +18.15 ps             +12.97 ps
Setup slack, func TT, FF          +111.1, +147.7 ps     +110.6, +142.5 ps
Setup slack, shift SS             +368.2 ps             +372.9 ps
Hold slack, FF (both modes)       +7.9 ps               +7.7 ps
Hold slack, SS                    +25.2 ps              +24.8 ps
Maximum transition                110 ps met            110 ps met
Clock skew, port skew             30.6 ps, 14.8 ps      35.7 ps, 16.6 ps
Clock latency at SS               392.0 ps              388.5 ps
Synthesized cells                 77,089                77,089
Placed cells                      97,322                99,594 (2,261 spares)
Cell area                         14,402.8 um2          14,637.5 um2 (236.6 spares)
Wire length                       723,160 um            720,632 um
Power, workload at TT             209.8 mW              212.2 mW
of which SRAMs                    163.9 mW              163.9 mW
Static IR drop                    1.48 % (10.35 mV)     1.48 % (10.32 mV)
Lookups per ns, hit latency       1.2019, 5 cycles      1.2019, 5 cycles
Lines and branches covered        98.9 %, 98.3 %        98.9 %, 98.3 %
Mutants, all and control          96.7 %, 95 %          96.7 %, 95 %
================================  ====================  ====================

E0's worst setup path is a register path, +12.97 ps, where D0's was the
``core_rst_n`` recovery (+18.15 ps; +22.9 ps in E0). The spares add 2.3 mW,
mostly their leakage at TT and the tie cells. The frozen check kept A0's
ports, pins, pin order, outline and M9 layer.

4. Where E1's hold enters
=========================

E1 (specification, E1 revision) carries ``CONTROL.replay_hold`` to a
register beside the replay issue and gates the FIFO room term of the read
start with it, off the issue pick. That term is the net at pin C of the
read start gate, the cell that drives pin B of the gate that drives
``u_replay.read_valid``'s D. ``eco/e1_entry.tcl`` finds it that way in E0's
final database and times it on sign-off's SS extraction
(``build/signoff-e0/parasitics/SS.spef``) with D0's functional constraints:

::

    entry net _027932_ (FIFO room term of the read start): setup slack at SS 254.4 ps, from u_replay.fifo_used[0]$_SDFF_PP0_/QN to u_replay.gen_pair[2].u_high.u_macro/ren_in

The worst path through it ends at a replay register file's read enable. Its
254.4 ps leave room for a spare gate and its wires, against the 40 ps that
the plan asks for, so E0 is kept as it is.

5. Worst paths
==============

The tables below are written by ``scripts/path_excerpts.py`` from the run's
setup reports at SS and hold reports at FF, which list the worst paths of
each path group.

The 5 worst setup paths in func mode at SS:

==========  ==========  ====================================  =========================================
Slack (ps)  Group       Startpoint                            Endpoint
==========  ==========  ====================================  =========================================
+13.0       core_clk    ``u_order.ord_pri_entry[1]$_DFF_P_``  ``u_replay.pri_refs[3][8]$_SDFFE_PP0P_``
+21.8       core_clk    ``u_order.ord_pri_entry[1]$_DFF_P_``  ``u_replay.pri_refs[3][9]$_SDFFE_PP0P_``
+22.9       path delay  ``core_rst_n``                        ``u_core_reset.stage_2$_DFF_PN0_``
+22.9       path delay  ``core_rst_n``                        ``u_port_reset.stage_2$_DFF_PN0_``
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
+372.9      path delay  ``core_rst_n``                    ``u_core_reset.stage_2$_DFF_PN0_``
+372.9      path delay  ``core_rst_n``                    ``u_port_reset.stage_2$_DFF_PN0_``
+381.5      path delay  ``core_rst_n``                    ``u_port_reset.stage_1$_DFF_PN0_``
+381.6      path delay  ``core_rst_n``                    ``u_core_reset.stage_1$_DFF_PN0_``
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


6. Own checks
=============

``make e0-checks`` on the same layout gave the lines below. Each check's bad
input failed as it must (15 bad inputs, among them a spare input on a logic
net and a spare output given a load, each in the DEF and in the netlist, and
a group moved 30 um off its grid point). The spare cells are left out of the
scan, Vt and hold-buffer counts, and the scan members are held to D0's
netlist, whose chained flops E0 keeps.

::

    PASS e0-spares 133 groups (122 on the 17 x 9 grid, 11 fill) of 17 cells, 2261 cells, 236.6 um2, 1.62 % of 14637 um2 standard-cell area; largest grid offset 2.60 um (spare_c10_l03), farthest cell 14.81 um from a group (rebuffer19361), every input tied, every output open, build/e0/6_final.def, build/e0/6_final.v
    PASS d0-scan 16 chains of 17143 flops, 6 flops off the chains, 133 spare flops left out (0 chained), against build/d0/6_final.v, the same scan ports and chained flops, build/e0/6_final.v
    PASS scan 16 chains of 2 to 1145 flops, 2201 bits compared after 1209 shifts, build/e0/6_final.v
    PASS xreset 0 of 4600 cycles with an unknown control output, three resets, RTL synth.v 6_final.v, seeds 1 2 3
    PASS pin-order 605 north pins in the hub's order, build/e0/6_final.def
    PASS d0-pins 723 pins equal to build/flow/6_final.def in name, direction, layer, size and place, build/e0/6_final.def
    PASS sram-clock least SRAM clock lead 45.6 ps at FF (u_cache.gen_way[0].u_way.u_sram.u_macro), 21 SRAMs, wires extracted, build/e0/6_final.def
    PASS hold-buffers hold buffers 3.56 % of 14401 um2 cell area (6129 cells, 512 um2), 2261 spare cells left out, build/e0/6_final.def
    PASS vt SLVT 6.5 % (planned about 20 %) of 97333 standard cells (6354), 2261 spare cells left out, build/e0/6_final.def
    PASS utilization utilization 48.06 % without spares, 48.48 % with the 2261 spare cells of build/e0/6_final.def (236.6 um2), core 336.96 x 168.48 um, 2.000:1, build/e0/2_floorplan.def

The utilization at the frozen outline is 48.06% without the spares and
48.48% with them; the SLVT share (6.5%) and the hold-buffer area (3.56%) are
counted without them.

7. Layout
=========

The spare groups over E0's placement, with the macro outlines
(``make e0-layout-picture``, from this layout):

.. image:: ../doc/layout_e0_spares.png

8. Not checked
==============

SRAM timing and power rest on typical-only models and are estimates, as for
D0. The spares are not tested by the bench, since nothing reads their
outputs; the own spare check of the E0 checks judges their ties and places.
