.. ============================================================================
.. pd04.rst   First whole sign-off run of the routed block
.. ============================================================================

=======================================
pd04: First whole sign-off of the block
=======================================

1. Run
======

With the port buffer of run pd03 in the ``cts`` stage, ``make final
BUILD=build/bpe_pd`` reran the stages from the clock tree on (3 minutes
16 seconds), and every check of sign-off then ran on the result::

    signoff run signoff/bpe.toml -D build=build/bpe_pd --out build/signoff_pd2

The run took 22 minutes 35 seconds on the shared machine.

2. Results
==========

Sign-off passed 25 checks and failed four::

    SIGNOFF FAIL bpe (not signed off): 25 passed; failed: gatesim, structure, crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing and deck check passed. Their main figures are given
below.

================================  =====================
Figure                            Value
================================  =====================
Setup slack (``func``, SS)        +25.5 ps
Hold slack (``func``, FF)         +9.5 ps
Register skew, ``clk``            25.2 ps
Port register skew                10.6 ps
Tree offset ``clk`` - host, SS    -7.6 ps
Tree offset ``clk`` - host, FF    -4.5 ps
Clock pin slew (TT)               29.6 ps
Static drop, VDD                  1.46 % (10.2 mV)
Power, ``test=workload``          34.10 mW
Memory power                      24.84 mW
Cell area                         11,490 um2
Placed cells                      84,135
Router violations                 0
DRC violations (judged rules)     0
================================  =====================

The failing items were these::

    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tkeep[0], m_axis_tkeep[1], m_axis_tkeep[2], m_axis_tkeep[3]
    fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_arprot[0], s_axil_arprot[1], s_axil_arprot[2] and 5 more
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail unlisted/func: 213 crossings with no [[crossing]] entry: u_axil.request_address[9] (s_axil_aclk) to u_regs.op_address[9] (clk), ...
    fail final/test=rs: fails from seed1, seed2, seed3, ones: BENCH FAIL line 1791: read of 20fc returned 00d5a32c, expected 0077a32c (mask ffffffff) (16 errors)
    error run: runs/signoff.csv has no row for bpe: run once with --record, and commit it

3. Diagnosis
============

The two first structure items are facts of the interface. The low four
bytes of ``m_axis_tkeep`` are always kept, and the two low address bits and
the protection type of the host port are ignored.

On ``scan_out[0]`` the tie cell of the RTL also drives the data input of a
T1 flip-flop, so the scan stitch kept it, and its net kept the name of the
port. A netlist written from the DEF then drives the port from the tie
cell and from the chain at once.

The crossings are the ordinary synchronous paths between ``clk`` and
``s_axil_aclk``, which come from one source at a fixed phase.

The gate simulation fails the tests ``workload``, ``aes``,
``stream_ciphers`` and ``rs`` in the same way on the synthesized and on the
final netlist, which sign-off's equivalence check proves equal to the RTL,
so the layout is not its cause.

4. Fix
======

``signoff/bpe.toml`` lists the constant outputs and unread inputs under
``[[allow]]`` with their reasons and sets ``related_clocks``. The scan
stitch (``flow/scan_stitch.tcl``) now renames a tie net that it keeps, and
the stages from ``scan-stitch`` on were run again (run pd06). The gate
simulation and the sign-off record are left to the bench and to the
committed run.
