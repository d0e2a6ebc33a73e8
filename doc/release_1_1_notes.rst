==============================
Sneffels-ODP release 1.1 notes
==============================

.. sectnum::

Release 1.1 hands over three revisions of the ``sneffels_odp`` block, each
with its full set of views: A0, the signed-off layout; B0, the
hold-and-slew ECO on the A0 database; and C0, the prefetch-quiesce
functional ECO on the B0 database. All three were built and judged in one
release build of commit 471126b, the release commit, from a clean clone and
an empty build folder. The Release 1.1 record gives the verdict and main
figures of each revision's sign-off run and the SHA-256 sum of every view
from that build; section 3.1 below gives the same sums. No tag marks the
release commit.

Release build
=============

The release build started from a clean clone of commit 471126b and an
empty build folder, on a 15-core machine with 47 GB, and ran the three
parts of ``make signoff`` one after another, since two whole sign-off runs
at once need more memory than the machine has:

::

    make signoff-a0 SIGNOFF_FLAGS="--release -j 10"
    # while its sign-off run went on, the ECOs and their views:
    make -o build/flow/6_final.odb -o build/flow/6_final.gds b0
    make -o build/flow/6_final.odb -o build/flow/6_final.gds views REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0
    make -o build/flow/6_final.odb -o build/flow/6_final.gds c0
    make -o build/flow/6_final.odb -o build/flow/6_final.gds views REVISION=c0 FLOW_DIR=build/c0 VIEWS_SDC=constraints/b0
    # once signoff-a0 had ended (the ECOs then stood up to date):
    make signoff-b0 SIGNOFF_FLAGS="--release -j 14"
    make signoff-c0 SIGNOFF_FLAGS="--release -j 14"
    make release-record

The three targets do the following:

* ``signoff-a0`` builds the A0 layout (synthesis, floorplan, pins, power
  grid, placement with scan, clock tree, routing, GDS), writes the A0 views,
  runs ``signoff run signoff/sneffels_odp.toml --release`` and the project's
  own checks (``make checks``).
* ``signoff-b0`` runs the B0 ECO on that A0 layout (``make b0``), writes the
  B0 views, runs ``signoff run signoff/sneffels_odp_b0.toml --release``, the
  B0 checks (``make b0-checks``) and the proof of the B0 netlist against
  A0's (``make b0-equivalence``, with ``make b0-equivalence-bad``).
* ``signoff-c0`` applies the C0 patches to a copy of the sources,
  synthesizes C0's reference netlist, runs the C0 ECO on the B0 layout
  (``make c0``: the functional step and two timing rounds), writes the C0
  views, runs ``signoff run signoff/sneffels_odp_c0.toml --release``, the
  C0 checks (``make c0-checks``: moves and budget from B0's placement, scan
  shift, four-state reset, each with its bad input), the proof of C0
  against B0 with every differing point listed (``make c0-equivalence``,
  with ``make c0-equivalence-bad``) and the proof of C0 against the patched
  RTL (``make c0-rtl-equivalence``).

``make release-record`` then wrote the Release 1.1 record from the three
sign-off reports and the views' sum files, and checked that this document
gives every view's sum.

Each revision's figures had been recorded before by a whole sign-off run
with ``--record`` (the sign-off command takes ``--record`` and
``--release`` only in separate runs): A0's by the A0 closure run, B0's by
the whole B0 run of commit d9433ec's build (committed in b25d6a4), C0's by
the whole C0 run (committed in 1d14db1). Each release run compares its
figures with that record.

Results
=======

The three release runs ended with SIGNOFF PASS under the release bars, and
their reports list no check that was not run:

::

    SIGNOFF PASS sneffels_odp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sneffels_odp_b0: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS sneffels_odp_c0: 31 passed; not applicable: antenna, levels, faults

