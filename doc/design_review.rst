.. ============================================================================
.. design_review.rst   Review findings, fixes and covering tests
.. ============================================================================

=========================
Halesia-BPE Design Review
=========================

1. Findings on the architecture plan
====================================

The plan was reviewed against the requirements and the locked limits by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix and the test or run that covers it. Bench runs are named
by their plusarg (``test=aes``), flow runs by their make target.

.. table:: Findings on the plan

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   R1    high      The AES last decryption round cannot come from   T3 entries hold IS(x) in byte 0; the last          ``test=aes`` (FIPS 197 C.1 and SP 800-38A
                   ``Td0`` byte masks: ``Td0[00]`` is 51 f4 a7 50,  decryption round runs on T3                        F.2.2 decryption, random blocks against the
                   IS(00) is 52                                                                                        model)
   R2    high      T2 has nowhere to keep a state it feeds back:    two state, two reduction, one key and one bypass   ``test=aes`` (two interleaved CTR blocks),
                   column 2 of round r+1 needs a byte that column   register per table layer; commit copies R into S   ``test=workload``
                   1 has overwritten                                after column 3
   R3    medium    At ``LANES`` = 3 a static CRC schedule reaches   byte funnel presents the next ``LANES`` bytes      ``test=crc`` at ``LANES`` 3 and 4 (make
                   16/18 = 0.889 of one byte per lane per cycle     across beats; partial groups steered by ``k``      ``bench-lanes3``), ``FIGURE
                                                                                                                       crc_bytes_per_lane_cycle`` in
                                                                                                                       ``test=workload``
   R4    medium    ``irq`` or a host output launched by ``clk`` on  every ``s_axil_*`` output and ``irq`` from an      sign-off ``timing`` port budgets in ``func``
                   an odd edge misses the 890 ps budget by about    ``s_axil_aclk`` flip-flop, every input captured    at SS and FF
                   100 ps                                           by one
   R5    medium    A full-load step needs about 70 bits             layer input select and read address moved into     ``test=workload`` (encoded 64-bit program
                                                                    the configurations; word fields listed in the      against the model)
                                                                    specification, section 3.2
   R6    high      From an all-ones start, a flop behind a closed   gate enables ORed with the synchronized reset,     ``test=resets``, sign-off ``gatesim`` from
                   gate never sees the synchronous reset            gate-enable registers on the root clock            random and all-ones starts, the four-state
                                                                                                                       simulation
   R7    high      A one-sided reset puts a toggle handshake out    level request with a fixed service time; a         ``test=resets`` (each reset alone and both,
                   of step and causes a phantom or repeated         missing response is answered SLVERR; requests      in each cycle of a host transfer, access in
                   transfer                                         present at reset release are ignored               the first cycle after each reset)
   R8    high      A host read of T1 while a CRC program runs       memory windows served only while halted, else      ``test=host`` (window access while running,
                   waits without bound or corrupts the CRC index    SLVERR with no effect                              program result unchanged)
   R9    high      A centred bump grid leaves the east end of the   grid offset for two rows in the long leg and a     sign-off ``ir`` on the routed block (run
                   long leg 99 um from a VDD bump (3.3% drop)       column within 15 um of the east edge               pd07: 1.45% on VDD); no separate estimate
                                                                                                                       on the placed floorplan was made
   R10   high      The fakeram Liberty charges power on every       sign-off and the power script read copies of the   sign-off ``power`` macro share
                   clock edge, so macro power is counted twice      macro views with the power groups removed
   R11   medium    294 west pins cannot cross the payload buffer    west pins on M6, skid registers east of the        floorplan check in CI (pin sides and
                   on M1 to M4                                      buffer                                             layers), routed with no violation (run pd07)
   R12   low       The CRC loop has about 70 um of wire, not 60     budget restated, T1 kept in a 60 x 50 um cluster   placed and routed slack of the CRC loop at SS
   R13   medium    The locked cell setting admits 150,000 cells     none; the count at the first synthesis is          cell count recorded with the ``LANES`` choice
                                                                    recorded with the ``LANES`` choice
   ====  ========  ===============================================  =================================================  ============================================

