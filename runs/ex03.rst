.. ============================================================================
.. ex03.rst   Synthesis buffers removed in place of floorplan repair
.. ============================================================================

============================================================
ex03: Synthesis buffers removed in place of floorplan repair
============================================================

1. Run
======

``REMOVE_ABC_BUFFERS = 1`` made the floorplan step take out the synthesis
buffers instead of repairing setup on unplaced cells with no wires. That
repair had upsized about 10,800 cells and left the barred ``*xp*`` cells of
run pd14. The flow ran from synthesis to GDS in ``build/bpe_tr5``.

2. Results
==========

Placed utilization was 54.6% of the L (54.7% in run pd14). Placement repair
ended at +0.2 ps of setup against +23.8 ps in run pd14, and the final report
gave setup +10.5 ps at SS and hold +8.4 ps at FF, against +39.4 and +2.6 ps.

3. Decision
===========

Dropped and taken back, since it lost 29 ps of setup for 0.1 point of
utilization.
