=======================================
Trial synthesis at three tracker depths
=======================================

1. Purpose
==========

The specification plans ``TRACKER_DEPTH`` at 32 and accepts 24 to 40 once
the first synthesis is counted, and it estimates the block at about 50,000
cells. The full RTL was synthesized at the three depths with the flow's
synthesis script (slow corner, LVT and SLVT, registers kept by name, no
DFFHQx4, 1000 ps clock), by ``make trial-synthesis``.

2. Results
==========

The counts below are of the synthesized netlists, before the scan swap and
placement. Cells exclude the 21 macros. Area is standard-cell area from the
LEF sizes.

=====  ==========  =========  ======================  ===========  ===========  ============
Depth  Cells       Flops      Buffers and inverters   SLVT cells   Cell area    Slack (est.)
=====  ==========  =========  ======================  ===========  ===========  ============
24     76,986      17,088     19,292                  3.4 %        10,869 um2   -47 ps
32     84,894      18,392     20,912                  3.7 %        11,924 um2   -20 ps
40     92,407      19,748     22,022                  5.0 %        12,995 um2   -57 ps
=====  ==========  =========  ======================  ===========  ===========  ============

Each step of eight tracker entries costs about 7,700 cells and 1,300 flops,
or some 960 cells and 165 flops an entry. The slack column is the synthesis
tool's own estimate of the layout; the placed design at depth 32 met timing
with 59 ps to spare (see ``first_placement.rst``).

3. Finding
==========

No depth in the accepted range comes near 50,000 cells. Depth 24 is the
nearest, at 76,986 cells, 54% over the estimate. Without its entries the
block would still hold about 54,000 cells (the count at depth 32 less 32
entries of 964 cells), so the estimate is missed by more than the tracker. The tracker holds 6,385 flops at depth 32, the order table 3,905,
the replay unit 2,975 and the cache 2,828. About a quarter of all cells are
buffers and inverters placed by synthesis for fan-out.

``TRACKER_DEPTH`` is set to 24, the depth in the accepted range that comes
nearest to the estimate. It is the RTL's default and the flow's, and the
prefetch share follows it (at most 12 prefetch requests outstanding). The
outline follows the netlist, so the die is sized again from the depth-24
netlist; at depth 32 the core was 343.9 x 172.0 um.

4. Not checked
==============

The depths were compared by synthesis only; only depth 32 was placed.
