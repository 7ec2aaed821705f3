# Doha-VPE reference model checks

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vpe_asm as asm
import vpe_model
from vpe_model import EVENT_ACCESS, EVENT_HALT, EVENT_ILLEGAL, Vpe, run_case, signed, write_back_value

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

PRELUDE = ".equ EVENT, 0x1000\n"


def run_program(source, load=(), run=(), model_class=Vpe):
    image = asm.assemble(PRELUDE + source)
    model = model_class()
    for beat in list(load) + asm.image_packets(image):
        model.inbound(*beat)
    model.run(list(run))
    return model


def counting_banks():
    """Bank rows that hold their own element numbers, pair 1 with bit 15 set."""
    beats = []
    for bank in range(4):
        rows = []
        for row in range(256):
            pair_row = 2 * row + (bank & 1)
            rows.append([((bank >> 1) << 15) | (16 * pair_row + lane) for lane in range(16)])
        beats += asm.bank_write(bank, 0, rows)
    return beats


def check_sra_and_compares(model_class):
    model = run_program(
        "    li a1, 0x80000010\n"
        "    srai a2, a1, 4\n"
        "    li t0, 36\n"
        "    sra a3, a1, t0\n"
        "    srl a4, a1, t0\n"
        "    li t1, 1\n"
        "    li t2, -1\n"
        "    sltu a5, t1, t2\n"
        "    slt a6, t1, t2\n"
        "    sltiu a7, t1, -1\n"
        "    ecall\n",
        model_class=model_class,
    )
    assert model.regs[12] == 0xF8000001
    assert model.regs[13] == 0xF8000001
    assert model.regs[14] == 0x08000001
    assert model.regs[15] == 1
    assert model.regs[16] == 0
    assert model.regs[17] == 1
    assert model.events == [EVENT_HALT]


class WrongShiftVpe(Vpe):
    """A model whose sra shifts in zeros, which the checks must reject."""

    def alu_register(self, funct3, funct7, a, b):
        if funct7 == 0x20 and funct3 == 5:
            return a >> (b & 0x1F)
        return super().alu_register(funct3, funct7, a, b)

    def alu_immediate(self, funct3, funct7, shamt, a, imm):
        if funct3 == 5 and funct7 == 0x20:
            return a >> shamt
        return super().alu_immediate(funct3, funct7, shamt, a, imm)


def test_sra_and_compares():
    check_sra_and_compares(Vpe)


def test_checks_reject_a_wrong_model():
    with pytest.raises(AssertionError):
        check_sra_and_compares(WrongShiftVpe)


def test_load_extension_and_store_merge():
    model = run_program(
        "    li a1, 0x11223344\n"
        "    sw a1, 0x20(x0)\n"
        "    li a2, 0x1280\n"
        "    sb a2, 0x22(x0)\n"
        "    lw s0, 0x20(x0)\n"
        "    lb s1, 0x22(x0)\n"
        "    lbu s2, 0x22(x0)\n"
        "    lh s3, 0x22(x0)\n"
        "    li a3, 0xBEEF\n"
        "    sh a3, 0x20(x0)\n"
        "    lw s4, 0x20(x0)\n"
        "    lh s5, 0x20(x0)\n"
        "    lhu s6, 0x20(x0)\n"
        "    ecall\n"
    )
    assert model.regs[8] == 0x11803344
    assert model.regs[9] == 0xFFFFFF80
    assert model.regs[18] == 0x80
    assert model.regs[19] == 0x1180
    assert model.regs[20] == 0x1180BEEF
    assert model.regs[21] == 0xFFFFBEEF
    assert model.regs[22] == 0xBEEF


def test_jalr_clears_bit_zero_and_links():
    model = run_program(
        "    li t1, target + 1\n"
        "    jalr t1, 0(t1)\n"
        "    li a0, 1\n"
        "target:\n"
        "    ecall\n"
    )
    assert model.regs[6] == 8 + 4
    assert model.regs[10] is None


