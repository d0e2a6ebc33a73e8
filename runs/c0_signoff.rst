==============================
Whole sign-off of revision C0
==============================

1. Runs
=======

The C0 ECO ran on the B0 layout of the release build of commit b25d6a4
(``make c0`` with the ECO files of commit 0ed58fc: a gate list of 24 cells,
then two timing rounds that added 3 cells and resized 2 of the new ones;
run record C0 ECO rounds). The C0 views were written from it and committed
in 1cd3187. The layout was then judged twice by a whole ``signoff run
signoff/sneffels_odp_c0.toml --record``, with the same layout and views.

The first run, with the testbench of commit 6ef4e83, failed one check: the
gate simulation of the final netlist failed the ``review_cases`` run from
all four starts (13 checks), while the same run passed on the RTL and on the
reference netlist. Every other check passed, setup at +82.3 ps and hold at
+4.6 ps among them.

::

    FAIL  gatesim      22 of 24 items passed, 764 s
    SIGNOFF FAIL sneffels_odp_c0 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, levels, faults, record

The failing checks were the cases of the write of 0 among offers in flight,
and one ``STATUS`` read beside a demand join, for example:

::

    CHECK FAILED [review_cases] edge 14345: page offered at ORD W - 4 fetched after the write of 0 at edge 14213
    CHECK FAILED [review_cases] edge 23154: STATUS.prefetch_idle read 1 with a demand entering SEL at edge r - 1 performed at edge 21053, expected 0 after edge 21052: enable 0, prefetch count 1 to 1

A clean clone of commit f12eb7f with an empty build folder then ran
``make c0`` (the A0 layout, B0 and C0 in 1,555 s at eight threads): B0's
final DEF, the change list, C0's final DEF and netlist and the rounds record
came out equal to those of the judged layout.

2. Diagnosis and fix
====================

Both failures are a register access performed one ``core_clk`` edge after
the testbench's plan. A copy of the gate simulation with the synchronizer
and access registers printed showed ``csr_req`` rising at 14209.37 ns and the
first synchronizer flop taking it only at the edge at 14210.50 ns, one edge
late, so the write of 0 took effect at edge 14214 where the testbench
placed it at 14213, and the candidate at the allocation stage was allocated
at the write's own edge, which the specification allows. The netlist does
not differ: the final netlist was proved equal to the reference netlist and
to the patched RTL (the run's equiv and rtl checks, and
``make c0-rtl-equivalence``).

The testbench wrote ``csr_req`` from a task of its run class. In the
simulator, a write made there is not seen by the logic behind a port until
the next clock evaluation. The RTL's synchronizer reads the port directly in
its clocked process and sees the new value, and so does the reference
netlist, but in the routed netlist the port reaches the flop through the
scan multiplexer's logic, which was evaluated only after the flop had taken
its old value. A copy of the testbench whose class task writes a variable
that a module process copies to ``csr_req`` confirmed it: that process was
never woken by the class task's write either.

The fix (commit ef0cf97) sets the register-port inputs through variables
that a module process copies to the ports 1 ns after each ``csr_clk`` edge,
the time at which the class task wrote them before. The access edges are
unchanged on the RTL, every run of the patched testbench passes on it, and
the four rule mutants still fail their runs. The gate simulation copy then
passed ``review_cases``, ``registers``, ``csr_reset``, ``core_reset``,
``prefetch`` and ``workload`` on the final netlist.

3. Verdict
==========

The second run, with the testbench of commit ef0cf97, ended as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  size         2 of 2 items passed, 124 s
    PASS  structure    7 of 7 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  bench        16 of 16 items passed, 221 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 386 s
    PASS  crossings    8 of 8 items passed, 422 s
    PASS  mutants      2 of 2 items passed, 534 s
    PASS  equiv        6 of 6 items passed, 556 s
    PASS  frozen       9 of 9 items passed, 873 s
    PASS  rtl          6 of 6 items passed, 881 s
    PASS  gatesim      24 of 24 items passed, 894 s
    PASS  lvs          7 of 7 items passed, 1172 s
    PASS  grid         7 of 7 items passed, 1381 s
    PASS  placement    4 of 4 items passed, 1396 s
    PASS  power        4 of 4 items passed, 1900 s
    PASS  electrical   13 of 13 items passed, 2101 s
    PASS  parasitics   3 of 3 items passed, 2104 s
    PASS  slack        42 of 42 items passed, 2111 s
    PASS  corners      11 of 11 items passed, 2111 s
    PASS  macros       15 of 15 items passed, 2128 s
    PASS  drc          3 of 3 items passed, 2199 s
    PASS  ir           2 of 2 items passed, 2426 s
    PASS  exceptions   3 of 3 items passed, 4376 s
    PASS  constrained  19 of 19 items passed, 4377 s
    PASS  clocks       16 of 16 items passed, 4377 s
    PASS  sdc          23 of 23 items passed, 4378 s
    PASS  routing      6 of 6 items passed, 5171 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sneffels_odp_c0: 30 passed; not applicable: antenna, levels, faults, record

It took 86 minutes (5,171 s to its last check) at 12 jobs, and wrote the C0
rows of ``runs/signoff.csv``, committed in 1d14db1. The record check wrote
the figures rather than comparing them, since the run was made with
``--record``.

4. Figures
==========

The figures of this run against those of the whole B0 sign-off run (Whole
sign-off of revision B0), on the B0 layout before the ECO:

