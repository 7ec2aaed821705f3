#!/usr/bin/env python3
# Doha-VPE reference model

import argparse
import math
import sys

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
LANES = 16
DERIVATIVE_LANES = 8
BANK_ROWS = 256
PATTERNS = 128
IMEM_WORDS = 1024
DMEM_BYTES = 2048

EVENT_ADDRESS = 0x1000
CONFIG_BASE = 0x1100
CONFIG_END = 0x1200

EVENT_HALT = 0x01
EVENT_ILLEGAL = 0xE1
EVENT_ACCESS = 0xE2

CONFIG_MASKS = {
    0x00: 0x00000FFC,
    0x01: 0x0000007F,
    0x02: 0x0000001F,
    0x04: MASK32,
    0x05: MASK32,
    0x06: MASK32,
    0x07: MASK32,
}

WB_CTRL = 0x02
WB_SHIFT_MASK = 0x1F
WB_ROUND = 0x100
WB_STATUS = 0x03
WB_STATUS_SAT = 0x1

# A load of WB_STATUS sees a write-back that sets SAT from the sixth instruction after it
SAT_LOAD_DISTANCE = 6

PACKET_BANK = 1
PACKET_CONFIG = 2
PACKET_IMEM = 3
PACKET_PATTERN = 4

OPCODE_CUSTOM0 = 0x0B
OPCODE_CUSTOM1 = 0x2B


class ModelError(Exception):
    """A case reads undefined state, spins or breaks a rule of the model."""


class Trap(Exception):
    """An instruction halts the core with an error event."""

    def __init__(self, code):
        super().__init__(code)
        self.code = code


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def write_back_value(acc, shift, rounding):
    """Return wb(ACC) of one lane as 16 bits."""
    value = signed(acc, 40)
    quotient = value >> shift
    if not rounding:
        return quotient & 0xFFFF

    # Round half to even on the dropped bits, then saturate
    if shift:
        dropped = value - (quotient << shift)
        half = 1 << (shift - 1)
        if dropped > half or (dropped == half and quotient & 1):
            quotient += 1
    return max(-32768, min(32767, quotient)) & 0xFFFF


def write_back_saturates(acc, shift, rounding):
    """Return whether the write-back of one lane takes the saturated value.

    That is the quotient below -32768 or the rounded value above 32767, so a
    quotient of -32769 that rounds up to -32768 counts too.
    """
    if not rounding:
        return False
    value = signed(acc, 40)
    quotient = value >> shift
    rounded = quotient
    if shift:
        dropped = value - (quotient << shift)
        half = 1 << (shift - 1)
        if dropped > half or (dropped == half and quotient & 1):
            rounded += 1
    return quotient < -32768 or rounded > 32767


def lanes_to_int(lanes):
    value = 0
    for index, lane in enumerate(lanes):
        value |= lane << (16 * index)
    return value


