.. ============================================================================
.. interface.rst   Halesia-BPE ports, registers and host windows
.. ============================================================================

=================================
Halesia-BPE Interface Description
=================================

1. Ports
========

The block has the ports below. Streams are on the west edge. The host port
and ``irq`` are on the south edge east of the program memory, and the
clocks, resets and scan at the west end of the south edge.

.. table:: Ports

   ====================  ===  =====  =============  ==========================================
   Port                  Dir  Width  Clock          Function
   ====================  ===  =====  =============  ==========================================
   ``clk``               in   1                     core clock, 888.9 or 833.3 ps
   ``rst_n``             in   1                     core reset, active low
   ``s_axil_aclk``       in   1                     host clock, twice ``clk``, 2:1
   ``s_axil_aresetn``    in   1                     host port reset, active low
   ``s_axis_tdata``      in   128    ``clk``        stream input data, byte 0 first
   ``s_axis_tkeep``      in   16     ``clk``        byte enables, used by the CRC funnel only
   ``s_axis_tlast``      in   1      ``clk``        last beat of a frame
   ``s_axis_tvalid``     in   1      ``clk``        beat valid
   ``s_axis_tready``     out  1      ``clk``        beat accepted when high with ``tvalid``
   ``m_axis_tdata``      out  128    ``clk``        stream output data
   ``m_axis_tkeep``      out  16     ``clk``        all ones, or 0x000F on a CRC result
   ``m_axis_tlast``      out  1      ``clk``        step's LAST bit, or 1 on a CRC result
   ``m_axis_tvalid``     out  1      ``clk``        beat valid
   ``m_axis_tready``     in   1      ``clk``        sink ready
   ``s_axil_awaddr``     in   16     host           write byte address
   ``s_axil_awprot``     in   3      host           accepted and ignored
   ``s_axil_awvalid``    in   1      host
   ``s_axil_awready``    out  1      host
   ``s_axil_wdata``      in   32     host
   ``s_axil_wstrb``      in   4      host           must be 0xF
   ``s_axil_wvalid``     in   1      host
   ``s_axil_wready``     out  1      host
   ``s_axil_bresp``      out  2      host           OKAY (0) or SLVERR (2)
   ``s_axil_bvalid``     out  1      host
   ``s_axil_bready``     in   1      host
   ``s_axil_araddr``     in   16     host           read byte address
   ``s_axil_arprot``     in   3      host           accepted and ignored
   ``s_axil_arvalid``    in   1      host
   ``s_axil_arready``    out  1      host
   ``s_axil_rdata``      out  32     host
   ``s_axil_rresp``      out  2      host           OKAY (0) or SLVERR (2)
   ``s_axil_rvalid``     out  1      host
   ``s_axil_rready``     in   1      host
   ``irq``               out  1      host           ``STATUS.DONE`` and ``CTRL.IRQ_EN``
   ``scan_en``           in   1                     scan shift enable, 0 in function
   ``scan_in``           in   8                     scan chain inputs
   ``scan_out``          out  8                     scan chain outputs
   ====================  ===  =====  =============  ==========================================

"host" is ``s_axil_aclk``. Every host output and ``irq`` comes straight from
an ``s_axil_aclk`` flip-flop, and every stream output from a ``clk``
flip-flop but ``s_axis_tready``, which ``CTRL.CRC_STREAM`` selects between the
CRC funnel's and the stream input skid's ready flip-flops. It changes only at
``clk`` edges and is timed against the 400 ps output budget of the stream
ports.

2. Host port
============

2.1 Transfers
-------------

The slave handles one read and one write at most, and performs one at a
time. Its readies are registered.

* When no transfer is accepted or in flight and neither reset is active, and
  the core holds no request, ``awready``, ``wready`` and ``arready`` are high.
* A handshake on a channel lowers that channel's ready at the next edge. A read
  handshake also lowers ``awready`` and ``wready`` unless the same edge or an
  earlier one took an address or data beat of a write. A write address or data
  handshake also lowers ``arready`` unless the same edge took a read.
