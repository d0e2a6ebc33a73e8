=============================
Whole sign-off of revision F0
=============================

1. Run
======

The F0 layout is F0 run 3 (run record F0 layout runs), built by ``make f0``
at eight threads, with its views committed in d50891c. It was judged by
``make signoff-f0 SIGNOFF_FLAGS=--record``, a whole
``signoff run signoff/sneffels_odp_f0.toml --record`` from the checkout of
commit f4d147b, which took 80 minutes (4,809 s to its last check) and wrote
the F0 rows of ``runs/signoff.csv``. The same target then ran
``make f0-checks`` (every check and its bad input passed) and
``make f0-equivalence`` (both proofs of the final netlist against the
mended RTL ended EQUIVALENT).

An earlier whole run from commit 425d24f stopped at the design group: the
bench passed a depth to the top, which sign-off refuses and the netlists
cannot take (mended in 0428adb). A second, from commit 0428adb, was stopped
after its timing group had passed, because its mutant check listed the
register-port reset synchronizer's first stage stuck at 1 as a survivor; the
bench of f4d147b catches it (``make f0-mutant``).

2. Verdict
==========

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  bench        16 of 16 items passed, 156 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  crossings    8 of 8 items passed, 371 s
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  design       14 of 14 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 512 s
    PASS  frozen       5 of 5 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  placement    4 of 4 items passed, 712 s
    PASS  grid         7 of 7 items passed, 794 s
    PASS  lvs          7 of 7 items passed, 1705 s
    PASS  electrical   13 of 13 items passed, 1804 s
    PASS  parasitics   3 of 3 items passed, 1807 s
    PASS  slack        42 of 42 items passed, 1819 s
    PASS  corners      11 of 11 items passed, 1821 s
    PASS  macros       15 of 15 items passed, 1830 s
    PASS  drc          3 of 3 items passed, 1867 s
    PASS  power        4 of 4 items passed, 1977 s
    PASS  ir           2 of 2 items passed, 2462 s
    PASS  exceptions   3 of 3 items passed, 4188 s
    PASS  constrained  19 of 19 items passed, 4189 s
    PASS  clocks       16 of 16 items passed, 4189 s
    PASS  sdc          23 of 23 items passed, 4190 s
    PASS  routing      6 of 6 items passed, 4809 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sneffels_odp_f0: 30 passed; not applicable: antenna, levels, faults, record

3. Figures
==========

The figures of this run against those of the whole E0 and D0 sign-off runs:

================================  ==============  ==============  ==============
Figure                            D0 run          E0 run          F0 run
================================  ==============  ==============  ==============
Setup slack, func SS              +18.15 ps       +12.97 ps       +28.77 ps
Hold slack, FF (both modes)       +7.9 ps         +7.7 ps         +7.5 ps
Clock skew, port skew             30.6, 14.8 ps   35.7, 16.6 ps   23.5, 12.5 ps
Clock latency at SS               392.0 ps        388.5 ps        376.6 ps
Synthesized cells                 77,089          77,089          78,172
Placed cells                      97,322          99,594          100,817
Cell area                         14,402.8 um2    14,637.5 um2    14,763 um2
Wire length                       723,160 um      720,632 um      743,585 um
Power, workload at TT             209.8 mW        212.2 mW        211.3 mW
Static IR drop                    1.48 %          1.48 %          1.33 % (9.34 mV)
Lookups per ns, hit latency       1.2019, 5       1.2019, 5       1.2019, 5
Lines and branches covered        98.9, 98.3 %    98.9, 98.3 %    99.0, 98.4 %
Mutants, all and control          96.7, 95 %      96.7, 95 %      96.7, 95 %
================================  ==============  ==============  ==============

The workload's throughput and hit latency equal D0's: 1.2019 lookups per ns
(one a cycle at 0.832 ns) and 5 cycles for every hit. F0's worst setup path
is a clock-gate enable, and the ``core_rst_n`` recovery reads +70.6 ps.
The two mutants that survive are the two argued equivalent since A0 (README,
open items). The frozen check kept A0's ports, pins, pin order, outline and
M9 layer.

4. Worst paths
==============

