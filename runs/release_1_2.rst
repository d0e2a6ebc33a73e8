=====================
Release 1.2 sign-off
=====================

1. Run
======

Release 1.2 was built from a clean clone of commit 2d90025 in an empty
build folder, on a 15-core machine with 47 GB, in the order that the
Sneffels-ODP release 1.2 notes give (times in UTC):

* ``make c0-sources``, then the A0 layout (``make gds``) and the D0 layout
  (``make d0``) side by side at eight threads each, from 06:15 to 06:21.
* ``make signoff-d0 SIGNOFF_FLAGS="--release -j 12"`` from 06:21: the D0
  views, ``signoff run signoff/sneffels_odp_d0.toml --release -j 12``
  (4,811 s to its last check), ``make d0-checks`` and
  ``make d0-equivalence``, ended at 07:54.
* While it ran: ``make b0`` (to 06:29), ``make c0`` (to 06:42), the A0, B0
  and C0 views (to 07:00) and ``make release-compare`` against the release
  1.1 build (to 07:06).
* ``make release-record RELEASE_STANDING=<release 1.1 build>``, which wrote
  the Release 1.2 record and found every view's sum in the notes;
  ``make release-standing-bad`` failed on a copy of A0's release 1.1 report
  with one recorded input sum changed (``not a release: A0: 1 files read by
  its sign-off changed: build/flow/6_final.def``) and
  ``make release-record-bad`` on notes with one sum changed, as they must.

A first release build, of commit 89acf54, stopped at once in
``make signoff-d0``: the D0 make file is read before ``FLOW_DIR`` is set,
so its prerequisite read ``/6_final.gds``. Its A0 and D0 layouts were
already equal to this build's. Commit 2d90025 names the A0 layout by
``A0_DIR``.

2. Verdict
==========

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  bench        16 of 16 items passed, 186 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  crossings    8 of 8 items passed, 334 s
    PASS  design       14 of 14 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 490 s
    PASS  frozen       5 of 5 items passed, 742 s
    PASS  gatesim      24 of 24 items passed, 747 s
    PASS  rtl          6 of 6 items passed, 757 s
    PASS  placement    4 of 4 items passed, 1219 s
    PASS  lvs          7 of 7 items passed, 1377 s
    PASS  grid         7 of 7 items passed, 1682 s
    PASS  power        4 of 4 items passed, 1818 s
    PASS  parasitics   3 of 3 items passed, 1842 s
    PASS  electrical   13 of 13 items passed, 1843 s
    PASS  slack        42 of 42 items passed, 1849 s
    PASS  corners      11 of 11 items passed, 1849 s
    PASS  macros       15 of 15 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 2015 s
    PASS  ir           2 of 2 items passed, 2333 s
    PASS  constrained  19 of 19 items passed, 4348 s
    PASS  exceptions   3 of 3 items passed, 4348 s
    PASS  clocks       16 of 16 items passed, 4348 s
    PASS  sdc          23 of 23 items passed, 4349 s
    PASS  routing      6 of 6 items passed, 4811 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sneffels_odp_d0: 31 passed; not applicable: antenna, levels, faults

The record check compared the 19 recorded figures of D0 with the release
run's and passed. D0's final DEF, netlist and SPEF are byte for byte those
of the layout judged by the recorded run, and its 11 views equal those
built from that layout, whole files.

3. Own checks of the release build
==================================

``make d0-checks`` passed all nine checks (scan shift and chained flops,
four-state reset, pin order, every pin against A0's, SRAM clock lead 42.9 ps
at FF, hold buffers 3.47%, SLVT 5.8%, utilization 48.06%), and each of the
ten bad inputs failed as it must. ``make d0-equivalence`` ended equivalent.

4. A0, B0 and C0 against release 1.1
====================================

``make release-compare`` found A0's, B0's and C0's final DEF and netlist
equal byte for byte to the release 1.1 build's, and 11 of 11 views of each
equal with the stamps left out. Every file that their release 1.1 runs read
(44, 45 and 48 files) has the same content, each GDS with its dates left
out, so their release 1.1 sign-off stands; they were not judged again.

5. Not checked
==============

A0, B0 and C0 were not run through the sign-off command again in this
build; their standing rests on the equality above. SRAM figures are
estimates, as in every run.
