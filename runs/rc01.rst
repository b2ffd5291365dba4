.. ============================================================================
.. rc01.rst   Project extraction against sign-off's parasitics
.. ============================================================================

======================================================
rc01: Project extraction against sign-off's parasitics
======================================================

1. Run
======

The layout of run pd15 (``build/bpe_tr6/db/final.def``) was timed at SS in
mission mode on three sets of parasitics, each read by the layout tool's
timer through ``checks/load_design.tcl`` with ``constraints/bpe_func.sdc``.
Sign-off's set is ``build/signoff/bpe/parasitics/SS.spef`` of run pd15,
which OpenROAD extracted after setting the kit's via resistances on the cut
layers. The flow's set is ``6_final.spef`` of the final stage, and the
project's set is that of ``checks/extract.tcl``. All three use the
platform's ``rcx_patterns.rules``, which holds one model and no via
resistance, and each serves SS, TT and FF alike. Per-layer values were
fitted over the 87,992 extracted nets against each net's wire length and
via count in the DEF. The proposed script (section 4) then wrote
``build/rc01/spef/fixed.spef``, which the project's path check timed::

    make check-paths BUILD=build/bpe_tr6 CHECKS_BUILD=build/rc01/checks_fixed \
        PATHS_SPEF_SS=build/rc01/spef/fixed.spef PATHS_SPEF_FF=build/rc01/spef/fixed.spef \
        CHECK_THREADS=2

2. Results
==========

The table below gives the totals of the three sets and the setup slack
that each gives on the same timer.

==========================  ==============  ==============  ==============
Figure                      Sign-off        Flow, final     ``extract.tcl``
                                            stage
==========================  ==============  ==============  ==============
Capacitance, all nets       161.5 pF        176.1 pF        176.1 pF
Coupling share              54 %            31 %            31 %
Resistance, all nets        36.6 MOhm       36.0 MOhm       46.6 MOhm
Via V1 to V3 (fitted)       17.7 Ohm        17.1 Ohm        27.7 Ohm
Via V4 and V5 (fitted)      12.2 Ohm        11.7 Ohm        20.7 Ohm
Via V6 and V7 (fitted)      8.6 Ohm         8.1 Ohm         15.5 Ohm
Clock nets, C / R           3.00 pF /       3.36 pF /       3.36 pF /
                            974 kOhm        953 kOhm        1285 kOhm
Setup WNS, SS               +43.3 ps        +39.4 ps        +26.6 ps
==========================  ==============  ==============  ==============

The next table gives the fitted values per layer. Both extractors take the
wire resistance from the rules, while ``setRC.tcl`` serves only the
estimates before routing.

=====  ===========  ===========  ===========  ===========  ===========
Layer  R, rules     R,           C, sign-off  C, layout    C,
       (Ohm/um)     ``setRC``    (aF/um)      tool         ``setRC``
=====  ===========  ===========  ===========  ===========  ===========
M2     29.7         46.2         171.7        205.5        184.5
M3     31.3         36.3         152.0        162.6        154.0
M4     18.0         20.3         187.8        197.8        189.4
M5     19.0         19.3         170.4        180.8        171.6
M6     11.9         11.9         155.4        157.3        176.1
M7     12.5         12.5         146.3        139.6        147.0
=====  ===========  ===========  ===========  ===========  ===========

