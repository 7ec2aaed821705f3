#!/usr/bin/env python3
# Doha-VPE assembler and packet builder

"""Syntax, one statement a line, comments after # or //.

    label:                         a label, its value is the byte address
    .org EXPR                      continue at byte address EXPR
    .equ NAME, EXPR                define a symbol
    .word EXPR                     one raw word

RV32I takes the usual mnemonics and operand order (add rd, rs1, rs2;
lw rd, off(rs1); beq rs1, rs2, label; jal rd, label; jalr rd, off(rs1)),
with ABI or xN register names, and the pseudo-instructions nop, li, mv, not,
neg, j, jr, ret, call, beqz, bnez, bltz, bgez, blez, bgtz, bgt, ble, bgtu,
bleu, seqz and snez.  li takes one word when its value is known on the first
pass and fits in 12 signed bits, else two.

Vector operations name the A source and the B source after the mnemonic:

    vadd.A.B rs1, rs2, imm         A: r row, w window, t T
                                   B: n none (T), r row, l lane, s scalar
    vshuf vsub vand vor vxor vbcast vlda vmac vmacz take the same form
    vst rs1, imm  /  vsta rs1, imm store T or wb(ACC) to the row at rs1 + imm
    vout [last]   /  vouta [last]  send T or wb(ACC), last sets out_last
    vmvt rd, lane  /  vmva rd, lane
"""

import ast
import re

REGISTER_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21,
    "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28,
    "t4": 29, "t5": 30, "t6": 31,
}

R_TYPE = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20),
    "or": (6, 0x00), "and": (7, 0x00),
}
I_TYPE = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMMEDIATE = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}

VECTOR_OPERATIONS = {
    "vshuf": (0x0B, 0), "vadd": (0x0B, 1), "vsub": (0x0B, 2), "vand": (0x0B, 3),
    "vor": (0x0B, 4), "vxor": (0x0B, 5), "vbcast": (0x0B, 6), "vlda": (0x0B, 7),
    "vmac": (0x2B, 0), "vmacz": (0x2B, 1),
}
VECTOR_STORES = {"vst": 2, "vsta": 3}
VECTOR_OUTPUTS = {"vout": 4, "vouta": 5}
VECTOR_MOVES = {"vmvt": 6, "vmva": 7}
A_SOURCES = {"r": 0, "w": 1, "t": 2}
B_SOURCES = {"n": 0, "r": 1, "l": 2, "s": 3}

BINARY_OPERATORS = {
    ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
    ast.Mult: lambda a, b: a * b, ast.FloorDiv: lambda a, b: a // b,
    ast.Mod: lambda a, b: a % b, ast.LShift: lambda a, b: a << b,
    ast.RShift: lambda a, b: a >> b, ast.BitOr: lambda a, b: a | b,
    ast.BitAnd: lambda a, b: a & b, ast.BitXor: lambda a, b: a ^ b,
}


class AssemblyError(Exception):
    pass


