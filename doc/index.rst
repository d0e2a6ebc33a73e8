======================
Sneffels-ODP documents
======================

Sneffels-ODP is the translation prefetch and page-fault replay engine of a
400G RDMA NIC. Its documents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Document
     - File
     - Contents
   * - Sneffels-ODP specification
     - `specification.rst <specification.rst>`_
     - Design, pipeline, miss, fault and order rules, floorplan, clocking,
       budgets and the B0, C0, D0, E0, E1 and F0 revisions, with E0's spare plan
       and the table of what A0 to E1 do where F0 is mended.
   * - Sneffels-ODP interface
     - `interface.rst <interface.rst>`_
     - Ports, transfers, registers, the outcome where requests meet, resets
       at the ports, and what C0 and E1 change (E1's ``CONTROL.replay_hold``),
       as F0 builds them.
   * - Sneffels-ODP integration notes
     - `integration.rst <integration.rst>`_
     - Clocks, resets, pins, port budgets, power, scan, stalls and hand-off
       views.
   * - Protocol models
     - `models.rst <models.rst>`_
     - The models of the messages and of the pipeline, what they check, and
       their runs with the C0 and E1 rules.
   * - Sneffels-ODP design review
     - `design_review.rst <design_review.rst>`_
     - Findings of the plan reviews, their fixes and the runs that cover
       them.
   * - Sneffels-ODP release 1.2 notes
     - `release_1_2_notes.rst <release_1_2_notes.rst>`_
     - What release 1.2 hands over for revisions A0, B0, C0 and the new D0,
       how the release build was run, its results, every view's SHA-256 sum
       and the known limitations.
   * - Release 1.2 record
     - `release_1_2_record.rst <release_1_2_record.rst>`_
     - D0's release run and the standing runs of A0, B0 and C0, their
       verdicts and figures and the SHA-256 sum of every view, written by
       ``scripts/release_record.py``.
   * - Sneffels-ODP release 1.1 notes
     - `release_1_1_notes.rst <release_1_1_notes.rst>`_
     - What release 1.1 hands over for revisions A0, B0 and C0, how the
       release build was run, its results, every view's SHA-256 sum and the
       known limitations.
   * - Release 1.1 record
     - `release_1_1_record.rst <release_1_1_record.rst>`_
     - The three release runs' verdicts and figures and the SHA-256 sum of
       every view, written by ``scripts/release_record.py``.
   * - Sneffels-ODP release 1.0 notes
     - `release_1_0_notes.rst <release_1_0_notes.rst>`_
     - What release 1.0 hands over for revisions A0 and B0, how the release
       build was run, its results and the known limitations.
   * - Release 1.0 record
     - `release_1_0_record.rst <release_1_0_record.rst>`_
     - Both release runs' verdicts and figures and the SHA-256 sum of every
       view, written by ``scripts/release_record.py``.
