=====================
E1 change runs
=====================

1. Plan
=======

E1 adds ``CONTROL.replay_hold`` to E0 by connections alone (specification,
E1 revision). The patched RTL was synthesized at 0.832 ns with the A0 script
(``make e1-synth``: 77,526 cells and 17,151 flops, against E0's 77,089 and
17,149, since synthesis maps the whole patched RTL anew), and that netlist is
E1's reference. The change was written as a gate list on E0's final
database after E0's recorded run (commit bc7666c), using the setup slack
that run gives where the hold enters: +254.4 ps at SS on the FIFO room term
of the read start.

E0's nets were read from its synthesized netlist through register names:
the CONTROL write strobe at pin A2 of the gate that drives
``u_csr.prefetch_enable``'s D, the CONTROL address decode at pin A of the
gate behind it, bit 2 of the write data and the core reset at pins B3 and
A1 of the gate that drives ``u_csr.threshold[2]``'s D, bit 2 of the read
value at pin A1 of the gate that drives ``u_csr.read_data[2]``'s D, and the
FIFO room term at pin C of the gate behind pin B of the gate that drives
``u_replay.read_valid``'s D. The spare groups were chosen by distance, each
the group nearest the registers that it serves: ``spare_c11_l03`` lies 0.9
um from ``u_csr.threshold[2]`` and ``spare_c12_l07`` 8.7 um from the read
start gate.

2. Runs
=======

``make e1`` applies the gate list and the timing rounds to E0's final
database, writes the patched DEF, holds every other net as special wiring,
routes the changed nets, splices their wiring into the patched DEF and reads,
extracts and times the result. It takes 73 s at eight threads.

==================================  ==============  ==============  ==============  ==============
Figure (flow, final extraction)     Change 1        Change 2        Change 3        Change 4
==================================  ==============  ==============  ==============  ==============
Gate list, rounds                   gate list       + round 1       + round 1       + round 1
Routing layers, changed nets        M2 to M5        M2 to M5        M2 to M4        M2 to M4
E0 nets that only gain pins         routed again    routed again    routed again    wiring kept
Setup, func SS                      +13.8 ps        +13.8 ps        +13.8 ps        +13.8 ps
Hold, func and shift FF             +3.5 ps         +7.8 ps         +7.8 ps         +7.8 ps
Hold of the new scan links, FF      +3.5, +7.0 ps   +14.4, +14.3    not timed       +13.8, +14.3
Router violations                   0               0               0               0
==================================  ==============  ==============  ==============  ==============

The first change left the two new scan links, from each spare flop's QN to
its chain successor's scan input, with 3.5 and 7.0 ps of hold at FF, below
the margin by which the flow has read hold better than sign-off. Round 1 puts
the BUFx2 of each flop's own group into its link. The second change's
routing on M2 to M5 put 216 um of the hold wire on M5, so the third routed
the changed nets on M2 to M4 only, to keep the changed masks on the lower
metals. A partial sign-off run of the third (frozen check alone) showed that
four nets of E0 that gain a load (the CONTROL address decode, bit 2 of the
write data, a scan enable leaf and a core reset leaf) had lost five vias to
M5 and M6 near the change, because their whole wiring was routed again. The
fourth change keeps the wiring of every E0 net that only gains pins in the
routing session, so that the router adds branches to it. The router still
lays parts of those four nets again near the new pins, on the layers it is
given, so the same five vias go; they are the only changes above M4, and
``[frozen] layers`` holds M7 and up. The clock leaves that gain a sink keep
their wiring, one M3 wire split where the branch joins it.

3. The change
=============

The spares used, with each changed pin's driver or load and its distance
(``make check-e1-spares-used``, centre to centre, x plus y):