def test_windows_in_both_pairs():
    load = counting_banks() + asm.config_write(0x01, 0x7C) + asm.pattern_load(0x7C, asm.rotations())
    model = run_program(
        "    li t1, 16 * 3 + 5\n"
        "    vshuf.w.n t1, x0, 0\n"
        "    vst x0, 0x40\n"
        "    li t1, 0x2000 + 16 * 511 + 12\n"
        "    vshuf.w.n t1, x0, 0\n"
        "    ecall\n",
        load=load,
    )
    assert model.banks[0][4] == [16 * 3 + 5 + i for i in range(16)]
    expected = [0x8000 | ((16 * 511 + 12 + i) % 8192) for i in range(16)]
    assert model.t == expected
    assert model.t[:4] == [0x9FFC, 0x9FFD, 0x9FFE, 0x9FFF]
    assert model.t[4] == 0x8000


def test_window_with_another_pattern():
    reverse = [15 - i for i in range(16)]
    load = counting_banks() + asm.config_write(0x01, 0) + asm.pattern_load(3, [reverse])
    model = run_program(
        "    vshuf.w.n x0, x0, 0x23\n"
        "    ecall\n",
        load=load,
    )
    merged = [32 + j if j >= 3 else 48 + j for j in range(16)]
    assert model.t == [merged[15 - i] for i in range(16)]


def test_multiply_accumulate_and_write_back():
    row = [(-3) & 0xFFFF, 2, 0x7FFF, 0x8000] + [0] * 12
    load = asm.bank_write(1, 7, [row]) + asm.config_write(0x01, 0) + asm.pattern_load(0, asm.rotations())
    load += asm.config_write(0x02, 3)
    model = run_program(
        "    li a1, -2\n"
        "    li a2, 0x1070\n"
        "    vmacz.r.s a2, a1, 0\n"
        "    vmva s0, 0\n"
        "    vmva s1, 2\n"
        "    li a1, 0x7FFF\n"
        "    vmac.r.s a2, a1, 0\n"
        "    vouta last\n"
        "    ecall\n",
        load=load,
    )
    assert model.regs[8] == 6
    assert model.regs[9] == (-65534) & 0xFFFFFFFF
    assert [signed(value, 40) for value in model.acc[:4]] == [6 - 3 * 32767, -4 + 2 * 32767,
                                                              -65534 + 32767 * 32767, 65536 - 32768 * 32767]
    lanes = [(signed(value, 40) >> 3) & 0xFFFF for value in model.acc]
    assert lanes[0] == 0xD001
    assert model.out_beats[0][1] & 0xFFFF == 0xD001
    assert model.out_beats[1] == (1, 0)


def test_accumulator_wraps_at_forty_bits():
    load = asm.bank_write(0, 0, [[0x8000] * 16]) + asm.config_write(0x01, 0) + asm.pattern_load(0, asm.rotations())
    load += asm.config_write(0x02, 24)
    model = run_program(
        "    li a1, 0\n"
        "    vmacz.r.s x0, a1, 0\n"
        "    li a1, 0x8000\n"
        "    li a2, 512\n"
        "loop:\n"
        "    vmac.r.s x0, a1, 0\n"
        "    addi a2, a2, -1\n"
        "    bnez a2, loop\n"
        "    vmva s0, 5\n"
        "    vouta\n"
        "    ecall\n",
        load=load,
    )
    assert model.acc[5] == 1 << 39
    assert model.regs[8] == 0
    assert model.out_beats[0][1] == int("8000" * 8, 16)


def test_operand_b_follows_operand_a_in_one_bank():
    rows = [[16 * row + lane for lane in range(16)] for row in range(16)]
    load = asm.bank_write(1, 0, rows) + asm.config_write(0x01, 0) + asm.pattern_load(0, asm.rotations())
    model = run_program(
        "    li t1, 0x1030\n"
        "    li t2, 0x1090\n"
        "    vadd.r.r t1, t2, 0\n"
        "    li t3, 0x100\n"
        "    vst t3, 0\n"
        "    vadd.r.l t1, t2, 5\n"
        "    ecall\n",
        load=load,
    )
    assert model.banks[0][16] == [2 * (48 + lane) for lane in range(16)]
    assert model.t == [48 + lane + 53 for lane in range(16)]


def test_shuffle_of_t_uses_the_address_as_pattern():
    load = asm.bank_write(0, 0, [list(range(100, 116))]) + asm.pattern_load(0, asm.rotations())
    load += asm.config_write(0x01, 0)
    model = run_program(
        "    vshuf.r.n x0, x0, 0\n"
        "    li t1, 0x3F80\n"
        "    vadd.t.n t1, x0, 2\n"
        "    ecall\n",
        load=load,
    )
    assert model.t == [100 + i + 100 + (i + 2) % 16 for i in range(16)]


