.. ============================================================================
.. cl01.rst   Clock slew repaired to a derived aim, runs cl01 to cl05
.. ============================================================================

=============================================================
cl01: Clock slew repaired to a derived aim, runs cl01 to cl05
=============================================================

1. Cause
========

Release 2.0 read 65.2 ps at SS on the project's extraction at the input
of ``clkbuf_leaf_2_u_pbuf__00787_`` against the 55 ps clock-path limit,
and 64.4 ps on sign-off's own parasitics of the same run, so the miss is
not one of extraction. The failing net, ``clknet_0_u_pbuf__00787_``, runs
from a payload-buffer gate's root buffer at (89.7, 48.1) um to three leaf
buffers 86 um apart, and is routed 1.45 times its Manhattan length through
the band. None of the registers that the post-tree early-clock step moves
(8 in rel20) is on it, so the plan's likely cause was not confirmed on
that net. The cause is that no step repairs a tree net after the tree is
built or routed. Over all 11,389 tree pins of rel20, the ratio of the
routed slew to the tree builder's estimate at SS had a median of 1.03 and
a worst value of 1.28, at that pin (``make clock-slew-ratio``), which
gives an aim of 55 / 1.28 = 43 ps.

2. Runs
=======

All runs start from the synthesized netlist of release 2.0. Run cl01 was
started a few minutes before its flow change was committed as f775ddd,
with exactly the files of that commit. Runs cl01,
cl02, cl04 and cl05 keep the placement of rel20, whose placed DEF they
rebuilt byte for byte.

======  =========  =======  ==================================================
Run     Commit     Threads  Change
======  =========  =======  ==================================================
cl01    f775ddd    8        tree builder given 43 ps; early clocks beside
                            their leaf buffer or on a buffer of their own;
                            routed clock repair over 52 ps
cl02    5f6e324    8        cl01 with the routed repair's split placed
                            correctly (its first try stopped on the split's
                            location)
cl03    57c9852    6        tree builder given 50 ps, every tree net repaired
                            to 43 ps by sizing and splitting
cl04    f7fe9ea    8        tree repair by sizing only; a routed net split
                            once, halfway to its loads
cl05    9bcbcb7    8        cl04 with the routed repair's setup margin and
                            one more delay step on late captures
======  =========  =======  ==================================================

3. Results
==========

==================================  ==========  ==========  ==========  ==========
Figure                              rel20       cl02        cl04        cl05
==================================  ==========  ==========  ==========  ==========
Clock latency after the tree (ps)   370 - 390   394 - 409   370 - 390   370 - 390
Late clocks at the tree, after      27, 0       102, 0      111, 0      111, 5
routing
Setup after the tree (ps)           +9.1        -22.6       -5.3        -5.3
Global route overflow (tracks)      693         648         514         514
Setup after routing, project (ps)   +3.8        -16.8       -5.3        -5.3
Setup after the routed repair,      +3.7        -11.1       +0.6        +10.1
project extraction (ps)
Sign-off setup at SS (ps)           +8.7                    +6.3        +16.0
Worst clock slew at SS, project     65.2        46.1        51.2        51.2
extraction (ps)
==================================  ==========  ==========  ==========  ==========

Given 43 ps, the tree builder aimed its leaves at 33.1 ps instead of
38.5 ps, the tree grew by a level and the T1 to LA class lost about 15 ps
of setup (cl01 and cl02), so the builder keeps 50 ps and the post-tree
hook sizes every tree net over 43 ps (14 nets in cl04; two stay at 43.5
and 44.0 ps, driven by an inverter and a clock gate). In cl03 the tree's
repair also split nets, and it split the root net four times in a row at
its one load over the aim, which did not lower that load's slew and put
four buffers in front of a branch of the balanced tree. The run was
stopped, and only the routed repair now splits a net, once.

After routing, the routed repair found two nets over 52 ps in cl04, the
same payload-buffer gate's trunk at 59.3 ps among them, and sized their
drivers, which left 51.2 ps as the worst tree pin on the project's
extraction at SS. The early-clock step drove four of its eight registers
from a buffer of their own (11.5 to 19.4 um from their leaf buffers).
That change alone led the tree's timing repair to a worse end (111 late
clocks against 27, -5.3 ps after the tree against +9.1 ps), and cl04
signed off at +6.3 ps, under release 2.0's +8.7 ps. The routed repair had
run without a setup margin in every release, because the routing stage's
settings hold none; cl05 gives it the flow's 10 ps and one more delay step
to late captures below it.
