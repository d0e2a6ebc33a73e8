=====================================
First whole sign-off of the A0 layout
=====================================

1. Run
======

The first routed database at ``TRACKER_DEPTH`` = 24 (flow commit 97ae4f0,
GDS of 18:29) was copied aside and judged by a whole ``signoff run`` in both
modes and at every corner, with the bench and RTL of commit 90e8608. The run
took 115 minutes, most of it in the routing, DRC and IR checks.

2. Results
==========

The verdict was SIGNOFF FAIL. The checks and their outcomes are listed below.

================  ========  ==================================================
Check             Outcome   Finding
================  ========  ==================================================
lock, design      pass
size              pass      76,510 cells synthesized, 1.5 x 50,000 allowed
equiv, rtl        pass      compared with ``scan_en`` = 0
crossings         pass      8 entries, read data listed as "other"
placement         pass      92,065 placed cells, 50.99% utilization
macros, grid      pass
lvs               pass
routing           pass      0 router violations, 719,707 um of wire
slack             pass      42 of 42; setup +77.4 ps (func, SS), hold +13.2 ps
                            (FF)
corners           pass
parasitics        pass
clocks            pass      skew 26 ps, port skew 9.8 ps, insertion 426 ps SS
sdc, constrained  pass      16 exceptions on 2,634 endpoints
exceptions        pass
structure         fail      two drivers on each ``scan_out``; 29 unread
                            write-data bits not listed
drc               fail      7,387 V6 spacing and 117 M6 width markers in the
                            grid's M5 to M8 via stacks
electrical        fail      282 pins over 160 ps at SS, all on the
                            ``scan_en`` tree (worst 255.6 ps)
bench, coverage   fail      the bench and RTL were being changed during the
                            run; no run passed
gatesim           fail      as bench
mutants           fail      19 of 30 caught (63%), 16 of 20 in control (80%)
power, ir         error     the workload run failed on the final netlist
goals             error     no workload figure
record            error     no ``runs/signoff.csv`` yet
================  ========  ==================================================

3. Causes and fixes
===================

The scan stitch connected each chain's last flop to its ``scan_out`` port
but left the RTL's tied-low output buffer on the same net. The stitch now
removes the tie and its buffer when the port moves to the chain.

The grid's via arrays between M6 and M7 were drawn at a cut pitch of 34 nm,
and the deck asks 45 nm. The power grid script now spaces the V6 cuts and
shortens the M6 landings of the M5 to M8 stack. A 40 x 40 um window of the
rebuilt GDS then showed none of either rule (840 and 12 before).

The ``scan_en`` tree was repaired with its case analysis in force, so the
repair saw no transitions on it. The tree is now repaired with the case
analysis lifted, and ``--only slack,electrical`` on the rebuilt database
passed both.

``csr_wdata`` bits 31 to 3 are stored by no register. They are listed as
unread inputs, and the interface says that writes to them are ignored.

4. Not checked
==============

Power and IR drop were not computed, because the workload run failed on the
final netlist. The DRC deck ran on 126 of the die's 630 windows.

5. Second sign-off
==================

The layout rebuilt with these fixes (flow commit c9e054a, RTL commit
fd25ae7) was copied aside and judged in two runs, the layout checks in one
and the function, power and timing checks in the other, with the bench of
commit c480047. The second run recorded its figures in ``runs/signoff.csv``
(written by the sign-off command's ``--record``).

================  ========  ==================================================
Check             Outcome   Finding
================  ========  ==================================================
structure         pass      29 unread write-data bits listed
drc               pass      no marker in a rule that stock blocks keep
electrical        pass      no pin over 160 ps
slack             pass      setup +116.2 ps (func, SS), hold +12.9 ps (FF)
clocks            pass      skew 24.7 ps, port skew 11.1 ps, insertion 402 ps
bench, coverage   pass      99.2% of lines and 98.9% of branches
mutants           pass      27 of 30 caught (90%), 17 of 20 in control (85%)
goals             pass      1.0 lookups/ns, hit latency 5 cycles
power             pass      176.6 mW at TT on the workload window
gatesim           fail      22 of 24; the workload run from start seed 3
                            gives 0.9997 lookups/ns on both netlists
ir                fail      11.2% on VDD and 10.0% on VSS at the register
                            files' supply pins
================  ========  ==================================================

Every other check of the two runs passed, among them lvs, routing, grid,
macros, placement, crossings, equiv, rtl, corners, parasitics, sdc,
constrained and exceptions. The two failures stand in ``signoff/pending``
with their causes.
