# Doha-VPE quad cluster model checks

import shutil
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_quad_cases as cases
import quad_model as qm
import vpe_asm as asm
from vpe_model import EVENT_ACCESS, EVENT_HALT, Vpe, signed

CASES_DIR = Path(__file__).resolve().parent.parent / "quad" / "tests" / "cases"


def expect_failure(check, *arguments):
    """Show that a check rejects a bad input."""
    with pytest.raises((AssertionError, qm.ChainError)):
        check(*arguments)


def landed(beats, bank=0):
    """Give the rows of one bank after a fresh PE model takes the beats, None where unwritten."""
    pe = Vpe(wb_status=True)
    for beat in beats:
        pe.inbound(*beat)
    return pe.banks[bank]


def half_rows(beats):
    return [qm.lanes_of_beat(data) for _, data in beats]


# Chained packet format

def check_chained_packets(stream):
    packets = qm.check_chained(stream)
    for packet in packets:
        assert len(packet) % 2 == 0
        assert [index for index, (last, _) in enumerate(packet) if last] == [len(packet) - 1]
    return packets


def test_chained_packets_have_whole_vectors():
    rows = [[16 * row + lane for lane in range(16)] for row in range(5)]
    stream = (qm.chained_config_write(0x04, 0x1234) + qm.chained_bank_write(1, 7, rows)
              + qm.chained_instruction_load(0, [0x13] * 8) + qm.chained_instruction_load(8, [0x13] * 4)
              + qm.chained_pattern_load(0, asm.rotations()) + qm.chained_pattern_load(20, asm.rotations()[:3]))
    packets = check_chained_packets(stream)
    assert [len(packet) for packet in packets] == [2, 1 + 2 * 5 + 1, 1 + 2 + 1, 1 + 1, 1 + 16 + 1, 1 + 3]

    # Reject a bank write without its pad, out_last on a vector's first beat and a cut packet
    expect_failure(check_chained_packets, asm.bank_write(1, 7, rows))
    expect_failure(check_chained_packets, asm.bank_write(1, 7, rows[:1], extra_half=[0] * 8)[:-1] + [(1, 0), (0, 0)])
    expect_failure(check_chained_packets, stream[:-2] + [(0, 0), (0, 0)])


def check_pad_half_row(beats, first, rows, pad):
    bank = landed(beats)
    for index, row in enumerate(rows):
        assert bank[first + index] == row
    assert bank[first + len(rows)][:8] == pad
    assert bank[first + len(rows)][8:] == [None] * 8


def test_bank_write_carries_a_pad_half_row():
    rows = [[(0x100 * row + lane) & 0xFFFF for lane in range(16)] for row in range(3)]
    pad = [0xAAAA] * 8
    beats = qm.chained_bank_write(0, 250, rows, pad)
    assert len(beats) == 1 + 2 * len(rows) + 1
    check_pad_half_row(beats, 250, rows, pad)

    # The pad of a write that ends at row 255 lands on row 0
    wrapped = qm.chained_bank_write(0, 253, rows, pad)
    assert landed(wrapped)[0][:8] == pad

    # A write one beat short leaves the last row's high half unwritten
    expect_failure(check_pad_half_row, beats[:-2] + [(1, beats[-2][1])], 250, rows, pad)


def check_result_lands(header_vector, result, bank_rows, first, aligned):
    if aligned:
        assert bank_rows[first] == result
    else:
        assert bank_rows[first] == header_vector[8:] + result[:8]
        assert bank_rows[first + 1][:8] == result[8:]


def test_result_after_a_header_lands_half_a_row_off():
    result = [(0x1111 * lane) & 0xFFFF for lane in range(16)]
    header_vector = cases.header_lanes(0, 40) + [0x5555] * 8

    # A program that sends its header vector and then a result vector, as the correlation does
    quad = qm.Quad()
    for k in range(2):
        quad.pes[k].patterns[0] = list(range(16))
    source = cases.PRELUDE + """\
    li s1, 0x1000
    vshuf.r.n s1, x0, 0
    vout
    vshuf.r.n s1, x0, 16
    vout last
    ecall
"""
    quad.pes[0].banks[1][0] = list(header_vector)
    quad.pes[0].banks[1][1] = list(result)
    for beat in asm.image_packets(asm.assemble(source)):
        quad.pes[0].inbound(*beat)
    quad.start(0)
    check_result_lands(header_vector, result, quad.pes[1].banks[0], 40, aligned=False)
    expect_failure(check_result_lands, header_vector, result, quad.pes[1].banks[0], 40, True)

    # The vectors of aligned_vectors land as whole rows
    header = qm.PACKET_BANK | (41 << 16)
    beats = []
    vectors = qm.aligned_vectors(header, [result], [0] * 8)
    for index, vector in enumerate(vectors):
        beats += qm.vector_beats(vector, index == len(vectors) - 1)
    check_result_lands(header_vector, result, landed(beats), 41, aligned=True)


