.. ============================================================================
.. sq01.rst   Sequencer and host edges of the RTL of release 4.0
.. ============================================================================

==================================================
sq01: START, HALT and DONE edges and RS run cycles
==================================================

1. Run
======

The probe ``runs/sq01/probe.sv`` was bound into the locked bench and built
with it in Verilator, with the options of ``tb/run.sh``, at three lanes and
with ``-DBPE_LANES=4`` at four, on the RTL of release 4.0 (bc350fc). The
bench ran ``test=rs`` at both sizes and ``test=host``, ``aes``,
``stream_ciphers``, ``crc``, ``random`` and ``resets`` at three lanes, with
seed 1 at 888.9 ps; every run printed BENCH PASS. The command, from the
repository's root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
      -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
      [-DBPE_LANES=4] --top-module bpe_tb -o bench --Mdir OBJ -CFLAGS -O1 \
      tb/models/*.sv RTL_FILES tb/bpe_tb.sv runs/sq01/probe.sv
    OBJ/bench +verilator+seed+1 +test=rs +period_ns=0.8889

2. Results
==========

With ``H`` the ``clk`` edge of the START write's handshake (the later of AW
and W), every run that was not reset on the way gave:

* the write's request sent to the core at ``H+2`` (the next
  ``s_axil_aclk`` edge), ``STATUS.RUNNING`` set at ``H+4`` and the first
  issue in the cycle that begins at ``H+5`` (a stream-input step may wait
  there);
* ``STATUS.RUNNING`` falling at ``L+4``, where the last issue's cycle
  begins at ``L``.

Every host halt (4 in ``host``, 8 in ``crc``, 1 in ``resets``) acted in the
cycle that begins at ``H+3`` of the HALT write. In two of them the step in
decode was waiting and was dropped, and ``STATUS.RUNNING`` fell at ``H+7``
of the HALT write, four edges after the halt's cycle began. In ``resets``
two runs ended by ``rst_n`` and are not counted above, and in ``host`` one
run took a second START write while running, which had no effect.

The RS decoder's four runs, the same for each of the five codewords and at
both sizes:

===  ======  ===================================
Run  Issues  RUNNING falls (DONE set), from H
===  ======  ===================================
1    262     270
2    270     278
3    1,326   1,334
4    129     137
===  ======  ===================================

These figures are in the specification's sections 3.7 and 3.13.
