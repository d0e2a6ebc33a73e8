=======================
Sneffels-ODP interface
=======================

.. sectnum::

Sneffels-ODP translates the virtual addresses of DMA requests for a 400G RDMA
NIC. It accepts one translation request per ``core_clk`` cycle and answers a
request that hits its cache five cycles later. A request that misses is sent
to the PCIe hub as an ATS translation request, and the pages ahead of a
confident stream are fetched the same way. A request whose page is not
present is parked in a replay queue, a PRI page request is sent, and the
request is looked up again once the host has answered. A 32-bit register port
on its own clock holds the enables, the prefetch threshold and the event
counters. The internal design is described in the Sneffels-ODP specification.

Edges are rising edges of ``core_clk`` unless a port belongs to the register
port, and "edge t" is the edge at which a transfer is sampled. Directions are
seen from the block. ``TRACKER_DEPTH`` is the number of tracker entries, 24
unless the top is built with another value (24 to 40). Sections 1 to 7,
with the C0 and E1 revision sections, give revision F0. Where revisions A0
to E1 differ from F0 in sections 1 to 7, the specification lists it in its
F0 revision section.

Ports
=====

Clocks, resets and scan
-----------------------

The clocks, resets and scan ports are placed on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (1.202 GHz in D0).
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. Resets the translation logic, the
       configuration registers and the counters.
   * - ``csr_clk``
     - in
     - 1
     -
     - Register-port clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``csr_rst_n``
     - in
     - 1
     - asynchronous
     - Register-port reset, active low. Resets both sides of the register
       handshake and nothing else.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - 16
     - see meaning
     - Scan chain inputs. Chains 0 to 14 shift on ``core_clk``, chain 15 on
       ``csr_clk``.
   * - ``scan_out[15:0]``
     - out
     - 16
     - see meaning
     - Scan chain outputs, on the clock of their chain.

DMA translation request
-----------------------

The request port takes one request word per transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``dma_req_valid``
     - in
     - 1
     - ``core_clk``
     - A request is presented.
   * - ``dma_req_ready``
     - out
     - 1
     - ``core_clk``
     - The block accepts a request at this edge. Driven from a register
       (section 2.2).
   * - ``dma_req_data``
     - in
     - 128
     - ``core_clk``
     - Request word, a ``dma_req_t`` of the RTL package.

The request word is laid out as follows, from bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Field
     - Bits
     - Meaning
   * - ``slot``
     - [8:0]
     - Queue-pair slot, 0 to 511. Its replay queue is ``slot`` modulo 8.
   * - ``pasid``
     - [28:9]
     - Process address space ID.
   * - ``va``
     - [92:29]
     - Virtual byte address. ``va[63:12]`` is the virtual page.
   * - ``length``
     - [105:93]
     - Access length in bytes, 1 to 4096.
   * - ``tag``
     - [121:106]
     - Returned unchanged in the response. The block does not interpret it,
       and tags need not be unique.
   * - ``write``
     - [122]
     - 1 for a write access, 0 for a read access.
   * - ``reserved``
     - [127:123]
     - Must be zero.

A request is malformed when a reserved bit is set, its length is zero, or
``va[11:0] + length`` exceeds 4096. A malformed request is accepted like any
other and answered with ``RSP_MALFORMED``. It reads no translation, allocates
nothing and does not update the stream or replacement state, but it obeys the
order rule of section 4.3.

DMA translation response
------------------------

The response port has no ready. The receiver must take a response at every
edge at which ``dma_rsp_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``dma_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - A response is presented, one per accepted request.
   * - ``dma_rsp_data``
     - out
     - 84
     - ``core_clk``
     - Response word, a ``dma_rsp_t`` of the RTL package.

The response word is laid out as follows, from bit 0 upward.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Field
     - Bits
     - Meaning
   * - ``tag``
     - [15:0]
     - Tag of the request answered.
   * - ``pa``
     - [79:16]
     - Physical byte address, the physical page of the translation joined with
       ``va[11:0]`` of the request. Zero unless the status is ``RSP_OK``.
   * - ``perm.read``
     - [80]
     - The page may be read. Zero unless the status is ``RSP_OK``.
   * - ``perm.write``
     - [81]
     - The page may be written. Zero unless the status is ``RSP_OK``.
   * - ``status``
     - [83:82]
     - Result, coded as in the next table.

The status field takes the following values.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Name
     - Code
     - Meaning
   * - ``RSP_OK``
     - 0
     - Translation returned. ``perm`` holds the permissions of the page and
       always includes the access of the request.
   * - ``RSP_FAULT``
     - 1
     - The page was not present, or lacked the access, and the host answered
       the page request with a failure.
   * - ``RSP_ERROR``
     - 2
     - The ATS completion that answered the request had an error status.
   * - ``RSP_MALFORMED``
     - 3
     - The request broke the rules of the request word.

ATS translation request
-----------------------

The block sends one ATS translation request for each tracker entry it
allocates, and again for an entry whose page was invalidated while it was
open (section 2.3).

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``ats_req_valid``
     - out
     - 1
     - ``core_clk``
     - A request is presented.
   * - ``ats_req_ready``
     - in
     - 1
     - ``core_clk``
     - The hub takes the request at this edge.
   * - ``ats_req_tag``
     - out
     - 6
     - ``core_clk``
     - Tracker entry number, 0 to ``TRACKER_DEPTH`` - 1.
   * - ``ats_req_pasid``
     - out
     - 20
     - ``core_clk``
     - PASID of the page.
   * - ``ats_req_page``
     - out
     - 52
     - ``core_clk``
     - Virtual page, ``va[63:12]``.
   * - ``ats_req_write``
     - out
     - 1
     - ``core_clk``
     - 1 asks for write access, 0 for read access. Always 0 for a prefetch.

