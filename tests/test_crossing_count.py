"""Crossing count on a small made-up layout"""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "crossing_count.py"


def write_case(folder, nets, tracks):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 80000 ) ;", "COMPONENTS 4 ;",
             "    - west_a BUFx2_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;",
             "    - east_a BUFx2_ASAP7_75t_R + PLACED ( 90000 20000 ) N ;",
             "    - west_b BUFx2_ASAP7_75t_R + PLACED ( 10000 70000 ) N ;",
             "    - east_b BUFx2_ASAP7_75t_R + PLACED ( 90000 70000 ) N ;",
             "END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN"]
    (folder / "top.def").write_text("\n".join(lines) + "\n")
    (folder / "crossing.txt").write_text(f"band_bottom 10.0\nband_top 50.0\ncentre 50.0\ntracks M4 {tracks} {tracks}\n")


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(folder / "top.def"), "--crossing",
                             str(folder / "crossing.txt")], capture_output=True, text=True)
    print(result.stdout)
    return result


NETS = [("band", [("west_a", "Y"), ("east_a", "A")]),
        ("above", [("west_b", "Y"), ("east_b", "A")]),
        ("west", [("west_a", "Y"), ("west_b", "A")])]


def test_only_nets_across_the_band_count(tmp_path):
    write_case(tmp_path, NETS, 4)
    result = run(tmp_path)
    assert result.returncode == 0
    assert "1 nets cross the middle, 25.0% of 4 usable M4 and M6 tracks" in result.stdout


def test_crowded_crossing_fails(tmp_path):
    write_case(tmp_path, NETS, 1)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL the crossing needs more than 50% of the tracks" in result.stdout


def test_unreadable_crossing_file_fails(tmp_path):
    write_case(tmp_path, NETS, 4)
    (tmp_path / "crossing.txt").write_text("band_bottom 10.0\n")
    result = run(tmp_path)
    assert result.returncode == 2
    assert "FAIL" in result.stdout
