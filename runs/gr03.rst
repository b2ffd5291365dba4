.. ============================================================================
.. gr03.rst   Clock skew of T1 to LA and the late clocks
.. ============================================================================

==============================================
gr03: Clock skew of T1 to LA and the late clocks
==============================================

1. Cause
========

In release 1.1 the worst class ran from T1's request registers
(``u_t1.rf_want``, ``u_t1.rf_address``) through the register file's read to
LA's ``o_reg``, with about 790 ps of data delay and LA's capture clock 58 ps
ahead of T1's launch clock at SS (run pd16). Both units hang on the same
leaf buffer above their gates, and the skew comes from below the gates:
T1's gated branch spans T1's whole spread of registers. T1's branch cannot
be advanced, because it also clocks ``crc_state`` and ``carry``, which close
the CRC loop against T1's memories (design review, S1).

2. Runs
=======

Run g12d added a step to the post-tree hook: after the tree's first repair,
a register that still misses setup by the flow's margin is moved behind
delay buffers on its own leaf net, as far as every path that it launches
keeps the margin after the delay, and repair runs again. T1's registers
are never moved, and the early clocks of release 1.1 leave T1 alone as
well. Run g12i is the release flow of commit 08d509f with that step, taken
through routing and the routed-database repair. It was timed by sign-off's
timing group at 833.3 ps.

============================================  ============  ============
Figure (sign-off timing at 833.3 ps, SS)      Release 1.2   g12i
                                              (run gr00)
============================================  ============  ============
Registers moved to late clocks                0             107 (105 of
                                                            them LA's
                                                            ``o_reg``)
Worst setup                                   -42.6 ps      +5.0 ps
Worst path                                    T1 to LA      T1 to LA
Launch less capture clock, worst T1 to LA     57.9 ps       82.3 ps
path (common part)                                          (28.7 ps)
Data delay of that path                       774.4 ps      724.5 ps
============================================  ============  ============

Hold at FF in the flow's extraction after the routed repair was +8.5 ps.
Placement took 49.9 ps from the class's data delay. Its skew grew, because
T1's gated branch now runs 201 ps from its gate to the registers against
154 ps for LA's, and the late clocks only moved the 105 ``o_reg`` bits that
still missed after the first repair, each by one buffer.

The paths from LA to other units kept 44.5 ps at worst in g12i (LA's
``register_address`` to T1's memory addresses), and those from ``o_reg``
to T2's memory addresses 53.1 ps. Delaying LA's whole branch by more than
about 34 ps, or its ``o_reg`` by more than about 43 ps, would break them,
so the class cannot reach 10 ps of skew by delaying LA alone.

The late clocks used BUFx4, which left 21 register clock pins at 55.6 ps of
slew at SS in the project's clock check, against the 55 ps limit.

3. Decision
===========

The hook now also delays LA's whole branch by one buffer stage below its
gate while every path from LA to another unit keeps the margin after it,
and both steps use BUFx6f (commit "Delay LA's gated branch by one stage;
stronger late-clock buffers"). The result is in run rel20.

4. Result
=========

In run rel20 the paths from LA to other units kept only 25.5 ps after the
tree's first repair, so LA's branch was kept, and 27 registers were moved
to late clocks, none of them on a port path. Sign-off at 833.3 ps gave
+8.7 ps of setup at SS on the class, with its launch clock 73.3 ps after
its capture clock and 730.4 ps of data delay (44.0 ps less than in release
1.2). The project's clock check reads the class's adverse skew as 76.3 ps
at SS against the plan's 10 ps, which stays open: three steps were tried
(late clocks on the capturing registers, g12d and g12i; LA's whole branch
delayed while its outgoing paths allow, rel20; T1 never advanced), and the
paths from LA to T1's and T2's memory addresses bound any further delay of
LA.
