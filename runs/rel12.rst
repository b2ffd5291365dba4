.. ============================================================================
.. rel12.rst   Release 1.2 built from a clean checkout
.. ============================================================================

==============================================
rel12: Release 1.2 built from a clean checkout
==============================================

1. Run
======

The clean checkout of run rel11, whose empty build folder ``make signoff``
had filled from the commit "Release 1.1", was brought to the commit
"Release 1.2" (04140df). Its release 1.1 stages found their inputs
unchanged, so the release 1.1 layout, sign-off, checks and views of run
rel11 stand for that part, and ``signoff run signoff/bpe.toml --release``
of run rel11 ran on the same inputs. The ECO part of ``make signoff`` then
ran with sign-off at the release bars::

    make final NUM_CORES=8
    make eco-layout eco-synth NUM_CORES=8
    make macro-views BUILD=build/bpe_eco1
    signoff run signoff/bpe_eco1.toml --release
    make eco-checks
    make handoff BUILD=build/bpe_eco1
    make eco-equiv-edit

2. Results
==========

The ECO rebuilt the DEF of run eco1 byte for byte (MD5
90abf820e84982477c967489d6efeaf4), and its netlist too. Sign-off of the
ECO's configuration at the release bars took 18.5 minutes and ended
``SIGNOFF PASS bpe_eco1: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with nothing pending and its record check passing 28 of
28 recorded figures. The project's checks on the ECO layout ended ``23
passed, 0 failed``, the program memory rule of the ECO among them. Every
hand-off view of the ECO layout was written and read back, and the arc
check passed with no arc more than 0.11 ps better than flat timing. The
equivalence tool proved the edited netlist equal to the patched RTL in
26 s.

The hand-off views of release 1.2, in ``build/bpe_eco1/handoff``, are given
in the table below. The abstract is that of release 1.1.

======================  ============  ====================================================
View                    Bytes         Written by
======================  ============  ====================================================
``bpe.gds``             134,876,162   ``flow/handoff_gds.py`` from the ECO's GDS
``bpe.v``               12,886,241    copy of the ECO's final netlist
``bpe.lef``             106,888       ``flow/handoff.tcl``, ``HANDOFF_VIEW=abstract``
``bpe_SS.lib``          1,142,157     ``flow/handoff_derate.py`` on the timing model of
                                      ``flow/handoff.tcl``, ``HANDOFF_CORNER=SS``
``bpe_TT.lib``          1,148,403     the same at TT
``bpe_FF.lib``          1,156,335     the same at FF
``bpe_SS.spef``         149,675,292   the SS timing session
``bpe_TT.spef``         149,675,291   the TT timing session
``bpe_FF.spef``         149,675,287   the FF timing session
``bpe_func.sdc``        191,726       ``flow/handoff.tcl``, ``HANDOFF_MODE=func``
``bpe_scan_shift.sdc``  192,163       the same for ``scan_shift``
======================  ============  ====================================================

3. Not checked
==============

``make signoff`` did not run again from an empty build folder for release
1.2. Its release 1.1 part has the same inputs as run rel11, which did, and
the ECO part ran as listed above. The whole sign-off of
``signoff/bpe.toml`` was not repeated. ``.ci/run`` passed in a fresh clone
of 74fa917 with no ``HOME`` in 6.7 minutes.
