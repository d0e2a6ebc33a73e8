====
Runs
====

1. Table of runs
================

Each run that decided something has a record in this folder. Slacks are at
the slow corner with 5% OCV and 30 ps setup uncertainty; hold, overflow and
DRC figures come once the flow reaches the stages that give them.

===========================  ===============  ========  =======  ======  ========  =====  ==========================  ==============================
Run                          Stage reached    WNS (ps)  TNS      Hold    Overflow  DRC    Area                        Record
===========================  ===============  ========  =======  ======  ========  =====  ==========================  ==============================
trial synthesis, depth 24    synthesis        -47 est.  n/a      n/a     n/a       n/a    76,986 cells, 10,869 um2    ``trial_synthesis.rst``
trial synthesis, depth 32    synthesis        -20 est.  n/a      n/a     n/a       n/a    84,894 cells, 11,924 um2    ``trial_synthesis.rst``
trial synthesis, depth 40    synthesis        -57 est.  n/a      n/a     n/a       n/a    92,407 cells, 12,995 um2    ``trial_synthesis.rst``
first placement, depth 32    placement        +58.8     0        n/a     n/a       n/a    94,849 cells, 14,691 um2    ``first_placement.rst``
SRAM lead by hung buffers    clock tree       +55.4     0        +15.0   n/a       n/a    not counted                 ``sram_clock_lead.rst``
SRAM lead as tree skew       clock tree       +45.4     0        +15.0   n/a       n/a    not counted                 ``sram_clock_lead.rst``
first route, trial database  detailed route   +55.6     0        +15.0   0         704    not counted                 ``first_route.rst``
route, 0.048 um port pins    detailed route   +63.8     0        +15.0   0         1,413  not counted                 ``first_route.rst``
first full pass, depth 24    GDS              +68.3     0        +13.1   0         0      91,543 cells, 13,752 um2    ``first_full_pass.rst``
scan outputs freed           GDS              +76.8     0        +13.0   0         0      not counted                 ``scan_enable_slew.rst``
scan enable tree repaired    GDS              +103.8    0        +13.4   0         0      91,683 cells, 13,852 um2    ``scan_enable_slew.rst``
grid vias spaced             GDS              +103.3    0        +13.7   0         0      91,717 cells, 13,842 um2    ``grid_via_drc.rst``
first whole sign-off         sign-off         +77.4     0        +13.2   0         7,504  92,065 cells placed         ``first_signoff.rst``
sign-off, grid vias spaced   sign-off         +116.2    0        +12.9   0         0      91,717 cells placed         ``first_signoff.rst``
macro straps, M8 at 10.8 um  sign-off, part   +109.7    0        +13.7   0         0      not counted                 ``ir_drop_macros.rst``
repair margins 7 and 2 ps    sign-off, part   +75.8     0        +10.3   0         0      not counted                 ``repair_margins.rst``
SRAM aim, scan ends          GDS              +75.8     0        +10.3   0         0      not counted                 ``sram_lead_scan_outline.rst``
M5 at 5.4 um, M9 at 21.6 um  sign-off, part   +89.7     0        +13.9   0         0      not counted                 ``ir_headroom_b0.rst``
closure trial, 8144a12       sign-off, part   +56.2     0        +9.7    0         0      not counted                 this table
A0 closure sign-off          sign-off         +87.8     0        +9.6    0         0      89,948 cells placed         ``a0_closure_signoff.rst``
B0 ECO, own extraction       B0 rounds        +76.2     0        +4.9 *  0         0      16 cells resized            this table
B0 ECO, OpenROAD extraction  B0 rounds        +79.2     0        +4.7 *  0         0      9 cells resized             ``b0_rounds.rst``
B0 whole sign-off, d9433ec   sign-off         +87.8     0        +4.6 *  0         0      89,948 cells placed         ``b0_signoff.rst``
release 1.0 A0, b25d6a4      sign-off         +87.8     0        +9.6    0         0      89,948 cells placed         ``release_1_0.rst``
release 1.0 B0, b25d6a4      sign-off         +87.8     0        +4.6 *  0         0      89,948 cells placed         ``release_1_0.rst``
C0 ECO, gate list            C0 rounds        +79.2     0        +4.7 *  0         0      27 cells added              ``c0_rounds.rst``
C0 sign-off, gate sim fail   sign-off         +82.3     0        +4.6 *  0         0      89,975 cells placed         ``c0_signoff.rst``
C0 whole sign-off            sign-off         +82.3     0        +4.6 *  0         0      89,975 cells placed         ``c0_signoff.rst``
release 1.1 A0, 471126b      sign-off         +87.8     0        +9.6    0         0      89,948 cells placed         ``release_1_1.rst``
release 1.1 B0, 471126b      sign-off         +87.8     0        +4.6 *  0         0      89,948 cells placed         ``release_1_1.rst``
release 1.1 C0, 471126b      sign-off         +82.3     0        +4.6 *  0         0      89,975 cells placed         ``release_1_1.rst``
C0 layout at D0's figures    timing only      -88.8     -16,990  met *   n/a       n/a    89,975 cells placed         ``d0_c0_timing.rst``
D0 synthesis, 0.832 ns       synthesis        -57 est.  n/a      n/a     n/a       n/a    77,089 cells, 10,957 um2    ``d0_layout.rst``
D0, A0 places and margins    global route     +14.7     0        +7.9 *  not kept  n/a    not counted                 ``d0_layout.rst``
D0 run 1, inputs at 20 ps    GDS              +18.1     0        +7.2 *  2 edges   0      97,656 cells, 14,403 um2    ``d0_layout.rst``
D0 run 1, part of sign-off   sign-off, part   +19.5     0        +7.5 *  2 edges   n/a    97,656 cells placed         ``d0_layout.rst``
D0 run 2, margins by group   GDS              +20.1     0        +8.1 *  1 edge    0      97,322 cells, 14,403 um2    ``d0_layout.rst``
D0 whole sign-off            sign-off         +18.15    0        +7.9 *  1 edge    0      97,322 cells placed         ``d0_signoff.rst``
release 1.2 D0, 2d90025      sign-off         +18.15    0        +7.9 *  1 edge    0      97,322 cells placed         ``release_1_2.rst``
E0 run 1, spare groups       GDS              +13.8     0        +7.8 *  0         0      99,594 cells, 14,637 um2    ``e0_layout.rst``
E0 whole sign-off            sign-off         +12.97    0        +7.7 *  0         0      99,594 cells placed         ``e0_signoff.rst``
E1 change 4, metal only     GDS              +13.8     0        +7.8 *  n/a       0      0 cells added or moved      ``e1_layout.rst``
E1 whole sign-off            sign-off         +12.97    0        +7.7 *  n/a       0      99,594 cells placed         ``e1_signoff.rst``
===========================  ===============  ========  =======  ======  ========  =====  ==========================  ==============================

