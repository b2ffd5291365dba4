.. ============================================================================
.. pd08.rst   Unit regions for global placement, refused
.. ============================================================================

==========================================
pd08: Unit regions for global placement
==========================================

1. Run
======

The placed layout of run pd07 does not follow the placement regions of the
specification for the logic. The centre of each unit's cells is given
below (macros left out).

========  ==========  ======================  ==========================
Unit      Cell area   Centre (um)             Region of the plan
========  ==========  ======================  ==========================
u_regs    2,012 um2   (184.0, 53.6)           southwest, by the pins
u_la      1,572 um2   (101.6, 116.0)          southwest
u_lb      1,122 um2   (46.0, 106.4)           southeast, between T2, T3
u_t1      932 um2     (94.3, 83.6)            northwest, below T1
u_t2      888 um2     (108.4, 66.3)           southeast, by its memories
u_t3      883 um2     (104.7, 23.8)           southeast, by its memories
u_rf      815 um2     (96.4, 43.6)            southwest
========  ==========  ======================  ==========================

The timing-driven placer thus put the logic of T2, T3 and LB near LA and
the register file, and the register block out in the long leg. To try the
plan's arrangement, a script gave T2, T3 and LB an inclusive region over
the long leg and the register block one over the short leg and the corner
quarter, ahead of global placement (``make global-route
BUILD=build/bpe_rg``).

2. Results
==========

Global placement stopped at once. The placer closes every region that holds
cells to all other cells, whatever the region's type, so the cells of no
region (and with them every port, clock tree and repair buffer) were left
166 um2 of rows for 5,153 um2 of cells. The tool's own lines are kept in
``tools/logs/pd08_place.txt``.

3. Decision
===========

Regions would have to cover the whole core with every unit in one of them,
and the clock and repair buffers of each region would still be shut out of
it. The attempt was dropped, the script was removed, and the placement stays
as the timing-driven placer makes it. Timing, routing and every layout
check pass with it (run pd07), and the overflow at the notch corner is the
cost. The departure from the plan's regions for the logic is left open.
