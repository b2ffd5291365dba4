.. ============================================================================
.. pd11.rst   Density cap under the notch corner, wide band
.. ============================================================================

=================================================
pd11: Wide density band under the notch corner
=================================================

1. Run
======

The band of run pd10 was widened to 22 um east of the notch corner, over
the strap columns at x = 142.9 and 148.3 um to which the overflow had
moved. The band now covers 111.4 to 151.4 um in x and 24.0 to 81.0 um in
y, still capped at 35%, and the cap is again removed ahead of the
legalization in the scan step. The flow ran from the floorplan to global
routing in ``build/bpe_gr``, and then to the final stage with the timing
and layout checks of sign-off::

    make final BUILD=build/bpe_gr
    signoff run signoff/bpe.toml -D build=build/bpe_gr --only timing,layout --out build/signoff_gr

A second build from the floorplan gave the same global route figures.

2. Global route
===============

The global route and the timing after its repairs (estimated wires, slow
corner for setup, fast for hold) are compared below.

=======================================  ============  ============  ============
Figure                                   pd09          pd10          pd11
=======================================  ============  ============  ============
Overflow over the 25 % reserve           914 tracks    430 tracks    236 tracks
Gcell edges over the reserve             859           413           226
Overflow after the repairs               804 tracks    418 tracks    201 tracks
Tightest gcell                           112 %         111 %         106 %
Die share above full capacity            2.4 %         1.0 %         0.4 %
Global route wire length                 1,025,979 um  1,052,391 um  1,061,830 um
Setup slack after global route repair    +9.2 ps       +6.9 ps       +13.8 ps
Hold slack after global route repair     +11.3 ps      +10.6 ps      +10.2 ps
Hold buffers added at global route       1,612         1,481         1,300
=======================================  ============  ============  ============

The overflow by layer is given below. It is all on the horizontal layers.

========  ==========  ==========  ==========  ==========  ==========  ==========
Run       M2          M3          M4          M5          M6          M7
========  ==========  ==========  ==========  ==========  ==========  ==========
pd09      142         14          467         4           279         8
pd10      58          5           229         0           138         0
pd11      30          0           161         0           45          0
========  ==========  ==========  ==========  ==========  ==========  ==========

3. Final and sign-off
=====================

The detailed router cleared its 9,890 first violations in five passes
(10,825 in six passes in run pd09). Every timing and layout check of
sign-off passed::

    SIGNOFF PARTIAL bpe (not signed off): 14 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

The sign-off figures are compared below with the recorded ones of run
pd09.

=================================  ==============  ==============
Figure                             pd09            pd11
=================================  ==============  ==============
Setup slack (``func``, SS)         +21.6 ps        +33.1 ps
Hold slack (``func``, FF)          +8.4 ps         +6.9 ps
Static drop, VDD                   1.45 %          1.54 %
Power, ``test=workload``           33.61 mW        34.07 mW
Cell area                          11,315 um2      11,426 um2
Wire length                        846,829 um      883,070 um
Router violations                  0               0
=================================  ==============  ==============

The worst setup path still runs from ``u_t1.rf_want`` to the LA output
register (``u_la.o_reg[33]``, and ``u_la.o_reg[48]`` in run pd09).

4. Diagnosis
============

The band took three quarters of the overflow away without a loss of
setup slack. The rest is spread thin, mostly one track over on an edge.
About 120 tracks stand on the strap columns of the corner quarter at
x = 62 to 104 um, y = 30 to 80 um, and about 70 on the strap column at
x = 132.1 um, y = 57 to 79 um, inside the band. In that column the
cells are few, and 866 nets pass in the 22 um under the notch, most of
them between the corner quarter and the cells at x = 132 to 160 um. A
second band for the corner quarter was tried in run pd12 and failed.

5. Decision
===========

The overflow is not cleared, so the rule that detailed routing starts
without overflow is still not met, and the flow files were restored. The
change is kept below for a later decision. It adds a section at the end
of ``flow/notch.tcl``::

    # Every wire from the short leg to the east of the long leg passes under the
    # inner corner of the notch, and there the global router ran out of
    # horizontal tracks at the M5 strap columns with the cells at 50 to 57%.
    # Cells in the band are held to a lower density, so that the local nets
    # leave those tracks to the wires that pass.
    set band_density 35
    set band_box [list [expr {double($notch_x1) / $dbu - 18.0}] [expr {double($notch_y1) / $dbu - 57.0}] \
                      [expr {double($notch_x1) / $dbu + 22.0}] [expr {double($notch_y1) / $dbu}]]
    create_blockage -region $band_box -max_density $band_density

and these lines to ``flow/scan_stitch.tcl`` ahead of ``detailed_placement``::

    # The density cap of the corner band (notch.tcl) serves global placement
    # alone. The legalizer counts the fixed taps under a capped blockage as
    # misplaced, so the cap is removed ahead of it.
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} {
            odb::dbBlockage_destroy $blockage
        }
    }

Not checked: the checks of sign-off outside the timing and layout groups
(among them drc, lvs, equiv and gatesim), the project's own checks, and
the floorplan check of the landing checks.
