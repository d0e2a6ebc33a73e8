================
F0 layout runs
================

1. Plan
=======

F0 is E1's function with the five mends of the specification's F0 revision,
laid out anew rather than changed in metal, because the round-robin picks add
72 flops and their encoders in the tracker and replay units and the register
port gains 17 ``csr_clk`` flops, which no set of spare groups holds. The flow
is E0's: D0's settings, the spare plan of ``flow/e0_spares.tcl`` and A0's
outline, pins and M9 straps, on the sources of ``make f0-sources`` (rtl/ with
the C0, E1 and F0 patches) and the constraints of ``constraints/f0``. The
synthesized netlist has 78,172 cells and 17,241 flops at a depth of 24 (E0:
77,089 cells). Every run used eight threads.

2. Runs
=======

Three runs were made, each routed to the end. The figures are the flow's, at
SS for setup and FF for hold; the clock arrival is the mean of the
``core_clk`` flops at SS, after the tree and after routing.

==================================  =============  =============  =============
Figure                              Run 1          Run 2          Run 3
==================================  =============  =============  =============
Reset synchronizers                 placed freely  at the pin     at the pin
Tree trial kept                     3 of 3         2 of 2         4 of 4
Clock arrival, tree / routed (ps)   467.4 / 420.8  492.0 / 442.7  423.2 / 372.0
Setup at global route               -3.3 ps        +4.5 ps        +5.8 ps
Setup after routing                 -2.5 ps        -3.5 ps        +9.3 ps
Hold after routing (FF)             +8.0 ps        +7.5 ps        +7.5 ps
``core_rst_n`` recovery, routed     -2.5 ps        -3.5 ps        +77.5 ps
Least SRAM lead at FF, routed       48.8 ps        50.3 ps        48.4 ps
Routing markers, antennas           0, 0           0, 0           0, 0
==================================  =============  =============  =============

Run 1 met every register path (+7.6 ps at global route, on the ATS request
port's pick into ``u_tracker.probe_page``), but the recovery of the
``core_rst_n`` synchronizers missed, and sign-off's timing group read it at
-13.5 ps (``signoff run ... --only timing``, the only item of 42 that
failed):

::

    fail recovery/func/SS: -0.013512 ns (at least 0), core_rst_n to
    u_port_reset.stage_2$_DFF_PN0_/RESETN; 4 of 6 endpoints miss

The constraint bounds that path by one period from the clock's source, while
the port's 350 ps budget counts from the register nearest the mean clock
arrival. The path from the pin therefore has 832 - 350 - 14 ps of recovery
less that arrival: 13 ps at the 455 ps of run 1's reference register at
sign-off, against 55 ps of buffers and wire. E0's sign-off read the same
path at +22.9 ps, with a clock latency of 388.5 ps. Each
trial builds the whole tree anew from the SRAM leads asked, and on run 1's
placement four trials gave flop arrivals of 424, 433, 467 and 444 ps at the
tree (the fourth built apart from the run, by the same script). The flow
kept the first whose leads met the 90 ps aim, the third, which was the
latest.

Run 2 fixed the four synchronizer flops beside the pin ahead of global
placement (``flow/reset_place.tcl``, ``reset_sync_cells`` in
``flow/f0_settings.tcl``), which took the path to 17 ps, but its kept tree
was later still (492 ps) and the recovery missed by 3.5 ps in the flow.
Run 3 kept run 2's placement and added ``sram_trial_arrival``, from the
clock tree on: every trial is built, and of those whose
least SRAM lead at FF reaches the 40 ps that the SRAM inputs' hold needs,
the one with the earliest mean flop arrival is kept. The trials gave:

=====  ===================  ====================  ==========================
Trial  Least lead, SS (ps)  Least lead, FF (ps)   Mean flop arrival, SS (ps)
=====  ===================  ====================  ==========================
1      63.5                 27.1                  450.5
2      88.3                 50.7                  492.0
3      90.0                 48.4                  485.2
4      81.4                 46.7                  423.2
=====  ===================  ====================  ==========================

Trial 4 was kept. The tree is 51 ps earlier after routing than run 1's and
12 ps earlier than E0's, so every input port gains that much of its budget,
and the recovery has 77.5 ps to spare. Run 3's worst path is the port
reset's hold-low of ``ats_req_valid`` (+9.3 ps), which starts at the
synchronizer by the south pins and ends at the north edge. Run 3 is F0's
layout.

3. Flows of the other revisions
===============================

Both settings are read only where ``flow/f0_settings.tcl`` sets them, so A0,
D0 and E0 take the same steps as before. After the change of
``flow/global_place.tcl`` and ``flow/cts.tcl`` (commit 4a66fe0), A0 was
built again from global placement (``make``) and E0 from global placement
(``make e0``), both at eight threads, and their final DEF and netlist equal
byte for byte those built before the change in the same session:

::

    b4e520506a8ac80ff06838b762d1db784ee51ecf8c33d94e961a353cafcd6ce1  build/flow/6_final.def
    f6296d95f859b1fa3cec8b16bb4b90f5c570fa8966e194f7a7f377fd404ae60a  build/flow/6_final.v
    f6000d38d8639a67a8f504799f209c9cdcc866aa9b207f0669b23b2d065328bf  build/e0/6_final.def
    4e38d9197c6eb58a41b4adc9f1eb4835a6eb3e55313c999047ab666dfe986ca5  build/e0/6_final.v

D0 was built from an empty folder (``make d0``, eight threads) after the
change, and its final DEF and netlist equal the sums recorded for D0 (E0
layout runs, section 4):

::

    c946ffd3cec4ee795d6b0d1400142d5f287732ca58aad728351d93b687f724bf  build/d0/6_final.def
    a63d8a660a0967298ba661e52a972cc3069e148ca05e5b55e83a42b5647d56a5  build/d0/6_final.v
