.. ============================================================================
.. pd07.rst   Frozen outline and whole sign-off in build/bpe
.. ============================================================================

=================================================
pd07: Frozen outline and whole sign-off run
=================================================

1. Run
======

The outline was frozen at 258.768 x 162.000 um, the value of the
specification, and ``make final`` built the block in ``build/bpe`` from the
floorplan on (2 minutes 32 seconds, synthesis unchanged). The bump feed
points in ``signoff/bpe.toml`` were copied from the new floorplan, and
every check of sign-off ran with the figures recorded::

    signoff run signoff/bpe.toml --record

The run took 15 minutes 46 seconds.

2. Results
==========

Every check but one passed::

    SIGNOFF FAIL bpe (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate simulation itself passed all its tests this time. Its eight
failing items were the rows of ``signoff/pending`` for the failures of run
pd04, under which nothing failed any more::

    fail pending/synth/test=workload: nothing fails under the pending row bpe:gatesim:synth/test=workload: remove the row

The main figures are given below, beside those of run pd04 (derived
outline, 258.552 x 161.460 um).

=================================  ==============  ==============
Figure                             pd04            pd07
=================================  ==============  ==============
Setup slack (``func``, SS)         +25.5 ps        +21.6 ps
Hold slack (``func``, FF)          +9.5 ps         +8.4 ps
Register skew, ``clk``             25.2 ps         32.6 ps
Port register skew                 10.6 ps         12.7 ps
Tree offset ``clk`` - host, SS     -7.6 ps         -4.3 ps
Tree offset ``clk`` - host, FF     -4.5 ps         -3.5 ps
Clock pin slew (TT)                29.6 ps         32.2 ps
Static drop, VDD                   1.46 %          1.45 %
Power, ``test=workload``           34.10 mW        33.61 mW
Memory power                       24.84 mW        24.94 mW
Cell area                          11,490 um2      11,315 um2
Placed cells                       84,135          83,197
Wire length                        888,600 um      846,829 um
Global route overflow              2,798 tracks    914 tracks
Router violations, DRC             0, 0            0, 0
=================================  ==============  ==============

3. Diagnosis
============

With the frozen outline the global router reported a third of the overflow
of run pd04, and the wire length fell by 5%. The L-shaped core is only 0.4%
larger (29,641 against 29,514 um2), so most of the change comes from a
different placement rather than from the extra room. The overflow still
sits at the inner corner of the notch.

4. Fix
======

The eight pending rows were removed. ``runs/signoff.csv`` holds the
recorded figures of this run.
