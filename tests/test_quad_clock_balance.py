"""Quad cluster clock balance judge on made-up reports"""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
# The PE's registers' mean clock arrival after its clock pin in a made-up run of its own, in ns
INSERTION_NS = {"SS": 0.2842, "TT": 0.2106, "FF": 0.1692}
PIN_PS = {"SS": 170.0, "TT": 134.0, "FF": 113.0}
FLOPS = ["cp_busy", "cp_error", "halt_q", "start_q", "pe_rst_n"]


def write_report(path, corner, source="flow", spef="6_final.spef", pin_late=None, flop_shift=None,
                 wrong_branch=None, unannotated=0, done=True, extra=()):
    """One corner's report as the timing run prints it: PE clock pins, then each cluster flop."""
    lines = ["[INFO] timer started", f"quad_clocks: corner {corner}", f"quad_clocks: parasitics {source} {spef}",
             f"quad_clocks: unannotated {unannotated} partial 0"]
    pins = {}
    for k in range(4):
        mean = PIN_PS[corner] + 0.8 * k + (300.0 if pin_late == k else 0.0)
        pins[k] = mean
        lines.append(f"pin u_pe{k} {mean - 11.5:.3f} {mean + 11.5:.3f}")
    for k in range(4):
        for index, name in enumerate(FLOPS):
            flop = f"{name}[{k}]$_SDFF_PP0_"
            mean = pins[k] - (300.0 if pin_late == k else 0.0) + 1000 * INSERTION_NS[corner] + 4.0 + 0.5 * index
            if flop_shift and flop_shift[0] == flop:
                mean += flop_shift[1]
            branch = wrong_branch[1] if wrong_branch and wrong_branch[0] == flop else f"u_pe{k}"
            lines.append(f"flop {flop} {branch} u_pe{k} {mean - 30.0:.3f} {mean + 30.0:.3f}")
    lines += list(extra)
    lines.append(f"quad_clocks: {len(FLOPS) * 4} cluster flops")
    if done:
        lines.append("quad_clocks: done")
    path.write_text("\n".join(lines) + "\n")


@pytest.fixture
def folder(tmp_path):
    print("test_quad_clock_balance: writing the PE's run and a final layout")
    figures = {f"clock_arrival_clk_func_{corner}_ns": value for corner, value in INSERTION_NS.items()}
    (tmp_path / "pe.json").write_text(json.dumps({"figures": figures}))
    (tmp_path / "final.def").write_text("DESIGN doha_vpe_quad ;\nEND DESIGN\n")
    return tmp_path


def run_judge(folder, reports, judge=("SS",), cwd=None):
    command = [sys.executable, str(ROOT / "scripts/quad_clock_balance.py"), *(str(report) for report in reports),
               "--pe-report", str(folder / "pe.json"), "--def", "final.def", "--judge", *judge]
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd or folder)
    print(result.stdout, result.stderr)
    return result


def three_corners(folder, **faults):
    paths = []
    for corner in ("SS", "TT", "FF"):
        path = folder / f"clocks_{corner}.log"
        write_report(path, corner, **(faults if corner == "SS" else {}))
        paths.append(path)
    return paths


def test_balanced_clocks_pass(folder):
    result = run_judge(folder, three_corners(folder))
    assert result.returncode == 0
    assert "quad_clock_balance: PASS at SS" in result.stdout
    assert "skew between the PE clock pins: 2.4 ps (at most 10): PASS" in result.stdout
    assert "timed with the flow's own extraction" in result.stdout
    # Flops 4.0 to 6.0 ps after the PE pin plus 284.2 ps
    assert "worst flop against its PE's registers: 6.0 ps (at most 25): PASS" in result.stdout


def test_pe_pin_300_ps_late_fails(folder):
    result = run_judge(folder, three_corners(folder, pin_late=2))
    assert result.returncode == 1
    assert "quad_clock_balance: FAIL SS: the PE clock pins are 301.6 ps apart, over 10 ps" in result.stdout
    assert "5 of the 5 flops under u_pe2 are clocked over 25 ps from its registers" in result.stdout


def test_flop_off_its_pe_fails(folder):
    result = run_judge(folder, three_corners(folder, flop_shift=("halt_q[1]$_SDFF_PP0_", 26.0)))
    assert result.returncode == 1
    assert "1 of the 5 flops under u_pe1 are clocked over 25 ps from its registers, " \
           "worst halt_q[1]$_SDFF_PP0_ at +31.0 ps" in result.stdout


def test_flop_on_another_branch_fails(folder):
    result = run_judge(folder, three_corners(folder, wrong_branch=("start_q[3]$_SDFF_PP0_", "u_pe2")))
    assert result.returncode == 1
    assert "flop start_q[3]$_SDFF_PP0_ lies under u_pe3 but is clocked from the branch of u_pe2" in result.stdout


def test_reported_corner_is_not_judged(folder):
    paths = three_corners(folder)
    write_report(folder / "clocks_FF.log", "FF", pin_late=0)
    result = run_judge(folder, paths)
    assert result.returncode == 0
    assert "note (not judged): FF: the PE clock pins are" in result.stdout


def test_unannotated_parasitics_fail(folder):
    result = run_judge(folder, three_corners(folder, unannotated=68))
    assert result.returncode == 1
    assert "the parasitics leave 68 drivers unannotated" in result.stdout


def test_unfinished_report_fails(folder):
    result = run_judge(folder, three_corners(folder, done=False))
    assert result.returncode == 1
    assert "is incomplete: the timing run did not finish" in result.stdout


def test_unreadable_line_fails(folder):
    result = run_judge(folder, three_corners(folder, extra=["flop broken u_pe0 u_pe0 1.0"]))
    assert result.returncode == 1
    assert "unreadable line: flop broken u_pe0 u_pe0 1.0" in result.stdout


def test_missing_corner_fails(folder):
    paths = three_corners(folder)
    result = run_judge(folder, paths[1:])
    assert result.returncode == 1
    assert "no report of the judged corner SS" in result.stdout


def test_missing_insertion_figure_fails(folder):
    (folder / "pe.json").write_text(json.dumps({"figures": {"clock_arrival_clk_func_TT_ns": 0.21}}))
    result = run_judge(folder, three_corners(folder))
    assert result.returncode == 1
    assert "no figure clock_arrival_clk_func_SS_ns" in result.stdout


def test_signoff_parasitics_of_this_layout_pass(folder):
    run = folder / "run"
    (run / "parasitics").mkdir(parents=True)
    digest = hashlib.sha256((folder / "final.def").read_bytes()).hexdigest()
    (run / "report.json").write_text(json.dumps({"inputs": {"final.def": digest}}))
    paths = three_corners(folder, source="signoff", spef=str(run / "parasitics/SS.spef"))
    result = run_judge(folder, paths)
    assert result.returncode == 0
    assert "timed with the flow's own extraction" not in result.stdout.split("(reported)")[0]


def test_signoff_parasitics_of_another_layout_fail(folder):
    run = folder / "run"
    (run / "parasitics").mkdir(parents=True)
    (run / "report.json").write_text(json.dumps({"inputs": {"final.def": "0" * 64}}))
    paths = three_corners(folder, source="signoff", spef=str(run / "parasitics/SS.spef"))
    result = run_judge(folder, paths)
    assert result.returncode == 1
    assert "belongs to another layout" in result.stdout
