#!/usr/bin/env python3
# =============================================================================
# gen_cases.py   testbench command files from the cycle model
# =============================================================================
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from bpe_model import crc, engine, isa, rs  # noqa: E402
from bpe_model.programs import aes as aes_program  # noqa: E402
from bpe_model.programs import crc as crc_program  # noqa: E402
from bpe_model.programs import workload as workload_program  # noqa: E402
from bpe_model.programs import random as random_program  # noqa: E402
from bpe_model.programs import rs as rs_program  # noqa: E402
from bpe_model.programs import stream as stream_program  # noqa: E402

OP_WRITE = 0x01
OP_READ = 0x02
OP_STREAM_IN = 0x03
OP_EXPECT_OUT = 0x04
OP_WAIT_DONE = 0x05
OP_WAIT_OUT = 0x06
OP_WAIT_CYCLES = 0x07
OP_MARK = 0x08
OP_CRC_FIGURE = 0x09
OP_WAIT_IN = 0x0A
OP_END = 0xFF

AXI_CYCLES = 8
MAX_LINES = 65536

# Catalogue CRCs beyond those of the algorithm package
CRC32_BZIP2 = crc.Params(32, 0x04C11DB7, 0xFFFFFFFF, False, 0xFFFFFFFF)
CRC24_BLE = crc.Params(24, 0x00065B, 0x555555, True, 0x000000)
CRC8_MAXIM = crc.Params(8, 0x31, 0x00, True, 0x00)


class CaseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Command file builder
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, lanes, description):
        self.name = name
        self.lanes = lanes
        self.description = [description]
        self.engine = engine.Engine(lanes)
        self.commands = []
        self.stream_flagged = False
        self.expect_flagged = False
        self.expect_at = None
        self.random_stream = False
        self.random_ready = False
        # Memories and the register file are not reset, so an entry counts as
        # known only once this case has written it from the host.
        self.known_payload = set()
        self.known_rf = set()
        self.known_program = set()

    # raw commands
    def command(self, opcode, flags=0, address=0, count=0, mask=0, last=0, keep=0, data=0):
        word = ((opcode << 248) | (flags << 240) | ((address & 0xFFFF) << 224)
                | ((count & 0xFFFFFFFF) << 192) | ((mask & 0xFFFFFFFF) << 160)
                | (last << 144) | ((keep & 0xFFFF) << 128) | (data & engine.M128))
        self.commands.append(word)

    def note(self, text):
        self.description.append(text)

    # host port
    def write(self, address, value, expect=engine.OKAY):
        response = self.engine.host_write(address, value)
        if response != expect:
            raise CaseError("%s: write %04x = %08x answered %d" % (self.name, address, value, response))
        self.command(OP_WRITE, flags=response, address=address, data=value)
        self.engine.run(AXI_CYCLES)

    def read(self, address, mask=0xFFFFFFFF):
        response, value = self.engine.host_read(address)
        self.command(OP_READ, flags=response, address=address, mask=mask, data=value)
        self.engine.run(AXI_CYCLES)
        return value

    def writes(self, pairs):
        for address, value in pairs:
            self.write(address, value)

    # memories, skipping entries that already hold the value
    def load_table(self, table, lane, words, entries=None):
        memory = self.engine.tables[table].memory[lane]
        for e in range(256) if entries is None else sorted(entries):
            if memory[e] != words[e]:
                self.write(isa.table_address(table, lane, e), words[e])

    def load_program(self, program, entries=None):
        for (table, lane), words in sorted(program.tables.items()):
            if lane < self.lanes:
                used = None if entries is None else {e for t, l, e in entries if (t, l) == (table, lane)}
                self.load_table(table, lane, words, used)
        for address, value in program.registers:
            self.write(address, value)
        for (layer, index), config in sorted(program.configs.items()):
            if self.engine.configs[layer][index] != int(config):
                self.writes(isa.config_writes(layer, index, config))
        for index, value in sorted(program.payload.items()):
            if index not in self.known_payload or self.engine.payload[index] != value:
                self.writes(isa.payload_writes(index, value))
                self.known_payload.add(index)
        for index, value in sorted(program.rf.items()):
            if index not in self.known_rf or self.engine.rf[index] != value:
                self.writes(isa.rf_writes(index, value))
                self.known_rf.add(index)
        for n, step in enumerate(program.steps):
            address = program.base + n
            if address not in self.known_program or self.engine.program[address] != int(step):
                self.writes(isa.program_writes([step], address))
                self.known_program.add(address)
        self.write(isa.REG_START_PC, program.start_pc + program.base)

    # streams
    def stream_in(self, data, keep=0xFFFF, last=0, random_gaps=False):
        flags = 0
        if not self.stream_flagged:
            self.stream_flagged = True
            self.random_stream = random_gaps
            flags = 1 if random_gaps else 0
            if random_gaps:
                rnd = random.Random("%s %d input" % (self.name, self.lanes))
                self.engine.input_valid = lambda t: rnd.random() < 0.6
        self.engine.send(data, keep, last)
        self.command(OP_STREAM_IN, flags=flags, last=last, keep=keep, data=data)

    def expect_outputs(self, random_ready=False):
        """Place the expected beats of the coming run here."""
        if self.expect_at is not None:
            raise CaseError("expectations already open")
        if random_ready and not self.expect_flagged:
            self.random_ready = True
            rnd = random.Random("%s %d output" % (self.name, self.lanes))
            self.engine.output_ready = lambda t: rnd.random() < 0.5
        self.expect_at = (len(self.commands), len(self.engine.outputs))

    def close_outputs(self):
        if self.expect_at is None:
            return []
        position, first = self.expect_at
        self.expect_at = None
        beats = self.engine.outputs[first:]
        words = []
        saved = self.commands
        self.commands = words
        for beat in beats:
            flags = 0
            if not self.expect_flagged:
                self.expect_flagged = True
                flags = 1 if self.random_ready else 0
            self.command(OP_EXPECT_OUT, flags=flags, last=beat.last, keep=beat.keep, data=beat.data)
        self.commands = saved[:position] + words + saved[position:]
        return beats

    # waits
    def wait_done(self, poll=True):
        cycles = self.engine.run_until_halted(2000000)
        self.command(OP_WAIT_DONE, flags=1 if poll else 0, count=2 * cycles + 4000)
        self.engine.run(AXI_CYCLES)
        return cycles

    def wait_out(self):
        cycles = self.engine.run_until(lambda: self.engine.idle_output() and not self.engine.input_beats
                                       and not self.engine.funnel, 2000000)
        self.command(OP_WAIT_OUT, count=2 * cycles + 4000)
        return cycles

    def wait_in(self):
        cycles = self.engine.run_until(lambda: not self.engine.input_beats, 2000000)
        self.command(OP_WAIT_IN, count=2 * cycles + 4000)
        return cycles

    def wait_cycles(self, count):
        self.engine.run(count)
        self.command(OP_WAIT_CYCLES, count=count)

    def mark(self, ident):
        self.command(OP_MARK, count=ident)

    def crc_figure(self):
        self.command(OP_CRC_FIGURE)

    # control
    def start(self, crc_stream=False, irq=False):
        if self.engine.done:
            self.write(isa.REG_STATUS, isa.STATUS_DONE)
        value = isa.CTRL_START | (isa.CTRL_CRC_STREAM if crc_stream else 0) | (isa.CTRL_IRQ_EN if irq else 0)
        self.write(isa.REG_CTRL, value)

    def finish(self, directory):
        if self.expect_at is not None:
            raise CaseError("%s: expected beats left open" % self.name)
        self.command(OP_END)
        if len(self.commands) > MAX_LINES:
            raise CaseError("%s: %d commands" % (self.name, len(self.commands)))
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, self.name + ".hex"), "w") as handle:
            for word in self.commands:
                handle.write("%064x\n" % word)
        with open(os.path.join(directory, self.name + ".txt"), "w") as handle:
            handle.write("Generated by tests/gen_cases.py from the cycle model in model/bpe_model.\n")
            handle.write("Do not edit; run python3 tests/gen_cases.py to rebuild.\n\n")
            handle.write("Case %s at LANES %d: %d commands, %d model cycles.\n\n"
                         % (self.name, self.lanes, len(self.commands), self.engine.cycle))
            for line in self.description:
                handle.write(line + "\n")