Synthesis slacks marked "est." are the synthesis tool's estimate of the
layout. Hold is the worst hold slack over SS and FF after repair, with 5 ps
of uncertainty, except where marked * (10 ps, at the B0, C0 and D0 figures). DRC is the
router's marker count. In the D0 rows, which are at 0.832 ns, overflow counts
the gcell edges that the flow's global route left one or two tracks over
their adjusted capacity, each with free tracks, which detailed routing
cleared. The rows whose stage is "sign-off" and the macro
strap row give the sign-off command's own figures, with DRC from the kit's
deck on the windows it draws; every other row gives the flow's own timing,
and its record gives the sign-off figures of the checks that were run. On the
closure trial, the sign-off slack, electrical and ir checks passed with setup
+94.6 ps, hold +9.3 ps and an IR drop of 1.24%. Area is the standard-cell
area without fillers and taps; the 21 macros add 14,841 um2.

The first whole C0 sign-off run failed only the gate simulation of the final
netlist, because the testbench wrote ``csr_req`` from a class task, which the
simulator showed to the routed netlist's port logic one edge late; the
second, with the register-port inputs driven by a module process, passed.

The first B0 ECO timed its rounds on the layout tool's own extraction; its
whole sign-off run failed the transition limit at two pins that the rounds
read under it, since that extraction differs from OpenROAD's, which
sign-off reads, net by net. The second times them on OpenROAD's extraction
(``flow/extract.tcl``), and its layout passed the whole B0 sign-off.
