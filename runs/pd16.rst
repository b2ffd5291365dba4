.. ============================================================================
.. pd16.rst   Release 1.1 layout, whole sign-off
.. ============================================================================

========================================
pd16: Release 1.1 layout, whole sign-off
========================================

1. Run
======

The flow of commit 0db4fe3 was run from synthesis in ``build/bpe`` with
eight threads. It holds the barred cells out of every sizing step (run
ex04), clocks late launching registers one buffer stage early (run ex09),
caps the placement density west of the notch corner and holds back two M6
tracks a gcell in global routing (run grt01). The whole sign-off, the
project's checks, the hand-off views with the arc check and the path report
then ran on it::

    make final NUM_CORES=8
    signoff run signoff/bpe.toml --record
    make checks
    make handoff
    make check-paths PATHS_SPEF_SS=build/signoff/bpe/parasitics/SS.spef \
        PATHS_SPEF_FF=build/signoff/bpe/parasitics/FF.spef

2. Results
==========

Sign-off ended ``SIGNOFF PASS bpe: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and ``pd16_signoff.txt`` is its
excerpt. The project's checks passed 22 of 22, the barred cell check among
them, and every hand-off view was read back. The arc check found no arc
more than 0.11 ps better than flat timing, and the largest pessimism was
7.25 ps (a setup arc at SS). The post-tree hook moved the clocks of eight
registers, among them ``u_t1.rf_want`` and ``u_rf.read2_address[2]``.

=================================  ==============  ==============
Figure                             pd15            pd16
=================================  ==============  ==============
Barred cells in the netlist        5,722           0
Setup slack (``func``, SS)         +43.8 ps        +13.0 ps
Hold slack (``func``, FF)          +9.3 ps         +8.5 ps
Setup slack (``scan_shift``, SS)   +5.51 ns        +5.50 ns
Worst tree slew, SS                50.8 ps         50.6 ps
Clock tree offset SS / FF          20.6 / 18.6 ps  6.2 / 5.5 ps
Global route overflow, first /     108 / 91        78 / 91
after repair                       tracks          tracks
Power, full-load window            43.36 mW        43.30 mW
Static drop, VSS / VDD             2.08 / 1.45 %   2.07 / 1.51 %
Placed utilization over the L      54.7 %          54.9 %
SLVT share                         26.0 %          23.2 %
Wire length                        896,944 um      925,974 um
=================================  ==============  ==============

Setup and hold are below those of release 1.0. The 30.8 ps of setup were
traded for the barred list: without the small cells and the unplaced
upsizing that came with them, the register file's read from the table
layers to LA keeps about 790 ps of data delay, and the early clocks win back
only part of the 57 ps by which its launch clock trailed its capture clock.
Hold lost 0.8 ps on the host's write-data inputs, whose hold buffers the
routed ECO round left at 8.4 ps against the flow's 10 ps margin.

The overflow left by global routing is one track on each of 78 gcell edges
(91 after the step's repair), along the west edge of the program memory,
where the host port's nets and T3's nets cross over the memory on M6 alone.
Detailed routing cleared it with no violation.

In run pd15, 334 of the 5,722 barred cells lay within 5 um of the 99
gcells that the final global route reported over capacity, an area of 9.9%
of the core, so the barred cells were no denser there than elsewhere and did
not cause that overflow. Holding them out raised the overflow (run ex04),
which the density cap and the M6 reserve then brought down (run grt01).

3. Worst paths
==============

``pd16_paths.txt`` is the path report on sign-off's parasitics (the layout
tool's timer reads setup 2.6 ps below sign-off's on them). The worst setup
paths run from T1's register file address registers, which were not among
the moved ones, to ``u_la.o_reg`` with 58 to 59 ps of adverse skew. The
worst hold paths are the host's write-data inputs.

4. Not checked
==============

The DRC deck ran on the 89 windows that sign-off draws by default. No other
draw of windows was run on this layout.