def check(condition, message):
    if not condition:
        raise CaseError(message)


def stream_frames(case, frames, random_gaps=False):
    for frame in frames:
        for data, keep, last in crc_program.frame_beats(frame):
            case.stream_in(data, keep, last, random_gaps)


def halt_and_wait(case):
    case.write(isa.REG_CTRL, isa.CTRL_HALT | isa.CTRL_CRC_STREAM)
    case.wait_done()


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_idle(lanes):
    case = Case("idle", lanes, "Engine halted with clocks running and no traffic.")
    case.read(isa.REG_ID)
    case.read(isa.REG_STATUS, mask=0x3)
    case.mark(1)
    case.wait_cycles(3000)
    case.mark(2)
    case.read(isa.REG_STATUS, mask=0x3)
    case.read(isa.REG_CRC_FRAMES)
    return case


def case_crc_only(lanes):
    case = Case("crc_only", lanes, "CRC-32 on T1 alone: one step looping until a host halt.")
    program = crc_program.build(lanes, crc.CRC32)
    case.load_program(program)
    rnd = random.Random(11)
    frames = [bytes(rnd.randrange(256) for _ in range(workload_program.FRAME_BYTES)) for _ in range(16)]
    case.expect_outputs()
    case.start(crc_stream=True)
    case.mark(1)
    stream_frames(case, frames)
    case.wait_out()
    case.crc_figure()
    case.mark(2)
    beats = case.close_outputs()
    check([b.data for b in beats] == [crc.crc(crc.CRC32, f) for f in frames], "crc_only results")
    halt_and_wait(case)
    case.read(isa.REG_CRC_FRAMES)
    case.read(isa.REG_CRC_LAST)
    case.note("%d frames of %d bytes, input always valid, m_axis_tready always 1."
              % (len(frames), workload_program.FRAME_BYTES))
    return case


CRC_SECTIONS = (
    ("CRC-32 reflected", crc.CRC32),
    ("CRC-32/BZIP2 plain", CRC32_BZIP2),
    ("CRC-24/OPENPGP plain", crc.CRC24_OPENPGP),
    ("CRC-24/BLE reflected", CRC24_BLE),
    ("CRC-16/CCITT-FALSE plain", crc.CRC16_CCITT_FALSE),
    ("CRC-16/ARC reflected", crc.CRC16_ARC),
    ("CRC-8 plain", crc.CRC8),
    ("CRC-8/MAXIM reflected", CRC8_MAXIM),
)


def case_crc(lanes):
    case = Case("crc", lanes, "CRC widths 8 to 32, reflected and plain, frames of 1 to 40 bytes.")
    rnd = random.Random(20 + lanes)
    for index, (title, params) in enumerate(CRC_SECTIONS):
        program = crc_program.build(lanes, params)
        case.load_program(program)
        lengths = [1, 16, 17, 40] if index == 0 else [rnd.randint(1, 40) for _ in range(4)]
        frames = [bytes(rnd.randrange(256) for _ in range(n)) for n in lengths]
        if index == 0:
            frames[0] = b"1"
            frames.append(b"123456789")
        case.expect_outputs(random_ready=True)
        case.start(crc_stream=True)
        stream_frames(case, frames, random_gaps=True)
        case.wait_out()
        beats = case.close_outputs()
        expected = [crc.crc(params, f) for f in frames]
        check([b.data for b in beats] == expected, "crc %s" % title)
        halt_and_wait(case)
        case.read(isa.REG_CRC_LAST)
        case.note("%s: frame lengths %s." % (title, ", ".join(str(len(f)) for f in frames)))
    case.read(isa.REG_CRC_FRAMES)
    return case


def run_aes(case, program, random_ready=True):
    case.load_program(program)
    case.expect_outputs(random_ready=random_ready)
    case.start()
    case.wait_done()
    case.wait_out()
    beats = case.close_outputs()
    got = [b.data.to_bytes(16, "little") for b in beats]
    check(got == program.expected, "%s: engine output differs from the AES package" % program.name)
    return got


