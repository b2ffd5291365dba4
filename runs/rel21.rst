.. ============================================================================
.. rel21.rst   Release 2.1 layout signed off at both grades
.. ============================================================================

===================================================
rel21: Release 2.1 layout signed off at both grades
===================================================

1. Run
======

The layout is that of run cl05 (``runs/cl01.rst``), built by the flow of
commit 9bcbcb7 on 8 threads with the placement of release 2.0, whose placed
DEF it rebuilt byte for byte. The run was::

    make signoff SIGNOFF_FLAGS=--record NUM_CORES=8

at commit e7181ca, whose later changes touch no input of a flow stage. It
ran ``signoff run`` on both configurations with ``--record``, the project's
checks at both grades and the hand-off views with their read-back and arc
check, and exited 0.

2. Results
==========

Both runs ended SIGNOFF PASS with 28 checks passed (``runs/rel21_signoff.txt``).

======================================  ====================  ====================  ====================
Figure                                  rel20 (833.3 ps)      ``bpe`` (888.9 ps)    ``bpe_g12`` (833.3
                                                                                    ps)
======================================  ====================  ====================  ====================
Setup at SS                             +8.7 ps               +71.6 ps              +16.0 ps
Hold at FF                              +10.7 ps              +10.5 ps              +10.5 ps
Static drop, VSS, full load             2.13%                 1.99%                 2.13%
Power, every memory active              47.65 mW              44.54 mW              47.56 mW
Clock latency, skew (sign-off)          368.5, 77.6 ps        368.9, 79.1 ps        368.9, 79.1 ps
Clock-pin slew at TT (sign-off)         35.5 ps               28.2 ps               28.2 ps
======================================  ====================  ====================  ====================

The project's checks passed 33 of 33 judged rows at each grade. Against
release 2.0 the largest clock-tree pin transition at SS on the project's
extraction fell from 65.2 to 51.2 ps (51.9 ps on sign-off's parasitics),
the SLVT share from 34.0% to 33.6%, and the full-load standard-cell power at
833.3 ps from 20.89 to 20.77 mW. Hold at FF fell from +10.7 to +10.5 ps,
above the +8.5 ps that release 1.2 set. The class skew from T1's request
registers to LA's ``o_reg`` rose from 76.3 to 83.6 ps at SS, with its setup
slack from +3.7 to +10.1 ps on the project's extraction, and LA's paths to
the T1 and T2 memories from +43.7 to +41.3 ps. The hand-off views were
written and read back, and the arc check passed on 252 arcs with at most
0.09 ps of optimism.

Global route overflow is 514 tracks (548 after its repair), 385 of them in
the band, against 693 in rel20 with the same placement. The drop in the
band follows the tree's resized drivers and the changed repair, not a
change of floorplan, and the item stays open (``signoff/pending``).

The checksums of the final layout and every hand-off view are in
``runs/rel21_views.sha256``, written by ``make handoff-sums`` from this
run's build, against which a rebuild is compared by ``make handoff-compare
VIEW_SUMS=runs/rel21_views.sha256``.
