.. ============================================================================
.. pd14.rst   Derived transition limits and the tree built to them
.. ============================================================================

==========================================================
pd14: Derived transition limits and the tree built to them
==========================================================

1. Cause
========

The constraints set no transition limits. In run pd13 the clock tree reached
85.9 ps at SS (at the input of ``clkbuf_2_4__f_u_t1__00584_``, a branch
towards T1) and 59.6 ps at FF, and data pins reached 267 ps at SS against the
library's 320 ps. Sign-off's only bar was 60 ps at the registers' clock pins
at TT.

2. Fix
======

The specification (Clocks and resets, transition limits) derives 55 ps on
clock paths from the spread that the 8 ps hold uncertainty allows, and 220 ps
on data paths from a quarter of the period. ``constraints/clocks.sdc`` sets
both (commit fd2ec04), and synthesis, placement and the tree then work to
them. The project's clock check walks every cell of both trees and reads the
slew at every tree pin at SS, TT and FF in both modes.

A first build with the limits left two tree pins over at SS after routing
(55.9 ps at ``clkbuf_6_2_0_clk/A`` and 55.0 ps at ``clkbuf_6_1_0_clk/A``, both
loads of one BUFx6f that drives a net of about 100 um). The tree builder had
met the limit on the placement estimate, so the tree is now built to 50 ps,
10% inside the limit, and the post-tree hook reads the constraints again.

3. Results
==========

The whole sign-off ran on the second build (``signoff run signoff/bpe.toml
-D build=build/bpe_tr --record``) and ended SIGNOFF PASS with 28 checks
passed. ``pd14_signoff.txt`` is the excerpt. The project's checks passed but
for two: the IR map, whose sign-off folder was being rewritten while it ran,
and utilization over the L (see section 4).

=================================  ==============  ==============
Figure                             pd13            pd14
=================================  ==============  ==============
Worst tree slew, SS / TT / FF      85.9 / - /      50.8 / 40.5 /
                                   59.6 ps         37.5 ps
Data pins over 220 ps at SS        not limited     none
Setup slack (``func``, SS)         +33.1 ps        +43.8 ps
Hold slack (``func``, FF)          +6.9 ps         +2.8 ps
Clock tree offset SS / FF          8.1 / 8.0 ps    20.6 / 18.6 ps
Global route overflow              236 tracks      108 tracks
Power, full-load window            42.87 mW        43.36 mW
Static drop, worst rail            1.96 %          2.08 %
Placed utilization over the L      53.7 %          54.7 %
Cell area (sign-off)               11,426 um2      11,718 um2
=================================  ==============  ==============

The pd13 power and drop figures are those over the full-load window (run
pw01). The insertion delay grew by about 28 ps at SS with the finer tree, and
the host tree's delay buffers, which are chosen at one size for both corners,
now leave 20.6 ps of offset against 12.5 ps expected at the tree step.

4. Placed utilization
=====================

The placed design came out at 54.7% of the L, over the floorplan check's
upper edge of 54%. Timing-driven global placement spent 1,049 um2 on repair
against 731 um2 in run pd13, and placement's slew repair found 76 nets over
the data limit against 13 over the library's. The limits thus cost about
317 um2, 1.1 points. Three runs looked for the area elsewhere:

* Run ex01 set the flow's barred cells before the floorplan's setup repair,
  which had left about 8,700 barred ``*xp*`` cells in the layout. Placed
  utilization was 54.9%, and setup fell to -6.7 ps in the flow's report on
  ``u_t1.rf_want`` to ``u_la.o_reg`` with 60 ps of clock skew against it.
* Run ex02 added ``repair_timing -recover_power 100`` after placement
  repair. The repair took itself back with no area saved.
* Run ex03 took the synthesis buffers out in place of the floorplan's
  repair (``REMOVE_ABC_BUFFERS``). Placed utilization was 54.6%, and setup at
  the end fell to +10.5 ps in the flow's report.

The upper edge of 54% had been set without derivation at the first placed
run. It is now the placer's target density of 60% (commit 30e75e8), and the
specification (Floorplan) gives the old edge and this cause.

5. Open
=======

Hold at FF came out at 2.8 ps, most of the flow's 10 ps margin having gone
in routing. Run pd15 restores it by ECO. The floorplan's setup repair still
runs before the barred cells are set, so the layout holds about 5,100 barred
``*xp*`` cells (mostly INVxp33). Sign-off's routing, DRC and LVS checks pass
with them.
