"""Combined supply drop on made-up drop results"""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PE_LEF = ROOT / "views/compact/doha_vpe_compact.lef"
LIMITS = ROOT / "signoff/doha_vpe_quad.limits.toml"
SUPPLY = 0.63
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PE_ORIGINS = [(2.16 + 240 * k, 10.8) for k in range(4)]


def write_run(folder, rails, items=True, figure_mv=None, supply=SUPPLY):
    """A sign-off run folder: each rail's voltages in the sign-off's format, and its drop figures."""
    (folder / "ir").mkdir(parents=True, exist_ok=True)
    worst = {}
    for rail, rows in rails.items():
        lines = [HEADER] + [f"{name},{rail},M1,{x:.4f},{y:.4f},{volts:.6f}" for name, x, y, volts in rows]
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
        volts = [row[3] for row in rows]
        worst[rail] = 1000 * (supply - min(volts)) if rail == "VDD" else 1000 * max(volts)
    millivolts = max(worst.values()) if figure_mv is None else figure_mv
    report = {"figures": {"ir_drop_mv": millivolts, "ir_drop_pct": 100 * millivolts / (1000 * supply)},
              "checks": {"ir": {"items": [{"name": f"drop/{rail}",
                                           "text": f"{100 * worst[rail] / (1000 * supply):.4f} % (at most 3), "
                                                   f"{worst[rail]:.1f} mV"} for rail in worst] if items else []}}}
    (folder / "report.json").write_text(json.dumps(report))


def pe_rails():
    """The PE's own run: worst 15.927 mV on VDD at an instruction macro, 12.323 mV on VSS."""
    return {
        "VDD": [("u_imem.u_sram1.u_macro", 29.82, 23.328, 0.614073), ("FILLER_0_1192", 67.122, 2.43, 0.622376)],
        "VSS": [("u_imem.u_sram0.u_macro", 6.34, 22.944, 0.012323), ("FILLER_0_1192", 67.122, 2.43, 0.00097)],
    }


def cluster_rails(vdd_drops, vss_drops, extra=(), supply=SUPPLY):
    """The cluster's run: one row a PE at its supply pins, and cells in the strip."""
    rails = {"VDD": [], "VSS": []}
    for k, (x, y) in enumerate(PE_ORIGINS):
        rails["VDD"].append((f"u_pe{k}", x + 108.0, y + 80.0, supply - vdd_drops[k] / 1000))
        rails["VSS"].append((f"u_pe{k}", x + 108.0, y + 80.0, vss_drops[k] / 1000))
        rails["VDD"].append((f"strip_buffer{k}", x + 100.0, 3.0, supply - 0.0002))
        rails["VSS"].append((f"strip_buffer{k}", x + 100.0, 3.0, 0.0002))
    for rail, row in extra:
        rails[rail].append(row)
    return rails


def write_def(path):
    lines = ["VERSION 5.8 ;", "DESIGN doha_vpe_quad ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 943380 177120 ) ;", "COMPONENTS 4 ;"]
    lines += [f"    - u_pe{k} doha_vpe_compact + FIXED ( {round(x * 1000)} {round(y * 1000)} ) N ;"
              for k, (x, y) in enumerate(PE_ORIGINS)]
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


@pytest.fixture
def runs(tmp_path):
    print("test_combined_drop: writing the PE's run and a cluster layout")
    write_run(tmp_path / "pe", pe_rails())
    write_def(tmp_path / "final.def")
    return tmp_path