::

    spare                master               pin  net                         role    other                                  other_pin  distance_um
    spare_c11_l03_and    AND2x2_ASAP7_75t_L   A    e1_replay_hold_written      driver  spare_c11_l03_ao22                     Y          0.44
    spare_c11_l03_and    AND2x2_ASAP7_75t_L   B    net4398                     driver  load_slew4414                          Y          18.68
    spare_c11_l03_and    AND2x2_ASAP7_75t_L   Y    e1_replay_hold_next         load    spare_c11_l03_dff                      D          2.57
    spare_c11_l03_ao22   AO22x1_ASAP7_75t_L   A1   _057603_                    driver  _117662_                               Y          6.37
    spare_c11_l03_ao22   AO22x1_ASAP7_75t_L   A2   _028381_                    driver  _088322_                               Y          17.42
    spare_c11_l03_ao22   AO22x1_ASAP7_75t_L   B1   e1_control_write_n          driver  spare_c11_l03_inv1                     Y          2.18
    spare_c11_l03_ao22   AO22x1_ASAP7_75t_L   B2   e1_replay_hold              driver  spare_c11_l03_inv0                     Y          2.37
    spare_c11_l03_ao22   AO22x1_ASAP7_75t_L   Y    e1_replay_hold_written      load    spare_c11_l03_and                      A          0.44
    spare_c11_l03_aoi21  AOI21x1_ASAP7_75t_L  A1   _027981_                    driver  _087922_                               Y          11.86
    spare_c11_l03_aoi21  AOI21x1_ASAP7_75t_L  A2   e1_replay_hold              driver  spare_c11_l03_inv0                     Y          2.90
    spare_c11_l03_aoi21  AOI21x1_ASAP7_75t_L  B    _040159_                    driver  _100313_                               Y          6.57
    spare_c11_l03_aoi21  AOI21x1_ASAP7_75t_L  Y    e1_read_value_2_n           load    spare_c11_l03_nand0                    A          2.11
    spare_c11_l03_buf0   BUFx2_ASAP7_75t_L    A    e1_replay_hold_n            driver  spare_c11_l03_dff                      QN         1.25
    spare_c11_l03_buf0   BUFx2_ASAP7_75t_L    Y    e1_spare_c11_l03_scan_link  load    u_tracker.entry_ppn[10][50]$_DFFE_PP_  SI         13.05
    spare_c11_l03_dff    SDFHx1_ASAP7_75t_L   CLK  clknet_leaf_1__019014_      driver  clkbuf_leaf_1__019014_                 Y          7.31
    spare_c11_l03_dff    SDFHx1_ASAP7_75t_L   D    e1_replay_hold_next         driver  spare_c11_l03_and                      Y          2.57
    spare_c11_l03_dff    SDFHx1_ASAP7_75t_L   QN   e1_replay_hold_n            load    spare_c11_l03_buf0                     A          1.25
    spare_c11_l03_dff    SDFHx1_ASAP7_75t_L   QN   e1_replay_hold_n            load    spare_c11_l03_inv0                     A          1.63
    spare_c11_l03_dff    SDFHx1_ASAP7_75t_L   SE   net2540                     driver  load_slew2556                          Y          3.98
    spare_c11_l03_dff    SDFHx1_ASAP7_75t_L   SI   net23090                    driver  hold24119                              Y          12.96
    spare_c11_l03_inv0   INVx2_ASAP7_75t_L    A    e1_replay_hold_n            driver  spare_c11_l03_dff                      QN         1.63
    spare_c11_l03_inv0   INVx2_ASAP7_75t_L    Y    e1_replay_hold              load    spare_c11_l03_ao22                     B2         2.37
    spare_c11_l03_inv0   INVx2_ASAP7_75t_L    Y    e1_replay_hold              load    spare_c11_l03_aoi21                    A2         2.90
    spare_c11_l03_inv0   INVx2_ASAP7_75t_L    Y    e1_replay_hold              load    spare_c12_l07_dff                      D          95.31
    spare_c11_l03_inv1   INVx1_ASAP7_75t_L    A    _057603_                    driver  _117662_                               Y          8.37
    spare_c11_l03_inv1   INVx1_ASAP7_75t_L    Y    e1_control_write_n          load    spare_c11_l03_ao22                     B1         2.18
    spare_c11_l03_nand0  NAND2x1_ASAP7_75t_L  A    e1_read_value_2_n           driver  spare_c11_l03_aoi21                    Y          2.11
    spare_c11_l03_nand0  NAND2x1_ASAP7_75t_L  Y    e1_read_value_2_held        load    _117596_                               A1         17.69
    spare_c12_l07_and    AND2x2_ASAP7_75t_L   A    _027932_                    driver  _087873_                               Y          12.09
    spare_c12_l07_and    AND2x2_ASAP7_75t_L   B    e1_hold_issue_n             driver  spare_c12_l07_dff                      QN         1.44
    spare_c12_l07_and    AND2x2_ASAP7_75t_L   Y    e1_fifo_room_held           load    _117495_                               C          10.43
    spare_c12_l07_buf0   BUFx2_ASAP7_75t_L    A    e1_hold_issue_n             driver  spare_c12_l07_dff                      QN         1.25
    spare_c12_l07_buf0   BUFx2_ASAP7_75t_L    Y    e1_spare_c12_l07_scan_link  load    u_replay.fifo[0][80]$_DFFE_PP_         SI         15.45
    spare_c12_l07_dff    SDFHx1_ASAP7_75t_L   CLK  clknet_leaf_32_core_clk     driver  clkbuf_leaf_32_core_clk                Y          11.66
    spare_c12_l07_dff    SDFHx1_ASAP7_75t_L   D    e1_replay_hold              driver  spare_c11_l03_inv0                     Y          95.31
    spare_c12_l07_dff    SDFHx1_ASAP7_75t_L   QN   e1_hold_issue_n             load    spare_c12_l07_and                      B          1.44
    spare_c12_l07_dff    SDFHx1_ASAP7_75t_L   QN   e1_hold_issue_n             load    spare_c12_l07_buf0                     A          1.25
    spare_c12_l07_dff    SDFHx1_ASAP7_75t_L   SE   net2404                     driver  load_slew2420                          Y          14.12
    spare_c12_l07_dff    SDFHx1_ASAP7_75t_L   SI   net23429                    driver  hold24458                              Y          14.49

