.. ============================================================================
.. bd01.rst   Register file held in one box during global placement
.. ============================================================================

===========================================================
bd01: Register file held in one box during global placement
===========================================================

1. Cause
========

The crossing count of the release 2.0 layout (``make band-pictures``, run
rel20) showed that the widest buses in the band between the notch edge and
the memory row are the register file's own entry nets. The placer had
spread its 1,024 entry flip-flops along the band, 224 of them at x 30 to
60 um and about 800 at x 170 to 210 um, and put the read muxes between
them. The entry nets crossed the cut line at x = 180 um 642 times towards
LA's read port, 586 towards LB's, 503 towards T3's and 443 towards the host
read select, and the cut at x = 80 um about 200 times each. The worst
overflow columns sat at both ends: x 160 to 170 um (155 tracks) and x 80 to
100 um (172 tracks), of 693 in all.

A read mux stays with its entries (design review, B1), so the fourth
attempt at the overflow held the register file, and the 195 cells outside
it that take most of their inputs from it, in one box during global
placement, and released the box afterwards. The quarter densities of the
move were budgeted from the unit areas of run rel20 (specification,
section 8.1): NW 53.4%, SW 48.0% and SE 52.4%, all under the placer's 60%.
The budget was written once run bd00 had reached global placement, not
before its start, and runs bd01 and bd02 followed it.

2. Runs
=======

All runs start from the synthesized netlist of release 2.0 and the clock
changes of this release.

======  =========  =======  ===================================  ============================================
Run     Commit     Threads  Box (um)                             End
======  =========  =======  ===================================  ============================================
bd00    d3b94df    4        x 131.5 to 175, y 40 to 79           stopped in the tree's clock repair, on a
                                                                 property that the layout tool lacks
bd01    b3b2bd1    8        x 131.5 to 175, y 40 to 79           global route, stopped there
bd02    5f6e324    6        x 131.5 to 200, y 55 to 79           stopped in the tree's repair
======  =========  =======  ===================================  ============================================

Run bd01 was started as a build of the clock changes alone on the rel20
placement and picked up the box when it restarted after the fix of run
bd00, because the placement's inputs had changed on main.

3. Results
==========

==================================  ==============  ==============  ==============
Figure                              rel20           bd01            bd02
==================================  ==============  ==============  ==============
Density after global placement,     50.3, 50.6,     49.0, 47.1,     53.4, 49.0,
NW, SW, SE (%)                      49.5            52.8            53.8
Setup after the tree (ps)           +9.1            -15.7           -56.1 (in
                                                                    repair)
Global route overflow (tracks)      693             9,819           not reached
==================================  ==============  ==============  ==============

The box routed inside itself, but it stood across the band's through
traffic. In bd01 that traffic crowded into the channel west of the box
(x 100 to 131 um, 1,306 to 1,349 tracks in each 10 um column) and under
the program memory, and T3's logic moved east of the corner towards the
register file's read port, away from its memories on the south edge. 16%
of the die asked for more than detailed routing can fill, at most 135% at
(106.0, 17.1) um, and the repair's reroutes took the overflow to 10,967
tracks (the router's lines are kept in ``tools/logs/bd01_route.txt``).

Run bd02 put the box along the notch edge, out of the lower half of the
band. The register file then stood 20 to 70 um east of the corner, and the
class from T1's request registers through the register file read to LA's
``o_reg`` missed by 56.1 ps in the tree's repair, where rel20 left the
tree at +9.1 ps. The run was stopped there, since the class keeps only
+8.7 ps at sign-off in release 2.0.

4. Decision
===========

The box is kept as a setting of global placement (``RF_CLUSTER_BOX``),
empty by default. The release keeps the placement of release 2.0 with its
45% cap on the band. The overflow stays open and listed, with the cause
above: the register file's entries and muxes need about 1,700 um2 where
the band's through traffic passes, and out of the band they lengthen the
class that sets the grade's setup slack.

Not tried: splitting the register file by bit range into two boxes in the
short leg, which the redone budget allows only at 59.0% and 59.6% in the
north-west and south-west quarters, with no margin to the placer's 60%.