def run_check(folder, cluster="cluster", pe="pe"):
    command = [sys.executable, str(ROOT / "scripts/combined_drop.py"), "--cluster-run", str(folder / cluster),
               "--pe-run", str(folder / pe), "--def", str(folder / "final.def"), "--lef", str(PE_LEF),
               "--limits", str(LIMITS)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_cluster_within_the_limit_passes(runs):
    write_run(runs / "cluster", cluster_rails([1.0, 1.5, 2.0, 1.2], [0.8, 1.0, 1.1, 0.9]))
    result = run_check(runs)
    assert result.returncode == 0
    assert "combined_drop: PASS" in result.stdout
    assert "supply 0.630 V for the cluster and 0.630 V for the PE" in result.stdout
    # u_pe2 on VDD: 2.000 mV of the cluster and 15.927 mV of its own, 17.927 mV = 2.846 %
    assert any(line.split()[:6] == ["u_pe2", "VDD", "2.000", "15.927", "17.927", "2.846"]
               for line in result.stdout.splitlines())


def test_cluster_over_the_limit_fails(runs):
    write_run(runs / "cluster", cluster_rails([1.0, 1.5, 3.5, 1.2], [0.8, 1.0, 1.1, 0.9]))
    result = run_check(runs)
    assert result.returncode == 1
    # 3.5 + 15.927 = 19.427 mV, 3.084 % of 0.63 V
    assert "combined_drop: FAIL u_pe2 VDD drops 3.084 % in all, over 3 %" in result.stdout
    assert "u_pe1 VDD" not in " ".join(line for line in result.stdout.splitlines() if "FAIL" in line)


def test_node_inside_an_outline_counts(runs):
    inside = ("VSS", ("u_pe1_strap_node", PE_ORIGINS[1][0] + 5.0, PE_ORIGINS[1][1] + 150.0, 0.0070))
    write_run(runs / "cluster", cluster_rails([1.0] * 4, [0.8] * 4, extra=[inside]))
    result = run_check(runs)
    assert result.returncode == 1
    # 7.0 + 12.323 = 19.323 mV, 3.067 % of 0.63 V
    assert "combined_drop: FAIL u_pe1 VSS drops 3.067 % in all, over 3 %" in result.stdout


def test_missing_rail_file_fails(runs):
    write_run(runs / "cluster", cluster_rails([1.0] * 4, [0.8] * 4))
    (runs / "cluster/ir/VSS.voltage.csv").unlink()
    result = run_check(runs)
    assert result.returncode == 1
    assert "combined_drop: FAIL no drop results" in result.stdout
    assert "VSS.voltage.csv" in result.stdout


def test_missing_cluster_run_fails(runs):
    result = run_check(runs, cluster="absent")
    assert result.returncode == 1
    assert "combined_drop: FAIL no drop results in" in result.stdout


def test_signoff_run_without_figures_fails(runs):
    write_run(runs / "cluster", cluster_rails([1.0] * 4, [0.8] * 4))
    (runs / "cluster/report.json").write_text(json.dumps({"figures": {}}))
    result = run_check(runs)
    assert result.returncode == 1
    assert "has no figures ir_drop_mv and ir_drop_pct" in result.stdout


def test_pe_without_a_row_fails(runs):
    rails = cluster_rails([1.0] * 4, [0.8] * 4)
    rails["VDD"] = [row for row in rails["VDD"] if row[0] != "u_pe3"]
    write_run(runs / "cluster", rails)
    result = run_check(runs)
    assert result.returncode == 1
    assert "combined_drop: FAIL u_pe3 has no supply pin in the cluster's VDD results" in result.stdout


def test_unreadable_row_fails(runs):
    write_run(runs / "cluster", cluster_rails([1.0] * 4, [0.8] * 4))
    path = runs / "cluster/ir/VDD.voltage.csv"
    path.write_text(path.read_text() + "u_pe0,VDD,M1,10.0,20.0,not-a-number\n")
    result = run_check(runs)
    assert result.returncode == 1
    assert "unreadable row" in result.stdout


def test_files_and_report_that_disagree_fail(runs):
    write_run(runs / "cluster", cluster_rails([1.0] * 4, [0.8] * 4), figure_mv=0.5)
    result = run_check(runs)
    assert result.returncode == 1
    assert "is not its report's 0.500 mV" in result.stdout


def test_runs_at_different_supplies_fail(runs):
    write_run(runs / "cluster", cluster_rails([1.0] * 4, [0.8] * 4, supply=0.7), supply=0.7)
    result = run_check(runs)
    assert result.returncode == 1
    assert "the cluster's drop was taken at 700.0 mV and the PE's at 630.0 mV" in result.stdout


def write_drop_folder(folder, rails, volts=SUPPLY):
    """The stand-in drop run's folder: each rail's voltages beside its feed points."""
    folder.mkdir(parents=True, exist_ok=True)
    for rail, rows in rails.items():
        lines = [HEADER] + [f"{name},{rail},M1,{x:.4f},{y:.4f},{value:.6f}" for name, x, y, value in rows]
        (folder / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
        feed = volts if rail == "VDD" else 0.0
        points = [f"{x:.3f}, 14.800, 2.000, {feed:.3f}" for x in (10.32, 50.32)]
        (folder / f"{rail}.sources").write_text("\n".join(points) + "\n")


def test_stand_in_drop_run_over_the_limit_fails(runs):
    write_drop_folder(runs / "drop", cluster_rails([1.0, 3.2, 1.0, 1.0], [0.8] * 4))
    result = run_check(runs, cluster="drop")
    assert result.returncode == 1
    assert "supply from its feed points" in result.stdout
    # 3.2 + 15.927 = 19.127 mV, 3.036 % of 0.63 V
    assert "combined_drop: FAIL u_pe1 VDD drops 3.036 % in all, over 3 %" in result.stdout


def test_stand_in_drop_run_within_the_limit_passes(runs):
    write_drop_folder(runs / "drop", cluster_rails([1.0] * 4, [0.8] * 4))
    result = run_check(runs, cluster="drop")
    assert result.returncode == 0
    assert "combined_drop: PASS" in result.stdout


def test_stand_in_without_feed_points_fails(runs):
    write_drop_folder(runs / "drop", cluster_rails([1.0] * 4, [0.8] * 4))
    (runs / "drop/VDD.sources").unlink()
    result = run_check(runs, cluster="drop")
    assert result.returncode == 1
    assert "so the supply of the drop run is unknown" in result.stdout
