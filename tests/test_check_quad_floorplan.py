"""Quad cluster floorplan check on made-up layouts"""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PE_LEF = ROOT / "views/compact/doha_vpe_compact.lef"
DBU = 1000
MARGIN = 2160
PITCH = 240000
STRIP = 8640
ROW_HEIGHT = 270
SITE_WIDTH = 54
CONTROL = ("cp_start", "cp_halt", "cp_event", "cp_busy", "cp_error")
CELL_LEF = """VERSION 5.8 ;
SITE testsite
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END testsite
MACRO BUF_TEST
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
  SITE testsite ;
END BUF_TEST
END LIBRARY
"""


def um(value):
    return int(round(value * DBU))


def read_pe():
    """The PE's size and signal pins from its abstract: {name: (direction, layer, x centre, y centre)}."""
    text = PE_LEF.read_text()
    width, height = (um(float(value)) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1)
        layer, x0, y0, x1, y1 = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups()
        pins[name] = (direction, layer, (um(float(x0)) + um(float(x1))) // 2, (um(float(y0)) + um(float(y1))) // 2,
                      um(float(x0)), um(float(x1)))
    return width, height, pins


def make_layout(path, routed=True, moves=None, orients=None, port_shift=None, extra_cells=(), jog=None,
                detour=None, extra_rows=(), third_member=None):
    """A cluster layout as the flow would leave it, with the PEs, pins, rows, cells and links of the plan."""
    width, height, pins = read_pe()
    moves = moves or {}
    orients = orients or {}
    row_width = -(-(3 * PITCH + width) // SITE_WIDTH) * SITE_WIDTH
    die_width = 2 * MARGIN + row_width
    pe_y = MARGIN + STRIP
    die_height = pe_y + height
    origins = [(MARGIN + k * PITCH + moves.get(k, 0), pe_y) for k in range(4)]

    rows = [f"ROW ROW_{index} testsite {MARGIN} {MARGIN + index * ROW_HEIGHT} {'N' if index % 2 == 0 else 'FS'} "
            f"DO {row_width // SITE_WIDTH} BY 1 STEP {SITE_WIDTH} 0 ;" for index in range(STRIP // ROW_HEIGHT)]
    rows += list(extra_rows)
    components = [f"- u_pe{k} doha_vpe_compact + FIXED ( {x} {y} ) {orients.get(k, 'N')} ;"
                  for k, (x, y) in enumerate(origins)]
    components += [f"- strip_buffer{index} BUF_TEST + PLACED ( {MARGIN + 50000 * index} {MARGIN} ) N ;"
                   for index in range(8)]
    components += [f"- {name} BUF_TEST + PLACED ( {x} {y} ) N ;" for name, x, y in extra_cells]

    ports = []
    for name, (direction, layer, x, y, _, _) in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith("in_"):
            ports.append((name, direction, layer, "side", 42, origins[0][1] + y))
        elif base.startswith("out_"):
            ports.append((name, direction, layer, "side", die_width - 42, origins[3][1] + y))
        elif base == "scan_in":
            ports.append((name, direction, layer, "south", origins[0][0] + x, 42))
        elif base == "scan_out":
            ports.append((name, direction, layer, "south", origins[3][0] + x, 42))
        elif base in CONTROL:
            ports += [(f"{base}[{k}]", direction, layer, "south", origins[k][0] + x, 42) for k in range(4)]
        elif base == "cp_event_code":
            bit = int(name[len("cp_event_code["):-1])
            ports += [(f"cp_event_code[{8 * k + bit}]", direction, layer, "south", origins[k][0] + x, 42)
                      for k in range(4)]
    middle = die_width // 2 // 48 * 48 + 12
    ports += [("rst_n", "INPUT", "M5", "south", middle - 960, 42), ("clk", "INPUT", "M5", "south", middle, 42),
              ("scan_en", "INPUT", "M5", "south", middle + 960, 42)]
    pin_text = []
    for name, direction, layer, edge, x, y in ports:
        if port_shift and name == port_shift[0]:
            x, y = x + port_shift[1], y + port_shift[2]
        shape = "( -42 -12 ) ( 42 12 )" if edge == "side" else "( -12 -42 ) ( 12 42 )"
        pin_text.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n  + PORT\n"
                        f"    + LAYER {layer} {shape}\n    + FIXED ( {x} {y} ) N ;")

    nets = []
    for name, (_, _, _, y, x0, x1) in pins.items():
        if not name.startswith("out_"):
            continue
        partner = "in_" + name[len("out_"):]
        partner_x0, partner_x1 = pins[partner][4], pins[partner][5]
        for k in range(3):
            start = origins[k][0] + (x0 + x1) // 2
            end = origins[k + 1][0] + (partner_x0 + partner_x1) // 2
            height_at = origins[k][1] + y
            route = f"+ ROUTED M4 ( {start} {height_at} ) ( {end} * )"
            if jog == (k, name):
                middle_x = (start + end) // 2
                route = (f"+ ROUTED M4 ( {start} {height_at} ) ( {middle_x} * ) ( * {height_at + 48} ) ( {end} * )")
            if detour == (k, name):
                west, east = start + 135, end - 144
                low = height_at - 28
                route = "\n  NEW ".join([f"+ ROUTED M4 ( {start} {height_at} ) ( {west} * )",
                                          f"M4 ( {east} {height_at} ) ( {end} * )", f"M4 ( {west} {height_at} ) VIA45",
                                          f"M5 ( {west} {height_at} ) ( * {low} ) VIA56", f"M6 ( {west} {low} ) ( {east} * )",
                                          f"M5 ( {east} {low} ) ( * {height_at} ) VIA45"])
            members = f"( u_pe{k} {name} ) ( u_pe{k + 1} {partner} )"
            if third_member == (k, name):
                members += " ( strip_buffer0 A )"
            nets.append(f"- link{k}_{name} {members} + USE SIGNAL" + (f"\n  {route}" if routed else "") + " ;")
        height_at = origins[3][1] + y
        east = f"+ ROUTED M4 ( {origins[3][0] + (x0 + x1) // 2} {height_at} ) ( {die_width - 12} * )"
        nets.append(f"- {name} ( PIN {name} ) ( u_pe3 {name} ) + USE SIGNAL" + (f"\n  {east}" if routed else "") + " ;")
        height_at = origins[0][1] + pins[partner][3]
        west = f"+ ROUTED M4 ( 12 {height_at} ) ( {origins[0][0] + (partner_x0 + partner_x1) // 2} * )"
        nets.append(f"- {partner} ( PIN {partner} ) ( u_pe0 {partner} ) + USE SIGNAL"
                    + (f"\n  {west}" if routed else "") + " ;")

    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN doha_vpe_quad ;",
            f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;"]
    text += rows
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pin_text)} ;"] + pin_text + ["END PINS"]
    text += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(text) + "\n")
    return origins


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    folder = tmp_path_factory.mktemp("quad_floorplan")
    print("test_check_quad_floorplan: writing a good placed and final layout")
    (folder / "cells.lef").write_text(CELL_LEF)
    make_layout(folder / "placed.def", routed=False)
    make_layout(folder / "final.def")
    return folder