def test_packets():
    model = Vpe()
    beats = []
    beats += asm.bank_write(2, 10, [[1] * 16, [2] * 16])
    beats += asm.bank_write(2, 10, [[3] * 16], extra_half=[4] * 8)
    beats += asm.bank_write(1, 255, [[5] * 16, [6] * 16])
    beats += [(0, 0x0), (0, 0x1 | (3 << 8)), (0, 7), (1, 7)]
    beats += asm.config_write(0x00, 0xFFFFFFFF)
    beats += asm.config_write(0x03, 0x1234)
    beats += asm.instruction_load(1020, list(range(8)), header_bits=3 << 16)
    beats += asm.pattern_load(127, [[1] * 16, [2] * 16])
    for beat in beats:
        model.inbound(*beat)
    assert model.banks[2][10] == [3] * 16
    assert model.banks[2][11] == [4] * 8 + [2] * 8
    assert model.banks[1][255] == [5] * 16
    assert model.banks[1][0] == [6] * 16
    assert model.banks[3][0] == [None] * 16
    assert model.error
    assert model.read_config(0x00) == 0xFFC
    assert model.read_config(0x03) == 0
    assert model.imem[1020:1024] == [0, 1, 2, 3]
    assert model.imem[0:4] == [4, 5, 6, 7]
    assert model.patterns[127] == [1] * 16
    assert model.patterns[0] == [2] * 16


@pytest.mark.parametrize("body, code", [
    ("    .word 0\n", EVENT_ILLEGAL),
    ("    .word 0x0600000B\n", EVENT_ILLEGAL),
    ("    .word 0x00001073\n", EVENT_ILLEGAL),
    ("    .word 0x8800002B\n", EVENT_ILLEGAL),
    ("    li t0, 0x800\n    lw a0, 0(t0)\n", EVENT_ACCESS),
    ("    sh a0, 1(x0)\n", EVENT_ACCESS),
    ("    li t0, 0x1000\n    sb a0, 0(t0)\n", EVENT_ACCESS),
])
def test_errors_halt_the_core(body, code):
    model = run_program(
        "    li a0, 0x5A\n"
        + body +
        "    li t0, EVENT\n"
        "    sw a0, 0(t0)\n"
        "    ecall\n"
    )
    assert model.events == [code]
    assert model.error
    assert not model.running
    assert model.flags() == 2


def test_small_correlation():
    taps = 32
    samples = [((i * 37) % 201) - 100 for i in range(96)]
    coefficients = [((k * 53) % 91) - 45 for k in range(taps)]
    pair_rows = [[samples[16 * a + i] & 0xFFFF for i in range(16)] for a in range(6)]
    load = asm.bank_write(0, 0, pair_rows[0::2]) + asm.bank_write(1, 0, pair_rows[1::2])
    load += asm.bank_write(2, 0, [[c & 0xFFFF for c in coefficients[16 * r:16 * r + 16]] for r in range(2)])
    load += asm.config_write(0x01, 0x40) + asm.pattern_load(0x40, asm.rotations()) + asm.config_write(0x02, 2)
    source = "    li s0, 16\n    li s1, 0x2000\n    vmacz.w.l s0, s1, 0\n"
    source += "".join("    vmac.w.l s0, s1, %d\n" % k for k in range(1, taps))
    source += "    vouta last\n    ecall\n"
    model = run_program(source, load=load)
    expected = [(sum(coefficients[k] * samples[16 + i + k] for k in range(taps)) >> 2) & 0xFFFF for i in range(16)]
    low = [(model.out_beats[0][1] >> (16 * j)) & 0xFFFF for j in range(8)]
    high = [(model.out_beats[1][1] >> (16 * j)) & 0xFFFF for j in range(8)]
    assert low + high == expected
    assert model.out_beats[1][0] == 1


