"""Floorplan check on made-up layouts"""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms/asap7/lef"
MACROS = {
    "fakeram_256x128": [f"u_vec.u_bank{bank}.u_sram_{half}.u_macro" for half in ("lo", "hi") for bank in range(4)],
    "fakeram7_128x64": ["u_vec.u_pat.u_macro"],
    "fakeram7_256x32": [f"u_imem.u_sram{index}.u_macro" for index in range(4)]
    + [f"u_dmem.u_sram{index}.u_macro" for index in range(2)],
}
FLOPS = 17200
DEF_ORIENT = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}
CHAINS = 16
DBU = 1000


def um(value):
    return int(round(value * DBU))


def make_netlist(path):
    lines = ["module doha_vpe (clk);", "  input clk;"]
    for master, names in MACROS.items():
        lines += [f"  {master} \\{name}  ( );" for name in names]
    lines += [f"  DFFHQNx1_ASAP7_75t_R \\flop{index}  ( );" for index in range(FLOPS)]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_outline(path):
    values = {}
    for line in path.read_text().splitlines():
        name, value = line.replace("export ", "").split(" = ")
        values[name] = [float(word) for word in value.split()]
    return values["DIE_AREA"], values["CORE_AREA"]


def read_places(path):
    return [(name, float(x), float(y), orient)
            for name, x, y, orient in re.findall(r"\{(\S+) (\S+) (\S+) (\w+)\}", path.read_text())]


def make_def(path, die, core, places, port_start=None, port_step=0.6):
    """A placed layout as the flow would leave it: macros as planned, pins on their edges, chains stitched."""
    centre = (die[0] + die[2]) / 2
    pins = [("clk", "INPUT", "M5", centre, die[1])]
    port_start = core[3] - 90 if port_start is None else port_start
    for index in range(128):
        pins.append((f"in_data[{index}]", "INPUT", "M4", die[0], port_start + index * port_step))
        pins.append((f"out_data[{index}]", "OUTPUT", "M4", die[2], port_start + index * port_step))
    for chain in range(CHAINS):
        side = -1 if chain < 8 else 1
        offset = 8 + (chain % 8) * 2.4
        pins.append((f"scan_in[{chain}]", "INPUT", "M5", centre + side * offset, die[1]))
        pins.append((f"scan_out[{chain}]", "OUTPUT", "M5", centre + side * (offset + 1.2), die[1]))
    pins.append(("cp_busy", "OUTPUT", "M5", centre + 3, die[1]))

    # Rows fill the band between the south macros and the pattern macro
    rows = []
    y = 48.06
    while y < 58:
        rows.append(f"ROW ROW_{len(rows)} asap7sc7p5t {um(core[0])} {um(y)} N DO {int((core[2] - core[0]) / 0.054)} BY 1 STEP 54 0 ;")
        y += 0.27

    # Flops in the band, chain ends next to their pins
    per_chain = FLOPS // CHAINS
    components = [f"- {name} {master} + FIXED ( {um(x)} {um(y)} ) {DEF_ORIENT[orient]} ;"
                  for name, master, x, y, orient in places]
    nets = ["- clk ( PIN clk ) " + " ".join(f"( flop{index} CLK )" for index in range(FLOPS)) + " ;"]
    flop = 0
    for chain in range(CHAINS):
        scan_in = next(pin for pin in pins if pin[0] == f"scan_in[{chain}]")
        scan_out = next(pin for pin in pins if pin[0] == f"scan_out[{chain}]")
        previous = f"( PIN scan_in[{chain}] )"
        for step in range(per_chain):
            if step == 0:
                x, y = scan_in[3], 48.06
            elif step == per_chain - 1:
                x, y = scan_out[3], 48.33
            else:
                x, y = core[0] + 1 + (flop * 1.35) % (core[2] - core[0] - 3), 48.6 + 0.27 * ((flop * 7) % 30)
            components.append(f"- flop{flop} SDFHx1_ASAP7_75t_R + PLACED ( {um(x)} {um(y)} ) N ;")
            nets.append(f"- chain{chain}_{step} {previous} ( flop{flop} SI ) ;")
            previous = f"( flop{flop} QN )"
            flop += 1
        nets.append(f"- scan_out[{chain}] {previous} ( PIN scan_out[{chain}] ) ;")

    pin_text = [f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER {layer} ( -12 -12 ) ( 12 12 ) "
                f"+ PLACED ( {um(x)} {um(y)} ) N ;" for name, direction, layer, x, y in pins]
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN doha_vpe ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {um(die[0])} {um(die[1])} ) ( {um(die[2])} {um(die[3])} ) ;"]
    text += rows
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pin_text)} ;"] + pin_text + ["END PINS"]
    text += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(text) + "\n")


