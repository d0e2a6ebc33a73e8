=====================
Release 1.1 sign-off
=====================

1. Run
======

Release 1.1 was built from a clean clone of commit 471126b in an empty
build folder, on a 15-core machine with 47 GB, in the order that the
Sneffels-ODP release 1.1 notes give (times in UTC):

* ``make signoff-a0 SIGNOFF_FLAGS="--release -j 10"``, started at 21:32:
  the A0 layout at eight threads and the A0 views by 21:40, then
  ``signoff run signoff/sneffels_odp.toml --release -j 10`` (5,140 s to its
  last check) and ``make checks``, ended at 23:12.
* While that run went on, from 21:40 to 22:16: ``make b0``, the B0 views,
  ``make c0`` (the patched copy of the sources, C0's reference netlist, the
  functional step and two timing rounds) and the C0 views, each with
  ``-o build/flow/6_final.odb -o build/flow/6_final.gds``.
* ``make signoff-b0 SIGNOFF_FLAGS="--release -j 14"`` from 23:12, once the
  A0 run had ended (``make b0`` had nothing to do):
  ``signoff run signoff/sneffels_odp_b0.toml --release -j 14`` (5,278 s to
  its last check), then ``make b0-checks``, ``make b0-equivalence`` and
  ``make b0-equivalence-bad``, ended at 00:48.
* ``make signoff-c0 SIGNOFF_FLAGS="--release -j 14"`` from 00:48
  (``make b0`` and ``make c0`` had nothing to do): the C0 views written
  again, ``signoff run signoff/sneffels_odp_c0.toml --release -j 14``
  (4,411 s to its last check), then ``make c0-checks``,
  ``make c0-equivalence``, ``make c0-equivalence-bad`` and
  ``make c0-rtl-equivalence``, ended at 02:14.
* ``make release-record``, which wrote the Release 1.1 record and found
  every view's sum in the release 1.1 notes. Run again at commit 410e7dd in
  the same build with ``RELEASE_COMMIT=471126b``, it wrote the committed
  record byte for byte, and ``make release-record-bad`` failed on a copy of
  the notes with one sum changed, as it must (``notes: ... gives no line
  with sneffels_odp_a0.gds and its sum 7fb26c5e...``).

2. Verdicts
===========

