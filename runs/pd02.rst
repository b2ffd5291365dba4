.. ============================================================================
.. pd02.rst   First route of the three-lane block
.. ============================================================================

=====================================
pd02: First route of the three lanes
=====================================

1. Run
======

``make route BUILD=build/bpe_pd`` ran the flow from synthesis to detailed
routing (LANES = 3, 67,961 synthesized cells, outline 258.552 x 161.460 um)
with the new ``cts``, ``global-route`` and ``route`` stages. The run took
3 minutes on 8 threads.

2. Results
==========

The clock tree stage delayed the ``s_axil_aclk`` root by eight ``BUFx4``
cells (31 ps each at SS, 16 ps at FF), and the figures of each stage are
given below.

===============================  ==============================
Figure                           Value
===============================  ==============================
Tree offset ``clk`` - host, SS   -16.6 ps
Tree offset ``clk`` - host, FF   -5.2 ps
Setup slack after the tree       +16.3 ps (estimated wires)
Hold slack after the tree        +10.0 ps
Global route overflow            1,573 tracks on 1,512 edges
Detailed route, signal nets      0 violations after 6 passes
Detailed route, final check      163 violations
Setup slack routed (SS)          +15.9 ps (extracted)
Hold slack routed (FF)           +8.9 ps (extracted)
===============================  ==============================

The router's final check found 163 markers, all of them metal spacing
between supply shapes, 101 on M9 and 62 on M8. The lines of the router's
log are kept in ``tools/logs/pd02_route.txt``.

3. Diagnosis
============

Every marker lies between a VDD and a VSS strap of the M8 and M9 mesh,
along its whole length. The straps were 1.6 um wide with 0.9 um between
them, and the technology LEF asks for 1.0 um beside a wire wider than
1 um over a parallel run of 1.8 um or more. The signal routing itself was
clean.

The global route overflow is counted against the capacity left after the
platform's 25% reserve on M2 to M7, and every edge over it still had free
tracks. It gathers in the corner quarter, below and west of the inner
corner of the notch (x 120 to 140 um, y 50 to 81 um), where the buses from
T1 turn east under the notch.

4. Fix
======

The M8 and M9 straps of ``flow/pdn.tcl`` were made 1.5 um wide with 1.0 um
between them. The pitch stays at 5 um, so every bump pad still covers three
or four straps of its net (run pd03).
