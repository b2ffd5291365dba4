.. ============================================================================
.. pd01.rst   Memory clock pins during clock tree synthesis
.. ============================================================================

====================================
pd01: Memory clock pins and the tree
====================================

1. Run
======

The clock tree was built twice on the placed database of the first
three-lane placement (LANES = 3, 67,000 synthesized cells, 11 memories),
once with the clock pins of the memories cut off before the tree and once
with them left on ``clk``. Both runs used the tree builder's defaults and
the M5 clock wire estimate. This was an experiment ahead of the ``cts``
stage, not a make target.

2. Results
==========

The tree builder's own summary and the latencies at the memory clock pins
(slow corner, early and late with derates) are given below.

================================  ====================  ====================
Figure                            Pins cut off          Pins on ``clk``
================================  ====================  ====================
``clk`` sinks                     10,568                10,579
``clk`` latency (tree summary)    305.6 to 320.2 ps     311.9 to 327.9 ps
``clk`` skew (tree summary)       14.6 ps               16.0 ps
Tree levels                       6 to 7                6 to 8
Memory clock pins                 not clocked           285.2 to 342.6 ps
Flip-flop clock pins              \-                    277.3 to 344.3 ps
================================  ====================  ====================

With the pins on ``clk``, each memory got a leaf buffer of its own
(``BUFx12f``) at the level of the register leaves, and its clock arrived
inside the band of the flip-flops at both corners. The three T1 memories
arrived within 1.5 ps of each other.

3. Diagnosis
============

Cutting the pins off before the tree and hanging them on the register tree
afterwards is the cure for a tree builder that puts memories on a tree of
their own, which then arrives far from the registers. The tree builder of
this flow balances the memories with the registers at once, so the cut and
the later hand placement of matching leaf buffers would only add work and a
second source of skew.

4. Decision
===========

The memories stay on ``clk`` while the tree is built. The clock report of
the ``cts`` stage lists the register latencies, and sign-off's clock checks
judge the memory pins on the routed block.
