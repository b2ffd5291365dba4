.. ============================================================================
.. ex08.rst   Early clocks chosen by slack
.. ============================================================================

==================================
ex08: Early clocks chosen by slack
==================================

1. Run
======

The post-tree hook now moves the clock pin of every register that starts a
failing path and whose data input keeps at least 60 ps of setup slack. The
build was ``build/bpe_x6``, from the tree step of run ex07.

2. Results
==========

Eleven registers were moved, among them ``u_t1.rf_want``,
``u_t2.rf_want``, ``u_t3.rf_address[2]``, ``u_la.register_address[1]`` and
``[2]``, and three ``input_select`` bits of the table layers. Setup after
the tree was +7.2 ps, but the flow's final report gave +0.9 ps at SS and
+9.5 ps of hold at FF. The worst path ran from ``u_t1.rf_address[2]``,
which had met at the tree step and lost about 15 ps in routing.

3. Decision
===========

Kept, with a launch margin for what routing takes (run ex09).
