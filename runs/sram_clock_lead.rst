===================================
SRAM clock lead at the clock tree
===================================

1. Run
======

The SRAM clock pins must arrive at least 40 ps before the mean arrival of the
flops at FF (Sneffels-ODP specification, clocks section). Two ways of building
that lead were tried on the depth-24 placement, with the SS and FF corners
loaded and placement-based parasitics.

2. Buffers hung on the tree
===========================

The first method took the SRAM clock pins off their nets before the tree was
built, so that the tree balanced the flops alone, and then gave each SRAM a
clock buffer beside its pins, fed from the tree net whose arrival lay nearest
to the flops' mean less the lead and a buffer delay. Each SRAM stays on the
tree below its own unit's clock gate. A choice by arrival alone, over all
clock nets, would clock an SRAM from another unit's gate or from the free
clock, which changes the function.

It missed the lead on most SRAMs. The gated trees start late, and every
buffer ended on the gate's own output net, the earliest net of its tree,
with up to 145 um of wire to the SRAM:

::

    root u_gate_cache.u_cell   ICGx4   arrival at SS 174.3 ps
    root u_gate_stream.u_cell  ICGx3   arrival at SS 221.2 ps
    sram_clock_buffer (stream bank 0)  A 265.5 ps  Y 349.4 ps
    core_clk mean arrival of the flops 327.9 ps

3. Lead built by the tree
=========================

The second method leaves the SRAM clock pins on their gated nets, sets the
lead on them as a negative clock latency, and has the tree builder build
that latency as skew. The whole tree then comes later, so that each gate's
output is early enough for its SRAMs.

The lead shrinks at FF with the cell delays, by a factor of about 0.55, so
a lead asked at SS has to be about twice the FF target.

=============================  ===============  ===============  ==================
Method                         Lead at SS (ps)  Lead at FF (ps)  Flop mean, SS (ps)
=============================  ===============  ===============  ==================
buffers hung on the tree       -27.6 to 91.4    -22.3 to 59.3    327.9
tree skew, 70 ps asked         60.2 to 70.9     31.8 to 47.7     384.9
tree skew, 90 ps asked         77.7 to 92.1     40.4 to 59.3     396.3
=============================  ===============  ===============  ==================

The flow asks for 90 ps at SS (``sram_clock_lead``), and every later stage
stops if the least lead at FF falls under 40 ps. The port registers stayed
within -11 and +19 ps of the mean at both corners. The hand-hung buffers
were dropped.

4. Not checked
==============

The later tree insertion costs about 70 ps of clock latency at SS, and with
it more OCV on the unshared branches. The leads above rest on the SRAMs'
typical-only models and are estimates.
