"""Scan check script against small simulation logs and netlists."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "scan_check.py"


def write_case(folder, lengths, verdict, flops):
    log = folder / "scan.log"
    lines = [f"chain {chain} length {length}" for chain, length in enumerate(lengths)]
    log.write_text("\n".join(lines + [verdict]) + "\n")
    netlist = folder / "net.v"
    cells = [f"  SDFHx1_ASAP7_75t_R u{index} (.QN(n{index}));" for index in range(flops)]
    netlist.write_text("module t;\n" + "\n".join(cells) + "\nendmodule\n")
    return log, netlist


def run(log, netlist, chains):
    command = [sys.executable, str(SCRIPT), "--log", str(log), "--netlist", str(netlist), "--chains", str(chains)]
    return subprocess.run(command, capture_output=True, text=True)


def test_balanced_chains_pass(tmp_path):
    log, netlist = write_case(tmp_path, [3, 3, 2, 2], "BENCH PASS", 10)
    result = run(log, netlist, 4)
    assert result.returncode == 0, result.stdout


def test_missing_chain_fails(tmp_path):
    log, netlist = write_case(tmp_path, [3, 3, 2], "BENCH FAIL: 1 chain faults", 10)
    result = run(log, netlist, 4)
    assert result.returncode == 1
    assert "no length for chains [3]" in result.stdout


def test_flop_left_off_the_chains_fails(tmp_path):
    log, netlist = write_case(tmp_path, [3, 3, 2, 2], "BENCH PASS", 11)
    result = run(log, netlist, 4)
    assert result.returncode == 1


def test_unbalanced_chains_fail(tmp_path):
    log, netlist = write_case(tmp_path, [5, 3, 1, 1], "BENCH PASS", 10)
    result = run(log, netlist, 4)
    assert result.returncode == 1


def add_spare_flop(netlist, name, scan_input):
    text = netlist.read_text().replace("endmodule", f"  SDFHx1_ASAP7_75t_R {name} (.QN(), .SI({scan_input}));\nendmodule")
    netlist.write_text(text)


def test_tied_spare_flop_is_counted_apart(tmp_path):
    log, netlist = write_case(tmp_path, [3, 3, 2, 2], "BENCH PASS", 10)
    add_spare_flop(netlist, "spare_07_sdfhx1_1", "spare_07_tie")
    result = run(log, netlist, 4)
    assert result.returncode == 0, result.stdout
    assert "spare flops off the chains 1" in result.stdout


def test_other_tied_flop_fails(tmp_path):
    log, netlist = write_case(tmp_path, [3, 3, 2, 2], "BENCH PASS", 10)
    add_spare_flop(netlist, "u_cfg.lost_q", "spare_07_tie")
    result = run(log, netlist, 4)
    assert result.returncode == 1
    assert "11 scan flops in the netlist" in result.stdout


def test_used_spare_flop_must_shift(tmp_path):
    log, netlist = write_case(tmp_path, [3, 3, 2, 2], "BENCH PASS", 10)
    add_spare_flop(netlist, "spare_07_sdfhx1_1", "u9_qn")
    result = run(log, netlist, 4)
    assert result.returncode == 1
