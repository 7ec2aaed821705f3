"""Cell breakdown script against a small hand-written design."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "cell_breakdown.py"

CELLS = {
    "BUFx2_ASAP7_75t_R": (0.27, {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx4_ASAP7_75t_R": (0.35, {"A": "INPUT", "Y": "OUTPUT"}),
    "INVx1_ASAP7_75t_R": (0.16, {"A": "INPUT", "Y": "OUTPUT"}),
    "INVx2_ASAP7_75t_R": (0.22, {"A": "INPUT", "Y": "OUTPUT"}),
    "AND2x2_ASAP7_75t_R": (0.32, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "DFFHQNx1_ASAP7_75t_R": (1.08, {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_R": (1.35, {"CLK": "INPUT", "D": "INPUT", "SI": "INPUT", "SE": "INPUT", "QN": "OUTPUT"}),
    "TIEHIx1_ASAP7_75t_R": (0.16, {"H": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_R": (0.16, {"L": "OUTPUT"}),
    "TAPCELL_ASAP7_75t_R": (0.11, {}),
    "FILLER_ASAP7_75t_R": (0.05, {}),
    "DECAPx1_ASAP7_75t_R": (0.16, {}),
}
MACROS = {"fakeram_bank": (10.0, 40.0), "fakeram_imem": (5.0, 20.0)}

NETLIST = """/* synthesized */
module top(clk, in_data, scan_in);
  input clk;
  input in_data;
  input scan_in;
  wire n1;
  wire [1:0] n2;
  fakeram_bank \\u_vec.u_bank0.u_sram_lo.u_macro  (
    .clk(clk),
    .wd_in({n1})
  );
  fakeram_imem \\u_imem.u_sram0.u_macro  (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_R \\u_core.a$_DFF_P_  (
    .CLK(clk),
    .D(in_data),
    .QN(n2[0])
  );
  DFFHQNx1_ASAP7_75t_R \\u_core.b$_DFF_P_  (
    .CLK(clk),
    .D(n2[0]),
    .QN(n2[1])
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(in_data),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_R _2_ (
    .A(n2[1]),
    .Y()
  );
  assign n2[1] = 1'b0;
endmodule
"""

# Name, master, x and y in nm
PLACED = [
    ("u_vec.u_bank0.u_sram_lo.u_macro", "fakeram_bank", 20000, 40000),
    ("u_imem.u_sram0.u_macro", "fakeram_imem", 20000, 0),
    ("u_core.a$_DFF_P_", "SDFHx1_ASAP7_75t_R", 60000, 30000),
    ("u_core.b$_DFF_P_", "SDFHx1_ASAP7_75t_R", 62000, 30000),
    ("_1_", "INVx2_ASAP7_75t_R", 14000, 45000),
    ("input1", "BUFx2_ASAP7_75t_R", 1000, 10000),
    ("rebuffer1", "BUFx2_ASAP7_75t_R", 50000, 25000),
    ("u_core.b$_DFF_P__3", "TIEHIx1_ASAP7_75t_R", 62000, 31000),
    ("TAP_TAPCELL_ROW_1", "TAPCELL_ASAP7_75t_R", 0, 0),
    ("PHY_EDGE_ROW_1_Left_1", "TAPCELL_ASAP7_75t_R", 0, 270),
]
LATER = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 50000, 5000),
    ("hold1", "BUFx2_ASAP7_75t_R", 15000, 50000),
    ("hold2", "BUFx2_ASAP7_75t_R", 60000, 31000),
    ("hold3", "BUFx2_ASAP7_75t_R", 16000, 45000),
    ("rebuffer2", "INVx1_ASAP7_75t_R", 50000, 26000),
    ("remap1", "AND2x2_ASAP7_75t_R", 51000, 26000),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0, 540),
    ("FILLER_0_2", "DECAPx1_ASAP7_75t_R", 0, 810),
]
NETS = [
    ("clk", ["PIN clk", "clkbuf_0_clk A"]),
    ("clk_root", ["clkbuf_0_clk Y", "u_core.a$_DFF_P_ CLK", "u_core.b$_DFF_P_ CLK",
                  "u_vec.u_bank0.u_sram_lo.u_macro clk", "u_imem.u_sram0.u_macro clk"]),
    ("in_data", ["PIN in_data", "input1 A"]),
    ("in_buffered", ["input1 Y", "u_core.a$_DFF_P_ D", "_1_ A"]),
    ("a_q", ["u_core.a$_DFF_P_ QN", "hold1 A", "rebuffer1 A"]),
    ("hold_middle", ["hold1 Y", "hold2 A"]),
    ("hold_end", ["hold2 Y", "u_core.b$_DFF_P_ SI"]),
    ("inverted", ["_1_ Y", "hold3 A"]),
    ("write_data", ["hold3 Y", "u_vec.u_bank0.u_sram_lo.u_macro wd_in\\[0\\]"]),
    ("high", ["u_core.b$_DFF_P__3 H", "u_core.b$_DFF_P_ SE"]),
    ("repaired", ["rebuffer1 Y", "rebuffer2 A", "u_core.b$_DFF_P_ D"]),
    ("rebuilt", ["rebuffer2 Y", "remap1 A"]),
]


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "SITE core", "  SIZE 0.054 BY 0.27 ;", "END core"]
    for name, (width, pins) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M1 ;", "        RECT 0.02 0.05 0.04 0.2 ;", "    END", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {name}"]
    for name, (width, height) in MACROS.items():
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;"]
        for pin, direction, y in (("clk", "INPUT", 1.0), ("wd_in[0]", "INPUT", 2.0), ("rd_out[0]", "OUTPUT", 3.0)):
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M4 ;", f"        RECT 0 {y} 0.024 {y + 0.024} ;", "    END", f"  END {pin}"]
        lines += ["  OBS", "    LAYER M4 ;", f"      RECT 0.1 0 {width} {height} ;", "  END", f"END {name}"]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def write_def(path, components, nets, extra=""):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 80000 ) ;",
             "ROW ROW_0 core 0 0 N DO 100 BY 1 STEP 54 0 ;", f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        status = "FIXED" if master.startswith("fakeram") else "PLACED"
        lines.append(f"    - {escaped} {master} + SOURCE TIMING + {status} ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "PINS 3 ;"]
    for name, y in (("clk", 40000), ("in_data", 10000), ("scan_in", 60000)):
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -12 0 ) ( 12 24 )", f"        + PLACED ( 0 {y} ) N ;"]
    lines += ["END PINS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER", "      + ROUTED M1 18 ( 0 0 ) ( 1000 0 ) ;",
              "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        connections = " ".join(f"( {pin} )" for pin in pins)
        lines += [f"    - {name} {connections} + USE SIGNAL", "      + ROUTED M2 ( 0 0 ) ( 100 * )",
                  "      NEW M3 ( 100 0 ) ( * 100 ) ;"]
    lines += ["END NETS", extra, "END DESIGN"]
    path.write_text("\n".join(line for line in lines if line) + "\n")


def make_case(folder, later=LATER, nets=NETS, netlist=NETLIST, extra=""):
    files = {name: folder / name for name in ("cells.lef", "top.v", "final.def", "placed.def")}
    write_lef(files["cells.lef"])
    files["top.v"].write_text(netlist)
    write_def(files["final.def"], PLACED + later, nets, extra)
    write_def(files["placed.def"], PLACED, [])
    return files


def run(files):
    command = [sys.executable, str(SCRIPT), str(files["top.v"]), str(files["final.def"]),
               "--placed", str(files["placed.def"]), "--lef", str(files["cells.lef"])]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def row(stdout, title):
    for line in stdout.splitlines():
        if line.startswith(title + "  "):
            return line[len(title):].split()
    raise AssertionError(f"no row {title}")


def test_counts_the_added_cells_by_kind(tmp_path):
    result = run(make_case(tmp_path))
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "hold buffers") == ["3", "0", "3", "0.2"]
    assert row(result.stdout, "clock tree")[:3] == ["1", "0", "1"]
    assert row(result.stdout, "input port buffers")[:3] == ["1", "1", "0"]
    assert row(result.stdout, "rebuffering (timing repair)")[:3] == ["2", "1", "1"]
    assert row(result.stdout, "logic rebuilt by setup repair")[:3] == ["1", "0", "1"]
    assert row(result.stdout, "tie cells")[:3] == ["1", "1", "0"]
    assert row(result.stdout, "all added")[0] == "9"
    assert row(result.stdout, "synthesized buffers removed") == ["-1"]
    assert row(result.stdout, "net change") == ["8"]
    assert row(result.stdout, "endcaps")[0] == "1"
    assert row(result.stdout, "tap cells")[0] == "1"
    assert row(result.stdout, "filler")[0] == "1"
    assert row(result.stdout, "decap fill")[0] == "1"
    assert row(result.stdout, "scan flop swap")[0] == "2"
    assert row(result.stdout, "resized")[0] == "1"
    assert "PASS cell_breakdown: 9 added cells" in result.stdout


def test_counts_spares_apart_by_kind(tmp_path):
    spares = [("spare_00_tielo", "TIELOx1_ASAP7_75t_R", 30000, 20000),
              ("spare_00_invx1_0", "INVx1_ASAP7_75t_R", 30500, 20000),
              ("spare_00_invx1_1", "INVx1_ASAP7_75t_R", 31000, 20000),
              ("spare_00_sdfhx1_0", "SDFHx1_ASAP7_75t_R", 31500, 20000)]
    tie = ("spare_00_tie", ["spare_00_tielo L", "spare_00_invx1_0 A", "spare_00_invx1_1 A", "spare_00_sdfhx1_0 CLK",
                            "spare_00_sdfhx1_0 D", "spare_00_sdfhx1_0 SI", "spare_00_sdfhx1_0 SE"])
    result = run(make_case(tmp_path, later=LATER + spares, nets=NETS + [tie]))
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "INVx1_ASAP7_75t_R") == ["2", "0.1"]
    assert row(result.stdout, "SDFHx1_ASAP7_75t_R") == ["1", "0.4"]
    assert row(result.stdout, "TIELOx1_ASAP7_75t_R") == ["1", "0.0"]
    assert row(result.stdout, "all spares") == ["4", "0.5"]
    assert row(result.stdout, "tie cells")[:3] == ["1", "1", "0"]
    assert row(result.stdout, "all added")[0] == "9"
    assert "PASS cell_breakdown: 9 added cells" in result.stdout


def test_places_and_traces_the_hold_buffers(tmp_path):
    result = run(make_case(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "lane band from y 20.0 to 40.0 um" in result.stdout
    assert row(result.stdout, "bank macro pin edge")[:2] == ["2", "66.7"]
    assert row(result.stdout, "lane band")[:2] == ["1", "33.3"]
    assert row(result.stdout, "macro inputs") == ["1", "1"]
    assert row(result.stdout, "flop SI (scan shift)") == ["1", "2"]
    assert row(result.stdout, "bank macro wd_in") == ["1"]
    assert "u_core.a$_DFF_P_/QN -> hold1 -> hold2 -> u_core.b$_DFF_P_/SI" in result.stdout


def test_fails_on_a_cell_of_no_known_kind(tmp_path):
    later = LATER + [("mystery1", "BUFx2_ASAP7_75t_R", 40000, 20000)]
    result = run(make_case(tmp_path, later=later))
    assert result.returncode == 1
    assert "other: mystery1 BUFx2_ASAP7_75t_R" in result.stdout
    assert row(result.stdout, "other")[0] == "1"
    assert "FAIL cell_breakdown: 1 of 10 added cells fit no kind" in result.stdout


def test_fails_on_a_hold_buffer_of_a_logic_master(tmp_path):
    later = LATER + [("hold9", "AND2x2_ASAP7_75t_R", 40000, 20000)]
    result = run(make_case(tmp_path, later=later))
    assert result.returncode == 1
    assert "other: hold9 AND2x2_ASAP7_75t_R" in result.stdout


def test_fails_on_an_unparsed_netlist_line(tmp_path):
    netlist = NETLIST.replace("  wire n1;\n", "  wire n1;\n  reg n3;\n")
    result = run(make_case(tmp_path, netlist=netlist))
    assert result.returncode == 2
    assert "top.v:7: cannot parse" in result.stdout


def test_fails_on_an_unparsed_def_line(tmp_path):
    nets = NETS + [("broken", ["hold1 A", "hold2"])]
    result = run(make_case(tmp_path, nets=nets))
    assert result.returncode == 2
    assert "FAIL cell_breakdown" in result.stdout
    assert "cannot parse connection" in result.stdout


def test_fails_on_an_unknown_def_section(tmp_path):
    result = run(make_case(tmp_path, extra="MYSTERY 1 ;"))
    assert result.returncode == 2
    assert "cannot parse: MYSTERY 1" in result.stdout


def test_fails_on_a_missing_file(tmp_path):
    files = make_case(tmp_path)
    files["placed.def"].unlink()
    result = run(files)
    assert result.returncode == 2
    assert "FAIL cell_breakdown: no file" in result.stdout
