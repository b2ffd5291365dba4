.. ============================================================================
.. r40.rst   Layouts of release 4.0
.. ============================================================================

============================================================
p4a to p4k, q4a to q4d: the layouts of release 4.0
============================================================

1. Start
========

Both layouts were built again from the RTL frozen at 1d32644, which adds a
clock gate to every memory and one to the host port's data registers
(specification 13.2), with the threshold recovery after the routed repair.
Runs p4a and q4a were exploratory and ran on the RTL with the memory gates
only. Every run used 8 threads. The three-lane runs are p4a to p4d, the
derivative's q4a and q4b.

2. Three-lane grid
==================

The three-lane die was to take the derivative's grid. Its drop was
estimated on each placed floorplan at 833.3 ps before routing
(``make check-ir_estimate IR_STAGE=place GRADE=g12``).

====  =================================================  ======  ======  ================  ============
Run   Grid and placement                                 VSS     VDD     Worst VSS (um)    Placed WNS
====  =================================================  ======  ======  ================  ============
p4a   derivative's grid (M5 10.8 um, rail straps)        2.17%   2.54%   (83.1, 143.1)     -64.4 ps
p4b   M5 5.4 um, rail straps                             2.20%   2.26%   (47.6, 141.5)     -50.0 ps
p4c   release 2.1 grid (M5 5.4 um, stacks to rails)      1.84%   1.69%   (53.8, 139.0)     -63.4 ps
p4d   p4c with the CRC funnel held in the south-west     1.64%   1.40%   (53.8, 139.0)     -45.1 ps
====  =================================================  ======  ======  ================  ============

The worst points lie in the north-west corner above the top bump row.
Feeding the rails through the M3 and M4 straps raised the drop there by
about 0.35 points whatever the M5 pitch, so p4a and p4b missed the 1.8%
that allows for the estimate's low reading before routing, and the
three-lane size keeps the grid of release 2.1.

3. Three-lane placement
=======================

