==============================
Sneffels-ODP release 1.2 notes
==============================

.. sectnum::

Release 1.2 hands over four revisions of the ``sneffels_odp`` block, each
with its full set of views: A0, the signed-off layout; B0, the
hold-and-slew ECO on the A0 database; C0, the prefetch-quiesce functional
ECO on the B0 database; and D0, new in this release, the C0 function laid
out again at 0.832 ns (1.202 GHz) on A0's outline, pins and M9 straps. All
four were built in one release build of commit 2d90025, the release commit,
from a clean clone and an empty build folder, and D0 was judged there with
the release bars. The Release 1.2 record gives the verdict and main figures
of each revision's sign-off run and the SHA-256 sum of every view from that
build; section 3.1 below gives the same sums. No tag marks the release
commit.

Release build
=============

The release build started from a clean clone of commit 2d90025 and an
empty build folder, on a 15-core machine with 47 GB, and ran:

::

    make c0-sources
    make gds THREADS=8 &                      # A0, D0's frozen reference
    make d0 THREADS=8 &                       # D0
    wait
    make -o build/flow/6_final.odb -o build/flow/6_final.gds signoff-d0 SIGNOFF_FLAGS="--release -j 12" &
    # while D0's sign-off run went on, the ECOs and the other views:
    make -o build/flow/6_final.odb -o build/flow/6_final.gds -o build/c0/src.hash b0
    make -o build/flow/6_final.odb -o build/flow/6_final.gds -o build/c0/src.hash c0
    make -o build/flow/6_final.odb -o build/flow/6_final.gds views
    make -o build/flow/6_final.odb -o build/flow/6_final.gds views REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0
    make -o build/flow/6_final.odb -o build/flow/6_final.gds views REVISION=c0 FLOW_DIR=build/c0 VIEWS_SDC=constraints/b0
    make release-compare RELEASE_STANDING=<release 1.1 build>
    wait
    make release-record RELEASE_STANDING=<release 1.1 build>

``signoff-d0`` builds the D0 layout if needed (C0's patched sources
synthesized at 0.832 ns, floorplan, pins, power grid, placement with scan,
clock tree, routing, GDS), writes the D0 views, runs ``signoff run
signoff/sneffels_odp_d0.toml --release``, D0's own checks (``make
d0-checks``: scan shift, four-state reset, pin order and every pin against
A0's, SRAM clock lead at FF, hold buffers, SLVT share and utilization, each
with its bad input) and the proof of D0's final netlist against C0's patched
RTL (``make d0-equivalence``).

D0's figures had been recorded before by a whole sign-off run with
``--record`` (run record, Whole sign-off of revision D0; committed in
89acf54), which its release run compares against. A first release build, of
commit 89acf54, built A0 and D0 equal to those of this build but stopped at
``make signoff-d0``, whose prerequisite named the A0 layout by a make
variable that was not yet set; commit 2d90025 fixed the target.

A0, B0 and C0 were not judged again. Their release 1.1 sign-off stands,
because every database, netlist and view of theirs in this build equals
release 1.1's and every file that their release 1.1 runs read is unchanged
(section 2.2).

Results
=======

D0
--

D0's release run ended with SIGNOFF PASS under the release bars, and its
report lists no check that was not run:

::

    SIGNOFF PASS sneffels_odp_d0: 31 passed; not applicable: antenna, levels, faults

It took 4,811 s to its last check at 12 jobs. Its record check compared its
figures with the recorded ones and passed (19 of 19 items), and every
recorded figure was equal to the release run's at the record's precision.
The layout of the release build is the judged one: its final DEF, netlist
and SPEF are byte for byte those of the recorded run's layout, and its views
equal those built from that layout, whole files. D0's own checks passed in
the same build, each with its bad input failing as it must, and the proof of
D0's final netlist against C0's patched RTL ended equivalent.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - D0
   * - ``core_clk``, hold uncertainty, data-net transition limit
     - 0.832 ns, 10 ps, 110 ps
   * - Worst setup slack (func, SS)
     - +18.15 ps, the ``core_rst_n`` recovery; +33.2 ps on register paths
   * - Worst hold slack (FF, both modes)
     - +7.9 ps
   * - Clock skew, port skew
     - 30.6 ps, 14.8 ps
   * - Synthesized cells, placed cells, cell area
     - 77,089, 97,322, 14,402.8 um2
   * - SLVT share, hold buffers (own checks)
     - 5.8% of cells, 3.47% of cell area
   * - Least SRAM clock lead at FF (own check)
     - 42.9 ps
   * - Static IR drop
     - 1.48% (10.35 mV)
   * - Power at TT on the workload
     - 209.8 mW (standard cells 45.9 mW, SRAMs 163.9 mW)
   * - Lookups per ns, hit latency
     - 1.2019, 5 cycles
   * - Lines and branches covered, mutants
     - 98.9%, 98.3%; 96.7%, 95%
   * - DRC markers in judged rules, router violations
     - 0, 0