class Vpe:
    """Doha-VPE in program order, from reset.

    With eco set, the model is the late change's database, in which WB_CTRL
    also stores ROUND (bit 8). Otherwise bit 8 is not stored and reads as 0.
    With wb_status set, the model is the metal-only database, which has ROUND
    and also WB_STATUS (address 0x03). Elsewhere 0x03 reads 0.

    With lanes = 8, the model is the 8-lane derivative: 128-bit vectors, a
    13-bit element address, one beat a row and a vector, 8 rotations, lane
    selects of 3 bits in fields of 4, and lane fields of inst[22:20].
    """

    def __init__(self, eco=False, wb_status=False, lanes=LANES):
        if lanes not in (LANES, DERIVATIVE_LANES):
            raise ValueError("the model has 16 or 8 lanes, not %d" % lanes)
        self.lanes = lanes
        self.lane_bits = lanes.bit_length() - 1
        self.address_mask = (1 << (self.lane_bits + 10)) - 1
        self.beats_per_row = lanes // 8
        self.config_masks = dict(CONFIG_MASKS)
        if eco or wb_status:
            self.config_masks[WB_CTRL] |= WB_ROUND
        self.wb_status = wb_status
        self.sat = 0
        self.sat_set_at = None

        # Mark state that reset leaves undefined with None
        self.imem = [None] * IMEM_WORDS
        self.dmem = [None] * DMEM_BYTES
        self.banks = [[[None] * lanes for _ in range(BANK_ROWS)] for _ in range(4)]
        self.patterns = [None] * PATTERNS
        self.t = [None] * lanes
        self.acc = [None] * lanes
        self.regs = [0] + [None] * 31
        self.config = {address: 0 for address in self.config_masks}
        self.pc = 0
        self.running = False
        self.error = False
        self.finished = False
        self.events = []
        self.out_beats = []
        self.retired = 0

        # Wait for a header
        self.parser_state = "header"
        self.packet_type = 0
        self.packet_first = 0
        self.packet_bank = 0
        self.beat_index = 0

    # Parse inbound beats

    def inbound(self, last, data):
        if self.parser_state == "header":
            self.header(last, data)
        elif self.parser_state == "drop":
            if last:
                self.parser_state = "header"
        else:
            self.data_beat(data)
            self.beat_index += 1
            if last:
                self.parser_state = "header"

    def header(self, last, data):
        kind = data & 0xF
        if kind not in (PACKET_BANK, PACKET_CONFIG, PACKET_IMEM, PACKET_PATTERN):
            self.error = True
            self.parser_state = "header" if last else "drop"
            return
        self.packet_type = kind
        self.packet_bank = (data >> 8) & 0x3
        if kind == PACKET_BANK:
            self.packet_first = (data >> 16) & 0xFF
        elif kind == PACKET_IMEM:
            self.packet_first = ((data >> 16) & 0x3FF) & ~0x3
        else:
            self.packet_first = (data >> 16) & 0x7F
        self.beat_index = 0
        self.parser_state = "header" if last else "data"

    def data_beat(self, data):
        k = self.beat_index
        if self.packet_type == PACKET_BANK:
            row = (self.packet_first + k // self.beats_per_row) % BANK_ROWS
            half = k % self.beats_per_row
            lanes = self.banks[self.packet_bank][row]
            for j in range(8):
                lanes[8 * half + j] = (data >> (16 * j)) & 0xFFFF
        elif self.packet_type == PACKET_CONFIG:
            self.write_config(data & 0xFF, (data >> 32) & MASK32)
        elif self.packet_type == PACKET_IMEM:
            for i in range(4):
                address = (self.packet_first + 4 * k + i) % IMEM_WORDS
                self.imem[address] = (data >> (32 * i)) & MASK32
        else:
            index = (self.packet_first + k) % PATTERNS
            pattern = data & ((1 << 64) - 1)
            select_mask = self.lanes - 1
            self.patterns[index] = [(pattern >> (4 * i)) & select_mask for i in range(self.lanes)]

    def write_config(self, address, value):
        if self.wb_status and address == WB_STATUS:
            if value & WB_STATUS_SAT:
                self.sat = 0
            return
        if address in self.config_masks:
            self.config[address] = value & self.config_masks[address]

    def read_config(self, address):
        if self.wb_status and address == WB_STATUS:
            return self.sat
        return self.config.get(address, 0)

    # Start and run the program

    def start(self):
        if self.running:
            return
        self.pc = self.config[0x00]
        self.error = False
        self.finished = False
        self.running = True

    def halt_with(self, code, error):
        self.events.append(code)
        self.running = False

        # Let the write-backs in flight land before the core can start again
        self.sat_set_at = None
        if error:
            self.error = True

    def run(self, run_beats=(), rate=math.inf, max_steps=2_000_000):
        """Run from cp_start, feeding rate run-phase beats per instruction."""
        self.start()
        fed = 0
        steps = 0
        while self.running:
            due = len(run_beats) if rate == math.inf else min(len(run_beats), int(steps * rate))
            while fed < due:
                self.inbound(*run_beats[fed])
                fed += 1
            if steps >= max_steps:
                raise ModelError("program still runs after %d instructions" % max_steps)
            self.step()
            steps += 1
        while fed < len(run_beats):
            self.inbound(*run_beats[fed])
            fed += 1

    # Execute scalar instructions

    def read_reg(self, index):
        value = self.regs[index]
        if value is None:
            raise ModelError("x%d read before it was written (pc 0x%03x)" % (index, self.pc))
        return value

    def write_reg(self, index, value):
        if index != 0:
            self.regs[index] = value & MASK32

    def step(self):
        try:
            self.execute()
        except Trap as trap:
            self.halt_with(trap.code, True)
        self.retired += 1

    def execute(self):
        pc = self.pc
        if pc >= 0x1000 or pc & 0x3:
            raise Trap(EVENT_ILLEGAL)
        inst = self.imem[pc >> 2]
        if inst is None:
            raise ModelError("fetch of an undefined instruction word at 0x%03x" % pc)
        opcode = inst & 0x7F
        rd = (inst >> 7) & 0x1F
        funct3 = (inst >> 12) & 0x7
        rs1 = (inst >> 15) & 0x1F
        rs2 = (inst >> 20) & 0x1F
        funct7 = inst >> 25
        imm_i = signed(inst >> 20, 12)
        imm_s = signed(((inst >> 25) << 5) | rd, 12)
        imm_b = signed((((inst >> 31) & 1) << 12) | (((inst >> 7) & 1) << 11)
                       | (((inst >> 25) & 0x3F) << 5) | (((inst >> 8) & 0xF) << 1), 13)
        imm_u = inst & 0xFFFFF000
        imm_j = signed((((inst >> 31) & 1) << 20) | (((inst >> 12) & 0xFF) << 12)
                       | (((inst >> 20) & 1) << 11) | (((inst >> 21) & 0x3FF) << 1), 21)
        next_pc = pc + 4

        if opcode == 0x37:
            self.write_reg(rd, imm_u)
        elif opcode == 0x17:
            self.write_reg(rd, pc + imm_u)
        elif opcode == 0x6F:
            next_pc = self.jump_target(pc + imm_j)
            self.write_reg(rd, pc + 4)
        elif opcode == 0x67:
            if funct3 != 0:
                raise Trap(EVENT_ILLEGAL)
            next_pc = self.jump_target((self.read_reg(rs1) + imm_i) & ~1)
            self.write_reg(rd, pc + 4)
        elif opcode == 0x63:
            if funct3 in (2, 3):
                raise Trap(EVENT_ILLEGAL)
            a = self.read_reg(rs1)
            b = self.read_reg(rs2)
            taken = {
                0: a == b,
                1: a != b,
                4: signed(a, 32) < signed(b, 32),
                5: signed(a, 32) >= signed(b, 32),
                6: a < b,
                7: a >= b,
            }[funct3]
            if taken:
                next_pc = self.jump_target(pc + imm_b)
        elif opcode == 0x03:
            self.load(rd, funct3, (self.read_reg(rs1) + imm_i) & MASK32)
        elif opcode == 0x23:
            self.store(funct3, (self.read_reg(rs1) + imm_s) & MASK32, self.read_reg(rs2))
        elif opcode == 0x13:
            self.write_reg(rd, self.alu_immediate(funct3, funct7, rs2, self.read_reg(rs1), imm_i))
        elif opcode == 0x33:
            self.write_reg(rd, self.alu_register(funct3, funct7, self.read_reg(rs1), self.read_reg(rs2)))
        elif opcode == 0x0F:
            if funct3 not in (0, 1):
                raise Trap(EVENT_ILLEGAL)
        elif opcode == 0x73:
            # Halt on every SYSTEM instruction with funct3 = 0, ecall and ebreak among them
            if funct3 != 0:
                raise Trap(EVENT_ILLEGAL)
            self.halt_with(EVENT_HALT, False)
            self.finished = True
            return
        elif opcode in (OPCODE_CUSTOM0, OPCODE_CUSTOM1):
            self.vector(inst, opcode)
        else:
            raise Trap(EVENT_ILLEGAL)
        self.pc = next_pc & MASK32

    def jump_target(self, target):
        # Let a jump to a target that is not a word address complete; its fetch is illegal
        return target & MASK32

    def alu_immediate(self, funct3, funct7, shamt, a, imm):
        if funct3 == 1:
            if funct7 != 0:
                raise Trap(EVENT_ILLEGAL)
            return a << shamt
        if funct3 == 5:
            if funct7 == 0:
                return a >> shamt
            if funct7 == 0x20:
                return signed(a, 32) >> shamt
            raise Trap(EVENT_ILLEGAL)
        return self.alu(funct3, a, imm & MASK32)

    def alu_register(self, funct3, funct7, a, b):
        shamt = b & 0x1F
        if funct7 == 0x20 and funct3 == 0:
            return a - b
        if funct7 == 0x20 and funct3 == 5:
            return signed(a, 32) >> shamt
        if funct7 != 0:
            raise Trap(EVENT_ILLEGAL)
        if funct3 == 1:
            return a << shamt
        if funct3 == 5:
            return a >> shamt
        return self.alu(funct3, a, b)

    def alu(self, funct3, a, b):
        if funct3 == 0:
            return a + b
        if funct3 == 2:
            return int(signed(a, 32) < signed(b, 32))
        if funct3 == 3:
            return int(a < b)
        if funct3 == 4:
            return a ^ b
        if funct3 == 6:
            return a | b
        return a & b

    def load(self, rd, funct3, address):
        size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}.get(funct3)
        if size is None:
            raise Trap(EVENT_ILLEGAL)
        if address % size:
            raise Trap(EVENT_ACCESS)
        if address + size <= DMEM_BYTES:
            raw = self.dmem[address:address + size]
            if None in raw:
                raise ModelError("load of undefined data memory at 0x%03x" % address)
            value = int.from_bytes(bytes(raw), "little")
        elif size == 4 and address == EVENT_ADDRESS:
            value = 0
        elif size == 4 and CONFIG_BASE <= address < CONFIG_END:
            register = (address - CONFIG_BASE) >> 2
            if self.wb_status and register == WB_STATUS and self.sat_set_at is not None \
                    and self.retired - self.sat_set_at < SAT_LOAD_DISTANCE:
                raise ModelError("load of WB_STATUS %d instructions after the write-back that sets SAT (pc 0x%03x)"
                                 % (self.retired - self.sat_set_at, self.pc))
            value = self.read_config(register)
        else:
            raise Trap(EVENT_ACCESS)
        if funct3 in (0, 1):
            value = signed(value, 8 * size)
        self.write_reg(rd, value)

    def store(self, funct3, address, value):
        size = {0: 1, 1: 2, 2: 4}.get(funct3)
        if size is None:
            raise Trap(EVENT_ILLEGAL)
        if address % size:
            raise Trap(EVENT_ACCESS)
        if address + size <= DMEM_BYTES:
            for index in range(size):
                self.dmem[address + index] = (value >> (8 * index)) & 0xFF
        elif size == 4 and address == EVENT_ADDRESS:
            self.events.append(value & 0xFF)
        elif CONFIG_BASE <= address < CONFIG_END:
            pass
        else:
            raise Trap(EVENT_ACCESS)

    # Execute vector operations

    def vector(self, inst, opcode):
        func = inst >> 29
        bsrc = (inst >> 27) & 0x3
        asrc = (inst >> 25) & 0x3
        rs2 = (inst >> 20) & 0x1F
        rs1 = (inst >> 15) & 0x1F
        imm = (((inst >> 12) & 0x7) << 5) | ((inst >> 7) & 0x1F)
        custom1 = opcode == OPCODE_CUSTOM1

        # Reject illegal encodings
        if asrc == 3:
            raise Trap(EVENT_ILLEGAL)
        if custom1 and func >= 2 and (asrc != 0 or bsrc != 0):
            raise Trap(EVENT_ILLEGAL)
        if not custom1 and func == 6 and bsrc == 0:
            raise Trap(EVENT_ILLEGAL)

        # Move one lane of T or ACC
        if custom1 and func in (6, 7):
            rd = (inst >> 7) & 0x1F
            lane = (inst >> 20) & (self.lanes - 1)
            if func == 6:
                value = self.t[lane]
                if value is None:
                    raise ModelError("vmvt of undefined T lane %d" % lane)
                self.write_reg(rd, signed(value, 16))
            else:
                value = self.acc[lane]
                if value is None:
                    raise ModelError("vmva of undefined ACC lane %d" % lane)
                self.write_reg(rd, value & MASK32)
            return

        # Send or store a vector
        if custom1 and func in (4, 5):
            lanes = self.t if func == 4 else self.write_back()
            self.send(lanes, imm & 1)
            return
        if custom1 and func in (2, 3):
            ea = (self.read_reg(rs1) + imm) & self.address_mask
            lanes = list(self.t) if func == 2 else self.write_back()
            self.banks[ea >> (self.lane_bits + 8)][(ea >> self.lane_bits) & 0xFF] = lanes
            return

        uses_a = custom1 or func != 6
        uses_b = custom1 or func not in (0, 7)
        ea = (self.read_reg(rs1) + imm) & self.address_mask if uses_a else 0
        a_rows = {}
        a = None
        if uses_a:
            a, a_rows = self.operand_a(asrc, ea)
        b = self.operand_b(bsrc, rs2, imm, a_rows) if uses_b else None

        if not custom1:
            if func == 7:
                self.acc = [None if x is None else signed(x, 16) & MASK40 for x in a]
                return
            operations = {
                0: lambda x, y: x,
                1: lambda x, y: (x + y) & 0xFFFF,
                2: lambda x, y: (x - y) & 0xFFFF,
                3: lambda x, y: x & y,
                4: lambda x, y: x | y,
                5: lambda x, y: x ^ y,
                6: lambda x, y: y,
            }
            operation = operations[func]
            if func == 0:
                self.t = list(a)
            elif func == 6:
                self.t = list(b)
            else:
                self.t = [None if x is None or y is None else operation(x, y) for x, y in zip(a, b)]
            return

        # Multiply and accumulate
        products = [None if x is None or y is None else signed(x, 16) * signed(y, 16) for x, y in zip(a, b)]
        if func == 1:
            self.acc = [None if p is None else p & MASK40 for p in products]
        else:
            self.acc = [None if p is None or c is None else (c + p) & MASK40 for p, c in zip(products, self.acc)]

    def operand_a(self, asrc, ea):
        """Return xbar(A) and the row that A reads in each bank."""
        pbase = self.config[0x01]
        lane_bits = self.lane_bits
        if asrc == 0:
            bank = ea >> (lane_bits + 8)
            row = (ea >> lane_bits) & 0xFF
            merged = self.banks[bank][row]
            pattern_index = pbase
            rows = {bank: row}
        elif asrc == 1:
            pair = ea >> (lane_bits + 9)
            first = (ea >> lane_bits) & 0x1FF
            second = (first + 1) % 512
            r = ea & (self.lanes - 1)
            low_bank = 2 * pair + (first & 1)
            high_bank = 2 * pair + (second & 1)
            row_a = self.banks[low_bank][first >> 1]
            row_b = self.banks[high_bank][second >> 1]
            merged = [row_a[j] if j >= r else row_b[j] for j in range(self.lanes)]
            pattern_index = (pbase + r) % PATTERNS
            rows = {low_bank: first >> 1, high_bank: second >> 1}
        else:
            merged = self.t
            pattern_index = ea & 0x7F
            rows = {}
        pattern = self.patterns[pattern_index]
        if pattern is None:
            return [None] * self.lanes, rows
        return [merged[pattern[i]] for i in range(self.lanes)], rows

    def operand_b(self, bsrc, rs2, imm, a_rows):
        if bsrc == 0:
            return list(self.t)
        if bsrc == 3:
            return [self.read_reg(rs2) & 0xFFFF] * self.lanes
        eb = (self.read_reg(rs2) + imm) & self.address_mask
        bank = eb >> (self.lane_bits + 8)
        row = a_rows.get(bank, (eb >> self.lane_bits) & 0xFF)
        lanes = self.banks[bank][row]
        if bsrc == 1:
            return list(lanes)
        return [lanes[eb & (self.lanes - 1)]] * self.lanes

    def write_back(self):
        shift = self.config[WB_CTRL] & WB_SHIFT_MASK
        rounding = bool(self.config[WB_CTRL] & WB_ROUND)
        lanes = [None if x is None else write_back_value(x, shift, rounding) for x in self.acc]

        # Set SAT when any lane saturates, and note the instruction for the load distance
        if self.wb_status and any(x is not None and write_back_saturates(x, shift, rounding) for x in self.acc):
            if not self.sat:
                self.sat_set_at = self.retired
            self.sat = 1
        return lanes

    def flags(self):
        return int(self.finished) | (2 if self.error else 0)

    def send(self, lanes, last):
        if None in lanes:
            raise ModelError("outbound vector holds undefined lanes (pc 0x%03x)" % self.pc)
        for first in range(0, self.lanes, 8):
            self.out_beats.append((last if first + 8 == self.lanes else 0, lanes_to_int(lanes[first:first + 8])))


