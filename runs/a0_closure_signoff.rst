=======================================
Sign-off of the A0 closure layout
=======================================

1. Run
======

The A0 layout was built from the committed files of commit d397ff0 in an
empty build folder (``make gds`` at eight threads, about 18 minutes) and
judged by one whole ``signoff run signoff/sneffels_odp.toml --record`` from a
clean checkout of commit 46e6551, whose layout inputs equal those of
d397ff0. The run took 88 minutes. The project's own checks ran on the same
layout with ``make checks``.

Commit 667fccb later qualified one RTL assertion, which synthesis ignores:
its synthesized netlist is byte for byte the one of this layout, and
``make checks`` at that commit passes on this layout, as its four-state reset
check had failed on the unqualified assertion.

2. Verdict
==========

The run ended as follows.

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no <lock file>, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  bench        16 of 16 items passed, 158 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 325 s
    PASS  crossings    8 of 8 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 692 s
    PASS  lvs          7 of 7 items passed, 965 s
    PASS  drc          3 of 3 items passed, 1740 s
    PASS  power        4 of 4 items passed, 1891 s
    PASS  grid         7 of 7 items passed, 1908 s
    PASS  macros       15 of 15 items passed, 2030 s
    PASS  electrical   13 of 13 items passed, 2102 s
    PASS  parasitics   3 of 3 items passed, 2105 s
    PASS  corners      11 of 11 items passed, 2110 s
    PASS  slack        42 of 42 items passed, 2111 s
    PASS  ir           2 of 2 items passed, 2525 s
    PASS  exceptions   3 of 3 items passed, 4516 s
    PASS  constrained  19 of 19 items passed, 4518 s
    PASS  clocks       16 of 16 items passed, 4518 s
    PASS  sdc          23 of 23 items passed, 4520 s
    PASS  routing      6 of 6 items passed, 5063 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sneffels_odp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that checkout, because the checkout
lay outside the project's usual place (the lock file's path in its line is
shown here as ``<lock file>``). It passes in the project's own
checkout at commit 76dc134 and in the continuous integration run of the same
commit. The record check wrote ``runs/signoff.csv`` rather than comparing
it, since the run was made with ``--record``. No hand-off view was listed
under ``[[rebuilt]]`` at that commit.

3. Figures
==========

The main figures of the run are listed below with those of the second whole
sign-off (first_signoff.rst), on the layout of flow commit c9e054a.

==============================  ==================  ==================
Figure                          c9e054a             d397ff0
==============================  ==================  ==================
Setup slack, func SS            +116.2 ps           +87.8 ps
Setup slack, shift SS           not recorded        +467.1 ps
Hold slack, FF (both modes)     +12.9 ps            +9.6 ps
Hold slack, SS                  not recorded        +21.0 ps
Clock skew, port skew           24.7 ps, 11.1 ps    25.5 ps, 13.5 ps
Clock insertion, SS             402 ps              384 ps
Static IR drop                  11.2 % VDD          1.11 % (7.8 mV)
Power, workload at TT           176.6 mW            174.4 mW
Synthesized cells               76,500              76,089
Placed cells                    91,717              89,948
Cell area                       13,842 um2          13,671 um2
Wire length                     not recorded        726,957 um
Router violations, DRC          0, 0                0, 0
Coverage, lines and branches    99.2 %, 98.9 %      98.9 %, 98.3 %
Mutants, all and control        90 %, 85 %          90 %, 85 %
Gate simulations                22 of 24            24 of 24
Workload                        1.0 lookups/ns      1.0 lookups/ns
Hit latency                     5 cycles            5 cycles
==============================  ==================  ==================

The setup slack fell with the setup repair margin (10 to 2 ps), and the hold
slack with the hold repair margin (15 to 7 ps), as intended. The own checks
gave the following on this layout:

::

    PASS scan 16 chains of 2 to 1144 flops, 2185 bits compared after 1208 shifts
    PASS xreset 0 of 4600 cycles with an unknown control output, three resets, RTL synth.v 6_final.v, seeds 1 2 3
    PASS vt SLVT 1.4 % of 89948 standard cells (1286)
    PASS hold-buffers hold buffers 2.43 % of 13671 um2 cell area (3942 cells, 332 um2)
    PASS utilization utilization 47.85 %, core 336.96 x 168.48 um, 2.000:1
    PASS pin-order 605 north pins in the hub's order
    PASS sram-clock least SRAM clock lead 43.8 ps at FF (u_replay.gen_pair[1].u_low.u_macro), 21 SRAMs

