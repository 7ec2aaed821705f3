"""Spare report on small made-up layouts"""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "spare_report.py"

# Widths in um, all cells 0.27 um high
CELLS = {
    "TIELOx1_ASAP7_75t_R": (0.2, {"L": "OUTPUT"}),
    "INVx1_ASAP7_75t_R": (0.2, {"A": "INPUT", "Y": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_R": (1.0, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "BUFx2_ASAP7_75t_R": (0.4, {"A": "INPUT", "Y": "OUTPUT"}),
    "TAPCELL_ASAP7_75t_R": (0.1, {}),
    "FILLER_ASAP7_75t_R": (0.1, {}),
}
MACRO = "fakeram_test"

# Two clusters, each of a tie cell, an inverter and a scan flop, as the flow lays them out
SPARES = []
for number, (x, y) in enumerate(((10.0, 10.0), (60.0, 40.0))):
    SPARES += [(f"spare_{number:02d}_tielo", "TIELOx1_ASAP7_75t_R", x, y),
               (f"spare_{number:02d}_invx1_0", "INVx1_ASAP7_75t_R", x + 0.2, y),
               (f"spare_{number:02d}_sdfhx1_0", "SDFHx1_ASAP7_75t_R", x + 0.4, y)]

# Cluster centres are (10.7, 10.135) and (60.7, 40.135); a buffer's centre is 0.2 and 0.135 um in
CELLS_PLACED = [
    ("u_vec.gen_lane[0].x1", "BUFx2_ASAP7_75t_R", 10.5, 15.0),
    ("u_vec.gen_lane[0].x2", "BUFx2_ASAP7_75t_R", 28.5, 10.0),
    ("u_vec.gen_lane[1].y1", "BUFx2_ASAP7_75t_R", 60.5, 45.0),
    ("u_core.z", "BUFx2_ASAP7_75t_R", 82.5, 40.0),
    ("_5_", "BUFx2_ASAP7_75t_R", 35.5, 70.0),
    ("_6_", "BUFx2_ASAP7_75t_R", 81.5, 65.0),
    ("TAP_TAPCELL_ROW_1", "TAPCELL_ASAP7_75t_R", 99.0, 79.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 98.0, 79.0),
    ("u_vec.u_bank0.u_macro", MACRO, 70.0, 60.0),
    ("u_vec.u_bank1.u_macro", MACRO, 85.0, 60.0),
]


def tie_net(number):
    prefix = f"spare_{number:02d}"
    return (f"{prefix}_tie", [f"{prefix}_tielo L", f"{prefix}_invx1_0 A"]
            + [f"{prefix}_sdfhx1_0 {pin}" for pin in ("CLK", "D", "SE", "SI")])


NETS = [tie_net(0), tie_net(1), ("n1", ["u_core.z Y", "_5_ A"]), ("n2", ["_5_ Y", "_6_ A"])]


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "SITE core", "  SIZE 0.054 BY 0.27 ;", "END core"]
    for name, (width, pins) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M1 ;", "        RECT 0.02 0.05 0.04 0.2 ;", "    END", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {name}"]
    lines += [f"MACRO {MACRO}", "  CLASS BLOCK ;", "  SIZE 10 BY 15 ;", f"END {MACRO}", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_def(path, components, nets, status=None, extra=""):
    status = status or {}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 80000 ) ;", extra,
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        placement = status.get(name, "FIXED" if name.startswith("spare_") or master == MACRO else "PLACED")
        lines.append(f"    - {escaped} {master} + SOURCE DIST + {placement} ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        connections = " ".join(f"( {pin} )" for pin in pins)
        lines += [f"    - {name} {connections} + USE SIGNAL", "      + ROUTED M2 ( 0 0 ) ( 100 * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(line for line in lines if line) + "\n")


def make_case(folder, name="top.def", components=None, nets=NETS, status=None, extra=""):
    lef = folder / "cells.lef"
    write_lef(lef)
    layout = folder / name
    write_def(layout, SPARES + CELLS_PLACED if components is None else components, nets, status, extra)
    return lef, layout


def run(lef, layout, *options):
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--lef", str(lef)] + list(options)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def row(stdout, first):
    for line in stdout.splitlines():
        if line.startswith(first + "  "):
            return line[len(first):].split()
    raise AssertionError(f"no row {first}")


def moved(nets, net, pin, to):
    """Return the nets with one pin taken off its net and put on another."""
    result = [(name, [member for member in pins if member != pin]) for name, pins in nets if name != to]
    result += [(name, pins + [pin]) for name, pins in nets if name == to]
    assert any(pin in pins for name, pins in nets if name == net)
    return result


def test_good_grade_passes_with_its_figures(tmp_path):
    lef, layout = make_case(tmp_path)
    out = tmp_path / "spares.txt"
    result = run(lef, layout, "--expect-unused", "--out", str(out))
    assert result.returncode == 0, result.stdout
    assert "2 clusters, 6 spare cells" in result.stdout
    assert row(result.stdout, "INVx1_ASAP7_75t_R") == ["2"]
    assert row(result.stdout, "TIELOx1_ASAP7_75t_R") == ["2"]
    assert row(result.stdout, "all spares") == ["6"]
    assert row(result.stdout, "spare_00") == ["10.000", "10.000", "3", "yes", "3", "3", "0"]
    assert row(result.stdout, "spare_01") == ["60.000", "40.000", "3", "yes", "3", "3", "0"]

    # Six cells count: taps, filler, macros and spares do not
    assert "over 6 cells" in result.stdout
    assert row(result.stdout, "maximum") == ["55.0", "um"]
    assert row(result.stdout, "within 20 um") == ["50.00", "%"]
    assert row(result.stdout, "within 25 um") == ["66.67", "%"]
    assert row(result.stdout, "beyond 20 um") == ["3"]
    assert row(result.stdout, "u_vec.gen_lane") == ["3", "0", "18.0"]
    assert row(result.stdout, "u_core") == ["1", "1", "22.0"]
    assert row(result.stdout, "in macro channels") == ["1", "1", "46.0"]
    assert row(result.stdout, "elsewhere") == ["5", "2", "55.0"]

    # Lane centroids: lane 0 at (19.7, 12.635), lane 1 at (60.7, 45.135)
    assert row(result.stdout, "0") == ["2", "19.7", "12.6", "spare_00", "11.5", "0"]
    assert row(result.stdout, "1") == ["1", "60.7", "45.1", "spare_01", "5.0", "0"]
    assert row(result.stdout, "2") == ["0", "-", "-", "-", "-", "-"]
    assert "PASS 6 spares in 2 clusters" in result.stdout

    # The record lists every spare with its state
    record = out.read_text()
    assert row(record, "spare_01_sdfhx1_0") == ["SDFHx1_ASAP7_75t_R", "60.400", "40.000", "FIXED", "unused", "-"]
    assert "1 macro channels" in record


def test_spare_input_off_its_tie_net_fails(tmp_path):
    lef, layout = make_case(tmp_path, nets=moved(NETS, "spare_01_tie", "spare_01_invx1_0 A", "n1"))
    result = run(lef, layout, "--expect-unused")
    assert result.returncode == 1
    assert "FAIL spare_01_invx1_0 is not tied off and open: A=n1 Y=open" in result.stdout
    assert "FAIL 1 faults in 6 spares" in result.stdout
    assert row(result.stdout, "spare_01") == ["60.000", "40.000", "3", "yes", "3", "2", "1"]


def test_spare_output_on_a_net_fails(tmp_path):
    nets = NETS + [("n3", ["spare_00_sdfhx1_0 QN", "u_core.z A"])]
    lef, layout = make_case(tmp_path, nets=nets)
    result = run(lef, layout, "--expect-unused")
    assert result.returncode == 1
    assert "FAIL spare_00_sdfhx1_0 is not tied off and open: CLK=spare_00_tie D=spare_00_tie" in result.stdout
    assert "QN=n3" in result.stdout


def test_spare_not_fixed_fails(tmp_path):
    lef, layout = make_case(tmp_path, status={"spare_00_sdfhx1_0": "PLACED"})
    result = run(lef, layout, "--expect-unused")
    assert result.returncode == 1
    assert "FAIL spare_00_sdfhx1_0 is PLACED, not FIXED" in result.stdout
    assert "0 used, 5 FIXED, 1 not FIXED" in result.stdout


def test_cluster_without_its_tie_cell_fails(tmp_path):
    components = [cell for cell in SPARES + CELLS_PLACED if cell[0] != "spare_01_tielo"]
    nets = [(name, [pin for pin in pins if not pin.startswith("spare_01_tielo")]) for name, pins in NETS]
    lef, layout = make_case(tmp_path, components=components, nets=nets)
    result = run(lef, layout, "--expect-unused")
    assert result.returncode == 1
    assert "FAIL spare_01 has no tie cell" in result.stdout


def test_base_comparison_lists_the_used_spares(tmp_path):
    lef, base = make_case(tmp_path, name="base.def")
    nets = moved(NETS, "spare_01_tie", "spare_01_invx1_0 A", "n1") + [("n3", ["spare_01_invx1_0 Y", "u_core.z A"])]
    _, changed = make_case(tmp_path, name="changed.def", nets=nets)
    result = run(lef, changed, "--base", str(base))
    assert result.returncode == 0, result.stdout
    assert "Spares whose connections differ from the base: 1." in result.stdout
    section = result.stdout.split("Spares used since base.def")[1]
    assert row(section, "spare_01_invx1_0") == ["INVx1_ASAP7_75t_R", "60.200", "40.000",
                                                "A", "spare_01_tie", "->", "n1;", "Y", "open", "->", "n3"]
    assert row(result.stdout, "spare_01_invx1_0") == ["INVx1_ASAP7_75t_R", "60.200", "40.000", "FIXED", "used",
                                                       "A=n1", "Y=n3"]
    assert "Spares changed in the base layers" not in result.stdout
    assert "5 unused, 1 used" in result.stdout

    # The same change fails where every spare must still be unused
    result = run(lef, changed, "--expect-unused", "--base", str(base))
    assert result.returncode == 1


def test_base_comparison_lists_a_moved_spare(tmp_path):
    lef, base = make_case(tmp_path, name="base.def")
    components = [(name, master, x + 5.0 if name == "spare_00_invx1_0" else x, y)
                  for name, master, x, y in SPARES + CELLS_PLACED]
    _, changed = make_case(tmp_path, name="changed.def", components=components)
    result = run(lef, changed, "--base", str(base))
    assert "Spares whose connections differ from the base: 0." in result.stdout
    assert "- spare_00_invx1_0 moved from 10.200 10.000 to 15.200 10.000" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    lef, layout = make_case(tmp_path, components=CELLS_PLACED, nets=NETS[2:])
    result = run(lef, layout)
    assert result.returncode == 2
    assert "FAIL no cell named spare_*" in result.stdout


def test_unparsed_def_fails(tmp_path):
    lef, layout = make_case(tmp_path, extra="MYSTERY 1 ;")
    result = run(lef, layout, "--expect-unused")
    assert result.returncode == 2
    assert "cannot parse: MYSTERY 1" in result.stdout


def test_missing_file_fails(tmp_path):
    lef, layout = make_case(tmp_path)
    result = run(lef, tmp_path / "none.def")
    assert result.returncode == 2
    assert "FAIL no file" in result.stdout


def test_tie_net_reaching_another_cell_fails(tmp_path):
    nets = [(name, pins + ["_6_ A"] if name == "spare_00_tie" else [pin for pin in pins if pin != "_6_ A"])
            for name, pins in NETS]
    lef, layout = make_case(tmp_path, nets=nets)
    result = run(lef, layout, "--expect-unused")
    assert result.returncode == 1
    assert "FAIL spare_00_tielo is in use: spare_00_tie reaches _6_/A" in result.stdout


def test_coverage_within_the_bound_passes(tmp_path):
    lef, layout = make_case(tmp_path)
    result = run(lef, layout, "--expect-unused", "--max-distance", "55", "--lanes", "8")
    assert result.returncode == 0, result.stdout
    assert "every one of 6 standard cells lies within 55 um of a cluster" in result.stdout
    assert row(result.stdout, "7") == ["0", "-", "-", "-", "-", "-"]


def test_cell_beyond_the_bound_fails(tmp_path):
    lef, layout = make_case(tmp_path)
    result = run(lef, layout, "--max-distance", "20")
    assert result.returncode == 1
    assert "FAIL _5_ lies 55.0 um from its nearest cluster" in result.stdout
    assert "FAIL u_core.z lies 22.0 um from its nearest cluster" in result.stdout
