.. ============================================================================
.. grt01.rst   Cause of the global route overflow and fixes at global route
.. ============================================================================

=====================================================
grt01: Global route overflow, its cause and its fixes
=====================================================

1. Run
======

Run x1 (the release RTL with the barred small cells kept out of every stage)
left 323 tracks of overflow on 322 gcell edges at global route, against 108
in run pd15. Its global route was repeated on a copy of the tree database
with the flow's settings, and the router's usage of every gcell and layer was
read back with the route guides. Each overflowing edge was thus split into
its tracks, the router's reserve, the blockage of the power grid and the nets
that cross it, and each net was traced through its repair buffers to the
units that drive and load it. The build folder is ``build/grt01``.

Changes at global route were routed from the tree databases of x1 and x5 (x5
is x1 with the early clocks of the request registers, built from the same
placement). Changes of placement ran from x1's database with placed ports
through global placement, the scan step, repair, detailed placement and the
tree, with the hooks of x1. Without a change this chain rebuilt x1's tree
database bit for bit, so the placements below differ from x1 by their change
alone.

The router does not end at the same overflow from one draw to the next. Its
rounds stopped after 7 to 26 passes, and x1 ended between 322 and 369 tracks
over four seeds of the router. Each overflow figure below is therefore the
default draw, with the range over three more seeds.

2. Cause
========

The overflow is on the horizontal layers (M2 62, M4 157, M6 96 tracks, and 8
on the vertical ones), in three areas around the inner corner of the L. The
areas are given in the table below, with the demand on each layer as a share
of the tracks left after the reserve and the grid's blockage.

=================================  ========  =======  ===========  ===========
Area (um)                          Overflow  Cells    M2 / M4 /    M3 / M5 /
                                                      M6 demand    M7 demand
=================================  ========  =======  ===========  ===========
W, x 60 to 100, y 30 to 105        154       58 %     72 / 87 /    69 / 66 /
                                                      92 %         72 %
N, x 100 to 145, y 30 to 82        67        31 %     69 / 81 /    45 / 40 /
(under the notch corner)                              88 %         45 %
E, x 145 to 170, y 20 to 82        101       35 %     69 / 81 /    47 / 32 /
(west of the T2 memories)                             89 %         34 %
Whole die                          323       \-       36 / 51 /    40 / 30 /
                                                      52 %         33 %
=================================  ========  =======  ===========  ===========

Each area is short of horizontal tracks as a whole. In W, N and E between 22
and 38 % of the M4 gcell edges and between 48 and 64 % of the M6 edges are
filled to the router's capacity, while M5 and M7 carry less than half of
theirs in N and E. Two features of the grid decide where within the areas
the overflow lands:

* 156 of the 157 overflowing M4 edges lie beside an M5 strap pair, where the
  stacked vias from the M2 rails to M5 take 2 to 3 of the 12 M4 tracks of a
  gcell. Such columns are 27 % of the die.
* A gcell holds 8.9 M6 tracks, and the router's 25 % reserve is rounded up
  to whole tracks, 3 of 9, which holds back a third of M6 (32.6 % of its
  tracks with the straps). 93 of the 96 overflowing M6 edges have no
  blockage and carry 7 nets on the 6 tracks left.

The nets that cross the overflowing edges (2,453 crossings of 1,518 nets) are
classed in the table below by the units at their ends, traced through repair
buffers.

======================================================  =========  =======
Class                                                   Crossings  Share
======================================================  =========  =======
Within one unit (T1 323, LA 288, payload buffer 120)    1,089      44 %
Between units (LA outputs to T2, payload buffer, RF)    765        31 %
Register file entries to their readers                  288        12 %
Other memory buses (payload buffer, T1, program)        108        4 %
Host registers to other units                           88         4 %
T2 and T3 memory buses (address 61, read 18, write 13)  92         4 %
Clock tree                                              23         1 %
======================================================  =========  =======

By driving unit LA takes 25 %, T1 19 %, the register file 15 % and the
payload buffer 10 %. Repair buffers drive 63 % of the crossings, as they drive
50 to 72 % of all horizontal crossings in the three areas, so they carry long
nets rather than add them. Only 5 % of the crossings have a pin in either
gcell of the edge, and the rest pass through.

In x1 the placer put LA (12,800 cells) at the east end of the long leg, whose
outputs run back west to T2, the payload buffer, the register file and T1 (370
nets of about 110 um). The logic of T2 and T3 lies 60 to 125 um west of its
memories, as in run pd15, but each of these layers has 2,000 to 2,300 nets to
other units against 161 to its memories. Three routes of x1 with one
part of the load taken away, none of which is a fix, confirm that no single
part causes the overflow.

=====================================================  ==================
What-if on x1                                          Overflow (tracks)
=====================================================  ==================
As built                                               323 (322 to 369)
T2 and T3 memory pins taken off their 444 nets         881 (277, 316)
Every other M5 strap pair and its vias taken away      350 (233 to 597)
Every other M6 strap pair and its vias taken away      306 (239 to 781)
=====================================================  ==================

3. Fixes
========

The reserve on M6 was lowered to 22 %, which holds back 2 tracks of 9 and 2
of 8, the whole number nearest the intended 2.2. The tracks exist: in x1's
detailed route, which ended without violations, 13,093 M6 gcell edges clear
of the straps carry 7 to 9 wires (3,545, 3,206 and 2,152 of them in W, N and
E). M2 and M4 were left at 25 %, since their reserve rounds to 4 of 15 and 3
of 12, within a track of the intent. Alone, the change lowers the M6 overflow
by 25 to 65 % in every draw but leaves the M4 overflow of the areas.

