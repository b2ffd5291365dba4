.. ============================================================================
.. gr02.rst   Floorplan and global route overflow of the 1.2 GHz grade
.. ============================================================================

==========================================================
gr02: Floorplan and global route overflow of the 1.2 GHz grade
==========================================================

1. Runs
=======

All runs start from the same synthesized netlist as run gr01, with the
layout tool's settings of run g12b (high effort, repair prices for a core
with room), and ran to global route on 8 threads.

=========  ===============================================================
Run        Change from the run above it
=========  ===============================================================
g12b       T2 and T3 row on the south edge of the long leg, one halo east
           of the program memory (x 121.4 to 186.6 um); south pins west of
           the program memory
expb       T2 and T3 row on the south edge of the short leg, centred on its
           logic (x 43.4 to 108.6 um), program memory one halo east of it
           (x 110.6 to 127.3 um); host port and irq on the south edge east
           of the program memory, clocks, resets and scan west of the row
g12d       expb with the late clocks of run gr03 (same placement)
g12e       g12d at normal effort
g12g       g12d with density caps of 45 % on the band between the notch
           and the memory row (x 100 to 180, y 44 to 78.84 um) and 35 %
           on the north-west corner (x 2.16 to 47, y 123 to 159.84 um)
g12h       g12g at a target density of 55 % in place of 60 %
=========  ===============================================================

2. Results
==========

The table below gives the flow's worst setup slack after each stage's
repair, hold after global route, and the overflow of the global route
against the routing reserve after its repair.

=========  ==========  ==========  ==========  ========  ===========  ===========
Run        Placed      After tree  Global      Hold      Overflow     Wire length
           (ps)        (ps)        route (ps)  (ps)      (tracks)     (mm)
=========  ==========  ==========  ==========  ========  ===========  ===========
g12b       -6.9        -10.7       +7.1        +10.1     7,023        1,238
expb       -5.2        -9.3        -33.2       +10.3     584          1,200
g12d       -5.2        +8.9        +7.6        +10.2     1,086        1,206
g12e       -4.0        -63.8       -81.0       +8.3      2,051        1,227
g12g       -8.5        +7.9        +10.0       +10.6     567          1,169
g12h       -9.5        +6.9        -29.4       +10.3     622          1,181
=========  ==========  ==========  ==========  ========  ===========  ===========

With the row at the east end, T2's and T3's crossbars and reductions stayed
in the south-west quarter, 60 um and more west of their memories, beside LB
and the payload buffer, and 6.4% of the die was over what detailed routing
can fill. With the row under that logic the overflow fell by a factor of
ten, and the placer kept T2's and T3's logic above their memories (53% and
51% of their cells in the south-west quarter, run g12g).

The rest of the overflow is on the horizontal layers (M2, M4 and M6) in
two places, from the congestion report of g12d and g12g (tracks over the
reserve in 20 um squares):

=========================================  =========  =========
Area (um)                                  g12d       g12g
=========================================  =========  =========
x 160 to 180, y 60 to 80 (below the        180        174
notch edge, register file and LA's
east cells)
x 120 to 140, y 60 to 80 (the notch        126        78
corner)
x 80 to 100, y 40 to 80 (above the         38         116
memory row)
=========================================  =========  =========

The band cap of g12g moved cells out of the notch corner but not out of the
square below the notch edge, where wires between the host registers and
register file in the east and LA and T1 in the north-west run along the
top of the long leg. Spreading every cell further (g12h, 55% target
density) left 622 tracks and lost 39 ps at global route, so the congestion
is that of the wires through the band, not of the cells in it. Detailed
routing of g12g's database finished with 0 violations in 21 s.

3. Decision
===========

The floorplan of expb and the caps of g12g are kept, with the target
density of 60%. After the three placements g12d, g12g and g12h the overflow
is listed as open with its figure (567 tracks, g12g) and cause. Normal
effort is not used (g12e).
