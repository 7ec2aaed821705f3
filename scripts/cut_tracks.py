#!/usr/bin/env python3
"""Track count at the cuts of a floorplan"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import read_flow_settings, read_make_vars  # noqa: E402
from floorplan import CHANNEL, read_sizes  # noqa: E402
from floorplan_compact import CUT_STEP, RESERVE, STACK_TRACKS, TRACK_PITCH, m8_rows, stack_rows  # noqa: E402

BANK_MASTER = "fakeram_256x128"


def read_macros(def_file, sizes):
    """Macro boxes of a DEF in um: name, x0, y0, x1, y1, and master."""
    text = Path(def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (fakeram\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        macros.append((name.replace("\\", ""), x0, y0, round(x0 + width, 4), round(y0 + height, 4), master))
    return macros


def south_groups(macros, core):
    """Runs of macros on the south edge with at most a pin channel between neighbours: west end, east end, top."""
    south = sorted((box for box in macros if abs(box[2] - core[1]) < 0.01), key=lambda box: box[1])
    groups = []
    for _, x0, _, x1, y1, _ in south:
        if groups and x0 - groups[-1][1] <= CHANNEL + 0.01:
            groups[-1] = (groups[-1][0], max(groups[-1][1], x1), max(groups[-1][2], y1))
        else:
            groups.append((x0, x1, y1))
    return groups


def count_cuts(core, macros, alternate):
    """The generator's count: M4 in the band below the bank row and above any south macro group,
    M6 over the core's height less four tracks under each M8 row that keeps its via stacks."""
    bank_boxes = [box[:5] for box in macros if box[5] == BANK_MASTER]
    if not bank_boxes:
        raise ValueError("the floorplan has no bank macros")
    band_top = min(box[2] for box in bank_boxes)
    groups = south_groups(macros, core)
    corner_top = max((top for _, _, top in groups), default=core[1])
    width = core[2] - core[0]
    rows = m8_rows(core[1], core[3])
    bus = (core[0] + width / 4, corner_top, core[2] - width / 4)
    cuts = []
    x = core[0] + CUT_STEP
    while x < core[2] - 1e-6:
        below = [top for west, east, top in groups if west <= x <= east]
        free = band_top - (max(below) if below else core[1])
        m4 = int(free / TRACK_PITCH["M4"])
        kept = stack_rows(x, core[1], core[3], bank_boxes, bus, rows)

        # Without alternate stacks the grid takes every stack off the bank macros' upper halves
        # but their top 10 um, so the rows that the alternate grid keeps there keep none
        if not alternate:
            for index, y in enumerate(rows):
                over = [box for box in bank_boxes if box[1] <= x <= box[3] and y >= band_top]
                if over and (over[0][2] + over[0][4]) / 2 < y < over[0][4] - 10.0 and (index // 2) % 2 == 0:
                    kept -= 1
        m6 = int((core[3] - core[1]) / TRACK_PITCH["M6"]) - STACK_TRACKS * kept
        cuts.append((x, m4, int(m4 * (1 - RESERVE["M4"])), m6, int(m6 * (1 - RESERVE["M6"]))))
        x = round(x + CUT_STEP, 4)
    return cuts


def main():
    parser = argparse.ArgumentParser(description="count the M4 and M6 tracks at north-south cuts every 10 um of a "
                                                 "floorplan, as the compact PE's floorplan generator does")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the placed macros")
    parser.add_argument("--outline", required=True, help="generated outline settings")
    parser.add_argument("--config", required=True, help="flow settings, for the grid's via stacks over the bank macros")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--out", required=True, help="cuts file to write")
    args = parser.parse_args()

    try:
        outline = read_make_vars(args.outline)
        core = tuple(float(value) for value in outline["CORE_AREA"].split())
        given = {"DESIGN_HOME": str(ROOT), "FLOORPLAN_DIR": str(Path(args.outline).resolve().parent)}
        settings, faults = read_flow_settings(args.config, given)
        if faults:
            raise ValueError("; ".join(faults))
        alternate = settings.get("PDN_MACRO_STACKS") == "alternate"
        macros = read_macros(args.def_file, read_sizes(args.lef))
        cuts = count_cuts(core, macros, alternate)
    except (OSError, KeyError, ValueError) as error:
        print(f"cut_tracks: FAIL {error}")
        return 2
    print(f"cut_tracks: {len(macros)} macros, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"via stacks over the bank macros {'on alternate rows' if alternate else 'off their upper halves'}")
    least = min(cuts, key=lambda cut: cut[2] + cut[4])
    print(f"cut_tracks: {len(cuts)} cuts, fewest usable tracks {least[2] + least[4]} at x = {least[0]:.1f} um")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(
        "# x, M4 tracks, M4 after the reserve, M6 tracks, M6 after the reserve\n"
        + "".join(f"cut {x:.3f} {m4} {m4_usable} {m6} {m6_usable}\n" for x, m4, m4_usable, m6, m6_usable in cuts))
    print(f"cut_tracks: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
