.. ============================================================================
.. rel11.rst   Release 1.1 built from a clean checkout
.. ============================================================================

==============================================
rel11: Release 1.1 built from a clean checkout
==============================================

1. Run
======

A fresh clone of the commit "Release 1.1" (76501dd), with an empty build
folder, ran the whole build, sign-off, the project's checks and the
hand-off views with their arc check, and then sign-off with the release
bars::

    make signoff NUM_CORES=8
    signoff run signoff/bpe.toml --release

2. Results
==========

``make signoff`` took 46.0 minutes and ended with exit 0. Sign-off ended
``SIGNOFF PASS bpe: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, and its record check found all 28 recorded figures within
tolerance (they equal those of run pd16). The project's checks ended ``22
passed, 0 failed``, and every hand-off view was written and read back. The
arc check passed with no arc more than 0.11 ps better than flat timing and
a largest pessimism of 7.25 ps. The final DEF is byte for byte that of run
pd16 (MD5 f670a1c43bebe2c50184ac9317b1553a), and so is the abstract.

The release run took 27.9 minutes and ended ``SIGNOFF PASS bpe: 29
passed``, with the release bars applied and nothing pending or left out.

The hand-off views of the release, in ``build/bpe/handoff``, are given in
the table below.

======================  ============  ====================================================
View                    Bytes         Written by
======================  ============  ====================================================
``bpe.gds``             134,682,436   ``flow/handoff_gds.py`` from the flow's GDS
``bpe.v``               12,874,978    copy of the flow's final netlist
``bpe.lef``             106,888       ``flow/handoff.tcl``, ``HANDOFF_VIEW=abstract``
``bpe_SS.lib``          1,142,145     ``flow/handoff_derate.py`` on the timing model of
                                      ``flow/handoff.tcl``, ``HANDOFF_VIEW=timing``,
                                      ``HANDOFF_CORNER=SS``
``bpe_TT.lib``          1,148,420     the same at TT
``bpe_FF.lib``          1,156,374     the same at FF
``bpe_SS.spef``         149,490,472   the SS timing session
``bpe_TT.spef``         149,490,471   the TT timing session
``bpe_FF.spef``         149,490,467   the FF timing session
``bpe_func.sdc``        193,586       ``flow/handoff.tcl``, ``HANDOFF_VIEW=constraints``,
                                      ``HANDOFF_MODE=func``
``bpe_scan_shift.sdc``  194,023       the same for ``scan_shift``
======================  ============  ====================================================

3. Not checked
==============

``.ci/run`` was not run on this commit in a fresh clone. The DRC deck ran
on the 89 windows that sign-off draws by default.
