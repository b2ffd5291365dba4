.. ============================================================================
.. gr04.rst   Static drop estimate before routing
.. ============================================================================

=======================================
gr04: Static drop estimate before routing
=======================================

1. Method
=========

Sign-off measures static drop on the routed block only, from the bump feed
points on M9, so ``make check-ir_estimate`` solves the same grid on a saved
stage before routing: OpenROAD's grid analysis, fed at the floorplan's bump
points at 0.7 V, with sign-off's per-square resistances on M8, M9 and V9,
each cell's power from the workload bench on the stage's netlist at the
grade's period over the full-load window, and the assumed memory power of
the grade added at each memory. Parasitics are placement estimates, and
stages before the tree take ideal clocks.

2. Calibration
==============

On the routed layout of release 1.1 at 888.9 ps the estimate was compared
with sign-off's drop of run pd16.

====  ==================  ==================  ======================
Rail  Sign-off (pd16)     Estimate (final)    Estimate (placed)
====  ==================  ==================  ======================
VDD   1.51%               1.60%               1.54%
VSS   2.07%               1.86%               1.72%
====  ==================  ==================  ======================

VDD agrees within 0.1 point. VSS reads about 10% low, by a near-uniform
2 mV even under the bumps, because the two solvers attach a feed point
that falls between the VSS M8 straps differently. An estimate within 0.3
points of the 2.4% limit is therefore taken as marginal.

3. Runs at the 1.2 GHz grade
============================

The table below gives the estimate at global route, at 833.3 ps, with the
grade's assumed memory power.

=======  ===================================  =============  =============  =====================
Run      Floorplan                            VDD            VSS            Worst VSS point (um)
=======  ===================================  =============  =============  =====================
g12b     row at the east end of the long leg  1.84%          2.14%          (20.7, 142.6)
g12d     row under its logic, short leg       1.76%          1.79%          (53.8, 139.0)
g12g     g12d with the caps of run gr02       1.76%          1.76%          (53.8, 139.0)
=======  ===================================  =============  =============  =====================

With the row at the east end the worst point stayed in the north-west
corner of the short leg, where the CRC funnel and the payload buffer's
logic sat, at an estimate that sign-off would read near 2.38%, within the
margin of the limit. With the row in the short leg the placer moved the CRC
funnel to the south-west corner by the stream pins, and the cap of 35% on
the north-west corner spread LB, which took its place, so the corner came
down to 1.76% on both rails (about 1.94% as sign-off reads VSS). The grid
was not changed.
