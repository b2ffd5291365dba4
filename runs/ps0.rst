.. ============================================================================
.. ps0.rst   Power split of releases 2.1 and 3.0
.. ============================================================================

===============================================================
ps0: where the standard-cell power goes before release 4.0
===============================================================

1. Run
======

``make check-power_split`` was run at the g12 and base grades on the
three-lane routed layout of run rel21 and at the l4 grade on the derivative
of run l4s, each from that grade's power check activity (TT, locked
workloads, sign-off parasitics). The split reads every cell's power from
the timer and walks both clock trees from their ports through the
repeaters and the clock gates. The generated tables are in ``runs/ps0/``
(split_g12.rst, split_base.rst, split_l4.rst), made by
``checks/power_split.py`` at the commit that adds this record.

2. Closed gates
===============

Every gate closed for a whole window left its subtree still: in idle all
42 gates were closed for all cycles and their subtrees drew 0.3 uW, all of
it leakage. On CRC-only 22 gates were closed throughout, and at full load
4. The power check therefore already gives the nets below a closed gate
that gate's output activity, and no figure had to be measured again. The
split fails on a switching subtree under a closed gate, which
``checks/tests/power_split_bad.sh`` shows on a made-up netlist.

3. Split
========

The table below gives the clock network of the three-lane layout at
833.3 ps (mW).

==========================================  =========  =========  =========
Part                                        Full load  CRC-only   Idle
==========================================  =========  =========  =========
Core trunk to gates and ungated flip-flops  0.316      0.316      0.316
Core trunk shared with memory branches      0.200      0.200      0.200
Memory branches (11 macros)                 0.326      0.326      0.326
Clock gate cells                            0.037      0.023      0.017
Gate subtrees                               3.295      1.163      0.000
Host clock tree (158 flip-flops)            0.148      0.148      0.148
Clock network group                         4.321      2.176      1.007
==========================================  =========  =========  =========

Each memory has a BUFx24 leaf of its own that draws about 25 uW whatever
the workload, so the memory branches are a third of the idle clock
network. The host port's flip-flops draw another 0.115 mW of sequential
power in every workload, on top of the host tree.

The leakage is 0.514 mW in idle, and SLVT cells give 0.487 mW of it (30,962
cells, about 15.7 nW each, against 1.4 nW for an LVT cell). LA alone leaks
0.196 mW. The derivative, built at 888.9 ps, leaks 0.366 mW, 0.335 mW of it
SLVT.

On CRC-only T1's flip-flops (1.52 mW) and the funnel (0.51 mW) draw most of
the sequential power, and the register block's logic 0.42 mW of the
combinational power. T1's four memories are enabled in 4,032 of the
window's 4,038 cycles.

4. Candidates
=============

The table below gives the parts that a fix can reach, at 833.3 ps in idle.

==========================================  ========  =====================================
Part                                        mW        Fix
==========================================  ========  =====================================
SLVT leakage                                0.487     threshold recovery after routed repair
Memory branches and shared trunk            0.526     a clock gate on each memory
Host tree and host flip-flops               0.263     a gate over the host data registers
Core trunk to gates and ungated flops       0.316     gates with register enables to the root
==========================================  ========  =====================================

A trial of the threshold recovery on the rel21 routed layout (SS, sign-off
parasitics, 833.3 ps, 10 ps margin) turned 21,901 of the SLVT cells into
LVT with the setup slack staying at 10.0 ps, which is about 0.31 mW of
leakage. The plan of fixes is in specification section 13.
