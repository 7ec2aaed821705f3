#!/usr/bin/env python3
# Doha-VPE quad cluster model

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vpe_asm as asm
from vpe_model import EVENT_ACCESS, EVENT_HALT, EVENT_ILLEGAL, ModelError, Vpe, beat_line, read_beats, read_hex_lines

PES = 4
LANES = 16
HALF = 8
BANK_ROWS = 256
NOP = 0x00000013

# Cycles after cp_busy of the sending PE falls at the cluster's port, by which its last packet is written
LINK_MARGIN = 8

# Cycles that the cluster's registers add between a control input and a control output
CONTROL_LATENCY = 2

# Event codes of the programs that the cluster's cases run
EVENT_TAKEN = 0x30

# Kinds of case, in the first line of a case's meta file
KIND_PIPELINE = 1
KIND_WORKLOAD = 2
KIND_CONTROL = 3

# Phases of an expected event, in bits [15:12] of its line
PHASE_BOOT = 0
PHASE_MAIN = 1
PHASE_AFTER_RESET = 2
PHASE_EACH_START = 3

# Banks and rows that the forwarders may fill with the next PE's stream: bank, first and last data row.
# The row after the last one takes the pad half-row of the chained bank write.
PAYLOAD_REGIONS = [(0, 16, 254), (1, 16, 254), (2, 32, 254), (3, 64, 254)]
FORWARDER_BYTE = 0x800

PACKET_BANK = 1
PACKET_CONFIG = 2
PACKET_IMEM = 3
PACKET_PATTERN = 4


class ChainError(Exception):
    """A beat stream breaks the chained packet format."""


# Build chained packets, each a list of beats (in_last, in_data) of even length

def chained_bank_write(bank, first_row, rows, pad=None):
    """Write whole rows, with the pad half-row that makes the beat count even.

    The pad writes lanes 0 to 7 of row first_row + len(rows), modulo 256.
    """
    return asm.bank_write(bank, first_row, rows, extra_half=pad if pad is not None else [0] * HALF)


