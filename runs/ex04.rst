.. ============================================================================
.. ex04.rst   Barred cells held out of every sizing step
.. ============================================================================

================================================
ex04: Barred cells held out of every sizing step
================================================

1. Run
======

The floorplan step sizes cells on the synthesized netlist before the flow
scripts set the barred list, and the ECO round on the routed database never
set it. Release 1.0 (run pd15) therefore held 5,722 barred cells (5,090
``INVxp33``, 439 ``NOR2xp67``, 73 ``INVxp67``, 50 ``HB1xp67`` and others).
The barred list is now set in ``flow/outline.tcl``, the hook ahead of the
floorplan step, and in ``flow/eco.tcl``, and synthesis takes the same list
from the Makefile. The flow ran from synthesis in ``build/bpe_x1`` with
eight threads.

2. Results
==========

The final netlist held no barred cell (``checks/barred_cells.py``: 0 of
89,037 instances, against 5,722 of 87,000 on the netlist of run pd15).
Timing, from the flow's final report, is given in the table below.

================================  ==============  ==============
Figure                            pd15            ex04
================================  ==============  ==============
Barred cells in the netlist       5,722           0
Setup slack, SS (flow)            +39.4 ps        -30.9 ps
Hold slack, FF (flow)             +9.3 ps         +8.0 ps
Global route overflow             108 tracks      323 tracks
================================  ==============  ==============

The worst path ran from ``u_t1.rf_want`` through the register file's read
select and LA's logic to ``u_la.o_reg[63]``. Its launch clock arrived at
366.7 ps and its capture clock at 310.1 ps, 56.6 ps earlier, because the
gated branch of ``u_t1`` is one buffer level deeper than that of ``u_la``.
The data path took 826 ps, of which 116 ps spread the select to the 128
multiplexers. The register's own input kept about 95 ps of setup slack.

3. Decision
===========

Kept. The lost setup is taken back at its cause in runs ex07 to ex09.
