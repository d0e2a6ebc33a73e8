=================================
C0's layout at D0's figures
=================================

Before any D0 work the routed C0 layout (``build/c0``, the judged C0 layout
of the release 1.1 build) was timed at D0's constraints: ``core_clk`` at
0.832 ns, 10 ps of hold uncertainty, 110 ps of maximum transition and the
port budgets outside the block unchanged. Each mode and corner was timed in
a session of its own on OpenROAD's extraction of C0's final DEF by
``make d0-c0-endpoints`` (``flow/d0_endpoints.tcl``), which lists every
failing endpoint with its worst path, and ``scripts/d0_endpoint_classes.py``
counts them by path class and by unit. C0 was synthesized and repaired for
1.0 ns, so this sizes the work and names the classes that the D0 floorplan
must serve.

1. Result
=========

Only setup at SS in functional mode fails. The other checks are met.

=====  ======  ================  =========================  ===============
Mode   Corner  Setup endpoints   Worst setup, total (ps)    Hold endpoints
=====  ======  ================  =========================  ===============
func   SS      638               -88.8, -16,990.1           0
func   FF      0                 met                        0
shift  SS      0                 met                        0
shift  FF      0                 met                        0
=====  ======  ================  =========================  ===============

2. Path classes
===============

A path goes to the first class that takes it, in the order of the table: a
port at either end, an SRAM input pin as endpoint, an SRAM as startpoint, a
clock-gate enable, any register of the cache unit, a start in the
completion port or the prefetch candidate queue (the broadcast that every CAM
entry compares), and the parked-count registers of the order unit (slot
compare, count step and forward mux).

===============================  =========  ==========  ==========
Class                            Endpoints  Worst (ps)  Total (ps)
===============================  =========  ==========  ==========
SRAM inputs                      55         -88.8       -2,702.0
SRAM reads                       0
clock-gate enables               4          -80.2       -213.6
cache compare and way select     87         -68.0       -1,593.2
completion broadcast to the CAM  17         -86.0       -381.9
per-slot forward loop            53         -47.6       -1,332.9
port: DMA inputs                 0
port: DMA outputs                0
port: ATS and PRI inputs         0
port: ATS and PRI outputs        12         -64.6       -308.1
port: register port              0
port: resets                     4          -53.8       -121.4
port: scan ports                 0
other                            406        -80.6       -10,337.2
===============================  =========  ==========  ==========

The worst path of each class is listed below, with its stages and the data
delay from its start.

===============================  =======================================  ===============================================  ==========  ======  =========
Class                            Startpoint                               Endpoint                                         Slack (ps)  Stages  Data (ps)
===============================  =======================================  ===============================================  ==========  ======  =========
SRAM inputs                      u_replay.tail[7][1]                      u_replay.gen_pair[1].u_high.u_macro/raddr_in[0]  -88.8       20      642.2
clock-gate enables               u_pipeline.sel_op[20]                    u_gate_replay.u_cell/ENA                         -80.2       13      498.2
cache compare and way select     u_intake.in_owner[0]                     u_cache.rd_plru[1]                               -68.0       19      766.0
completion broadcast to the CAM  u_stream.queue_head[0]                   u_tracker.prefetch_stage_valid                   -86.0       21      793.6
per-slot forward loop            u_intake.in_owner[0]                     u_order.rd_group[33]                             -47.6       21      747.9
port: ATS and PRI outputs        u_port_reset.stage_2                     ats_req_valid                                    -64.6       5       198.0
port: resets                     core_rst_n                               u_port_reset.stage_2 (RESETN)                    -53.8       6       141.4
other                            u_tracker.walk_state[1]                  u_tracker.record_pick[1]                         -80.6       23      777.8
===============================  =======================================  ===============================================  ==========  ======  =========

By unit of the endpoint, the tracker holds 308 failing endpoints (worst
-86.0 ps), the replay unit 123 (-88.8 ps), the order unit 101 (-64.4 ps),
the cache 65 (-68.0 ps) and the stream unit 21 (-47.1 ps). The 406 paths of
"other" are mostly the tracker's send pick (``entry_unsent`` into the
walk, probe and ATS request registers, 200 endpoints down to -62.1 ps), the
replay heads into the response (``u_replay.head`` into
``u_order.dma_rsp_data``, 47 down to -64.4 ps) and the replay issue
(``fetch_queue`` and ``ord_queue`` into ``issue``, 48 down to -48.2 ps).

3. Reading
==========

No SRAM read path fails: the 240 ps read leaves enough for the compare and
way select at 0.832 ns in C0's placement. The replay SRAM read addresses are
the worst paths (20 stages from the tail pointers through the issue pick),
followed by the tracker's prefetch staging, its record pick and a clock-gate
enable; every class fails by less than 90 ps, about 11% of the period. The
failing paths are deep logic built for 1.0 ns rather than long wires, so
synthesis at 0.832 ns comes first, and the floorplan is judged on the new
netlist. The port groups fail only at the outputs whose path starts at the
port reset synchronizer and at the reset input, by up to 65 ps.

4. Not checked
==============

SRAM timing rests on typical-only models and is an estimate. The count is the
flow's timing with OpenROAD's extraction, not the sign-off command's.