def chained_instruction_load(first_word, words, pad_word=NOP):
    """Load whole groups of four words, with a pad group of pad_word when the group count is even."""
    words = list(words)
    if (len(words) // 4) % 2 == 0:
        words += [pad_word] * 4
    return asm.instruction_load(first_word, words)


def chained_pattern_load(first_index, patterns, pad_pattern=None):
    """Load patterns, with one more (pad_pattern, at first_index + count) when the count is even."""
    patterns = list(patterns)
    if len(patterns) % 2 == 0:
        patterns.append(pad_pattern if pad_pattern is not None else patterns[0])
    return asm.pattern_load(first_index, patterns)


def chained_config_write(address, value):
    return asm.config_write(address, value)


def chained_image(image):
    """Instruction loads for an assembled image, one for each run of word groups, each of even length."""
    groups = sorted({address >> 2 for address in image})
    runs = []
    for group in groups:
        if runs and group == runs[-1][-1] + 1:
            runs[-1].append(group)
        else:
            runs.append([group])
    beats = []
    for run in runs:
        words = [image.get(4 * group + i, NOP) for group in run for i in range(4)]
        beats += chained_instruction_load(4 * run[0], words)
    return beats


def split_packets(beats):
    """Cut a beat stream into packets at each beat with in_last set."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0]:
            packets.append(current)
            current = []
    if current:
        raise ChainError("the stream ends inside a packet (%d beats after the last in_last)" % len(current))
    return packets


def check_chained(beats):
    """Check a stream that a PE can send: whole vectors, out_last only on a vector's second beat.

    Return its packets. A chained bank write must also carry its pad, so it has an odd number of data beats.
    """
    if len(beats) % 2:
        raise ChainError("%d beats, not a whole number of vectors" % len(beats))
    for index, (last, _) in enumerate(beats):
        if last and index % 2 == 0:
            raise ChainError("out_last on beat %d, the first beat of a vector" % index)
    packets = split_packets(beats)
    for number, packet in enumerate(packets):
        kind = packet[0][1] & 0xF
        if kind == PACKET_BANK and (len(packet) - 1) % 2 == 0:
            raise ChainError("bank write %d has %d data beats and no pad half-row" % (number, len(packet) - 1))
    return packets


def beats_to_vectors(beats):
    """Pair the beats of a chained stream into 16-lane vectors."""
    if len(beats) % 2:
        raise ChainError("%d beats, not a whole number of vectors" % len(beats))
    vectors = []
    for index in range(0, len(beats), 2):
        low = [(beats[index][1] >> (16 * lane)) & 0xFFFF for lane in range(HALF)]
        high = [(beats[index + 1][1] >> (16 * lane)) & 0xFFFF for lane in range(HALF)]
        vectors.append(low + high)
    return vectors


def lanes_of_beat(data):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(HALF)]


def aligned_vectors(header, rows, pad):
    """Give the vectors that a sender sends so that a bank write of rows lands aligned.

    Vector 0 holds the header beat and lanes 0 to 7 of row 0, vector j lanes 8 to 15 of row j - 1 and
    lanes 0 to 7 of row j, and the last vector lanes 8 to 15 of the last row and the pad half-row.
    """
    vectors = [lanes_of_beat(header) + list(rows[0][:HALF])]
    for index in range(1, len(rows)):
        vectors.append(list(rows[index - 1][HALF:]) + list(rows[index][:HALF]))
    vectors.append(list(rows[-1][HALF:]) + list(pad))
    return vectors


def vector_beats(vector, last):
    return [(0, asm.pack_lanes(vector[:HALF])), (1 if last else 0, asm.pack_lanes(vector[HALF:]))]


# Place a stream in the next PE's banks and write the forwarder that sends it on

def element_address(bank, row):
    return (bank << 12) | (row << 4)


def place_payload(vector_count, regions=PAYLOAD_REGIONS):
    """Give the bank and row of each vector of a stream, filling the regions in order."""
    places = []
    for bank, first, last in regions:
        for row in range(first, last + 1):
            if len(places) == vector_count:
                return places
            places.append((bank, row))
    if len(places) < vector_count:
        raise ChainError("a stream of %d vectors does not fit the payload regions" % vector_count)
    return places


def payload_packets(vectors, places):
    """Chained bank writes that put each vector of a stream at its place, one for each region."""
    beats = []
    start = 0
    while start < len(vectors):
        bank, first_row = places[start]
        end = start
        while end + 1 < len(vectors) and places[end + 1] == (bank, places[end][1] + 1):
            end += 1
        beats += chained_bank_write(bank, first_row, vectors[start:end + 1])
        start = end + 1
    return beats


def forwarder_source(packets, places):
    """Program that sends each vector from its place, with out_last on the vector that ends a packet."""
    lines = [".org 0x%x" % FORWARDER_BYTE, "forward:"]
    index = 0
    label = 0
    for packet in packets:
        count = len(packet) // 2
        vector = 0
        while vector < count:
            # Take the longest run of this packet that lies in consecutive rows of one bank
            bank, row = places[index + vector]
            run = 1
            while vector + run < count and places[index + vector + run] == (bank, row + run):
                run += 1
            ends_packet = vector + run == count
            lines.append("    li s0, 0x%x" % element_address(bank, row))
            # Loop over groups of eight, and leave at least one vector to carry out_last
            groups = (run - 1) // 8 if run > 16 else 0
            rest = run - 8 * groups
            if groups:
                lines.append("    li s1, %d" % groups)
                lines.append("forward_%d:" % label)
                for offset in range(8):
                    lines.append("    vshuf.r.n s0, x0, %d" % (16 * offset))
                    lines.append("    vout")
                lines.append("    addi s0, s0, 128")
                lines.append("    addi s1, s1, -1")
                lines.append("    bnez s1, forward_%d" % label)
                label += 1
            for offset in range(rest):
                lines.append("    vshuf.r.n s0, x0, %d" % (16 * offset))
                lines.append("    vout%s" % (" last" if ends_packet and offset == rest - 1 else ""))
            vector += run
        index += count
    lines.append("    ecall")
    return "\n".join(lines) + "\n"


def chain_stream(own_beats, next_stream=None):
    """Give the stream that loads one PE: its own packets, then the next PE's stream and its forwarder.

    Every packet is chained, so the stream can itself be sent by the PE before it.
    """
    beats = list(own_beats)
    if next_stream is not None:
        packets = check_chained(next_stream)
        vectors = beats_to_vectors(next_stream)
        places = place_payload(len(vectors))
        image = asm.assemble(forwarder_source(packets, places))
        # Give the forwarder's row reads the identity at PBASE 0
        beats += chained_pattern_load(0, [list(range(LANES))])
        beats += chained_config_write(0x00, FORWARDER_BYTE)
        beats += chained_image(image)
        beats += payload_packets(vectors, places)
    check_chained(beats)
    return beats


def boot_streams(own):
    """Give the stream for each PE, PE 3's innermost, from each PE's own packets."""
    streams = [None] * PES
    for k in reversed(range(PES)):
        streams[k] = chain_stream(own[k], streams[k + 1] if k + 1 < PES else None)
    return streams


# Four PE models joined by their ports

def reset_pe(pe):
    """Put a PE model into its state after reset: memories kept, registers and control cleared."""
    pe.config = {address: 0 for address in pe.config_masks}
    pe.sat = 0
    pe.sat_set_at = None
    pe.t = [None] * pe.lanes
    pe.acc = [None] * pe.lanes
    pe.regs = [0] + [None] * 31
    pe.pc = 0
    pe.running = False
    pe.error = False
    pe.finished = False
    pe.parser_state = "header"
    pe.packet_type = 0
    pe.packet_first = 0
    pe.packet_bank = 0
    pe.beat_index = 0


class Quad:
    """The cluster in the order in which the control processor acts.

    Each start runs a PE's program to its halt at once, and its outbound beats become the next PE's
    inbound beats, or the east port's. That order holds in the cluster wherever the chain protocol does.
    """

    def __init__(self):
        self.pes = [Vpe(wb_status=True) for _ in range(PES)]
        self.passed = [0] * PES
        self.east = []
        self.phase = PHASE_BOOT
        self.log = [[] for _ in range(PES)]

    def send(self, beats):
        """Offer beats on the west port, to PE 0."""
        for last, data in beats:
            self.pes[0].inbound(last, data)

    def pass_on(self, k):
        pe = self.pes[k]
        for beat in pe.out_beats[self.passed[k]:]:
            if k + 1 < PES:
                self.pes[k + 1].inbound(*beat)
            else:
                self.east.append(beat)
        self.passed[k] = len(pe.out_beats)

    def note_events(self, k, before):
        for code in self.pes[k].events[before:]:
            self.log[k].append((self.phase, code))

    def start(self, k, max_steps=200_000):
        """Start PE k and run it to its halt; return whether it ended with ecall."""
        pe = self.pes[k]
        before = len(pe.events)
        pe.run(max_steps=max_steps)
        self.pass_on(k)
        self.note_events(k, before)
        return pe.finished

    def run_steps(self, k, steps):
        """Start PE k and run a program that loops until halted, for a number of instructions."""
        pe = self.pes[k]
        before = len(pe.events)
        pe.start()
        for _ in range(steps):
            if not pe.running:
                break
            pe.step()
        self.pass_on(k)
        self.note_events(k, before)

    def halt(self, k):
        self.pes[k].running = False

    def reset(self):
        for pe in self.pes:
            reset_pe(pe)

    def events(self, k, phase=None):
        return [code for entry_phase, code in self.log[k] if phase is None or entry_phase == phase]

    def error(self, k):
        return self.pes[k].error


# The control processor's sequences

def boot(quad, stream):
    """Load all four PEs through the chain, then reset the cluster, which keeps the memories."""
    quad.phase = PHASE_BOOT
    quad.send(stream)
    for k in range(PES - 1):
        if not quad.start(k):
            raise ModelError("the forwarder of PE %d did not end with ecall" % k)
    quad.reset()
    quad.phase = PHASE_MAIN


class Pipeline:
    """The chain protocol's control processor for a pipeline of blocks, in discrete steps.

    PE 0 takes each block from the west port. PE k may start block b when it is halted with b blocks
    done, PE k - 1 has ended block b, and (with the protocol) PE k + 1 has taken block b - 1. PE 0's next
    block is written only after PE 0 has taken the last one. A stalled PE is not started while its stall
    lasts (a number of steps), and a PE that halts with an error is started again on the same block after
    restart_delay steps.
    """

    def __init__(self, quad, blocks, protocol=True, stall=None, restart_delay=0):
        self.quad = quad
        self.blocks = blocks
        self.protocol = protocol
        self.stall = stall or {}
        self.restart_delay = restart_delay
        self.done = [0] * PES
        self.taken = [0] * PES
        self.sent = 0
        self.errors = [0] * PES
        self.held_until = [0] * PES
        self.step = 0

    def ready(self, k, step):
        if self.done[k] >= len(self.blocks) or self.stall.get(k, 0) > step or self.held_until[k] > step:
            return False
        block = self.done[k]
        if k == 0:
            if self.sent <= block:
                return False
        elif self.done[k - 1] <= block:
            return False
        if self.protocol and k + 1 < PES and self.taken[k + 1] < block:
            return False
        return True

    def run(self, max_steps=1000):
        for step in range(max_steps):
            self.step = step
            if all(done == len(self.blocks) for done in self.done):
                return
            if self.sent < len(self.blocks) and (not self.protocol or self.taken[0] >= self.sent):
                self.quad.send(self.blocks[self.sent])
                self.sent += 1
            for k in reversed(range(PES)):
                if self.ready(k, step):
                    self.run_block(k)
        raise ModelError("the pipeline did not finish in %d steps" % max_steps)

    def run_block(self, k):
        before = len(self.quad.pes[k].events)
        ended = self.quad.start(k)
        codes = self.quad.pes[k].events[before:]
        self.taken[k] += codes.count(EVENT_TAKEN)
        if ended:
            self.done[k] += 1
        elif self.quad.error(k):
            self.errors[k] += 1
            self.held_until[k] = self.step + 1 + self.restart_delay
        else:
            raise ModelError("PE %d halted with neither ecall nor an error" % k)


def run_pipeline(quad, blocks, protocol=True, stall=None, restart_delay=0):
    pipeline = Pipeline(quad, blocks, protocol, stall, restart_delay)
    pipeline.run()
    return pipeline


def run_workload(quad, stream):
    """Start all four PEs together while the west port writes another bank of PE 0."""
    for k in range(PES):
        if k == 0:
            quad.send(stream)
        if not quad.start(k):
            raise ModelError("the workload of PE %d did not end with ecall" % k)


# Read a case and run it again

def read_meta(prefix):
    return [int(line, 16) for line in read_hex_lines(prefix + ".meta.hex")]


def read_events(prefix, count):
    lines = [int(line, 16) for line in read_hex_lines(prefix + ".ev.hex")][:count]
    return [(line >> 12, (line >> 8) & 0xF, line & 0xFF) for line in lines]


def check_case(prefix):
    """Run a case's beats through the model as the testbench drives them, and compare the results."""
    meta = read_meta(prefix)
    kind, boot_count, in_count, out_count, event_count, blocks, block_beats, reset_block = meta[:8]
    quad = Quad()
    boot(quad, read_beats(prefix + ".boot.hex", boot_count))
    main = read_beats(prefix + ".in.hex", in_count)
    if kind == KIND_PIPELINE:
        chunks = [main[block_beats * index:block_beats * (index + 1)] for index in range(blocks)]
        cut = reset_block or blocks
        run_pipeline(quad, chunks[:cut])
        if reset_block:
            quad.reset()
            quad.phase = PHASE_AFTER_RESET
            run_pipeline(quad, chunks[cut:])
    elif kind == KIND_WORKLOAD:
        run_workload(quad, main)
    else:
        # Run each PE's looping program from its start for the case's count of instructions
        quad.phase = PHASE_EACH_START
        for k in range(PES):
            quad.run_steps(k, blocks)
            quad.halt(k)
    failures = []
    expected_beats = read_beats(prefix + ".out.hex", out_count)
    if quad.east != expected_beats:
        failures.append("east beats differ (%d against %d expected)" % (len(quad.east), len(expected_beats)))
    expected = read_events(prefix, event_count)
    for k in range(PES):
        mine = [(phase, code) for phase, code in quad.log[k]]
        theirs = [(phase, code) for phase, pe, code in expected if pe == k]
        if mine != theirs:
            failures.append("events of PE %d differ (%d against %d expected)" % (k, len(mine), len(theirs)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run a quad cluster case through the model and compare it.")
    parser.add_argument("case", help="case path without suffix, for example quad/tests/cases/chain")
    arguments = parser.parse_args()
    failures = check_case(arguments.case)
    for failure in failures:
        print("FAIL %s" % failure)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
