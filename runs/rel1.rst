.. ============================================================================
.. rel1.rst   Release 1.0 built from a clean checkout
.. ============================================================================

=============================================
rel1: Release 1.0 built from a clean checkout
=============================================

1. Run
======

A fresh clone of the commit "Release 1.0" (b9dfb2d), with an empty build
folder, ran the whole build, sign-off, the project's checks and the hand-off
views, and then sign-off with the release bars::

    make signoff NUM_CORES=8
    signoff run signoff/bpe.toml --release --out build/signoff_release

A second fresh clone ran ``.ci/run`` with an empty ``HOME``, and passed in
10.6 minutes.

2. Results
==========

``make signoff`` took 26.6 minutes. Sign-off ended ``SIGNOFF PASS bpe: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and its
record check found all 28 recorded figures within tolerance (they equal those
of run pd15, ``rel1_signoff.txt``). The project's checks ended ``21 passed,
0 failed``, and every hand-off view was written and read back. The final DEF
is byte for byte that of run pd15 (MD5 81c09877ccb8fab5462d615c4471f5a5), and
so is the abstract. The GDS differs in its bytes from run pd15's.

The release run took 19.6 minutes and ended ``SIGNOFF PASS bpe: 29 passed``,
with the release bars applied and nothing pending or left out.

The hand-off views of the release, in ``build/bpe/handoff``:

======================  ============  ====================================================
View                    Bytes         Written by
======================  ============  ====================================================
``bpe.gds``             135,551,594   ``flow/handoff_gds.py`` from the flow's GDS
``bpe.v``               12,760,972    copy of the flow's final netlist
``bpe.lef``             106,420       ``flow/handoff.tcl``, ``HANDOFF_VIEW=abstract``
``bpe_SS.lib``          1,148,971     ``flow/handoff.tcl``, ``HANDOFF_VIEW=timing``,
                                      ``HANDOFF_CORNER=SS``
``bpe_TT.lib``          1,168,951     the same at TT
``bpe_FF.lib``          1,153,328     the same at FF
``bpe_SS.spef``         145,369,971   the SS timing session
``bpe_TT.spef``         145,370,011   the TT timing session
``bpe_FF.spef``         145,370,013   the FF timing session
``bpe_func.sdc``        197,926       ``flow/handoff.tcl``, ``HANDOFF_VIEW=constraints``,
                                      ``HANDOFF_MODE=func``
``bpe_scan_shift.sdc``  198,363       the same for ``scan_shift``
======================  ============  ====================================================

``make handoff-list`` prints the same list with the full command of each
view, which ``make handoff`` keeps beside it in ``build/bpe/handoff/logs``.

3. Not checked
==============

The GDS was not compared with run pd15's beyond the read-back, which found
the same top cell, layers and no shape in the notch. The arcs comparison
(``make handoff-arcs``) ran on run pd15's views, not in this clone. The run
used the machine's installed tools and kit.
