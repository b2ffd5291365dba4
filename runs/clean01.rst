.. ============================================================================
.. clean01.rst   make signoff from a clean checkout
.. ============================================================================

===========================================
clean01: make signoff from a clean checkout
===========================================

1. Run
======

A fresh clone of commit 2a285c6, with an empty build folder, ran the whole
build and every check::

    make signoff NUM_CORES=8

It took 24 minutes 26 seconds: synthesis, the layout stages to GDS, the whole
sign-off run and the project's checks.

2. Results
==========

Sign-off passed, now with the frozen outline's goals::

    SIGNOFF PASS bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks ended ``13 passed, 0 failed``. The final DEF is byte
for byte that of run pd09 (MD5 17d3328bc54970d76128c1d1a6c00104), and the
main figures equal pd09's: setup slack +21.6 ps, hold slack +8.4 ps, drop
1.451%, power 33.61 mW, mutants 29 of 30 and 20 of 20, coverage 100% of
lines and 99.8% of branches.

3. Not checked
==============

The run used the machine's installed tools and kit. The hand-off views,
added after this commit, were not part of it.
