#!/usr/bin/env python3
"""Cell centroids by unit"""
import argparse
import re
import sys

from cell_breakdown import ParseError, read_def

UNITS = ["u_core", "u_inbound", "u_outbound", "u_cfg", "u_cpif", "u_clock_gates", "u_imem", "u_dmem"]
LANE = re.compile(r"^u_vec\.gen_lane\[(\d+)\]\.")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    match = LANE.match(name)
    if match:
        return f"u_vec.gen_lane[{match.group(1)}]"
    if name.startswith("u_vec."):
        return "u_vec rest"
    if name.startswith("spare_"):
        return "spares"
    return "others"


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="print the cell count and centroid of each unit of a placed DEF")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lanes", type=int, default=16, help="lanes to list, with or without cells")
    args = parser.parse_args()

    print(f"unit_centroids: reading {args.def_file}")
    try:
        design = read_def(args.def_file, with_nets=False)
    except (OSError, ValueError, ParseError) as error:
        print(f"unit_centroids: FAIL {error}")
        return 1
    components = design["components"]
    if not components:
        print(f"unit_centroids: FAIL {args.def_file} has no components")
        return 1

    # Sum the standard cells' places by unit, leaving out macros and physical cells
    units = design["units"]
    sums = {}
    macros = physical = 0
    unplaced = []
    for name, component in components.items():
        if MACRO.match(component["master"]):
            macros += 1
            continue
        if PHYSICAL.match(component["master"]):
            physical += 1
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        x, y = (value / units for value in component["location"])
        entry = sums.setdefault(unit_of(name), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += x
        entry[2] += y
    cells = sum(entry[0] for entry in sums.values())
    print(f"unit_centroids: {cells} standard cells, {macros} macros and {physical} physical cells left out")
    if unplaced:
        print(f"unit_centroids: FAIL {len(unplaced)} cells are not placed ({', '.join(sorted(unplaced)[:3])})")
        return 1
    if not cells:
        print(f"unit_centroids: FAIL {args.def_file} has no placed standard cells")
        return 1

    # List the units in a fixed order, every lane included
    lanes = {int(LANE.match(name + ".").group(1)) for name in sums if name.startswith("u_vec.gen_lane[")}
    order = UNITS + [f"u_vec.gen_lane[{lane}]" for lane in range(max([args.lanes - 1] + list(lanes)) + 1)]
    order += ["u_vec rest", "spares", "others"]
    rows = []
    for unit in order:
        count, x, y = sums.get(unit, (0, 0.0, 0.0))
        if count:
            rows.append([unit, count, f"{100 * count / cells:.1f}", f"{x / count:.1f}", f"{y / count:.1f}"])
        else:
            rows.append([unit, 0, "0.0", "-", "-"])
    rows.append(["all", cells, "100.0", f"{sum(entry[1] for entry in sums.values()) / cells:.1f}",
                 f"{sum(entry[2] for entry in sums.values()) / cells:.1f}"])
    print(table(["unit", "cells", "%", "x um", "y um"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
