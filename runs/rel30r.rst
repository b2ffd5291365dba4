.. ============================================================================
.. rel30r.rst   Release run of Release 3.0
.. ============================================================================

==================================
rel30r: release run of Release 3.0
==================================

1. Run
======

The commit "Release 3.0" (36c811d) was cloned into a clean folder with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran there.
It built both layouts side by side with 8 threads each, then signed off,
checked and wrote the views of each. It exited 0 after 141 minutes. The
summary lines are in ``runs/rel30r_signoff.txt``.

2. Results
==========

==================================  =============================================
Step                                Result
==================================  =============================================
``signoff/bpe.toml --release``      SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_g12.toml --release``  SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_l4.toml --release``   SIGNOFF PASS, 29 passed, record 28 of 28
Checks, grades base, g12 and l4     33 of 33 judged rows passed at each
Three-lane views                    written, read back, 252 arcs at most
                                    0.09 ps optimistic
Derivative's views                  written, read back, 252 arcs at most
                                    0.11 ps optimistic
``make handoff-compare``            three-lane final DEF, GDS, netlist and all
``VIEW_SUMS=runs/rel21_views``      13 views identical to run rel21
``.sha256``
``make handoff-compare SIZE=l4``    derivative's final DEF, GDS, netlist and
``VIEW_SUMS=runs/l4s_views``        all 11 views identical to run l4s
``.sha256``
==================================  =============================================

The figures that the three runs recorded were reproduced, and no item was
pending. The derivative's global route overflow of 123 tracks is not a
sign-off check and stays listed in ``signoff/pending``.

3. CI
=====

``.ci/run`` passed in a fresh clone of the release commit with no HOME. It
took 20.5 minutes while the release run shared the machine, and 17.6
minutes in a clone of commit efdf8f5, also beside other runs. Run again
in a fresh clone of the release commit on an otherwise idle machine, it
passed in 18.5 minutes, within the 20 minutes that CI may take.
