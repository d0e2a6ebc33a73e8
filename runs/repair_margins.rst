=======================================
Hold and setup repair margins for A0
=======================================

1. Cause
========

The flow repaired hold to 15 ps above the 5 ps hold uncertainty and setup to
10 ps above the 30 ps setup uncertainty. The specification gives A0 only the
5 ps, so the A0 layout was built to about 20 ps of hold. Its hold buffers took
3.18% of the cell area, and the B0 what-if found no hold endpoint to fix. The
margins were set again from the difference between the flow's own timing and
sign-off's on one layout.

2. Measurement
==============

The routed layout of flow commit 0b2d84b was timed by the flow's timer with
its own parasitics and constraints, once after global route (where the last
repair runs) and once on the extracted final layout, and by sign-off's slack
check. The slack of every endpoint was compared, in both modes and at both
corners. A positive difference means that the flow reads the endpoint better
than sign-off does.

The worst endpoints read almost alike once extracted. The table below gives
the worst slack of each check and the difference at the 200 endpoints that
sign-off finds worst.

=============  =====  ======  ===============  ===================  ===================
Check          Mode   Corner  Flow, final      Sign-off             Flow - sign-off
=============  =====  ======  ===============  ===================  ===================
setup          func   SS      +95.7 ps         +109.7 ps            -27.5 to -1.5 ps
hold           func   SS      +27.0 ps         +26.7 ps             -2.9 to +3.5 ps
hold           func   FF      +13.7 ps         +13.7 ps             -0.5 to +1.0 ps
hold           shift  SS      +27.0 ps         +26.7 ps             -2.9 to +3.5 ps
hold           shift  FF      +13.7 ps         +13.7 ps             -0.5 to +1.0 ps
=============  =====  ======  ===============  ===================  ===================

The repair works on the global route estimate, so the margins follow from
that stage. The endpoints that the hold repair holds at its margin are those
under 22 ps at FF (40 ps at SS) after global route. For setup the endpoints
within 130 ps of the worst are counted.

=============  =====  ======  =========  ==========================================
Check          Mode   Corner  Endpoints  Flow at global route - sign-off
=============  =====  ======  =========  ==========================================
hold           func   FF      9,385      median +0.1, 99% under +1.7, worst +4.6 ps
hold           shift  FF      9,395      median +0.1, 99% under +1.6, worst +4.4 ps
hold           func   SS      582        worst +3.3 ps
setup          func   SS      389        -57.7 to -9.8 ps
=============  =====  ======  =========  ==========================================

Setup in shift mode has over 500 ps of slack and was not counted.

The flow's setup is pessimistic everywhere near the worst path, by at least
9.8 ps at global route and 1.5 ps after extraction. Its hold at the repaired
endpoints reads at most 4.6 ps better than sign-off's, at an input port
(``dma_req_data[20]`` into ``u_intake.request_data[20]``).

The input ports of the DMA request read worse at sign-off than elsewhere. On
the 128 paths from ``dma_req_data`` into ``u_intake.request_data`` the flow
was up to 14.6 ps better at global route (one endpoint, the others up to
8.6 ps) and up to 10.1 ps better after extraction. Those endpoints had 20 to
50 ps of slack. About half of the final difference is extraction, and the
other half remains when the flow's timer reads sign-off's own parasitics,
because the flow times both corners in one session and takes the port budgets
from a reference register chosen for both.

3. Margins
==========

Each margin is the worst difference at the endpoints that the repair holds,
with 2 ps of allowance for another layout.

=============  ==========  ======================  =========  ======
Margin         Before      Measured difference     Allowance  After
=============  ==========  ======================  =========  ======
hold           15 ps       +4.6 ps                 2 ps       7 ps
setup          10 ps       none above 0 (-9.8 ps)  2 ps       2 ps
=============  ==========  ======================  =========  ======

4. Results
==========

The flow was rebuilt with these margins twice from one netlist, the first
time with an earlier version of the SRAM clock aim and the second with the
one of the run record ``sram_lead_scan_outline.rst``. Sign-off's slack and
electrical checks passed on both layouts. The final one reads:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.082582 hold_slack_ns=0.008879

==================================  ====================  ====================  ====================
Figure                              Before                First rebuild         Final rebuild
==================================  ====================  ====================  ====================
hold margin, setup margin           15 ps, 10 ps          7 ps, 2 ps            7 ps, 2 ps
hold at FF, flow                    +13.7 ps              +11.0 ps              +10.3 ps
hold at FF, sign-off                +13.7 ps              +8.9 ps               +8.9 ps
hold at SS, sign-off                +26.7 ps              +19.8 ps              +25.4 ps
setup at SS, flow                   +95.7 ps              +71.1 ps              +75.8 ps
setup at SS, sign-off               +109.7 ps             +79.9 ps              +82.6 ps
electrical (160 ps), sign-off       pass                  pass                  pass
hold buffers, own check             3.18 %, 5,344 cells   2.63 %, 4,304 cells   2.24 %, 3,649 cells
B0 what-if, hold endpoints          none                  0                     0
B0 what-if, nets over 110 ps        not run here          21                    6
==================================  ====================  ====================  ====================

The hold figures are the same in both modes. The B0 what-if still finds no
hold endpoint, because the repair lifts the endpoints it works on past its
margin: the worst hold at FF after global route was +10.3 to +10.6 ps, not
+7 ps, so 10 ps of uncertainty leaves every endpoint met in the flow's
timing. The budget of the ECO (2,701 cells) is far from reached.

On the first rebuild the worst sign-off hold at FF was an input port path
(``dma_req_data[55]`` into ``u_intake.request_data[55]``, +8.9 ps), which
the flow read at +15.8 ps after global route and +11.6 ps after extraction.
The DMA request inputs correlate worst: on that layout the flow read them up
to 17.4 ps better than sign-off at global route. They met because the repair
had left them well above the margin, not because the margin covers them.

5. Not checked
==============

The margins rest on the measurement of one layout. On the first rebuild the
register paths that the repair held read within 1.4 ps of sign-off at global
route, as before. A hold margin of its own for the input ports was not
tried, and an input path that the repair leaves at the margin can miss hold
at sign-off by up to about 10 ps. The SRAM timing rests on typical-only models and is an estimate.
Sign-off's layout checks were not run on the rebuilt layouts.
