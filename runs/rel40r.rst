.. ============================================================================
.. rel40r.rst   Release run of Release 4.0
.. ============================================================================

==================================
rel40r: release run of Release 4.0
==================================

1. Run
======

The commit "Release 4.0" (7641876) was cloned into a fresh folder with no
build folder or link, and ``make signoff SIGNOFF_FLAGS=--release`` ran
there. It made ``build/``, built both layouts side by side with 8 threads
each, then signed off, checked and wrote the views of each. It ran for 126
minutes and exited with status 2, because the three-lane checks failed the
four rows of the one tree pin listed in ``signoff/pending`` at each grade;
every other step passed. The summary lines are in
``runs/rel40r_signoff.txt``.

2. Results
==========

==================================  =============================================
Step                                Result
==================================  =============================================
``signoff/bpe.toml --release``      SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_g12.toml --release``  SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_l4.toml --release``   SIGNOFF PASS, 29 passed, record 28 of 28
Checks, grades base and g12         35 of 39 at each; the four misses are the
                                    rows of ``clock_signoff_rc_slew_*``, listed
Checks, grade l4                    39 of 39
Three-lane views                    written, read back, 252 arcs at most
                                    0.13 ps optimistic
Derivative's views                  written, read back, 252 arcs at most
                                    0.06 ps optimistic
``make handoff-compare``            three-lane final DEF, GDS, netlist and all
``VIEW_SUMS=runs/p4k_views``        13 views identical to run p4k
``.sha256``
``make handoff-compare SIZE=l4``    derivative's final DEF, GDS, netlist and
``VIEW_SUMS=runs/q4d_views``        all 11 views identical to run q4d
``.sha256``
==================================  =============================================

The figures that the three runs recorded were reproduced, and no sign-off
item was pending. The checks gave the figures of runs p4k and q4d again:
tree offset 1.4 ps at SS at three lanes, SLVT share 11.4% and 8.9%, and
the power goals (idle -41.4%, -41.7% and -42.3%; CRC-only -14.9%, -15.1%
and -10.1%; full load -4.0%, -4.1% and -0.8%). The global route overflow
at both sizes is not a sign-off check and stays listed in
``signoff/pending``.
