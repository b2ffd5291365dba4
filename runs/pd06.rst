.. ============================================================================
.. pd06.rst   Structure and crossing items after the fixes of pd04
.. ============================================================================

==============================================
pd06: Structure and crossings after the fixes
==============================================

1. Run
======

The stages from ``scan-stitch`` on were run again with the renamed tie net
(``make final BUILD=build/bpe_pd``, 3 minutes 30 seconds), and sign-off
checked the items that had failed in run pd04, with the new ``[[allow]]``
entries and ``related_clocks`` in ``signoff/bpe.toml``::

    signoff run signoff/bpe.toml -D build=build/bpe_pd --only structure,crossings,electrical,slack --out build/signoff_pd3

2. Results
==========

All four checks passed::

    PASS  structure    7 of 7 items passed, 35 s
    PASS  crossings    2 of 2 items passed, 87 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        36 of 36 items passed, 282 s

The tie net that also feeds two T1 flip-flops is now ``scan_out_0_tie`` in
the DEF, and the port ``scan_out[0]`` is on the chain's net alone. Setup
slack stayed at +25.5 ps and hold slack at +9.5 ps, because the rename
changes no cell.

The floorplan check, run on the final DEF, traced all eight chains through
the hold buffers of the tree and route stages (lengths 1,509 to 1,510 and
158, all 10,726 scan flip-flops chained). Its utilization item fails there
only because the final DEF holds the fill cells.

3. Next
=======

The outline was then frozen at that of the specification (258.768 x
162.000 um) so that the bump feed points in ``signoff/bpe.toml`` no longer
follow each synthesis, and the whole flow was run in ``build/bpe`` (run
pd07).