@pytest.mark.parametrize("shift, lane", [(0, 0xFC18), (3, 0xFF83), (26, 0xFFFF), (31, 0xFFFF)])
def test_write_back_shift_is_arithmetic(shift, lane):
    load = asm.bank_write(0, 0, [[(-1000) & 0xFFFF] * 16]) + asm.config_write(0x01, 0)
    load += asm.pattern_load(0, asm.rotations()) + asm.config_write(0x02, shift)
    model = run_program(
        "    vlda.r.n x0, x0, 0\n"
        "    vsta x0, 0x10\n"
        "    ecall\n",
        load=load,
    )
    assert model.banks[0][1] == [lane] * 16


def test_misaligned_jump_links_then_faults_at_fetch():
    model = run_program(
        "    li t0, 0x102\n"
        "    jalr ra, 0(t0)\n"
        "    ecall\n"
    )
    assert model.regs[1] == 8
    assert model.events == [EVENT_ILLEGAL]
    assert model.error


def test_every_system_instruction_with_funct3_zero_halts():
    model = run_program("    .word 0x10500073\n    .word 0\n")
    assert model.events == [EVENT_HALT]
    assert not model.error


# Write-back rounding of the late change

@pytest.mark.parametrize("acc, truncated, rounded", [
    (24, 1, 2),
    (40, 2, 2),
    (-24, -2, -2),
    (-40, -3, -2),
    (524280, 32767, 32767),
    (-524296, 32767, -32768),
])
def test_write_back_examples_at_shift_four(acc, truncated, rounded):
    assert write_back_value(acc & ((1 << 40) - 1), 4, False) == truncated & 0xFFFF
    assert write_back_value(acc & ((1 << 40) - 1), 4, True) == rounded & 0xFFFF


def reference_rounding(value, shift):
    """Round half to even (Python's rounding of a fraction), then saturate."""
    return max(-32768, min(32767, round(Fraction(value, 1 << shift))))


def check_rounding(function):
    rand = random.Random(21)
    checked = 0
    for shift in range(32):
        unit = 1 << shift
        values = [rand.randrange(-(1 << 39), 1 << 39) for _ in range(300)]
        values += [rand.randrange(-(1 << 16), 1 << 16) * unit + rand.randrange(unit) for _ in range(300)]
        values += [rand.randrange(-40000, 40000) * unit + (unit >> 1) + delta for delta in (-1, 0, 1) for _ in range(100)]
        values += [(1 << 39) - 1, -(1 << 39), 32767 * unit + (unit >> 1), -32768 * unit - (unit >> 1)]
        for value in values:
            if not -(1 << 39) <= value < (1 << 39):
                continue
            acc = value & ((1 << 40) - 1)
            assert function(acc, shift, True) == reference_rounding(value, shift) & 0xFFFF, (value, shift)
            assert function(acc, shift, False) == (value >> shift) & 0xFFFF, (value, shift)
            checked += 1
    assert checked >= 32 * 600


def round_half_up(acc, shift, rounding):
    if not rounding:
        return write_back_value(acc, shift, False)
    value = signed(acc, 40)
    return max(-32768, min(32767, (value + ((1 << shift) >> 1)) >> shift)) & 0xFFFF


def test_rounding_matches_the_reference_at_every_shift():
    check_rounding(write_back_value)


def test_rounding_check_rejects_round_half_up():
    with pytest.raises(AssertionError):
        check_rounding(round_half_up)


@pytest.mark.parametrize("eco, stored", [(False, 0x1F), (True, 0x11F)])
def test_wb_ctrl_keeps_round_only_in_the_eco_database(eco, stored):
    model = Vpe(eco)
    for beat in asm.config_write(0x02, 0xFFFFFFFF):
        model.inbound(*beat)
    assert model.read_config(0x02) == stored


@pytest.mark.parametrize("eco, lanes", [(False, [1, 2, -2, -3]), (True, [2, 2, -2, -2])])
def test_round_applies_to_stores_and_outbound_vectors(eco, lanes):
    row = [24, 40, (-24) & 0xFFFF, (-40) & 0xFFFF] + [0] * 12
    load = asm.bank_write(0, 0, [row]) + asm.config_write(0x01, 0) + asm.pattern_load(0, asm.rotations())
    load += asm.config_write(0x02, 0x104)
    model_class = Vpe if not eco else (lambda: Vpe(eco=True))
    model = run_program(
        "    vlda.r.n x0, x0, 0\n"
        "    vsta x0, 0x10\n"
        "    vouta last\n"
        "    ecall\n",
        load=load,
        model_class=model_class,
    )
    expected = [lane & 0xFFFF for lane in lanes] + [0] * 12
    assert model.banks[0][1] == expected
    assert [(model.out_beats[0][1] >> (16 * j)) & 0xFFFF for j in range(4)] == expected[:4]