4. Worst paths
==============

The tables below are written by ``scripts/path_excerpts.py`` from the run's
setup reports at SS and hold reports at FF, which list the worst paths of
each path group.

The 5 worst setup paths in func mode at SS:

==========  ========  =====================================  =======================================
Slack (ps)  Group     Startpoint                             Endpoint
==========  ========  =====================================  =======================================
+87.8       core_clk  ``u_pipeline.sel_op[20]$_DFF_P_``      ``u_gate_replay.u_cell``
+90.4       core_clk  ``u_replay.tail[7][1]$_SDFFE_PP0P_``   ``u_replay.gen_pair[1].u_high.u_macro``
+91.1       core_clk  ``u_replay.issue[1][1]$_SDFFE_PP0P_``  ``u_replay.gen_pair[2].u_low.u_macro``
+91.1       core_clk  ``u_replay.tail[7][1]$_SDFFE_PP0P_``   ``u_replay.gen_pair[3].u_high.u_macro``
+91.7       core_clk  ``u_replay.issue[1][1]$_SDFFE_PP0P_``  ``u_replay.gen_pair[3].u_high.u_macro``
==========  ========  =====================================  =======================================

The 5 worst hold paths in func mode at FF:

==========  ========  =====================================  =========================================
Slack (ps)  Group     Startpoint                             Endpoint
==========  ========  =====================================  =========================================
+9.6        core_clk  ``u_order.rd_group[45]$_DFF_P_``       ``u_order.rd_group[34]$_DFF_P_``
+9.9        core_clk  ``u_replay.fifo[1][115]$_DFFE_PP_``    ``u_replay.fifo[0][88]$_DFFE_PP_``
+9.9        core_clk  ``u_stream.page_one[9]$_DFF_P_``       ``u_stream.push_one$_SDFF_PP0_``
+10.3       core_clk  ``u_intake.request_data[76]$_DFF_P_``  ``u_tracker.port_page[29]$_DFF_P_``
+10.4       core_clk  ``u_order.rd_group[44]$_DFF_P_``       ``u_order.count_table[395][3]$_DFFE_PP_``
==========  ========  =====================================  =========================================

The 5 worst setup paths in shift mode at SS:

==========  ==========  ==================================  ===============================================
Slack (ps)  Group       Startpoint                          Endpoint
==========  ==========  ==================================  ===============================================
+467.1      path delay  ``core_rst_n``                      ``u_port_reset.stage_1$_DFF_PN0_``
+467.1      path delay  ``core_rst_n``                      ``u_port_reset.stage_2$_DFF_PN0_``
+514.0      path delay  ``core_rst_n``                      ``u_core_reset.stage_1$_DFF_PN0_``
+514.0      path delay  ``core_rst_n``                      ``u_core_reset.stage_2$_DFF_PN0_``
+855.8      path delay  ``u_csr.acknowledge$_SDFFE_PP0P_``  ``u_csr.u_acknowledge_sync.stage_1$_SDFF_PP0_``
==========  ==========  ==================================  ===============================================

The 5 worst hold paths in shift mode at FF:

==========  ========  =====================================  =========================================
Slack (ps)  Group     Startpoint                             Endpoint
==========  ========  =====================================  =========================================
+9.6        core_clk  ``u_order.rd_group[45]$_DFF_P_``       ``u_order.rd_group[34]$_DFF_P_``
+9.9        core_clk  ``u_replay.fifo[1][115]$_DFFE_PP_``    ``u_replay.fifo[0][88]$_DFFE_PP_``
+9.9        core_clk  ``u_stream.page_one[9]$_DFF_P_``       ``u_stream.push_one$_SDFF_PP0_``
+10.3       core_clk  ``u_intake.request_data[76]$_DFF_P_``  ``u_tracker.port_page[29]$_DFF_P_``
+10.4       core_clk  ``u_order.rd_group[44]$_DFF_P_``       ``u_order.count_table[395][3]$_DFFE_PP_``
==========  ========  =====================================  =========================================

The worst setup paths in functional mode end at the replay unit's clock gate
and at the replay register files, whose clocks arrive early by the SRAM
clock plan. The worst hold paths are register to register in the order,
replay and stream units; the input ports of the DMA request, which
correlate worst between the flow and sign-off (run record, Hold and setup
repair margins for A0), do not appear among them.

5. Not checked
==============

The DRC deck ran on 126 of the die's 630 windows. SRAM timing and power rest
on typical-only views and are estimates. Antenna rules do not exist in the
kit.