* A write is performed once both its address and its data are taken. When a
  read and a write are both taken, the read is performed first.
* A transfer's request is sent to the core at the first ``s_axil_aclk`` edge
  after the handshake that completes it (the later of AW and W for a write),
  and no earlier than the edge after the previous request's response is
  presented. ``bpe_regs`` takes it at the next ``clk`` edge and performs it in
  the ``clk`` cycle after that, so a lone write takes effect at the fourth
  ``clk`` edge after its handshake. ``bvalid`` or ``rvalid`` rises at the
  second ``s_axil_aclk`` edge after the request is sent and is held until
  taken. AR, AW and W taken together at edge ``e`` give the read's request at
  ``e+1`` and ``rvalid`` from ``e+3``, then the write's request at ``e+4`` and
  ``bvalid`` from ``e+6`` (specification, section 4.2).
* The readies rise again in the cycle after the last response is taken.

``awprot`` and ``arprot`` are ignored. A write whose ``wstrb`` is not 0xF is
answered with SLVERR and has no effect.

2.2 Errors
----------

A transfer is answered with SLVERR, and has no effect, in these cases:

* the address is not mapped, or a table window names a lane that does not exist
  at this ``LANES``
* a write to a read-only register
* a write whose ``wstrb`` is not 0xF
* an access to a memory window, or a write to a register marked "halted only",
  while ``STATUS.RUNNING`` is 1
* ``rst_n`` acted while the transfer was in flight (a write may then have taken
  effect)

Reads of write-only bits return 0.

3. Address map
==============

The 16-bit byte address space is mapped as follows. Every access is 32 bits
and aligned to 4 bytes; the two low address bits are ignored.

.. table:: Address map

   ===============  ==================  ===============================================
   Range            Window              Layout
   ===============  ==================  ===============================================
   0x0000-0x0FFF    registers           section 4
   0x1000-0x13FF    program memory      step ``n`` at 0x1000 + 8n, low word first
   0x2000-0x2FFF    payload buffer      word ``n`` at 0x2000 + 16n, word 0 first
   0x3000-0x307F    register file       entry ``n`` at 0x3000 + 16n, word 0 first
   0x4000-0x6FFF    table macros        layer ``t``, lane ``i`` at 0x4000 + 0x400(4t + i)
   ===============  ==================  ===============================================

Table layer ``t`` is 0 for T1, 1 for T2 and 2 for T3. Entry ``e`` of a table
macro is at offset ``4e``.

Program, payload and register file entries are wider than 32 bits. A write to
any 32-bit part but the last goes to the same bits of one 128-bit staging
register, which the program, payload and register file windows share. A write
to the last part (offset 4 of a step, offset 0xC of a payload or register file
word) writes the whole entry from the staging register and the last part.
Parts written to the staging register for one entry and then committed to
another are not detected. A read returns the addressed part of the entry as it
stands in the memory.

4. Registers
============

Registers are 32 bits. Unused bits read as 0 and must be written as 0. Every
register but ``ID`` resets to 0. The
access column uses RW (read and write), RO (read only), W1S (write 1 to act,
reads 0) and W1C (write 1 to clear). "Halted only" writes are served only while
``STATUS.RUNNING`` is 0.