The run record in ``runs/`` (Release 1.2 sign-off) gives every check's line
and the own checks' output.

A0, B0 and C0
-------------

``make release-compare`` held each of A0, B0 and C0 of this build to the
release 1.1 build: the final DEF and the final netlist are equal byte for
byte, and all 11 views of each revision are equal with the stamps left out
(the LEF, timing models, netlist and constraints byte for byte, the GDS with
its dates zeroed, the SPEF without its ``*DATE`` line).

``make release-record`` then read the report of each revision's release 1.1
run and compared every file that the run read (44 files for A0, 45 for B0
and 48 for C0: the RTL, the testbench and macro models, the constraints, the
configuration and its limits, the committed views and the layout files)
with this build. None differs; each GDS differs from release 1.1's only in
its dates, and is compared with them left out. Their release 1.1 sign-off
therefore stands, with the verdicts and figures that the Release 1.1 record
gives (A0: 30 checks passed; B0 and C0: 31 passed). The Release 1.2 record
lists them from those reports.

Views
=====

Each revision's views are named ``sneffels_odp_a0*``, ``sneffels_odp_b0*``,
``sneffels_odp_c0*`` or ``sneffels_odp_d0*`` and are built in
``build/flow/views/``, ``build/b0/views/``, ``build/c0/views/`` and
``build/d0/views/``:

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
``views/`` and compared with a fresh build by sign-off's ``rebuilt`` check.
The GDS, netlist and parasitics are not committed. The Sneffels-ODP
integration notes say how the parent level uses each view, and what differs
between the revisions.

From this release on, the GDS is written with the dates of its library and
structure records set to zero and each SPEF with an empty ``*DATE``, so a
rebuild of the release commit gives the sums below for every view, and
``make views-compare`` compares whole files. The GDS and SPEF sums of A0, B0
and C0 therefore differ from those of release 1.1, whose files carry the
time at which they were written; with those stamps left out
(``VIEWS_STAMPS=aside``) every view is equal to release 1.1's.

Sums
----

The SHA-256 sum of each view of the release build, as in the Release 1.2
record (``make release-record`` checks that this section gives each one):

A0:

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_a0.gds        layout (GDS), macros as abstracts                       6e9c5491f184bc51e92496a8d00b92e55e230f93b24d8d95861d29d39637bd81
sneffels_odp_a0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_a0.v          final netlist, scan stitched, without fillers and taps  e2070b75ad544b2c2a3109599670373551bdf3ff042e7ae90266f25629edf79d
sneffels_odp_a0_ss.lib     timing model at SS                                      6be6805667c4016220c67d1fc051c11931a0baf7067735d199b50895522966dc
sneffels_odp_a0_tt.lib     timing model at TT                                      0ed256ddab70380df51f47f8bc4e391fbb3b936e22ab81eaff0edaf8ce983abf
sneffels_odp_a0_ff.lib     timing model at FF                                      2cbbb1fb1870f3b24a8ba7328ec151317bdbf7eb9542031caf2df3a3b315a058
sneffels_odp_a0_ss.spef    parasitics for SS                                       5f20a475dbe1ec23dad07746a07c839b69e6ef65e9156c210178097692d34fc8
sneffels_odp_a0_tt.spef    parasitics for TT                                       5f20a475dbe1ec23dad07746a07c839b69e6ef65e9156c210178097692d34fc8
sneffels_odp_a0_ff.spef    parasitics for FF                                       5f20a475dbe1ec23dad07746a07c839b69e6ef65e9156c210178097692d34fc8
sneffels_odp_a0_func.sdc   constraints, functional mode                            62a1f032fd80c2224c558f88a5c91d3268b8f94e916ad7c8d9c64bba39fc4100
sneffels_odp_a0_shift.sdc  constraints, scan shift mode                            788024781eda9bf9d8817ee0c8a8f766ddacb92a6218062ea0f8dbd0747d753b
=========================  ======================================================  ================================================================

