==============================
Sneffels-ODP release 1.0 notes
==============================

.. sectnum::

Release 1.0 hands over two revisions of the ``sneffels_odp`` block, each with
its full set of views: A0, the signed-off layout, and B0, the hold-and-slew
ECO on the A0 database. Both were built and judged in one release build of
commit b25d6a4, the release commit. The Release 1.0 record
gives the verdict and main figures of each revision's sign-off run and the
SHA-256 sum of every view from that build.

Release build
=============

The release build started from a clean clone of commit b25d6a4 and an empty
build folder, and ran the two halves of ``make signoff`` one after the
other, since two whole sign-off runs at once need more memory than the
machine's 47 GB:

::

    make signoff-a0 SIGNOFF_FLAGS="--release -j 10"
    # while its sign-off run went on, the B0 ECO and views:
    make -o build/flow/6_final.odb -o build/flow/6_final.gds b0
    make -o build/flow/6_final.odb -o build/flow/6_final.gds views REVISION=b0 FLOW_DIR=build/b0 VIEWS_SDC=constraints/b0
    # once signoff-a0 had ended (the ECO then stood up to date):
    make signoff-b0 SIGNOFF_FLAGS="--release -j 14"
    make release-record

The two targets do the following:

* ``signoff-a0`` builds the A0 layout (synthesis, floorplan, pins, power
  grid, placement with scan, clock tree, routing, GDS), writes the A0 views,
  runs ``signoff run signoff/sneffels_odp.toml --release`` and the project's
  own checks (``make checks``).
* ``signoff-b0`` runs the B0 ECO on that A0 layout (``make b0``), writes the
  B0 views, runs ``signoff run signoff/sneffels_odp_b0.toml --release``, the
  B0 checks (``make b0-checks``: moves, change budget, and the A0 checks on
  the B0 layout), and the proof of the B0 netlist against A0's
  (``make b0-equivalence``) with its failure on a changed netlist
  (``make b0-equivalence-bad``).

``make release-record`` then wrote the Release 1.0 record from the two
sign-off reports and the views' sum files. Two earlier release builds of the
same commit came to no verdict and are not counted: the first stopped when
the build disk filled with old experiment folders, and the second ended
before its A0 verdict when the machine was shut down, which also emptied
the build disk. The build above started again from
a new clean clone and an empty folder.

Before the release build, each revision's figures had been recorded by a
whole sign-off run with ``--record`` (the sign-off command takes
``--record`` and ``--release`` only in separate runs): A0's by the A0
closure run, B0's by the whole B0 run of commit d9433ec's build, committed
in b25d6a4. The release runs compare their figures with that record.

Results
=======

Both release runs ended with SIGNOFF PASS under the release bars, and
their reports list no check that was not run:

::

    SIGNOFF PASS sneffels_odp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sneffels_odp_b0: 31 passed; not applicable: antenna, levels, faults

The A0 run took 4,886 s to its last check and the B0 run 4,684 s. Each
run's record check compared its figures with the recorded ones and passed
(19 and 20 items); every figure was equal to its record. The project's own
checks of both layouts, the B0 move and change-budget checks with their bad
inputs, and the proof of B0 against A0 with its failure on a changed netlist
all passed in the same build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - B0
   * - Hold uncertainty, data-net transition limit
     - 5 ps, 160 ps
     - 10 ps, 110 ps
   * - Worst setup slack (func, SS)
     - +87.8 ps
     - +87.8 ps
   * - Worst hold slack (FF, both modes)
     - +9.6 ps
     - +4.6 ps
   * - Worst data-pin transition (SS)
     - 135.0 ps
     - 106.9 ps
   * - Clock skew, port skew
     - 25.5 ps, 13.5 ps
     - 25.5 ps, 13.5 ps
   * - Placed cells, cell area
     - 89,948, 13,670.6 um2
     - 89,948, 13,670.9 um2
   * - Static IR drop
     - 1.11% (7.8 mV)
     - 1.11% (7.8 mV)
   * - Power at TT on the workload
     - 174.4 mW
     - 174.4 mW
   * - DRC markers in judged rules, router violations
     - 0, 0
     - 0, 0

The README's figures, taken from the A0 closure run and the whole B0 run
of the d9433ec build, are the same as these. The run record in ``runs/``
(Release 1.0 sign-off) gives every check's line of both runs and the own
checks' output.

Views
=====

Each revision's views are named ``sneffels_odp_a0*`` or ``sneffels_odp_b0*``
and are built in ``build/flow/views/`` and ``build/b0/views/``:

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
check. The GDS, netlist and parasitics are not committed; their sums are in
the Release 1.0 record. The Sneffels-ODP integration notes say how the
parent level uses each view.

A0 and B0
=========

B0 differs from A0 only by cell sizes, on the same ports, pins, outline,
clock tree, power grid and logic. It is timed at 10 ps of hold uncertainty
(5 ps in A0) and a data-net transition limit of 110 ps (160 ps in A0), with
every other figure as A0. The ECO needed no hold cell; it resized 9 cells
(10 resizes, in two rounds, the largest move 1.08 um) to bring under 110 ps
the 114 data pins of A0 that its own timing read over that limit. The LEF
of the two revisions is the same; the timing models, parasitics, netlist
and constraints differ. A parent that moves from A0 to B0 keeps its
floorplan and routing to the block, swaps the files, and times the chip
again.

Known limitations
=================

These hold for both revisions and are listed in the README with their
reasons:

* The SRAM macros have typical-only timing views; paths through them rest
  on those views with a 10% derate and are estimates.
* The power of 174.4 mW and the static IR drop count each SRAM at its
  Liberty power on the workload plus its specified power, 136.9 mW for the
  21 SRAMs against the specified 42.5 mW, so the drop is pessimistic. The
  Sneffels-ODP integration notes (section 5, Power) give the split and an
  estimate of about 80 mW with the SRAMs at the specified figures.
* The timing models leave out path exceptions written with ``-to`` and
  model the functional mode only; scan shift is timed flat.
* The DRC deck was run on the windows that the sign-off command draws, not
  on the whole die.
* The flow reads hold at the DMA request inputs up to 17 ps better than
  sign-off at global route, more than its 7 ps repair margin; the paths
  pass sign-off with room, but the margin does not cover them.
* Two mutants survive the bench and are argued equivalent, not proved; one
  claim-rule branch is reached by no run and is argued unreachable.
* The cell count is about 52% over the first estimate of 50,000; the locked
  size check takes 100,000 as the planned size.
