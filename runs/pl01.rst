.. ============================================================================
.. pl01.rst   First synthesis and placement, and the LANES choice
.. ============================================================================

===============================================
pl01: First synthesis, placement and LANES
===============================================

1. Runs
=======

The full-size RTL was synthesized at both accepted sizes and placed on the
derived L-shaped floorplan at 888.9 ps, with scan flip-flops, the RTL clock
gates, 5% derates on cells and nets, 10% on the memories and the setup
uncertainty in, and ideal clocks::

    make place LANES=4
    make synth LANES=3 BUILD=build/bpe_l3
    make place LANES=3

2. Results
==========

The table compares the two sizes.

=================================  ===============  ===============
Figure                             LANES = 4        LANES = 3
=================================  ===============  ===============
Synthesized cells                  69,473           67,439
Registers                          10,873           10,726
Area with macros                   15,325 um2       14,020 um2
Macros                             14               11
Derived die box                    269.568 x        258.768 x
                                   168.480 um       162.000 um
Placed setup slack, SS             +35.9 ps         +25.7 ps
=================================  ===============  ===============

At LANES = 3 the synthesis estimate missed the clock by 154 ps and the
repair before placement left -3.2 ps on ``u_t1.rf_want`` to
``u_la.o_reg[99]``. Repair after global placement closed it (+25.7 ps,
worst endpoint ``u_la.o_reg[22]``). The CRC loop had 140 ps to spare at
LANES = 4.

3. Decision
===========

``LANES`` became 3, the size nearest the planned 50,000 cells. Both counts
are about 35% above the estimate because the engine holds about 10,700
flip-flops, which the specification, section 7, accounts for. The placed
slack is within the 44 ps allowed before the first full pass at both sizes.

4. Not checked
==============

The worst paths of the LANES = 4 run were read from its log only. Hold was
not repaired before the clock tree.
