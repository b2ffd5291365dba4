.. ============================================================================
.. ex06.rst   Register copies in placement repair
.. ============================================================================

=========================================
ex06: Register copies in placement repair
=========================================

1. Run
======

Placement repair was allowed to copy late registers with far loads and
share the loads out by place (``set_opt_config -copy_registers any`` in
``flow/place_repair.tcl``), so that ``u_t1.rf_want`` could get a copy
beside the register file. The build was ``build/bpe_x3``.

2. Results
==========

No register was copied. The repair copies only registers that a port
resets or registers without a reset on a clock that never stops, and the
request registers are reset by the synchronized core reset and sit behind
their layer's clock gate. Setup after the tree was -37.3 ps, now on
``u_t2.rf_want`` to ``u_lb.o_reg[55]``, the same structure in the next
layer.

3. Decision
===========

Dropped and taken back before the run finished routing.
