"""Unit centroids on a small made-up layout"""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "unit_centroids.py"

CELLS = [
    ("u_core.pc_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 10000, 20000),
    ("u_core.pc_q[1]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 30000, 40000),
    ("u_vec.gen_lane[3].u_lane.acc_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 50000, 60000),
    ("u_vec.gen_lane[12].u_lane.acc_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 70000, 10000),
    ("u_vec.vx_a[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 40000, 40000),
    ("u_clock_gates.enable_core$_DFF_P_", "SDFHx1_ASAP7_75t_R", 5000, 5000),
    ("spare_0_bufx2_0", "BUFx2_ASAP7_75t_R", 20000, 20000),
    ("_012345_", "AND2x2_ASAP7_75t_R", 60000, 30000),
    ("u_coreless_buffer", "BUFx2_ASAP7_75t_R", 80000, 30000),
    ("u_vec.u_bank0.u_sram_lo.u_macro", "fakeram_256x128", 0, 50000),
    ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_L", 0, 0),
    ("PHY_EDGE_ROW_0_Left_1", "TAPCELL_ASAP7_75t_L", 0, 270),
]


def write_def(path, cells):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 80000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y in cells:
        escaped = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        lines.append(f"    - {escaped} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)
    print(result.stdout)
    return result


def row(stdout, unit):
    for line in stdout.splitlines():
        words = line.rsplit(None, 4)
        if len(words) == 5 and words[0] == unit:
            return words[1:]
    raise AssertionError(f"no row for {unit}")


def test_units_and_centroids(tmp_path):
    write_def(tmp_path / "top.def", CELLS)
    result = run(tmp_path / "top.def")
    assert result.returncode == 0
    assert "9 standard cells, 1 macros and 2 physical cells left out" in result.stdout
    assert row(result.stdout, "u_core") == ["2", "22.2", "20.0", "30.0"]
    assert row(result.stdout, "u_clock_gates") == ["1", "11.1", "5.0", "5.0"]
    assert row(result.stdout, "u_vec.gen_lane[3]") == ["1", "11.1", "50.0", "60.0"]
    assert row(result.stdout, "u_vec.gen_lane[12]") == ["1", "11.1", "70.0", "10.0"]
    assert row(result.stdout, "u_vec.gen_lane[0]") == ["0", "0.0", "-", "-"]
    assert row(result.stdout, "u_vec.gen_lane[15]") == ["0", "0.0", "-", "-"]
    assert row(result.stdout, "u_vec rest") == ["1", "11.1", "40.0", "40.0"]
    assert row(result.stdout, "spares") == ["1", "11.1", "20.0", "20.0"]
    assert row(result.stdout, "others") == ["2", "22.2", "70.0", "30.0"]
    assert row(result.stdout, "u_imem") == ["0", "0.0", "-", "-"]
    assert row(result.stdout, "all") == ["9", "100.0", "40.6", "28.3"]


def test_no_components_fails(tmp_path):
    write_def(tmp_path / "empty.def", [])
    result = run(tmp_path / "empty.def")
    assert result.returncode == 1
    assert "has no components" in result.stdout


def test_unplaced_cell_fails(tmp_path):
    write_def(tmp_path / "top.def", CELLS)
    text = (tmp_path / "top.def").read_text().replace("_012345_ AND2x2_ASAP7_75t_R + PLACED ( 60000 30000 ) N",
                                                      "_012345_ AND2x2_ASAP7_75t_R")
    (tmp_path / "top.def").write_text(text)
    result = run(tmp_path / "top.def")
    assert result.returncode == 1
    assert "FAIL 1 cells are not placed (_012345_)" in result.stdout


def test_unreadable_def_fails(tmp_path):
    (tmp_path / "broken.def").write_text("VERSION 5.8 ;\nCOMPONENTS 1 ;\n    - a BUFx2_ASAP7_75t_R + MOVED ( 0 0 ) N ;\n")
    result = run(tmp_path / "broken.def")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
    result = run(tmp_path / "missing.def")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
