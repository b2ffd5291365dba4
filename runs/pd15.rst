.. ============================================================================
.. pd15.rst   Hold margin restored by ECO, whole sign-off
.. ============================================================================

=================================================
pd15: Hold margin restored by ECO, whole sign-off
=================================================

1. Run
======

Routing had left 2.6 ps of the flow's 10 ps hold margin at FF in run pd14,
and sign-off read 2.8 ps. The ECO round on the routed database now also runs
when hold slack is below that margin (commit ae5ac75). The flow was rebuilt
from synthesis in ``build/bpe_tr6`` with eight threads, and reproduced run
pd14 up to routing. The whole sign-off, the project's checks and the
hand-off views then ran on it::

    make final NUM_CORES=8
    signoff run signoff/bpe.toml --record
    make checks
    make handoff handoff-arcs handoff-list

2. Results
==========

Sign-off ended ``SIGNOFF PASS bpe: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and ``pd15_signoff.txt`` is its
excerpt. The project's checks passed 21 of 21 (the IR map drawn from this
run's drop files), and every hand-off view was read back.

=================================  ==============  ==============
Figure                             pd14            pd15
=================================  ==============  ==============
Setup slack (``func``, SS)         +43.8 ps        +43.8 ps
Hold slack (``func``, FF)          +2.8 ps         +9.3 ps
Setup slack (``scan_shift``, SS)   +5.51 ns        +5.51 ns
Worst tree slew, SS / FF           50.8 / 37.5 ps  50.8 / 37.5 ps
Global route overflow, first /     108 / 91        108 / 91
after repair                       tracks          tracks
Power, full-load window            43.36 mW        43.36 mW
Static drop, VSS / VDD             2.08 / 1.45 %   2.08 / 1.45 %
Placed utilization over the L      54.7 %          54.7 %
Clock tree offset SS / FF          20.6 / 18.6 ps  20.6 / 18.6 ps
=================================  ==============  ==============

The overflow left by global routing is one track on 90 gcell edges, with
its tightest area at (83.2, 99.2) um in the short leg, no longer at the
inner corner of the notch. Detailed routing cleared it.

3. Worst paths
==============

``pd15_paths.txt`` is the path report on sign-off's parasitics. Its summary
and what would be tried next on each group follow.

==============  =========  =======  ==========================================================
Group           Setup SS   Hold FF  Next step
==============  =========  =======  ==========================================================
All, ``func``   +43.3      +9.3     ``u_t1.rf_want`` drives the 128 output registers of LA,
                                    whose clock arrives 45 to 50 ps before its own; a copy
                                    of the register beside LA would cut the 67 ps first stage
Stream input    +52.5      +20.8    ``s_axis_tvalid`` reaches the payload buffer's clock-gate
                                    enable through an OR5 (42% of the path); an earlier
                                    branch of the gate's enable or a gate without the OR5
Stream output   +132.3     +49.6    an SDFHx1 output drives the port buffer's wire; upsize
                                    it or place the buffer beside it
Host input      +398.0     +9.3     hold is the tighter side, set by hold buffers that the
                                    setup slack can afford one more of
Host output     +627.6     +48.9    nothing needed
``clk`` to      +268.2     +30.5    most of the hold is the 28 ps crossing uncertainty; keep
host                                the two hold buffers
Host to         +157.1     +42.8    nothing needed
``clk``
CRC loop        +99.6      +43.8    the first gate after the macros' 240 ps read is 95 ps on
                                    a 31 fF read-data net; place a buffer at the macro pins
==============  =========  =======  ==========================================================

4. Not checked
==============

The project's own extraction, which the clock, path and power checks use by
default, reads setup 17 ps worse than sign-off's parasitics on the same
layout (26.6 against 43.3 ps). On the read-data net ``rd_out[9]`` of run
pd13 it gave 7% more wire capacitance. The cause was not traced, so the path
record above uses sign-off's parasitics. The clock tree offset of 20.6 ps is within the 30 ps limit,
but its delay buffers are one size for both corners and leave 12.5 ps at the
tree step.