Three placements were tried. A lower routability target of the placer (0.9)
spreads the crowded areas, and the same target with the M6 reserve of 22 %
already seen by the placer, both cost 15 to 25 ps of setup. A density cap of
52 % over area W during global placement alone, removed by the scan step
ahead of legalization as the corner band is, brought W down from 58 to 32 %
and moved the large units. LA went to the north of the short leg, the host
registers to the east of the long leg and LB and T3 to the southwest, as in
run pd15, and the wire length of global placement fell by 2.7 %. The results
are compared below. Overflow is given at the first route with its seed range,
and after the repairs of the global route step.

================  ==================  =========  =============  =======  ================
Run               Overflow at first   Seeds 1    Tightest area  After    Worst setup (ps)
                  route, M2/M3/M4/    to 3       (um)           repairs  tree / route /
                  M5/M6/M7 (total)                                       repaired
================  ==================  =========  =============  =======  ================
x1                62/4/157/2/96/2     332, 369,  (160.7, 51.3)  442      -35 / -79 / -42
                  total 323           322        (163.0, 53.6)
x1, M6 22 %       36/1/99/1/36/0      182, 371,  (75.2, 84.4)   288      -35 / -71 / -35
                  total 173           197        (77.5, 86.6)
x5                63/2/200/1/94/0     388, 353,  (75.2, 52.4)   376      +2 / -43 / -12
                  total 360           377        (77.5, 54.7)
x5, M6 22 %       65/5/239/1/71/1     200, 189,  (75.2, 84.4)   365      +2 / -47 / -26
                  total 382           424        (77.5, 86.6)
Target 0.9        30/4/103/1/52/1     183, 246,  (163.0, 47.9)  160      -50 / -84 / -60
                  total 191           195        (165.3, 50.2)
Target 0.9,       19/1/52/2/23/1      128, 120,  (160.7, 37.6)  64       -50 / -80 / -60
M6 22 %           total 98            90         (163.0, 39.9)
Target 0.9 with   24/7/77/2/36/1      157, 148,  (160.7, 33.1)  \-       -60 / -79 / \-
M6 22 % in        total 147           147        (163.0, 35.3)
placement
Cap on W          58/2/79/0/175/1     314, 290,  (102.6, 8.0)   250      -31 / -35 / -9
                  total 315           270        (104.9, 10.3)
Cap on W,         12/0/31/0/32/1      73, 75,    (102.6, 4.6)   70       -31 / -33 / -15
M6 22 %           total 76            86         (104.9, 6.8)
================  ==================  =========  =============  =======  ================

Setup slack is the worst at SS in ps, after the tree, on the routes before
repair, and after the repairs of the global route step (x5's tree gains about
37 ps on the request registers). Hold after the repairs was +10.1 ps with the
cap and the M6 reserve, against +2.3 ps in x1.

The cap on W with the M6 reserve of 22 % is the best of the runs. It leaves
70 to 86 tracks, no longer around the corner but along the west edge of the
program memory (x 100 to 110, y 2 to 35). There the host port nets from the
south pins to the host logic, now in the east, and the nets of T3 pass over
the program memory on M6 alone, or turn at its edge. The rule that detailed
routing starts without overflow is not yet met.

4. Proposed change
==================

The change that was run is given below. The cap is a hook of global placement
alone, so that the first placement for the pins is not changed, and the
reserve is a hook of global route.

In ``flow/config.mk``, at the end of the placement settings::

    # Global placement caps the cells west of the notch corner (run grt01).
    export PRE_GLOBAL_PLACE_TCL      = $(FLOW_DIR)/place_pre.tcl

and a section after the clock tree settings::

    # ----------------------------------------------------------------------------
    # Global route
    # ----------------------------------------------------------------------------

    export PRE_GLOBAL_ROUTE_TCL      = $(FLOW_DIR)/grt_pre.tcl

A new ``flow/place_pre.tcl``::

    # ============================================================================
    # place_pre.tcl   Density cap west of the notch corner
    # ============================================================================

    # The cells west of the notch corner were placed at 58 %, and every wire
    # between the legs passes there. The scan step removes the cap ahead of
    # legalization, as it does for the corner band.
    create_blockage -region {60 30 100 105} -max_density 52

A new ``flow/grt_pre.tcl``::

    # ============================================================================
    # grt_pre.tcl   Global routing reserve on M6
    # ============================================================================

    # A gcell holds 8.9 M6 tracks, and a 25 % reserve rounds up to 3 of them.
    # At 22 % it keeps 2, the whole number nearest to a quarter.
    set_global_routing_layer_adjustment M6 0.22

In the ``Makefile``, ``flow/place_pre.tcl`` joins the inputs of the
``global-place`` stage and ``flow/grt_pre.tcl`` those of ``global-route``.

5. Not checked
==============

Detailed routing, the ECO round and sign-off were not run on the capped
placement, and static drop was not evaluated for the strap what-ifs. The cap
moved whole units, and it was run on one netlist and one placement seed only,
so it may not move them alike after a change of netlist. The cap with the
early clocks of x5 was not run. The reserve set in the global route hook is
not kept in the database, so the incremental routes of the ECO round still
hold back 3 of 9 M6 tracks. The residue at the program memory was not
treated. A gap under the memory or its pins on another edge would be the
next thing to try there.
