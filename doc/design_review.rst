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