==============================  ==================  ==================
Figure                          B0 run              C0 run
==============================  ==================  ==================
Hold slack, FF (both modes)     +4.6 ps             +4.6 ps
Hold slack, SS                  +16.0 ps            +16.0 ps
Setup slack, func SS            +87.8 ps            +82.3 ps
Setup slack, func FF            +273.8 ps           +275.0 ps
Setup slack, shift SS           +467.3 ps           +466.7 ps
Clock skew, port skew           25.5 ps, 13.5 ps    25.5 ps, 13.5 ps
Cells added, removed, resized   0, 0, 9 (from A0)   27, 0, 0 (from B0)
Cells moved                     5 (from A0)         0 (from B0)
Nets rerouted                   18                  73
Placed cells                    89,948              89,975
Cell area                       13,670.9 um2        13,673.3 um2
Wire length                     726,953 um          727,902 um
Power, workload at TT           174.4 mW            174.4 mW
Static IR drop                  1.11 %              1.11 %
Lines and branches covered      98.9 %, 98.3 %      98.9 %, 98.3 %
Mutants, all and control        96.7 %, 95 %        96.7 %, 95 %
Lookups per ns, hit latency     1.0, 5 cycles       1.0, 5 cycles
ECO budget left                 2,689 of 2,699      2,671 of 2,699
==============================  ==================  ==================

Setup fell by 5.5 ps: the worst path now runs from the stream unit's queue
head through the tracker's candidate search into the gate that holds the
allocation stage empty, in front of ``prefetch_stage_valid`` (below). No
other figure moved beyond the new cells. The coverage and mutant figures are
those of the patched RTL and testbench. The frozen check kept the ports,
pins, pin order, outline, clock tree and the M8 and M9 layers with their
vias. The C0 checks of the same layout gave:

::

    PASS c0-moves 3 layouts, 0 cells off their B0 place at the end, largest 0.000 um (none in none), 21 macros in place, no move over 2 um from B0
    PASS c0-moves-bad fails as it must: FAIL c0-moves 2 layouts, 1 cells off their B0 place at the end, largest 2.500 um (_077922_ in round_2.def), 21 macros - moved over 2 um from B0
    PASS c0-budget 27 added, 0 removed and 0 resized of 89969 B0 instances, 0.03 % (27 of 2699), within 3 %
    PASS c0-budget-bad fails as it must: FAIL c0-budget 0 added, 1474 removed and 1395 resized of 89969 B0 instances, 3.19 % (2869 of 2699) - over 3 % of instances
    PASS scan 16 chains of 2 to 1144 flops, 2185 bits compared after 1208 shifts, build/c0/6_final.v
    PASS c0-scan - 16 chains of 17143 flops, each in the order and parity of build/b0/6_final.v
    PASS c0-scan-bad fails as it must: FAIL c0-scan - build/c0/checks/swapped.v: chain 7 forks or stops after 478 flops at net _017048_
    PASS xreset 0 of 4600 cycles with an unknown control output, three resets, RTL synth.v 6_final.v, seeds 1 2 3
    PASS hold-buffers hold buffers 2.43 % of 13673 um2 cell area (3942 cells, 332 um2), build/c0/6_final.def
    PASS vt SLVT 1.4 % of 89975 standard cells (1286), build/c0/6_final.def

The budget check counts the 89,969 instances of B0's DEF, fillers and taps
aside and the 21 macros included; the sign-off goal counts B0's 89,948
placed standard cells. Both leave the 27 changes far inside 3%.

5. Worst paths
==============

The tables below are written by ``scripts/path_excerpts.py`` from the run's
setup reports at SS and hold reports at FF, which list the worst paths of
each path group.

The 5 worst setup paths in func mode at SS:

==========  ========  =====================================  =============================================
Slack (ps)  Group     Startpoint                             Endpoint
==========  ========  =====================================  =============================================
+82.3       core_clk  ``u_stream.queue_head[0]$_SDFF_PP0_``  ``u_tracker.prefetch_stage_valid$_SDFF_PP0_``
+87.8       core_clk  ``u_pipeline.sel_op[20]$_DFF_P_``      ``u_gate_replay.u_cell``
+90.4       core_clk  ``u_replay.tail[7][1]$_SDFFE_PP0P_``   ``u_replay.gen_pair[1].u_high.u_macro``
+91.1       core_clk  ``u_replay.issue[1][1]$_SDFFE_PP0P_``  ``u_replay.gen_pair[2].u_low.u_macro``
+91.1       core_clk  ``u_replay.tail[7][1]$_SDFFE_PP0P_``   ``u_replay.gen_pair[3].u_high.u_macro``
==========  ========  =====================================  =============================================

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
+466.7      path delay  ``core_rst_n``                      ``u_port_reset.stage_1$_DFF_PN0_``
+466.7      path delay  ``core_rst_n``                      ``u_port_reset.stage_2$_DFF_PN0_``
+513.6      path delay  ``core_rst_n``                      ``u_core_reset.stage_1$_DFF_PN0_``
+513.6      path delay  ``core_rst_n``                      ``u_core_reset.stage_2$_DFF_PN0_``
+850.7      path delay  ``u_csr.acknowledge$_SDFFE_PP0P_``  ``u_csr.u_acknowledge_sync.stage_1$_SDFF_PP0_``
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