def run_check(folder, placed=None, final=None, lefs=None):
    lefs = lefs or [PE_LEF, folder / "cells.lef"]
    command = [sys.executable, str(ROOT / "scripts/check_quad_floorplan.py"),
               "--placed", str(placed or folder / "placed.def"), "--final", str(final or folder / "final.def"),
               "--lef", *(str(lef) for lef in lefs)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def failures(result):
    return [line for line in result.stdout.splitlines()
            if line.startswith("check_quad_floorplan: FAIL ") and not line.startswith("check_quad_floorplan: FAIL (")]


def test_good_layout_passes(folder):
    result = run_check(folder)
    assert result.returncode == 0
    assert "check_quad_floorplan: PASS" in result.stdout
    assert "655 of 655 links and port wires read, 0 not straight on M4" in result.stdout


def test_wrong_pitch_fails(folder):
    make_layout(folder / "pitch.def", moves={2: SITE_WIDTH, 3: SITE_WIDTH})
    result = run_check(folder, final=folder / "pitch.def")
    assert result.returncode == 1
    assert any("u_pe2 is 240.054 um east of u_pe1, not 240.000 um" in line for line in failures(result))


def test_mirrored_pe_fails(folder):
    make_layout(folder / "mirrored.def", routed=False, orients={1: "FN"})
    result = run_check(folder, placed=folder / "mirrored.def")
    assert result.returncode == 1
    assert any("u_pe1 is placed FN, not unmirrored" in line for line in failures(result))


def test_pin_off_height_fails(folder):
    make_layout(folder / "pin.def", port_shift=("in_data[5]", 0, 48))
    result = run_check(folder, final=folder / "pin.def")
    assert result.returncode == 1
    lines = failures(result)
    assert any("port in_data[5] is at y" in line and "u_pe0's pin in_data[5]" in line for line in lines)
    assert any("net in_data[5] joins pins at different heights" in line for line in lines)


def test_control_pin_not_below_its_pe_fails(folder):
    make_layout(folder / "control.def", routed=False, port_shift=("cp_event_code[13]", 240000, 0))
    result = run_check(folder, placed=folder / "control.def")
    assert result.returncode == 1
    assert any("port cp_event_code[13]" in line and "not below u_pe1's pin cp_event_code[5]" in line
               for line in failures(result))


def test_jogged_link_fails(folder):
    make_layout(folder / "jog.def", jog=(1, "out_data[7]"))
    result = run_check(folder, final=folder / "jog.def")
    assert result.returncode == 1
    lines = failures(result)
    assert len(lines) == 1
    assert "net link1_out_data[7] (u_pe1 out_data[7] to u_pe2 in_data[7]) is not one straight M4 wire" in lines[0]
    assert "a vertical piece on M4" in lines[0]


def test_link_over_another_layer_fails(folder):
    make_layout(folder / "detour.def", detour=(2, "out_data[110]"))
    result = run_check(folder, final=folder / "detour.def")
    assert result.returncode == 1
    lines = failures(result)
    assert len(lines) == 1
    assert "net link2_out_data[110] (u_pe2 out_data[110] to u_pe3 in_data[110]) is not one straight M4 wire" in lines[0]
    assert "the via VIA56" in lines[0] and "wires on M5, M6" in lines[0]


def test_link_through_a_cell_fails(folder):
    make_layout(folder / "buffered.def", third_member=(0, "out_valid"))
    result = run_check(folder, final=folder / "buffered.def")
    assert result.returncode == 1
    assert any("net link0_out_valid joins" in line and "strip_buffer0/A" in line for line in failures(result))


def test_cell_in_a_gap_fails(folder):
    origins = make_layout(folder / "gap.def", extra_cells=[("gap_buffer", 225000, 60000)])
    assert origins[0][0] + 219024 < 225000 < origins[1][0]
    result = run_check(folder, final=folder / "gap.def")
    assert result.returncode == 1
    assert any("cell gap_buffer (BUF_TEST)" in line and "in the gap between u_pe0 and u_pe1" in line
               for line in failures(result))


def test_cell_above_the_strip_fails(folder):
    make_layout(folder / "above.def", routed=False, extra_cells=[("high_buffer", 100000, MARGIN + STRIP - 100)])
    result = run_check(folder, placed=folder / "above.def")
    assert result.returncode == 1
    assert any("cell high_buffer (BUF_TEST)" in line and "above the strip" in line for line in failures(result))


def test_row_above_the_strip_fails(folder):
    make_layout(folder / "row.def", routed=False,
                extra_rows=[f"ROW ROW_GAP testsite 221400 {MARGIN + STRIP} N DO 300 BY 1 STEP 54 0 ;"])
    result = run_check(folder, placed=folder / "row.def")
    assert result.returncode == 1
    assert any("row ROW_GAP reaches y 11.070 um, above the strip's top at 10.800 um" in line
               for line in failures(result))


def test_missing_file_fails(folder):
    result = run_check(folder, final=folder / "absent.def")
    assert result.returncode == 1
    assert any("no file" in line and "absent.def" in line for line in failures(result))


def test_missing_cell_lef_fails(folder):
    result = run_check(folder, lefs=[PE_LEF])
    assert result.returncode == 1
    assert any("no LEF for BUF_TEST, the master of 8 cells" in line for line in failures(result))
    assert any("no LEF defines the site testsite" in line for line in failures(result))


def test_layout_without_nets_fails(folder):
    text = (folder / "final.def").read_text()
    (folder / "no_nets.def").write_text(re.sub(r"NETS \d+ ;.*END NETS\n", "", text, flags=re.S))
    result = run_check(folder, final=folder / "no_nets.def")
    assert result.returncode == 1
    assert any("has no NETS section" in line for line in failures(result))
