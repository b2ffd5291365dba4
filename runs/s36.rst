.. ============================================================================
.. s36.rst   The three-lane tree pin over the clock slew limit
.. ============================================================================

==============================================================
s36a to s36g: the long clock runs on sign-off's parasitics
==============================================================

1. Start
========

In run p4k, the three-lane layout of release 4.0, one tree pin read over
the 55 ps clock-path limit on the parasitics that sign-off extracts:
``clkbuf_2_0__f_u_pbuf__00803_/A``, 63.3 ps at SS and 56.5 ps at TT, in
both modes and at both grades (the project clock check's
``clock signoff_rc slew`` rows). The three-lane layout was built again
from the committed flow of 7ab995a with 8 threads; its final DEF, GDS and
netlist were byte-identical to p4k's (``runs/p4k_views.sha256``). Its
sign-off parasitics (``signoff run signoff/bpe.toml --only parasitics``)
were read as follows.

The pin's net, ``clknet_0_u_pbuf__00803_``, is the root net of the payload
buffer gate of output slot 1. Its BUFx16f at (130.0, 5.8) um drives three
loads within 21 um and one, a BUFx2 at (39.3, 5.0) um, which clocks four
stream port registers of ``u_pbuf.g_out[1]`` at x 22 to 31 um. The wire to
that load runs 88.7 um straight on M6 at y 1.55 um, between the die's
south edge and the row of T2, T3 and program memories, where no row can
take a buffer. Sign-off's SS parasitics hold the run as one resistor of
1,054 ohm, with 2.3 fF of ground capacitance at each end and all of the
run's coupling, 12.7 fF of the net's 21.9 fF, at the far end. The largest
single coupling, 3.2 fF, is to ``clknet_0_u_pbuf__00795_``, the root net of
slot 0's gate, whose own 88.8 um run lies beside it. The project's
extraction divides the same run into about 30 pieces and read 45.4 ps at
the pin.

2. Runs
=======

Each run changed the routed repair (``flow/eco.tcl``) on the database
routed by the committed flow, was taken through the eco and final stages,
and had its parasitics extracted by ``signoff run signoff/bpe.toml --only
parasitics``. The slews were then read with the project clock check
(``make check-clock_signoff_rc_SS_func GRADE=base CHECKS_SIGNOFF_RC=...``,
and TT and FF) and with the probe ``runs/s36/probe_pins.tcl``.

====  ==========================================================================
Run   Change
====  ==========================================================================
s36a  the three nets with a straight run over 80 um (both slot roots and the
      host tree's root) under a rule of twice the spacing, routed again
s36b  as s36a at three times the spacing
s36c  as s36a at twice the width and twice the spacing
s36d  the two slot roots only (the host root keeps the tree builder's rule
      and its wires), twice the spacing
s36e  s36d, and the repair does not split a spaced net
s36f  s36e, and the clock trunk nets routed again in the stage keep to M6
      and M7 (commit 0e24507)
s36g  s36e with M5 to M7 for them
====  ==========================================================================

A first try of s36a to s36c named the rule's width in a form that the
command refused, so that the nets were routed again under a rule without
spacing; it was run again as above and is left out.

Slews on sign-off's SS parasitics, in ps (the project's extraction in
brackets where it decided the repair), and the clock arrival at the west
port register ``u_pbuf.g_out[1].full_keep_q`` (early and late, with
derates):

====  ==============  ==============  ==============  ===============  =============
Run   slot 1 far pin  slot 0 far pin  host root pin   worst tree pin   west register
====  ==============  ==============  ==============  ===============  =============
p4k   63.3            54.4            40.2            63.3             365.0, 433.2
s36a  51.2            51.0            43.3            51.8 (slot 2)    358.1, 425.6
s36b  51.5            49.0            42.5            51.8 (slot 2)    357.4, 424.9
s36c  52.0            52.3            43.6            52.3 (slot 0)    357.7, 425.3
s36d  45.0 (54.5)     44.5            40.2            51.8 (slot 2)    392.3, 464.2
s36e  not extracted   (52.6 here)
s36f  47.5            49.2            40.1            51.8 (slot 2)    356.2, 423.6
s36g  47.2            52.2            40.2            52.2 (slot 0)    356.1, 423.4
====  ==============  ==============  ==============  ===============  =============