def case_aes(lanes):
    case = Case("aes", lanes, "AES-128 on T2, LB and T3 against FIPS 197 and SP 800-38A.")
    fips_key = bytes(range(16))
    fips_plain = bytes.fromhex("00112233445566778899aabbccddeeff")
    fips_cipher = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")
    sp_key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
    sp_plain = [bytes.fromhex(x) for x in (
        "6bc1bee22e409f96e93d7e117393172a", "ae2d8a571e03ac9c9eb76fac45af8e51",
        "30c81c46a35ce411e5fbc1191a0a52ef", "f69f2445df4f9b17ad2b417be66c3710")]
    sp_ctr = [bytes.fromhex(x) for x in (
        "f0f1f2f3f4f5f6f7f8f9fafbfcfdfeff", "f0f1f2f3f4f5f6f7f8f9fafbfcfdff00",
        "f0f1f2f3f4f5f6f7f8f9fafbfcfdff01", "f0f1f2f3f4f5f6f7f8f9fafbfcfdff02")]
    sp_ctr_cipher = [bytes.fromhex(x) for x in (
        "874d6191b620e3261bef6864990db6ce", "9806f66b7970fdff8617187bb9fffdff",
        "5ae4df3edbd5d35e5b4f09020db03eab", "1e031dda2fbe03d1792170a0f3009cee")]
    sp_iv = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    sp_cbc_cipher = [bytes.fromhex(x) for x in (
        "7649abac8119b246cee98e9b12e9197d", "5086cb9b507219ee95db113a917678b2",
        "73bed6b8e3c1743b7116e69e22229516", "3ff1caa1681fac09120eca307586e1a7")]

    # encryption with Te0 in T2
    got = run_aes(case, aes_program.cbc_encrypt(lanes, fips_key, bytes(16), [fips_plain]))
    check(got == [fips_cipher], "FIPS 197 C.1 encryption")
    case.note("FIPS 197 C.1 block encrypted (CBC with a zero IV).")
    got = run_aes(case, aes_program.ctr(lanes, sp_key, sp_ctr, sp_plain))
    check(got == sp_ctr_cipher, "SP 800-38A F.5.1")
    case.note("SP 800-38A F.5.1 CTR-AES128.Encrypt, two blocks interleaved.")
    got = run_aes(case, aes_program.ctr(lanes, sp_key, sp_ctr, sp_ctr_cipher))
    check(got == sp_plain, "SP 800-38A F.5.2")
    case.note("SP 800-38A F.5.2 CTR-AES128.Decrypt.")
    got = run_aes(case, aes_program.cbc_encrypt(lanes, sp_key, sp_iv, sp_plain))
    check(got == sp_cbc_cipher, "SP 800-38A F.2.1")
    case.note("SP 800-38A F.2.1 CBC-AES128.Encrypt, one stream.")
    rnd = random.Random(30 + lanes)
    key = bytes(rnd.randrange(256) for _ in range(16))
    blocks = [bytes(rnd.randrange(256) for _ in range(16)) for _ in range(4)]
    counters = [bytes(rnd.randrange(256) for _ in range(16)) for _ in range(4)]
    run_aes(case, aes_program.ctr(lanes, key, counters, blocks))
    case.note("Random key, counters and plaintext, CTR, four blocks.")

    # decryption with Td0 in T2 and the inverse S-box in T3
    got = run_aes(case, aes_program.cbc_decrypt(lanes, sp_key, sp_iv, sp_cbc_cipher))
    check(got == sp_plain, "SP 800-38A F.2.2")
    case.note("SP 800-38A F.2.2 CBC-AES128.Decrypt, equivalent inverse cipher, round keys"
              " through InvMixColumns on LA.")
    got = run_aes(case, aes_program.cbc_decrypt(lanes, fips_key, bytes(16), [fips_cipher, fips_plain]))
    check(got[0] == fips_plain, "FIPS 197 C.1 decryption")
    case.note("FIPS 197 C.1 block decrypted (CBC with a zero IV, paired with one more block).")
    cipher = [bytes(rnd.randrange(256) for _ in range(16)) for _ in range(2)]
    iv = bytes(rnd.randrange(256) for _ in range(16))
    run_aes(case, aes_program.cbc_decrypt(lanes, key, iv, cipher))
    case.note("Random key, IV and ciphertext, CBC decryption, two blocks.")
    case.read(isa.REG_STATUS, mask=0x3)
    return case


