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
