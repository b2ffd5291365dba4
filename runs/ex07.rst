.. ============================================================================
.. ex07.rst   Request registers clocked one stage early
.. ============================================================================

===============================================
ex07: Request registers clocked one stage early
===============================================

1. Run
======

In the post-tree hook, before the constraints are read again and timing is
repaired, the clock pin of each ``u_t*.rf_want`` register was moved from
its leaf net to the net above the leaf buffer, one buffer stage earlier.
The build was ``build/bpe_x5``, from synthesis, with the barred list of run
ex04 and the flow's own drop analysis turned off.

2. Results
==========

Setup after the tree rose from -35.1 to +2.4 ps. After routing the worst
path moved to the other request registers, ``u_t1.rf_address[1]`` to
``u_la.o_reg[63]``, with the same 60 ps of adverse skew.

==============================  ==============  ==============
Figure (flow, final report)     ex04            ex07
==============================  ==============  ==============
Setup slack, SS                 -30.9 ps        +0.4 ps
Hold slack, FF                  +8.0 ps         +10.2 ps
Tree skew at SS                 37.9 ps         61.3 ps
Global route overflow           323 tracks      360 tracks
==============================  ==============  ==============

3. Decision
===========

Kept in principle. The registers are chosen by their slack instead of by
name in runs ex08 and ex09, so that the address registers are found too.
