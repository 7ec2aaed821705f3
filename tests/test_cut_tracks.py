"""Track count at the cuts of generated floorplans"""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
MACROS = {
    "fakeram_256x128": [f"u_vec.u_bank{bank}.u_sram_{half}.u_macro" for half in ("lo", "hi") for bank in range(4)],
    "fakeram7_128x64": ["u_vec.u_pat.u_macro"],
    "fakeram7_256x32": [f"u_imem.u_sram{index}.u_macro" for index in range(4)]
    + [f"u_dmem.u_sram{index}.u_macro" for index in range(2)],
}
MACRO_LEFS = [str(LEF_DIR / f"{master}.lef") for master in MACROS]
DEF_ORIENT = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}


def generate(folder, script, extra):
    """Run a floorplan generator on a netlist of the macros and 17,200 flops, and write its macros as a DEF."""
    masters = {name: master for master, names in MACROS.items() for name in names}
    lines = ["module doha_vpe (clk);", "  input clk;"]
    lines += [f"  {master} \\{name}  ( );" for name, master in masters.items()]
    lines += [f"  DFFHQNx1_ASAP7_75t_R \\flop{index}  ( );" for index in range(17200)]
    (folder / "netlist.v").write_text("\n".join(lines + ["endmodule"]) + "\n")
    subprocess.run([sys.executable, str(ROOT / script), "--netlist", str(folder / "netlist.v"), "--lef", *MACRO_LEFS,
                    str(LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef"), "--out-dir", str(folder), *extra], check=True)
    places = re.findall(r"\{(\S+) (\S+) (\S+) (\w+)\}", (folder / "macro_places.tcl").read_text())
    components = [f"- {name} {masters[name]} + FIXED ( {round(float(x) * 1000)} {round(float(y) * 1000)} ) "
                  f"{DEF_ORIENT[orient]} ;" for name, x, y, orient in places]
    (folder / "floorplan.def").write_text("\n".join(["VERSION 5.8 ;", "DESIGN doha_vpe ;", "UNITS DISTANCE MICRONS 1000 ;",
                                                     f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                                                     "END DESIGN"]) + "\n")


def count(folder, config, def_file="floorplan.def", out="counted.txt"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/cut_tracks.py"), "--def", str(folder / def_file),
                             "--outline", str(folder / "floorplan.mk"), "--config", str(ROOT / config),
                             "--lef", *MACRO_LEFS, "--out", str(folder / out)], capture_output=True, text=True)
    print(result.stdout)
    return result


def read_cuts(path):
    return {float(words[1]): [int(word) for word in words[2:]]
            for words in (line.split() for line in path.read_text().splitlines()) if words and words[0] == "cut"}


@pytest.fixture(scope="module")
def compact(tmp_path_factory):
    folder = tmp_path_factory.mktemp("compact")
    print("test_cut_tracks: generating the compact outline")
    generate(folder, "flow/floorplan_compact.py", ["--frozen-core", "214.704", "162.0", "--max-utilization", "0.66"])
    return folder


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("block")
    print("test_cut_tracks: generating the block's outline")
    generate(folder, "flow/floorplan.py", [])
    return folder


def test_compact_count_matches_the_generator(compact):
    result = count(compact, "flow/config_compact.mk")
    assert result.returncode == 0
    assert "via stacks over the bank macros on alternate rows" in result.stdout
    assert (compact / "counted.txt").read_text() == (compact / "cuts.txt").read_text()


def test_block_grid_takes_the_stacks_off_the_banks(block):
    result = count(block, "flow/config.mk")
    assert result.returncode == 0
    assert "via stacks over the bank macros off their upper halves" in result.stdout
    assert count(block, "flow/config_1ghz.mk", out="alternate.txt").returncode == 0
    plain, alternate = read_cuts(block / "counted.txt"), read_cuts(block / "alternate.txt")
    assert plain.keys() == alternate.keys()
    # With no stacks over the banks' upper halves, the cuts over a bank have more free M6 tracks
    freer = [x for x in plain if plain[x][2] > alternate[x][2]]
    assert freer and all(plain[x][2] == alternate[x][2] for x in plain if x not in freer)
    assert all(plain[x][:2] == alternate[x][:2] for x in plain)


def test_floorplan_without_banks_fails(compact):
    text = (compact / "floorplan.def").read_text()
    (compact / "no_banks.def").write_text(re.sub(r"^- u_vec\.u_bank.*\n", "", text, flags=re.M))
    result = count(compact, "flow/config_compact.mk", def_file="no_banks.def", out="no_banks.txt")
    assert result.returncode == 2
    assert "FAIL the floorplan has no bank macros" in result.stdout
    assert not (compact / "no_banks.txt").exists()
