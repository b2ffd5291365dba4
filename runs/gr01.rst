.. ============================================================================
.. gr01.rst   Layout tool settings at the 1.2 GHz grade
.. ============================================================================

=================================================
gr01: Layout tool settings at the 1.2 GHz grade
=================================================

1. Runs
=======

The RTL of the release 2.0 freeze was synthesized once (66,905 cells) and
placed with the release 1.1 flow at 833.3 ps in three builds, which differ
only in the layout tool's own settings (``tools/layout.mk``). Each ran to
global route on 8 threads.

=========  ======================================================  ==================
Run        Settings                                                Floorplan
=========  ======================================================  ==================
g12        the tool's defaults, as in release 1.1                  T2/T3 row east of
                                                                   the program memory
g12b       high effort, setup repair at 20 % of area for 1 % of    same
           period, ends within reach closed
g12c       normal effort, the same repair prices                   same
=========  ======================================================  ==================

2. Results
==========

The table below gives the flow's worst setup slack after each stage's
repair (placement estimates, then global routes), hold after the tree, and
the global route's overflow against the routing reserve.

=========  =========  ==========  ==========  =========  ===========  ============
Run        Placed     After tree  Global      Hold       Overflow     Wire length
           (ps)       (ps)        route (ps)  (ps)       (tracks)     (mm)
=========  =========  ==========  ==========  =========  ===========  ============
g12        -106.6     -118.7      -112.9      +2.8       73           1,090
g12b       -6.9       -10.7       +7.1        +10.1      7,023        1,238
g12c       -5.3       +7.5        +7.5        +10.0      8,392        1,244
=========  =========  ==========  ==========  =========  ===========  ============

With its defaults the tool's setup repair judged the target out of reach
after its first steps and stopped early (``tools/logs/gr01_cts.txt``).

The worst path of g12 was LB's ZUC arithmetic (``u_lb.zuc_sum`` to
``u_lb.cells``, -117.7 ps after the tree), followed by T1's request
registers to LA. Priced for a core with room, repair closed every class at
placement to within 7 ps, but it added about 6,700 nets and 14 % of wire,
and the horizontal layers of the band between the two legs overflowed.

3. Decision
===========

The repair prices of g12b are kept, and the overflow is taken up by the
floorplan (run gr02). High effort is kept as well: with the floorplan of
gr02, normal effort left -63.8 ps after the tree (run g12e) against
+8.3 ps at high effort (run g12d).
