===================================
First placement at tracker depth 32
===================================

1. Run
======

The full RTL at ``TRACKER_DEPTH`` = 32 was taken through ``make place``:
synthesis, floorplan with the scan swap, pins, power grid, global placement
with the chains stitched, then timing-driven placement, port buffers, design
rule repair, setup repair and detailed placement. Timing is at the slow
corner with 5% OCV, 10% on the SRAMs, 30 ps setup uncertainty, ideal clocks
and the SRAM clock pins 70 ps early.

2. Results
==========

The outline follows from the netlist. The figures below are from the stage
reports.

=================================  ============================
Figure                             Value
=================================  ============================
core                               343.872 x 171.990 um
die                                352.512 x 180.630 um (63,674 um2)
starting utilization               47.93 %
flops swapped to scan flops        18,386 (6 reset synchronizer flops kept)
chains                             15 of about 1,226 flops on core_clk, 1 of 2 on csr_clk
cells after repair                 94,849 and 8,249 taps and end caps
SLVT cells                         4.7 %
utilization after repair           50.0 %
WNS, TNS at SS                     +58.8 ps, 0 ps
slew, capacitance, fanout          no violations
=================================  ============================

Setup repair started from 707 failing endpoints at -343 ps (the counters of
the register port and the response register of the order unit) and closed
them in four passes, with 1.7% more area.

3. Worst paths
==============

The worst path runs through the 32-bit event counter increment of the
register-port unit, ``u_csr.counter[1][0]`` to ``u_csr.counter[1][31]``:

::

    0.0     u_csr.counter[1][0]/CLK   (SDFHx1)
   81.6     u_csr.counter[1][0]/QN
  137.3     OR4x1, then 18 stages of OR2, OR3 and OR4 (the carry of +1)
  854.5     XNOR2x2
  882.4     u_csr.counter[1][31]/D    slack 58.8 ps

Synthesis built the carry of the increment as a chain of 20 OR gates. The
path meets with ideal clocks, but it has the least margin left for the clock
tree and routing. The fix proposed for the RTL is to split each counter into
two 16-bit halves with a registered carry between them, which halves the
chain and keeps the count exact (the upper half counts one cycle late, which
the register read must allow for, or the read takes both halves from one
cycle). The next paths, ``u_stream.push_two`` (62 ps) and
``u_tracker.record_pick`` (69 ps), are ordinary logic of eight to ten
stages.

4. Not checked
==============

Hold, the clock tree and routing come in later stages. The picture shows the
replay control logic placed west of the west replay column rather than in
the channel between the columns, which holds few cells; routing will tell
whether that costs tracks over the column.
