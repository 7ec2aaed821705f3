# Doha-VPE 8-lane model checks

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vpe_asm as asm
import vpe_model
from vpe_model import EVENT_HALT, ModelError, Vpe, run_case, signed

LANE8_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases" / "lane8"

PRELUDE = ".equ EVENT, 0x1000\n"
REPORT = "    vmvt a0, 0\n"


def run_program(source, load=(), run=(), model=None):
    image = asm.assemble(PRELUDE + source)
    model = model or Vpe(wb_status=True, lanes=8)
    for beat in list(load) + asm.image_packets(image):
        model.inbound(*beat)
    model.run(list(run))
    return model


def element(pair, number):
    """Value that the counting banks hold at an element of a pair."""
    return (pair << 15) | (number % 4096)


def counting_banks():
    """Bank rows of 8 lanes that hold their own element numbers, pair 1 with bit 15 set."""
    beats = []
    for bank in range(4):
        rows = [[element(bank >> 1, 8 * (2 * row + (bank & 1)) + lane) for lane in range(8)] for row in range(256)]
        beats += asm.bank_write(bank, 0, rows)
    return beats


def rotations(pbase, select_bits=0, high_bits=0):
    return asm.pattern_load(pbase, [[select | select_bits for select in rotation] for rotation in asm.rotations(8)],
                            data_bits=high_bits)


def setup(pbase=0, select_bits=0, high_bits=0):
    return (counting_banks() + asm.config_write(0x01, pbase)
            + rotations(pbase, select_bits, high_bits))


def beat_lanes(beat):
    return [(beat[1] >> (16 * lane)) & 0xFFFF for lane in range(8)]


def out_vectors(model):
    return [beat_lanes(beat) for beat in model.out_beats]


def window_program(addresses):
    lines = []
    for address in addresses:
        lines += ["    li t1, 0x%x" % (address & 0xFFFFFFFF), "    vshuf.w.n t1, x0, 0", "    vout"]
    return "\n".join(lines + ["    ecall", ""])


def test_a_row_of_8_lanes_is_one_beat_and_rows_wrap():
    rows = [[0x1000 * row + lane for lane in range(8)] for row in range(3)]
    beats = asm.bank_write(1, 254, rows)
    assert len(beats) == 4
    model = Vpe(lanes=8)
    for beat in beats:
        model.inbound(*beat)
    assert model.banks[1][254] == rows[0]
    assert model.banks[1][255] == rows[1]
    assert model.banks[1][0] == rows[2]


def test_outbound_vector_is_one_beat_with_out_last():
    source = "    li t0, 0x1234\n    vbcast.r.s x0, t0, 0\n    vout\n    vout last\n    ecall\n"
    model = run_program(source)
    assert model.out_beats == [(0, 0x1234_1234_1234_1234_1234_1234_1234_1234),
                               (1, 0x1234_1234_1234_1234_1234_1234_1234_1234)]


@pytest.mark.parametrize("bank, row", [(0, 0), (1, 17), (2, 128), (3, 255)])
def test_row_access_takes_bank_from_bits_12_11_and_row_from_bits_10_3(bank, row):
    address = 0x800 * bank + 8 * row
    source = "\n".join(["    li t1, 0x%x" % (address + offset) + "\n    vshuf.r.n t1, x0, 0\n    vout"
                        for offset in (0, 5, 7, 0x2000, 0xFFFFE000)] + ["    ecall", ""])
    model = run_program(source, load=setup())
    pair_row = 2 * row + (bank & 1)
    expected = [element(bank >> 1, 8 * pair_row + lane) for lane in range(8)]
    assert out_vectors(model) == [expected] * 5


@pytest.mark.parametrize("pair", [0, 1])
@pytest.mark.parametrize("pair_row", [0, 37, 100, 510, 511])
def test_windows_at_every_r(pair, pair_row):
    addresses = [0x1000 * pair + 8 * pair_row + r for r in range(8)]
    model = run_program(window_program(addresses), load=setup(pbase=0x7D))
    for r, lanes in enumerate(out_vectors(model)):
        start = 8 * pair_row + r
        assert lanes == [element(pair, start + i) for i in range(8)], "r = %d" % r


