"""Idle ratio script against small sign-off reports."""
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "idle_ratio.py"


def report(path, total, macros):
    path.write_text(json.dumps({"figures": {"power_mw": total, "macro_power_mw": macros}}))
    return path


def run(full, idle):
    return subprocess.run([sys.executable, str(SCRIPT), "--full", str(full), "--idle", str(idle)],
                          capture_output=True, text=True)


def test_low_idle_passes(tmp_path):
    result = run(report(tmp_path / "full.json", 60.0, 20.0), report(tmp_path / "idle.json", 8.0, 4.0))
    assert result.returncode == 0, result.stdout
    assert "FIGURE idle_pct 10.00" in result.stdout


def test_high_idle_fails(tmp_path):
    result = run(report(tmp_path / "full.json", 60.0, 20.0), report(tmp_path / "idle.json", 12.0, 4.0))
    assert result.returncode == 1
    assert "FIGURE idle_pct 20.00" in result.stdout


def test_missing_figure_fails(tmp_path):
    idle = tmp_path / "idle.json"
    idle.write_text(json.dumps({"figures": {"power_mw": 3.0}}))
    result = run(report(tmp_path / "full.json", 60.0, 20.0), idle)
    assert result.returncode != 0