ATS completion
--------------

The hub answers every ATS request with one completion.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``ats_cpl_valid``
     - in
     - 1
     - ``core_clk``
     - A completion is presented.
   * - ``ats_cpl_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes the completion. Low only in reset and during the
       initialization sweep.
   * - ``ats_cpl_tag``
     - in
     - 6
     - ``core_clk``
     - Tag of the request answered.
   * - ``ats_cpl_pasid``
     - in
     - 20
     - ``core_clk``
     - PASID of the request answered.
   * - ``ats_cpl_page``
     - in
     - 52
     - ``core_clk``
     - Virtual page of the request answered.
   * - ``ats_cpl_ppn``
     - in
     - 52
     - ``core_clk``
     - Physical page number.
   * - ``ats_cpl_perm``
     - in
     - 2
     - ``core_clk``
     - Permissions, bit 1 write and bit 0 read.
   * - ``ats_cpl_status``
     - in
     - 2
     - ``core_clk``
     - Completion status, coded as in the next table.

The completion status takes the following values.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Name
     - Code
     - Meaning
   * - ``ATS_SUCCESS``
     - 0
     - Translation returned. Its meaning depends on ``ats_cpl_perm``.
   * - ``ATS_UNSUPPORTED``
     - 1
     - Error status.
   * - ``ATS_ABORT``
     - 2
     - Error status.
   * - ``ATS_RESERVED``
     - 3
     - Taken as an error status.

A completion that is used (section 2.3) acts on the requests waiting for it as
follows.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Status
     - ``perm``
     - Outcome
   * - error
     - any
     - Not cached. Every waiting request is answered with ``RSP_ERROR``.
   * - success
     - read 0
     - Not present. Not cached. Every waiting request faults.
   * - success
     - read 1, write 0
     - Read-only page, cached. Reads are answered with ``RSP_OK``, writes
       fault.
   * - success
     - read 1, write 1
     - Read-write page, cached. Every waiting request is answered with
       ``RSP_OK``.

A request that faults is parked and a page request is sent for it, unless it
joins one that is outstanding (section 6.6).

ATS invalidation
----------------

The hub sends invalidations of one page or of every page.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``ats_inv_valid``
     - in
     - 1
     - ``core_clk``
     - An invalidation is presented.
   * - ``ats_inv_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes the invalidation. Falls at acceptance (section 2.4).
   * - ``ats_inv_pasid``
     - in
     - 20
     - ``core_clk``
     - PASID of the page. Ignored when ``ats_inv_all_pages`` is 1.
   * - ``ats_inv_page``
     - in
     - 52
     - ``core_clk``
     - Virtual page. Ignored when ``ats_inv_all_pages`` is 1.
   * - ``ats_inv_all_pages``
     - in
     - 1
     - ``core_clk``
     - 1 invalidates every page of every PASID.
   * - ``ats_inv_done``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse when the accepted invalidation is complete.

PRI page request
----------------

The block sends a page request for a faulted request that finds no
outstanding page request to join.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``pri_req_valid``
     - out
     - 1
     - ``core_clk``
     - A page request is presented.
   * - ``pri_req_ready``
     - in
     - 1
     - ``core_clk``
     - The hub takes the page request at this edge.
   * - ``pri_req_index``
     - out
     - 9
     - ``core_clk``
     - PRG index, laid out in the next table.
   * - ``pri_req_pasid``
     - out
     - 20
     - ``core_clk``
     - PASID of the page.
   * - ``pri_req_page``
     - out
     - 52
     - ``core_clk``
     - Virtual page.
   * - ``pri_req_write``
     - out
     - 1
     - ``core_clk``
     - 1 asks for write access, 0 for read access. It is the access of the
       request for which the page request was made.

The PRG index names a PRI entry and the generation of its request.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Meaning
   * - entry
     - [4:0]
     - PRI entry. Entries 0 to 15 are shared. Entry 16 + q is kept for the head
       of replay queue q, so entries 16 to 23 exist and 24 to 31 never.
   * - generation
     - [8:5]
     - Count of the page requests sent from this entry since reset, modulo
       16. It is 0 for the first request after reset.

PRI page response
-----------------

The hub answers every page request with one response.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``pri_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - A page response is presented.
   * - ``pri_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes the response. Low only in reset and during the
       initialization sweep.
   * - ``pri_rsp_index``
     - in
     - 9
     - ``core_clk``
     - PRG index of the page request answered.
   * - ``pri_rsp_status``
     - in
     - 2
     - ``core_clk``
     - Response status, coded as in the next table.

The response status takes the following values.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Name
     - Code
     - Meaning
   * - ``PRI_SUCCESS``
     - 0
     - The page was made present. The requests that wait for it are looked
       up again.
   * - ``PRI_INVALID``
     - 1
     - Failure.
   * - ``PRI_FAILURE``
     - 2
     - Failure.
   * - ``PRI_RESERVED``
     - 3
     - Taken as a failure.

A failure answers every request that waits for the page request with
``RSP_FAULT``.

Register port
-------------