The A0 run took 5,140 s to its last check, the B0 run 5,278 s and the C0
run 4,411 s. Each run's record check compared its figures with the recorded
ones and passed (19, 20 and 20 items), and each recorded figure was equal
to the release run's at the record's precision. The project's own checks of
the three layouts, the B0 and C0 move and change-budget checks with their
bad inputs, the C0 scan and reset checks, the proof of B0 against A0, the
proof of C0 against B0 with its 2,120 differing points all behind the
change list, and the proof of C0 against the patched RTL, each with its
failure on a changed netlist where it has one, all passed in the same
build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A0
     - B0
     - C0
   * - Hold uncertainty, data-net transition limit
     - 5 ps, 160 ps
     - 10 ps, 110 ps
     - 10 ps, 110 ps
   * - Worst setup slack (func, SS)
     - +87.8 ps
     - +87.8 ps
     - +82.3 ps
   * - Worst hold slack (FF, both modes)
     - +9.6 ps
     - +4.6 ps
     - +4.6 ps
   * - Worst data-pin transition (SS)
     - 135.0 ps
     - 106.9 ps
     - 106.9 ps
   * - Clock skew, port skew
     - 25.5 ps, 13.5 ps
     - 25.5 ps, 13.5 ps
     - 25.5 ps, 13.5 ps
   * - Synthesized cells (reference netlist)
     - 76,089
     - 76,089
     - 76,147
   * - Placed cells, cell area
     - 89,948, 13,670.6 um2
     - 89,948, 13,670.9 um2
     - 89,975, 13,673.3 um2
   * - ECO changes against the revision below
     - 
     - 9 cells resized (from A0)
     - 27 cells added (from B0)
   * - Static IR drop
     - 1.11% (7.8 mV)
     - 1.11% (7.8 mV)
     - 1.11% (7.8 mV)
   * - Power at TT on the workload
     - 174.4 mW
     - 174.4 mW
     - 174.4 mW
   * - Lines and branches covered
     - 98.9%, 98.3%
     - 98.9%, 98.3%
     - 98.9%, 98.3%
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 95%
   * - DRC markers in judged rules, router violations
     - 0, 0
     - 0, 0
     - 0, 0

C0's coverage and mutant figures are those of the patched RTL and testbench.
The README's figures for each revision, taken from the runs that recorded
them, are the same as these. The run record in ``runs/`` (Release 1.1
sign-off) gives every check's line of the three runs and the own checks'
output.

Views
=====

Each revision's views are named ``sneffels_odp_a0*``, ``sneffels_odp_b0*``
or ``sneffels_odp_c0*`` and are built in ``build/flow/views/``,
``build/b0/views/`` and ``build/c0/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - View
   * - ``.gds``
     - Layout of the block, with the SRAM macros as the kit's abstracts.
   * - ``.lef``
     - Abstract: outline, pins and obstructions.
   * - ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models, one corner to a session, from the functional
       constraints without input drivers.
   * - ``.v``
     - Final netlist, scan chains stitched, without fillers and taps.
   * - ``_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics: one extraction of the routed layout (OpenROAD's, as
       sign-off reads it), one file for each corner.
   * - ``_func.sdc``, ``_shift.sdc``
     - The block's constraints by mode, as signed off.

The LEF, the timing models and the constraints are also committed in
``views/`` and compared with the release build by sign-off's ``rebuilt``
check (6 of 6 in each run). The GDS, netlist and parasitics are not
committed. The Sneffels-ODP integration notes say how the parent level uses
each view, and what differs between the revisions.

The GDS carries the time at which it was written in its library and
structure headers, and each SPEF in its ``*DATE`` line, so the sums of those
files differ from release 1.0's and from those of any other build of the
same commit. ``make views-compare`` compares two builds' views with those
stamps left out. Against the views of the release 1.0 build (A0 and B0) and
of the judged C0 layout (C0), every view of this build is equal: the LEF,
timing models, netlists and constraints byte for byte, the GDS with its 207
date records zeroed and the SPEF without its date line (run record in
``runs/``, Release 1.1 sign-off).

Sums
----

The SHA-256 sum of each view of the release build, as in the Release 1.1
record (``make release-record`` checks that this section gives each one):