def test_window_from_pair_row_511_wraps_to_pair_row_0():
    model = run_program(window_program([0x1000 + 8 * 511 + 6]), load=setup())
    assert out_vectors(model) == [[element(1, 4094), element(1, 4095)] + [element(1, i) for i in range(6)]]


def test_window_ignores_bit_13_and_above():
    base = 8 * 201 + 3
    model = run_program(window_program([base, base + 0x2000, base + 0xFFFFE000]), load=setup())
    vectors = out_vectors(model)
    assert vectors[0] == [element(0, base + i) for i in range(8)]
    assert vectors[1] == vectors[0]
    assert vectors[2] == vectors[0]


def test_window_uses_pattern_pbase_plus_r_modulo_128():
    # Put the rotations at 0x7C, so that r = 4 to 7 wrap to patterns 0 to 3
    model = run_program(window_program([8 * 40 + r for r in range(8)]), load=setup(pbase=0x7C))
    for r, lanes in enumerate(out_vectors(model)):
        assert lanes == [element(0, 8 * 40 + r + i) for i in range(8)]


def test_select_bit_3_and_pattern_bits_63_32_are_ignored():
    load = setup(pbase=0x10, select_bits=8, high_bits=0xFFFFFFFF << 32)
    model = run_program(window_program([8 * 9 + r for r in range(8)]), load=load)
    for r, lanes in enumerate(out_vectors(model)):
        assert lanes == [element(0, 8 * 9 + r + i) for i in range(8)]


def test_window_with_another_pattern_picks_from_the_merged_rows():
    # Pattern PBASE + 3 reverses the lanes; merged lane j is from pair row a when j >= 3
    load = setup() + asm.pattern_load(3, [[7, 6, 5, 4, 3, 2, 1, 0]])
    model = run_program(window_program([8 * 20 + 3]), load=load)
    merged = [element(0, 8 * 20 + j) if j >= 3 else element(0, 8 * 21 + j) for j in range(8)]
    assert out_vectors(model) == [merged[::-1]]


@pytest.mark.parametrize("bank", range(4))
@pytest.mark.parametrize("row", [6, 7])
def test_lane_broadcast_takes_lane_eb_2_0(bank, row):
    address = 0x800 * bank + 8 * row
    source = "    li t2, 0x%x\n" % address
    source += "".join("    vbcast.t.l x0, t2, %d\n    vout\n" % lane for lane in range(8))
    source += "    ecall\n"
    model = run_program(source, load=setup())
    pair_row = 2 * row + (bank & 1)
    for lane, lanes in enumerate(out_vectors(model)):
        assert lanes == [element(bank >> 1, 8 * pair_row + lane)] * 8


def test_lane_broadcast_at_eb_plus_8_is_lane_0_of_the_next_row():
    source = "    li t2, 0x%x\n    vbcast.t.l x0, t2, 8\n    vout\n    ecall\n" % (0x1000 + 8 * 30 + 0)
    model = run_program(source, load=setup())
    assert out_vectors(model) == [[element(1, 8 * 62)] * 8]


def test_correlation_step_8_takes_coefficient_8_and_the_next_window():
    coefficients = [[3 * k + 1 for k in range(8 * row, 8 * row + 8)] for row in range(2)]
    load = setup() + asm.bank_write(2, 0, coefficients)
    source = "    li s0, 0x%x\n    li s1, 0x1000\n" % (8 * 4 + 2)
    source += "".join("    vmacz.w.l s0, s1, %d\n    vouta\n" % k for k in (7, 8, 9))
    source += "    ecall\n"
    model = run_program(source, load=load)
    start = 8 * 4 + 2
    for vector, k in zip(out_vectors(model), (7, 8, 9)):
        assert vector == [(element(0, start + k + i) * (3 * k + 1)) & 0xFFFF for i in range(8)]


