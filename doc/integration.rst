.. ============================================================================
.. integration.rst   Notes for integrating the bpe block
.. ============================================================================

===============================
Halesia-BPE Integration Notes
===============================

1. Block
========

These notes go with release 4.0 of the block and the change after it to
the routed repair (commit 0e24507). Its three-lane layout, run s36f, is
release 4.0's layout with two clock nets routed again
(``runs/s36.rst``), and is signed off at two speed grades: the base grade
of 1.125 GHz and the 1.2 GHz grade. The four-lane derivative, with 14
memories and its own outline (run q4d), is signed off at the base grade,
and section 6 gives what differs for it. Both were built and signed off
from a fresh clone by run s36r. Section 7 gives what release 4.0 changed.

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
   ``clk``                   888.9 ps (base grade) or 833.3 ps (1.2 GHz grade), from the
                             same source as ``s_axil_aclk``
   ``s_axil_aclk``           twice the ``clk`` period, rising with every second ``clk``
                             rising edge
   Pin skew                  at most 20 ps between the two clock pins, either way
   Scan shift                both clocks 10 ns, in phase, ``scan_en`` held at 1
   ``rst_n``                 asserted for at least 4 ``clk`` cycles
   ``s_axil_aresetn``        asserted for at least 4 ``s_axil_aclk`` cycles
   Function                  ``scan_en`` held at 0
   ========================  ==============================================================

The block balances its two clock trees to within 30 ps of each other; after
routing, a delay buffer at the host tree's root brings them within 1.2 ps at
SS and 4.5 ps at FF. Their mean insertion delay is 395.2 ps (``clk``) and
396.4 ps (``s_axil_aclk``) at SS and 214.1 and 209.6 ps at FF (project clock
check, run s36f), which the SoC clock tree must allow for at the block's
clock pins. Transitions inside the block stay within 208 ps on data paths
and within 55 ps on clock paths, the limits of the faster grade
(specification, section 4.5): at most 49.8 ps at SS on the project's
extraction and 51.8 ps on sign-off's parasitics. The two root nets of
payload buffer gates that run about 89 um along the south edge are routed
at twice the spacing.

3. Ports
========

Port budgets, drivers and loads are those of the specification's limits,
and are the same at both grades. The
stream ports are timed against ``clk`` with 355 ps of input delay and 400 ps
of output delay, and the host port and ``irq`` against ``s_axil_aclk`` with
890 ps each way. Every input is assumed to be driven by a BUFx4 cell and
every output to see 4 fF. Scan ports have 40% of the period each way. Every
host output and ``irq`` leaves an ``s_axil_aclk`` flip-flop, and every
stream output a ``clk`` flip-flop, through a buffer, but ``s_axis_tready``,
which ``CTRL.CRC_STREAM`` selects between the CRC funnel's and the stream
input skid's ready flip-flops; it changes only at ``clk`` edges and is timed
against the 400 ps output delay.

The stream ports are on M6 on the west edge. From release 2.0 the host port
(``s_axil_*`` but its clock and reset) and ``irq`` are on M5 on the south
edge east of the program memory, from x = 129.3 um to the east end, by the
host registers. ``clk``, ``s_axil_aclk``, ``rst_n``, ``s_axil_aresetn`` and
the scan ports are on M5 on the south edge west of the table memory row,
from x = 2.16 to 41.4 um. The abstract gives every pin's place.

4. Power
========

The bumps below feed the M9 mesh directly above them. Each rail has six
16 um pads on a 50 um grid. The pads are placed by the floorplan, and
sign-off feeds each rail at three points on the M9 straps under each pad.

.. table:: Bump map (centres in die coordinates)

   ====  ========  =========  ====  ========  =========
   Net   x (um)    y (um)     Net   x (um)    y (um)
   ====  ========  =========  ====  ========  =========
   VDD    248.768     10.000  VSS    248.768     60.000
   VSS    198.768     10.000  VDD    198.768     60.000
   VDD    148.768     10.000  VSS    148.768     60.000
   VSS     98.768     10.000  VDD     98.768     60.000
   VDD     48.768     10.000  VSS     48.768     60.000
   VSS     98.768    110.000  VDD     48.768    110.000
   ====  ========  =========  ====  ========  =========

The table below gives the static drop over the full-load window of
``test=workload`` (sign-off) and at 1.25 times that load (project IR map)
at each grade, run s36f. Both rest on the memories' assumed power and are
estimates. The limit is 2.4% at full load at either grade.