# Committed cases against the model

def case_names():
    return sorted(path.name[:-len(".meta.hex")] for path in CASES_DIR.glob("*.meta.hex"))


def case_matches_files(name, write_back=write_back_value):
    saved = vpe_model.write_back_value
    vpe_model.write_back_value = write_back
    try:
        meta, model = run_case(str(CASES_DIR / name), rate=8.0, eco=name.startswith("eco_"))
    finally:
        vpe_model.write_back_value = saved
    expected_beats = vpe_model.read_beats(str(CASES_DIR / name) + ".out.hex", meta[2])
    expected_events = [int(line, 16) for line in vpe_model.read_hex_lines(str(CASES_DIR / name) + ".ev.hex")][:meta[3]]
    return model.out_beats == expected_beats and model.events == expected_events and model.flags() == meta[4]


@pytest.mark.parametrize("name", case_names())
def test_case_files_match_the_model(name):
    print("case %s" % name)
    assert case_matches_files(name)


def truncate(value, shift):
    return value >> shift


def half_away_from_zero(value, shift):
    half = (1 << shift) >> 1
    if value < 0:
        return max(-32768, -((-value + half) >> shift))
    return min(32767, (value + half) >> shift)


def no_saturation(value, shift):
    return round(Fraction(value, 1 << shift))


def saturate_before_rounding(value, shift):
    quotient = value >> shift
    dropped = value - (quotient << shift)
    half = (1 << shift) >> 1
    limited = max(-32768, min(32767, quotient))
    if shift and (dropped > half or (dropped == half and quotient & 1)):
        return min(32767, limited + 1)
    return limited


def half_up(value, shift):
    return max(-32768, min(32767, (value + ((1 << shift) >> 1)) >> shift))


@pytest.mark.parametrize("wrong", [truncate, half_up, half_away_from_zero, no_saturation, saturate_before_rounding])
def test_round_cases_reject_wrong_rounding(wrong):
    def write_back(acc, shift, rounding):
        if not rounding:
            return write_back_value(acc, shift, False)
        return wrong(signed(acc, 40), shift) & 0xFFFF

    caught = [name for name in ("eco_round", "eco_roundsat", "eco_roundshift", "eco_roundswitch")
              if not case_matches_files(name, write_back)]
    print("%s is caught by %s" % (wrong.__name__, ", ".join(caught)))
    assert caught


# WB_STATUS of the metal-only database

@pytest.mark.parametrize("value, shift, saturates", [
    (32767, 0, False),
    (32768, 0, True),
    (-32768, 0, False),
    (-32769, 0, True),
    (65533, 1, False),
    (65534, 1, False),
    (65535, 1, True),
    (-65535, 1, False),
    (-65536, 1, False),
    (-65537, 1, True),
    (-65538, 1, True),
    (524280, 4, True),
    (524279, 4, False),
    (524296, 4, True),
    (-524296, 4, True),
    ((1 << 39) - 1, 31, False),
    ((1 << 39) - 1, 23, True),
    (-(1 << 39), 24, False),
])
def test_saturation_at_the_edges_of_the_range(value, shift, saturates):
    acc = value & ((1 << 40) - 1)
    assert vpe_model.write_back_saturates(acc, shift, True) == saturates
    assert not vpe_model.write_back_saturates(acc, shift, False)


def clamped_by_value(acc, shift, rounding):
    """Saturation judged by the written value alone, which misses a quotient of -32769 rounded up."""
    if not rounding:
        return False
    value = signed(acc, 40)
    return reference_rounding(value, shift) != round(Fraction(value, 1 << shift))