@pytest.mark.parametrize("lane", range(16))
def test_vmvt_and_vmva_read_lane_inst_22_20(lane):
    source = ("    li t1, 0x%x\n    vshuf.w.n t1, x0, 0\n    vlda.w.n t1, x0, 1\n" % (0x1000 + 8 * 77 + 5)
              + "    vmvt a0, %d\n    vmva a1, %d\n    ecall\n" % (lane, lane))
    model = run_program(source, load=setup())
    assert model.regs[10] == signed(element(1, 8 * 77 + 5 + lane % 8), 16) & 0xFFFFFFFF
    assert model.regs[11] == signed(element(1, 8 * 77 + 6 + lane % 8), 16) & 0xFFFFFFFF
    assert model.events == [EVENT_HALT]
    assert not model.error


def test_lane_field_bit_23_sets_only_bit_23():
    word = asm.assemble("    vmvt a0, 11\n    vmva a1, 3\n")
    assert word[0] ^ asm.assemble("    vmvt a0, 3\n")[0] == 1 << 23
    assert (word[1] >> 20) & 0xF == 3


def test_reduction_is_three_shuffle_and_adds():
    values = [1000 * lane - 3000 for lane in range(8)]
    load = asm.config_write(0x01, 0x7C) + rotations(0x7C) + asm.bank_write(3, 5, [[v & 0xFFFF for v in values]])
    source = ("    li t1, 0x%x\n    vshuf.r.n t1, x0, 0\n" % (0x1800 + 8 * 5)
              + "".join("    vadd.t.n x0, x0, %d\n" % ((0x7C + r) % 128) for r in (4, 2, 1))
              + "    vmvt a0, 0\n    vmvt a1, 8\n    vmvt a2, 5\n    ecall\n")
    model = run_program(source, load=load)
    total = signed(sum(values), 16) & 0xFFFFFFFF
    assert model.regs[10] == total
    assert model.regs[11] == total
    assert model.regs[12] == total


def test_store_and_load_at_13_bit_addresses():
    source = ("    li t0, 0x4321\n    vbcast.r.s x0, t0, 0\n    li t1, 0x%x\n    vst t1, 0\n" % (0x6000 + 0x1800 + 8 * 9)
              + "    li t2, 0x%x\n    vshuf.r.n t2, x0, 0\n    vout\n    ecall\n" % (0x1800 + 8 * 9 + 4))
    model = run_program(source, load=setup())
    assert model.banks[3][9] == [0x4321] * 8
    assert out_vectors(model) == [[0x4321] * 8]


def test_wb_status_is_set_at_8_lanes():
    load = (asm.config_write(0x01, 0) + rotations(0) + asm.config_write(0x02, 0x100)
            + asm.bank_write(0, 0, [[0x4000] * 8]))
    source = ("    li t1, 0x110C\n    li t0, 4\n    vmacz.r.s x0, t0, 0\n    vouta\n" + "    nop\n" * 5
              + "    lw a0, 0(t1)\n    ecall\n")
    model = run_program(source, load=load)
    assert model.regs[10] == 1
    assert out_vectors(model) == [[0x7FFF] * 8]


def test_16_lane_model_keeps_two_beats_a_row_and_a_vector():
    model = Vpe()
    for beat in asm.bank_write(0, 3, [list(range(16))]):
        model.inbound(*beat)
    assert model.banks[0][3] == list(range(16))
    assert model.address_mask == 0x3FFF
    assert Vpe(lanes=8).address_mask == 0x1FFF


def test_other_lane_counts_are_refused():
    with pytest.raises(ValueError):
        Vpe(lanes=4)


def lane8_case_names():
    return sorted(path.name[:-len(".meta.hex")] for path in LANE8_DIR.glob("*.meta.hex"))


def test_the_derivative_has_its_cases():
    names = set(lane8_case_names())
    released = {"workload", "eco_isa", "vecops", "hazard", "eco_packets", "imemload", "stallvr", "idle",
                "lat_lda0", "lat_lda1", "lat_sadd16", "lat_sadd48", "eco_round", "eco_roundsat", "eco_roundshift",
                "eco_roundclear", "eco_roundswitch", "eco_workload"}
    assert released | {"lanes"} <= names