.. table:: Static drop by rail

   ====  ======  =====================  =====================  ==================
   Rail  Grade   Full load              1.25 times             Worst point (um)
   ====  ======  =====================  =====================  ==================
   VDD   base    11.3 mV (1.61%)        14.1 mV (2.01%)        (102.4, 132.0)
   VSS   base    15.0 mV (2.14%)        18.7 mV (2.67%)        (26.0, 140.9)
   VDD   1.2GHz  12.0 mV (1.72%)        15.1 mV (2.15%)        (102.4, 132.0)
   VSS   1.2GHz  16.0 mV (2.28%)        20.0 mV (2.85%)        (26.0, 140.9)
   ====  ======  =====================  =====================  ==================

The worst point of each rail lies in the north-west quarter, 58 um (VDD)
and 79 um (VSS) from the nearest pad of its rail. The figures are
sign-off's analysis from the bump feed points. The flow's own drop
analysis, which knows no bumps, is turned off. ``doc/ir_map_s36f.png`` draws
both rails at 1.25 times the 1.2 GHz grade's full load with the pads and
worst points.

.. image:: ir_map_s36f.png
   :width: 480

.. include:: power_table.rst

The table above is that of the 1.2 GHz grade on the layout of release 4.0
(run s36f). Sign-off's power over the same full-load window at that grade is
46.46 mW: 19.72 mW of cells (clock 4.31, sequential 6.40, combinational
9.02, leakage 0.19) and 26.73 mW of memories, against 47.56 mW in release
3.0 (run rel21). The cells agree with
the table's within 3%. The memories differ because sign-off charges every
macro its assumed active power in every cycle, while the table charges each
by its enable count, so the table's total is the better estimate of the
block's own consumption and sign-off's is the bound that the grid is checked
against.

5. Hand-off views
=================

``make handoff`` writes the views below from the final database into
``build/bpe/handoff`` and reads each back with the open tools. One layout
serves both grades, so there is one GDS, netlist, abstract and set of timing
views, and the constraints are written for each grade in both modes
(``bpe_func.sdc`` and ``bpe_scan_shift.sdc`` at 888.9 ps,
``bpe_g12_func.sdc`` and ``bpe_g12_scan_shift.sdc`` at 833.3 ps). The timing
views carry the transition limits of the faster grade.

.. table:: Hand-off views (run s36f)

   ========================  ===========  ========================================================
   View                      Size         Written by
   ========================  ===========  ========================================================
   ``bpe.gds``               138.6 MB     ``flow/handoff_gds.py`` from the flow's GDS, with only
                                          the platform's layers kept and no time stamps
   ``bpe.v``                 12.9 MB      the flow's final netlist
   ``bpe.lef``               107 kB       ``flow/handoff.tcl``, abstract
   ``bpe_SS.lib``,           1.1 to       ``flow/handoff.tcl``, one timing session a corner
   ``bpe_TT.lib``,           1.2 MB
   ``bpe_FF.lib``
   ``bpe_SS.spef`` and       157.2 MB     the same sessions, from the kit's extraction rules
   the TT and FF views       each
   ``bpe_func.sdc``,         195 kB       ``flow/handoff.tcl``, the constraints of each grade
   ``bpe_scan_shift.sdc``,   each         and mode as sign-off reads them, with units
   ``bpe_g12_func.sdc``,
   ``bpe_g12_scan_shift``
   ``.sdc``
   ========================  ===========  ========================================================

The abstract obstructs the L-shaped outline only, with a cut-out at every
pin, and gives the outline as an OVERLAP polygon, while SIZE stays the
258.768 x 162.000 um bounding box. The parent's technology LEF must define
an overlap layer (``LAYER OVERLAP TYPE OVERLAP``), because the kit's has
none, and a reader without it drops the polygon with a warning. No shape of
any view lies in the notch. The supply pins are the M9 straps, which stop
1 um short of it.

The timing model leaves the block's 5% cell and net derates out of its
clock-to-output arcs, so ``flow/handoff_derate.py`` scales those delay
tables by the late and early derates of the constraints. Setup and hold arcs
already carry them. ``make handoff`` then compares the Liberty views with
flat timing of the routed block at the same corner in mission mode, on 15
ports of every interface (252 arcs, ``make handoff-arcs``), and fails on an
arc that is more than 1 ps better than flat timing. On run s36f's views no
arc was more than 0.13 ps better, and the largest pessimism was 9.10 ps.
The checksums of the final layout and views are in
``runs/s36f_views.sha256``. The arcs include the block's clock insertion
delay, so the parent
must time with propagated clocks, and it must not derate the block's arcs
again.

The memories are the kit's fakeram macros, whose views are typical only.
Timing through them is derated by 10%, and every figure that rests on them
is an estimate.

6. Four-lane derivative
=======================

The derivative is the same RTL with four table lanes per layer (``LANES``
= 4, 14 memories), laid out on its own outline and signed off at the base
grade under ``signoff/bpe_l4.toml`` (run q4d). CRC-32 runs at four bytes a
cycle. Its views are written by ``make handoff SIZE=l4`` into
``build/bpe_l4/handoff`` with the names of section 5, the constraints being
those of the base grade alone (``bpe_func.sdc`` and ``bpe_scan_shift.sdc``).
Everything not listed below is as for the three-lane block.