def check_saturation(function):
    rand = random.Random(22)
    seen = set()
    for shift in range(32):
        unit = 1 << shift
        values = [rand.randrange(-(1 << 39), 1 << 39) for _ in range(100)]
        values += [limit * unit + offset for limit in (32767, 32768, -32768, -32769)
                   for offset in (0, 1, unit >> 1, (unit >> 1) + 1, unit - 1)]
        for value in values:
            if not -(1 << 39) <= value < (1 << 39):
                continue
            acc = value & ((1 << 40) - 1)
            saturates = function(acc, shift, True)
            result = signed(write_back_value(acc, shift, True), 16)
            quotient = value >> shift

            # Saturation writes a limit, anything else the rounded value within the range
            if saturates:
                assert result in (32767, -32768), (value, shift)
            else:
                assert result == reference_rounding(value, shift) == round(Fraction(value, 1 << shift)), (value, shift)
            assert saturates == (quotient < -32768 or round(Fraction(value, 1 << shift)) > 32767), (value, shift)
            assert not function(acc, shift, False)
            seen.add(saturates)
    assert seen == {False, True}


def test_saturation_matches_the_rounded_quotient_at_every_shift():
    check_saturation(vpe_model.write_back_saturates)


def test_saturation_check_rejects_a_judgement_by_value():
    with pytest.raises(AssertionError):
        check_saturation(clamped_by_value)


def wb_status_program(body, load=(), run=(), wb_ctrl=0x100, model_class=None):
    """Run a program on the metal-only database with operand rows in bank 0 and the identity pattern."""
    rows = [[0x4000 if lane == 3 else 0x0100 for lane in range(16)],
            [0xC000 if lane == 12 else 0xFF00 for lane in range(16)],
            [0x0100] * 16,
            [0x3FFF, 0x4000] + [0] * 14]
    beats = asm.bank_write(0, 0, rows) + asm.config_write(0x01, 0) + asm.pattern_load(0, asm.rotations())
    beats += asm.config_write(0x02, wb_ctrl)
    source = (
        "    .equ STATUS, 0x110C\n"
        "    li s7, STATUS\n"
        "    li t4, 4\n"
        "    li t5, -4\n"
        "    li s1, 0x1000\n"
        + body +
        "    ecall\n"
    )
    return run_program(source, load=beats + list(load), run=run,
                       model_class=model_class or (lambda: Vpe(wb_status=True)))


FIVE_NOPS = "    nop\n" * 5


@pytest.mark.parametrize("operation", ["vsta s1, 0", "vouta"])
def test_saturating_write_back_sets_sat(operation):
    model = wb_status_program(
        "    lw a0, 0(s7)\n"
        "    vmacz.r.s x0, t4, 0x00\n"
        "    %s\n" % operation
        + FIVE_NOPS +
        "    lw a1, 0(s7)\n"
    )
    assert model.regs[10] == 0
    assert model.regs[11] == 1
    assert model.read_config(0x03) == 1


@pytest.mark.parametrize("row, scalar, wb_ctrl", [
    (0x00, "t4", 0x000),
    (0x10, "t4", 0x000),
    (0x00, "t4", 0x104),
    (0x20, "t4", 0x100),
    (0x30, "t5", 0x101),
])
def test_write_back_without_saturation_leaves_sat_clear(row, scalar, wb_ctrl):
    model = wb_status_program(
        "    vmacz.r.s x0, %s, 0x%02x\n" % (scalar, row)
        + "    vsta s1, 0\n"
        "    vouta\n"
        + FIVE_NOPS +
        "    lw a1, 0(s7)\n",
        wb_ctrl=wb_ctrl,
    )
    assert model.regs[11] == 0


@pytest.mark.parametrize("scalar, expected", [("t4", 0x7FFF), ("t5", 0x8000)])
def test_rounding_to_the_limit_sets_sat(scalar, expected):
    # Row 3 lane 1 is 0x4000: times 4 at shift 1 gives 32768, times -4 gives a quotient of -32768,
    # and lane 0 (0x3FFF) times 4 gives 32766 and times -4 a quotient of -32766
    model = wb_status_program(
        "    vmacz.r.s x0, %s, 0x30\n" % scalar
        + "    vouta\n"
        + FIVE_NOPS +
        "    lw a1, 0(s7)\n",
        wb_ctrl=0x101,
    )
    assert [(model.out_beats[0][1] >> (16 * lane)) & 0xFFFF for lane in range(2)][1] == expected
    assert model.regs[11] == (1 if scalar == "t4" else 0)