2. Findings of the second review
================================

A second review of the plan worked six more cases. Each held for the plan as
written and is fixed in the specification.

.. table:: Findings of the second review

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   S1    high      CRC-32 of nine bytes at four lanes: the last     group of ``k`` bytes steered to lanes              ``test=crc`` (lengths 1 to 40, partial last
                   byte lands in lane 0 (slice ``T3``) and the      ``LANES-k`` to ``LANES-1``, register shifted by    beats, ``LANES`` 3 and 4), CRC loop slack
                   ``c >> 8`` term is missing; at three lanes the   ``8k`` bits; both are in the loop budget
                   ``c >> 24`` term is missing on every cycle
   S2    high      Interleaved AES needs 16 T2 configurations       COL and BLK fields in the step word offset the     ``test=aes``, ``test=workload``
                   (four columns, two blocks, two round kinds)      crossbar, destination column and registers
   S3    high      A host read two cycles after a halt step sees    halted means fetch stopped and every started       ``test=aes``, ``test=rs`` (payload read back
                   a payload write that has not landed              operation done, four cycles after the last issue   as soon as DONE is seen)
   S4    medium    Output backpressure with steps in flight loses   output steps wait in decode until two entries      ``test=crc`` (random ``m_axis_tready``),
                   words                                            are free counting claims; issued steps never       ``test=host`` (CRC results beside a looping
                                                                    stall                                              output step under backpressure)
   S5    high      A core reset between the core's write and the    fixed service time; a response missing at its      ``test=resets`` (reset in each cycle of a
                   host port's capture leaves ``bvalid`` low for    edge is answered SLVERR, and the write's effect    transfer)
                   ever                                             is then undefined
   S6    medium    Skew between the two clock pins is unchecked     at most 20 ps between the pins, added to the       sign-off ``timing`` hold at FF
                   and can break hold between the domains           uncertainty between the clocks in both modes
   ====  ========  ===============================================  =================================================  ============================================

3. Findings at closure
======================

The signed-off block of run pd13 was read as a block owner reads a hand-off,
and its sign-off was run again from a clean checkout. The findings below were
fixed in runs pw01 to pd15.

