.. ============================================================================
.. pd12.rst   Second density band west of the notch corner, failed
.. ============================================================================

=======================================================
pd12: Second density band west of the notch corner
=======================================================

1. Run
======

After run pd11 the remaining overflow (236 tracks) stood in two places:
about 120 tracks on the strap columns of the corner quarter at x = 62 to
104 um, y = 30 to 80 um, where the cells are still at 50 to 57%, and
about 70 tracks on the strap column at x = 132.1 um right under the
notch. The band of run pd11 (35%, 111.4 to 151.4 um) was kept, and a
second band with a cap of 45% was added west of it, from 70 to 18 um west
of the notch corner (59.4 to 111.4 um in x) over the same height. The
flow ran from the floorplan to global routing in ``build/bpe_gr``.

2. Results
==========

The figures after the global route repairs are compared below with those
of runs pd09 and pd11.

=======================================  ============  ============  ============
Figure                                   pd09          pd11          pd12
=======================================  ============  ============  ============
Overflow over the 25 % reserve           914 tracks    236 tracks    535 tracks
Gcell edges over the reserve             859           226           510
Overflow after the repairs               804 tracks    201 tracks    491 tracks
Tightest gcell                           112 %         106 %         110 %
Global route wire length                 1,025,979 um  1,061,830 um  1,103,492 um
Setup slack after global route repair    +9.2 ps       +13.8 ps      -29.7 ps
Failing setup endpoints                  0             0             159
Hold slack after global route repair     +11.3 ps      +10.2 ps      +11.8 ps
=======================================  ============  ============  ============

3. Diagnosis
============

The corner quarter was cleared, but the cells that left it were placed
east of the first band, in the 35 um strip above the T2 memories, and the
overflow rose again on the strap columns there (x = 150 to 165 um, about
250 tracks) and along the west edge of the T2 row and the program memory.
The logic between T1 and the LA output register was spread further, and
setup failed by 29.7 ps from ``u_t1.rf_want`` to ``u_la.o_reg[122]``,
the path that failed in run pd05 at density 0.50.

4. Decision
===========

The second band was dropped. Run pd11 remains the best of the three.
