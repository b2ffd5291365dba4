.. ============================================================================
.. rel21r.rst   Release 2.1 built and signed off from a clean checkout
.. ============================================================================

==============================================================
rel21r: Release 2.1 built and signed off from a clean checkout
==============================================================

1. Run
======

A clone of the repository with an empty build folder (``build`` linked to
an empty cache folder) built the layout with ``make final NUM_CORES=8`` at
commit e7181ca, whose flow is that of run rel21, and was then brought to
the commit "Release 2.1" (255e43f), whose later changes touch no input of
a flow stage. Its final DEF and its GDS were identical to those of run
rel21. The whole build then ran with sign-off at the release bars::

    make signoff SIGNOFF_FLAGS=--release NUM_CORES=8
    make handoff-compare VIEW_SUMS=runs/rel21_views.sha256

The first ran ``signoff run`` on both configurations with ``--release``,
the project's checks at both grades and the hand-off views with their
read-back and arc check. The second compared the final layout and every
view with the checksums of run rel21.

2. Results
==========

Both release runs ended SIGNOFF PASS with 29 checks passed, the record
check among them (28 of 28 recorded figures reproduced), and none pending
(``runs/rel21r_signoff.txt``).

======================================  ====================  ====================
Figure                                  ``bpe --release``     ``bpe_g12 --release``
======================================  ====================  ====================
Verdict                                 SIGNOFF PASS, 29      SIGNOFF PASS, 29
Setup at SS, hold at FF                 +71.6 ps, +10.5 ps    +16.0 ps, +10.5 ps
Static drop, worst rail (VSS)           1.99%                 2.13%
Power, every memory active              44.54 mW              47.56 mW
======================================  ====================  ====================

The project's checks gave the figures of run rel21 at both grades, 33 of
33 judged rows passed at each. The hand-off views were written and read
back, and the arc check passed on 252 arcs with at most 0.09 ps of
optimism. ``make signoff`` exited 0 after 66 minutes, and ``make
handoff-compare`` found the final DEF, GDS and netlist and all 13 hand-off
views byte-identical to those of run rel21, the two GDS files included.
