.. ============================================================================
.. pd05.rst   Placement density against global route overflow
.. ============================================================================

=====================================================
pd05: Placement density against global route overflow
=====================================================

1. Run
======

The flow of run pd03 was run again up to global routing in a copy of its
build folder, with the placement density lowered from 0.60 to 0.50 and
everything else unchanged::

    make global-route BUILD=build/bpe_pd2 PLACE_DENSITY=0.50

2. Results
==========

The global route and the timing after its repairs are compared below
(estimated wires, slow corner for setup).

======================================  ===============  ===============
Figure                                  Density 0.60     Density 0.50
======================================  ===============  ===============
Overflow over the 25 % reserve          2,823 tracks     965 tracks
Gcell edges over the reserve            2,658            914
Die share above full capacity           5.7 %            1.4 %
Tightest gcell                          115 %            113 %
Setup slack after the tree              +16.6 ps         -3.0 ps
Setup slack after global route repair   +10.5 ps         -5.4 ps
Hold buffers added at global route      1,269            1,711
======================================  ===============  ===============

3. Diagnosis
============

The overflow sits in the corner quarter, below and west of the inner
corner of the notch, where every horizontal wire from the short leg to the
long leg has to pass under the notch. About 870 of the 2,400 cells there
are buffers and rebuilt gates that setup repair put on those wires. Lower
density spreads the cells over the empty edges of the core and takes two
thirds of the overflow away, but the wires to and from T1 grow longer and
setup then fails by 5 ps on ``u_la.o_reg``.

At density 0.60 the detailed router clears every violation within seven
passes and about a minute, and sign-off's own router check finds none, so
the overflow is taken from the planning reserve and not from real tracks.

4. Decision
===========

The density stays at 0.60. The overflow is recorded as open against the
rule that detailed routing starts only without overflow.