def case_workload(lanes):
    """Sized so that the CRC stream ends before the program halts."""
    pairs = {4: 160, 3: 90}[lanes]
    program = workload_program.build(lanes, pairs)
    probe = engine.Engine(lanes)
    for address, value in program.table_writes() + program.writes():
        probe.host_write(address, value)
    probe.host_write(isa.REG_CTRL, isa.CTRL_START)
    run_cycles = probe.run_until_halted()
    crc_cycles = workload_program.FRAME_BYTES // lanes
    count = int((run_cycles - 300) / 1.03) // crc_cycles
    frames = workload_program.frames(count)

    case = Case("workload", lanes, "Full load: CRC-32 on T1 in every step with AES-128 CTR on"
                " T2 and LB, two blocks interleaved, RS syndromes on LA and symbol lookups on T3.")
    entries = {(table, lane, e) for (table, lane) in program.tables for e in range(256)
               if table != isa.TABLE_T3 or e in program.rs_entries}
    case.load_program(program, entries)
    case.write(isa.REG_CTRL, isa.CTRL_CRC_STREAM)
    stream_frames(case, frames)
    case.expect_outputs()
    case.mark(1)
    case.start(crc_stream=True, irq=True)
    cycles = case.wait_done(poll=False)
    case.wait_out()
    case.crc_figure()
    case.mark(2)
    beats = case.close_outputs()
    check([b.data for b in beats] == [crc.crc(crc.CRC32, f) for f in frames], "workload CRC")
    results = [b.cycle for b in beats]
    figure = (count - 1) * workload_program.FRAME_BYTES / (lanes * (results[-1] - results[0]))
    case.write(isa.REG_STATUS, isa.STATUS_DONE)
    for slot, expected in zip(program.out_slots, program.ring):
        value = int.from_bytes(expected, "little")
        check(case.engine.payload[slot] == value, "workload AES slot %d" % slot)
        for part in range(4):
            case.read(isa.PAYLOAD_BASE + 16 * slot + 4 * part)
    syndromes, lookups = program.rs_expected
    check(case.engine.rf[workload_program.RF_POWERS] == syndromes, "workload RS syndromes")
    check(case.engine.rf[workload_program.RF_ZERO] == lookups, "workload T3 lookups")
    for entry in (workload_program.RF_POWERS, workload_program.RF_ZERO):
        for part in range(4):
            case.read(isa.RF_BASE + 16 * entry + 4 * part)
    case.read(isa.REG_CRC_FRAMES)
    case.note("%d frames of %d bytes with the input always valid and m_axis_tready always 1."
              % (count, workload_program.FRAME_BYTES))
    case.note("%d AES-CTR pairs; the last %d blocks are read back from the payload ring."
              % (pairs, len(program.out_slots)))
    case.note("RS: %d symbols of a received word with %d errors (and a zero byte, repeated) through"
              " LA MACB; syndromes read back from RF %d, T3 inverse and log sums from RF %d."
              % (len(program.rs_stream), workload_program.RS_ERRORS, workload_program.RF_POWERS,
                 workload_program.RF_ZERO))
    case.note("Program run: %d cycles. Predicted FIGURE crc_bytes_per_lane_cycle %.4f."
              % (cycles, figure))
    case.figure = figure
    return case


def run_random(case, program, entries, inputs):
    case.load_program(program, entries)
    case.expect_outputs(random_ready=True)
    for data in inputs:
        case.stream_in(data, random_gaps=True)
    case.start()
    case.wait_done()
    case.wait_out()
    return case.close_outputs()