Over the 20 worst endpoints of sign-off's set, the stages changed on
average as the table below gives (ps, against sign-off's set).

====================  ======  ==============  ===============  ======  ======
Parasitics            Slack   Launch latency  Capture latency  Cells   Nets
====================  ======  ==============  ===============  ======  ======
Flow, final stage     -2.6    +0.5            +2.2             +4.7    -0.4
``extract.tcl``       -7.6    +6.1            +7.6             +3.4    +4.8
====================  ======  ==============  ===============  ======  ======

The worst path of ``extract.tcl`` runs from ``u_la.o_reg[29]`` to
``addr_in[5]`` of the lane 0 memory of T2. It has +61.3 ps on sign-off's set
and +26.6 ps on the project's. Its long net ``net1419`` reads 16.7 fF,
2946 Ohm and 24.4 ps on sign-off's set, 18.6 fF, 2882 Ohm and 25.8 ps on the
flow's and 18.6 fF, 3875 Ohm and 33.8 ps on the project's.

3. Cause
========

The technology LEF gives the vias no resistance. Sign-off sets the kit's
17.2, 11.8 and 8.2 Ohm on the cut layers before it extracts, and the flow's
final stage gets the same values from ``setRC.tcl``. ``checks/extract.tcl``
sets none, so the layout tool guesses them from the cut sizes, 60 to 90%
higher. Net resistance rises by 27% (by 32% on the 499 clock nets, whose
31,934 vias fall on 19.9 mm of wire), and the setup slack falls by 12.8 ps
to +26.6 ps. The long nets to the memory pins lose most, so the worst path
moves from the 128 output registers of LA to the T2 address pins. This is
the 17 ps of run pd15.

The remaining 3.9 ps lies between the two extractors. From the same rules,
the layout tool gives 9.1% more capacitance than OpenROAD, most of it
ground capacitance on M2 (143 against 94 aF/um) and M3. Its vertical
surroundings account for most of the excess, since with a context depth of
one layer it falls to 166.1 pF. Neither the coupling reach nor the coupling
threshold moves the total. OpenROAD grounds couplings under 0.1 fF, and
both timers take couplings as grounded, so the split does not change the
delay. The flow's final report read +39.4 ps in run pd15, 4.4 ps below
sign-off's +43.8 ps, and not 17 ps. The M8 and M9 values of
``flow/final_pre.tcl`` equal the rules' 8.45 and 8.89 Ohm/um and carry no
signal net. An extraction without them gave the flow's SPEF net for net.

4. Fix
======

``checks/extract.tcl`` sets the kit's via resistances on the cut layers
before it extracts, as sign-off does:

.. code-block:: tcl

    source [file dirname [info script]]/read_layout.tcl
    read_def $::env(DEF_IN)

    # The technology LEF gives the vias no resistance, from which the layout tool
    # would guess 60 to 90% more than the kit's values. These are set on the cut
    # layers in ohms, as sign-off does. The platform's setRC.tcl cannot serve
    # here, because without Liberty its values are read as ohms, not kilohms.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)

Sourcing ``setRC.tcl`` there would be wrong. Without Liberty it left the vias
near 0 Ohm (19.3 MOhm in all), and after one Liberty file the layout tool
also took its layer values (191.8 pF). With the fix, the SPEF equals the
flow's ``6_final.spef`` net for net. The path check gave the figures below.

=================  ===============  ===============  ===============
Group (func)       Before           After            Sign-off's set
=================  ===============  ===============  ===============
All, setup SS      +26.6            +39.4            +43.3
All, hold FF       +7.9             +8.9             +9.3
Stream input       +45.2            +49.6            +52.5
Stream output      +149.3           +136.2           +132.3
Host input         +389.2           +389.7           +398.0
Host output        +625.2           +626.2           +627.6
``clk`` to host    +241.0           +244.5           +268.2
Host to ``clk``    +149.2           +148.3           +157.1
CRC loop           +86.2            +92.6            +99.6
=================  ===============  ===============  ===============

The report of the path check then begins::

    RESULT worst setup path func SS | 39.4 ps, u_t1.rf_want$_SDFF_PP0_/QN -> u_la.o_reg[63]$_SDFFE_PP0P_/D | reported, not judged | INFO
    RESULT worst hold path func FF | 8.9 ps, s_axil_araddr[15] -> u_axil.read_address[15]$_DFFE_PP_/D | reported, not judged | INFO

5. Drop analysis of the final report
====================================

The final stage of the flow scripts runs a static drop analysis of its own
for each net of ``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES``, with the
timer's default activity (176 mW) and the tool's default bump pattern. It
skips a net list that is empty. The platform sets both lists only where
they are unset, and the design's settings are read first, so two lines in
the final section of ``flow/config.mk`` turn the analysis off::

    export PWR_NETS_VOLTAGES         =
    export GND_NETS_VOLTAGES         =

No variable of the flow scripts can give that analysis the feed points of
``signoff/bpe.toml`` or the workload's power, so sign-off's analysis
(2.08% VSS, 1.45% VDD) stays the figure of record. ``flow/final_pre.tcl``
serves only this analysis.

6. Decision
===========

The via resistances go into ``checks/extract.tcl``. The project's extraction
then reads 3.9 ps of setup below sign-off's, which is a difference of
extraction model and is not tuned away. Path records keep sign-off's
parasitics.

7. Not checked
==============

The per-layer values are fitted from net totals, not read per segment. No
field solver was run, so which extractor is nearer the silicon is not
known. The clock, power and IR checks were not run again with the fixed
extraction. The flow's final stage was not run with the two settings of
section 5, and a change to ``flow/config.mk`` runs every layout stage again.
