.. ============================================================================
.. pd09.rst   Whole sign-off of build/bpe, passed
.. ============================================================================

=====================================
pd09: Whole sign-off of the block
=====================================

1. Run
======

The clock wire estimate of the ``cts`` stage was changed from M5 alone to
M4 and M3 together (28 ohm/um), the length-weighted mean of the routed
clock nets of run pd07 over M2 to M7. ``make final`` rebuilt the block from
the clock tree on in 1 minute 44 seconds, and sign-off ran every check
again with the eight stale rows of ``signoff/pending`` removed::

    signoff run signoff/bpe.toml --record

The run took 17 minutes 7 seconds.

2. Results
==========

The block passed::

    SIGNOFF PASS bpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of run pd07 (setup slack +21.6 ps, hold slack
+8.4 ps, drop 1.45%, power 33.61 mW), because the layout tool prices clock
trunks by the layers that it will route them on and the estimate changed
no cell. Two later rebuilds, one from the clock tree and one from the
floorplan, wrote the same DEF byte for byte. ``runs/signoff.csv`` holds the
recorded figures.

The clock report of the final stage gives the two trees below.

========  ==============  ============  ============  ===========
Corner    Clock           Mean (ps)     Skew (ps)     Offset (ps)
========  ==============  ============  ============  ===========
SS        ``clk``         299.2         33.0          -3.3
SS        s_axil_aclk     302.5         3.7
FF        ``clk``         156.2         15.2          -3.4
FF        s_axil_aclk     159.6         3.1
========  ==============  ============  ============  ===========

The unit clock gates of the large units receive the clock at 117 to
128 ps of the 299 ps at SS, so their gated subtrees hold about 60% of the
insertion delay. The register block's gate is reached first (66 ps), and
the small units (``u_agu``, ``u_seq``, ``u_funnel``) are reached at 163 to
205 ps, because their short subtrees need less delay behind the gate.

3. Open
=======

The global route overflow at the inner corner of the notch (914 tracks
over the 25% reserve, run pd07) remains, and the logic does not follow the
plan's placement regions (run pd08). Neither is judged by sign-off.
