=============================
Whole sign-off of revision D0
=============================

1. Run
======

The D0 layout is the second D0 layout run (run record D0 layout runs), built
by ``make d0`` at eight threads from the files of commit c4b1da9, with its
views committed in ddcb2e9. It was judged by a whole ``signoff run
signoff/sneffels_odp_d0.toml --record`` at 12 jobs from the checkout of
commit ddcb2e9, which took 71 minutes (4,237 s to its last check) and wrote
the D0 rows of ``runs/signoff.csv``. The record check wrote the figures
rather than comparing them, since the run was made with ``--record``.

2. Verdict
==========

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  bench        16 of 16 items passed, 186 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  crossings    8 of 8 items passed, 330 s
    PASS  design       14 of 14 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 487 s
    PASS  frozen       5 of 5 items passed, 699 s
    PASS  gatesim      24 of 24 items passed, 734 s
    PASS  rtl          6 of 6 items passed, 735 s
    PASS  placement    4 of 4 items passed, 737 s
    PASS  lvs          7 of 7 items passed, 1236 s
    PASS  electrical   13 of 13 items passed, 1334 s
    PASS  parasitics   3 of 3 items passed, 1338 s
    PASS  slack        42 of 42 items passed, 1360 s
    PASS  corners      11 of 11 items passed, 1361 s
    PASS  grid         7 of 7 items passed, 1365 s
    PASS  drc          3 of 3 items passed, 1802 s
    PASS  power        4 of 4 items passed, 1882 s
    PASS  macros       15 of 15 items passed, 1888 s
    PASS  ir           2 of 2 items passed, 2309 s
    PASS  exceptions   3 of 3 items passed, 3641 s
    PASS  clocks       16 of 16 items passed, 3642 s
    PASS  constrained  19 of 19 items passed, 3642 s
    PASS  sdc          23 of 23 items passed, 3644 s
    PASS  routing      6 of 6 items passed, 4237 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sneffels_odp_d0: 30 passed; not applicable: antenna, levels, faults, record

The checks of the first D0 layout run, made beside it (slack, electrical,
frozen, power and ir), had passed too, with setup +19.5 ps, hold +7.5 ps,
209.8 mW and a drop of 1.48%.

3. Figures
==========

The figures of this run against those of the whole C0 sign-off run (Whole
sign-off of revision C0), C0 at 1.0 ns and D0 at 0.832 ns:

================================  ====================  ====================
Figure                            C0 run                D0 run
================================  ====================  ====================
Period, ``core_clk``              1.0 ns                0.832 ns
Setup slack, func SS              +82.3 ps              +18.15 ps
Setup slack, func TT, FF          +222.3, +275.0 ps     +111.1, +147.7 ps
Setup slack, shift SS             +466.7 ps             +368.2 ps
Hold slack, FF (both modes)       +4.6 ps               +7.9 ps
Hold slack, SS                    +16.0 ps              +25.2 ps
Maximum transition                110 ps met            110 ps met
Clock skew, port skew             25.5 ps, 13.5 ps      30.6 ps, 14.8 ps
Clock latency at SS               384.7 ps              392.0 ps
SLVT share (own check)            1.4 %                 5.8 %
Hold buffers (own check)          2.43 % of cell area   3.47 % of cell area
Synthesized cells                 76,147                77,089
Placed cells                      89,975                97,322
Cell area                         13,673.3 um2          14,402.8 um2
Wire length                       727,902 um            723,160 um
Power, workload at TT             174.4 mW              209.8 mW
of which SRAMs                    136.9 mW              163.9 mW
Static IR drop                    1.11 %                1.48 % (10.35 mV)
Lookups per ns, hit latency       1.0, 5 cycles         1.2019, 5 cycles
Lines and branches covered        98.9 %, 98.3 %        98.9 %, 98.3 %
Mutants, all and control          96.7 %, 95 %          96.7 %, 95 %
================================  ====================  ====================

Power rises by a fifth with the clock, as planned: the SRAMs by 27 mW with
their specified figures scaled to 1.2 GHz and their Liberty power at the
higher access rate, the standard cells from 37.5 to 45.9 mW. The IR drop
and the power carry the SRAMs at their Liberty power plus the specified
figures, as for A0, so both are pessimistic estimates. The frozen check kept
A0's ports, pins, pin order, outline and M9 layer. The own checks of the
same layout (``make d0-checks``) gave:

::

    PASS d0-scan 16 chains of 17143 flops, 6 flops off the chains, against build/b0/6_final.v, the same scan ports and chained flops
    PASS scan 16 chains of 2 to 1145 flops, 2201 bits compared after 1209 shifts
    PASS xreset 0 of 4600 cycles with an unknown control output, three resets, RTL synth.v 6_final.v, seeds 1 2 3
    PASS pin-order 605 north pins in the hub's order
    PASS d0-pins 723 pins equal to build/flow/6_final.def in name, direction, layer, size and place
    PASS sram-clock least SRAM clock lead 42.9 ps at FF (u_replay.gen_pair[0].u_high.u_macro), 21 SRAMs, wires extracted
    PASS hold-buffers hold buffers 3.47 % of 14403 um2 cell area (6050 cells, 500 um2)
    PASS vt SLVT 5.8 % (planned about 20 %) of 97322 standard cells (5621)
    PASS utilization utilization 48.06 %, core 336.96 x 168.48 um, 2.000:1

Each bad input failed as it must. ``make d0-equivalence`` proved the final
netlist equal to C0's patched RTL with scan held off.

4. Port groups
==============

