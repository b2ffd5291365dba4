.. ============================================================================
.. rel20.rst   Release 2.0 layout and its sign-off at both grades
.. ============================================================================

=================================================
rel20: Release 2.0 layout, signed off at both grades
=================================================

1. Run
======

The layout of release 2.0 was built in ``build/bpe`` by the flow of commit
39729cd at 833.3 ps, eight threads, from the RTL frozen at commit 432cda1.
A clean clone of the same commit rebuilt it in an empty build folder, and
its placed and final DEFs were identical to those of the working build
(MD5 of ``final.def`` 682cbf93...). Its first build (rel20a, commit d63e7ba)
differs only in the routed repair, which then left 35.02% SLVT cells; the
flow of 39729cd swaps 954 of them for LVT.

Sign-off ran on the layout with ``--record`` for each configuration, and
the project's checks ran at each grade. The hand-off views were written
and read back.

.. code-block:: text

   make final NUM_CORES=8
   make signoff-g12 SIGNOFF_FLAGS=--record
   make signoff-base SIGNOFF_FLAGS=--record
   make checks GRADE=g12
   make checks GRADE=base
   make handoff

2. Layout
=========

==========================================  ==============================
Figure                                      rel20
==========================================  ==============================
Cells at synthesis, placed (with taps)      66,894, 93,449
Placed utilization over the L               56.0%
Registers moved by the post-tree hook       8 early, 27 late; LA's branch
                                            kept (paths from LA to other
                                            units 25.5 ps after the tree)
Input paths padded in the routed repair     192
SLVT cells swapped for LVT                  954
Global route overflow                       693 tracks (751 after its
                                            repair)
Detailed route violations                   0
Drop estimate at global route (833.3 ps)    VDD 1.78%, VSS 1.76%
==========================================  ==============================

3. Sign-off and checks
======================

Both configurations ended SIGNOFF PASS with 28 checks passed, and their
figures were recorded in ``runs/signoff.csv``. The table below gives the
main figures (``runs/rel20_signoff.txt`` holds excerpts of both reports).

====================================  ====================  ====================
Figure                                ``bpe`` (888.9 ps)    ``bpe_g12`` (833.3 ps)
====================================  ====================  ====================
Setup at SS                           +64.3 ps              +8.7 ps
Hold at FF                            +10.7 ps              +10.7 ps
Scan shift setup at SS                +5.44 ns              +5.44 ns
Static drop, worst rail (VSS)         1.99% (13.95 mV)      2.13% (14.90 mV)
Power, every memory active            44.63 mW              47.65 mW
Clock latency, skew (sign-off)        368.5 ps, 77.6 ps     368.5 ps, 77.6 ps
Port-register skew                    13.5 ps               13.5 ps
Coverage, lines and branches          100.0%, 99.8%         100.0%, 99.8%
Mutants, all and control              30 of 30, 20 of 20    30 of 30, 20 of 20
====================================  ====================  ====================

The project's checks gave, at each grade, 22 passed and 5 failed of 27
judged rows. The failures are the T1 to LA class skew at SS, TT and FF
(76.3, 55.9 and 44.6 ps against 10 ps) and the clock slew that the
project's extraction reads at one payload-buffer leaf buffer at SS in both
modes (65.2 ps, 2 pins over 55 ps). The IR map failed in the first pass,
because sign-off's drop files were being written at the time, and passed
when drawn again. The other figures:

====================================  ====================  ====================
Check                                 Base grade            1.2 GHz grade
====================================  ====================  ====================
SLVT share                            34.0%                 34.0%
Gated flip-flops                      97.8%                 97.8%
Clock offset, SS and FF               8.1 ps, 6.9 ps        8.1 ps, 6.9 ps
T1 memories after T1 registers, SS    2.7 ps                2.7 ps
Full-load cells, memories (estimate)  19.60, 15.85 mW       20.89, 16.94 mW
CRC-only, idle share of full load     34.5%, 8.6%           34.3%, 8.4%
Program memory enabled on CRC-only    0 of 5,382 cycles     0 of 5,382 cycles
One-step-loop bench                   BENCH PASS            BENCH PASS
Scan shift, reset simulations         pass                  pass
====================================  ====================  ====================

At 833.3 ps and SS the CRC loop keeps +65.2 ps from a T1 memory to the next
address, and the worst T1 to LA path +8.6 ps with 730.4 ps of data delay
and its launch clock 73.3 ps after its capture clock (sign-off's
parasitics). The hand-off views were written and read back, and the arc
check passed on 252 arcs with at most 0.10 ps of optimism.

4. Not checked
==============

The class skew of T1 to LA (76.3 ps at SS against the plan's 10 ps) and the
clock slew that the project's extraction reads at one payload-buffer leaf
buffer (65.2 ps at SS, sign-off within 55 ps) fail the project's clock
check and stay as listed misses.
