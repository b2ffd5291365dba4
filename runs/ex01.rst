.. ============================================================================
.. ex01.rst   Barred cells set before the floorplan repair
.. ============================================================================

==================================================
ex01: Barred cells set before the floorplan repair
==================================================

1. Run
======

``flow/outline.tcl``, the hook before the floorplan step, set the flow's
barred cells (``set_dont_use``), because the floorplan step repairs setup
before any later step does and had left about 8,700 barred ``*xp*`` cells in
run pd14. The flow ran from synthesis in ``build/bpe_tr3`` with the
constraints and tree settings of run pd14.

2. Results
==========

No barred cell was left after placement (477 came back in later repairs).
Placed utilization was 54.9% of the L. Setup at SS fell to -6.7 ps in the
flow's final report (-17.1 ps with the project's own extraction), on
``u_t1.rf_want`` to ``u_la.o_reg``, whose capture clock arrived 60 ps before
the launch clock. The tree had 2 pins over 55 ps at SS (58.6 ps at
``clkbuf_2_1__f_u_t2__00553_/A``).

3. Decision
===========

Dropped. The change was taken back and the barred cells are listed as open
in run pd14.