def pipeline_east_rows(east, blocks):
    """Rows of each block from PE 3's packets, each a header, four rows and a pad in ten beats."""
    assert len(east) == 10 * blocks
    found = []
    for block in range(blocks):
        packet = half_rows(east[10 * block:10 * block + 10])
        assert packet[0] == cases.header_lanes(0, 0)
        found.append([packet[1 + 2 * row] + packet[2 + 2 * row] for row in range(cases.PIPELINE_ROWS)])
    return found


def pipeline_expected(case):
    """Each east row is the west row plus the four PEs' constant rows, modulo 2^16."""
    expected = []
    for rows in case.inputs:
        expected.append([[(rows[row][lane] + sum(case.constants[k][row][lane] for k in range(qm.PES))) & 0xFFFF
                          for lane in range(16)] for row in range(cases.PIPELINE_ROWS)])
    return expected


def check_pipeline_results(quad, case):
    assert pipeline_east_rows(quad.east, len(case.inputs)) == pipeline_expected(case)


def test_window_sender_lands_rows_aligned():
    case = cases.pipeline_case("aligned", 41, "test", 2)
    quad = qm.Quad()
    qm.boot(quad, qm.boot_streams(case.own)[0])
    chunks = [case.main[10 * block:10 * block + 10] for block in range(2)]
    qm.run_pipeline(quad, chunks)
    check_pipeline_results(quad, case)

    # A sender that leaves out the window's offset of 8 would land every row half a row off
    shifted = [(last, data) for last, data in quad.east]
    shifted = shifted[:1] + shifted[2:] + shifted[1:2]
    quad.east = shifted
    expect_failure(check_pipeline_results, quad, case)


# Loading through the chain

def check_loaded(quad, images, rows):
    for k in range(qm.PES):
        for address, word in images[k].items():
            assert quad.pes[k].imem[address] == word
        assert quad.pes[k].banks[1][5] == rows[k]


def test_every_pe_loads_through_the_chain():
    images = []
    rows = []
    own = []
    for k in range(qm.PES):
        image = asm.assemble("    li a0, %d\n    ecall\n" % (k + 1))
        row = [(0x1000 * k + lane) & 0xFFFF for lane in range(16)]
        images.append(image)
        rows.append(row)
        own.append(qm.chained_image(image) + qm.chained_bank_write(1, 5, [row]))
    streams = qm.boot_streams(own)
    for stream in streams:
        qm.check_chained(stream)
    assert len(streams[0]) > len(streams[1]) > len(streams[2]) > len(streams[3])

    quad = qm.Quad()
    qm.boot(quad, streams[0])
    check_loaded(quad, images, rows)
    assert [quad.events(k, qm.PHASE_BOOT) for k in range(qm.PES)] == [[EVENT_HALT]] * 3 + [[]]
    assert all(pe.config[0x00] == 0 for pe in quad.pes)

    # A control processor that never starts PE 2's forwarder leaves PE 3 unloaded
    broken = qm.Quad()
    broken.send(streams[0])
    for k in range(qm.PES - 2):
        broken.start(k)
    expect_failure(check_loaded, broken, images, rows)

    # A stream with a packet of odd length cannot be forwarded
    expect_failure(qm.chain_stream, [], asm.bank_write(0, 0, [rows[0]]))


@pytest.mark.parametrize("count", [1, 7, 8, 9, 15, 16, 17, 24, 25, 33])
def test_forwarder_sends_every_run_length(count):
    vectors = [[(count * 256 + 16 * index + lane) & 0xFFFF for lane in range(16)] for index in range(count)]
    stream = []
    for index, vector in enumerate(vectors):
        stream += qm.vector_beats(vector, index == count - 1)
    quad = qm.Quad()
    quad.pes[0].patterns[0] = list(range(16))
    for beat in qm.chain_stream([], stream):
        quad.pes[0].inbound(*beat)
    quad.pes[0].config[0x00] = qm.FORWARDER_BYTE
    quad.start(0)
    check_forwarded(quad.pes[0].out_beats, stream)
    expect_failure(check_forwarded, quad.pes[0].out_beats, stream[:-2])


def check_forwarded(received, stream):
    assert received == stream


# Flow control

def check_protocol_result(quad, reference):
    assert quad.east == reference.east


def test_stall_downstream_keeps_every_row_with_the_protocol():
    case = cases.pipeline_case("stall", 42, "test", 5)
    chunks = [case.main[10 * block:10 * block + 10] for block in range(5)]
    stream = qm.boot_streams(case.own)[0]

    reference = qm.Quad()
    qm.boot(reference, stream)
    qm.run_pipeline(reference, chunks)
    check_pipeline_results(reference, case)

    # PE 3 stalled for 12 steps: with the protocol PE 2 waits, and the result is the same
    held = qm.Quad()
    qm.boot(held, stream)
    qm.run_pipeline(held, chunks, protocol=True, stall={3: 12})
    check_protocol_result(held, reference)
    for k in range(qm.PES):
        codes = held.events(k, qm.PHASE_MAIN)
        assert codes == [qm.EVENT_TAKEN, EVENT_HALT] * 5

    # Without the protocol PE 2's next packets overwrite rows that PE 3 has not taken
    overrun = qm.Quad()
    qm.boot(overrun, stream)
    qm.run_pipeline(overrun, chunks, protocol=False, stall={3: 12})
    expect_failure(check_protocol_result, overrun, reference)

    # By the time PE 3 runs, PE 2 has written every block into the same rows, so each block sent is the last one
    found = pipeline_east_rows(overrun.east, 5)
    wanted = pipeline_expected(case)
    assert found == [wanted[4]] * 5