The A0 run ended as follows (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  bench        16 of 16 items passed, 161 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  rtl          6 of 6 items passed, 701 s
    PASS  placement    4 of 4 items passed, 703 s
    PASS  gatesim      24 of 24 items passed, 748 s
    PASS  mutants      2 of 2 items passed, 923 s
    PASS  lvs          7 of 7 items passed, 1065 s
    PASS  grid         7 of 7 items passed, 1797 s
    PASS  macros       15 of 15 items passed, 1901 s
    PASS  electrical   13 of 13 items passed, 2012 s
    PASS  parasitics   3 of 3 items passed, 2016 s
    PASS  slack        42 of 42 items passed, 2022 s
    PASS  corners      11 of 11 items passed, 2022 s
    PASS  power        4 of 4 items passed, 2276 s
    PASS  drc          3 of 3 items passed, 2309 s
    PASS  ir           2 of 2 items passed, 2729 s
    PASS  constrained  19 of 19 items passed, 4421 s
    PASS  exceptions   3 of 3 items passed, 4421 s
    PASS  clocks       16 of 16 items passed, 4421 s
    PASS  sdc          23 of 23 items passed, 4422 s
    PASS  routing      6 of 6 items passed, 5140 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sneffels_odp: 30 passed; not applicable: frozen, antenna, levels, faults

The B0 run ended as follows (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  size         2 of 2 items passed, 115 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  bench        16 of 16 items passed, 200 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 549 s
    PASS  gatesim      24 of 24 items passed, 821 s
    PASS  rtl          6 of 6 items passed, 882 s
    PASS  frozen       10 of 10 items passed, 891 s
    PASS  power        4 of 4 items passed, 1389 s
    PASS  lvs          7 of 7 items passed, 1429 s
    PASS  grid         7 of 7 items passed, 1578 s
    PASS  placement    4 of 4 items passed, 1638 s
    PASS  macros       15 of 15 items passed, 1989 s
    PASS  drc          3 of 3 items passed, 2035 s
    PASS  electrical   13 of 13 items passed, 2102 s
    PASS  parasitics   3 of 3 items passed, 2108 s
    PASS  slack        42 of 42 items passed, 2114 s
    PASS  corners      11 of 11 items passed, 2114 s
    PASS  ir           2 of 2 items passed, 2158 s
    PASS  exceptions   3 of 3 items passed, 4678 s
    PASS  constrained  19 of 19 items passed, 4678 s
    PASS  clocks       16 of 16 items passed, 4678 s
    PASS  sdc          23 of 23 items passed, 4680 s
    PASS  routing      6 of 6 items passed, 5278 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sneffels_odp_b0: 31 passed; not applicable: antenna, levels, faults

The C0 run ended as follows (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  size         2 of 2 items passed, 122 s
    PASS  structure    7 of 7 items passed, 156 s
    PASS  bench        16 of 16 items passed, 206 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 299 s
    PASS  crossings    8 of 8 items passed, 357 s
    PASS  design       14 of 14 items passed, 398 s
    PASS  equiv        6 of 6 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 498 s
    PASS  frozen       9 of 9 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 768 s
    PASS  rtl          6 of 6 items passed, 783 s
    PASS  lvs          7 of 7 items passed, 1134 s
    PASS  placement    4 of 4 items passed, 1309 s
    PASS  grid         7 of 7 items passed, 1428 s
    PASS  macros       15 of 15 items passed, 1594 s
    PASS  electrical   13 of 13 items passed, 1683 s
    PASS  parasitics   3 of 3 items passed, 1683 s
    PASS  corners      11 of 11 items passed, 1688 s
    PASS  slack        42 of 42 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 1864 s
    PASS  power        4 of 4 items passed, 2029 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  constrained  19 of 19 items passed, 3881 s
    PASS  exceptions   3 of 3 items passed, 3881 s
    PASS  clocks       16 of 16 items passed, 3882 s
    PASS  sdc          23 of 23 items passed, 3882 s
    PASS  routing      6 of 6 items passed, 4411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sneffels_odp_c0: 31 passed; not applicable: antenna, levels, faults

The three runs were made with the release bars; each report says
``"release": true`` and lists no check that was not run. The record check
of each run compared its figures with the record in ``runs/signoff.csv``:
for A0 with the figures of the A0 closure run, for B0 with those of the
whole B0 run of the d9433ec build, for C0 with those of the whole C0 run
committed in 1d14db1. Every compared figure was within its bound.
Each recorded figure was also compared with the release run's report at
the record's precision, and all were equal: 17 figures of A0, 18 of B0 and
18 of C0, among them setup slack +87.8, +87.8 and +82.3 ps, hold slack
+9.6, +4.6 and +4.6 ps, 76,089, 76,089 and 76,147 synthesized cells, cell
area 13,670.6, 13,670.9 and 13,673.3 um2, wire length 726,957, 726,953 and
727,902 um, power 174.4 mW, and 2,689 and 2,671 cells of the B0 and C0
change budgets left.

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

After the B0 run, ``make b0-checks`` gave the lines below, and the proof of
the B0 netlist against A0's ended ``Verdict: EQUIVALENT`` (register by
register, fillers ignored), while the proof of a copy with one inverter
made a buffer ended ``Verdict: NOT-EQUIVALENT``, as it must.

::

    PASS b0-moves 5 cells moved, largest 1.081 um (_130385_), 21 macros in place, no move over 2 um
    PASS b0-moves-bad fails as it must: FAIL b0-moves 6 cells moved, largest 3.000 um (_077922_), 21 macros - 1 cells moved over 2 um
    PASS b0-moves-bad fails as it must: FAIL b0-moves 6 cells moved, largest 1.081 um (_130385_), 21 macros - macro u_cache.gen_way\[0\].u_way.u_sram.u_macro moved
    PASS b0-budget 0 added and 9 resized of 89969 instances, 0.01 % (9 of 2699), within 3 %
    PASS b0-budget-bad fails as it must: FAIL b0-budget 0 added and 17361 resized of 89969 instances, 19.30 % (17361 of 2699) - over 3 % of instances
    PASS hold-buffers hold buffers 2.43 % of 13671 um2 cell area (3942 cells, 332 um2), build/b0/6_final.def
    PASS vt SLVT 1.4 % of 89948 standard cells (1286), build/b0/6_final.def

After the C0 run, ``make c0-checks`` gave the lines below (the two lines
that name one step alone show that each half of the bad budget input passes
by itself):

::

    PASS c0-moves 3 layouts, 0 cells off their B0 place at the end, largest 0.000 um (none in none), 21 macros in place, no move over 2 um from B0
    PASS c0-moves-bad fails as it must: FAIL c0-moves 2 layouts, 1 cells off their B0 place at the end, largest 2.500 um (_077922_ in round_2.def), 21 macros - moved over 2 um from B0
    PASS c0-budget 27 added, 0 removed and 0 resized of 89969 B0 instances, 0.03 % (27 of 2699), within 3 %
    functional step alone: PASS c0-budget 0 added, 1474 removed and 0 resized of 89969 B0 instances, 1.64 % (1474 of 2699), within 3 %
    round alone: PASS c0-budget 0 added, 0 removed and 1395 resized of 88495 B0 instances, 1.58 % (1395 of 2654), within 3 %
    PASS c0-budget-bad fails as it must: FAIL c0-budget 0 added, 1474 removed and 1395 resized of 89969 B0 instances, 3.19 % (2869 of 2699) - over 3 % of instances
    PASS scan 16 chains of 2 to 1144 flops, 2185 bits compared after 1208 shifts, build/c0/6_final.v
    PASS c0-scan - 16 chains of 17143 flops, each in the order and parity of build/b0/6_final.v
    PASS c0-scan-bad fails as it must: FAIL c0-scan - build/c0/checks/swapped.v: chain 7 forks or stops after 478 flops at net _017048_
    PASS xreset 0 of 4600 cycles with an unknown control output, three resets, RTL synth.v 6_final.v, seeds 1 2 3
    PASS hold-buffers hold buffers 2.43 % of 13673 um2 cell area (3942 cells, 332 um2), build/c0/6_final.def
    PASS vt SLVT 1.4 % of 89975 standard cells (1286), build/c0/6_final.def

``make c0-equivalence`` proved C0's final netlist against B0's with
registers paired: 2,120 points differ, every one decided, and the project's
point check passed (``PASS c0-points - 2120 differing points, all behind
the change list (2124 registers and outputs reach it)``), the same list as
``runs/c0_equivalence_points.txt``. ``make c0-equivalence-bad`` found 2,199
differing points on a copy with one more changed inverter, among them
``u_cache.forward_hit$_SDFF_PP0_``, which is not behind the change list, as
it must. ``make c0-rtl-equivalence`` ended ``Verdict: EQUIVALENT`` against
the patched RTL.

4. Views against the earlier builds
===================================

The GDS and SPEF carry the time at which they were written, so their sums
differ from any other build's. ``make views-compare`` compared each
revision's views of this build with the same revision's views of an earlier
build, with the GDS's BGNLIB and BGNSTR dates zeroed and the SPEF's
``*DATE`` line left out, and every other view byte for byte: A0 and B0
against the views of the release 1.0 build of commit b25d6a4 (whose sums
are those of the Release 1.0 record), C0 against the views of the layout
that the whole C0 run judged. Every view was equal (below, the GDS and SS
SPEF lines and the summary of each revision):

::

    PASS  sneffels_odp_a0.gds: equal with the BGNLIB and BGNSTR dates zeroed (207 stamped records)
    PASS  sneffels_odp_a0_ss.spef: equal without the *DATE line (1 stamped records)
    11 of 11 views equal, stamps aside
    PASS  sneffels_odp_b0.gds: equal with the BGNLIB and BGNSTR dates zeroed (207 stamped records)
    PASS  sneffels_odp_b0_ss.spef: equal without the *DATE line (1 stamped records)
    11 of 11 views equal, stamps aside
    PASS  sneffels_odp_c0.gds: equal with the BGNLIB and BGNSTR dates zeroed (207 stamped records)
    PASS  sneffels_odp_c0_ss.spef: equal without the *DATE line (1 stamped records)
    11 of 11 views equal, stamps aside

``make views-compare-bad`` showed the comparison failing on a copy of the
A0 views with one GDS coordinate and one SS capacitance changed:

::

    FAIL  sneffels_odp_a0.gds: differs beyond its stamps
    FAIL  sneffels_odp_a0_ss.spef: differs beyond its stamps

``scripts/release_record.py --release 1.0`` on the A0 and B0 reports and
sum files of this build, with the commit set to b25d6a4, wrote a file equal
to the Release 1.0 record except for the six GDS and SPEF sums.

5. Not checked
==============

As in every run of these layouts, the DRC deck ran on 126 of the die's 630
windows, SRAM timing and power rest on typical-only views and are
estimates, and the kit has no antenna rules.
