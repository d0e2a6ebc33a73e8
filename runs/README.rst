====
Runs
====

1. Table of runs
================

Each run that decided something has a record in this folder. Slacks are at
the slow corner with 5% OCV and 30 ps setup uncertainty; hold, overflow and
DRC figures come once the flow reaches the stages that give them.

===========================  =============  ========  =======  ======  ========  =====  ==========================  ==============================
Run                          Stage reached  WNS (ps)  TNS      Hold    Overflow  DRC    Area                        Record
===========================  =============  ========  =======  ======  ========  =====  ==========================  ==============================
trial synthesis, depth 24    synthesis      -47 est.  n/a      n/a     n/a       n/a    76,986 cells, 10,869 um2    ``trial_synthesis.rst``
trial synthesis, depth 32    synthesis      -20 est.  n/a      n/a     n/a       n/a    84,894 cells, 11,924 um2    ``trial_synthesis.rst``
trial synthesis, depth 40    synthesis      -57 est.  n/a      n/a     n/a       n/a    92,407 cells, 12,995 um2    ``trial_synthesis.rst``
first placement, depth 32    placement      +58.8     0        n/a     n/a       n/a    94,849 cells, 14,691 um2    ``first_placement.rst``
===========================  =============  ========  =======  ======  ========  =====  ==========================  ==============================

Synthesis slacks marked "est." are the synthesis tool's estimate of the
layout. Area is the standard-cell area; the 21 macros add 14,841 um2.