The tables below are written by ``scripts/path_excerpts.py`` from the run's
setup reports at SS and hold reports at FF.

The 5 worst setup paths in func mode at SS:

==========  ========  ========================================  =======================================
Slack (ps)  Group     Startpoint                                Endpoint
==========  ========  ========================================  =======================================
+28.8       core_clk  ``u_intake.request_data[29]$_DFF_P_``     ``u_gate_cache.u_cell``
+30.5       core_clk  ``u_tracker.walk_state[0]$_SDFFE_PP0P_``  ``u_tracker.record_pick[0]$_SDFF_PP0_``
+31.8       core_clk  ``u_invalidate.state[0]$_SDFFE_PP0P_``    ``u_cache.rd_plru[0]$_DFF_P_``
+34.7       core_clk  ``u_replay.issue[1][3]$_SDFFE_PP0P_``     ``u_replay.gen_pair[3].u_high.u_macro``
+35.5       core_clk  ``u_pipeline.sel_op[15]$_DFF_P_``         ``u_gate_replay.u_cell``
==========  ========  ========================================  =======================================

The 5 worst hold paths in func mode at FF:

==========  ========  ============================================  ============================================
Slack (ps)  Group     Startpoint                                    Endpoint
==========  ========  ============================================  ============================================
+7.5        core_clk  ``u_tracker.ats_req_page[12]$_SDFFE_PP0P_``   ``u_tracker.ats_req_page[9]$_SDFFE_PP0P_``
+8.0        core_clk  ``u_cache.forward_hit_ppn[9]$_DFF_P_``        ``u_cache.forward_ppn[0][8]$_DFFE_PP_``
+8.1        core_clk  ``u_cache.gen_way[5].u_way.ppn[17]$_DFF_P_``  ``u_cache.gen_way[5].u_way.ppn[27]$_DFF_P_``
+8.1        core_clk  ``u_pipeline.cmp_op[81]$_DFF_P_``             ``u_pipeline.cmp_op[91]$_DFF_P_``
+8.1        core_clk  ``u_pipeline.rd_op[93]$_DFF_P_``              ``u_pipeline.rd_op[91]$_DFF_P_``
==========  ========  ============================================  ============================================

The 5 worst setup paths in shift mode at SS:

==========  ==========  ====================================  ===================================
Slack (ps)  Group       Startpoint                            Endpoint
==========  ==========  ====================================  ===================================
+420.6      path delay  ``core_rst_n``                        ``u_port_reset.stage_2$_DFF_PN0_``
+426.4      path delay  ``core_rst_n``                        ``u_core_reset.stage_1$_DFF_PN0_``
+426.4      path delay  ``core_rst_n``                        ``u_core_reset.stage_2$_DFF_PN0_``
+426.4      path delay  ``core_rst_n``                        ``u_port_reset.stage_1$_DFF_PN0_``
+675.4      path delay  ``u_csr.request_wdata[1]$_DFFE_PP_``  ``u_csr.access_wdata[1]$_DFFE_PP_``
==========  ==========  ====================================  ===================================

The 5 worst hold paths in shift mode at FF:

==========  ========  ============================================  ============================================
Slack (ps)  Group     Startpoint                                    Endpoint
==========  ========  ============================================  ============================================
+7.5        core_clk  ``u_tracker.ats_req_page[12]$_SDFFE_PP0P_``   ``u_tracker.ats_req_page[9]$_SDFFE_PP0P_``
+8.0        core_clk  ``u_cache.forward_hit_ppn[9]$_DFF_P_``        ``u_cache.forward_ppn[0][8]$_DFFE_PP_``
+8.1        core_clk  ``u_cache.gen_way[5].u_way.ppn[17]$_DFF_P_``  ``u_cache.gen_way[5].u_way.ppn[27]$_DFF_P_``
+8.1        core_clk  ``u_pipeline.cmp_op[81]$_DFF_P_``             ``u_pipeline.cmp_op[91]$_DFF_P_``
+8.1        core_clk  ``u_pipeline.rd_op[93]$_DFF_P_``              ``u_pipeline.rd_op[91]$_DFF_P_``
==========  ========  ============================================  ============================================

