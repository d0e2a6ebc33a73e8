==============================
Whole sign-off of revision B0
==============================

1. Run
======

A clean clone of commit d9433ec with an empty build folder built the A0
layout (``make signoff``, which rebuilds it at eight threads; every stage's
DEF equalled that of the d397ff0 build, and the A0 views equalled the
committed ones byte for byte), ran the B0 ECO on it (``make b0``: two rounds,
10 resizes of 9 cells, worst data-pin transition 135.1 to 106.9 ps, timed on
OpenROAD's extraction of each round) and wrote the B0 views, which equalled
the committed ones. In that build, ``signoff run --release --record`` was
refused by the sign-off command for both revisions ("CI and releases compare
figures with the record; write it in a run of your own"). The B0 layout was
then judged by one whole ``signoff run signoff/sneffels_odp_b0.toml --record
-j 7``, which took 76 minutes (4,548 s to its last check) and wrote the B0
rows of ``runs/signoff.csv``, committed in b25d6a4. For its first 12 minutes
an A0 release run shared the machine, and was stopped to keep memory free.

2. Verdict
==========

The run ended as follows.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  bench        16 of 16 items passed, 193 s
    PASS  design       14 of 14 items passed, 196 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 399 s
    PASS  equiv        6 of 6 items passed, 512 s
    PASS  frozen       10 of 10 items passed, 842 s
    PASS  grid         7 of 7 items passed, 880 s
    PASS  rtl          6 of 6 items passed, 889 s
    PASS  gatesim      24 of 24 items passed, 1195 s
    PASS  lvs          7 of 7 items passed, 1480 s
    PASS  placement    4 of 4 items passed, 1557 s
    PASS  macros       15 of 15 items passed, 1633 s
    PASS  power        4 of 4 items passed, 1715 s
    PASS  parasitics   3 of 3 items passed, 1952 s
    PASS  electrical   13 of 13 items passed, 1952 s
    PASS  slack        42 of 42 items passed, 1957 s
    PASS  corners      11 of 11 items passed, 1957 s
    PASS  ir           2 of 2 items passed, 2285 s
    PASS  mutants      2 of 2 items passed, 2472 s
    PASS  drc          3 of 3 items passed, 2956 s
    PASS  exceptions   3 of 3 items passed, 4283 s
    PASS  constrained  19 of 19 items passed, 4284 s
    PASS  clocks       16 of 16 items passed, 4284 s
    PASS  sdc          23 of 23 items passed, 4285 s
    PASS  routing      6 of 6 items passed, 4548 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sneffels_odp_b0: 30 passed; not applicable: antenna, levels, faults, record

The lock check passed; the B0 configuration includes no locked limits file,
so its limits are its own (the A0 figures with B0's hold uncertainty and
transition limit). The record check wrote the figures rather than comparing
them, since the run was made with ``--record``. The release runs of 1.0
compare with them.

3. Figures
==========

The figures of this run against those of the A0 closure run (Sign-off of the
A0 closure layout), on the same A0 layout before the ECO:

==============================  ==================  ==================
Figure                          A0 closure run      B0 run
==============================  ==================  ==================
Hold uncertainty                5 ps                10 ps
Hold slack, FF (both modes)     +9.6 ps             +4.6 ps
Hold slack, SS                  +21.0 ps            +16.0 ps
Setup slack, func SS            +87.8 ps            +87.8 ps
Setup slack, func FF            +275.1 ps           +273.8 ps
Setup slack, shift SS           +467.1 ps           +467.3 ps
Transition limit, data nets     160 ps              110 ps, met
Clock skew, port skew           25.5 ps, 13.5 ps    25.5 ps, 13.5 ps
Cells resized, added, moved     n/a                 9, 0, 5
Nets rerouted                   n/a                 18
Cell area                       13,670.6 um2        13,670.9 um2
Wire length                     726,957 um          726,953 um
Wire capacitance (each corner)  111.76 pF           111.75 pF
Power, workload at TT           174.4 mW            174.4 mW
Mutants, all and control        90 %, 85 %          96.7 %, 95 %
ECO budget left                 n/a                 2,689 cells of 2,699
==============================  ==================  ==================

The hold slack fell by the 5 ps of added uncertainty and no more: the ECO
touched no hold path. The mutant scores rose with the bench of commit
f2acfff, which the A0 closure run predates. The B0 checks of the same build
gave:

::

    PASS b0-moves 5 cells moved, largest 1.081 um (_130385_), 21 macros in place, no move over 2 um
    PASS b0-budget 0 added and 9 resized of 89969 instances, 0.01 % (9 of 2699), within 3 %
    PASS hold-buffers hold buffers 2.43 % of 13671 um2 cell area (3942 cells, 332 um2), build/b0/6_final.def
    PASS vt SLVT 1.4 % of 89948 standard cells (1286), build/b0/6_final.def

and the B0 netlist was proved equivalent to the A0 netlist, register by
register, while the proof of a copy with one inverter made a buffer ended
NOT-EQUIVALENT, as it must.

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
+4.6        core_clk  ``u_order.rd_group[45]$_DFF_P_``       ``u_order.rd_group[34]$_DFF_P_``
+4.9        core_clk  ``u_replay.fifo[1][115]$_DFFE_PP_``    ``u_replay.fifo[0][88]$_DFFE_PP_``
+4.9        core_clk  ``u_stream.page_one[9]$_DFF_P_``       ``u_stream.push_one$_SDFF_PP0_``
+5.3        core_clk  ``u_intake.request_data[76]$_DFF_P_``  ``u_tracker.port_page[29]$_DFF_P_``
+5.4        core_clk  ``u_order.rd_group[44]$_DFF_P_``       ``u_order.count_table[395][3]$_DFFE_PP_``
==========  ========  =====================================  =========================================

The 5 worst setup paths in shift mode at SS:

==========  ==========  ==================================  ===============================================
Slack (ps)  Group       Startpoint                          Endpoint
==========  ==========  ==================================  ===============================================
+467.3      path delay  ``core_rst_n``                      ``u_port_reset.stage_1$_DFF_PN0_``
+467.3      path delay  ``core_rst_n``                      ``u_port_reset.stage_2$_DFF_PN0_``
+514.2      path delay  ``core_rst_n``                      ``u_core_reset.stage_1$_DFF_PN0_``
+514.2      path delay  ``core_rst_n``                      ``u_core_reset.stage_2$_DFF_PN0_``
+855.8      path delay  ``u_csr.acknowledge$_SDFFE_PP0P_``  ``u_csr.u_acknowledge_sync.stage_1$_SDFF_PP0_``
==========  ==========  ==================================  ===============================================

The 5 worst hold paths in shift mode at FF:

==========  ========  =====================================  =========================================
Slack (ps)  Group     Startpoint                             Endpoint
==========  ========  =====================================  =========================================
+4.6        core_clk  ``u_order.rd_group[45]$_DFF_P_``       ``u_order.rd_group[34]$_DFF_P_``
+4.9        core_clk  ``u_replay.fifo[1][115]$_DFFE_PP_``    ``u_replay.fifo[0][88]$_DFFE_PP_``
+4.9        core_clk  ``u_stream.page_one[9]$_DFF_P_``       ``u_stream.push_one$_SDFF_PP0_``
+5.3        core_clk  ``u_intake.request_data[76]$_DFF_P_``  ``u_tracker.port_page[29]$_DFF_P_``
+5.4        core_clk  ``u_order.rd_group[44]$_DFF_P_``       ``u_order.count_table[395][3]$_DFFE_PP_``
==========  ========  =====================================  =========================================

The worst hold paths are those of the A0 closure run, each 5 ps lower by the
added uncertainty.

5. Not checked
==============

The DRC deck ran on 126 of the die's 630 windows. SRAM timing and power rest
on typical-only views and are estimates. Antenna rules do not exist in the
kit.
