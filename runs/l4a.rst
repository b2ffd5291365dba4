.. ============================================================================
.. l4a.rst   First layouts of the four-lane derivative
.. ============================================================================

==============================================================
l4a to l4d: first layouts of the four-lane derivative
==============================================================

1. Start
========

The derivative was synthesized from the frozen RTL at four lanes (68,931
cells, 10,879 registers, 15,326.6 um2 with macros) and placed on its own
outline, 269.568 x 168.480 um, with T1's four memories on the north edge of
the short leg, T2's and T3's eight in one row on the south edge and the
program memory wholly east of the quarter line. The density budget was
written before the first placement (specification 12.2). Every run used 8
threads and ran through global route; l4d then ran to the final layout.

2. Cause of the first overflow
==============================

The first global route (l4a) overflowed by 1,331 tracks, 1,311 of them
horizontal, against 514 in release 2.1. Its congestion map showed the
overflow in thin vertical columns about 5 um apart over x 85 to 125 um.
Sorting the overflowing gcells by their x position modulo the M5 strap
pitch put 1,040 of the 1,311 horizontal tracks within 0.45 um of an M5
strap pair. Each pair reaches the M2 rails through a via stack at every
rail crossing, and the stacks' M3 and M4 landings cut the M4 tracks
(and M3) along the whole column. Release 2.1's own report gave the same
picture, 419 of its 493 horizontal tracks at the M5 straps. The column
count, not the cell density, set most of the overflow.

The crossing count of l4a by unit pair (by pins, ``flow/band_crossings.py``)
found the widest buses at the band's west end to be T2's, T3's and the
payload buffer's own nets (324, 263 and 220 at x = 85.4 or 105.4 um) and
the register file's entry nets at its east end (884 at x = 185.4 um).

3. Attempts
===========

Three attempts were made, each from the cause found in the run before it.

======  =======  ================================================  =========  ==========  =====  =====  =====
Run     Commit   Change                                            Overflow   Setup at    M2     M4     M6
                                                                   (tracks)   SS (ps)
======  =======  ================================================  =========  ==========  =====  =====  =====
l4a     0845368  first layout                                      1,331      +10.2       305    707    299
l4b     f64a8de  M5 straps at 10.8 um instead of 5.4 um            910        +11.3       205    461    226
l4c     00534e2  rails fed through M3 straps (5.4 um) and M4       494        +0.6        127    160    193
                 straps (10.8 um), no via stack from the rails
                 to M5
l4d     38b734f  T3's row in the long leg, one halo east of the    123        +11.9       30     46     42
                 quarter line, program memory after it
======  =======  ================================================  =========  ==========  =====  =====  =====

Setup is the worst slack at SS after the tree's repair, which aims 10 ps
past zero. In l4b, 646 of the 892 horizontal tracks still lay at the
remaining M5 straps, so l4c took the rails up without crossing M4. The
early drop estimate of l4c, at global route, read 1.82% on VDD and 1.81%
on VSS at full load (about 1.99% on VSS with the estimate's known 10% low
reading), under the 2.4% limit with no north-west corner cap.

In l4c the largest remaining column ran up the east edge of T3's last
memory (x 119.5 um, y 0 to 45 um). That memory's pins face west while the
placer had put much of T3's logic east of it, so T3's nets crossed the
memory on M6. A second column at x 94 to 98 um carried T1, LA, T3 and T2
nets. Run l4d moved T3's row into the long leg beside the register file,
the plan's second way to relieve the south-west quarter. Its budget was
written before the placement (``runs/l4d_budget.txt``): NW 64%, SW 30% and
SE 58.7%. The placer then rearranged the short leg, LB to the south-west
corner and LA to the north-west, and placed densities after global route
were NW 59.3%, SW 51.8% and SE 47.9%.

4. Result
=========

The 123 tracks of l4d lie in one column at x 186 to 188 um, y 55 to
84 um, just east of the band's density cap (x 105.4 to 185.4 um), where
the register file and the host registers meet and the cells held out of
the cap pile up. The band itself holds one track. The three attempts that
the plan allows are used, so the overflow stays open in signoff/pending
with this figure and cause. Moving the cap's east edge was not tried.

Detailed routing of l4d ended with no violation. After the routed repair
setup at SS was +16.9 ps and hold at FF +11.5 ps on the project's
extraction, with the worst clock slew at 49.1 ps on the estimate.

The runs' reports are not kept in the repository. Run l4d is the
derivative's layout, and its sign-off is recorded in ``runs/l4s.rst``.
