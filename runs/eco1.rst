.. ============================================================================
.. eco1.rst   Held program word, ECO on the release 1.1 layout
.. ============================================================================

======================================================
eco1: Held program word, ECO on the release 1.1 layout
======================================================

1. Run
======

The RTL patch ``eco/bpe_seq_self_loop.patch`` holds the program word while
a one-step loop repeats. The ECO script ``eco/self_loop.tcl`` edits the
routed database of run pd16 with ``eco/self_loop_edit.tcl``, which finds the
nets it taps by evaluating the netlist's cell functions against the RTL on
1,024 random draws and checks every edited endpoint the same way. The new
cells go into free sites beside the sequencer, with every start cell locked,
and only the nets whose pins changed lose their wires before detailed
routing. The ECO's sign-off configuration is ``signoff/bpe_eco1.toml``::

    make eco-rtl eco-synth eco-layout eco-equiv
    signoff run signoff/bpe_eco1.toml --record
    make eco-checks eco-endpoints
    make handoff BUILD=build/bpe_eco1

2. Attempts
===========

The first layout, on the database of release 1.0 (run pd15) with the load
conditions of the first plan, placed, routed and passed the frozen, routing
and DRC checks, but missed setup by 165.7 ps at SS on 66 endpoints, the 60
``hold_word`` and the 6 ``repeat_left`` registers. The loop flag follows the
memory's read data and reached their load enables through two x1 cells and
the existing enable tree. The patch was changed so that ``hold_word`` takes
every fresh word and ``repeat_left`` the REPEAT field at every advance (the
design review, finding E4). The loop flag then reaches only the memory
enable and ``decode_fresh``. The second layout, on run pd16, missed by
20.1 ps on ``repeat_left[5]``, whose old next value arrives last through the
count's decrement and then passed an AO332x1 of 82 ps. The third took that
input through an AO22x2 of the low threshold and met.

==========================  ==============  ==============  ==============
Figure (flow's extraction)  First, pd15     Second, pd16    Third, pd16
==========================  ==============  ==============  ==============
Setup slack, SS             -165.7 ps       -20.1 ps        +5.2 ps
Failing endpoints           66              1               0
Hold slack, FF              +8.9 ps         +8.4 ps         +8.4 ps
Cells added                 71              72              71
Router violations           0               0               0
==========================  ==============  ==============  ==============

3. Results
==========

Sign-off ended ``SIGNOFF PASS bpe_eco1: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, and ``eco1_signoff.txt`` is its excerpt.
Its frozen check kept placement, pins, outline and clock tree, with the six
new registers as the only change to the tree. The ECO added 71 cells within
the budget of 80, moved no start cell, and rerouted 251 nets, of which 133
have pins that the edit changed and the rest are neighbours that the router
moved aside. It took out 121 fill and decap cells beside the sequencer and
put back 114 in the gaps. The project's checks passed 23 of 23 on the ECO
layout, with the program memory rule of the ECO. The equivalence tool
proved the edited netlist equal to the patched RTL in 47 s, and the same
proof on the unedited netlist ended without passing after 869 s.

====================================  ==============  ==============
Figure                                pd16            eco1
====================================  ==============  ==============
Setup slack (``func``, SS)            +13.0 ps        +13.0 ps
Hold slack (``func``, FF)             +8.5 ps         +8.5 ps
Setup slack (``scan_shift``, SS)      +5.50 ns        +5.50 ns
Static drop, VSS / VDD                2.07 / 1.51 %   2.07 / 1.51 %
Scan cells in the chains              10,726          10,732
CRC-only program memory enables       5,382           0
CRC-only memory estimate              8.34 mW         6.39 mW
CRC-only total estimate               14.38 mW        12.44 mW
Full-load standard-cell power         17.86 mW        17.92 mW
====================================  ==============  ==============

The table below gives the slack of every endpoint that the edit changed,
on sign-off's parasitics of the ECO layout (``make eco-endpoints``). The
loop flag reaches the first two.

==============================  ======  ==========  ==========  ==========  ==========
Endpoint                        Pins    Setup SS    Hold SS     Setup FF    Hold FF
==============================  ======  ==========  ==========  ==========  ==========
Program memory ``ce_in``        1       +123.3 ps   +153.5 ps   +320.6 ps   +58.3 ps
``decode_fresh``                1       +145.1 ps   +189.1 ps   +345.8 ps   +110.8 ps
``hold_word``, 56 + 6 new       62      +319.7 ps   +99.3 ps    +499.7 ps   +42.6 ps
``repeat_left``                 6       +17.7 ps    +128.0 ps   +294.4 ps   +75.1 ps
==============================  ======  ==========  ==========  ==========  ==========

The released testbench ran unchanged on the patched RTL, and its output
equals that of release 1.1 line for line in all ten runs, figures and
cycle counts included. Sign-off ran it on the resynthesized netlist and on
the ECO's final netlist as well (gatesim, 20 of 20), with coverage of 100%
of lines and 99.8% of branches and every drawn mutant caught (two were set
aside by sign-off's own rule and drawn again). The directed bench
``tests/eco/seq_loop_tb.sv`` covers one-step loops with REPEAT 0 and 3,
loop counts 0, 1 and 0xFFFF, a host halt and a waiting step while the word
is held, START of another program after a halt and a one-step inner loop
inside an outer loop. It passes on the patched RTL, and on the RTL of
release 1.1 it ends BENCH FAIL with 13 errors, every one a program memory
read count, while its issue counts and port outputs match.

4. Not checked
==============

The DRC deck ran on the 89 windows that sign-off draws by default. The
directed bench of the sequencer runs under sign-off's coverage and mutant
checks only, not at a release. The full-load and idle figures of the ECO
equal those of release 1.1 within 0.1 mW, as the workloads have no one-step
loop.
