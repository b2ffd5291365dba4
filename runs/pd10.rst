.. ============================================================================
.. pd10.rst   Density cap under the notch corner, narrow band
.. ============================================================================

=================================================
pd10: Density cap under the notch corner
=================================================

1. Congestion
=============

The congestion report of the global route of run pd09 was drawn as a map
of the overflowing gcells over the macro outlines. The overflow (914
tracks on 859 gcell edges) is almost all horizontal (610 of 621 report
entries) and stands in narrow columns at x = 115.9, 121.3, 126.7 and
132.1 um, from the top of the program memory (y = 24 um) up to the notch,
and in the gcells between the core edge and the notch at its corner. The
columns are those of the M5 straps of the core grid (5.4 um pitch), where
the stacked vias from the M2 rails take part of the horizontal tracks, and
a gcell edge offers 18 to 22 tracks against 24 to 26 between the straps.
The worst edges carried 4 to 5 tracks over their capacity.

The maps of runs pd09 to pd12 are kept in ``build/bpe_gr/congestion``.

The cells under the notch corner are placed at 50 to 57% of the area, as
everywhere else in the core, so the corner is not denser than the rest.
It is crossed by more wires. About 1,360 nets have pins on both sides of
x = 125 um below the notch. Most of them belong to the T2, T3 and
register block logic, which the placer put on both sides of the corner,
or join that logic to the T2 and T3 memories east of it.

The overflow by layer is given below.

========  ==========  ==========  ==========  ==========  ==========  ==========
Run       M2          M3          M4          M5          M6          M7
========  ==========  ==========  ==========  ==========  ==========  ==========
pd09      142         14          467         4           279         8
========  ==========  ==========  ==========  ==========  ==========  ==========

2. Change
=========

A placement blockage with a density cap of 35% was put over the band
under the corner, from 18 um west to 9 um east of the notch corner and
from y = 24.0 um to the notch (111.4 to 138.4 um in x), in
``flow/notch.tcl``. The band keeps local nets off the tracks that the
passing wires need. The cap is for global placement only, since the
legalizer counts every tap and row-end cell under a capped blockage as
misplaced, and the first run stopped in the scan step on 119 of them.
``flow/scan_stitch.tcl`` therefore removes the capped blockages ahead of
its legalization. The flow ran from the floorplan to global routing::

    make global-route BUILD=build/bpe_gr

3. Results
==========

The global route and the timing after its repairs (estimated wires, slow
corner for setup, fast for hold) are compared below.

=======================================  ===============  ===============
Figure                                   pd09             pd10
=======================================  ===============  ===============
Overflow over the 25 % reserve           914 tracks       430 tracks
Gcell edges over the reserve             859              413
Overflow after the repairs               804 tracks       418 tracks
Tightest gcell                           112 %            111 %
Die share above full capacity            2.4 %            1.0 %
Global route wire length                 1,025,979 um     1,052,391 um
Setup slack after global route repair    +9.2 ps          +6.9 ps
Hold slack after global route repair     +11.3 ps         +10.6 ps
Hold buffers added at global route       1,612            1,481
=======================================  ===============  ===============

The cells in the band came out at 10 to 25% of its area.

4. Diagnosis
============

The overflow fell by half and moved to the east edge of the band, to the
next strap columns at x = 142.9 and 148.3 um (about 210 tracks), where
the cells are at full density again and the crossing is still heavy
(about 970 nets cross x = 142 um, against 520 at x = 160 um). Smaller
columns remain at x = 78 to 99 um in the corner quarter. The band was
widened to the east in run pd11.
