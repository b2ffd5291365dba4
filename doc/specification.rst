.. ============================================================================
.. specification.rst   Halesia-BPE engine specification
.. ============================================================================

=================================
Halesia-BPE Bit-Processing Engine
=================================

1. Design
=========

Halesia-BPE is a programmable 128-bit bit-processing engine for a modem SoC.
One engine serves both link directions. It runs AES-128 in CTR and CBC modes,
SNOW 3G, ZUC, RS(255,239) decoding and CRCs of 8 to 32 bits from step programs
that the host writes over AXI4-Lite. Payload enters and leaves on 128-bit
AXI4-Stream ports. The engine is one flat block, `bpe`, in ASAP7. One layout
is signed off at two speed grades, the base grade of 1.125 GHz (888.9 ps)
and the 1.2 GHz grade (833.3 ps).

The datapath descends from the table-based bit processor of Huo and Liu
("High-throughput bit processor for cryptography, error correction, and error
detection", Microprocessors and Microsystems, 2018, sections 2.3 and 3.2). The
table formats and the AES, GF(2^8) and CRC mappings follow that paper. Its
per-byte memories and instruction set are not used. Here a step is one 64-bit
control word that drives every unit for one cycle, and each of three table
layers holds one 256x32 macro per lane.

The engine is built from the units below. Every module is in its own file under
``rtl/``.

.. table:: Units

   ====================  ==================================================================
   Unit                  Function
   ====================  ==================================================================
   ``bpe_axil``          AXI4-Lite slave in the ``s_axil_aclk`` domain, one request at a time
   ``bpe_regs``          control, status, layer configurations, host windows into memories
   ``bpe_seq``           step sequencer with the 128x64 program macro
   ``bpe_agu``           four payload buffer address generators
   ``bpe_rf``            register file, eight 128-bit entries, three read and two write ports
   ``bpe_pbuf``          256x128 payload buffer, stream input and output windows
   ``bpe_table_layer``   byte crossbar, ``LANES`` 256x32 macros, reduction (T1, T2, T3)
   ``bpe_logic_a``       layer LA: sixteen GF(2^8) multipliers, MixColumns, permutation
   ``bpe_logic_b``       layer LB: ZUC and SNOW 3G arithmetic, XOR, AND, 32-bit add
   ``bpe_crc_funnel``    byte funnel in front of T1
   ====================  ==================================================================

The wrappers ``bpe_sram_256x32``, ``bpe_sram_128x64``, ``bpe_sram_256x128``,
``bpe_clock_gate`` and ``bpe_reset_sync`` hold every macro, clock gate and
synchronizer. The instance names used by the floorplan are ``u_axil``,
``u_regs``, ``u_seq``, ``u_agu``, ``u_rf``, ``u_pbuf``, ``u_funnel``, ``u_t1``,
``u_la``, ``u_t2``, ``u_lb`` and ``u_t3``. Lane ``i`` of a table layer holds its
macro at ``g_lane[i].u_ram.u_macro``, the program memory is
``u_seq.u_prog.u_macro`` and the payload buffer ``u_pbuf.u_ram.u_macro``.

1.1 Sizing parameter
--------------------

``LANES`` sets the table lanes per layer, 3 or 4. It is 3 by default, the size
chosen from the first synthesis (section 7). It changes the macro count (11 or
14), the CRC rate and the number of passes an AES column takes. Every other width is fixed.

2. Data conventions
===================

A 128-bit word holds 16 bytes. Byte ``j`` is bits ``8j+7:8j``, and byte 0 is
the first byte of a stream beat (``tdata[7:0]``). Word ``w`` of a 128-bit value
is bits ``32w+31:32w``. An AES state is stored with input byte ``in[n]`` in byte
``n``, so column ``c`` is word ``c`` and row ``r`` of column ``c`` is byte
``4c+r`` (FIPS 197, section 3.4). A table word's byte ``j`` is bits ``8j+7:8j``.

3. Programming model
====================

3.1 Memories and registers seen by programs
-------------------------------------------

.. table:: Program-visible state

   ======================  =====================================================
   State                   Contents
   ======================  =====================================================
   Program memory          128 steps of 64 bits
   Payload buffer ``PB``   256 words of 128 bits, single port
   Register file ``RF``    8 words of 128 bits
   ``PBR``                 payload read register, 128 bits
   ``SIR``                 stream input register, 128 bits
   AGU 0 to 3              ``PTR``, ``START``, ``END``, ``STEP``, 8 bits each
   Table layer (each)      ``S0``, ``S1``, ``R0``, ``R1``, ``K``, ``B``, 128 bits each
   LA                      ``O``, ``K``, ``C``, ``B``, 128 bits each
   LB                      ``O``, ``K``, ``B``, LFSR cells ``s0..s15``, ``R1``,
                           ``R2``, ``R3``, ``WREG``, ``RREG`` (32 bits each)
   T1 CRC                  CRC register (32 bits), funnel
   ======================  =====================================================

Each layer exports three 128-bit values to its neighbours: ``E0``, ``E1`` and
``E2``. A table layer exports ``R0``, ``R1`` and ``B``. LA and LB export ``O``,
``K`` and ``B``. The layer order is T1, LA, T2, LB, T3. The predecessor of T1
is none (its predecessor exports read as zero), and the successor of T3 is
none (its successor exports read as zero). Every state in the table but the
program memory, the payload buffer and the register file resets to 0.

3.2 Step word
-------------

A step is one 64-bit word of the program memory. Bit 63 is the most
significant. Reserved bits must be written as zero and are ignored.

.. table:: Step word fields

   ========  =========  ======================================================
   Bits      Field      Meaning
   ========  =========  ======================================================
   63        HALT       stop after this step
   62:60     LOOP       0 none, 4 to 7 end of loop 0 to 3, 1 to 3 reserved
   59:54     REPEAT     the step issues REPEAT+1 times
   53        T1.EN      start a T1 pass
   52:50     T1.CFG     T1 configuration index
   49        LA.EN      run LA
   48:46     LA.CFG     LA configuration index
   45        T2.EN      start a T2 pass
   44:42     T2.CFG     T2 configuration index
   41:40     T2.COL     column offset for T2
   39        T2.BLK     block select for T2
   38        LB.EN      run LB
   37:35     LB.CFG     LB configuration index
   34        T3.EN      start a T3 pass
   33:31     T3.CFG     T3 configuration index
   30:29     T3.COL     column offset for T3
   28        T3.BLK     block select for T3
   27        WE0        register file write port 0 enable
   26:24     WA0        write port 0 address
   23:21     WS0        write port 0 source (table 3.4)
   20        WE1        register file write port 1 enable
   19:17     WA1        write port 1 address
   16:14     WS1        write port 1 source
   13:11     PBOP       payload buffer and stream operation (table 3.5)
   10:9      AGU        address generator for PBOP
   8:6       DS         data source for PBOP writes and outputs (table 3.4)
   5:3       RA2        register file read port 2 address
   2         LAST       ``tlast`` of a beat that this step sends
   1:0       reserved
   ========  =========  ======================================================

The word fits 64 bits with two bits to spare. Input selection and register
file read addresses of the layers are held in the layer configurations, so
the word carries only an enable and an index for each layer, plus the column
and block fields that let one configuration serve every AES column and both
interleaved blocks.

3.3 Issue and execution
-----------------------

A step is issued in the cycle in which it leaves decode and executes in the
next cycle. Every unit that the step names acts in that execute cycle and
reads its inputs as they stand at the start of it. A result becomes visible
to later steps after the latency below, counted in cycles from the issue of
the producing step to the issue of the first step that may read it.

.. table:: Result latency

   ==============================================  ========
   Result                                          Latency
   ==============================================  ========
   LA or LB ``O``, loads of ``K``, ``C``, ``B``,   1
   ``S``, ``SIR``, register file write, AGU
   pointer
   Payload buffer write (WRITE, IN_WRITE) to a     1
   later READ or OUT_READ
   LB LFSR, ``R1``, ``R2``, ``R3``, ``WREG`` and   1
   ``RREG``, written by any LB operation but the
   LFSR of ZUC_UPD
   Table pass into ``R0``/``R1``, commit into      2
   ``S0``/``S1``
   PB READ into ``PBR``                            2
   ZUC_UPD of the LFSR                             2
   ==============================================  ========

A step that reads a value before its latency has passed reads either the old
or the new value, and such a program is invalid. The reference model flags it.
A program is also invalid if one edge would write a state register both by a
load and by a commit (sload and commit on the same ``S``), or if a step
executes in the second cycle of a ZUC_UPD and writes the LFSR.

A step waits in decode, and the cycle is a bubble, when it is a stream-input
step and no beat is held, or when it sends a beat and fewer than two output
entries are free (section 3.9). Nothing executes in a bubble, but operations
already started (the second cycle of a table pass, a payload read, the second
cycle of ZUC_UPD, an output push) complete. Because every latency is a lower
bound, bubbles never change a valid program's results. An issued step never
stalls.

3.4 Source codes
----------------

Register file writes (WS0, WS1) and payload writes and outputs (DS) select
their data by the codes below. Layer inputs select by the codes of the layer
configuration (``in_sel``).

.. table:: Write and data source codes

   ====  =================  =================
   Code  WS0, WS1           DS
   ====  =================  =================
   0     T1.E0              T1.E0
   1     LA.E0              LA.E0
   2     T2.E0              T2.E0
   3     T2.E1              T2.E1
   4     LB.E0              LB.E0
   5     T3.E0              T3.E0
   6     T3.E1              T3.E1
   7     ``PBR``            register file port 2 (address RA2)
   ====  =================  =================

.. table:: Layer input codes (``in_sel``)

   ====  ==================================================
   Code  Input
   ====  ==================================================
   0     predecessor ``E0``
   1     predecessor ``E1``
   2     predecessor ``E2``
   3     register file (address ``raddr`` of the configuration)
   4     ``PBR``
   5     ``SIR``
   6     successor ``E0``
   7     own ``E0``
   ====  ==================================================

The register file has three read ports. Port 0 serves T1 and LA, port 1
serves T2 and LB, and port 2 serves T3 and the DS code 7. When both units of a
pair select the register file in one step, both read the entry named by the
table layer's configuration. Port 2 uses T3's ``raddr`` when T3 is enabled and
selects the register file, and RA2 otherwise. When both write ports name the
same entry, port 1 wins.

3.5 Payload buffer and stream operations
----------------------------------------

Each PBOP from 1 to 5 uses the AGU named by the AGU field. The access address
is that AGU's ``PTR``, and the pointer then advances as section 3.6 says, also
for OUT_DIRECT, which does not access the buffer. IN_REG and NONE leave every
AGU alone.

.. table:: PBOP codes

   ====  ===========  ==============================================================
   Code  Name         Action
   ====  ===========  ==============================================================
   0     NONE         no access, no AGU update
   1     READ         ``PBR`` <- ``PB[PTR]``
   2     WRITE        ``PB[PTR]`` <- DS value
   3     IN_WRITE     ``PB[PTR]`` <- next stream input beat (step waits for a beat)
   4     OUT_READ     ``PB[PTR]`` is sent as an output beat (step waits for space)
   5     OUT_DIRECT   the DS value is sent as an output beat (step waits for space)
   6     IN_REG       ``SIR`` <- next stream input beat, no AGU update
   7     reserved     as NONE
   ====  ===========  ==============================================================

Output beats from OUT_READ and OUT_DIRECT carry ``tkeep`` all ones and
``tlast`` equal to the step's LAST bit. The stream input's ``tkeep`` and
``tlast`` are ignored by IN_WRITE and IN_REG. Input beats reach these
operations only while ``CTRL.CRC_STREAM`` is 0. While it is 1, beats go to
the CRC funnel, and a stream-input step waits forever, so such a program is
invalid.

3.6 Address generators
----------------------

Each access advances the pointer: if ``PTR`` equals ``END`` the pointer is set
to ``START``, else it becomes ``PTR + STEP`` modulo 256. A ring of ``N`` words
at ``A`` is therefore ``START = A``, ``END = A + N - 1``, ``STEP = 1``.

3.7 Sequencer
-------------

``CTRL.START`` loads the program counter from ``START_PC``, loads every loop
counter from ``LOOP_COUNT``, and starts fetching. With the ``CTRL`` write's
handshake at ``s_axil_aclk`` edge ``H``, which is also a ``clk`` edge, and
``clk`` edges counted from it, START sets ``STATUS.RUNNING`` at edge ``H+4``
and the first step issues in the cycle that begins at ``H+5``. Each step
issues REPEAT+1 times in cycles that are not bubbles. After its last issue
the next step is chosen as follows.

* HALT set: fetching stops. The loop field is ignored.
* LOOP = 4+L: if the counter of loop L is zero, it is reloaded from
  ``LOOP_COUNT[L]`` and the next step is PC+1. Otherwise the next step is
  ``LOOP_START[L]`` and the counter is decremented, unless ``LOOP_COUNT[L]`` is
  0xFFFF, which repeats the loop until a host halt. A loop body therefore runs
  ``LOOP_COUNT+1`` times.
* Otherwise the next step is PC+1, modulo 128.

A step issues in the cycle after the one in which it is read, so a taken loop
costs no cycle.

A one-step loop is a step with LOOP = 4+L whose own address is
``LOOP_START[L]``. In release 1.1 every taken loop reads the step at
``LOOP_START[L]`` from the program memory, a one-step loop included. In the
ECO configuration (release 1.2) a taken one-step loop issues its step again
from the sequencer's hold register, and the program memory is not read. The
hold register takes every fresh word, and the REPEAT count is reloaded from
the word in decode at every advance, so each held iteration still issues
REPEAT+1 times. The program counter, the loop counters, the issue cycles and
every issued step are those of release 1.1 for every program. The held step
stays valid because the program memory and ``LOOP_START`` are written only
while the engine is halted.

A one-step loop with REPEAT ``r`` and a loop count ``n`` below 0xFFFF
therefore reads the program memory once for its ``(n+1)(r+1)`` issues, and
with a count of 0xFFFF once until the host halts it. The step after the loop
is read once as usual. Cycles in which a step repeats or waits read nothing.

``CTRL.HALT`` written while running acts in the cycle that begins at ``clk``
edge ``H+3``: the step in decode in that cycle issues once more, unless it is
waiting, in which case it is dropped. Fetching then stops.

The engine is halted when fetching has stopped and every operation started by
an issued step has completed. That is four cycles after the last issue (the
execute cycle, the table pass's reduction, the payload read and the output
push). ``STATUS.RUNNING`` is 1 from edge ``H+4`` until the engine is halted:
when the last issue's cycle begins at ``clk`` edge ``L``, ``STATUS.RUNNING``
falls and ``STATUS.DONE`` is set at edge ``L+4``. When a host halt drops a
waiting step, ``L`` is the edge at which the halt's cycle begins. The host
memory windows are served only while ``STATUS.RUNNING`` is 0; the layer
configurations and the other halted-only registers are written only while
it is 0 and read at any time. ``STATUS.DONE`` stays set until the host
clears it, also across runs, and ``STATUS.PC`` is not defined after a halt.

3.8 Table layers
----------------

Each table layer (T1, T2, T3) has ``LANES`` lanes, each a 256x32 macro. A pass
takes two cycles. In the execute cycle the crossbar forms one index byte per
lane and the macros latch it as their address. In the next cycle each lane's
word is rotated, masked and steered into a column of a reduction register.
A new pass can start in every cycle.

The 64-bit configuration holds the fields below.

.. table:: Table layer configuration

   ===============  ========  ===================================================
   Bits             Field     Meaning
   ===============  ========  ===================================================
   12i+3:12i        xsel_i    byte index for lane i (i = 0 to 3)
   12i+5:12i+4      rot_i     rotate lane i's word by this many bytes
   12i+9:12i+6      mask_i    byte mask after rotation, 0 leaves the lane idle
   12i+11:12i+10    dest_i    destination column for lane i
   48               src       0 index from ``S[BLK]``, 1 from the layer input
   49               crc       CRC mode (T1 only, 0 in T2 and T3)
   52:50            in_sel    layer input (section 3.4)
   55:53            raddr     register file address for ``in_sel`` 3
   57:56            red       column base: 0 zero, 1 ``K``, 2 ``R[BLK]``, 3 ``B``
   58               commit    copy ``R[BLK]`` into ``S[BLK]`` after column 3
   59               colmode   0 COL offsets index and column, 1 index only
   60               kload     ``K`` <- input
   61               bload     ``B`` <- input
   62               sload     ``S[BLK]`` <- input
   63               xork      XOR the index byte with the same byte of ``K``
   ===============  ========  ===================================================

For a step with the layer enabled, column offset ``c`` (COL) and block ``b``
(BLK), and for each lane ``i`` below ``LANES`` whose ``mask_i`` is not zero:

1. Index cycle. ``x = (xsel_i + 4c) mod 16``. The index is byte ``x`` of the
   source (``S[b]`` or the input), XORed with byte ``x`` of ``K`` when xork is
   set. The lane's macro is enabled and latches the index. At the end of this
   cycle ``K``, ``B`` and ``S[b]`` take the input when kload, bload and sload
   are set. The index uses the values before these loads.
2. Reduction cycle. The lane's word ``w`` is rotated so that byte ``j`` of the
   result is byte ``(j - rot_i) mod 4`` of ``w``, and bytes whose ``mask_i``
   bit is clear are zeroed. Its column is ``d = dest_i`` when colmode is 1 and
   ``(dest_i + c) mod 4`` otherwise. Every column ``d`` that one or more lanes
   name is written with the XOR of those lanes' words and the base that red
   selects (column ``d`` of ``K`` or ``B``, or of ``R[b]`` itself, read in this
   cycle). Other columns keep their value. When commit is set and ``c`` is 3,
   ``S[b]`` takes the new value of ``R[b]`` at the same edge.

Lanes whose ``mask_i`` is zero do not read. A configuration with every mask
zero reads no lane and writes no column of ``R``; its loads and its commit act
as usual. At ``LANES`` = 3, lane 3's fields are stored and read back, and have
no effect. T1 passes take COL 0 and BLK 0.

AES-128 encryption on T2 uses the T-table ``Te0`` (byte 0 = 02·S(x), bytes 1
and 2 = S(x), byte 3 = 03·S(x)) in every lane. A middle round is one
configuration with ``xsel = 0, 5, 10, 15``, ``rot_i = i``, ``mask = 0xF``,
``dest = 0`` and commit, issued for COL 0 to 3. Lane ``r`` indexes row ``r`` of
column ``c + r``, which is ShiftRows. The round key is the column base taken
from ``B`` (red = 3), loaded by bload before the round starts. ``K`` cannot
serve here, because with two blocks interleaved one block's rounds would need
two keys in ``K`` in the same cycles. The last round uses ``rot_i = (i - 1)
mod 4`` and ``mask_i = 1 << i``, which keeps S(x) alone in row ``i``. The first
AddRoundKey is an LB XOR, and its result enters ``S[BLK]`` by sload. Two
blocks are interleaved through BLK, so a round of each takes eight steps. One
block alone needs a bubble step per round, because its next round reads ``S``
two steps after the last column. The host expands the key.

AES decryption uses the equivalent inverse cipher (FIPS 197, section 5.3.5)
with ``Td0`` in T2 (bytes 0 to 3 = 0e, 09, 0d, 0b times IS(x)),
``xsel = 0, 13, 10, 7`` for InvShiftRows, and round keys 1 to 9 passed through
InvMixColumns on LA. The last round cannot come from ``Td0`` (no byte of
``Td0[x]`` equals IS(x) for 255 of the 256 entries), so it runs on T3, whose
entries hold IS(x) in byte 0, the RS inverse in byte 1, log in byte 2 and
antilog in byte 3.

At ``LANES`` = 3 a column takes two passes. The first pass covers rows 0 to
2 with red = 3 (``B``). The second covers row 3 in lane 0 with red = 2, which
accumulates into the same column.

3.9 Output beats
----------------

Output beats pass through a four-entry output queue in ``bpe_pbuf``, in the
order of the execute cycles that produced them. OUT_READ, OUT_DIRECT and CRC
results all enter the queue at the end of the cycle after their execute cycle.
When a CRC result and a step's beat enter in the same cycle, the CRC result
goes first. A step that sends a beat issues only when at least two entries are
free counting those already claimed, so that one entry is always left for a
CRC result. A CRC frame completes only when one entry is free.

3.10 CRC on T1
--------------

With ``CTRL.CRC_STREAM`` set, stream input beats enter the funnel, a queue of
two beats (32 bytes) that presents the next bytes of the current frame. A T1
pass whose configuration has crc set takes a group of ``k`` bytes, where ``k``
is the smaller of ``LANES`` and the number of bytes of the current frame that
the funnel holds, but for the one cycle named below. With no byte held, the
step does nothing in T1. A group never spans two frames. The ``tkeep`` of a
frame's last beat (``tlast``) must keep byte 0, with its ones contiguous from
bit 0. Every other beat must have ``tkeep`` all ones.

Lane ``j`` holds the slice table ``T[LANES-1-j]``, where ``T[m][x]`` is the
CRC register change caused by byte ``x`` followed by ``m`` zero bytes. For a
group of ``k`` bytes ``d[0..k-1]`` and CRC register ``c``, byte ``i`` of the
group is looked up in lane ``LANES-k+i`` at index ``d[i] ^ cb(i)``, and the new
register is the XOR of the ``k`` words and ``c`` shifted by ``8k`` bits. In the
reflected form the register is right-aligned, ``cb(i)`` is bits ``8i+7:8i``
and the shift is to the right. In the plain form the register is left-aligned
in 32 bits, ``cb(i)`` is bits ``31-8i:24-8i`` and the shift is to the left.
Lanes below ``LANES-k`` do not read. The first group of a frame uses
``CRC_INIT`` as ``c``.

The loop closes in one cycle. The words read in cycle ``n`` form the register
value, which feeds the indices of the group taken in the same cycle, so T1
takes ``LANES`` bytes every cycle while the funnel holds them, except in the
cycle after a frame's last group empties both slots, in which T1 takes no
group, and CRC-32 runs at one byte per lane per cycle.

When the last group of a frame completes, the result ``(reflected ? c : c >>
(32 - width)) ^ CRC_XOROUT``, cut to the width, is sent as an output beat with
the result in ``tdata[31:0]``, other bits zero, ``tkeep`` 0x000F and ``tlast``
1. It is also stored in ``CRC_LAST`` and counts in ``CRC_FRAMES``.
``CTRL.CRC_CLEAR`` empties the funnel and restarts the frame. It is served only
while halted. Beats accepted while ``CRC_STREAM`` is 0 stay in the stream input
skid for stream-input steps. A T1 pass in CRC mode leaves ``R``, ``S``, ``K``
and ``B`` unchanged.

3.11 Layer LA
-------------

LA computes ``O`` from its input ``in`` in the execute cycle. Multiplications
are byte-wise in GF(2^8) with the field polynomial ``0x100 | LA_POLY``, except
MixColumns and InvMixColumns, which always use 0x11B. ``bcast(v)`` repeats byte
``v`` in all 16 bytes.

.. table:: LA configuration

   ========  ========  ========================================================
   Bits      Field     Meaning
   ========  ========  ========================================================
   2:0       in_sel    input (section 3.4)
   5:3       raddr     register file address
   9:6       op        operation (table below)
   13:10     bsel      byte select
   14        kload     ``K`` <- input
   15        cload     ``C`` <- input
   16        bload     ``B`` <- input
   17        kxor      XOR the result with ``K``
   33:18     bmask     bytes of ``O`` written, bit ``j`` for byte ``j``
   63:34     reserved
   ========  ========  ========================================================

.. table:: LA operations

   ====  =======  =====================================================================
   Op    Name     Result
   ====  =======  =====================================================================
   0     PASS     ``in``
   1     XORK     ``in ^ K``
   2     MIX      MixColumns(``in``)
   3     INVMIX   InvMixColumns(``in``)
   4     MULC     ``in * C``
   5     MACC     ``O * C ^ in``
   6     MACB     ``O * C ^ bcast(B byte 0)``, and ``B`` shifts down one byte
   7     MULK     ``in * K``
   8     SCALE    ``in * bcast(K byte bsel)``
   9     DOT      ``bcast(XOR over j of in[j] * K[j])``
   10    SHR      bytes ``bsel`` to ``bsel+15`` of the 32-byte value ``{B, in}``
   11    PERM     byte ``j`` is byte ``LA_PERM[4j+3:4j]`` of ``in``
   12    XORO     ``O ^ in``
   13    SUMB     ``bcast(XOR of the bytes of in)``
   14    SELNZ    byte ``j`` is ``in[j]`` where ``K[j]`` is not zero, else ``O[j]``
   15    MULO     ``O * C``
   ====  =======  =====================================================================

``O`` takes the result, XORed with ``K`` when kxor is set, in the bytes that
bmask enables. The operation reads ``K``, ``C`` and ``B`` before any load of the
same step. In SHR, ``{B, in}`` has ``in`` as bytes 0 to 15 and ``B`` as bytes
16 to 31. In MACB, ``B`` shifts so that byte ``j`` takes byte ``j+1`` and byte
15 becomes zero, unless bload is set, which takes precedence.

A write of ``LA_POLY`` starts a unit that computes the reduction constants
``x^8`` to ``x^14`` modulo the polynomial. It takes eight cycles counting the
write's cycle, and LA must not execute in them. The core reset counts as a
write of the reset value 0, so LA must not execute in the first eight cycles
after reset either. Each product then takes one cycle.

3.12 Layer LB
-------------

LB holds the shared LFSR of 16 cells of 32 bits (ZUC uses the low 31 bits of
each), the FSM registers ``R1``, ``R2`` and ``R3``, and ``WREG`` and ``RREG``.

.. table:: LB configuration

   ========  ========  ========================================================
   Bits      Field     Meaning
   ========  ========  ========================================================
   2:0       in_sel    input (section 3.4)
   5:3       raddr     register file address
   9:6       op        operation (table below)
   11:10     quarter   LFSR quarter for LFSR_LOAD and LFSR_READ
   12        init      initialization mode for ZUC_UPD and SNOW_UPD
   13        kload     ``K`` <- input
   14        bload     ``B`` <- input
   63:15     reserved
   ========  ========  ========================================================

.. table:: LB operations

   ====  ==========  ==================================================================
   Op    Name        Action
   ====  ==========  ==================================================================
   0     PASS        ``O`` <- ``in``
   1     XOR         ``O`` <- ``in ^ K``
   2     AND         ``O`` <- ``in & K``
   3     ADD32       each word of ``O`` <- word of ``in`` + word of ``K``, modulo 2^32
   4     XORO        ``O`` <- ``O ^ in``
   5     NZMASK      byte ``j`` of ``O`` <- 0xFF if byte ``j`` of ``in`` is not zero, else 0
   6     SELK        ``O`` <- ``(in & K) | (O & ~K)``
   7     reserved    as PASS
   8     LFSR_LOAD   cells ``4q`` to ``4q+3`` <- words 0 to 3 of ``in`` (``q`` = quarter)
   9     FSM_LOAD    ``R1``, ``R2``, ``R3`` <- words 0, 1, 2 of ``in``
   10    ZUC_F       ZUC bit reorganization and F (below)
   11    ZUC_UPD     ZUC FSM and LFSR update (below)
   12    SNOW_F      SNOW 3G FSM output (below)
   13    SNOW_UPD    SNOW 3G FSM and LFSR update (below)
   14    LFSR_READ   ``O`` <- cells ``4q`` to ``4q+3``
   15    reserved    as PASS
   ====  ==========  ==================================================================

ZUC follows the ZUC specification (3GPP "Specification of the 3GPP
Confidentiality and Integrity Algorithms 128-EEA3 & 128-EIA3, Document 2: ZUC
Specification", sections 3.3 to 3.6). ZUC_F forms ``X0`` to ``X3`` from the
cells, computes ``W = (X0 ^ R1) + R2``, ``W1 = R1 + X1``, ``W2 = R2 ^ X2``,
``U = L1(W1L || W2H)`` and ``V = L2(W2L || W1H)``, and sets ``O`` to ``{W, V,
U, W ^ X3}`` (words 3 to 0) and ``WREG`` to ``W``. The S-boxes run on T3, whose
table holds S1(x), S0(x), S1(x), S0(x) in bytes 0 to 3. ZUC_UPD sets ``R1`` and
``R2`` from words 0 and 1 of ``in`` and clocks the LFSR, in initialization mode
with ``u = WREG >> 1``. The modulo 2^31-1 sum takes two cycles. ZUC reads only
bits 30 to 0 of each cell and writes the new cell with bit 31 clear. LFSR_LOAD,
LFSR_READ and SNOW 3G use all 32 bits. LFSR_LOAD, FSM_LOAD, ZUC_UPD and
SNOW_UPD leave ``O`` unchanged.

SNOW 3G follows "Specification of the 3GPP Confidentiality and Integrity
Algorithms UEA2 & UIA2, Document 2: SNOW 3G Specification" (sections 3 and
4). SNOW_F computes ``F = (s15 + R1) ^ R2`` and sets ``O`` to ``{s0[31:24],
16'b0, s11[7:0], R2, R1, F ^ s0}`` (byte 15 to byte 0), ``WREG`` to ``F`` and
``RREG`` to ``R2 + (R3 ^ s5)``. T3 then looks up S1(R1), S2(R2), MULalpha and
DIValpha. SNOW_UPD takes those as words 0 to 3 of ``in``, sets ``R3`` to word
1, ``R2`` to word 0 and ``R1`` to ``RREG``, and clocks the LFSR with ``v = (s0
<< 8) ^ word 2 ^ s2 ^ (s11 >> 8) ^ word 3``, XORed with ``WREG`` in
initialization mode.

At ``LANES`` = 3, T3 has three lanes, so SNOW 3G looks up S1 and S2 on T3 and
MULalpha and DIValpha on T2, and one clock takes eleven steps instead of
seven.

3.13 RS(255,239) decoding
-------------------------

A layer holds eight configurations and the sequencer four loops, so the
decoder runs as four programs that stay together in program memory. The host
writes each program's configurations, pointers and loop registers and starts
it, and computes nothing itself. Data passes between the runs in the payload
buffer and the register file.

.. table:: RS decoding runs

   ===  ===================================================================
   Run  Work
   ===  ===================================================================
   1    syndromes with MACB, one received byte a step
   2    Berlekamp-Massey in the branch-free form of Sarwate and Shanbhag
        ("High-speed architectures for Reed-Solomon decoders", IEEE
        Transactions on VLSI Systems, 2001), sixteen iterations
   3    Chien search and Forney, sixteen positions a word, inverses on T3
   4    codeword check, write-back of the corrected word, status word
   ===  ===================================================================

The code is that of ITU-T G.709 Annex A: the field polynomial is x^8 + x^4 +
x^3 + x^2 + 1 with alpha = 2, and the generator's roots are alpha^0 to
alpha^15. The received word is in payload words 0 to 15, with byte 255 zero,
and is corrected in place. Byte 0 of the received word is the coefficient of
x^254. The status word is payload word 63, with 1 in bits 31:0 on failure and
the number of corrected errors in bits 63:32. A word that is not a codeword
after correction is reported as a failure and written back unchanged. Every
word takes the same number of cycles whatever its error count.

The four runs cost the host the accesses below for each codeword once the
tables and steps are resident (``test=rs``, five codewords, ``LANES`` = 3).
Runs 2 to 4 each begin with the host rewriting the layer configurations that
the run before used, which is most of their writes. The first codeword also
loads 1,215 more words of payload, tables and steps.

.. table:: Host cost of one RS(255,239) codeword

   ===  =====  ======  ============  ===========  ========================================
   Run  Steps  Issues  START to      Host writes  Configurations used
                       DONE
   ===  =====  ======  ============  ===========  ========================================
   1    11     262     270           85           LA 5
   2    30     270     278           59           T1 6, LA 8, T2 7, LB 7
   3    44     1,326   1,334         44           T1 6, LA 8, T3 2
   4    24     129     137           40           T1 2, LA 3, T2 1, LB 8
   All  109    1,987   2,019         228
   ===  =====  ======  ============  ===========  ========================================

Issues are the steps that a run issues, one a cycle with no bubble. START to
DONE counts ``clk`` edges from the START write's handshake to the edge that
sets ``STATUS.DONE``, the issues and eight (section 3.7). Both are the same at
``LANES`` = 4.

A codeword then takes 228 host writes and 269 host reads (66 result reads and
203 STATUS polls), and 4,970 ``clk`` cycles from its first host access to its
last result. The bench's host makes one access at a time, ten ``clk`` cycles
each, so the cycle count is set by the host more than by the engine's 2,019.

3.14 Register file and payload buffer
-------------------------------------

Register file writes take effect at the end of the execute cycle. The payload
buffer is a single-port macro. A program makes at most one access a cycle, and
the host reaches it only while the engine is halted, so no access waits. The
full-load program makes one access in every four cycles on average (table
6.1).

4. Clocks and resets
====================

4.1 Clocks
----------

``clk`` runs the core at 888.9 ps in the base grade and at 833.3 ps in the
1.2 GHz grade. ``s_axil_aclk`` runs the host port at twice the period, 1777.8
ps or 1666.6 ps. The constraints take the grade from the core clock's period
(``CLK_PERIOD_PS``), which each sign-off configuration's modes set, and the
layout is built at the faster grade. The SoC makes both clocks from one
source, so every second rising edge of
``clk`` coincides with a rising edge of ``s_axil_aclk`` at the block's pins.
Paths between the domains are ordinary synchronous paths with one ``clk``
period for setup. The skew between the two clock pins must be at most 20 ps.
This is an integration requirement, and the constraints add it to the setup and
hold uncertainty of every path between the two clocks.

The ``s_axil_aclk`` domain holds the AXI4-Lite channel registers, the response
logic and the ``irq`` flip-flop. Every ``s_axil_*`` input is captured, and every
``s_axil_*`` output and ``irq`` is launched, by an ``s_axil_aclk`` flip-flop,
because a ``clk`` flip-flop launching on an odd edge would leave less than the
890 ps output budget. Every configuration register, memory and status bit is
in the ``clk`` domain.

4.2 Host request handshake
--------------------------

``bpe_axil`` presents a request (address, data, write flag) for exactly one
``s_axil_aclk`` cycle. ``bpe_regs`` takes it at the first ``clk`` edge after
it appears, performs it, and holds its response for two ``clk`` cycles from the
third ``clk`` edge, so that exactly one ``s_axil_aclk`` edge, two after the
request was launched, samples it. The service time is therefore fixed at two
``s_axil_aclk`` cycles for every register and memory. ``bpe_axil`` reads the
response at that edge only. If the response's valid bit is 0 there, because
``rst_n`` acted in between, the transfer is answered with SLVERR. A write
answered so has an undefined effect. ``bpe_regs`` ignores a request that was
already present when its reset ended, so a request taken before ``rst_n`` is
never performed afterwards.

4.3 Resets
----------

``rst_n`` and ``s_axil_aresetn`` are asserted asynchronously by the SoC. Each
is sampled by a two-stage synchronizer (``bpe_reset_sync``) in its own domain
and acts synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. The synchronizers and the clock-gate enable registers run on the
ungated root clock. Every clock gate's enable is ORed with its domain's
synchronized reset, so a synchronous reset reaches flip-flops behind closed
gates.

While ``rst_n`` is active (from the third ``clk`` edge after it falls until the
third after it rises):

* ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` are low.
* ``bpe_axil`` accepts no transfer (``awready``, ``wready`` and ``arready``
  low). A transfer in flight is answered with SLVERR as section 4.2 says.
* The sequencer is halted, every register of the ``clk`` domain returns to its
  reset value, the queues and the funnel are empty, and the memory contents are
  kept.

While ``s_axil_aresetn`` is active:

* ``bpe_axil`` accepts no transfer and drops the response of any transfer in
  flight. The channel outputs ``bvalid`` and ``rvalid`` are low.
* Configuration registers, memories and a running program are not affected.
* After the reset ends, the readies stay low until the core holds no request.

4.4 Minimum reset lengths
-------------------------

The minimum lengths follow from the synchronizer depth, the gate latch and the
widest handshake that each reset must clear.

.. table:: Minimum reset lengths

   ==================  ============================================  ==================
   Reset               Derivation                                    Minimum
   ==================  ============================================  ==================
   ``rst_n``           2 edges to pass the synchronizer, 1 for the   4 ``clk`` cycles
                       gate latch to open, and 1 more so that the    (3.56 ns)
                       ``s_axil_aclk`` domain samples the core
                       reset on at least one edge
   ``s_axil_aresetn``  2 edges to pass the synchronizer, 1 to clear  4 ``s_axil_aclk``
                       the channel registers, and 1 for the request  cycles (7.11 ns)
                       that the core may still hold
   ==================  ============================================  ==================

4.5 Transition limits
---------------------

The constraints limit transitions (10% to 90%) to 55 ps on clock paths at
both grades, and on data paths to 220 ps at 888.9 ps and 208 ps at 833.3 ps,
at every corner and in both modes. The limits are derived at SS from the
period of the core clock ``clk``, the duty-cycle distortion of the tree and
the spread that the uncertainty allows. The layout is built to the tighter
set, that of the 1.2 GHz grade. The figures below are read from the SS
tables of BUFx12f_ASAP7_75t_R, the tree's most common buffer, and of
SDFHx1_ASAP7_75t_R, the most common flip-flop.

The hold uncertainty of 8 ps is the clock spread between a launching and a
capturing register that the timer does not see. Its part that grows with the
clock transition ``S`` comes from the error of the extracted load of a leaf
net, taken as 10%. At a leaf buffer the rise transition grows by 1.25 ps and
the delay by 0.57 ps for each fF of load, so a 10% load error moves the
buffer's delay by 0.046 ``S`` and the transition by 0.1 ``S``. The flip-flop's
clock-to-output time grows by 0.27 ps for each ps of clock transition, which
adds 0.027 ``S``. Two registers whose errors go opposite ways then differ by
0.145 ``S``, and 0.145 ``S`` <= 8 ps gives ``S`` <= 55 ps. This bound does not
depend on the period.

The period and the duty cycle bind far less. The flip-flop's minimum pulse
width at SS equals about ``S`` above 80 ps, and it must fit in half of the
half period (444 ps at 888.9, 417 ps at 833.3), which holds up to about 190
and 180 ps. At a transition of ``S`` each buffer stage also delays the rising
edge by up to 1.3 + 0.11 (``S`` - 64) ps more than the falling one. With the
tree's eight or nine stages from the clock pin to a register, the high phase
shrinks by that much at each stage, and the pulse width then fits up to about
140 ps at either grade.

Data edges have no duty-cycle term. A data transition must fit in a quarter of
the period (222 ps at 888.9, 208 ps at 833.3), so that a register input
settles early in the cycle and the flip-flop's setup tables, characterized to
320 ps, are used well inside their range. The memories' views set 227 ps on
their pins for the same reason. A 10% load error moves a data stage's delay
by 0.046 ``S`` and the next stage's by 0.024 ``S`` (0.24 ps for each ps of
input transition). This 0.07 ``S`` acts on setup, where the 27 ps uncertainty
less the 8 ps that the clock spread takes leaves 19 ps, so it binds only
above about 270 ps.

.. table:: Transition limits at SS

   ===========  ======================  ===================  =============  ========
   Path         Period                  Duty cycle           Spread         Limit
   ===========  ======================  ===================  =============  ========
   Clock        about 190 / 180 ps      about 140 ps         55 ps          55 ps
   Data         222 / 208 ps            none                 about 270 ps   220 / 208 ps
   ===========  ======================  ===================  =============  ========

The first figure of a pair is the base grade's, the second the 1.2 GHz
grade's.

The project's clock check reads the transition at every pin of both trees
(buffers, clock gates, any other cell in the tree and the register and
memory clock pins) at SS, TT and FF in both modes, on the project's own
extraction of the routed layout, and fails on any pin over 55 ps.

The tree is built to an aim below the limit, because routing lengthens and
detours some tree nets after the tree builder has judged them on its
placement estimate. On the layout of release 2.0, the ratio of the routed
slew on the project's extraction to the tree builder's estimate, taken at
each of the 11,389 tree pins at SS, had a median of 1.03, a 99th
percentile of 1.10 and a worst value of 1.28, at the far leaf buffer of a
payload-buffer gate's trunk that runs 1.45 times its Manhattan length
through the band between the legs (``make clock-slew-ratio``, run rel20).
The aim is therefore 55 / 1.28 = 43 ps. The tree builder is still given
50 ps, at which it aims its leaves at 38.5 ps at the registers. Given
43 ps, it aimed them at 33.1 ps, the tree grew by a level and the T1 to LA
class lost about 15 ps of setup (run cl02). After the clock steps of the
post-tree hook, every clock net over 43 ps on the estimate gets a larger
driver, as far as the buffer sizes go. A net is not split there, because a
split adds a stage to one branch of the balanced tree. Because a ratio
measured on one layout need not bound the next, the routed repair then
times the trees on the same extraction as the clock check and repairs
every clock net over 52 ps, 3 ps inside the limit for the nets that the
router changes afterwards. Its driver is sized first, and the loads still
over are then split off once, to a buffer halfway between the driver and
those loads, and the net is routed again, up to three times.

5. Interfaces and registers
===========================

Ports, registers, host windows and the order of requests that meet on one
resource are specified in the interface description (Halesia-BPE interface
description, sections 1 to 5).

6. Throughput and budgets
=========================

6.1 Workloads
-------------

Three workloads are defined for throughput and power.

.. table:: Workloads

   ============  ==================================================================
   Workload      Content
   ============  ==================================================================
   Full load     CRC-32 on T1 over the input stream, AES-128 CTR on T2 with two
                 blocks interleaved and LB XOR, RS(255,239) syndromes on LA and
                 T3 inverse and log lookups, in the same steps
   CRC-only      CRC-32 on T1 over the input stream, one step in a loop
   Idle          engine halted, clocks running, no traffic
   ============  ==================================================================

The CRC throughput figure is the CRC payload bytes completed between two CRC
completions divided by ``LANES`` times the cycles between them. Its goal is at
least 0.99 on frames of 1,008 bytes with the input always valid and the output
always ready, where the RTL gives 1.0000; frames of 1,000 bytes or more give
0.9987 to 1.0000.

The full load's RS share is the syndrome step on LA and the inverse and log
lookups on T3. It is not the whole decoder, since the Chien search and Forney
run in programs of their own (section 3.13). Each workload's window runs
between marks 1 and 2 of its case, whose rising ``clk`` edges the bench prints
as ``window_from_ns`` and ``window_to_ns``. Sign-off and the project's power
check both take power over that window: 14,784 cycles at full load, 5,382 on
CRC-only and 3,000 idle.

6.2 Memory enables
------------------

A macro is enabled only in a cycle whose read is used or that writes it. Table
lanes read only in a pass's execute cycle with a non-zero mask, or in CRC mode
for the lanes that a group uses. The program memory reads only the step that
will issue next, and in the ECO configuration only a step that is not held
(section 3.7). The payload buffer reads only for READ, OUT_READ and host
reads. When idle no macro is enabled, and on CRC-only the only table macros
enabled are T1's.

In release 1.1 the one-step loop of CRC-only reads the program memory in
every cycle of the window (5,382 of 5,382 cycles in run pd16), although the
step does not change. At the assumed 2.0 mW of an enabled program memory
that is 2.0 mW of the CRC-only memory estimate of 8.34 mW. In the ECO
configuration (release 1.2) the loop issues from the hold register, and the
program memory must be enabled in none of the CRC-only window's cycles. The
project's power check applies that rule to the ECO configuration alone.

6.3 CRC loop timing
-------------------

The CRC recurrence is the tightest single-cycle loop. It runs from a T1
memory's clock through its read data, the lane XOR, the shift XOR, the data
XOR, the group steering and the frame-start select into ``crc_state`` and
``carry`` and the next address of every T1 memory. Those registers are on
T1's gated clock, and each memory is clocked through a gate of its own
(section 13.2), so the loop's budget holds the skew between T1's branch and
the memories' branches as well as the skew among the memories. The table
below gives the budget at SS for each grade.

.. table:: CRC loop budget at SS

   ================================================  =========  =========
   Segment (ps)                                      888.9      833.3
   ================================================  =========  =========
   Period less setup uncertainty                     862        806
   Macro clock to read data, 218 ps derated 10%      240        240
   Macro address setup, 50 ps derated 10%            55         55
   Skew between T1 macros, measured                  10         10
   Skew between T1's macros and its gated            4          4
   registers, measured
   Four-lane XOR, shift XOR, data XOR, group         553        497
   steering, frame-start select and wire
   ================================================  =========  =========

The tree clocks T1's memories within 10.4 ps of each other (387.7 to
398.1 ps) and their mean 4.0 ps before the mean of T1's gated registers,
without derates, at SS (project clock check, run s36f). No T1 register is
clocked early or late by the post-tree hook or the routed repair. At 833.3
ps the loop keeps +11.7 ps at SS on the project's extraction, on its worst
leg, from one T1 memory's read data to another's address (path report, run
s36f).

T1's request registers launch the register file read that LA's ``o_reg``
captures, and LA's registers launch into T1's registers and the T1 and T2
memory addresses in the next cycle. The two form a loop over two cycles,
so the skew between T1's gated branch and LA's branch only moves slack
from one cycle to the other. Delaying LA's branch by the 38 ps that a
10 ps bound on the class would need would take its paths to the memories
from +10.0 ps to about -28 ps, so the class keeps its skew, and no T1
register is advanced. Because LA's clock leads, the hold exposure is on
LA's paths into T1's registers and into the memories. The table below
gives, at 833.3 ps, the class's adverse skew (launch less capture clock
arrival, with the derates) beside the setup slack of both legs and the
hold slack of LA's paths, on the project's extraction (project clock check,
run s36f).

.. table:: T1 to LA class and LA's return paths at 833.3 ps (ps)

   ======  ============  ===============  ===============  ===============  ============  ============
   Corner  Class skew    Setup, T1 to LA  Setup, LA to T1  Setup, LA to     Hold, LA to   Hold, LA to
                                          registers        memories         T1 registers  memories
   ======  ============  ===============  ===============  ===============  ============  ============
   SS      48.4          +0.3             +187.2           +10.0            +61.3         +219.4
   TT      35.5          +209.9           +356.7           +210.0           +35.6         +135.5
   FF      27.9          +325.0           +450.6           +318.9           +18.2         +83.9
   ======  ============  ===============  ===============  ===============  ============  ============

Sign-off's own timing of the same layout gives the class +2.6 ps at SS, its
worst setup path, and its worst hold at FF, +11.6 ps, lies elsewhere (run
s36r).

7. Size and LANES
=================

The first synthesis, with the flow's scan-ready flip-flops and the RTL clock
gates, gave the counts below. ``LANES`` is set to 3, the size nearest the
planned 50,000 cells.

.. table:: Cell count at the first synthesis

   =======  ========  =========  ===================  ========
   LANES    Cells     Registers  Area incl. macros    Macros
   =======  ========  =========  ===================  ========
   4        69,473    10,873     15,325 um2           14
   3        67,439    10,726     14,020 um2           11
   =======  ========  =========  ===================  ========

The released layouts are synthesized from the frozen RTL with the settings
of section 11. The table below gives the counts of that synthesis at both
sizes, the three-lane one at the 833.3 ps grade that its layout is built at
and the four-lane derivative's at the base grade (section 12).

.. table:: Cell count of the frozen RTL at both sizes

   =======  ========  =========  ===================  ========  ==============
   LANES    Cells     Registers  Area incl. macros    Macros    Clock period
   =======  ========  =========  ===================  ========  ==============
   4        68,931    10,879     15,326.6 um2         14        888.9 ps
   3        66,905    10,732     14,038.1 um2         11        833.3 ps
   =======  ========  =========  ===================  ========  ==============

The four-lane count is 38% above the estimate of 50,000 cells, and twice
the estimate (100,000) is the sign-off setting at both sizes.

Both counts at the first synthesis lie about 35% above the plan's estimate. The plan counted about
6,000 flip-flops, but the engine holds 10,726. The five layers' eight
configurations take 2,560, the register file 1,024, the table layers' state,
reduction, key and bypass registers about 2,700, LA and LB about 1,800 and the
stream queues, payload registers and sequencer about 2,000. The combinational
share follows the flip-flops and the three crossbars, sixteen GF(2^8)
multipliers and the LB arithmetic. The design is neither padded nor cut to
meet the estimate.

8. Floorplan
============

The die is an L whose bounding box has an aspect ratio of 1.6, with the
northeast quarter notched out for the LDPC decoder. The outline follows from
48% starting utilization of the synthesized cells and macros over the
L-shaped core, with a 2.16 um margin between die and core on every edge,
notch edges included.

.. table:: Outline at LANES = 3 (from the first synthesis)

   ==========================  ================================
   Item                        Value
   ==========================  ================================
   Synthesized cells, macros   9,094 + 4,926 um2
   L-shaped core needed        29,209 um2
   Die bounding box            258.768 x 162.000 um
   Notch                       x > 129.384 um and y > 81.000 um
   ==========================  ================================

The placed cells may grow from the 48% start up to the placer's target
density of 60%, beyond which the L could not be placed at that density. The
floorplan check holds the placed design between 45% and that ceiling. Until
run pd14 its upper edge was 54%, a guard set without derivation at the first
placed run. The transition limits of section 4.5 added 317 um2 of repair in
timing-driven placement, 1.1 points, and took the placed design to 54.7%.

Synthesis and every layout step that sizes or adds cells use one barred
list, kept in the Makefile. It holds the platform's small x1p and xp cells,
which the platform bars to ease routing, DFFHQx4, which has no scan twin,
and the scan flip-flops and clock gates, which only the scan step and the
RTL's wrappers place. The project's checks fail on any other barred cell in
the final netlist. Release 1.0 held 5,722 of them, because the floorplan
step sized cells before the list was set (run ex04).

The macros are placed from the data flow as the table below gives. Macros keep
a 2 um halo, are placed on the manufacturing grid, are never rotated by 90
degrees and never touch a notch edge.

.. table:: Placement regions

   =================  ==================================================================
   Region             Contents
   =================  ==================================================================
   West edge          payload buffer at mid height, flush with the core edge, pins east
   Northwest quarter  T1 macros in a row on the north core edge, pins facing down to
                      the T1 loop logic; LA; LB
   Southwest quarter  T2 and T3 macros in one row on the south core edge as mirrored
                      pairs, pins up, under T2's and T3's crossbars and reductions
                      (x 43.4 to 108.6 um); program memory one halo east of the row
                      (x 110.6 to 127.3 um); CRC funnel and payload logic by the
                      stream pins
   Southeast quarter  register file at the inner corner, sequencer and address
                      generators, host port and registers at the east end, host pins
                      on the south edge
   =================  ==================================================================

Until release 1.2 the T2 and T3 row stood at the east end of the long leg,
60 to 125 um from its logic, which the placer kept beside LB and the register
file, and the host registers filled the space between. At the 1.2 GHz grade
that floorplan overflowed global routing by 7,023 tracks on the horizontal
layers between the legs (run g12b). The row now stands under its logic, and
the overflow fell to 584 tracks with the same settings (run gr02).

Each quarter's density was budgeted from the units' placed areas of run
g12b, repair buffers included, before the regions above were fixed, as the
table below gives. The north-west quarter's share was over the placer's 60%
target, so the budget expects part of T1 (its crossbar towards the register
file) and of LB to spill out of it. The placed densities are those of the
release layout (run rel20), counted by ``flow/quarter_density.py``.

.. table:: Density budget by quarter

   =========  ============  ==========================  ===========  ========  ========
   Quarter    Free area     Units                       Unit area    Budget    Placed
              (um2)                                     (um2)
   =========  ============  ==========================  ===========  ========  ========
   NW         7,404         T1, LA, LB                  4,916        66%       53.5%
   SW         5,454         T2, T3, CRC funnel,         3,256        60%       52.2%
                            payload logic
   SE         9,756         register file, sequencer,   3,563        37%       49.9%
                            address generators, host
   =========  ============  ==========================  ===========  ========  ========

The free area is the quarter's core less the macros and their halos. A
unit's area counts its own cells and the buffers that take the unit from
their loads.

The macros are placed in these regions. The standard cells are not held to
them, because the placer closes a unit region to every cell outside it, the
clock tree and repair buffers included, and could not place the block with
regions (run pd08). The timing-driven placer arranges the logic by its
connections to the macros, the pins and the other units. Global placement
caps the density at 45% in the band between the notch and the memory row
(x 100 to 180 um, y 44 to 78.84 um), where every wire between the two legs
passes, and at 35% in the north-west corner of the short leg (x 2.16 to 47
um, y 123 to 159.84 um), which is the farthest from the bumps (section 9).
``doc/units.png`` draws the placed cells coloured by unit, and the table
below gives where each unit's cells lie in the release layout
(``make unit-picture``). Cells counts the cells that carry the unit's
prefix. The layout tool renames much of the logic that it restructures,
and Loads counts those cells by the unit that most of the cells behind
their loads belong to.

.. table:: Placed cells by unit (run rel21)

   =========================  ======  ========  ======  ===============  ================  ===========
   Unit                       Cells   Area      Loads   Centre (um)      Most cells in     Plan region
                                      (um2)
   =========================  ======  ========  ======  ===============  ================  ===========
   T1 (``u_t1``)              4,012   678       4,477   (115.2, 83.9)    northwest, 67%    northwest
   LA (``u_la``)              4,519   673       16,964  (106.1, 119.2)   northwest, 97%    northwest
   T2 (``u_t2``)              3,993   667       3,750   (107.0, 59.0)    southwest, 54%    southwest
   LB (``u_lb``)              4,927   846       6,364   (37.4, 106.2)    northwest, 84%    northwest
   T3 (``u_t3``)              3,663   642       4,799   (111.0, 37.2)    southwest, 51%    southwest
   ``u_seq``                  541     93        427     (185.9, 11.1)    southeast, 100%   southeast
   ``u_agu``                  468     82        115     (207.9, 13.1)    southeast, 100%   southeast
   ``u_pbuf``                 4,024   742       3,510   (36.1, 36.2)     southwest, 93%    west edge
   ``u_rf``                   3,541   734       3,442   (149.0, 54.9)    southeast, 67%    southeast
   ``u_funnel``               833     164       1,180   (21.1, 27.5)     southwest, 97%    southwest
   ``u_axil``, ``u_regs``     9,352   1,820     6,196   (216.7, 37.1)    southeast, 97%    southeast
   =========================  ======  ========  ======  ===============  ================  ===========

T1's loop logic lies below its macro row, and its crossbar side reaches east
towards the register file, 30% of its cells in the long leg. LA lies east
of T1 and LB west of it, in the north-west quarter. T2's and T3's logic lies
above their memory row, split by the quarter line at x = 129.4 um. The
register file sits at the inner corner of the long leg, and the host port
and registers fill its east end with the sequencer and address generators
along the south edge.

Stream ports are on M6 along the west edge, because the payload buffer blocks
M1 to M4 there and M5 and M7 are vertical. The host port and ``irq`` are on
M5 on the south edge east of the program memory (x 129.3 um to the east
end), by the host registers. Clocks, resets and scan are on M5 on the south
edge west of the memory row (x 2.16 to 41.4 um). The notch edges carry no
pin.

8.1 The band between the legs
-----------------------------

Every wire between the short leg (T1, LA, LB, T2, T3 and the payload
buffer) and the long leg (register file, sequencer, address generators,
host port and registers) passes the band between the notch edge and the
memory row, x 80 to 180 um and y 40 to 79 um, taken from the congestion map
of release 2.0. The band held 516 of the 693 overflow tracks of that
layout's global route, all on the horizontal layers.

The table below counts, on the routed layout of release 2.0 (run rel20),
the signal nets whose wires cross each vertical cut line of the band inside
it, by the units that drive and load them (``make band-pictures``). Logic
without a unit prefix takes the unit of its loads, marked with an
asterisk, and a net with loads in several units counts once for each.

.. table:: Nets crossing the band's cut lines by unit pair (run rel20)

   ==========================  ======  =======  =========  =======  =======
   Driver to load              x = 80  x = 100  x = 129.4  x = 160  x = 180
   ==========================  ======  =======  =========  =======  =======
   register file to LA*        183     0        0          2        642
   register file to LB*        186     0        0          2        586
   register file to T3*        153     0        0          2        503
   register file to host       99      0        0          0        443
   register file to itself     201     62       86         83       614
   LA* to LA*                  0       22       134        172      3
   T2 to T2                    130     154      109        70       35
   T1 to T1                    6       27       123        141      73
   payload buffer to itself    124     82       37         27       0
   T3 to T3                    115     116      46         6        3
   host to payload buffer      80      73       63         51       48
   host to LA                  0       1        36         29       32
   all nets                    1,317   1,329    1,428      1,149    1,290
   ==========================  ======  =======  =========  =======  =======

The widest buses are the register file's own entry nets. The placer spread
its 1,024 entry flip-flops along the band, 224 of them at x 30 to 60 um and
about 800 at x 170 to 210 um, and put the read muxes of LA's, LB's and T3's
ports and the host's read select between them, so that the entry nets
cross the cut lines at both ends of the band, where the two worst overflow
columns are (x 160 to 170 um, 155 tracks, and x 80 to 100 um, 172 tracks).
Each of these buses is narrowest at its mux's output (128 bits a port).
The configuration registers, whose 1,640 wires the plan expected across the
band, sit with their selects at the east end of the long leg, and every
load of each of the 2,560 configuration nets lies east of x = 129.4 um, so
only the selected fields cross. The other crossings are the wiring inside
T1, T2, T3 and LA, which straddle the corner.

A read mux stays with its entries, so the logic to move was the whole
register file with its muxes, held together in one box during global
placement (``RF_CLUSTER_BOX``, ``flow/place_pre.tcl``). The density budget
was redone for that move from the units' placed areas of run rel20 with
the register file's cells outside the long leg moved into it. It was
written once the first run with the box (bd00) had reached global
placement, not before it, and the runs after it (bd01, bd02) followed it.
No receiving quarter goes over the placer's 60%.

.. table:: Density budget with the register file in the long leg

   =========  ============  ==============  ==============================
   Quarter    Free area     Placed, rel20   With the register file in the
              (um2)                         long leg
   =========  ============  ==============  ==============================
   NW         7,404         53.5%           53.4%
   SW         5,454         52.2%           48.0%
   SE         9,756         49.9%           52.4%
   =========  ============  ==============  ==============================

Moving all of the register file into the short leg instead would take the
north-west quarter to 64.5% or the south-west one to 67.1%, and so was not
tried. The box routed inside itself but failed the band as a whole
(``runs/bd01.rst``). At the inner corner (x 131.5 to 175 um, y 40 to 79 um)
it stood across the band's through traffic, drew T3's logic east away from
its memories, and took the overflow from 693 to 9,819 tracks (run bd01).
Along the notch edge (x 131.5 to 200 um, y 55 to 79 um) it lengthened the
register file read from T1's request registers to LA's ``o_reg``, whose
class missed by 56.1 ps in the tree's repair (run bd02). The box is
therefore not set, and the release keeps the placement of release 2.0,
with the band capped at 45% in global placement. Its global route leaves
514 tracks of overflow, 385 of them in the band (run rel21), against 693
and 516 in release 2.0, because the tree's resized drivers and the changed
repair moved cells and wires, not the floorplan. The overflow stays open.
``doc/congestion_band_rel20.png`` and ``doc/congestion_band_rel21.png`` draw
the band's overflow before and after, and ``doc/congestion_band_bd01.png``
that of the box at the inner corner, each drawn by
``flow/congestion_picture.py`` from the run's congestion report (``make
band-pictures`` for the release layout).

9. Power grid
=============

M1 and M2 carry the cell rails. M5 and M6 carry straps at a 5.4 um pitch, M7 a
0.544 um strap every 10.8 um, and M8 and M9 a dense mesh of 1.5 um straps at
a 5 um pitch. Each macro has its own grid from its M4 pins to M5. No strap
crosses the notch. Signals use M1 to M7 only.

Power enters from bumps on a 50 um grid with VDD and VSS alternating, so each
rail's nearest bumps are 70.7 um apart. The grid is offset so that the long
leg holds two rows, 10 um and 60 um above the south edge, and a column lies
10 um from the east edge. A bump whose 16 um pad would reach over the notch is
left out, which leaves twelve bumps. The bump map is generated from the
floorplan database by the flow, and its feed points on M9 are sign-off's power
sources. Static drop must stay within 2.4% of the supply at full-load power,
which is 3% at 1.25 times that power. It is measured by sign-off's analysis
of the routed grid, fed at the bumps' points on M9 and loaded with the power
of the full-load window. The flow's own analysis, which has no bumps and
takes default activity, is turned off. Before routing, ``make
check-ir_estimate`` solves the same grid on a saved stage with the
workload's activity (run gr04). The worst drop of the release layout at the
1.2 GHz grade is 2.13% on VSS at its full load, in the north-west quarter of
the short leg at (53.8, 139.0) um, and 2.66% at 1.25 times (run rel20, an
estimate on the memories' assumed power). The estimate before routing read
1.76% there (run gr04).

10. Sign-off
============

The block is signed off as one flat level by the installed sign-off command,
once for each grade from the same layout: ``signoff/bpe.toml`` on the locked
limits of the base grade and ``signoff/bpe_g12.toml`` on those of the 1.2 GHz
grade. The grade's configuration reads ``design_g12.json``, which differs
from ``design.json`` only in the clock periods, so that its bench runs at
833.3 ps. The four-lane derivative has its own layout and is signed off at
the base grade alone by ``signoff/bpe_l4.toml`` on its locked limits, which
reads ``design_l4.json`` (section 12). Because the
block has no hardened partition, the flat timing across a hierarchy that a
hierarchical design needs does not apply. The project's own scripts
(``checks/``) cover what the command does not measure: a scan shift through
every chain, a four-state reset simulation with the simulator, the SLVT share,
the share of flip-flops behind clock gates, the clock trees' insertion delay,
skew and offset, the transition at every pin of the trees, utilization over
the L, the three workload power figures with each run's own activity, the
memory enable counts, the IR map and the worst paths of each mode and
interface. The checks run at each grade with that grade's period, activity
and limits. Sign-off's power and drop and the project's power check are
taken over the same full-load window (section 6.1), and ``make signoff``
ends with the hand-off views and their read-back.

11. RTL freeze
==============

The RTL is frozen at the commit that adds this section. Coverage of the ten
testbench runs was then 99.8% of lines and 99.6% of branches. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

The frozen outline is that of 48% starting utilization of the synthesized
netlist and macros over the L-shaped core, as the table below gives. The
flow holds it fixed (``DIE_WIDTH_UM`` and ``DIE_HEIGHT_UM``), and sign-off
holds the layout to it as goals.

.. table:: Frozen outline

   ======================  ===================================
   Item                    Value
   ======================  ===================================
   Die bounding box        258.768 x 162.000 um (ratio 1.597)
   Die area of the L       31,440 um2
   Core area of the L      29,641 um2
   Notch (die)             x > 129.384 um, y > 81.000 um
   Core margin             2.16 um on every edge
   ======================  ===================================

The bumps are placed as the table below gives (centres in die coordinates,
16 um pads on a 50 um grid).

.. table:: Bump map

   ====  ========  =========  ====  ========  =========
   Net   x (um)    y (um)     Net   x (um)    y (um)   
   ====  ========  =========  ====  ========  =========
   VDD    248.768     10.000  VSS    248.768     60.000
   VSS    198.768     10.000  VDD    198.768     60.000
   VDD    148.768     10.000  VSS    148.768     60.000
   VSS     98.768     10.000  VDD     98.768     60.000
   VDD     48.768     10.000  VSS     48.768     60.000
   VSS     98.768    110.000  VDD     48.768    110.000
   ====  ========  =========  ====  ========  =========

One RTL change has been made after the freeze, the held step of a one-step
loop in release 1.2 (section 3.7). Its reason is the project's power check
of run pd15. The one-step loop of the CRC-only workload read the program
memory in 5,382 of the window's 5,382 cycles, which at the assumed macro
power is 2.0 mW of the 8.34 mW memory estimate and 14% of the CRC-only
total of 14.38 mW. Every port output and every register that the host can
read stays as in release 1.1 for every program. Only the program memory's
enable changes.

In release 1.2 the frozen RTL and its scripts were kept as they were, so
that the release 1.1 database could still be rebuilt from them, and the
change was applied as a placement-preserving ECO on the routed release 1.1
database. Release 1.2 is rebuilt from its own commit ("Release 1.2"), which
holds that ECO's patch, scripts and configuration. From release 2.0 the
change is part of ``rtl/bpe_seq.sv`` and is synthesized and placed with the
rest of the block.

The sequencer compares each loop's ``LOOP_START`` with the program counter,
both registers. The macro's read data then only selects one of the four
results on its way to the macro's enable, as it already selects the loop's
start address on its way to the macro's address. The hold register takes
every fresh word, and ``repeat_left`` takes the REPEAT field at every
advance, rather than only when the loop holds the step. With the narrower
load conditions of the first plan, the loop flag reached the load enables of
both through the read data, and the first ECO layout missed setup there by
165.7 ps at SS (run eco1). A load that the next step does not use is never
read, so the ports and the host's registers are the same.

The table below gives the CRC-only figures of both releases over the
window's 5,382 cycles, from the project's power check on the routed layouts
of runs pd16 and eco1 at TT. The memory figures rest on the assumed macro
power and are estimates.

.. table:: CRC-only figures before and after the ECO

   ===========================================  ==================  ==============
   Figure                                       Release 1.1         Release 1.2
   ===========================================  ==================  ==============
   Program memory enabled                       5,382 cycles        0 cycles
   Memory estimate                              8.34 mW             6.39 mW
   Standard cells                               5.64 mW             5.65 mW
   Total estimate                               14.38 mW            12.44 mW
   ===========================================  ==================  ==============

At full load the program memory is enabled in 14,769 of 14,784 cycles in
both releases, and the standard cells take 17.92 mW against 17.86 mW, the
hold register now taking every fresh word.

11.1 Release 2.0
----------------

The RTL of release 2.0 is frozen at the commit that adds this section, ahead
of the closure runs of the 1.2 GHz grade. It differs from the release 1.1
freeze in two changes, each with its reason:

.. table:: RTL changes of release 2.0

   ==========================  ===============================================  ==========================
   File                        Change                                           Reason
   ==========================  ===============================================  ==========================
   ``rtl/bpe_seq.sv``          the held program word of release 1.2             specification 3.7, run
                                                                                pd15's power check
   ``rtl/bpe_pbuf.sv``         the payload buffer's clock gate split into one   path report of the grade
                               gate for each 32-bit slice of the skid, program  on release 1.2 (run
                               and output registers (32 gates), with the port   gr00): ``m_axis_tready``
                               terms kept in the enables                        to the gate, -26.3 ps
   ==========================  ===============================================  ==========================

Every port and every register that the host can read is cycle-exact with
release 1.2, and the locked testbench passes unchanged. At this commit the
first synthesis gave 66,905 cells with 10,732 registers, and sign-off's
function groups on ``signoff/bpe_g12.toml`` (bench at 833.3 ps) gave 100.0%
of lines and 99.8% of branches. The benches caught 30 of 30 mutants over all
modules, after sign-off set two aside by its rule and drew them again, and 20
of 20 in control logic.

11.2 Release 2.1
----------------

Release 2.1 changes no RTL. The RTL stays frozen at the commit of section
11.1, so its coverage and mutant figures stand, and the locked testbench
runs unchanged. The release changes the layout's clock steps, the routed
repair, the GDS writing and the project's checks:

.. table:: Layout changes of release 2.1

   ============================================  ==================================================
   Change                                        Reason
   ============================================  ==================================================
   tree nets sized to 43 ps on the estimate       clock slew of 65.2 ps at SS in release 2.0
   after the post-tree steps; routed repair of    (section 4.5, ``runs/cl01.rst``)
   every clock net over 52 ps
   early clocks join a net beside their           the net above a leaf buffer can span the die
   register or drive it from a buffer of its
   own
   routed repair with the flow's 10 ps setup      the routing stage's settings hold none, so the
   margin, and one more delay step for late       routed repair stopped at the first positive
   captures below it                              slack (run cl04)
   GDS written without time stamps                two builds of one layout differed in the bytes
                                                  of the GDS alone
   register file box in global placement, a       the band's overflow (section 8.1); not set,
   setting left empty                             since both boxes tried failed (run bd01)
   ============================================  ==================================================

12. Four-lane derivative
========================

The derivative is the same RTL at ``LANES`` = 4, selected by the define
``BPE_LANES`` of its own design description (``design_l4.json``), which the
benches and synthesis read. It has 14 macros and its own outline, floorplan
and layout, and is signed off at the base grade (clk 888.9 ps) under its own
configuration. CRC-32 runs at four bytes a cycle.

The define is the only change to the RTL frozen in section 11. Without it
the top's default stays 3, and the three-lane netlist synthesized from the
changed RTL was proven equal to the RTL of the freeze and is byte-identical
to that of release 2.1. The derivative's design description
(``design_l4.json``) must equal the base one but for the define, which
``make design-grade-check`` checks. Every bench run of the derivative
prints ``NOTE LANES 4``, the lane count read from the ID register.

12.1 Outline
------------

The outline follows from 48% starting utilization of the first four-lane
synthesis over the L-shaped core, by the rule of section 8.

.. table:: Outline at LANES = 4 (from the first four-lane synthesis)

   ==========================  ================================
   Item                        Value
   ==========================  ================================
   Synthesized cells, macros   9,479 + 5,979 um2 (LEF sizes)
   L-shaped core needed        32,204 um2
   L-shaped core               32,189 um2 (48.0%)
   Die bounding box            269.568 x 168.480 um
   Die area                    45,416.8 um2 (goal at most 45,417)
   Notch                       x > 134.784 um and y > 84.240 um
   ==========================  ================================

12.2 Density budget
-------------------

The density budget of the derivative was taken before its first placement
from the placed unit areas of release 2.1 (run rel21), each scaled by its
unit's growth in synthesized area from three to four lanes
(``flow/quarter_budget.py``, output in ``runs/l4_budget.txt``), as the table
below gives. The free area is counted as in section 8.

.. table:: Density budget by quarter at LANES = 4

   =========  ==========  ==========================  ==========  ==========  ========  ==========  ========
   Quarter    Free area   Units                       Unit area   Unit area   Budget    Budget,     Expected
              (um2)                                   3 lanes     4 lanes               memory      density
                                                      (um2)       (um2)                 straddling
   =========  ==========  ==========================  ==========  ==========  ========  ==========  ========
   NW         7,708       T1, LA, LB                  4,842       4,932       64%       64%         52.4%
   SW         5,711       T2, T3, CRC funnel,         3,282       3,474       61%       65%         51.9%
                          payload logic
   SE         10,110      register file, sequencer,   3,539       3,547       35%       34%         49.2%
                          address generators, host
   =========  ==========  ==========================  ==========  ==========  ========  ==========  ========

T2, T3 and the CRC funnel grow by 8 to 9% and T1 by 6%, and the three added
table macros take 1,053 um2. With the program memory one halo east of the
memory row (x 121.44 to 138.16 um), as at three lanes, it would take 362 um2
from the south-west quarter, whose budget would rise to 65%. The program
memory is therefore placed wholly east of the quarter line (x 136.784 um),
which relieves the south-west quarter into the south-east one. The expected
density keeps each unit's quarter shares of release 2.1 and counts every
cell whose centre lies in the quarter. The north-west budget stays over the
placer's 60% target, as at three lanes (65%), so part of T1 and LB is again
expected to spill out of that quarter. The budget does not model the band's
density cap, and extra repair buffering is not predicted by the scaling.

12.3 Floorplan
--------------

The derivative keeps the floorplan rules of section 8 with the regions
below. Its program memory stands wholly east of the quarter line, and T3's
memory row stands in the long leg beside the register file, which relieves
the south-west quarter into the south-east one (section 12.4). Pins keep
their edges and layers, and no pin lies on a notch edge.

.. table:: Placement regions at LANES = 4

   =================  ==================================================================
   Region             Contents
   =================  ==================================================================
   West edge          payload buffer at mid height, flush with the core edge, pins east
   Northwest quarter  T1's four macros as two mirrored pairs on the north core edge
                      (x 45.7 to 89.1 um), pins down to the T1 loop logic; LA; LB
   Southwest quarter  T2's four macros as two mirrored pairs on the south core edge
                      (x 54.3 to 97.6 um), pins up; T2's logic, CRC funnel and
                      payload logic
   Southeast quarter  T3's four macros as two mirrored pairs on the south core edge
                      one halo east of the quarter line (x 136.8 to 180.2 um); the
                      program memory one halo east of them (x 182.2 to 198.9 um);
                      register file at the inner corner, sequencer and address
                      generators, host port and registers at the east end, host pins on
                      the south edge east of the program memory
   =================  ==================================================================

The floorplan scripts take every coordinate from the outline and the notch
corner. The band's density cap of 45% spans x 105.4 to 185.4 um and y 47.24
to 82.08 um, whose top edge is the notch's core edge. The north-west corner
cap of section 8 is set only where the top bump row lies more than 25 um
below the core's north edge, so the derivative, whose fourth bump row lies
6.32 um below it, has none. The quarter split of the density count is the
notch corner, and the band's cut lines are x 85.4, 105.4, 125.4, 134.784,
145.4, 165.4 and 185.4 um, the three-lane offsets from the corner.

12.4 Global route
-----------------

The nets that cross the band were counted by unit pair on the first global
route (run l4a, ``flow/band_crossings.py``, by pins). The widest buses at
the band's west end were T2's, T3's and the payload buffer's own nets (324,
263 and 220 nets at x = 85.4 or 105.4 um), and at its east end the register
file's entry nets towards its read ports (884 at x = 185.4 um). That route
overflowed by 1,331 tracks, and 1,040 of its 1,311 horizontal tracks lay in
the gcells under the M5 strap pairs, whose via stacks down to the rails cut
the M3 and M4 tracks along every strap column. Three attempts followed, each
from the cause that the run before it showed (``runs/l4a.rst``).

.. table:: Global route overflow of the derivative

   ======  ====================================================  ==========
   Run     Change                                                Overflow
                                                                 (tracks)
   ======  ====================================================  ==========
   l4a     first layout                                          1,331
   l4b     M5 straps at 10.8 um                                  910
   l4c     rails fed through M3 and M4 straps (section 12.5)     494
   l4d     T3's row and logic in the long leg                    123
   ======  ====================================================  ==========

The 123 tracks of run l4d lie in one column at x 186 to 188 um, y 55 to 84
um, just east of the band's density cap, where the register file meets the
host registers. The overflow stays open with that figure, since the three
attempts are used. Detailed routing ends with no violation.

12.5 Power grid and bumps
-------------------------

The derivative's rails reach M5 through M3 straps (0.09 um wide at a 5.4 um
pitch) and M4 straps (0.12 um at 10.8 um), and its M5 straps stand at 10.8
um. No via stack from the rails then crosses M4. M6 to M9 are as in section
9. The bump grid of section 9 on the taller die holds a fourth row at y =
160 um, which gives the eighteen bumps below.

.. table:: Bumps at LANES = 4 (16 um pads, centres in um)

   ====  ==========================================================
   Row   Bumps (net at x)
   ====  ==========================================================
   10    VDD 259.568, VSS 209.568, VDD 159.568, VSS 109.568,
         VDD 59.568, VSS 9.568
   60    VSS 259.568, VDD 209.568, VSS 159.568, VDD 109.568,
         VSS 59.568, VDD 9.568
   110   VSS 109.568, VDD 59.568, VSS 9.568
   160   VDD 109.568, VSS 59.568, VDD 9.568
   ====  ==========================================================

The drop estimate on the placed floorplan (``make check-ir_estimate
IR_STAGE=place``, run l4d) read 1.51% on VDD and 1.52% on VSS at full load.
Taking the estimate's known 10% low reading on VSS, that is about 1.67%,
under the 2.4% limit.

12.6 Placed timing and power
----------------------------

On the placed floorplan of run l4d, before the clock tree, with the scan
flip-flops, clock gates, derates and uncertainty in and ideal clocks, the
worst setup slack at SS was -11.4 ps (``u_t1.rf_want`` to LA's ``o_reg``),
within the 44 ps allowed at that stage. The project's power check on the
placed netlist, with each workload's activity at 888.9 ps, gave a CRC-only
share of 31.7% of the full-load cell power and an idle share of 5.0%, with
the memory enables of section 6.2 (only T1's four table memories on
CRC-only, none when idle). These cell figures hold the untreed clock nets at
their placed length, so they stand above those of the routed layout.

12.7 Clock trees
----------------

The trees are built as at three lanes (section 4.5). The worst ratio of
routed to estimated slew at a tree pin of the derivative is 1.112 at SS
(``make clock-slew-ratio``, run l4d), which gives an aim of 55 / 1.112 =
49.5 ps. The flow's aim of 43 ps, derived at three lanes, is tighter and is
kept for both sizes.

12.8 Power and drop
-------------------

The table below gives the power of the three workloads of section 6.1 on
the derivative's routed netlist at TT and 888.9 ps, from the project's power
check (run l4s). The memory figures use each macro's enable count at the
assumed active power and are estimates. The idle share is 8.5% and the
CRC-only share 32.1% of the full-load cell power, against 15% and 40%.

.. table:: Workload power at LANES = 4 (mW unless stated, run l4s)

   =======================================  ==========  ==========  ==========
   Figure                                   Full load   CRC-only    Idle
   =======================================  ==========  ==========  ==========
   Clock network                            4.41        2.19        1.05
   Sequential                               6.57        2.41        0.22
   Combinational                            7.88        1.21        0.00
   Leakage                                  0.32        0.36        0.37
   Standard cells                           19.18       6.16        1.64
   Share of full-load standard cells        100%        32.1%       8.5%
   Memories (estimate)                      25.36       8.49        0.70
   Total (estimate, with memory outputs)    45.32       14.96       2.34
   Flip-flops behind clock gates            97.8%       97.8%       97.8%
   Gated flip-flop cycles, gate closed      60.2%       85.8%       100.0%
   =======================================  ==========  ==========  ==========

On CRC-only only T1's four table memories are enabled (4,032 of the
window's 4,038 cycles each), and the program memory in none. When idle no
memory is enabled. Sign-off charges every memory as active in every cycle
and gives 50.61 mW over the full-load window, 31.62 mW of it memories.

Sign-off's static drop at full load is 2.04% on VSS and 1.64% on VDD, at
(54.8, 110.2) um in the north-west quarter, and 2.55% and 2.05% at 1.25
times that load (run l4s). ``doc/ir_map_l4.png`` draws both rails at 1.25
times full load with the bumps.

.. image:: ir_map_l4.png
   :width: 480

13. Power recovery
==================

Release 4.0 lowers the standard-cell power of the idle and CRC-only
workloads at both sizes, with every port and host-visible register
cycle-exact. Its goals are measured by the project's power check on the
routed netlists at TT with the workloads of section 6.1.

.. table:: Power goals of release 4.0

   ==============================  ===================  ===================  ===================  ======================
   Figure                          Three lanes, 833.3   Three lanes, 888.9   Four lanes, 888.9    Goal
   ==============================  ===================  ===================  ===================  ======================
   Idle standard cells             1.758 mW (rel21)     1.680 mW (rel21)     1.637 mW (l4s)       at least 25% lower
   CRC-only standard cells         7.135 mW (rel21)     6.718 mW (rel21)     6.162 mW (l4s)       at least 10% lower
   Full-load standard cells        20.768 mW (rel21)    19.489 mW (rel21)    19.181 mW (l4s)      not higher
   ==============================  ===================  ===================  ===================  ======================

13.1 Where the power goes
-------------------------

The power split (``make check-power_split``, run ps0) walks both clock trees
from their ports and charges every cell to a part of the tree or to a unit.
A gate that is closed for a whole window leaves its subtree still, so the
power check's activity is right below the gates. The table below gives the
parts of the three-lane layout of release 2.1 at 833.3 ps in idle.

.. table:: Idle power of release 2.1 at 833.3 ps by part (run ps0)

   ==============================================  ==========
   Part                                            mW
   ==============================================  ==========
   Core trunk to the 42 gates and 81 flip-flops    0.316
   Core trunk shared with memory branches          0.200
   Memory branches (11 macros on the root clock)   0.326
   Clock gate cells                                0.017
   Host clock tree (158 flip-flops)                0.148
   Host port flip-flops                            0.115
   Other sequential                                0.121
   Leakage, SLVT (30,962 cells)                    0.487
   Leakage, LVT and RVT                            0.027
   Standard cells                                  1.758
   ==============================================  ==========

13.2 Fixes
----------

The fixes below follow from the split. Each saving is expected in idle at
833.3 ps on the three-lane layout.

.. table:: Fixes of release 4.0 and their expected savings

   ====  ============================================================  ==============  ================
   Fix   Change                                                        Idle, mW        CRC-only, mW
   ====  ============================================================  ==============  ================
   P1    Each memory wrapper gates its macro's clock with the macro's  0.25 to 0.45    0.15 to 0.25
         enable ORed with the unit reset (test enable ``scan_en``)
   P2    The host port's address, data and response registers stand    0.20            0.20
         behind one gate of ``s_axil_aclk``
   P3    SLVT cells become LVT, then LVT cells RVT, after the routed    0.30            0.30
         repair wherever setup at SS keeps the flow's 10 ps margin at
         the build period
   ====  ============================================================  ==============  ================

P1 keeps each macro cycle-exact, because a macro takes no action on an edge
with ``ce_in`` low. Only the model's read data changes, which is held
instead of unknown after a disabled cycle, and the wrappers' checks keep
every use of read data to the cycle after an enabled read. T1's four
memories are enabled in nearly every CRC-only cycle, so on CRC-only P1
saves only the branches of the other memories. A gate per memory rather
than the unit's own gate was chosen because its enable is exactly the
macro's, with no new term in any unit gate.

P2 leaves the readies, the transfer flags, ``bvalid``, ``rvalid`` and
``irq`` on the ungated host clock, because they must change with no
transfer in progress. The gate's enable is every load term of the gated
registers ORed with the host reset, and an assertion on the ungated clock
fails if a gated register would change in a cycle with the gate closed.

P3 needs no new placement or wires, because the kit's threshold classes
share their outlines and pins. In rel21 an SLVT cell leaked about 15.7 nW,
an LVT cell 1.4 nW and an RVT cell 0.16 nW at TT. A trial on the routed
layout of rel21 turned 21,901 SLVT cells into LVT at 10.0 ps of setup
slack (run ps0).

Moving the gates whose enables come from registers towards the clock's
entry point could save part of the 0.316 mW of the trunk. It is not part of
this release, because 33 of the 42 gates take a port term and stay beside
their flip-flops, so the trunk would still cross the die to them and to
the 81 ungated flip-flops.

13.3 RTL freeze of release 4.0
------------------------------

The RTL is frozen again at the commit that adds this subsection (1d32644,
"Freeze the RTL of release 4.0"), to which both netlists were proven equal
(``tools/logs/equiv_1d32644.txt``). Since the
freeze of section 11 it has changed only by the lane define of section 12
and by fixes P1 and P2, each with the split's figures as its reason in its
commit. Every port and host-visible register keeps its cycle timing: the
locked testbench passes unchanged at both sizes and both grades, and the
host port bench (``make host-bench``) finds every host and stream output
equal, cycle by cycle, to those of the RTL of release 3.0 in the cases
below.

.. table:: Host port bench cases

   ====  ================================================================
   Case  Stimulus
   ====  ================================================================
   a     A read and a write presented in the first cycle after
         ``s_axil_aresetn`` ends, and again one cycle later
   b     ``rst_n`` alone asserted with the host idle, then a read
   c     A program ending with ``irq`` while no transfer is in flight
   d     Back-to-back reads of different registers
   e     Writes with their address and data beats in different cycles
   ====  ================================================================

The design now has 54 clock gates at three lanes (42 unit gates, 11 memory
gates and the host port's) and 57 at four.

13.4 Power grid and drop
------------------------

The three-lane die has 12 bumps against the derivative's 18, so its grid
was judged by the drop estimate of the placed floorplan at 833.3 ps before
routing (``make check-ir_estimate IR_STAGE=place GRADE=g12``). Placed
estimates have read 17% to 25% below sign-off, so an estimate above 1.8%
on VSS counts as a miss of the 2.4% limit. The table below gives the three
grids that were placed.

.. table:: Placed drop estimates of the three-lane grids at 833.3 ps

   ====  ==========================================================  ==========  ==========  ======================
   Run   Grid                                                        VSS         VDD         Worst VSS point (um)
   ====  ==========================================================  ==========  ==========  ======================
   p4a   derivative's grid: M5 straps at 10.8 um, rails through M3   2.17%       2.54%       (83.1, 143.1)
         and M4 straps
   p4b   M5 straps at 5.4 um, rails through M3 and M4 straps         2.20%       2.26%       (47.6, 141.5)
   p4c   release 2.1 grid: M5 straps at 5.4 um with via stacks from  1.84%       1.69%       (53.8, 139.0)
         the rails
   ====  ==========================================================  ==========  ==========  ======================

The worst points lie in the north-west corner above the top bump row,
which is fed sideways. Feeding the rails through the thin M3 and M4 straps
raised the drop there by about 0.35 points, whatever the M5 pitch, so the
derivative's grid does not suit the three-lane die. The three-lane layout
keeps the grid of release 2.1, whose placed estimate of 1.84% was 0.04
points over the threshold, since the same grid gave 2.13% at sign-off in
release 2.1. Its final layout (run p4k, on the placement of p4c, and run
s36f after it) gave 2.28% on VSS at sign-off at 833.3 ps and 2.14% at 888.9 ps, so the placed
estimate read 19% low. The derivative keeps its own grid (1.97% at
sign-off, run q4d).

13.5 Layouts and results
------------------------

The three-lane layout of release 4.0 is run p4k, on the grid of release
2.1 at 833.3 ps, and the derivative's is run q4d at 888.9 ps
(``runs/r40.rst``). Run p4k is run p4g's routed database through the
routed repair's last version, which measures the offset between the
``clk`` and ``s_axil_aclk`` trees again on the routed extraction and
delays the host tree's root by one more buffer: the offset in the
project's clock check fell from 30.3 ps at SS in p4g to 1.4 ps (2.0 ps at
TT, 4.4 ps at FF), against 30 ps. The threshold recovery turned 21,645
SLVT cells into LVT and 15,634 LVT cells into RVT at three lanes, and
19,522 and 15,300 at four, and SLVT cells are 11.4% of the three-lane
cells (33.6% in release 3.0). After the release, the routed repair gives
the two root nets of payload buffer gates that run about 89 um along the
south edge twice the spacing and routes them again (run s36f,
``runs/s36.rst``): their far loads, which read 63.3 ps at SS on sign-off's
parasitics in p4k, read 47.5 and 49.2 ps, and the threshold recovery then
turned 21,620 SLVT cells into LVT and 15,680 LVT cells into RVT, with the
same SLVT share. In s36f the offset is 1.2 ps at SS, 2.1 ps at TT and
4.5 ps at FF. The table below gives the power goals as the project's power
check measured them (run s36f at both grades, q4d).

.. table:: Standard-cell power of release 4.0 against its goals (mW)

   ==============================  ==========  ==========  ==========  ==============
   Figure                          Measured    Release     Change      Goal, at most
                                               3.0
   ==============================  ==========  ==========  ==========  ==============
   Idle, three lanes, 833.3 ps     1.030       1.758       -41.4%      1.319
   Idle, three lanes, 888.9 ps     0.979       1.680       -41.7%      1.260
   Idle, four lanes, 888.9 ps      0.944       1.637       -42.3%      1.227
   CRC-only, three lanes, 833.3    6.071       7.135       -14.9%      6.421
   CRC-only, three lanes, 888.9    5.703       6.718       -15.1%      6.046
   CRC-only, four lanes, 888.9     5.541       6.162       -10.1%      5.546
   Full load, three lanes, 833.3   19.928      20.768      -4.0%       20.768
   Full load, three lanes, 888.9   18.685      19.489      -4.1%       19.489
   Full load, four lanes, 888.9    19.034      19.181      -0.8%       19.181
   ==============================  ==========  ==========  ==========  ==============

Against the expected savings of section 13.2, the memory gates removed the
memory branches but lengthened the trunk, which now reaches the gates
beside the macros: at three lanes and 833.3 ps the trunk, its part shared
with the memories and the memory branches drew 0.842 mW in every workload
in release 3.0 and the trunk alone 0.613 mW now, a saving of 0.23 mW
against the 0.25 to 0.45 mW expected. The host gate took the host tree and
flip-flops from 0.263 to 0.047 mW, and idle leakage fell from 0.514 to
0.227 mW. The split of each layout is in the power check's
folder of each grade (``make check-power_split``).
