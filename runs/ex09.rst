.. ============================================================================
.. ex09.rst   Early clocks with a launch margin
.. ============================================================================

=======================================
ex09: Early clocks with a launch margin
=======================================

1. Run
======

The hook moves the clock of a register that starts a path with less than
25 ps of setup slack after the tree, if its data input keeps at least 70 ps.
The build was ``build/bpe_x7``, from the tree step of run ex08.

2. Results
==========

Fourteen registers were moved. The table below gives the flow's final
report and the project's path check on the flow's parasitics.

==============================  ==============  ==============  ==============
Figure                          ex04            ex08            ex09
==============================  ==============  ==============  ==============
Setup slack, SS                 -30.9 ps        +0.9 ps         +7.4 ps
Hold slack, FF                  +8.0 ps         +9.5 ps         +10.1 ps
Stream input setup, SS          n/a             +23.3 ps        +50.3 ps
CRC loop setup, SS              n/a             +71.8 ps        +58.4 ps
Tree skew at SS                 37.9 ps         72.5 ps         69.9 ps
Global route overflow           323 tracks      413 tracks      451 tracks
==============================  ==============  ==============  ==============

The worst path still runs from a request register of T1
(``u_t1.rf_address[2]``, not moved) to ``u_la.o_reg``, with 58.6 ps of
adverse skew. The data path of the register file's read from T1 to LA is
about 790 ps of the 889 ps period, so the block keeps less setup margin than
release 1.0, whose barred small cells and unplaced upsizing gave it 43.8 ps.

3. Decision
===========

Adopted for release 1.1. The overflow is taken up in the global-route
record of release 1.1.