def test_error_in_a_middle_pe_holds_the_chain_with_the_protocol():
    case = cases.pipeline_case("error", 43, "test", 5, marker=(2, 1))
    chunks = [case.main[10 * block:10 * block + 10] for block in range(5)]
    stream = qm.boot_streams(case.own)[0]

    # The protocol holds PE 1 while PE 2 is stopped, and every result is the sum of the rows
    held = qm.Quad()
    qm.boot(held, stream)
    pipeline = qm.run_pipeline(held, chunks, protocol=True, restart_delay=10)
    assert pipeline.errors == [0, 0, 1, 0]
    assert held.events(2, qm.PHASE_MAIN)[2:5] == [EVENT_ACCESS, qm.EVENT_TAKEN, EVENT_HALT]
    check_pipeline_results(held, case)

    # Without it PE 1 sends its next block into PE 2's rows before PE 2 is started again
    overrun = qm.Quad()
    qm.boot(overrun, stream)
    qm.run_pipeline(overrun, chunks, protocol=False, restart_delay=10)
    expect_failure(check_pipeline_results, overrun, case)


def check_taken_order(source):
    """The taken event's store follows a vmvt that follows the last read of the block."""
    lines = [line.strip() for line in source.splitlines()]
    taken = lines.index("sw t2, 0(s11)")
    reads = [index for index, line in enumerate(lines) if line.startswith("vadd.r.r")]
    moves = [index for index, line in enumerate(lines[:taken]) if line.startswith("vmvt")]
    assert moves and max(reads) < moves[-1] < taken


def test_taken_event_comes_after_the_block_is_read():
    source = cases.pipeline_source(0)
    check_taken_order(source)
    expect_failure(check_taken_order, source.replace("    vmvt t0, 0\n", ""))


# Workload

def correlation(samples, coefficients, block):
    values = [signed(value, 16) for value in samples]
    weights = [signed(value, 16) for value in coefficients]
    return [sum(weights[tap] * values[16 * block + lane + tap] for tap in range(cases.TAPS)) & 0xFFFF
            for lane in range(16)]


def workload_results(east):
    """Decode PE 3's results and the results of PEs 2, 1 and 0 that its three drains carry.

    Each hop moves a result by one half-row, so drain n holds block b at half-rows 3 + n + 4b and 4 + n + 4b.
    """
    halves = half_rows(east)
    results = {3: [halves[4 * block + 2] + halves[4 * block + 3] for block in range(cases.WORKLOAD_BLOCKS)]}
    start = 4 * cases.WORKLOAD_BLOCKS
    for level, (first, last, _) in enumerate(cases.DRAIN_GROUPS):
        count = 2 * (last - first + 1)
        drain = halves[start:start + count]
        offset = 3 + level
        results[2 - level] = [drain[offset + 4 * block] + drain[offset + 1 + 4 * block]
                              for block in range(cases.WORKLOAD_BLOCKS)]
        start += count
    return results, halves[start:]


def check_workload(east, case, taps=cases.TAPS):
    results, notice = workload_results(east)
    for k in range(qm.PES):
        for block in range(cases.WORKLOAD_BLOCKS):
            expected = correlation(case.samples[k], case.coefficients[k][:taps] + [0] * (cases.TAPS - taps), block)
            assert results[k][block] == expected, "PE %d block %d" % (k, block)
    assert notice == [qm.lanes_of_beat(qm.PACKET_CONFIG), qm.lanes_of_beat(0x04 | (1 << 32))]


def test_workload_results_of_all_four_pes_leave_east():
    case = cases.workload_case()
    quad, _ = cases.run_workload_case(case, qm.boot_streams(case.own))
    check_workload(quad.east, case)
    for k in range(qm.PES):
        assert quad.events(k, qm.PHASE_MAIN) == [0x10 * (block + 1) for block in range(6)] + [EVENT_HALT]
    expect_failure(check_workload, quad.east, case, cases.TAPS - 1)


# Case files

def test_committed_cases_run_again(tmp_path):
    for name in ("pipeline", "error", "reset", "workload", "control"):
        assert qm.check_case(str(CASES_DIR / name)) == []

    # A copy with one expected beat changed fails
    for suffix in (".meta.hex", ".boot.hex", ".in.hex", ".out.hex", ".ev.hex"):
        shutil.copy(CASES_DIR / ("pipeline" + suffix), tmp_path / ("pipeline" + suffix))
    lines = (tmp_path / "pipeline.out.hex").read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    (tmp_path / "pipeline.out.hex").write_text("\n".join(lines) + "\n")
    assert qm.check_case(str(tmp_path / "pipeline")) != []
