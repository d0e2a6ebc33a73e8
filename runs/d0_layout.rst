==================
D0 layout runs
==================

D0 is C0's RTL laid out again at 0.832 ns on A0's outline, pins and M9
straps. The runs below start from the same synthesized netlist and differ
in what the record says. All ran ``make d0`` at eight threads from an empty
folder or from the stage that changed.

1. Synthesis
============

C0's patched RTL synthesized at 0.832 ns with the A0 script and settings
gave 77,089 standard cells (1,000 more than A0's 76,089), 17,149 flops and
10,956.5 um2 of standard cells, with 3,708 SLVT cells (4.8%). Synthesis
estimated the clock missed by 57 ps with the layout's wires and buffers, on a
path from the port reset synchronizer to ``ats_inv_ready``.

2. Floorplan
============

C0's routed layout timed at D0's figures (run record ``d0_c0_timing.rst``)
failed by up to 88.8 ps, on deep logic that synthesis had built for 1.0 ns:
the replay read addresses (20 stages from the tail pointers), the tracker's
prefetch staging and send pick, and the way select. No class failed for wire
length, and no SRAM read path failed. The floorplan was therefore first
judged with A0's macro places, and met at placement.

=========================================  =============  ==============  ==============  ==============
Idea, judged stage                         Placement (ps)  Clock tree (ps)  Global route (ps)  Final (ps)
=========================================  =============  ==============  ==============  ==============
A0's macro places and straps, A0 margins   +36.5          +20.4 (core)     +14.7           not routed
=========================================  =============  ==============  ==============  ==============

Slack is the flow's worst setup at SS. At the clock tree the core_clk group
met by 20.4 ps, and only the reset recovery of the ``core_rst_n``
synchronizers read -75.1 ps on placement estimates, which the repair at
global route mended (+22.8 ps). The replay register files keep their two
columns facing the replay control, each column under a pair of M9 straps
and crossed by M8 straps every 10.8 um, and every SRAM kept its clock lead
(43.3 ps at FF after global route). No macro was moved, so no IR check at
placement was needed to keep a move. The static drop at D0's power is
checked on the routed layout.

3. Hold repair margins
======================

The first full run (run 1) repaired every ``core_clk`` input port for hold
with 20 ps of margin, the DMA request inputs' 17.4 ps measured on an A0
layout plus 2 ps, and register paths with A0's 7 ps. It routed clean and met
in the flow with +18.1 ps of setup at SS and +7.2 ps of hold at FF. Sign-off's
slack, electrical and frozen checks passed on it (setup +19.5 ps at SS, on
the ``core_rst_n`` recovery, hold +7.5 ps at FF). Its 169 setup endpoints
under 40 ps were mostly ATS and PRI inputs (120, worst +20.3 ps): their
port paths carried up to eight hold buffers and read +48.7 ps of hold at FF
at sign-off.

The flow's hold on run 1's globally routed layout (``make
d0-hold-correlation``: SS and FF in one session on routed estimates) was then compared endpoint by
endpoint with FF on the final extraction, timed alone as sign-off times it.

================  ==========================  ======================================
Path group        Endpoints compared          Flow - sign-off
================  ==========================  ======================================
register paths    15,814 under 22 ps in flow  median -0.2, 99% under +1.3, worst +5.6 ps
DMA inputs        3 under 40 ps in flow       +1.0 to +3.8 ps
ATS, PRI inputs   79 under 40 ps in flow      -4.0 to +4.0 ps
other inputs      15 under 40 ps in flow      -5.8 to +2.1 ps
================  ==========================  ======================================

On D0 the flow and sign-off take the port budgets from the same reference
register, so the 17.4 ps seen on A0 does not appear. The margins of run 2
are the worst difference plus 2 ps: 8 ps for register paths and the ATS and
PRI inputs, and 20 ps still for the DMA inputs, because their difference on
A0 came from the reference register, which another tree can change.

==========================================  ===========  ===========  ===================  ============  ===========
Run                                         Grt (ps)     Final (ps)   Under 40 ps at SS    Hold FF (ps)  ATS/PRI worst
==========================================  ===========  ===========  ===================  ============  ===========
run 1: inputs 20 ps, registers 7 ps         +17.8        +18.1        169                  +7.2          +20.3
run 2: DMA inputs 20 ps, others 8 ps        +17.5        +20.1        36                   +8.1          +34.5
==========================================  ===========  ===========  ===================  ============  ===========

On run 2 the same comparison gave at most +3.8 ps on register paths, +3.6 ps
on the ATS and PRI inputs (227 endpoints under 40 ps in the flow) and +1.4 ps
on the DMA inputs, all within the margins.

Run 2 is D0's layout. Its worst setup path is the tracker's record pick
(``walk_state`` into ``record_pick``, 20 stages, +20.1 ps), then the
``core_rst_n`` recovery (+23.1 ps) and an ATS tag output (+27.3 ps), and the
ATS and PRI inputs moved from +20.3 to +34.5 ps. Global route left one gcell edge one track over
capacity, which detailed routing cleared (0 markers, 0 antenna violations).

4. Not checked
==============

The correlation rests on one D0 layout. SRAM timing rests on typical-only
models and is an estimate. The figures in this record are the flow's, except
where sign-off is named; the whole sign-off run of D0 has a record of its
own.