The port budgets outside the block are the specification's, unchanged from
A0. The worst setup path of each port group at SS is listed below, timed by
``flow/d0_endpoints.tcl`` on sign-off's SS extraction with D0's constraints
and counted by ``scripts/d0_endpoint_classes.py``. The register port's paths
have over 400 ps of slack and are not listed.

==========================  =============================================  ==========================================  ==========
Port group                  Startpoint                                     Endpoint                                    Slack (ps)
==========================  =============================================  ==========================================  ==========
DMA inputs                  ``dma_req_data[4]``                            ``u_intake.request_data[4]``                +129.4
DMA outputs                 ``u_port_reset.stage_2``                       ``dma_req_ready``                           +123.5
ATS and PRI inputs          ``ats_inv_valid``                              ``u_invalidate.ready``                      +36.0
ATS and PRI outputs         ``u_tracker.ats_req_tag[2]``                   ``ats_req_tag[2]``                          +26.9
Resets                      ``core_rst_n``                                 ``u_port_reset.stage_2`` (recovery)         +18.3
Scan ports                  ``u_tracker.ats_req_pasid[19]``                ``scan_out[6]``                             +84.3
==========================  =============================================  ==========================================  ==========

The reset input is the worst path of the block: ``core_rst_n`` is bounded by
one core period from its 350 ps budget outside, counted from the tree's mean
arrival, into the recovery check of the four reset synchronizer flops. The
ATS and PRI ports are next, as planned.

5. Worst paths
==============

The tables below are written by ``scripts/path_excerpts.py`` from the run's
setup reports at SS and hold reports at FF, which list the worst paths of
each path group.

The 5 worst setup paths in func mode at SS:

==========  ==========  ========================================  =======================================
Slack (ps)  Group       Startpoint                                Endpoint
==========  ==========  ========================================  =======================================
+18.2       path delay  ``core_rst_n``                            ``u_port_reset.stage_2$_DFF_PN0_``
+18.3       path delay  ``core_rst_n``                            ``u_core_reset.stage_2$_DFF_PN0_``
+26.8       path delay  ``core_rst_n``                            ``u_core_reset.stage_1$_DFF_PN0_``
+26.8       path delay  ``core_rst_n``                            ``u_port_reset.stage_1$_DFF_PN0_``
+33.2       core_clk    ``u_tracker.walk_state[0]$_SDFFE_PP0P_``  ``u_tracker.record_pick[1]$_SDFF_PP0_``
==========  ==========  ========================================  =======================================

The 5 worst hold paths in func mode at FF:

==========  ========  ============================================  ============================================
Slack (ps)  Group     Startpoint                                    Endpoint
==========  ========  ============================================  ============================================
+7.9        core_clk  ``u_stream.page_one[21]$_DFF_P_``             ``u_stream.ord_page[47]$_DFF_P_``
+8.2        core_clk  ``u_cache.rd_plru[4]$_DFF_P_``                ``u_cache.rd_plru[0]$_DFF_P_``
+8.3        core_clk  ``u_cache.gen_way[6].u_way.perm[1]$_DFF_P_``  ``u_cache.gen_way[6].u_way.ppn[10]$_DFF_P_``
+8.3        core_clk  ``u_order.count_table[75][2]$_DFFE_PP_``      ``u_order.count_table[123][6]$_DFFE_PP_``
+8.3        core_clk  ``u_tracker.entry_outcome[2][1]$_DFFE_PP_``   ``u_tracker.entry_perm[10][0]$_DFFE_PP_``
==========  ========  ============================================  ============================================

The 5 worst setup paths in shift mode at SS:

==========  ==========  ================================  ==================================
Slack (ps)  Group       Startpoint                        Endpoint
==========  ==========  ================================  ==================================
+368.2      path delay  ``core_rst_n``                    ``u_port_reset.stage_2$_DFF_PN0_``
+368.3      path delay  ``core_rst_n``                    ``u_core_reset.stage_2$_DFF_PN0_``
+376.8      path delay  ``core_rst_n``                    ``u_core_reset.stage_1$_DFF_PN0_``
+376.8      path delay  ``core_rst_n``                    ``u_port_reset.stage_1$_DFF_PN0_``
+687.1      path delay  ``u_csr.read_data[3]$_DFFE_PP_``  ``csr_rdata[3]``
==========  ==========  ================================  ==================================

The 5 worst hold paths in shift mode at FF:

==========  ========  ============================================  ============================================
Slack (ps)  Group     Startpoint                                    Endpoint
==========  ========  ============================================  ============================================
+7.9        core_clk  ``u_stream.page_one[21]$_DFF_P_``             ``u_stream.ord_page[47]$_DFF_P_``
+8.2        core_clk  ``u_cache.rd_plru[4]$_DFF_P_``                ``u_cache.rd_plru[0]$_DFF_P_``
+8.3        core_clk  ``u_cache.gen_way[6].u_way.perm[1]$_DFF_P_``  ``u_cache.gen_way[6].u_way.ppn[10]$_DFF_P_``
+8.3        core_clk  ``u_order.count_table[75][2]$_DFFE_PP_``      ``u_order.count_table[123][6]$_DFFE_PP_``
+8.3        core_clk  ``u_tracker.entry_outcome[2][1]$_DFFE_PP_``   ``u_tracker.entry_perm[10][0]$_DFFE_PP_``
==========  ========  ============================================  ============================================


6. Not checked
==============

SRAM timing and power rest on typical-only models and are estimates. The
antenna check does not apply, since the kit has no antenna rules. The DRC
deck ran on the windows that the sign-off command draws, not on the whole
die. The port group table is the flow's timer on sign-off's extraction, not
the sign-off command's report.