B0:

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_b0.gds        layout (GDS), macros as abstracts                       e2d8f1b7c3c4c3f60cfd8c739ac1765996252132b3023658cf6652bd7e86fedb
sneffels_odp_b0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_b0.v          final netlist, scan stitched, without fillers and taps  d74256d6658adbb2593c560b48e028aeb5d516161817aef9b97783e4938155ae
sneffels_odp_b0_ss.lib     timing model at SS                                      6bd451a535ea6cc7719f5381a989e83fea82c6ec2b9e8a6aad8f908b27f1b7b6
sneffels_odp_b0_tt.lib     timing model at TT                                      3c694b9628ec7d40cb95698d52c7d954c50e262b00628d13c4d531fa58e46393
sneffels_odp_b0_ff.lib     timing model at FF                                      b40514792d6190f3336edc1f2af9e823d7773c7436e8d60b1ff10587fb3fc152
sneffels_odp_b0_ss.spef    parasitics for SS                                       f5e8c0d9165fe17eaf0d56a44c831ae4abbb29410200cdb028937ada1f89b874
sneffels_odp_b0_tt.spef    parasitics for TT                                       f5e8c0d9165fe17eaf0d56a44c831ae4abbb29410200cdb028937ada1f89b874
sneffels_odp_b0_ff.spef    parasitics for FF                                       f5e8c0d9165fe17eaf0d56a44c831ae4abbb29410200cdb028937ada1f89b874
sneffels_odp_b0_func.sdc   constraints, functional mode                            55445b94812e10b584b9d2a37f1a128c9089ceacf9de45315bddf72688df5cd4
sneffels_odp_b0_shift.sdc  constraints, scan shift mode                            ea4b58b9adef0babe16286dbefc47fa69ff4d834e0c3b86d50568a271ff2e0f8
=========================  ======================================================  ================================================================

C0:

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_c0.gds        layout (GDS), macros as abstracts                       3d8f8d0c0f0f10cd089d537ac9b9403ad735c9e389e1b8992074662cd69276ee
sneffels_odp_c0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_c0.v          final netlist, scan stitched, without fillers and taps  2e1dcf0d6717dc8e4d2fb4461821b3974003bf151efb1804b8cf682d1d99eead
sneffels_odp_c0_ss.lib     timing model at SS                                      32e7ef4993bbcf97b3163c3e33aa007dfffc2cd1ffb469c6bf6dd3d0412714c8
sneffels_odp_c0_tt.lib     timing model at TT                                      c24abe77555007acbc3769c0c19338b5631e48c6449c8f8ca2ef21040afe640f
sneffels_odp_c0_ff.lib     timing model at FF                                      cba89c6f3eadc9f6beccc35d4003e2a31205ef7a7ec1abbef9c5f606ee52e3b2
sneffels_odp_c0_ss.spef    parasitics for SS                                       c622669ee9782be7eb45ff38fde51bc61aa0d585d663477c1043c3addf6361cf
sneffels_odp_c0_tt.spef    parasitics for TT                                       c622669ee9782be7eb45ff38fde51bc61aa0d585d663477c1043c3addf6361cf
sneffels_odp_c0_ff.spef    parasitics for FF                                       c622669ee9782be7eb45ff38fde51bc61aa0d585d663477c1043c3addf6361cf
sneffels_odp_c0_func.sdc   constraints, functional mode                            8d5feafd07207b320b5bb448076e9d39cb17c58b69aea7ad9af6a9293342b7c6
sneffels_odp_c0_shift.sdc  constraints, scan shift mode                            d109231aa9ec362f8d29c8659421c81cfdfcdb856b43214d81ca90d36bfbbfc3
=========================  ======================================================  ================================================================

D0:

