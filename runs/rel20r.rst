.. ============================================================================
.. rel20r.rst   Release 2.0 built and signed off from a clean checkout
.. ============================================================================

=========================================================
rel20r: Release 2.0 built and signed off from a clean checkout
=========================================================

1. Run
======

A clone of the repository with an empty build folder (``build`` linked to
an empty cache folder) built the layout from the commit of run rel20's
flow and was then brought to the commit "Release 2.0" (f2b4281), whose
later changes touch no input of a flow stage. Its placed and final DEFs
were identical to those of run rel20 (``final.def`` MD5 682cbf93...). The
whole build then ran with sign-off at the release bars::

    make signoff SIGNOFF_FLAGS=--release NUM_CORES=8

which ran ``signoff run`` on both configurations with ``--release``, the
project's checks at both grades and the hand-off views with their
read-back and arc check.

2. Results
==========

Both release runs ended SIGNOFF PASS with 29 checks passed, the record
check among them (28 of 28 recorded figures reproduced), and nothing
pending (``runs/rel20r_signoff.txt``).

======================================  ====================  ====================
Figure                                  ``bpe --release``     ``bpe_g12 --release``
======================================  ====================  ====================
Verdict                                 SIGNOFF PASS, 29      SIGNOFF PASS, 29
Setup at SS, hold at FF                 +64.3 ps, +10.7 ps    +8.7 ps, +10.7 ps
Static drop, worst rail (VSS)           1.99%                 2.13%
Power, every memory active              44.63 mW              47.65 mW
======================================  ====================  ====================

The project's checks gave the figures of run rel20 at both grades, with 22
passed and 5 failed of 27 judged rows at each: the T1 to LA class skew at
SS, TT and FF (76.3, 55.9 and 44.6 ps against 10 ps) and the clock slew of
one payload-buffer leaf buffer at SS in both modes (65.2 ps), which are the
listed misses. The IR map passed at both grades in this run. The hand-off
views were written and read back (12 read-backs passed) and the arc check
passed on 252 arcs with at most 0.10 ps of optimism. Every view but the GDS
is byte-identical to the views of run rel20. The two GDS files have the
same size and differ in their bytes, which the merge step's own stamps
account for. This was not traced further.

``make signoff`` took 54 minutes and ended with a non-zero status, because
of the listed misses of the project's clock check.
