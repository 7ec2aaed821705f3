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


def write_cuts(folder, lines):
    (folder / "cuts.txt").write_text("# x, M4 tracks, M4 after the reserve, M6 tracks, M6 after the reserve\n"
                                     + "".join(line + "\n" for line in lines))


def run_cuts(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(folder / "top.def"), "--cuts",
                             str(folder / "cuts.txt")], capture_output=True, text=True)
    print(result.stdout)
    return result


# Two nets cross x = 50, one of them and a port net cross x = 95, none crosses x = 5
CUT_NETS = NETS + [("port", [("east_b", "Y"), ("PIN", "out")])]


def add_port(folder):
    text = (folder / "top.def").read_text()
    port = ("PINS 1 ;\n    - out + NET port + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) "
            "+ PLACED ( 100000 60000 ) N ;\nEND PINS\nNETS")
    (folder / "top.def").write_text(text.replace("NETS", port, 1))


def test_cuts_within_share_pass(tmp_path):
    write_case(tmp_path, CUT_NETS, 4)
    add_port(tmp_path)
    write_cuts(tmp_path, ["cut 5.000 8 6 4 4", "cut 50.000 6 4 2 1", "cut 95.000 4 3 2 1"])
    result = run_cuts(tmp_path)
    assert result.returncode == 0
    assert "cut at x = 5.00 um: 0 nets, 10 usable M4 and M6 tracks, 0.0%" in result.stdout
    assert "cut at x = 50.00 um: 2 nets, 5 usable M4 and M6 tracks, 40.0%" in result.stdout
    assert "cut at x = 95.00 um: 1 nets, 4 usable M4 and M6 tracks, 25.0%" in result.stdout
    assert "worst cut at x = 50.00 um: 2 nets, 40.0% of 5 usable tracks" in result.stdout
    assert "crossing_count: PASS 3 cuts" in result.stdout


def test_one_crowded_cut_fails(tmp_path):
    write_case(tmp_path, CUT_NETS, 4)
    add_port(tmp_path)
    write_cuts(tmp_path, ["cut 5.000 8 6 4 4", "cut 50.000 6 3 2 0", "cut 95.000 4 3 2 1"])
    result = run_cuts(tmp_path)
    assert result.returncode == 1
    assert "FAIL the cut at x = 50.00 um needs 66.7% of its tracks, more than 50%" in result.stdout
    assert "x = 95.00 um needs" not in result.stdout
    assert "PASS" not in result.stdout


def test_malformed_cuts_file_fails(tmp_path):
    write_case(tmp_path, CUT_NETS, 4)
    add_port(tmp_path)
    write_cuts(tmp_path, ["cut 5.000 8 6 4 4", "cut 50.000 6 four 2 1"])
    result = run_cuts(tmp_path)
    assert result.returncode == 2
    assert "cuts.txt:3: cannot parse: cut 50.000 6 four 2 1" in result.stdout


def test_cuts_file_without_cuts_fails(tmp_path):
    write_case(tmp_path, CUT_NETS, 4)
    write_cuts(tmp_path, [])
    result = run_cuts(tmp_path)
    assert result.returncode == 2
    assert "gives no cut" in result.stdout


def test_missing_cuts_file_fails(tmp_path):
    write_case(tmp_path, CUT_NETS, 4)
    result = run_cuts(tmp_path)
    assert result.returncode == 2
    assert "FAIL" in result.stdout