=========================  ======================================================  ================================================================
File                       View                                                    SHA-256
=========================  ======================================================  ================================================================
sneffels_odp_d0.gds        layout (GDS), macros as abstracts                       e9bffd39306a85f265f7d024720ca325c477c0343f159441ed4d6318cb22f0be
sneffels_odp_d0.lef        abstract (LEF)                                          0c5f6039247e8f4b72258f99e3b204edfa7fd1837c4a0f6ea5843e2557841afc
sneffels_odp_d0.v          final netlist, scan stitched, without fillers and taps  40c3b09417859fcbeaa4fe56a146be452dec4bbb5db7604a63ae8dc012fd4f98
sneffels_odp_d0_ss.lib     timing model at SS                                      d6addf38540b48d098f0fec98fb384df497922b08abd1fdf1576a25e2073d196
sneffels_odp_d0_tt.lib     timing model at TT                                      31b9a15735bce16faec9f4b2a82c4882627531771e0bd30700095a4733d91c3a
sneffels_odp_d0_ff.lib     timing model at FF                                      3a8b2b298f37daa15180c91aae7593d630543beec0451e4afab71b9381281019
sneffels_odp_d0_ss.spef    parasitics for SS                                       4c4647e8e63c805834c5d97a810f6d4b74866182928feb35680472f63416887b
sneffels_odp_d0_tt.spef    parasitics for TT                                       4c4647e8e63c805834c5d97a810f6d4b74866182928feb35680472f63416887b
sneffels_odp_d0_ff.spef    parasitics for FF                                       4c4647e8e63c805834c5d97a810f6d4b74866182928feb35680472f63416887b
sneffels_odp_d0_func.sdc   constraints, functional mode                            0fd4177e5aadd55b6a0b9fa1e361e5053ce9d08a9cd8489e0687a26a98134543
sneffels_odp_d0_shift.sdc  constraints, scan shift mode                            49a8b12e9c8cb88416befe4b7e859ed588b3f61e706a0f3e8315e20bcdbe21b9
=========================  ======================================================  ================================================================

What changed since release 1.1
==============================

* Revision D0 is new: the C0 function with ``core_clk`` at 0.832 ns, B0's
  hold and slew figures, the port budgets outside the block unchanged, and
  the SRAM powers for the IR analysis scaled to 1.2 GHz (Sneffels-ODP
  specification, section 11). C0's RTL is synthesized at 0.832 ns and laid
  out anew with A0's macro places; the outline, ports, pins, pin order and
  M9 straps are A0's.
* A0, B0 and C0 are unchanged: their sources, constraints, layouts,
  netlists and views rebuild as in release 1.1, the GDS and SPEF with their
  stamps aside. The layout scripts now take their settings file and
  constraints folder from make, which leaves A0's stages byte for byte as
  before.
* View sums repeat from build to build (section 3).
* The views check finds a port's net by the port's name, so its bad input
  fails on the missing net again instead of stopping.
* Continuous integration also runs D0's lock, design and testbench checks,
  the testbench at 0.832 ns.

D0 for the parent level
=======================

A parent that takes D0 keeps its floorplan, pin routing and power grid,
since the outline, pins and M9 straps equal A0's, swaps the files for the
``sneffels_odp_d0`` ones, runs ``core_clk`` at 0.832 ns and times the chip
again with the D0 models and parasitics. It still gives the block's ports
the specification's budgets outside the block. The registers and the cycle
behaviour are C0's. The Sneffels-ODP integration notes list what differs.

Known limitations
=================

These hold for the revisions named and are listed in the README with their
reasons:

* All revisions: the SRAM macros have typical-only timing views; paths
  through them rest on those views with a 10% derate and are estimates.
* All revisions: the power and the static IR drop count each SRAM at its
  Liberty power on the workload plus its specified power, so the drop is
  pessimistic (A0, B0 and C0: 174.4 mW and 1.11%; D0: 209.8 mW and 1.48%).
* All revisions: the timing models leave out path exceptions written with
  ``-to`` and model the functional mode only; scan shift is timed flat.
* All revisions: the DRC deck was run on the windows that the sign-off
  command draws, not on the whole die.
* A0, B0 and C0: the flow read hold at the DMA request inputs up to 17 ps
  better than sign-off at global route on an A0 layout, more than the 7 ps
  repair margin; the paths pass sign-off with room. D0 repairs them with
  20 ps.
* All revisions: two mutants survive the testbench and are argued
  equivalent, not proved; one claim-rule branch is reached by no run and is
  argued unreachable.
* All revisions: the cell count is about 52% over the first estimate of
  50,000; the locked size check takes 100,000 as the planned size.
* A0, B0 and C0: the GDS and SPEF sums of release 1.1 and earlier cannot be
  rebuilt, since those files carried their time of writing.
* C0 and D0: the testbench checks some edges that the specification leaves
  unobservable at their tightest bound, and does not exercise the
  counter-carry delay of a register access or a request synchronizer that
  resolves one edge later. The C0 protocol models leave out the offer and
  push registers, the candidate queue, the register port's timing and the
  resets, and two of their runs are cut down.
* D0: the testbench fails its review_cases run at 0.833 ns, whose half
  periods its clock generator rounds to 0.417 ns; D0 runs at 0.832 ns, and
  ``make d0-bench-0833`` reproduces the failure.
* D0: its hold repair margins rest on the correlation measured on two
  layouts.