.. table:: Findings at closure

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   C1    high      Sign-off power and drop averaged the whole       the bench prints the full-load window as FIGURE    sign-off power and ir (run pw01: 42.87 mW,
                   workload run, programming and table loading      lines, sign-off's [power] window names them, and   drop 1.96%; run pd15), power_window_bad.sh
                   included: 9.15 mW of cells against 17.6 mW at    the project power check takes the same window and
                   full load, so the 1.54% drop rested on half the  fails unless it falls on the marks
                   cell current
   C2    medium    The frozen outline was held only by the          the locked die_area_um2 goal copied unchanged      sign-off lock and goals (run pd15)
                   project's own width and height goals             into the sign-off limits
   C3    medium    No transition limits: the clock tree reached     55 ps on clock paths and 220 ps on data paths      project clock checks (run pd14: 50.8 ps at
                   85.9 ps at SS and data pins 267 ps, and only     derived in the specification (4.5) and set in the  SS), clock_tree_bad.sh, sign-off electrical
                   sign-off's 60 ps bar at TT register clock pins   constraints; the tree is built to 50 ps; the
                   applied                                          clock check reads every tree pin at SS, TT and FF
                                                                    in both modes
   C4    low       Sign-off's DRC deck ran on 89 of the die's 442   four more draws of windows on the final layout     sign-off drc with seeds 1 to 4 (run dr01: 217
                   windows                                                                                             windows together, no non-stock marker)
   C5    medium    The worst paths of each mode and interface were  checks/paths.tcl reports the five worst setup and  check-paths (run pd15 record), paths_bad.sh
                   not on record                                    hold paths of each mode and the worst path of
                                                                    each interface with its dominant stage; make
                                                                    checks runs it
   C6    medium    The floorplan check held placed utilization to   three runs looked for the area (ex01 to ex03);     floorplan check in CI and make checks,
                   54%, an edge set without derivation; the         the upper edge is now the placer's 60% target      utilization_bad.sh
                   transition limits took the placed design to      density, with the old edge and cause in the
                   54.7%                                            specification (8)
   C7    medium    Routing took 7.4 ps of the 10 ps hold margin at  the ECO round on the routed database also runs     sign-off slack (run pd15)
                   FF, leaving 2.8 ps for the hand-off              when hold slack is below the flow's margin
   C8    low       The floorplan step repairs setup before any      none; two changes lost 29 to 46 ps of setup (runs  open, listed in the README
                   step sets the barred cells, and leaves about     ex01 and ex03), and sign-off's routing, DRC and
                   5,100 barred ``*xp*`` cells                      LVS pass with the cells
   C9    low       The project checks read the constraints before   constraints read after the parasitics, as          project clock and path checks (run pd15)
                   the parasitics, so port budgets measured clock   sign-off reads them
                   arrivals without wires
   ====  ========  ===============================================  =================================================  ============================================

4. Findings on the hand-off views
=================================

The hand-off views of run pd13 were built and read. The findings below were
fixed or stated in run pd15.

.. table:: Findings on the hand-off views

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   H1    high      The abstract obstructed the whole 258.768 x 162  obstructions of the L alone with cut-outs at       abstract check (former LEF: 20 shapes in the
                   um box on every layer, notch included, so the    pins, the outline as an OVERLAP polygon;           notch; new: 0 of 1415), abstract_bad.sh
                   LDPC decoder could be neither placed nor routed  checks/abstract.py lists every shape outside the
                   there                                            L and make handoff runs it
   H2    medium    make signoff left the hand-off views out, and    make signoff ends with make handoff, which writes  hand-off read-back, handoff_views_bad.sh
                   clean runs never built them                      every view and reads each back with the open       (run rel1)
                                                                    tools
   H3    medium    The GDS merge wrote the notch's placement        the hand-off GDS keeps only the platform's layers  hand-off read-back of the GDS (no shape over
                   blockage onto layer 31/0, which the kit does                                                        the notch)
                   not have
   H4    medium    The Liberty clock-to-output arcs leave out the   none in the views; the integration notes ask the   make handoff-arcs (run pd15)
                   block's 5% cell and net derates and are 11 to    parent to derate the block's arcs by the same 5%
                   26 ps optimistic against flat timing
   H5    high      The README gave two cell-power shares, and its   one table of the three workloads from one run,     project power check (run pd15)
                   full-load figure came from another window than   with the power split, the memory estimate, gated
                   its cell figures                                 flip-flop shares and enable counts
   ====  ========  ===============================================  =================================================  ============================================

5. Findings on release 1.0
==========================

Release 1.0 (run pd15) was rebuilt from a clean checkout and read as a chip
team reads a block that it is asked to integrate. The findings below were
fixed or stated in release 1.1 (runs ex04 to ex09, rc01, grt01 and pd16).

.. table:: Findings on release 1.0

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   R1    high      The final netlist held 5,722 cells that the      the barred list is set in the floorplan step and   barred cell check (0 cells, run pd16),
                   flow bars, because the floorplan step sized      the ECO round, and synthesis takes it from the     barred_cells_bad.sh; the check fails on the
                   cells before the list was set and the ECO        Makefile; the 31 ps of setup that this cost on     netlist of run pd15 (5,722 cells)
                   round never set it                               the register file's read is won back by clocking
                                                                    late launching registers one stage early
   R2    high      The Liberty clock-to-output arcs were 11 to 28   the clock-to-output tables carry the block's       make handoff-arcs in make signoff (largest
                   ps optimistic at SS, because the timing model    derates, and the arc check fails on an arc more    optimism 0.11 ps, run pd16);
                   leaves out the 5% derates, so a parent could     than 1 ps better than flat timing                  handoff_arcs_bad.sh (28.2 ps on the release
                   close paths that the block does not have                                                            1.0 views)
   R3    medium    Global routing left 108 tracks of overflow, and  a density cap of 52% west of the notch corner in   global route of run pd16 (78 tracks, open)
                   323 once the barred cells were held out, on the  global placement, and two M6 tracks a gcell held
                   horizontal layers around the inner corner        back instead of three
   R4    low       The project's extraction read setup 17 ps worse  the kit's via resistances are set on the cut       project path check (run rc01: 26.6 to 39.4
                   than sign-off's parasitics                       layers before extraction, and 3.9 ps of            ps, sign-off 43.3 ps)
                                                                    extractor difference remain
   R5    low       The flow's final report ran a drop analysis of   the analysis is turned off, and the                flow settings; specification (9)
                   its own with default activity and no bumps,      specification names sign-off's analysis from the
                   printing 8.37% on VSS                            bumps as the figure of record
   R6    low       No picture showed where each unit's cells sit    a placement picture coloured by unit, and the      doc/units.png (run pd16)
                   once unit regions were dropped                   specification's floorplan section describes it
   ====  ========  ===============================================  =================================================  ============================================

6. Review of the held program word (release 1.2)
================================================

The RTL change of release 1.2, which holds the program word while a
one-step loop repeats, was reviewed before its ECO was written, and again
on its first layout (run eco1). The findings below were fixed or stated in
run eco1.

.. table:: Findings on the held program word

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   E1    medium    The layout has no spare cells, so the change     the ECO keeps every start cell in place and the    sign-off frozen check (0 cells moved or
                   cannot be made in metal alone                    clock tree's cells, puts the new cells into free   removed, run eco1)
                                                                    sites beside the sequencer and removes fill there
                                                                    alone; no spare cells are added for it
   E2    medium    The change needs about 55 cells, not the 15 to   the ECO's budget is 80 cells (specification, 11),  sign-off goals cells_added and cells_moved,
                   25 first estimated: four 7-bit compares, the     and the record lists the slack of every endpoint   make eco-endpoints (run eco1)
                   select, the gating and the REPEAT reload         that the edit reaches
   E3    medium    ``hold_word[59:54]`` had no register in release  six scan flip-flops are added on the clock net of   sign-off frozen check (clock tree: the six
                   1.1, because nothing read it, but the REPEAT     ``hold_word``, stitched into its scan chain, and   sinks listed), scan shift check (10,732
                   reload of a held step needs it                   listed as the frozen tree's only change            cells), sign-off equiv (run eco1)
   E4    high      With the plan's load conditions the loop flag,   every fresh word is loaded into ``hold_word``      sign-off slack (run eco1), make
                   which follows the memory's read data, reached    and REPEAT is reloaded at every advance, which     eco-endpoints; the released testbench gives
                   the load enables of ``hold_word`` and            gives the same ports and host registers, and the   the same output as release 1.1 in every run,
                   ``repeat_left``, and the first ECO missed setup  flag then reaches only the memory enable and       and the sequencer bench passes
                   by 165.7 ps at SS on 66 of them                  ``decode_fresh``
   ====  ========  ===============================================  =================================================  ============================================

7. Review of the 1.2 GHz grade
==============================

The plan of the 1.2 GHz grade was reviewed before its runs against the
requirements, the specification, the locked limits of the grade and the
worst paths of release 1.1. The findings below were fixed in the plan and
then in the layout of release 2.0 (runs gr00 to gr04 and rel20). The 10 ps
bound on the skew of S1's class, which release 2.0 left open, was withdrawn
in release 2.1 as a wrong fix (section 8).

.. table:: Findings on the 1.2 GHz grade

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   S1    high      T1's request registers share T1's gated clock    LA's capturing registers are clocked behind        sign-off setup at SS (+8.7 ps, run
                   with ``crc_state`` and ``carry``, which leads    delay buffers on their own leaf nets as far as     rel20); project clock check: T1 to LA
                   T1's memories by 72 ps, so advancing it for      the paths they launch keep the margin; no T1       class skew reported with the slack of
                   the register file read to LA (-45 ps at 833.3    register is advanced; the CRC budget is restated   LA's paths into T1 and the T1 and T2
                   ps) would take the CRC loop to about -25 ps      with the measured skew (specification 6.3); the    memories, since the two form a loop
                                                                    class's 10 ps bound was withdrawn in release 2.1   over two cycles (specification 6.3);
                                                                                                                       T1 memories against registers 2.7 ps
   S2    medium    Starting the register file read a cycle          dropped; no RTL change to the read                 locked testbench, random programs, unchanged
                   earlier returns the old value to a step that                                                        (sign-off bench at 833.3 ps)
                   reads what the step before wrote
   S3    medium    Gating the payload buffer from a registered      the gate is split into 32 gates of one 32-bit      locked testbench stream runs unchanged;
                   valid loses the beat of the first handshake      slice each, with the port terms kept in the        sign-off gating slack at SS (run rel20);
                   cycle                                            enables (commit "Split the payload buffer's        path report of run gr00 (-26.3 ps before)
                                                                    clock gate into gates of 32 flip-flops")
   S4    medium    The T2 and T3 row (65.2 um) does not fit under   a density budget by quarter (specification 8);     specification 8; doc/units.png (run rel20);
                   its logic east of the program memory without     the row moves to the south edge of the short       global route overflow 693 tracks
                   covering the south pins                          leg under its logic, the program memory one halo   (runs gr02, open)
                                                                    east of it, and the host pins east of that
   S5    low       Spreading macros away from the notch corner      no macro is moved for the drop; the north-west     drop estimate before routing 1.76%
                   pushes T1 west, towards the worst drop point     corner is capped at 35% in global placement with   (run gr04); sign-off drop 2.13% at full
                                                                    T1 east of it; a drop estimate runs on the         load and 2.66% at 1.25 times (run
                                                                    placed floorplan before routing                    rel20)
   ====  ========  ===============================================  =================================================  ============================================

8. Review of release 2.1
========================

The plan of release 2.1 was reviewed before its runs against the
requirements and the released repository of release 2.0. The review found
the loop argument for withdrawing the 10 ps bound on the T1 to LA class
sound for setup, and named LA's paths into T1's gated branch and into the
T1 and T2 memories as the ones that carry the hold exposure. The findings
below were fixed in the plan and then in the layout of release 2.1 (runs
bd00 to bd02, cl01 to cl05 and rel21).

.. table:: Findings on release 2.1

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   B1    high      Moving the register file's read muxes away from  a read mux stays with its entries: the register    band crossing count and redone density
                   their entries widens the bus (1,024 entry bits   file moves only whole, with its muxes and the      budget (specification 8.1); runs bd01 and
                   in, 128 out), and the whole register file takes  cells that read it, and only where the redone      bd02 (``runs/bd01.rst``); sign-off setup of
                   the north-west quarter to 77% or the south-west  budget keeps every quarter at or below 60%         the class at 833.3 ps (run rel21); path
                   to 75%                                                                                              report, T1 regs->LA
   B2    high      A layer's configuration select at the east end   no configuration select or register is moved; the  band crossing count (specification 8.1:
                   adds 150 to 240 um to the decode cycle (-17.8    count found the 2,560 configuration nets already   every load of the 2,560 configuration nets
                   ps at 833.3 ps in gr00), and a registered        wholly in the long leg, with their selects         east of x = 129.4 um); path report, decode
                   select is a step late                                                                               class at both grades (run rel21)
   B3    medium    Configuration registers beside their layers      not moved, since the configuration bus already     redone density budget (specification 8.1),
                   overfill the short leg (74% north-west, 66.5%    crosses the band only as selected fields           written once run bd00 had started
                   south-west)
   B4    medium    The 50 ps tree aim gave 65.2 ps at SS, and no    tree nets held to 55 / 1.28 = 43 ps on the         project clock check at every tree pin, at
                   repair ran after the post-tree clock steps       estimate by sizing after the post-tree steps;      SS, TT and FF in both modes, on the
                                                                    routed repair on the project's extraction sizes,   project's extraction and on sign-off's
                                                                    then splits once, every net over 52 ps; early      parasitics, in ``make signoff`` (run rel21);
                                                                    clocks join a net beside their register or a       ``make clock-slew-ratio`` (runs rel20,
                                                                    buffer of their own;                               rel21); runs cl01 to cl05
                                                                    clock nets with a straight run over 80 um and      runs s36a to s36g
                                                                    no rule take twice the spacing, are routed
                                                                    again on M6 and M7 and are not split (s36f)
   B5    low       The band of the plan (x 100 to 180 um) missed a  the band is x 80 to 180 um, y 40 to 79 um, from    congestion pictures of the band before and
                   hot spot at x 80 to 100 um                       the congestion map of rel20                        after (``doc/congestion_band_rel20.png``,
                                                                                                                       ``doc/congestion_band_rel21.png``); global
                                                                                                                       route overflow (run rel21)
   ====  ========  ===============================================  =================================================  ============================================

Finding B4 named the early-clock step as the likely cause of the slew at
SS. The failing net of release 2.0 carries none of the registers that the
step moves, so the cause on that net is the missing repair of tree nets
(``runs/cl01.rst``). The step now follows the fix all the same.

The overflow that B1 aimed at stays open. Both boxes for the register file
routed inside themselves, but the one at the inner corner stood across the
band's through traffic (9,819 tracks, run bd01) and the one along the notch
edge lengthened the T1 to LA class, which missed by 56.1 ps in the tree's
repair (run bd02). The release
keeps the placement of release 2.0.

9. Review of release 3.0
========================

The plan of the four-lane derivative and its locked limits were reviewed
against the requirements and the released repository of release 2.1. The
review recomputed the outline, macro rows, pin spans, drop and CRC-only
share and found the faults below, which were fixed in the plan and then in
the derivative's layout (runs l4a to l4d) and its sign-off.

.. table:: Findings on release 3.0

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   D1    high      A sign-off configuration cannot set a            the top's LANES default comes from the define      sign-off bench of ``bpe_l4``, 10 of 10 runs
                   parameter and the bench instantiates the top     BPE_LANES, 3 where it is not defined;              printing NOTE LANES 4; sign-off's RTL to
                   without one, so with the base design             ``design_l4.json`` defines it as 4, and            netlist check on the 14-macro netlist;
                   description the derivative's bench, coverage,    synthesis, the equivalence reference and the       three-lane netlist proven equal to the RTL
                   mutants and CRC goal would run three lanes       checks' RTL simulations read the defines; the      of 432cda1 (``tools/logs``); three-lane
                                                                    design-description check holds the two             layout rebuilt byte-identical to run rel21;
                                                                    descriptions equal but for the define              ``make design-grade-check``
   D2    medium    The south-west quarter loses free area (5,454    density budget redone before the first placement   specification 12.2 and ``runs/l4_budget.txt``
                   to 5,349 um2) and goes to about 65% with the     (specification 12.2); the program memory stands    (before run l4a), ``runs/l4d_budget.txt``
                   fourth lanes                                     wholly east of the quarter line, and T3's row      (before run l4d); placed densities NW
                                                                    and logic moved into the long leg in the third     59.3%, SW 51.8%, SE 47.9% (run l4d); band
                                                                    attempt at the overflow                            crossing count (run l4a); global route
                                                                                                                       overflow 123 tracks, open
   D3    medium    The band cap, the north-west cap, the quarter    every coordinate is taken from the outline and     floorplan check at both sizes; three-lane
                   split and the cut lines keep three-lane          the notch corner; the north-west cap is set only   layout rebuilt byte-identical to run rel21;
                   coordinates, and the north-west cap's reason     where the top bump row lies more than 25 um        drop estimate on the placed floorplan 1.51%
                   is gone with the fourth bump row                 below the core's north edge, which drops it from   and 1.52% (run l4d)
                                                                    the derivative
   D4    medium    The locked cell setting admits 150,000 cells,    no change; the estimate is the requirements',      four-lane cell count 68,931 against the
                   three times the estimate made for four lanes     and the setting is twice it                        estimate in specification 7
   ====  ========  ===============================================  =================================================  ============================================

The locked bench script set LANES in a copy of the top, and that mode no
longer works now that the default comes from a define. The script is kept
as locked, and the derivative's bench runs under its own sign-off
configuration (``make bench-lanes4``).

10. Review of release 4.0
=========================

The plan of the power recovery (specification section 13) was reviewed
against the requirements and the released repository of release 3.0. The
review recounted the flip-flops and gates against the RTL, the idle split,
the goals' figures and the tree's insertion delay, and found the faults
below. Their identifiers are those of the plan's review and are unrelated
to the findings E1 to E4 of section 6.

.. table:: Findings on release 4.0

   ====  ========  ===============================================  =================================================  ============================================
   Id    Severity  Failing case                                     Fix                                                Covered by
   ====  ========  ===============================================  =================================================  ============================================
   E1    high      A gate over all of the host port's flip-flops    only the address, data and response registers      ``make host-bench``, cases a to e against
                   stops the readies, the transfer flags,           (151 in the RTL, 145 after synthesis) stand        the RTL of release 3.0 cycle by cycle
                   ``bvalid``, ``rvalid`` and ``irq``: the readies  behind the host gate, whose enable is every load   (6 of 6); ``make host-bench-selftest``; the
                   never rise after a host reset, a read is taken   term ORed with the host reset; the other 11 stay   gate check assertion in the RTL; the locked
                   in a core reset, ``irq`` never rises with the    on the ungated clock                               bench at both sizes and grades; both
                   host idle, and stale read data is returned                                                          netlists proven equal to the RTL of 1d32644
   E2    high      Gates whose enables take a port term, and        no gate was moved in this release; the trunk to    sign-off's clock and timing groups at every
                   registers on port paths, cannot move to the      the gates stays (0.58 mW at four lanes, run q4b)   grade; the memory and host gates' enable
                   clock root: the first beat would be lost and                                                        slack on the placed three-lane layout, 154
                   the port registers would need hold repair                                                           ps or more (run p4c)
   E3    medium    The drop estimate before routing was corrected   each placed grid is held to 1.8% on VSS before     specification 13.4 and ``runs/r40.rst``:
                   by the final layout's 10%, while placed          routing; the derivative's grid missed on the       2.17% and 2.20% with the rail straps, 1.84%
                   estimates read 17% to 25% low                    three-lane die, which keeps the grid of release    and 1.64% with the grid of release 2.1;
                                                                    2.1                                                sign-off's drop at both grades
   E4    medium    The memories keep the ungated clock running      each memory's clock takes a gate whose enable is   power split by tree part (``make
                   across the die, with no row for it in the        the macro's own enable ORed with the unit reset;   check-power_split``, runs ps0, p4d and q4b);
                   split                                            the split reports the memory branches as a row     the CRC loop's slack in the paths check at
                                                                                                                       both grades
   ====  ========  ===============================================  =================================================  ============================================