The slot 2 pin, ``clkbuf_2_0_0_u_pbuf__00807_/A``, reads 51.8 ps in p4k
too, and is not on a long run.

* s36a to s36c took the nets out of the band beside the memories to the
  die's edge, partly on M2 and M4 at y 0.06 to 0.3 um, where no other wire
  lies. In s36c the router drew every segment of the wide rule at the
  default width (TAPER), as in run p4j. s36a and s36b also moved the host
  tree's root, whose offset at SS rose from 1.4 to 7.2 and 6.7 ps.
* In s36d the slot 1 net came out on M4 along the edge and read 54.5 ps on
  the project's extraction, over the repair's 52 ps aim. The repair sized
  its driver to BUFx24 and then split it by a buffer that the legalizer
  moved 46.5 um to above the program memory, which took the four west
  registers 30 ps later, as the split of run p4i did before sign-off's
  port skew failed on them. s36d was not signed off.
* s36e kept the split out and ended at 52.6 ps on the project's extraction
  with the BUFx24; it was not extracted by sign-off.
* In s36f the slot 1 net has 76.6 um of M6 and 5.6 um of M7, and still
  31.9 um of M4 along the edge below the program memory, where the band has
  no free M6 track; the slot 0 net has 93.0 um of M6 and 17.5 um of M7.
  Their far pins read 47.5 and 49.2 ps. At TT they read 41.9 and 43.6 ps. The four west
  registers come 9 ps earlier than in p4k, and the host root is as in p4k.
  The project clock check on these parasitics passed every slew row at
  SS, TT and FF, with the tree offset at 4.4, 0.9 and 1.9 ps.
* s36g, with M5 allowed, read 52.2 ps at the slot 0 pin.

``runs/s36/edge_s36f.png`` draws the band along the south edge of s36f (x
30 to 160 um, y 0 to 12 um) with the clock nets, drawn by
``runs/s36/edge_picture.tcl``.

The flow took s36f's changes (commit 0e24507). Its layout, built again by
``make final``, is byte-identical to s36f's, and the derivative, whose
longest clock run is 60 um, gets no spaced net.

Before the whole sign-off, ``signoff run signoff/bpe_g12.toml --only
parasitics,slack,clocks,electrical`` on s36f passed all four groups (setup
+2.6 ps, hold +11.6 ps at 833.3 ps).

3. Sign-off (run s36r)
======================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of 0e24507
with no build folder or link, with 8 threads for each layout, from 08:32 to
09:44 UTC, and exited with status 0. The summary lines are in
``runs/s36r_signoff.txt``.

==================================  =============================================
Step                                Result
==================================  =============================================
``signoff/bpe.toml --release``      SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_g12.toml --release``  SIGNOFF PASS, 29 passed, record 28 of 28
``signoff/bpe_l4.toml --release``   SIGNOFF PASS, 29 passed, record 28 of 28
Checks, grades base, g12 and l4     39 passed, 0 failed at each
Hand-off arcs                       252 arcs; three lanes 0.13 ps optimism and
                                    9.10 ps pessimism, four lanes 0.06 and
                                    0.99 ps
``make handoff-compare SIZE=l4``    final DEF, GDS, netlist and 11 views
``VIEW_SUMS=runs/q4d_views``        identical to run q4d (14 of 14)
``.sha256``
==================================  =============================================

The three-lane layout is byte-identical to the s36f layout built in the
working folder, and its checksums are in ``runs/s36f_views.sha256``.
Sign-off at 833.3 ps: setup +2.6 ps (+2.5 in p4k), hold +11.6 ps, drop
2.28% on VSS, power 46.46 mW; at 888.9 ps setup +58.2 ps and drop 2.14%.
The project clock check at both grades read the worst tree pin at 51.8 ps
at SS (``clkbuf_2_0_0_u_pbuf__00807_/A``) and 45.3 ps at TT on sign-off's
parasitics, and 49.8 ps at SS on the project's extraction; the tree offset
is 1.2, 2.1 and 4.5 ps at SS, TT and FF. Both three-lane grades' checks
printed that ``clock_signoff_rc_slew_*`` was listed in ``signoff/pending``
while every row under it passed; the row was then removed.

``runs/signoff.csv`` keeps release 4.0's figures, which s36r reproduced
within the record's bounds; it was not written again.
