.. ============================================================================
.. pd13.rst   Whole sign-off with the corner density band
.. ============================================================================

=================================================
pd13: Whole sign-off with the corner density band
=================================================

1. Run
======

The density band of run pd11 was adopted in the flow (commit 0873c8d), and
``make signoff`` rebuilt ``build/bpe`` from the floorplan (synthesis
unchanged), ran the whole sign-off and the project's checks::

    make signoff NUM_CORES=8
    signoff run signoff/bpe.toml --record

The first run passed every check but ``record``, because the wire length
had moved 4.3% from the figures recorded in run pd09. The second run wrote
the new figures to ``runs/signoff.csv``.

2. Results
==========

Both runs passed every other check, and the second ended::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks ended ``13 passed, 0 failed``. The main figures are
compared with run pd09 below.

=================================  ==============  ==============
Figure                             pd09            pd13
=================================  ==============  ==============
Global route overflow              914 tracks      236 tracks
Setup slack (``func``, SS)         +21.6 ps        +33.1 ps
Hold slack (``func``, FF)          +8.4 ps         +6.9 ps
Static drop                        1.45 %          1.54 %
Power, ``test=workload``           33.61 mW        34.07 mW
Wire length                        846,829 um      883,070 um
Mutants caught, all / control      29/30, 20/20    30/30, 20/20
SLVT share (checks)                22.3 %          26.3 %
Clock tree offset SS / FF          3.1 / 0.9 ps    8.1 / 8.0 ps
Idle / CRC-only share (checks)     6.6 / 31.3 %    6.8 / 30.8 %
=================================  ==============  ==============

The mutant that survived in run pd09 is caught by the host run's test of
the funnel's second beat (commit d4e870d).

3. Open
=======

236 tracks of overflow remain, mostly one track over on the M5 strap
columns of the corner quarter. Detailed routing cleared them.