A0:

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_a0.gds        layout (GDS), macros as abstracts                       7fb26c5e6001c40ff1f9e9e18e5c7a9ef4b8f3bcde07faf5aa11f6887b6429ee
sneffels_odp_a0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_a0.v          final netlist, scan stitched, without fillers and taps  e2070b75ad544b2c2a3109599670373551bdf3ff042e7ae90266f25629edf79d
sneffels_odp_a0_ss.lib     timing model at SS                                      6be6805667c4016220c67d1fc051c11931a0baf7067735d199b50895522966dc
sneffels_odp_a0_tt.lib     timing model at TT                                      0ed256ddab70380df51f47f8bc4e391fbb3b936e22ab81eaff0edaf8ce983abf
sneffels_odp_a0_ff.lib     timing model at FF                                      2cbbb1fb1870f3b24a8ba7328ec151317bdbf7eb9542031caf2df3a3b315a058
sneffels_odp_a0_ss.spef    parasitics for SS                                       252fe7eb71c42315892d660d759aa63ce1031d092b2e55bb08c6272f7cb0188e
sneffels_odp_a0_tt.spef    parasitics for TT                                       252fe7eb71c42315892d660d759aa63ce1031d092b2e55bb08c6272f7cb0188e
sneffels_odp_a0_ff.spef    parasitics for FF                                       252fe7eb71c42315892d660d759aa63ce1031d092b2e55bb08c6272f7cb0188e
sneffels_odp_a0_func.sdc   constraints, functional mode                            62a1f032fd80c2224c558f88a5c91d3268b8f94e916ad7c8d9c64bba39fc4100
sneffels_odp_a0_shift.sdc  constraints, scan shift mode                            788024781eda9bf9d8817ee0c8a8f766ddacb92a6218062ea0f8dbd0747d753b
=========================  ======================================================  ================================================================

B0:

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_b0.gds        layout (GDS), macros as abstracts                       99c2100106be34fcad88d62bfba22fc437a0423acd4f3ac51b3859809d45ecac
sneffels_odp_b0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_b0.v          final netlist, scan stitched, without fillers and taps  d74256d6658adbb2593c560b48e028aeb5d516161817aef9b97783e4938155ae
sneffels_odp_b0_ss.lib     timing model at SS                                      6bd451a535ea6cc7719f5381a989e83fea82c6ec2b9e8a6aad8f908b27f1b7b6
sneffels_odp_b0_tt.lib     timing model at TT                                      3c694b9628ec7d40cb95698d52c7d954c50e262b00628d13c4d531fa58e46393
sneffels_odp_b0_ff.lib     timing model at FF                                      b40514792d6190f3336edc1f2af9e823d7773c7436e8d60b1ff10587fb3fc152
sneffels_odp_b0_ss.spef    parasitics for SS                                       756a8fe42ac812d4eeceffaea9c74236c7616632ea4f9e1fab4cdeeaad35873f
sneffels_odp_b0_tt.spef    parasitics for TT                                       756a8fe42ac812d4eeceffaea9c74236c7616632ea4f9e1fab4cdeeaad35873f
sneffels_odp_b0_ff.spef    parasitics for FF                                       756a8fe42ac812d4eeceffaea9c74236c7616632ea4f9e1fab4cdeeaad35873f
sneffels_odp_b0_func.sdc   constraints, functional mode                            55445b94812e10b584b9d2a37f1a128c9089ceacf9de45315bddf72688df5cd4
sneffels_odp_b0_shift.sdc  constraints, scan shift mode                            ea4b58b9adef0babe16286dbefc47fa69ff4d834e0c3b86d50568a271ff2e0f8
=========================  ======================================================  ================================================================

C0:

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_c0.gds        layout (GDS), macros as abstracts                       4a43459921fcad9f9e702356279e2210f9b2eecf92f947a10ee9eb522c5be21d
sneffels_odp_c0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_c0.v          final netlist, scan stitched, without fillers and taps  2e1dcf0d6717dc8e4d2fb4461821b3974003bf151efb1804b8cf682d1d99eead
sneffels_odp_c0_ss.lib     timing model at SS                                      32e7ef4993bbcf97b3163c3e33aa007dfffc2cd1ffb469c6bf6dd3d0412714c8
sneffels_odp_c0_tt.lib     timing model at TT                                      c24abe77555007acbc3769c0c19338b5631e48c6449c8f8ca2ef21040afe640f
sneffels_odp_c0_ff.lib     timing model at FF                                      cba89c6f3eadc9f6beccc35d4003e2a31205ef7a7ec1abbef9c5f606ee52e3b2
sneffels_odp_c0_ss.spef    parasitics for SS                                       a52fc0ca86795ea504b4184844fd51cd06b67563e96dbd99cbc6d6d832d369fc
sneffels_odp_c0_tt.spef    parasitics for TT                                       a52fc0ca86795ea504b4184844fd51cd06b67563e96dbd99cbc6d6d832d369fc
sneffels_odp_c0_ff.spef    parasitics for FF                                       a52fc0ca86795ea504b4184844fd51cd06b67563e96dbd99cbc6d6d832d369fc
sneffels_odp_c0_func.sdc   constraints, functional mode                            8d5feafd07207b320b5bb448076e9d39cb17c58b69aea7ad9af6a9293342b7c6
sneffels_odp_c0_shift.sdc  constraints, scan shift mode                            d109231aa9ec362f8d29c8659421c81cfdfcdb856b43214d81ca90d36bfbbfc3
=========================  ======================================================  ================================================================