The register port is placed on the south edge and timed on ``csr_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``csr_req``
     - in
     - 1
     - ``csr_clk``
     - Access request, held high until ``csr_ack`` is seen high.
   * - ``csr_ack``
     - out
     - 1
     - ``csr_clk``
     - Acknowledge. Driven from a ``csr_clk`` register.
   * - ``csr_write``
     - in
     - 1
     - ``csr_clk``
     - 1 for a write, 0 for a read.
   * - ``csr_addr``
     - in
     - 12
     - ``csr_clk``
     - Byte address of a 32-bit register.
   * - ``csr_wdata``
     - in
     - 32
     - ``csr_clk``
     - Write data.
   * - ``csr_rdata``
     - out
     - 32
     - ``csr_clk``
     - Read data, valid while ``csr_ack`` is high after a read.

Transfers
=========

Valid and ready
---------------

Every port on ``core_clk`` except ``dma_rsp`` and ``ats_inv_done`` uses a
valid and ready pair. A transfer takes place at an edge at which both are
high, and at no other edge. Once the block raises ``ats_req_valid`` or
``pri_req_valid``, it keeps the valid high and its data unchanged until the
transfer, unless a core reset comes first. The block places no such rule on
its inputs. A source may withdraw or change a request that has not been
transferred.

Every valid and ready output is driven from a register, and is also held low
while the core reset is asserted (section 7.1). No port takes or gives a
transfer while the logic behind it is in reset.

Translation requests
--------------------

Every request accepted on ``dma_req`` is answered with exactly one response
that carries its tag, unless a core reset comes first. At most one response
is given per cycle. ``dma_req_ready`` is loaded at edge t - 1 with the
decision for edge t, and an accepted request enters the first pipeline stage
at its acceptance edge, so it never waits inside the block.

``dma_req_ready`` is low at an edge for the following reasons, and for no
other:

* The core is in reset, or its initialization sweep is not yet done.
* The first pipeline stage is planned for internal work at that edge (a fill
  probe, a fill write, a waiter return, a replay, or an invalidation probe or
  clear), one edge for each such operation.
* A global invalidation is sweeping the cache, from the second edge after its
  probe to the edge of its ``ats_inv_done``.
* The admission count fails. It fails when the free tracker entries outside
  the four kept for replays, or the free waiter records, are fewer than the
  requests accepted and not yet past the SEL stage plus two. It also fails
  while any replay queue has fewer than two free credits (``STATUS.queue_full``).

A queue credit is held by every accepted request of the queue's slots, from
acceptance until its response. Each queue has 64 credits. Because every queue
must keep two free credits, one queue with 63 requests in flight holds
``dma_req_ready`` low for every slot until one of them is answered. This is
the specification's limit under a fault storm.

ATS requests and completions
----------------------------

``ats_req_tag`` is the number of the tracker entry that made the request. An
entry has at most one ATS request outstanding, from the edge at which the hub
takes it until the edge at which its completion is used. No two ATS requests
for the same PASID and page are outstanding at once. The hub must answer every
ATS request with exactly one completion carrying the same tag, PASID and page.
Completions may come in any order.

Unsent ATS requests are presented in round-robin order of tag: the port
searches from the entry after the one it presented last. An entry whose
request is waiting is therefore presented after at most ``TRACKER_DEPTH`` - 1
presentations of other entries, the one already in the port included, each
ended by the hub taking it.

A completion is taken at every edge at which ``ats_cpl_valid`` is high outside
reset and initialization. It is used only if the entry named by its tag has an
ATS request outstanding, taken by the hub at an earlier edge, and that request
named the same PASID and page. Every other completion is dropped and counted in
``PROTOCOL_ERRORS``. Dropping covers a completion that matches no outstanding
request, a second completion for one request, a tag that names an entry
holding another PASID or page, and a tag of ``TRACKER_DEPTH`` or above. A
dropped completion changes nothing else.

An entry whose page is invalidated while its request is outstanding becomes
stale. Its completion is used but neither fills the cache nor answers anybody.
If requests wait for the entry, the entry sends its ATS request again, with
the same tag, PASID, page and access, and they are answered from the new
completion. A stale entry without waiters is freed.

Besides the requests of misses, the block sends prefetch requests for pages
ahead of a confident stream, if ``CONTROL.prefetch_enable`` is 1 and
``THRESHOLD`` is not zero. The stream rules are in the specification, section
4. A prefetch is sent only for a page offered by those rules, never for a page
with an outstanding ATS request, and at most ``TRACKER_DEPTH`` / 2 prefetch
requests are outstanding at once. An offered page is not always fetched.

Invalidations
-------------

At most one invalidation is outstanding. An invalidation accepted at edge i
is answered by one pulse of ``ats_inv_done`` at edge d, with d greater than i.
``ats_inv_ready`` is low at every edge from i + 1 to d, and can be high again
from edge d + 1.

A page invalidation removes the translation of that PASID and page. A global
invalidation (``ats_inv_all_pages`` = 1) removes every translation, and
``dma_req_ready`` is low while it sweeps the 256 cache sets. Both mark the
matching open tracker entries stale (section 2.3). No response given at or
after edge d carries a translation that the invalidation removed, whether it
came from the cache or from a completion of a request that was outstanding
when the invalidation was accepted.
Responses given before edge d may carry it. Parked requests, page requests and
stream state are not affected.

With nothing waiting, ``ats_inv_done`` pulses at edge i + 13 for a page
invalidation and at edge i + 266 for a global one. The walks of waiter lists
closed before the invalidation delay it, and it pulses at most 83 + 3 x
``TRACKER_DEPTH`` cycles after acceptance for a page invalidation and at most
336 + 3 x ``TRACKER_DEPTH`` cycles for a global one (155 and 408 at a depth
of 24, 203 and 456 at 40). The specification, section 8.6, derives both.

