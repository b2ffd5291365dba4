.. ============================================================================
.. ex05.rst   Skew on purpose from the tree builder
.. ============================================================================

===========================================
ex05: Skew on purpose from the tree builder
===========================================

1. Run
======

Two builds from the placement of run ex04 tried to have the tree builder
itself clock the register file's request registers earlier. Build
``build/bpe_x2`` allowed it up to 60 ps of skew where a data path pays for
it. Build ``build/bpe_x4`` set a clock latency of -50 ps on the clock pins
of ``u_t*.rf_want`` and asked the tree builder to build pin latencies as
skew.

2. Results
==========

Both trees were identical to that of run ex04 (latency 333.0 to 354.4 ps,
skew 21.5 ps at the tree step), and setup after the tree stayed at
-35.1 ps. The tree builder reported that it makes no skew on purpose in
this design, because hold at the clock gates and at the ports is not
checked or cannot be mended. The log lines are in
``tools/logs/ex05_cts.txt``.

3. Decision
===========

Dropped. The early clocks are made by the post-tree hook instead (runs ex07
to ex09).