In p4c the placer put the CRC funnel in the north-west corner (100% of its
cells, inside that corner's 35% density cap) and LB in the south-west,
against the south-west and north-west of rel21. The placed setup slack
was -63.4 ps against -27.6 ps in rel21, and p4c was first stopped in the
tree's repair at -46.4 ps on the T1 to LA class. The tree was 30 ps deeper
than rel21's (latency 399 to 418 ps against 370 to 390 ps), and T1's
request registers were clocked 46 ps later.

Run p4d held the funnel's cells to an 8 to 28 by 12 to 32 um box by the
stream pins during global placement (``FUNNEL_BOX``). The placer then
moved LA to the long leg and T3 to the north-west. The placed slack was
-45.1 ps, the tree's repair ended at -2.6 ps and the placed drop estimate
fell to 1.64% on VSS, but global routing lengthened the T1 to LA class to
-83.5 ps, -78.7 ps after routing. Its routed repair also stopped when a
split of a routed leaf net took the input of a late clock's delay buffer,
which the flow now releases for that repair. The box was dropped.

Run p4e routed the placement of p4c. The class went from -46.4 ps after
the tree's repair to -43.8 ps after global routing and -2.9 ps after the
routed repair, on the flow's extraction at 833.3 ps, with 615 tracks of
global route overflow (514 in rel21) and a clean detailed route.

====================================  ==========  ==========  ==========
Setup at SS, 833.3 ps, flow           rel21       p4d         p4e
====================================  ==========  ==========  ==========
Placed (ideal clocks)                 -27.6 ps    -45.1 ps    -63.4 ps
After the tree's repair               -9.5 ps     -2.6 ps     -46.4 ps
Global route                          -21.9 ps    -83.5 ps    -43.8 ps
Routed, before repair                 -5.3 ps     -78.7 ps    -23.1 ps
After the routed repair               +10.2 ps    -70.7 ps    -2.9 ps
====================================  ==========  ==========  ==========

Run p4f carried p4e's layout through the recovery with its guard on
transitions (below), unchanged, and its sign-off at 833.3 ps missed setup
by 0.6 ps on two endpoints, LA's o_reg[18] and o_reg[21] from T1's
rf_want, whose data paths were SLVT already and whose capture registers
were LVT. Run p4g gives every register at an end with negative setup slack
after the routed repair its SLVT twin (the two registers, 0.3 ps of setup
on the flow's extraction afterwards). Run p4k, p4g's routed database
through the routed repair's host tree step (section 7), is the three-lane
layout of release 4.0.

4. Derivative
=============

The derivative keeps its grid. Run q4a reached the band's density cap
5.4 um further east, over the column that held l4d's overflow. Its global
route overflowed by 418 tracks, moved into the cap at x 150 to 180 um,
and the change was reverted. Run q4b, on the frozen RTL with the cap of
l4d, overflowed by 336 tracks: 181 of them at x 175 to 185 um just west of
the cap's end, where the register file meets the host registers, and the
tightest gcells at (184.7, 62.7) um. Detailed routing ended with no
violation. The threshold recovery turned 19,679 SLVT cells into LVT and
left 5.5 ps of setup at SS on the flow's extraction. Its sign-off passed,
but its CRC-only power was 5.568 mW against the goal of 5.546 mW.

Run q4c took LVT cells on to RVT as well (15,301 of them). Its sign-off
failed the electrical group on two pins at 241 and 240 ps against 220 ps
on nets whose cells had become RVT. The recovery now gives back every
swapped cell that drives or loads a pin over its transition or
capacitance limit, and run q4d, the derivative's layout of release 4.0,
kept 15,300 of them.

.. table:: Sign-off of the derivative (signoff run signoff/bpe_l4.toml --record)

   ============================  =============  =============
   Figure                        l4s (3.0)      q4b (4.0)
   ============================  =============  =============
   Setup slack at SS             +23.6 ps       +8.7 ps
   Hold slack at FF              +11.2 ps       +8.6 ps
   Static drop                   2.04%          1.97%
   Power (sign-off)              50.61 mW       50.24 mW
   Cell area                     12,472.7 um2   12,633.4 um2
   Verdict                       PASS, 28       PASS, 28
   ============================  =============  =============

The setup slack was traded for leakage: the recovery swaps every SLVT cell
whose paths keep the flow's 10 ps margin on its own extraction.

5. Table layers against their memories
=======================================

The table below gives each table layer's distance from the centre of its
logic to the centre of its memories (``units.txt`` of each run).

=====  ==========  ==========  ==========  ==========
Layer  rel21       p4g         l4s         q4d
=====  ==========  ==========  ==========  ==========
T1     74.1 um     61.5 um     45.8 um     52.9 um
T2     59.7 um     62.1 um     47.0 um     44.1 um
T3     23.1 um     30.0 um     48.7 um     63.5 um
=====  ==========  ==========  ==========  ==========

Each memory has 42 nets to its layer (32 read data, 8 address, enable and
write), while a layer's logic shares several hundred nets with each of the
register block, LA, the register file and the payload buffer (in q4d's
final netlist T3's logic shares 335 nets with the register block, 273 with
the payload buffer, 246 with LB and 238 with the register file, against 168
with its four memories). The placer therefore draws each layer's logic
towards the units it talks to. T1's memories stand on the north edge of
the short leg while its logic lies between LA and the register file (76%
in the north-west at three lanes). T3's memories stand in the long leg in
the derivative while its logic sits in the south-west (92%), beside the
payload buffer, LB and T2.

6. Sign-off and power
=====================

The table below gives the recorded sign-off runs of release 4.0
(``runs/r40_signoff.txt``) beside release 3.0's (runs rel21 and l4s).

==================  ======================  ======================  ======================
Figure              bpe, 888.9 ps           bpe_g12, 833.3 ps       bpe_l4, 888.9 ps
==================  ======================  ======================  ======================
Verdict             PASS, 28                PASS, 28                PASS, 28
Setup slack, SS     +58.1 ps (+71.6)        +2.5 ps (+16.0)         +1.5 ps (+23.6)
Hold slack, FF      +11.6 ps (+10.5)        +11.6 ps (+10.5)        +8.5 ps (+11.2)
Static drop         2.14% (1.99%)           2.28% (2.13%)           1.97% (2.04%)
Power, sign-off     43.49 mW (44.54)        46.46 mW (47.56)        50.14 mW (50.61)
SLVT share          11.4% (33.6%)           11.4% (33.6%)           8.9% (22.0%)
==================  ======================  ======================  ======================

The project's power check measured the goals of the release as below
(standard cells at TT, mW, release 3.0 in brackets).

==========  ======================  ======================  ======================
Workload    Three lanes, 833.3 ps   Three lanes, 888.9 ps   Four lanes, 888.9 ps
==========  ======================  ======================  ======================
Idle        1.030 (1.758)           0.979 (1.680)           0.944 (1.637)
CRC-only    6.071 (7.135)           5.703 (6.718)           5.541 (6.162)
Full load   19.928 (20.768)         18.684 (19.489)         19.034 (19.181)
==========  ======================  ======================  ======================

The table gives run p4k for the three-lane layout; run p4g's sign-off
figures were the same to the digits shown, with the idle, CRC-only and
full-load power at 833.3 ps 1.028, 6.070 and 19.926 mW. Run p4g's checks
failed two rows at both grades: the tree offset of 30.3 ps at SS against
30 ps, and one tree pin at 63.3 ps at SS on sign-off's parasitics, which
the flow's extraction read as 49.8 ps. Run p4k closed the first (section
7); the second stands in ``signoff/pending``.

7. Clock trees after routing
============================

Runs p4h to p4k took p4g's routed database through a changed routed
repair (``flow/eco.tcl``), to close the two clock rows that p4g's checks
failed. Placement, tree and global route are p4g's.

Tree offset. The tree stage had balanced the host tree to the core tree's
mean register latency on placement estimates: 13.0 ps at the slow corner
and 11.2 ps at the fast one after the tree. On the routed extraction the
offset was 26.7 and 18.6 ps, because the routed wires lengthen the core
tree more than the small host tree; the 18 late clocks of the routed
repair move the mean of 10,574 registers by well under 1 ps. (The pending
row of p4g named the late clocks as the cause, which was wrong.) The
routed repair now measures the offset again and adds the tree stage's
host delay buffers where that lowers the worst offset over the corners.
In p4h and p4k it added one BUFx4 (step 32.5 ps slow, 16.8 ps fast), and
the offset on the flow's extraction became -4.8 ps slow and 2.3 ps fast.
In the derivative it adds none (2.7 and 1.5 ps), and the derivative's eco
and final stages gave the DEF, GDS and netlist of q4d again, byte for byte.

Slew on sign-off's parasitics. The pin that read 63.3 ps at SS,
clkbuf_2_0__f_u_pbuf__00803_/A, is the far load of a payload buffer gate's
root net, which runs 88.7 um straight along the south edge on M6. The
project's extraction divides that run into about 30 pieces; sign-off's
parasitics hold it as one resistor of 1,054 ohm with the run's capacitance
at its two ends. Over all tree pins of p4g the two readings agree within
12% except on the three nets with straight runs of 88 to 89 um (ratios
1.45, 1.39 and 1.13); the longest runs of the derivative are 60 um. Two
fixes were tried:

* p4i split each of the three nets by a BUFx12f at the middle of its run.
  The worst tree pin on sign-off's SS parasitics fell to 51.8 ps, and the
  new buffer on the host root took the host tree 38.6 ps later at the slow
  corner, so that the host step added nothing (offset -11.9 and -5.4 ps).
  But the split added about 30 ps to the registers below the two payload
  buffer nets, and bpe_g12's sign-off failed its clock group:
  port_skew/func/SS/clk 48.9 ps against 41.7 ps, at
  u_pbuf.g_out[1].full_keep_q (429.8 ps against the mean of 380.9 ps),
  with 4 of 1,066 port registers over. Setup was +2.3 ps and hold
  +11.6 ps.
* p4j gave the three nets a rule of twice the width and twice the spacing
  and routed them again. The router drew every segment at the default
  width (TAPER) and took a longer path along the die's edge, and the flow's
  extraction read 51.3 ps at the same pin, so it was dropped before
  sign-off.

Run p4k keeps the host step alone; the routed repair names the long runs in
its log. Its routed repair gave the same figures as p4h's, whose bpe_g12
sign-off was stopped after LVS, every group passing until then, when p4i
was started; the two layouts were not compared byte for byte. Run p4k is
the three-lane layout of release 4.0.

==================================  ==============  ==============  ==============
Figure                              p4g             p4i             p4k
==================================  ==============  ==============  ==============
bpe_g12 verdict                     PASS, 28        FAIL (clocks)   PASS, 28
Setup at SS, 833.3 ps               +2.5 ps         +2.3 ps         +2.5 ps
Hold at FF                          +11.6 ps        +11.6 ps        +11.6 ps
Power, sign-off                     46.46 mW        46.47 mW        46.46 mW
Worst stream port register skew     within 41.7 ps  48.9 ps         within 41.7 ps
Tree offset at SS, clock check      30.3 ps         not run         1.4 ps
Worst tree pin, sign-off's SS RC    63.3 ps         51.8 ps         63.3 ps
==================================  ==============  ==============  ==============

p4i's tree pin figure is from the sign-off's parasitics of a run of its
own (``signoff run signoff/bpe_g12.toml --only parasitics``), read with
the same timer at every tree pin; its project checks were not run. Run
p4k's sign-off at 888.9 ps passed too (+58.1 ps, as p4g), and its checks
failed only the four rows of the one tree pin, which stay listed in
``signoff/pending``.
