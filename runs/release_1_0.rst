=====================
Release 1.0 sign-off
=====================

1. Run
======

Release 1.0 was built from a clean clone of commit b25d6a4 in an empty build
folder, on a 15-core machine with 47 GB, in the order that the Sneffels-ODP
release 1.0 notes give:

* ``make signoff-a0 SIGNOFF_FLAGS="--release -j 10"``, started at 09:41:
  the A0 layout at eight threads and the A0 views by 09:52, the views
  equal to those in ``views/a0/`` byte for byte, then
  ``signoff run signoff/sneffels_odp.toml --release -j 10`` from 09:52 to
  11:13 (4,886 s to its last check) and ``make checks``.
* While that run went on, ``make b0`` and the B0 views on the A0 layout,
  ended at 10:07: two rounds of 9 and 1 resizes, with the same counts,
  moves and rerouted nets as in the d9433ec build, and B0 views equal to
  those in ``views/b0/`` byte for byte.
* ``make signoff-b0 SIGNOFF_FLAGS="--release -j 14"`` from 11:17, once the
  A0 run had ended: ``signoff run signoff/sneffels_odp_b0.toml --release
  -j 14`` (4,684 s to its last check), then ``make b0-checks``,
  ``make b0-equivalence`` and ``make b0-equivalence-bad``, ended at 12:42.
* ``make release-record``, which wrote the Release 1.0 record.

2. Verdicts
===========

The A0 run ended as follows (notes left out):

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  bench        16 of 16 items passed, 201 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 393 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  rtl          6 of 6 items passed, 724 s
    PASS  gatesim      24 of 24 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  grid         7 of 7 items passed, 1642 s
    PASS  placement    4 of 4 items passed, 1674 s
    PASS  lvs          7 of 7 items passed, 1796 s
    PASS  macros       15 of 15 items passed, 1952 s
    PASS  electrical   13 of 13 items passed, 1970 s
    PASS  parasitics   3 of 3 items passed, 1976 s
    PASS  slack        42 of 42 items passed, 1982 s
    PASS  corners      11 of 11 items passed, 1982 s
    PASS  power        4 of 4 items passed, 2092 s
    PASS  drc          3 of 3 items passed, 2244 s
    PASS  ir           2 of 2 items passed, 2544 s
    PASS  exceptions   3 of 3 items passed, 4219 s
    PASS  constrained  19 of 19 items passed, 4221 s
    PASS  clocks       16 of 16 items passed, 4221 s
    PASS  sdc          23 of 23 items passed, 4223 s
    PASS  routing      6 of 6 items passed, 4886 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sneffels_odp: 30 passed; not applicable: frozen, antenna, levels, faults

The B0 run ended as follows (notes left out):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  design       14 of 14 items passed, 148 s
    PASS  bench        16 of 16 items passed, 157 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 360 s
    PASS  mutants      2 of 2 items passed, 448 s
    PASS  equiv        6 of 6 items passed, 458 s
    PASS  placement    4 of 4 items passed, 626 s
    PASS  gatesim      24 of 24 items passed, 699 s
    PASS  rtl          6 of 6 items passed, 758 s
    PASS  frozen       10 of 10 items passed, 772 s
    PASS  grid         7 of 7 items passed, 1427 s
    PASS  lvs          7 of 7 items passed, 1680 s
    PASS  power        4 of 4 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 1863 s
    PASS  parasitics   3 of 3 items passed, 1883 s
    PASS  electrical   13 of 13 items passed, 1883 s
    PASS  slack        42 of 42 items passed, 1889 s
    PASS  corners      11 of 11 items passed, 1889 s
    PASS  macros       15 of 15 items passed, 1889 s
    PASS  ir           2 of 2 items passed, 2289 s
    PASS  exceptions   3 of 3 items passed, 4019 s
    PASS  constrained  19 of 19 items passed, 4020 s
    PASS  clocks       16 of 16 items passed, 4020 s
    PASS  sdc          23 of 23 items passed, 4021 s
    PASS  routing      6 of 6 items passed, 4684 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sneffels_odp_b0: 31 passed; not applicable: antenna, levels, faults