.. table:: Registers

   ===============  ==============  ======  ====  ======================================================
   Address          Name            Access  Halt  Fields
   ===============  ==============  ======  ====  ======================================================
   0x0000           ``ID``          RO            31:16 0x4250, 15:8 0x01, 7:0 ``LANES``
   0x0004           ``CTRL``        mixed         0 START (W1S), 1 HALT (W1S), 2 CRC_STREAM (RW),
                                                  3 IRQ_EN (RW), 4 CRC_CLEAR (W1S, halted only)
   0x0008           ``STATUS``      mixed         0 RUNNING (RO), 1 DONE (W1C), 14:8 PC (RO), the
                                                  address of the step in decode while RUNNING is 1
   0x000C           ``START_PC``    RW      yes   6:0
   0x0010           ``LA_POLY``     RW      yes   7:0, field polynomial without ``x^8``
   0x0014           ``LA_PERM_LO``  RW      yes   permutation nibbles 0 to 7
   0x0018           ``LA_PERM_HI``  RW      yes   permutation nibbles 8 to 15
   0x0020           ``CRC_CTRL``    RW      yes   0 REFLECTED, 2:1 WIDTH (0: 8, 1: 16, 2: 24, 3: 32)
   0x0024           ``CRC_INIT``    RW      yes   starting register value, as aligned in the engine
   0x0028           ``CRC_XOROUT``  RW      yes   value XORed into each result
   0x002C           ``CRC_FRAMES``  RO            CRC results produced, modulo 2^32
   0x0030           ``CRC_LAST``    RO            last CRC result
   0x0040 + 8L      ``LOOP_START``  RW      yes   6:0, first step of loop L (L = 0 to 3)
   0x0044 + 8L      ``LOOP_COUNT``  RW      yes   15:0, body runs count+1 times, 0xFFFF forever
   0x0060 + 16A     ``AGU_PTR``     RW      yes   7:0, pointer of AGU A (A = 0 to 3)
   0x0064 + 16A     ``AGU_START``   RW      yes   7:0
   0x0068 + 16A     ``AGU_END``     RW      yes   7:0
   0x006C + 16A     ``AGU_STEP``    RW      yes   7:0
   0x0100 + 0x40l   ``CFG``         RW      yes   configuration ``c`` of layer ``l`` at + 8c,
                                                  bits 31:0 at + 0 and 63:32 at + 4
   ===============  ==============  ======  ====  ======================================================

Layer ``l`` is 0 for T1, 1 for LA, 2 for T2, 3 for LB and 4 for T3. ``CTRL``
and ``STATUS`` may be written at any time, except that a ``CTRL`` write with
CRC_CLEAR set while RUNNING is 1 is answered with SLVERR and has no effect.
START acts only while halted, and HALT only while running. ``CRC_INIT`` is the
register value as the engine holds it, right-aligned in the reflected form and
left-aligned in 32 bits in the plain form. ``irq`` is high while
``STATUS.DONE`` and ``CTRL.IRQ_EN`` are both 1. It follows a change of either
at the first ``s_axil_aclk`` edge at least two ``clk`` edges later (two or
three ``clk`` cycles).

5. Requests that meet
=====================

The outcome is fixed wherever two requests can meet on one address or
resource, as the table below gives.

.. table:: Requests that meet

   ==============================================  ==============================================
   Case                                            Outcome
   ==============================================  ==============================================
   AR, AW and W valid in the same cycle             all three taken, the read performed first
   AW taken, W later                               write performed when W is taken, no read taken
                                                   in between
   Host and sequencer on a memory                  cannot meet: host memory access while running
                                                   is refused with SLVERR
   Host write of a halted-only register while      refused with SLVERR, no effect
   running
   Host write of ``CTRL.HALT`` while a step waits  the waiting step is dropped, the engine halts
   for a stream beat
   Host write of ``CTRL.START`` while running      no effect, OKAY
   Both register file write ports on one entry     port 1 wins
   T1 and LA (or T2 and LB) both read the          both read the entry named by the table
   register file                                   layer's configuration
   CRC result and a step's beat enter the output   CRC result first
   queue in one cycle
   Output backpressure (``m_axis_tready`` low)     steps that send a beat wait in decode; CRC
                                                   frames wait in T1; no beat is lost
   Stream input with no beat                       stream-input steps wait in decode; CRC steps
                                                   take no group
   ``rst_n`` alone in mid-traffic                  core returns to reset values, memories kept,
                                                   transfer in flight answered with SLVERR
   ``s_axil_aresetn`` alone in mid-traffic         response in flight dropped, core unaffected
   Both resets together                            both of the above
   ==============================================  ==============================================
