.. ============================================================================
.. dr01.rst   Sign-off DRC on four more draws of windows
.. ============================================================================

================================================
dr01: Sign-off DRC on four more draws of windows
================================================

1. Run
======

Sign-off's DRC deck reads a draw of 89 of the die's 442 windows, and the
whole run of pd15 had read one. Four more draws ran side by side on the
final layout of run pd15, each with its own output folder::

    signoff run signoff/bpe.toml --only drc --seed N --out build/signoff_drcN   (N = 1 to 4)

``checks/drc_windows.py`` then placed each run's window clips on the die's
grid of 26 x 17 windows.

2. Results
==========

Every draw passed, with no marker outside the rules that stock blocks break
too.

===========  =======  ===========  ===========  ==============
Draw         Windows  New windows  Non-stock    Stock markers
                                   markers
===========  =======  ===========  ===========  ==============
pd15 whole   89       89           0            87,824
seed 1       89       48           0            89,984
seed 2       89       42           0            89,491
seed 3       89       23           0            89,589
seed 4       89       15           0            89,788
===========  =======  ===========  ===========  ==============

Together the five draws read 217 windows. The notch holds 104 of the 442
windows and no shape of the block, so 217 of the 338 windows over the L
were checked, 64%. Later draws added fewer new windows, so the draw favours
some windows over others. The map below marks the windows read (north at
the top, the notch at the upper right)::

    ...#......................
    #####...####..............
    #####...###...............
    #####...#####.............
    ..#.....#####.............
    ..###########.............
    ..###########.............
    ...##########.............
    ..#############......#....
    ..#################..###..
    ..###########.###########.
    ..##.#####################
    ..##.#######.####......###
    .####.#####.####......###.
    .###############.......##.
    ##########..###.......#...
    ##.##.##....##.#..........

The stock markers of all five draws lie in 15 rules: the via enclosure rules
V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, the
spacing rules M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, LIG.S.4-5,
LIG.LISD.S.7 and V0.S.1, and GATE.S.1 and GATE.ACTIVE.S.4 inside the kit's
cells. Sign-off does not judge them, and they were not fixed.

3. Not checked
==============

121 windows over the L were in no draw. 55 of them lie more than half over
the memories, which the deck reads as black boxes. Most of the rest lie
along the west edge of the die, where the stream pins are, along its south
and north edges, and in the south-east of the long leg.