PRI page requests and responses
-------------------------------

``pri_req_index`` names the PRI entry that made the page request and the
generation of this request. An entry has at most one page request outstanding,
from the edge at which the hub takes it until its response is used. The hub
must answer every page request with exactly one response carrying its index.
Responses may come in any order. Several outstanding page requests can name
the same PASID and page: a read and a write request from shared entries, one
from each head that faulted again, and one from each kept entry.

Pending page requests are presented in round-robin order of PRI entry: the
port searches from the entry after the one it presented last. A pending
entry is therefore presented after at most 23 presentations of other
entries, the one already in the port included, each ended by the hub taking
it.

A response is taken at every edge at which ``pri_rsp_valid`` is high outside
reset and initialization. It is used only if its entry is below 24, the entry
has a page request outstanding that the hub took at an earlier edge, and the
generation matches. Every other response is dropped and counted in
``PROTOCOL_ERRORS``. Dropping covers an entry of 24 or above, an idle entry, an
entry whose page request is still in the port or is taken at the edge of the
response, an entry already answered, and a stale generation.

Register accesses
-----------------

The register port uses a four-phase handshake, in which every step waits for
the one before:

1. The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and, for a
   write, ``csr_wdata``. These stay unchanged until the master sees
   ``csr_ack`` high.
2. The block performs the access on ``core_clk`` and raises ``csr_ack``. For a
   read, ``csr_rdata`` is valid while ``csr_ack`` is high.
3. The master lowers ``csr_req``.
4. The block lowers ``csr_ack``. The master may raise ``csr_req`` again at
   any edge after it has seen ``csr_ack`` low.

The block registers ``csr_req`` and the fields on ``csr_clk``. At the first
``csr_clk`` edge at which ``csr_req`` is high, a request flag rises and
``csr_clk`` registers take ``csr_write``, ``csr_addr`` and ``csr_wdata``. They
hold until the flag falls, at the first ``csr_clk`` edge at which ``csr_req``
is low. The fields therefore need only meet the ``csr_clk`` input budget. The
core samples the flag through a two-flop synchronizer and performs the access
(section "Edge of a register access" of the C0 revision), and the
acknowledge crosses back through two ``csr_clk`` flops, the second of which is
``csr_ack``. While the core is out of reset and initialized, ``csr_ack``
follows ``csr_req`` in three ``csr_clk`` cycles in both directions, or four
where a synchronizer resolves one edge late. A write takes effect in the
core before ``csr_ack`` rises.

Timing at the ports
===================

A request accepted at edge t that hits, and whose slot has no parked work, is
answered at edge t + 5. The response is driven from the ORD register, which is
loaded at edge t + 4, so ``dma_rsp_valid`` is sampled high at edge t + 5. This
holds whatever fills, waiter returns, replays and invalidations run beside it,
and hits accepted at consecutive edges are answered at consecutive edges. A
malformed request of a slot with no parked work is also answered at t + 5. A
miss is answered after its ATS completion, and a parked request after it
reaches the head of its queue and replays, so neither has a fixed latency.

``dma_req_ready`` is a register output, so a source sees the decision for an
edge one cycle ahead. Every other valid and ready output of the core
interfaces, ``dma_rsp_data``, the ATS and PRI request fields and
``ats_inv_done`` are also register outputs. Input and output delays at the
ports are given in the integration notes, section 4.

Responses
=========

Translations
------------

A response with ``RSP_OK`` carries the physical page and permissions of the
request's PASID and page, as held by the cache or as given by the completion
that answered a waiting request. A read is answered with ``RSP_OK`` only if
``perm.read`` is 1, and a write only if ``perm.write`` is 1. A write that finds
its page cached read-only is treated as a miss and fetches the page again with
write access (section 6.1).

Errors
------

A request is answered with ``RSP_MALFORMED`` if it is malformed (section 1.2),
with ``RSP_ERROR`` if the completion that answered it had an error status, and
with ``RSP_FAULT`` if it faulted and the host answered its page request with a
failure. A parked request whose replay misses is answered with ``RSP_ERROR`` if
the completion for that replay has an error status. ``pa`` and ``perm`` are
zero in every such response.

Order
-----

Responses to one slot are given in the order in which their operations pass
the ORD stage. An operation of slot S that passes ORD while S has parked work,
and is not the head of its queue, is parked behind that work. An operation that
faults is parked. Once any operation of S is parked, every later response to S
(a translation, an error or a malformed request) is given after it, until
nothing of S is parked.

A miss that waits for its ATS completion is not parked, and a later request of
its slot may be answered before it. At the ports, responses to one slot follow
acceptance order except that a request that missed may be overtaken by
requests of its slot accepted after it. Responses to different slots are
unordered.

A request parked with ``RSP_ERROR`` or ``RSP_MALFORMED`` is answered with that
status when it reaches the head of its queue. Every other parked request is
looked up again when it reaches the head, so its translation is the one cached
at that time.

Registers
=========

Register map
------------