Both runs were made with the release bars, and each report says
``"release": true`` and lists no check that was not run. The record check
of each run compared its figures with the record in ``runs/signoff.csv``:
for A0 with the figures of the A0 closure run, for B0 with those of the
whole B0 run of the d9433ec build. Every compared figure was within its
bound, and each was equal to the recorded value as far as the record gives
it: setup slack +87.8 ps in both, hold slack +9.6 ps (A0) and +4.6 ps (B0),
76,089 synthesized cells, 73,220 timed endpoints, cell area 13,670.6 and
13,670.9 um2, wire length 726,957 and 726,953 um, power 174.4 mW, and 2,689
cells of B0's change budget left.

3. Own checks of the release build
==================================

After the A0 run, ``make checks`` gave:

::

    PASS scan 16 chains of 2 to 1144 flops, 2185 bits compared after 1208 shifts, build/flow/6_final.v
    PASS xreset 0 of 4600 cycles with an unknown control output, three resets, RTL synth.v 6_final.v, seeds 1 2 3
    PASS vt SLVT 1.4 % of 89948 standard cells (1286), build/flow/6_final.def
    PASS hold-buffers hold buffers 2.43 % of 13671 um2 cell area (3942 cells, 332 um2), build/flow/6_final.def
    PASS utilization utilization 47.85 %, core 336.96 x 168.48 um, 2.000:1, build/flow/2_floorplan.def
    PASS pin-order 605 north pins in the hub's order, build/flow/6_final.def
    PASS sram-clock least SRAM clock lead 43.8 ps at FF (u_replay.gen_pair[1].u_low.u_macro), 21 SRAMs, wires extracted, build/flow/6_final.def

After the B0 run, ``make b0-checks`` gave:

::

    PASS b0-moves 5 cells moved, largest 1.081 um (_130385_), 21 macros in place, no move over 2 um
    PASS b0-moves-bad fails as it must: FAIL b0-moves 6 cells moved, largest 3.000 um (_077922_), 21 macros - 1 cells moved over 2 um
    PASS b0-moves-bad fails as it must: FAIL b0-moves 6 cells moved, largest 1.081 um (_130385_), 21 macros - macro u_cache.gen_way\[0\].u_way.u_sram.u_macro moved
    PASS b0-budget 0 added and 9 resized of 89969 instances, 0.01 % (9 of 2699), within 3 %
    PASS b0-budget-bad fails as it must: FAIL b0-budget 0 added and 17361 resized of 89969 instances, 19.30 % (17361 of 2699) - over 3 % of instances
    PASS hold-buffers hold buffers 2.43 % of 13671 um2 cell area (3942 cells, 332 um2), build/b0/6_final.def
    PASS vt SLVT 1.4 % of 89948 standard cells (1286), build/b0/6_final.def

and the proof of the B0 netlist against A0's ended ``Verdict: EQUIVALENT``
(register by register, fillers ignored), while the proof of a copy with one
inverter made a buffer ended ``Verdict: NOT-EQUIVALENT``, as it must.

4. Figures beside the README
============================

The README's figures for A0 come from the A0 closure run and those for B0
from the whole B0 run of the d9433ec build. The release runs gave the same
values for every figure that the README quotes: setup +87.8 ps, hold +9.6
ps (A0) and +4.6 ps (B0), clock skew 25.5 ps, port skew 13.5 ps, 89,948
cells placed, 76,089 synthesized (75,588 logic cells), static IR drop 1.11%
(7.8 mV), power 174.4 mW, coverage 98.9% of lines and 98.3% of branches, no
pin over the transition limit (worst 135.0 ps of 160 in A0, 106.9 ps of 110
in B0, both at SS), 0 DRC markers in the judged rules and 0 router
violations. The mutant scores were 96.7% of all and 95% of control mutants
in both release runs; the README gives these as the scores of the bench of
commit f2acfff, and 90% and 85% as those of the A0 closure run, which
predates that bench.

5. Not checked
==============

As in every run of this layout, the DRC deck ran on 126 of the die's 630
windows, SRAM timing and power rest on typical-only views and are
estimates, and the kit has no antenna rules.