def evaluate(text, symbols):
    """Evaluate an integer expression over the symbol table."""

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in symbols:
                raise KeyError(node.id)
            return symbols[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ~walk(node.operand)
        if isinstance(node, ast.BinOp) and type(node.op) in BINARY_OPERATORS:
            return BINARY_OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        raise AssemblyError("bad expression %r" % text)

    return walk(ast.parse(text.strip(), mode="eval"))


def register(text):
    name = text.strip().lower()
    if name in REGISTER_NAMES:
        return REGISTER_NAMES[name]
    match = re.fullmatch(r"x(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AssemblyError("bad register %r" % text)


def check_range(value, low, high, what):
    if not low <= value <= high:
        raise AssemblyError("%s %d out of range" % (what, value))
    return value


def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(imm, rs1, funct3, rd, opcode):
    check_range(imm, -2048, 2047, "immediate")
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(imm, rs2, rs1, funct3):
    check_range(imm, -2048, 2047, "offset")
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | 0x23


def encode_b(offset, rs2, rs1, funct3):
    check_range(offset, -4096, 4094, "branch offset")
    offset &= 0x1FFF
    return ((((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15)
            | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | 0x63)


def encode_u(value, rd, opcode):
    return (value & 0xFFFFF000) | (rd << 7) | opcode


def encode_j(offset, rd):
    check_range(offset, -(1 << 20), (1 << 20) - 2, "jump offset")
    offset &= 0x1FFFFF
    return ((((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20)
            | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F)


def encode_vector(opcode, func, asrc, bsrc, rs1, rs2, imm):
    check_range(imm, 0, 255, "vector immediate")
    return ((func << 29) | (bsrc << 27) | (asrc << 25) | (rs2 << 20) | (rs1 << 15)
            | ((imm >> 5) << 12) | ((imm & 0x1F) << 7) | opcode)


def split_memory_operand(text):
    match = re.fullmatch(r"(.*)\((\s*\w+\s*)\)", text.strip())
    if not match:
        raise AssemblyError("bad memory operand %r" % text)
    return match.group(1).strip() or "0", match.group(2)


def split_li(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = (value - low) & 0xFFFFFFFF
    return high, low


class Assembler:
    """Two passes over the source, giving {word address: word}."""

    def __init__(self, symbols=None):
        self.base_symbols = dict(symbols or {})

    def assemble(self, text):
        statements = self.parse(text)
        symbols = dict(self.base_symbols)
        sizes = {}

        # Lay out labels and sizes
        address = 0
        for number, (labels, mnemonic, operands) in enumerate(statements):
            for label in labels:
                if label in symbols and label not in self.base_symbols:
                    raise AssemblyError("label %s defined twice" % label)
                symbols[label] = address
            if mnemonic == ".org":
                address = evaluate(operands[0], symbols)
                continue
            if mnemonic == ".equ":
                symbols[operands[0]] = evaluate(operands[1], symbols)
                continue
            sizes[number] = self.size(mnemonic, operands, symbols)
            address += 4 * sizes[number]

        # Emit words
        image = {}
        address = 0
        for number, (labels, mnemonic, operands) in enumerate(statements):
            if mnemonic == ".org":
                address = evaluate(operands[0], symbols)
                continue
            if mnemonic == ".equ" or mnemonic is None:
                continue
            words = self.encode(mnemonic, operands, symbols, address, sizes[number])
            for word in words:
                if address & 3 or not 0 <= address < 0x1000:
                    raise AssemblyError("word at bad address 0x%x" % address)
                if address >> 2 in image:
                    raise AssemblyError("two words at 0x%x" % address)
                image[address >> 2] = word & 0xFFFFFFFF
                address += 4
        self.symbols = symbols
        return image

    def parse(self, text):
        statements = []
        for line_number, raw in enumerate(text.splitlines(), 1):
            line = raw.split("#")[0].split("//")[0].strip()
            labels = []
            while True:
                match = re.match(r"([A-Za-z_.$][\w.$]*)\s*:(.*)", line)
                if not match:
                    break
                labels.append(match.group(1))
                line = match.group(2).strip()
            if not line:
                if labels:
                    statements.append((labels, None, []))
                continue
            parts = line.split(None, 1)
            mnemonic = parts[0].lower()
            operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []
            statements.append((labels, mnemonic, operands))
        return statements

    def size(self, mnemonic, operands, symbols):
        if mnemonic is None:
            return 0
        if mnemonic == "li":
            try:
                value = evaluate(operands[1], symbols)
            except KeyError:
                return 2
            return 1 if -2048 <= value <= 2047 else 2
        return 1

    def encode(self, mnemonic, operands, symbols, address, size):
        def value(text):
            try:
                return evaluate(text, symbols)
            except KeyError as missing:
                raise AssemblyError("unknown symbol %s" % missing)

        def target(text):
            return value(text) - address

        ops = operands

        # Expand directives and pseudo-instructions
        if mnemonic == ".word":
            return [value(ops[0]) & 0xFFFFFFFF]
        if mnemonic == "nop":
            return [encode_i(0, 0, 0, 0, 0x13)]
        if mnemonic == "li":
            rd = register(ops[0])
            number = value(ops[1])
            if size == 1:
                return [encode_i(number, 0, 0, rd, 0x13)]
            high, low = split_li(number)
            return [encode_u(high, rd, 0x37), encode_i(low, rd, 0, rd, 0x13)]
        if mnemonic == "mv":
            return [encode_i(0, register(ops[1]), 0, register(ops[0]), 0x13)]
        if mnemonic == "not":
            return [encode_i(-1, register(ops[1]), 4, register(ops[0]), 0x13)]
        if mnemonic == "neg":
            return [encode_r(0x20, register(ops[1]), 0, 0, register(ops[0]), 0x33)]
        if mnemonic == "seqz":
            return [encode_i(1, register(ops[1]), 3, register(ops[0]), 0x13)]
        if mnemonic == "snez":
            return [encode_r(0, register(ops[1]), 0, 3, register(ops[0]), 0x33)]
        if mnemonic == "j":
            return [encode_j(target(ops[0]), 0)]
        if mnemonic == "call":
            return [encode_j(target(ops[0]), 1)]
        if mnemonic == "jr":
            return [encode_i(0, register(ops[0]), 0, 0, 0x67)]
        if mnemonic == "ret":
            return [encode_i(0, 1, 0, 0, 0x67)]
        zero_branches = {"beqz": ("beq", False), "bnez": ("bne", False), "bltz": ("blt", False),
                         "bgez": ("bge", False), "blez": ("bge", True), "bgtz": ("blt", True)}
        if mnemonic in zero_branches:
            base, swap = zero_branches[mnemonic]
            rs = register(ops[0])
            rs1, rs2 = (0, rs) if swap else (rs, 0)
            return [encode_b(target(ops[1]), rs2, rs1, BRANCHES[base])]
        swapped_branches = {"bgt": "blt", "ble": "bge", "bgtu": "bltu", "bleu": "bgeu"}
        if mnemonic in swapped_branches:
            return [encode_b(target(ops[2]), register(ops[0]), register(ops[1]), BRANCHES[swapped_branches[mnemonic]])]

        # Encode RV32I
        if mnemonic in R_TYPE:
            funct3, funct7 = R_TYPE[mnemonic]
            return [encode_r(funct7, register(ops[2]), register(ops[1]), funct3, register(ops[0]), 0x33)]
        if mnemonic in I_TYPE:
            return [encode_i(value(ops[2]), register(ops[1]), I_TYPE[mnemonic], register(ops[0]), 0x13)]
        if mnemonic in SHIFT_IMMEDIATE:
            funct3, funct7 = SHIFT_IMMEDIATE[mnemonic]
            shamt = check_range(value(ops[2]), 0, 31, "shift amount")
            return [encode_r(funct7, shamt, register(ops[1]), funct3, register(ops[0]), 0x13)]
        if mnemonic in LOADS:
            offset, base = split_memory_operand(ops[1])
            return [encode_i(value(offset), register(base), LOADS[mnemonic], register(ops[0]), 0x03)]
        if mnemonic in STORES:
            offset, base = split_memory_operand(ops[1])
            return [encode_s(value(offset), register(ops[0]), register(base), STORES[mnemonic])]
        if mnemonic in BRANCHES:
            return [encode_b(target(ops[2]), register(ops[1]), register(ops[0]), BRANCHES[mnemonic])]
        if mnemonic == "jal":
            if len(ops) == 1:
                return [encode_j(target(ops[0]), 1)]
            return [encode_j(target(ops[1]), register(ops[0]))]
        if mnemonic == "jalr":
            if len(ops) == 1:
                return [encode_i(0, register(ops[0]), 0, 1, 0x67)]
            offset, base = split_memory_operand(ops[1])
            return [encode_i(value(offset), register(base), 0, register(ops[0]), 0x67)]
        if mnemonic == "lui":
            return [encode_u(value(ops[1]) << 12, register(ops[0]), 0x37)]
        if mnemonic == "auipc":
            return [encode_u(value(ops[1]) << 12, register(ops[0]), 0x17)]
        if mnemonic == "fence":
            return [0x0FF0000F]
        if mnemonic == "fence.i":
            return [0x0000100F]
        if mnemonic == "ecall":
            return [0x00000073]
        if mnemonic == "ebreak":
            return [0x00100073]

        # Encode vector operations
        name, _, sources = mnemonic.partition(".")
        if name in VECTOR_OPERATIONS:
            match = re.fullmatch(r"([rwt])\.([nrls])", sources)
            if not match:
                raise AssemblyError("%s needs .A.B sources" % mnemonic)
            opcode, func = VECTOR_OPERATIONS[name]
            return [encode_vector(opcode, func, A_SOURCES[match.group(1)], B_SOURCES[match.group(2)],
                                  register(ops[0]), register(ops[1]), value(ops[2]))]
        if mnemonic in VECTOR_STORES:
            return [encode_vector(0x2B, VECTOR_STORES[mnemonic], 0, 0, register(ops[0]), 0, value(ops[1]))]
        if mnemonic in VECTOR_OUTPUTS:
            last = 0
            if ops:
                last = 1 if ops[0] == "last" else value(ops[0])
            return [encode_vector(0x2B, VECTOR_OUTPUTS[mnemonic], 0, 0, 0, 0, last)]
        if mnemonic in VECTOR_MOVES:
            lane = check_range(value(ops[1]), 0, 15, "lane")
            return [encode_vector(0x2B, VECTOR_MOVES[mnemonic], 0, 0, 0, lane, register(ops[0]))]
        raise AssemblyError("unknown mnemonic %r" % mnemonic)


def assemble(text, symbols=None):
    return Assembler(symbols).assemble(text)


# Build inbound packets, each beat a tuple (in_last, in_data)

def packet(header, data_beats):
    if not data_beats:
        return [(1, header)]
    beats = [(0, header)]
    beats += [(0, data) for data in data_beats[:-1]]
    beats.append((1, data_beats[-1]))
    return beats


def pack_lanes(lanes):
    value = 0
    for index, lane in enumerate(lanes):
        value |= (lane & 0xFFFF) << (16 * index)
    return value


def bank_write(bank, first_row, rows, extra_half=None, header_bits=0):
    """Write whole rows, and optionally the low half of one more row.

    A row of 16 lanes takes two beats, and a row of 8 lanes (the 8-lane
    derivative) takes one.
    """
    halves = []
    for lanes in rows:
        for first in range(0, len(lanes), 8):
            halves.append(pack_lanes(lanes[first:first + 8]))
    if extra_half is not None:
        halves.append(pack_lanes(extra_half))
    header = header_bits | 1 | (bank << 8) | ((first_row & 0xFF) << 16)
    return packet(header, halves)


def config_write(address, value, header_bits=0, data_bits=0):
    return packet(header_bits | 2, [data_bits | (address & 0xFF) | ((value & 0xFFFFFFFF) << 32)])


def instruction_load(first_word, words, header_bits=0):
    if first_word % 4 or len(words) % 4:
        raise AssemblyError("instruction loads take whole groups of four words")
    beats = []
    for index in range(0, len(words), 4):
        beats.append(sum((words[index + i] & 0xFFFFFFFF) << (32 * i) for i in range(4)))
    return packet(header_bits | 3 | (first_word << 16), beats)


def pattern_value(selects):
    return sum((select & 0xF) << (4 * index) for index, select in enumerate(selects))


def pattern_load(first_index, patterns, header_bits=0, data_bits=0):
    beats = [data_bits | pattern_value(selects) for selects in patterns]
    return packet(header_bits | 4 | ((first_index & 0x7F) << 16), beats)


def rotations(lanes=16):
    return [[(i + r) % lanes for i in range(lanes)] for r in range(lanes)]


def image_packets(image, fill=0):
    """Instruction-load packets for an image, one packet per run of word groups."""
    groups = sorted({address >> 2 for address in image})
    packets = []
    run = []
    for group in groups:
        if run and group != run[-1] + 1:
            packets.append(run)
            run = []
        run.append(group)
    if run:
        packets.append(run)
    beats = []
    for run in packets:
        words = [image.get(4 * group + i, fill) for group in run for i in range(4)]
        beats += instruction_load(4 * run[0], words)
    return beats
