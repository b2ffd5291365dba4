.. ============================================================================
.. rel40d.rst   Repeat of the release run, for the reports behind the documents
.. ============================================================================

=======================================================================
rel40d: the release run repeated for the reports of runs p4k and q4d
=======================================================================

1. Run
======

The build folder of runs p4k, q4d and rel40r was lost with the machine.
To read the figures that the integration notes and specification 6.3 take
from those layouts, ``make signoff SIGNOFF_FLAGS=--release`` ran again in a
fresh clone of bc350fc (the RTL, constraints and flow of "Release 4.0",
7641876, with only run records added) and an empty build folder, with 8
threads for each layout.

2. Results
==========

==================================  =============================================
Step                                Result
==================================  =============================================
``signoff/bpe.toml --release``      SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_g12.toml --release``  SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_l4.toml --release``   SIGNOFF PASS, 29 passed, record 28 of 28
Checks, grades base and g12         35 passed, 4 failed at each: the rows of
                                    ``clock_signoff_rc_slew_*``, listed
Checks, grade l4                    39 passed, 0 failed
``make handoff-compare``            final DEF, GDS, netlist and 13 views
``VIEW_SUMS=runs/p4k_views``        identical to run p4k (16 of 16)
``.sha256``
``make handoff-compare SIZE=l4``    final DEF, GDS, netlist and 11 views
``VIEW_SUMS=runs/q4d_views``        identical to run q4d (14 of 14)
``.sha256``
==================================  =============================================

The command exited with status 2 on the listed rows only, as in rel40r.
Because both layouts and all their views are byte-identical to runs p4k
and q4d, the documents name p4k and q4d for the figures below, which were
read from this run's reports:

* project clock check: mean insertion delays at SS and FF of both sizes,
  T1's memory spread and offset, the T1 to LA class and LA's return paths
  at 833.3 ps;
* path report at 833.3 ps: the CRC loop's worst leg, +12.6 ps at SS;
* sign-off's drop by rail at both grades and at four lanes, and the
  project IR map's figures at 1.25 times the full load;
* the hand-off views' sizes and the arc check (three lanes: 0.13 ps
  optimism, 9.10 ps pessimism; four lanes: 0.06 and 0.99 ps);
* the project power check's enable-count total at four lanes, 45.3 mW.