def case_random(lanes):
    case = Case("random", lanes, "Random valid programs over every unit against the model.")
    for index in range(6):
        program, entries, inputs = random_program.build(lanes, seed=1000 * lanes + index,
                                                         base=case.engine)
        run_random(case, program, entries, inputs)
        for address in program.readback:
            case.read(address)
        case.note("Program %d: %d steps, %d input beats." % (index, len(program.steps), len(inputs)))

    # SUMB and LFSR_READ results
    program, entries, inputs = random_program.build_readout(lanes, seed=1000 * lanes + 99)
    beats = run_random(case, program, entries, inputs)
    check([b.data for b in beats] == program.expected, "random: SUMB and LFSR_READ results")
    case.note("Readout: SUMB of %d random register words, and LFSR_READ of every quarter after"
              " it is loaded with a random value and then with its complement. Every result is"
              " sent out." % random_program.READOUT_WORDS)
    return case


SNOW_TEST_SET_1 = ([0x2BD6459F, 0x82C5B300, 0x952C4910, 0x4881FF48],
                   [0xEA024714, 0xAD5C4D84, 0xDF1F9B25, 0x1C0BF45F], [0xABEE9704, 0x7AC31373])
ZUC_TEST_SETS = (
    (bytes(16), bytes(16), [0x27BEDE74, 0x018082DA]),
    (b"\xff" * 16, b"\xff" * 16, [0x0657CFA0, 0x7096398B]),
    (bytes.fromhex("3d4c4be96a82fdaeb58f641db17b455b"),
     bytes.fromhex("84319aa8de6915ca1f6bda6bfbd8c766"), [0x14F1C272, 0x3279C419]),
)


def run_stream(case, program, published):
    case.load_program(program)
    case.expect_outputs(random_ready=True)
    case.start()
    case.wait_done()
    case.wait_out()
    words = stream_program.keystream_words(case.close_outputs())
    check(words == program.expected, "%s: engine keystream differs from the package" % program.name)
    check(words[:len(published)] == published, "%s: published keystream" % program.name)


def case_stream_ciphers(lanes):
    case = Case("stream_ciphers", lanes, "SNOW 3G and ZUC keystream on LB and T3 (and T2 at LANES 3).")
    key, iv, published = SNOW_TEST_SET_1
    run_stream(case, stream_program.snow_program(lanes, key, iv, 6), published)
    case.note("SNOW 3G test set 1 (UEA2 & UIA2 Document 4): z1 and z2 as published, z1 to z6"
              " against the algorithm package.")
    for index, (key, iv, published) in enumerate(ZUC_TEST_SETS):
        run_stream(case, stream_program.zuc_program(lanes, key, iv, 4), published)
        case.note("ZUC keystream test set %d: z1 and z2 as published, z1 to z4 against the"
                  " algorithm package." % (index + 1))
    return case


# RS words as (errors, fixed positions), the other positions drawn from the seed
RS_WORDS = (
    (0, ()),
    (1, (254,)),
    (4, (0, 15, 16)),
    (8, ()),
    (9, ()),
)


def load_run(case, run, entries):
    """Registers that already hold their value are not written again."""
    pending = copy.copy(run)
    pending.registers = [(address, value) for address, value in run.registers
                         if case.engine.host_read(address)[1] != value]
    case.load_program(pending, entries)


# Host write groups of the RS runs, by address
RS_WRITE_GROUPS = (
    ("tables", lambda address: address >= isa.TABLE_BASE),
    ("steps", lambda address: isa.PROGRAM_BASE <= address < isa.PAYLOAD_BASE),
    ("payload", lambda address: isa.PAYLOAD_BASE <= address < isa.RF_BASE),
    ("configs", lambda address: isa.config_address(0, 0) <= address < isa.config_address(5, 0)),
    ("start", lambda address: address in (isa.REG_CTRL, isa.REG_STATUS, isa.REG_START_PC)),
    ("registers", lambda address: True),
)


def rs_writes(commands):
    """Host writes among commands, counted by group."""
    counts = dict.fromkeys([name for name, _ in RS_WRITE_GROUPS], 0)
    for word in commands:
        if word >> 248 == OP_WRITE:
            address = (word >> 224) & 0xFFFF
            counts[next(name for name, test in RS_WRITE_GROUPS if test(address))] += 1
    return counts