def check_accumulator_alone(model_class):
    # Lane 3 of ACC is out of range, read by vmva and written back only through T
    model = wb_status_program(
        "    vmacz.r.s x0, t4, 0x00\n"
        "    vmva a0, 3\n"
        "    vbcast.r.s x0, t4, 0\n"
        "    vst s1, 0\n"
        "    vout\n"
        + FIVE_NOPS +
        "    lw a1, 0(s7)\n",
        model_class=model_class,
    )
    assert signed(model.acc[3], 40) == 0x10000
    assert model.regs[10] == 0x10000
    assert model.regs[11] == 0


def test_accumulator_alone_leaves_sat_clear():
    check_accumulator_alone(lambda: Vpe(wb_status=True))


CLEAR_WRITES = [
    ([(0x03, 0xFFFFFFFE)], 1),
    ([(0x07, 0xFFFFFFFF), (0x02, 0x101), (0x02, 0x100)], 1),
    ([(0x03, 0x00000001)], 0),
    ([(0x03, 0xFFFFFFFE), (0x03, 0xFFFFFFFF)], 0),
]


def check_clear(model_class, writes, sat):
    # Set SAT, halt, write the registers, then read WB_STATUS and WB_CTRL from a second program
    model = wb_status_program(
        "    vmacz.r.s x0, t4, 0x10\n"
        "    vsta s1, 0\n"
        "    ecall\n"
        ".org 0x200\n"
        "    li s7, STATUS\n"
        "    lw a1, 0(s7)\n"
        "    lw a2, -4(s7)\n",
        model_class=model_class,
    )
    assert model.read_config(0x03) == 1
    for address, value in writes + [(0x00, 0x200)]:
        for beat in asm.config_write(address, value):
            model.inbound(*beat)
    model.run()
    assert model.regs[11] == sat
    assert model.regs[12] == 0x100


@pytest.mark.parametrize("writes, sat", CLEAR_WRITES)
def test_clear_needs_bit_zero_of_a_write_to_wb_status(writes, sat):
    check_clear(lambda: Vpe(wb_status=True), writes, sat)


class SatFromAccumulatorVpe(Vpe):
    """A model that sets SAT from ACC and ROUND after every vector operation, with no write-back."""

    def vector(self, inst, opcode):
        super().vector(inst, opcode)
        shift = self.config[0x02] & 0x1F
        rounding = bool(self.config[0x02] & 0x100)
        if any(x is not None and vpe_model.write_back_saturates(x, shift, rounding) for x in self.acc):
            self.sat = 1


class ClearOnAnyWriteVpe(Vpe):
    """A model in which every write to WB_STATUS clears SAT, whatever bit 0 holds."""

    def write_config(self, address, value):
        super().write_config(address, value | 1 if address == 0x03 else value)


def check_every_clear(model_class):
    for writes, sat in CLEAR_WRITES:
        check_clear(model_class, writes, sat)


@pytest.mark.parametrize("model_class, check", [
    (SatFromAccumulatorVpe, check_accumulator_alone),
    (ClearOnAnyWriteVpe, check_every_clear),
])
def test_wb_status_checks_reject_wrong_models(model_class, check):
    with pytest.raises(AssertionError):
        check(lambda: model_class(wb_status=True))


def test_load_within_five_instructions_depends_on_timing():
    with pytest.raises(vpe_model.ModelError):
        wb_status_program(
            "    vmacz.r.s x0, t4, 0x00\n"
            "    vouta\n"
            + "    nop\n" * 4
            + "    lw a1, 0(s7)\n"
        )


@pytest.mark.parametrize("eco", [False, True])
def test_other_databases_read_zero_at_wb_status(eco):
    model = wb_status_program(
        "    vmacz.r.s x0, t4, 0x00\n"
        "    vouta\n"
        "    lw a1, 0(s7)\n",
        model_class=lambda: Vpe(eco=eco),
    )
    assert model.regs[11] == 0


@pytest.mark.parametrize("name", [name for name in case_names() if name not in ("isa", "packets")])
def test_cases_of_the_grade_keep_their_results_with_wb_status(name):
    meta, model = run_case(str(CASES_DIR / name), rate=8.0, eco=True, wb_status=True)
    expected_beats = vpe_model.read_beats(str(CASES_DIR / name) + ".out.hex", meta[2])
    expected_events = [int(line, 16) for line in vpe_model.read_hex_lines(str(CASES_DIR / name) + ".ev.hex")][:meta[3]]
    assert model.out_beats == expected_beats
    assert model.events == expected_events
    assert model.flags() == meta[4]