What changed since release 1.0
==============================

* Revision C0 is new: ``CONTROL.prefetch_enable`` = 0 becomes a condition
  held while the register is 0, and ``STATUS`` bit 2, ``prefetch_idle``,
  reads 1 when prefetching is disabled and no prefetch entry is open
  (Sneffels-ODP specification, section 10; Sneffels-ODP interface, section
  8). It is a functional ECO of 27 added cells on the B0 database, with no
  B0 cell moved, removed or resized, timed at B0's figures. The ports, pins,
  outline, clock tree, power grid and scan chains are B0's.
* A0 and B0 are unchanged: their sources, scripts, layouts and views
  rebuild as in release 1.0, and their release runs gave the recorded
  figures.
* The testbench drives the register-port inputs from a module process,
  which the gate simulation of C0's routed netlist needed (run record, Whole
  sign-off of revision C0); the A0 and B0 runs take the same testbench and
  pass.
* Documents: the specification's opening gives the corrected planned size
  (about 76,500 cells); the README and the release 1.0 notes name the
  release commit and claim no tag; the congestion picture marks the gcell
  edges that the flow's own global route left over capacity; the README and
  integration notes give the power split of the sign-off report and an
  estimate with the SRAMs at their specified figures.

C0 for the parent level
=======================

A parent that moves from B0 to C0 keeps its floorplan, routing to the block
and constraints, swaps the ``sneffels_odp_b0`` files for the
``sneffels_odp_c0`` ones and times the chip again. The LEF equals B0's but
for its file name. Software that must tell C0 from B0 cannot read it from
``ID``, which is unchanged; it writes ``CONTROL.prefetch_enable`` = 0 with no
prefetch open and reads ``STATUS.prefetch_idle``, which is 1 only in C0. The
Sneffels-ODP integration notes list what differs at the ports, the registers
and the views.

Known limitations
=================

These hold for the revisions named and are listed in the README with their
reasons:

* All revisions: the SRAM macros have typical-only timing views; paths
  through them rest on those views with a 10% derate and are estimates.
* All revisions: the power of 174.4 mW and the static IR drop count each
  SRAM at its Liberty power on the workload plus its specified power,
  136.9 mW for the 21 SRAMs against the specified 42.5 mW, so the drop is
  pessimistic. The Sneffels-ODP integration notes (section 5, Power) give
  the split and an estimate of about 80 mW with the SRAMs at the specified
  figures.
* All revisions: the timing models leave out path exceptions written with
  ``-to`` and model the functional mode only; scan shift is timed flat.
* All revisions: the DRC deck was run on the windows that the sign-off
  command draws, not on the whole die.
* All revisions: the flow reads hold at the DMA request inputs up to 17 ps
  better than sign-off at global route, more than its 7 ps repair margin;
  the paths pass sign-off with room, but the margin does not cover them.
* All revisions: two mutants survive the bench and are argued equivalent,
  not proved; one claim-rule branch is reached by no run and is argued
  unreachable.
* All revisions: the cell count is about 52% over the first estimate of
  50,000; the locked size check takes 100,000 as the planned size.
* All revisions: the GDS and SPEF sums change from build to build with
  their time stamps (section 3).
* C0: the testbench checks some edges that the specification leaves
  unobservable at their tightest bound, and does not exercise the
  counter-carry delay of a register access or a request synchronizer that
  resolves one edge later. The C0 protocol models leave out the offer and
  push registers, the candidate queue, the register port's timing and the
  resets, and two of their runs are cut down.
