.. ============================================================================
.. ex02.rst   Area recovery after placement repair
.. ============================================================================

==========================================
ex02: Area recovery after placement repair
==========================================

1. Run
======

``flow/place_repair.tcl`` added ``repair_timing -recover_power 100`` with a
10 ps setup margin after the setup repair of placement, to win back the area
that the transition limits had added (run pd14). The flow ran from synthesis
in ``build/bpe_tr4``.

2. Results
==========

The recovery changed nothing and took itself back, saving no area at an
unchanged worst slack of 33.1 ps (log excerpt in ``tools/logs/ex02_place.txt``).
Placement repair already sizes every cell for slack and area together, so
there was no area to win there. The run was stopped after placement.

3. Decision
===========

Dropped and taken back.