The long pin is the hold wire from ``spare_c11_l03``'s inverter to
``spare_c12_l07``'s flop, 95.3 um, which crosses from the register unit to
the replay issue logic. Four pins of E0 cells moved: the scan inputs of the
two chain successors, pin A1 of the read data gate and pin C of the read
start gate.

4. Timing of the changed nets
=============================

The worst setup path through each changed net at SS and the worst hold path
at FF, timed by ``make e1-timing`` on the flow's extraction:

==============================  ============  ============
Net                             Setup, SS     Hold, FF
==============================  ============  ============
``_027932_``                    +214.2 ps     +91.9 ps
``_027981_``                    +405.1 ps     +69.6 ps
``_028381_``                    +585.9 ps     +31.2 ps
``_040159_``                    +302.4 ps     +73.5 ps
``_057603_``                    +401.5 ps     +58.8 ps
``e1_control_write_n``          +401.5 ps     +70.2 ps
``e1_fifo_room_held``           +214.2 ps     +52.4 ps
``e1_hold_issue_n``             +250.0 ps     +14.3 ps
``e1_read_value_2_held``        +302.4 ps     +68.1 ps
``e1_read_value_2_n``           +302.4 ps     +68.1 ps
``e1_replay_hold``              +563.4 ps     +30.1 ps
``e1_replay_hold_n``            +563.4 ps     +13.8 ps
``e1_replay_hold_next``         +401.5 ps     +36.4 ps
``e1_replay_hold_written``      +401.5 ps     +36.4 ps
``e1_spare_c11_l03_scan_link``  +633.0 ps     +13.8 ps
``e1_spare_c12_l07_scan_link``  +629.8 ps     +14.3 ps
``net23090``                    +651.6 ps     +44.7 ps
``net23429``                    +649.5 ps     +46.0 ps
``net4398``                     +112.1 ps     +117.5 ps
==============================  ============  ============

The clock leaves and tie nets carry no data path. Hold at FF is from the
shift mode, which times the scan links; setup at SS from the functional mode.