@pytest.fixture(scope="module")
def layout(tmp_path_factory):
    folder = tmp_path_factory.mktemp("layout")
    print("test_check_floorplan: generating the outline and a placed layout")
    make_netlist(folder / "netlist.v")
    lefs = [str(LEF_DIR / f"{master}.lef") for master in MACROS] + [str(LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef")]
    subprocess.run([sys.executable, str(ROOT / "flow/floorplan.py"), "--netlist", str(folder / "netlist.v"),
                    "--lef", *lefs, "--out-dir", str(folder)], check=True)
    die, core = read_outline(folder / "floorplan.mk")
    masters = {name: master for master, names in MACROS.items() for name in names}
    places = [(name, masters[name], x, y, orient) for name, x, y, orient in read_places(folder / "macro_places.tcl")]
    make_def(folder / "good.def", die, core, places)
    return folder


def run_check(folder, def_file):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file),
               "--config", str(ROOT / "flow/config.mk"), "--outline", str(folder / "floorplan.mk"),
               "--macro-places", str(folder / "macro_places.tcl"), "--lef-dir", str(LEF_DIR)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_good_layout_passes(layout):
    result = run_check(layout, layout / "good.def")
    assert result.returncode == 0
    assert "check_floorplan: PASS" in result.stdout


def test_moved_pin_fails(layout):
    text = (layout / "good.def").read_text()
    moved = re.sub(r"(- in_data\[5\] .*?\+ PLACED \( )\d+ \d+", r"\g<1>120000 0", text)
    assert moved != text
    (layout / "moved_pin.def").write_text(moved)
    result = run_check(layout, layout / "moved_pin.def")
    assert result.returncode == 1
    assert "pin in_data[5] is not on the west edge" in result.stdout


def test_macro_off_edge_fails(layout):
    text = (layout / "good.def").read_text()
    match = re.search(r"- u_vec\.u_bank0\.u_sram_lo\.u_macro fakeram_256x128 \+ FIXED \( (\d+) (\d+) \)", text)
    moved = text.replace(match.group(0), match.group(0).replace(f"{match.group(1)} {match.group(2)}",
                                                                    f"{match.group(1)} {int(match.group(2)) - 6000}"))
    (layout / "macro_off_edge.def").write_text(moved)
    result = run_check(layout, layout / "macro_off_edge.def")
    assert result.returncode == 1
    assert "u_vec.u_bank0.u_sram_lo.u_macro is not flush with the north edge" in result.stdout
    assert "from a core edge" in result.stdout


def test_gated_chain_end_fails(layout):
    text = (layout / "good.def").read_text()
    gated = text.replace("( flop0 CLK ) ", "").replace("END NETS", "- gated_clock ( flop0 CLK ) ;\nEND NETS")
    (layout / "gated_end.def").write_text(gated)
    result = run_check(layout, layout / "gated_end.def")
    assert result.returncode == 1
    assert "chain 0 ends on flop0, which is behind a clock gate" in result.stdout


def test_pattern_macro_in_lane_band_fails(layout):
    text = (layout / "good.def").read_text()
    match = re.search(r"- u_vec\.u_pat\.u_macro fakeram7_128x64 \+ FIXED \( (\d+) (\d+) \)", text)
    moved = text.replace(match.group(0), match.group(0).replace(f"{match.group(1)} {match.group(2)}", "114480 62640"))
    (layout / "pattern_in_band.def").write_text(moved)
    result = run_check(layout, layout / "pattern_in_band.def")
    assert result.returncode == 1
    assert "pattern macro is not flush with the south edge" in result.stdout


def add_flop(text, name):
    """A scan flop placed in the band, on the clock, with its scan input on a tie net of its own."""
    component = f"- {name} SDFHx1_ASAP7_75t_R + FIXED ( 60000 50000 ) N ;\nEND COMPONENTS"
    count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
    text = text.replace("END COMPONENTS", component).replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;")
    return text.replace("END NETS", f"- {name}_tie ( {name} SI ) ( {name} D ) ;\nEND NETS")


def test_spare_flop_off_the_chains_passes(layout):
    text = add_flop((layout / "good.def").read_text(), "spare_00_sdfhx1_0")
    (layout / "spare_flop.def").write_text(text)
    result = run_check(layout, layout / "spare_flop.def")
    assert result.returncode == 0
    assert "1 spare flops off the chains" in result.stdout


def test_other_flop_off_the_chains_fails(layout):
    text = add_flop((layout / "good.def").read_text(), "u_vec.lost_q_reg")
    (layout / "lost_flop.def").write_text(text)
    result = run_check(layout, layout / "lost_flop.def")
    assert result.returncode == 1
    assert "1 scan flops are on no chain (u_vec.lost_q_reg)" in result.stdout


LANE8_MACROS = {
    "fakeram_256x128": [f"u_vec.u_bank{bank}.u_sram.u_macro" for bank in range(4)],
    "fakeram7_128x64": ["u_vec.u_pat.u_macro"],
    "fakeram7_256x32": [f"u_imem.u_sram{index}.u_macro" for index in range(4)]
    + [f"u_dmem.u_sram{index}.u_macro" for index in range(2)],
}


@pytest.fixture(scope="module")
def lane8(tmp_path_factory):
    folder = tmp_path_factory.mktemp("lane8")
    print("test_check_floorplan: generating the 8-lane outline and a placed layout")
    global MACROS
    saved = MACROS
    MACROS = LANE8_MACROS
    try:
        make_netlist(folder / "netlist.v")
    finally:
        MACROS = saved
    lefs = [str(LEF_DIR / f"{master}.lef") for master in LANE8_MACROS] + [str(LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef")]
    subprocess.run([sys.executable, str(ROOT / "flow/floorplan_8lane.py"), "--netlist", str(folder / "netlist.v"),
                    "--lef", *lefs, "--out-dir", str(folder)], check=True)
    die, core = read_outline(folder / "floorplan.mk")
    masters = {name: master for master, names in LANE8_MACROS.items() for name in names}
    places = [(name, masters[name], x, y, orient) for name, x, y, orient in read_places(folder / "macro_places.tcl")]
    make_def(folder / "good.def", die, core, places)
    return folder


def run_lane8_check(folder, def_file):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file),
               "--config", str(ROOT / "flow/config_8lane.mk"), "--outline", str(folder / "floorplan.mk"),
               "--macro-places", str(folder / "macro_places.tcl"), "--lef-dir", str(LEF_DIR), "--plan", "lane8"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_lane8_layout_passes(lane8):
    result = run_lane8_check(lane8, lane8 / "good.def")
    assert result.returncode == 0
    assert "check_floorplan: PASS" in result.stdout


def test_lane8_block_plan_fails(lane8):
    result = run_check(lane8, lane8 / "good.def")
    assert result.returncode == 1
    assert "macro u_vec.u_bank0.u_sram_lo.u_macro is missing or unplaced" in result.stdout


def test_lane8_pattern_macro_in_lane_band_fails(lane8):
    text = (lane8 / "good.def").read_text()
    match = re.search(r"- u_vec\.u_pat\.u_macro fakeram7_128x64 \+ FIXED \( (\d+) (\d+) \)", text)
    moved = text.replace(match.group(0), match.group(0).replace(f"{match.group(1)} {match.group(2)}", "90072 2160"))
    (lane8 / "pattern_in_band.def").write_text(moved)
    result = run_lane8_check(lane8, lane8 / "pattern_in_band.def")
    assert result.returncode == 1
    assert "u_vec.u_pat.u_macro stands in the lane band's middle half" in result.stdout
    assert "pattern macro is not flush with the east edge" in result.stdout


def test_lane8_unstacked_instruction_macro_fails(lane8):
    text = (lane8 / "good.def").read_text()
    match = re.search(r"- u_imem\.u_sram2\.u_macro fakeram7_256x32 \+ FIXED \( (\d+) (\d+) \)", text)
    moved = text.replace(match.group(0), match.group(0).replace(f"{match.group(1)} {match.group(2)}",
                                                                    f"{match.group(1)} {int(match.group(2)) - 2160}"))
    (lane8 / "unstacked.def").write_text(moved)
    result = run_lane8_check(lane8, lane8 / "unstacked.def")
    assert result.returncode == 1
    assert "u_imem.u_sram0.u_macro is not stacked on u_imem.u_sram2.u_macro two M4 tracks apart" in result.stdout


def test_lane8_abutting_instruction_macros_fail(lane8):
    text = (lane8 / "good.def").read_text()
    match = re.search(r"- u_imem\.u_sram3\.u_macro fakeram7_256x32 \+ FIXED \( (\d+) (\d+) \)", text)
    moved = text.replace(match.group(0), match.group(0).replace(f"{match.group(1)} {match.group(2)}",
                                                                    f"{match.group(1)} {int(match.group(2)) + 96}"))
    (lane8 / "abutting.def").write_text(moved)
    result = run_lane8_check(lane8, lane8 / "abutting.def")
    assert result.returncode == 1
    assert "u_imem.u_sram1.u_macro is not stacked on u_imem.u_sram3.u_macro two M4 tracks apart" in result.stdout


COMPACT_CORE = ("214.704", "162.0")


def read_span(path):
    for line in path.read_text().splitlines():
        if line.startswith("export PORT_SPAN = "):
            return [float(word) for word in line.split(" = ")[1].split()]
    raise AssertionError(f"{path} gives no PORT_SPAN")


@pytest.fixture(scope="module")
def compact(tmp_path_factory):
    folder = tmp_path_factory.mktemp("compact")
    print("test_check_floorplan: generating the compact outline and a placed layout")
    make_netlist(folder / "netlist.v")
    lefs = [str(LEF_DIR / f"{master}.lef") for master in MACROS] + [str(LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef")]
    subprocess.run([sys.executable, str(ROOT / "flow/floorplan_compact.py"), "--netlist", str(folder / "netlist.v"),
                    "--lef", *lefs, "--out-dir", str(folder), "--frozen-core", *COMPACT_CORE,
                    "--max-utilization", "0.66"], check=True)
    die, core = read_outline(folder / "floorplan.mk")
    bottom, top = read_span(folder / "floorplan.mk")
    masters = {name: master for master, names in MACROS.items() for name in names}
    places = [(name, masters[name], x, y, orient) for name, x, y, orient in read_places(folder / "macro_places.tcl")]
    make_def(folder / "good.def", die, core, places, port_start=bottom + 0.12, port_step=(top - bottom) / 128)
    return folder


def run_compact_check(folder, def_file, outline="floorplan.mk", ceiling=("--max-utilization", "0.66"),
                      places="macro_places.tcl", config=ROOT / "flow/config_compact.mk"):
    command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file),
               "--config", str(config), "--outline", str(folder / outline),
               "--macro-places", str(folder / places), "--lef-dir", str(LEF_DIR), "--plan", "compact",
               *ceiling]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def move_pin(text, name, x, y):
    pattern = rf"(- {re.escape(name)} .*?\+ PLACED \( )-?\d+ -?\d+"
    moved = re.sub(pattern, rf"\g<1>{um(x)} {um(y)}", text)
    assert moved != text
    return moved


def pin_place(text, name):
    match = re.search(rf"- {re.escape(name)} .*?\+ PLACED \( (-?\d+) (-?\d+)", text)
    return int(match.group(1)) / DBU, int(match.group(2)) / DBU


def test_compact_layout_passes(compact):
    result = run_compact_check(compact, compact / "good.def")
    assert result.returncode == 0
    assert "check_floorplan: utilization 0.574" in result.stdout
    assert "port span 46.32 to 78.0 um" in result.stdout
    assert "check_floorplan: PASS" in result.stdout


def test_compact_layout_fails_the_block_plan(compact):
    result = run_check(compact, compact / "good.def")
    assert result.returncode == 1
    assert "starting utilization 0.574, planned 0.46" in result.stdout
    assert "pin in_data[0] at y" not in result.stdout


def test_compact_plan_without_ceiling_fails(compact):
    result = run_compact_check(compact, compact / "good.def", ceiling=())
    assert result.returncode == 1
    assert "the compact plan takes a utilization ceiling (--max-utilization)" in result.stdout


def test_compact_utilization_over_ceiling_fails(compact):
    result = run_compact_check(compact, compact / "good.def", ceiling=("--max-utilization", "0.55"))
    assert result.returncode == 1
    assert "starting utilization 0.574, above the ceiling of 0.55" in result.stdout


def test_compact_port_outside_span_fails(compact):
    text = (compact / "good.def").read_text()
    x, _ = pin_place(text, "out_data[5]")
    (compact / "port_outside_span.def").write_text(move_pin(text, "out_data[5]", x, 100.0))
    result = run_compact_check(compact, compact / "port_outside_span.def")
    assert result.returncode == 1
    assert "pin out_data[5] at y = 100.00 um is outside the port span of 46.32 to 78.0 um" in result.stdout
    assert "not on the east edge" not in result.stdout


def test_compact_spans_apart_fail(compact):
    text = (compact / "good.def").read_text()
    for index in range(120, 128):
        x, _ = pin_place(text, f"out_data[{index}]")
        text = move_pin(text, f"out_data[{index}]", x, 50.0 + index * 0.048)
    (compact / "spans_apart.def").write_text(text)
    result = run_compact_check(compact, compact / "spans_apart.def")
    assert result.returncode == 1
    assert "outside the port span" not in result.stdout
    assert "do not face each other within 1.0 um" in result.stdout


def test_compact_inbound_pin_on_east_edge_fails(compact):
    text = (compact / "good.def").read_text()
    _, y = pin_place(text, "in_data[7]")
    die = read_outline(compact / "floorplan.mk")[0]
    (compact / "inbound_east.def").write_text(move_pin(text, "in_data[7]", die[2], y))
    result = run_compact_check(compact, compact / "inbound_east.def")
    assert result.returncode == 1
    assert "pin in_data[7] is not on the west edge" in result.stdout


def test_compact_bank_row_off_west_edge_fails(compact):
    # Move the bank row 2.16 um east in the layout and in the generated places alike
    text = (compact / "good.def").read_text()
    places = (compact / "macro_places.tcl").read_text()
    for name in MACROS["fakeram_256x128"]:
        match = re.search(rf"- {re.escape(name)} fakeram_256x128 \+ FIXED \( (\d+) (\d+) \)", text)
        text = text.replace(match.group(0), match.group(0).replace(f"( {match.group(1)} ",
                                                                   f"( {int(match.group(1)) + 2160} "))
        match = re.search(rf"\{{{re.escape(name)} (\S+) ", places)
        places = places.replace(match.group(0), f"{{{name} {float(match.group(1)) + 2.16:.4f} ")
    (compact / "bank_row_east.def").write_text(text)
    (compact / "bank_row_east.tcl").write_text(places)
    result = run_compact_check(compact, compact / "bank_row_east.def", places="bank_row_east.tcl")
    assert result.returncode == 1
    assert "bank row is not flush with the west edge" in result.stdout
    assert "u_vec.u_bank0.u_sram_lo.u_macro is 2.16 um from a core edge" in result.stdout
    assert "planned" not in result.stdout
    assert "not flush with the north edge" not in result.stdout


def test_compact_missing_data_macro_fails(compact):
    text = (compact / "good.def").read_text()
    removed = re.sub(r"- u_dmem\.u_sram1\.u_macro fakeram7_256x32 [^\n]*\n", "", text)
    assert removed != text
    (compact / "no_data_macro.def").write_text(removed)
    result = run_compact_check(compact, compact / "no_data_macro.def")
    assert result.returncode == 1
    assert "1 data macros, planned 2" in result.stdout


def test_compact_missing_port_span_fails(compact):
    lines = (compact / "floorplan.mk").read_text().splitlines()
    (compact / "no_span.mk").write_text("".join(line + "\n" for line in lines if "PORT_SPAN" not in line))
    result = run_compact_check(compact, compact / "good.def", outline="no_span.mk")
    assert result.returncode == 1
    assert "the outline gives no PORT_SPAN of a lower and an upper end" in result.stdout


def write_config(folder, name, lines):
    """A configuration that takes the compact PE's settings and changes some of them."""
    path = folder / name
    path.write_text("include $(DESIGN_HOME)/flow/config_compact.mk\n" + "".join(line + "\n" for line in lines))
    return path


def test_compact_settings_come_through_includes(compact):
    config = write_config(compact, "same.mk", ["export SCAN_CHAINS ?= 8"])
    result = run_compact_check(compact, compact / "good.def", config=config)
    assert result.returncode == 0
    assert "settings route signals on M2 to M7 with 16 scan chains" in result.stdout


def test_compact_config_with_eight_chains_fails(compact):
    config = write_config(compact, "eight_chains.mk", ["export SCAN_CHAINS = 8"])
    result = run_compact_check(compact, compact / "good.def", config=config)
    assert result.returncode == 1
    assert "FAIL SCAN_CHAINS is 8" in result.stdout
    assert "signal layers" not in result.stdout


def test_compact_config_with_signals_on_m9_fails(compact):
    config = write_config(compact, "signals_m9.mk", ["export MAX_ROUTING_LAYER = M9"])
    result = run_compact_check(compact, compact / "good.def", config=config)
    assert result.returncode == 1
    assert "FAIL signal layers M2 to M9" in result.stdout
    assert "SCAN_CHAINS is" not in result.stdout


def test_config_with_missing_include_fails(compact):
    config = compact / "missing_include.mk"
    config.write_text("include $(DESIGN_HOME)/flow/config_none.mk\n")
    result = run_compact_check(compact, compact / "good.def", config=config)
    assert result.returncode == 1
    assert "config_none.mk, which does not exist" in result.stdout
