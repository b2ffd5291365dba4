.. ============================================================================
.. pd03.rst   First GDS and the layout and timing checks
.. ============================================================================

================================================
pd03: First GDS, layout and timing at sign-off
================================================

1. Run
======

``make final BUILD=build/bpe_pd`` ran the whole flow again with the wider
M8 and M9 spacing of run pd02, through fill, the final report and the GDS
merge. It took 4 minutes 12 seconds. Sign-off then ran its timing and
layout groups on it::

    signoff run signoff/bpe.toml -D build=build/bpe_pd --only timing,layout --out build/signoff_pd1

Synthesis had been rerun for this build and gave 67,961 cells, so the
derived outline became 258.552 x 161.460 um.

2. Results
==========

The flow's own figures are given below, with the sign-off figures beside
them where sign-off measures the same thing.

===============================  ================  ================
Figure                           Flow              Sign-off
===============================  ================  ================
Global route overflow            2,823 tracks      \-
Router violations                0                 0
Setup slack, SS                  +11.0 ps          +22.3 ps
Hold slack, FF                   +2.5 ps           +9.4 ps
``clk`` register skew, SS        29.1 ps           28.2 ps
Tree offset ``clk`` - host, SS   -6.0 ps           -7.7 ps
Tree offset ``clk`` - host, FF   -4.0 ps           -4.5 ps
Static drop, VDD                 49 mV (0.63 V)    1.46 % (TT)
Power, ``test=workload``         \-                34.04 mW
Memory power                     \-                24.83 mW
===============================  ================  ================

The flow's drop figure feeds the grid over every top strap at the slow
corner, while sign-off feeds it at the bump points of ``power.sources`` at
TT. The memory power is within 0.4 mW of the assumed 24.5 mW (2.0 mW for
each of the ten small memories and 4.5 mW for the payload buffer), so the
kit's own charge per clock edge is no longer added to it.

Sign-off failed one item::

    FAIL  electrical   12 of 13 items passed, 342 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

3. Diagnosis
============

The scan stitch joins each ``scan_out`` port to the output net of the last
flip-flop of its chain. On chain 7 that net also feeds an inverter of
``u_axil``, and port buffering had left the port alone. The other seven
ports had received slew buffers by chance.

4. Fix
======

The ``cts`` stage now buffers every output port that is driven by a cell
other than its own buffer, before the tree is built (``flow/cts_pre.tcl``).
Only ``scan_out[7]`` needed one (run pd04).