# Read and write case files

def read_hex_lines(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            text = raw.split("//")[0].strip()
            if text:
                lines.append(text)
    return lines


def read_beats(path, count):
    lines = read_hex_lines(path)[:count]
    return [(int(line[0], 16), int(line[1:], 16)) for line in lines]


def beat_line(beat):
    return "%d%032x" % (beat[0], beat[1])


def run_case(prefix, rate=math.inf, eco=False, wb_status=False, lanes=LANES):
    meta = [int(line, 16) for line in read_hex_lines(prefix + ".meta.hex")]
    load_beats = read_beats(prefix + ".load.hex", meta[0])
    run_beats = read_beats(prefix + ".run.hex", meta[1])
    model = Vpe(eco, wb_status, lanes)
    for beat in load_beats:
        model.inbound(*beat)
    model.run(run_beats, rate)
    return meta, model


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the Doha-VPE model.")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/isa")
    parser.add_argument("--rate", type=float, default=math.inf,
                        help="run-phase beats taken per instruction (default: all at cp_start)")
    parser.add_argument("--check", action="store_true", help="compare with the case's .out.hex and .ev.hex")
    parser.add_argument("--eco", action="store_true", help="model the late change's database (WB_CTRL stores ROUND)")
    parser.add_argument("--wb-status", action="store_true",
                        help="model the metal-only database (ROUND and WB_STATUS at 0x03)")
    parser.add_argument("--lanes", type=int, choices=(LANES, DERIVATIVE_LANES), default=LANES,
                        help="lane count: 16, or 8 for the 8-lane derivative, which also has ROUND and WB_STATUS")
    arguments = parser.parse_args()

    wb_status = arguments.wb_status or arguments.lanes == DERIVATIVE_LANES
    meta, model = run_case(arguments.case, arguments.rate, arguments.eco, wb_status, arguments.lanes)

    # Print outbound beats and events
    for beat in model.out_beats:
        print("out %s" % beat_line(beat))
    for code in model.events:
        print("event %02x" % code)
    print("error %d" % int(model.error))

    if not arguments.check:
        return 0
    expected_beats = read_beats(arguments.case + ".out.hex", meta[2])
    expected_events = [int(line, 16) for line in read_hex_lines(arguments.case + ".ev.hex")][:meta[3]]
    flags = model.flags()
    failures = 0
    if model.out_beats != expected_beats:
        print("FAIL outbound beats differ (%d against %d expected)" % (len(model.out_beats), len(expected_beats)))
        failures += 1
    if model.events != expected_events:
        print("FAIL events differ (%d against %d expected)" % (len(model.events), len(expected_events)))
        failures += 1
    if flags != meta[4]:
        print("FAIL flags %d against %d expected" % (flags, meta[4]))
        failures += 1
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