@pytest.mark.parametrize("name", lane8_case_names())
def test_lane8_case_files_match_the_model(name):
    prefix = str(LANE8_DIR / name)
    meta, model = run_case(prefix, rate=8.0, eco=True, wb_status=True, lanes=8)
    expected_beats = vpe_model.read_beats(prefix + ".out.hex", meta[2])
    expected_events = [int(line, 16) for line in vpe_model.read_hex_lines(prefix + ".ev.hex")][:meta[3]]
    assert model.out_beats == expected_beats
    assert model.events == expected_events
    assert model.flags() == meta[4]


def case_results(model_class, name):
    """Run a case of tests/cases/lane8 on a model, or give None where the model refuses it."""
    prefix = str(LANE8_DIR / name)
    meta = [int(line, 16) for line in vpe_model.read_hex_lines(prefix + ".meta.hex")]
    model = model_class(True, True, 8)
    try:
        for beat in vpe_model.read_beats(prefix + ".load.hex", meta[0]):
            model.inbound(*beat)
        model.run(vpe_model.read_beats(prefix + ".run.hex", meta[1]), 8.0)
    except (ModelError, IndexError):
        return None
    expected = (vpe_model.read_beats(prefix + ".out.hex", meta[2]),
                [int(line, 16) for line in vpe_model.read_hex_lines(prefix + ".ev.hex")][:meta[3]], meta[4])
    return (model.out_beats, model.events, model.flags()) == expected


class FourBitLaneFieldVpe(Vpe):
    """Keeps the 16-lane PE's lane field, so that lane 8 + j is illegal."""

    def vector(self, inst, opcode):
        if opcode == vpe_model.OPCODE_CUSTOM1 and inst >> 29 in (6, 7) and inst >> 23 & 1:
            raise vpe_model.Trap(vpe_model.EVENT_ILLEGAL)
        return super().vector(inst, opcode)


class FourteenBitAddressVpe(Vpe):
    """Keeps a 14-bit element address, whose bit 13 picks the pair of a window."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.address_mask = 0x3FFF

    def operand_a(self, asrc, ea):
        if asrc == 1:
            ea = (ea & 0xFFF) | (((ea >> 13) & 1) << 12)
        return super().operand_a(asrc, ea & 0x1FFF)

    def operand_b(self, bsrc, rs2, imm, a_rows):
        self.address_mask = 0x1FFF
        lanes = super().operand_b(bsrc, rs2, imm, a_rows)
        self.address_mask = 0x3FFF
        return lanes


class FourBitSelectVpe(Vpe):
    """Reads lane selects of 4 bits, so that a select with bit 3 set names a lane past 7."""

    def data_beat(self, data):
        super().data_beat(data)
        if self.packet_type == vpe_model.PACKET_PATTERN:
            index = (self.packet_first + self.beat_index) % vpe_model.PATTERNS
            self.patterns[index] = [(data >> (4 * i)) & 0xF for i in range(8)]


class WrongBroadcastLaneVpe(Vpe):
    """Takes the broadcast lane from EB[3:1], one bit too high."""

    def operand_b(self, bsrc, rs2, imm, a_rows):
        lanes = super().operand_b(bsrc, rs2, imm, a_rows)
        if bsrc != 2:
            return lanes
        eb = (self.read_reg(rs2) + imm) & self.address_mask
        row = self.banks[eb >> 11][(eb >> 3) & 0xFF]
        return [row[(eb >> 1) & 7]] * 8


def test_lanes_case_passes_on_the_model():
    assert case_results(Vpe, "lanes")


@pytest.mark.parametrize("model_class", [FourBitLaneFieldVpe, FourteenBitAddressVpe, FourBitSelectVpe,
                                         WrongBroadcastLaneVpe])
def test_lanes_case_rejects_models_that_break_the_derivative_rules(model_class):
    assert not case_results(model_class, "lanes")
