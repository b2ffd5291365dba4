.. ============================================================================
.. integration.rst   Notes for integrating the bpe block
.. ============================================================================

===============================
Halesia-BPE Integration Notes
===============================

1. Block
========

The block is one flat hard macro, ``bpe``, with an L-shaped outline whose
bounding box is 258.768 x 162.000 um. The northeast quarter beyond x =
129.384 um and y = 81.000 um is left free for the LDPC decoder and carries
no cell, wire, strap or pin of the block. Signals use M1 to M7. M8 and M9
hold the block's power mesh and must receive the bumps of section 4.

2. Clocks and resets
====================

The SoC must meet the conditions below, which the block's constraints
assume.

.. table:: Clock and reset conditions

   ========================  ==============================================================
   Item                      Condition
   ========================  ==============================================================
   ``clk``                   888.9 ps, from the same source as ``s_axil_aclk``
   ``s_axil_aclk``           1777.8 ps, rising with every second ``clk`` rising edge
   Pin skew                  at most 20 ps between the two clock pins, either way
   Scan shift                both clocks 10 ns, in phase, ``scan_en`` held at 1
   ``rst_n``                 asserted for at least 4 ``clk`` cycles
   ``s_axil_aresetn``        asserted for at least 4 ``s_axil_aclk`` cycles
   Function                  ``scan_en`` held at 0
   ========================  ==============================================================

The block balances its two clock trees to within 30 ps of each other. Their
insertion delay is 308 to 316 ps at SS and 163 to 171 ps at FF (run pd13),
which the SoC clock tree must allow for at the block's clock pins.

3. Ports
========

Port budgets, drivers and loads are those of the specification's limits. The
stream ports are timed against ``clk`` with 355 ps of input delay and 400 ps
of output delay, and the host port and ``irq`` against ``s_axil_aclk`` with
890 ps each way. Every input is assumed to be driven by a BUFx4 cell and
every output to see 4 fF. Scan ports have 40% of the period each way. Every
host output and ``irq`` leaves an ``s_axil_aclk`` flip-flop, and every
stream output a ``clk`` flip-flop, through a buffer.

4. Power
========

The bumps of the specification's bump map (section 11) feed the M9 mesh
directly above them. The full-load power of run pd13 is 34.1 mW at TT,
of which 24.9 mW is the memories' assumed power, so the figure is an
estimate. Static drop at full load is 1.54% of the supply with those bumps.

5. Hand-off views
=================

``make handoff`` writes the GDS, the netlist, the abstract LEF, Liberty
views for SS, TT and FF, SPEF for each corner and the SDC of each mode into
``build/bpe/handoff``. The memories are the kit's fakeram macros, whose
views are typical only. Timing through them is derated by 10%, and every
figure that rests on them is an estimate.
