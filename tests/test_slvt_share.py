"""SLVT share script against small hand-written DEFs."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "slvt_share.py"


def write_def(path, masters):
    lines = ["VERSION 5.8 ;", "DESIGN t ;", f"COMPONENTS {len(masters)} ;"]
    for index, master in enumerate(masters):
        lines.append(f"    - u{index} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_passes_under_the_limit(tmp_path):
    design = tmp_path / "ok.def"
    write_def(design, ["INVx1_ASAP7_75t_SL"] + ["NAND2xp5_ASAP7_75t_R"] * 3 + ["TAPCELL_ASAP7_75t_R"] * 5)
    result = run(design)
    assert result.returncode == 0, result.stdout
    assert "FIGURE slvt_pct 25.00" in result.stdout


def test_fails_over_the_limit(tmp_path):
    design = tmp_path / "bad.def"
    write_def(design, ["INVx1_ASAP7_75t_SL"] * 2 + ["NAND2xp5_ASAP7_75t_L"] * 2 + ["fakeram_256x128"])
    result = run(design)
    assert result.returncode == 1
    assert "FIGURE slvt_pct 50.00" in result.stdout


def test_fails_without_components(tmp_path):
    design = tmp_path / "empty.def"
    design.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    result = run(design)
    assert result.returncode != 0