def case_rs(lanes):
    case = Case("rs", lanes, "RS(255,239) decoding in four runs against the algorithm package.")
    decoder = rs_program.Decoder(lanes)
    entries = rs_program.table_entries(lanes)
    rnd = random.Random(40 + lanes)
    costs = []
    for errors, fixed in RS_WORDS:
        message = bytes(rnd.randrange(256) for _ in range(rs.K))
        received = bytearray(rs.encode(message))
        others = [p for p in range(rs.N) if p not in fixed]
        positions = list(fixed) + rnd.sample(others, errors - len(fixed))
        for position in positions:
            received[position] ^= rnd.randrange(1, 256)
        decoder.load_word(received)

        # Marks 3 and 4 bound the host accesses of one codeword.
        case.mark(3)
        rows = []
        for run in decoder.runs:
            first = len(case.commands)
            load_run(case, run, entries)
            case.start()
            cycles = case.wait_done()
            rows.append((run.name, len(run.steps), cycles, rs_writes(case.commands[first:])))
        corrected, status = rs_program.expected(received)
        words = case.engine.payload[rs_program.CODEWORD:rs_program.CODEWORD + 16]
        check(rs_program.codeword_bytes(words) == corrected, "rs word with %d errors" % errors)
        check(case.engine.payload[rs_program.STATUS] == status, "rs status with %d errors" % errors)
        first = len(case.commands)
        for w in range(16):
            for part in range(4):
                case.read(isa.PAYLOAD_BASE + 16 * (rs_program.CODEWORD + w) + 4 * part)
        for part in range(2):
            case.read(isa.PAYLOAD_BASE + 16 * rs_program.STATUS + 4 * part)
        case.mark(4)
        costs.append((rows, len(case.commands) - first - 1))
        failed = status & 1
        where = ", ".join(str(p) for p in sorted(positions)) or "none"
        case.note("Errors %d, at %s: %s." % (errors, where, "decoding failed" if failed else
                                             "%d corrected" % (status >> 32)))
    case.note("Status word: bits 31:0 are 1 when decoding failed, bits 63:32 the errors corrected.")

    # Host cost of the first codeword, which also loads the tables and steps, and of the last
    names = [name for name, _ in RS_WRITE_GROUPS]
    for title, (rows, reads) in (("first codeword", costs[0]), ("last codeword", costs[-1])):
        case.note("")
        case.note("Host writes of the %s by run, with model cycles from START to halt"
                  " (%d result reads follow):" % (title, reads))
        case.note("  %-16s %5s %6s %7s" % ("run", "steps", "cycles", "writes")
                  + "".join(" %9s" % name for name in names))
        for label, steps, cycles, counts in rows:
            case.note("  %-16s %5d %6d %7d" % (label, steps, cycles, sum(counts.values()))
                      + "".join(" %9d" % counts[name] for name in names))
    case.note("")
    for run in decoder.runs:
        used = ", ".join("%s %d" % (isa.LAYER_NAMES[layer], sum(1 for l, _ in run.configs if l == layer))
                         for layer in sorted({l for l, _ in run.configs}))
        case.note("%s: %d steps at %d, configurations %s." % (run.name, len(run.steps), run.base, used))
    return case


CASES = {
    "idle": case_idle,
    "crc_only": case_crc_only,
    "crc": case_crc,
    "aes": case_aes,
    "workload": case_workload,
    "stream_ciphers": case_stream_ciphers,
    "rs": case_rs,
    "random": case_random,
}


def main(argv):
    names = argv[1:] or list(CASES)
    failed = 0
    for lanes in (4, 3):
        directory = os.path.join(HERE, "cases", "LANES%d" % lanes)
        for name in names:
            try:
                case = CASES[name](lanes)
            except (CaseError, engine.ProgramError) as error:
                print("FAILED %s LANES %d: %s" % (name, lanes, error))
                failed += 1
                continue
            case.finish(directory)
            extra = " figure %.4f" % case.figure if hasattr(case, "figure") else ""
            print("%-14s LANES %d  %6d commands  %7d model cycles%s"
                  % (name, lanes, len(case.commands), case.engine.cycle, extra))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