The registers are 32 bits wide at byte addresses on ``csr_addr``. An address
that the table does not list, including one that is not a multiple of four,
reads 0 and ignores writes. Writes to read-only registers are ignored. The
configuration registers and counters are reset by ``core_rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x0D9A1800
     - ``{ID_CODE, TRACKER_DEPTH[7:0], 8'h00}``. ``ID_CODE`` is 0x0D9A. The
       reset value shown is for a depth of 24.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000003
     - Enables, in the next table.
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x00000002
     - Bits [2:0], the stream confidence needed to prefetch. 0 disables
       prefetch. Bits [31:3] read 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000001
     - State, in the table after next.
   * - 0x010
     - ``COUNTER_CLEAR``
     - WO
     - 0x00000000
     - Any write clears every counter, whatever its data. Reads 0.
   * - 0x100 to 0x128
     - counters
     - RO
     - 0x00000000
     - Event counters, in section 5.2.

``CONTROL`` holds two enables. Its other bits read 0 and ignore writes, as do
bits 31 to 3 of ``THRESHOLD``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - Bit
     - Name
     - Reset
     - Meaning
   * - 0
     - ``prefetch_enable``
     - 1
     - 0 stops new prefetch candidates. Up to four candidates already queued
       may still be fetched.
   * - 1
     - ``count_enable``
     - 1
     - The counters count only while this is 1.

``STATUS`` shows two conditions. Its other bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``init_done``
     - The initialization sweep is done. An access waits for the sweep, so a
       read always returns 1.
   * - 1
     - ``queue_full``
     - Some replay queue has fewer than two free credits, which holds
       ``dma_req_ready`` low.

Counters
--------

Each counter is 32 bits wide, wraps, and rises by one in every ``core_clk``
cycle in which its event occurs while ``CONTROL.count_enable`` is 1. A write
to ``COUNTER_CLEAR`` performed at edge p clears every counter at p, and the
events counted at p are lost (for ``REQUESTS``, a request accepted at edge
p - 1). Only ``PROTOCOL_ERRORS`` can see two events in one cycle (a
completion and a page response dropped at the same edge), and it then rises by
one.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Address
     - Name
     - Event
   * - 0x100
     - ``REQUESTS``
     - A request is accepted on ``dma_req``.
   * - 0x104
     - ``HITS``
     - A response with ``RSP_OK`` whose translation was read from the cache
       or from a fill's forwarding entry, for a new request or a replay.
   * - 0x108
     - ``MISSES``
     - An ATS request is taken by the hub for a demand entry: one that the
       miss of a request or a replay allocated, or joined before the request
       was presented, including a repeat after an invalidation.
   * - 0x10C
     - ``PREFETCHES``
     - An ATS request is taken by the hub for an entry that a prefetch
       allocated and no demand had joined when the request was presented.
   * - 0x110
     - ``FAULTS``
     - An operation is parked by a fault, or a queue head's replay faults.
   * - 0x114
     - ``PAGE_REQUESTS``
     - A page request is taken by the hub.
   * - 0x118
     - ``REPLAYS``
     - A replay passes ORD as the head of its queue.
   * - 0x11C
     - ``ERRORS``
     - A response with a status other than ``RSP_OK``.
   * - 0x120
     - ``PROTOCOL_ERRORS``
     - A completion or a page response is dropped.
   * - 0x124
     - ``INVALIDATIONS``
     - ``ats_inv_done`` pulses.
   * - 0x128
     - ``STALL_CYCLES``
     - ``dma_req_ready`` is low while ``STATUS.init_done`` is 1. After a core
       reset both rise at the same edge.

Where requests meet
===================

The tables below give the outcome wherever two operations meet on one
resource, or state that their order is free. "Open entry" means a tracker
entry whose ATS request is outstanding or not yet sent. A latency of t + 5
assumes that the slot has nothing parked.

Page
----

The following outcomes hold for operations on one PASID and page.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Two hits, in any cycles
     - Each is answered at t + 5 if its slot has nothing parked.
   * - Two misses while the page has an open entry, including misses
       accepted at consecutive edges
     - One ATS request. The later miss attaches to the entry of the first.
       Both are answered from the one completion, in the order they attached.
   * - A miss and a completion of the page that fills it
     - One ATS request. A miss that reaches SEL before the completion closes
       the entry is answered as its waiter. A later one hits the cache or the
       fill's forwarding entry and is answered at t + 5.
   * - A miss and a completion of the page that faults or has an error
     - A miss that reached SEL before the completion closed the entry shares
       its outcome. A later one allocates a new entry and sends a new ATS
       request.
   * - A read miss and a write miss while one entry is open
     - One ATS request, with the access of the miss that allocated the entry.
       If the completion lacks write, the write faults and the read is
       answered.
   * - A write that hits a page cached read-only
     - Treated as a miss. It attaches to an open entry of the page, or
       allocates one whose ATS request asks for write. The completion
       refreshes the cached way in place, so the page is never cached twice.
       If it lacks write, the write faults.
   * - A prefetch and a demand miss
     - No prefetch is sent while the page has an open entry. A miss attaches
       to an open prefetch entry, which then acts as a demand entry, so a
       fault or an error of its completion reaches the miss.
   * - A fill and an invalidation
     - Order is decided where they enter the pipeline. Either the fill is
       written and the invalidation clears it, or the entry is stale and sends
       its request again. Either way no translation from before the
       invalidation is given after ``ats_inv_done``.
   * - A lookup and an invalidation
     - A lookup that passes ORD before the invalidation's clear may carry the
       old translation and is answered before ``ats_inv_done``. A lookup after
       the clear misses.
   * - A miss while the page's open entry is stale
     - It attaches and is answered from the repeated request.

Cache set
---------

The following outcomes hold for operations on different pages of one set.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Two fills in consecutive cycles
     - Each takes its own way. The second sees the replacement state updated
       by the first.
   * - A fill that evicts a page and a lookup of that page in flight
     - A lookup that read the set before the fill's write hits and is
       answered with the evicted translation. A later one misses.
   * - An invalidation of one page and a lookup or fill of another
     - Independent.

Slot
----

The following outcomes hold for operations of one queue-pair slot.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Two hits, nothing parked, in consecutive cycles
     - Answered in acceptance order at consecutive edges. The later request
       sees the parked count and stream state left by the earlier one.
   * - A hit behind a parked request of its slot
     - Parked at the tail of its queue. It is answered after the parked work,
       when it reaches the head and is looked up again.
   * - A miss and a later hit
     - Order free while the miss waits for its completion. Once the miss is
       parked, the later request is parked behind it if it has not passed ORD.
   * - An error or malformed response while the slot has parked work
     - Parked, and answered with its status after the parked work.
   * - Two misses on different pages
     - Order free. Each is answered from its own completion.

Replay queue
------------

The following outcomes hold for operations of one replay queue, which holds
the slots with equal ``slot`` modulo 8.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Parked work of two slots in one queue
     - Replayed in queue order, so one slot's head delays the other's parked
       work. A slot with nothing parked is not delayed.
   * - A replay issued ahead of the head
     - Discarded at ORD if it is not the head by then, and issued again. It
       has no effect at the ports and is not counted.
   * - A replay miss that matches an open entry
     - No waiter is attached. The entry marks the queue, and its completion
       wakes the head. On success the head replays, on a fault it sends a new
       page request, and on an error it is answered with ``RSP_ERROR`` and
       leaves the queue.
   * - A replay miss with no open entry
     - It takes one of the four tracker entries kept for replays and marks its
       queue. If none is free, the replay is discarded and issued again.

Tracker entry
-------------

The following outcomes hold for completions of one tracker entry.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Two completions for one request
     - The first is used. The second is dropped and counted in
       ``PROTOCOL_ERRORS``.
   * - A completion whose tag names another entry, or that matches no
       outstanding request
     - Dropped and counted in ``PROTOCOL_ERRORS``.
   * - A completion at the edge at which its request is taken
     - Dropped and counted, because the request was not yet outstanding.

PRI entry
---------

The following outcomes hold for faults and responses on the PRI entries.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - A fault on a page whose request in a shared entry is not yet answered,
       whether or not the hub has taken it, and asks for write if the fault
       needs write
     - Joins it. No new page request. The response wakes every request that
       names the entry, each when it reaches the head of its queue.
   * - A fault on a page whose request was already answered, or is held in a
       kept entry, or a write fault beside an outstanding read request
     - Does not join. It takes a free shared entry and sends a new page
       request, or parks marked "request not sent".
   * - A fault with every shared entry taken
     - Parks marked "request not sent". When it reaches the head it takes its
       queue's kept entry and sends the page request.
   * - A head whose replay faults again after a successful response
     - Stays at the head, takes a free shared entry or else its kept entry,
       and sends a new page request with a new generation.
   * - A failure response for an entry named by several requests
     - Each is answered with ``RSP_FAULT`` when it reaches the head of its
       queue.
   * - A response that section 2.5 drops, such as one for an entry whose
       page request is still in the port or is taken at the same edge
     - Dropped and counted in ``PROTOCOL_ERRORS``. The entry's page request
       stays outstanding and is answered by its own response.
   * - Two responses to one page request
     - The first is used. The second is dropped and counted.

Registers and resources
-----------------------

The following outcomes hold for the registers and the shared resources.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - A write to ``COUNTER_CLEAR`` and a counted event in one cycle
     - The counter reads 0 afterwards.
   * - A write to ``CONTROL`` or ``THRESHOLD`` during traffic
     - Takes effect for operations that pass ORD after the write is
       performed.
   * - Tracker entries, waiter records or queue credits running short
     - ``dma_req_ready`` is held low (section 2.2). No accepted request is
       refused or lost.
   * - An invalidation while one is outstanding
     - Not accepted until the first is done.

Resets
======

Core reset alone
----------------

``core_rst_n`` asserts the core reset at once and releases it through a
two-flop synchronizer on ``core_clk``. From the moment ``core_rst_n`` falls,
``dma_req_ready``, ``dma_rsp_valid``, ``ats_req_valid``, ``ats_cpl_ready``,
``ats_inv_ready``, ``ats_inv_done``, ``pri_req_valid`` and ``pri_rsp_ready``
are low, without waiting for an edge. The data outputs have no meaning while
their valid is low.

A core reset discards every request in flight. No response is given for a
request accepted before the reset, no ``ats_inv_done`` for an invalidation
accepted before it, and the ATS and page requests outstanding are forgotten.
The hub must reset its ATS and PRI state with ``core_rst_n`` (integration
notes, section 2). A completion or page response that still arrives after the
reset names nothing outstanding and is dropped and counted. The configuration
registers and counters return to their reset values, and the cache, streams,
tracker, queues and PRI entries are emptied.

The register handshake is not reset by the core reset. A raised ``csr_ack``
and its read data stay in place, and the handshake can complete its third and
fourth phases while the core is in reset. A request that arrives while the
core is in reset or initializing is held and performed once the sweep is done.
A write performed before the core reset is undone by it.

Register-port reset alone
-------------------------

``csr_rst_n`` asserts the ``csr_clk`` side reset at once and releases it
through a two-flop synchronizer on ``csr_clk``. It reaches the core side of the
handshake through a two-flop synchronizer on ``core_clk`` without asynchronous
clear, so the core side is cleared within four ``core_clk`` edges after
``csr_rst_n`` falls. ``csr_ack`` is low from the first ``csr_clk`` edge after
``csr_rst_n`` falls.

Both sides of the handshake are cleared, so a request cut short by the reset
is never performed once the reset has reached the core side. An access that
the core performed before then keeps its effect. The master must hold
``csr_req`` low while ``csr_rst_n`` is low. The configuration registers,
counters and all translation traffic are not affected.

After each reset
----------------

After ``core_rst_n`` rises, the core clears the 256 cache sets and the 512
stream entries. ``dma_req_ready``, ``ats_cpl_ready``, ``ats_inv_ready`` and
``pri_rsp_ready`` then rise, each at most 600 ``core_clk`` cycles after
``core_rst_n`` rises. A transfer at the first edge at which its ready is high
is taken. The cache is empty at that point, so a request accepted there misses
and is sent to the hub like any other. A register request held during the
reset is performed once the sweep is done.

After ``csr_rst_n`` rises, a request raised at the first ``csr_clk`` edge at
which the master sees ``csr_rst_n`` high is performed. The core side leaves
reset within four ``core_clk`` cycles and the ``csr_clk`` side within two
``csr_clk`` cycles, and ``csr_req`` is a level, so no request is lost.

Each reset must be held low for at least the minimum given in the integration
notes, section 2, and ``scan_en`` must be low in functional operation. While
``scan_en`` is high, every functional output has no meaning.

C0 revision
===========

C0 changes how prefetching stops and adds one status bit. Every other port,
register and outcome is as in the sections above, which also stay in force
for A0 and B0, except as the specification's F0 revision section lists. The
internal timing is given in the specification, section 10.

Register changes
----------------

The following fields differ in C0. ``STATUS`` keeps its reset value of
0x00000001, because the enable is 1 after reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Access
     - Meaning in C0
   * - ``CONTROL.prefetch_enable`` (bit 0)
     - RW
     - While 0, no prefetch entry is allocated. Offers and candidates in
       flight are dropped. Entries already allocated complete.
   * - ``STATUS.prefetch_idle`` (bit 2)
     - RO
     - 1 when ``prefetch_enable`` is 0 and no open tracker entry is a
       prefetch entry. Reads 0 in A0 and B0.

Edge of a register access
-------------------------

The core performs an access at edge p, the third ``core_clk`` edge after the
first edge at which it samples the request flag high (section 2.6), or one
edge later while an upper counter half takes a carry. In silicon the flag's
synchronizer can resolve one edge later. A write of ``CONTROL`` takes effect
at p, so the enable reads the new value in the cycle after p. A read
returns the state as it stands after edge p - 1, and ``csr_ack`` rises
after p.

Prefetch disable
----------------

Let W be the edge at which a write of ``prefetch_enable`` = 0 is performed.

1. No prefetch entry is allocated at any edge after W while the enable stays
   0. An offer made by a request at ORD before W, a candidate in the queue and
   a candidate at the allocation stage at W are all dropped.
2. A prefetch entry allocated at or before W goes on as in A0: its ATS request
   is presented, possibly after W, its completion is used and the cache is
   filled. A prefetch entry allocated at edge a presents its ATS request at
   edge a + 1 at the earliest.
3. Demand misses, replays, invalidations and fills are not affected. The
   stream state is still updated at ORD, but no offer is made.
4. When 1 is written again at edge W', requests at ORD from W' on offer
   again, through the same pipeline of offer register, push registers,
   queue and allocation stage, which start empty.

Prefetch idle
-------------

A read performed at edge r returns ``prefetch_idle`` = 1 if the enable was 0
and the prefetch count was 0 after edge r - 1. The count rises by one at each
prefetch allocation. It falls by one when a prefetch entry frees, as the fill
probe of its completion passes SEL (a stale entry frees there too, without a
fill), and when a demand miss or replay joins the entry, which then stays
open as a demand entry. A join by a request accepted at edge t takes effect
at edge t + 4, as the request leaves SEL. An entry that a demand has
joined never counts again.

Where the rules meet
--------------------

The following outcomes hold where a write of ``CONTROL`` or a read of
``STATUS`` meets other work.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Meeting
     - Outcome
   * - A write of 0 with an offer in the offer register, offers in the push
       registers, 0 to 4 candidates queued and one at the allocation stage
     - All are dropped. No prefetch entry is allocated after W.
   * - A write of 0 while a prefetch entry's ATS request is unsent or held
       by ``ats_req_ready`` low
     - The request is presented and completes as usual. ``prefetch_idle``
       reads 0 until the entry frees.
   * - A completion of an open prefetch entry after the write of 0
     - The cache is filled and the entry frees at its fill probe.
       ``prefetch_idle`` reads 1 from the first read performed after that.
   * - An invalidation of the page of an open prefetch entry after the write
       of 0
     - The entry becomes stale. Its completion is used without a fill and the
       entry frees. ``prefetch_idle`` reads 0 until then.
   * - A demand miss of the page of an open prefetch entry after the write
       of 0
     - The miss joins the entry, which becomes a demand entry. The count
       falls at that edge, so ``prefetch_idle`` can read 1 while the entry's
       ATS request is still outstanding. The miss is answered from the
       completion as usual.
   * - A write of 0 and a write of 1 in back-to-back accesses
     - Nothing allocated between W and W'. Offers resume from W'.
   * - A read of ``STATUS`` while the enable is 1, or with ``THRESHOLD`` = 0
       and the enable 1
     - ``prefetch_idle`` reads 0.
   * - A core reset alone while prefetch entries drain
     - The enable returns to 1 and the tracker is emptied. The first read
       performed after the reset returns ``prefetch_idle`` = 0, and the host
       must write the enable again.
   * - A register-port reset alone while prefetch entries drain
     - A write of 0 cut short by the reset is not performed, so the enable
       stays 1 and ``prefetch_idle`` reads 0. A write of 0 performed before
       the reset keeps its effect, and the drain goes on.


D0 revision
===========

D0 is C0 with ``core_clk`` at 0.832 ns (1.202 GHz). Every port, register and
outcome is as in C0, counted in ``core_clk`` edges, so the edges given in
this document and the C0 section hold for D0 at the shorter period. The port
budgets of the integration notes, section 4, are unchanged, and the
specification, section 11, gives D0's figures.

E0 revision
===========

E0 is D0 laid out again with spare cells, as a base for changes in metal
only. Every port, register and outcome is as in D0, cycle for cycle. The
spare cells have no connection to the logic.

E1 revision
===========

E1 is E0 with one register bit added by a change in metal only:
``CONTROL`` bit 2, ``replay_hold``. It lets the host hold page-fault replays
while it changes page tables that the parked requests name, and release them
in queue order afterwards. With the bit never written, E1 behaves as C0 and D0
at every port and edge. Every other port, register and outcome is as in D0.

Register changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Access
     - Meaning in E1
   * - ``CONTROL.replay_hold`` (bit 2)
     - RW, reset 0
     - While 1, no replay is issued (below). Reads 0 and ignores writes in
       A0 to E0.

``CONTROL`` keeps its reset value of 0x00000003 and reads 0x00000007 after a
write of all ones (0x00000003 in A0 to E0). Like the other configuration
registers, the bit is reset by ``core_rst_n`` only. Every write of
``CONTROL`` writes all three bits, so a host that changes
``prefetch_enable`` or ``count_enable`` during a hold writes bit 2 as 1 to keep
the hold.

Replay issue
------------

The replay unit issues a replay by reading the descriptor of a queue from
its register file. A replay issued at edge i is registered at edge i + 1 and
judged at edge i + 2, where a queue head that needs a page request (the kept
entry of rule 5, or a new entry after a repeat fault in rule 6) takes its PRI
entry and its page request is made. A head that takes its PRI entry at its
judgement takes no pipeline slot and is not counted in ``REPLAYS``. Every
other judged replay, unless it still waits for a page response (rule 6),
waits in a two-entry candidate queue for a pipeline slot, which the arbiter
gives it after all other internal work (specification, section 3). The arbiter
plans the slot at i + 3 at the earliest, so the replay enters IN at edge
i + 4 at the earliest. At most two replays are issued and not yet
in IN at any time.

Edge of effect
--------------

Let p be the edge at which a write of ``CONTROL`` is performed (section
"Edge of a register access" of the C0 revision). The ``CONTROL`` register
takes bit 2 at p, and a register beside the replay issue takes it from
there at p + 1. The hold therefore takes effect at edge H = p + 1:

1. While the bit is 1, no replay is issued at any edge after H. A replay
   issued at or before H goes on as usual: it is judged, where a head among
   them may take its PRI entry and send its page request, and otherwise it
   enters IN, misses, hits, is returned or parks as in D0.
2. A replay issued at or before H that is not the head when it reaches ORD is
   discarded, as rule 6 gives, and waits with the rest of its queue. It is
   issued again after release.
3. A head's own page request is made only when a replay of the head is
   judged. Under the hold, a head that needs one, because it was parked
   "request not sent" (rule 5) or because its replay faulted again (rule 6),
   therefore sends no page request until it is issued after release. Its
   page request is then sent as the head is judged, in queue order. A host
   that waits for all open page requests to be answered before it releases
   the hold must not count such heads: ``PAGE_REQUESTS`` and the PRI port show
   only the requests sent.
4. A write of 0 performed at edge p' releases the hold at edge p' + 1, and
   replays may be issued again from edge p' + 2, each queue in its own order
   and the queues round robin from where the pick stood. No descriptor is
   lost, repeated or reordered.

Work that continues under the hold
----------------------------------

Only the replay issue stops. New requests are looked up, returned or parked
as in D0. A faulted request that parks still joins a shared PRI entry or
takes a free one and sends its page request, or parks "request not sent".
Page responses, ATS completions, fills, waiter returns, invalidations, the
wake of waiting heads and the order rule are unchanged, so a slot with
parked work keeps parking new work behind it. As the queues fill, rule 7
holds ``dma_req_ready`` low once a queue has fewer than two free credits;
no accepted request is refused or lost, and the intake resumes as the queues
drain after release.

Where the hold meets resets
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Meeting
     - Outcome
   * - A core reset during a hold
     - ``CONTROL`` returns to 0x00000003, so the hold ends, and the queues and
       PRI entries are emptied as for every core reset. The host writes the
       bit again if it still needs the hold.
   * - A register-port reset alone during a hold
     - The hold stays, like every configuration register. A write cut short by
       the reset is not performed, so a write of 0 that the reset cut short
       leaves the hold in force; a write performed before the reset keeps its
       effect.
   * - A write of 1 during a fault storm, then a write of 0
     - Replays issued at or before H complete; none is issued until p' + 2;
       the parked work is then replayed in each queue's order, and every
       accepted request is answered once.
