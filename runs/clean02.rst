.. ============================================================================
.. clean02.rst   make signoff from a clean checkout, corner band in
.. ============================================================================

============================================
clean02: make signoff from a clean checkout
============================================

1. Run
======

A fresh clone of commit fed481a, with an empty build folder, ran the whole
build and every check::

    make signoff NUM_CORES=8

2. Results
==========

Sign-off passed with the figures recorded in run pd13::

    SIGNOFF PASS bpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks ended ``13 passed, 0 failed``. The final DEF is byte
for byte that of run pd13 (MD5 4cd958463118f7fba6b629dd32ace7ca).

3. Not checked
==============

The run used the machine's installed tools and kit. The hand-off views were
not part of it.