.. table:: What differs in the four-lane derivative

   ==========================  ==============================================================
   Item                        Four-lane derivative
   ==========================  ==============================================================
   Outline                     L in a 269.568 x 168.480 um box (45,416.8 um2); the notch is
                               x > 134.784 um and y > 84.240 um
   Speed grade                 base grade only, ``clk`` 888.9 ps, ``s_axil_aclk`` 1777.8 ps
   Memories                    12 ``fakeram7_256x32``, one ``fakeram7_128x64``, one
                               ``fakeram_256x128``
   Stream pins                 M6 on the west edge, as at three lanes
   Host pins and ``irq``       M5 on the south edge east of the program memory, from x =
                               200.9 um to the east end
   Clock, reset and scan pins  M5 on the south edge west of the T2 memory row, x = 2.16 to
                               52.3 um
   Bumps                       18 pads, a fourth row at y = 160 um (specification 12.5)
   Clock insertion             367.6 ps (``clk``) and 356.2 ps (``s_axil_aclk``) at SS,
                               202.9 and 196.8 ps at FF, mean at the registers (project
                               clock check)
   Static drop                 1.97% on VSS at full load, 2.46% at 1.25 times
   Power, full-load window     50.14 mW by sign-off (memories always active), 45.3 mW by
                               enable counts (estimate)
   ==========================  ==============================================================

.. table:: Derivative bump map (centres in die coordinates)

   ====  ========  =========  ====  ========  =========
   Net   x (um)    y (um)     Net   x (um)    y (um)
   ====  ========  =========  ====  ========  =========
   VDD    259.568     10.000  VSS    259.568     60.000
   VSS    209.568     10.000  VDD    209.568     60.000
   VDD    159.568     10.000  VSS    159.568     60.000
   VSS    109.568     10.000  VDD    109.568     60.000
   VDD     59.568     10.000  VSS     59.568     60.000
   VSS      9.568     10.000  VDD      9.568     60.000
   VSS    109.568    110.000  VDD    109.568    160.000
   VDD     59.568    110.000  VSS     59.568    160.000
   VSS      9.568    110.000  VDD      9.568    160.000
   ====  ========  =========  ====  ========  =========

The derivative's views were read back like the three-lane ones (run q4d).
Its abstract is the 269.568 x 168.480 um box with 436 pins, and its 252
Liberty arcs were at most 0.06 ps better than flat timing of the routed
block, with the largest pessimism 0.99 ps. The checksums of its final
layout and views are in ``runs/q4d_views.sha256``.

The derivative's global route ends with 336 tracks of overflow (run q4d),
listed as open in ``signoff/pending``, and its detailed route with no
violation.

7. Release 4.0
==============

Release 4.0 changes nothing that an integrator sees at the ports. Every
port and host-visible register keeps its cycle timing: the locked testbench
passes unchanged at both sizes and grades, and ``make host-bench`` compares
every host and stream output cycle by cycle with the RTL of release 3.0
through a host reset with an access in its first cycle, ``rst_n`` alone with
the host idle, ``irq`` with the host idle, back-to-back reads and split
write beats. The pins, the bump map and the outlines are unchanged.

Inside the block every memory's clock passes a clock gate on the macro's
own enable, and the host port's address, data and response registers pass
a gate of ``s_axil_aclk`` (54 clock gates at three lanes, 57 at four). Both
take ``scan_en`` as their test enable, so scan shift is as before. Most
cells that had slack to spare are LVT or RVT, and SLVT cells are 11.4% of
the three-lane cells (33.6% in release 3.0).

The table below gives the standard-cell power of the workloads of section
4 at TT from the project's power check (runs s36f and q4d), beside release
3.0's (runs rel21 and l4s).

.. table:: Standard-cell power, release 4.0 against release 3.0 (mW)

   ============  ===============================  ===============================  ===============================
   Workload      Three lanes, 833.3 ps            Three lanes, 888.9 ps            Four lanes, 888.9 ps
   ============  ===============================  ===============================  ===============================
   Full load     19.928 (20.768)                  18.685 (19.489)                  19.034 (19.181)
   CRC-only      6.071 (7.135)                    5.703 (6.718)                    5.541 (6.162)
   Idle          1.030 (1.758)                    0.979 (1.680)                    0.944 (1.637)
   ============  ===============================  ===============================  ===============================

The three-lane static drop at full load is 2.14% on VSS at the base grade
and 2.28% at the 1.2 GHz grade (1.99% and 2.13% in release 3.0), on the
same grid, because the placement moved. The derivative's is 1.97% (2.04%
in release 3.0).
