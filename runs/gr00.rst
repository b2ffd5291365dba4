.. ============================================================================
.. gr00.rst   Release 1.2 layout timed at the 1.2 GHz grade
.. ============================================================================

=============================================
gr00: Release 1.2 timed at the 1.2 GHz grade
=============================================

1. Run
======

The routed layout of release 1.2 (run eco1) was timed by sign-off's timing
group with the configuration of the grade, ``signoff/bpe_g12.toml`` (clk
833.3 ps, s_axil_aclk 1666.6 ps), from the release's build folder:

.. code-block:: text

   signoff run signoff/bpe_g12.toml -D build=build/bpe_eco1 --only timing

Nothing was rebuilt. The endpoints within 20 ps of failing were then grouped
by the unit registers at their two ends, on sign-off's SS parasitics, to
give the classes below.

2. Results
==========

Setup at SS misses by 42.6 ps on 440 endpoints (7.16 ns in all). Hold and
every other corner pass: setup +110.3 ps at TT and +174.5 ps at FF, hold
+8.5 ps at FF. The worst path is the register file read of the table layers
that release 1.1 already had as its worst class.

.. code-block:: text

   FAIL  slack  35 of 36 items passed
         fail setup/func/SS: -0.042629 ns (at least 0),
         u_t1.rf_address[2]$_SDFFE_PP0P_/QN to u_la.o_reg[64]$_SDFFE_PP0P_/D;
         440 of 22062 endpoints miss, by 7.161 ns in all

The failing classes at SS are given in the table below (worst slack of the
class, endpoint count).

=====================================================  ===========  =========
Class (launch to capture)                              Worst (ps)   Endpoints
=====================================================  ===========  =========
``u_t1.rf_address`` to ``u_la.o_reg``                  -42.6        128
``u_lb.zuc_carry`` to ``u_lb.cells``                   -36.9        16
program memory read to ``u_seq.repeat_left``           -35.4        2
``u_lb.cells``, ``r1``, ``r3``, ``zuc_sum`` in LB      -27.7        14
``m_axis_tready`` to ``u_pbuf.u_gate.u_icg`` enable    -26.3        1
``m_axis_tready`` to ``u_pbuf.out_data``               -22.6        348
T1 memory read to ``u_pbuf.out_data``                  -21.1        25
``u_t2.rf_want`` to ``u_lb.o_reg``                     -20.2        87
program memory read to ``u_t2.byte_select``            -17.8        38
``u_rf.read2_address`` to T3 memory address            -15.3        18
``s_axis_tvalid`` to ``u_pbuf.skid_data``              -6.7         16
=====================================================  ===========  =========

The payload buffer's single gate drove about 1,160 flip-flops, so its clock
pin arrived at 166.7 ps against 342 ps at its flip-flops, and its enable,
which holds ``m_axis_tready`` through ``out_pop``, missed the gate's setup.
This report is the reason for the split of that gate (commit "Split the
payload buffer's clock gate into gates of 32 flip-flops").

3. Not checked
==============

Only the timing group ran. The classes were read on the SS corner of the
func mode only.
