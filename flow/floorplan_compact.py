#!/usr/bin/env python3
"""Doha-VPE compact PE floorplan"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import CHANNEL, EDGE_GAP, MARGIN, SCAN_FLOP, read_instances, read_sizes  # noqa: E402
from floorplan_8lane import BANK, DATA, INSTRUCTION, PATTERN, find  # noqa: E402

# East-west signal layers: track pitch and the share that the global route keeps free
TRACK_PITCH = {"M4": 0.048, "M6": 0.064}
RESERVE = {"M4": 0.25, "M6": 0.10}
# M8 strap rows of one net every 10 um, the two nets 5 um apart. A via stack from M5 to M8 under
# a row takes about four M6 tracks (a pad of two cut rows and its spacing on both sides)
M8_PITCH = 10.0
M8_OFFSET = 2.5
STACK_TRACKS = 4
# Keep the port spans this far from the macros above and below them
PORT_CLEARANCE = 2.16
CUT_STEP = 10.0


def m8_rows(core_y0, core_y1):
    """Centres of the M8 straps of both nets, bottom to top."""
    rows = []
    y = core_y0 + M8_OFFSET
    while y < core_y1:
        rows.append(y)
        y += M8_PITCH / 2
    return rows


def stack_rows(x, y0, y1, bank_boxes, bus, rows):
    """M8 rows between y0 and y1 that keep their via stacks at x, by the power grid's trims.

    Every row keeps its stacks but in two places. The bus rows (the middle half of the core's
    width, between the corner macros and the bank row) keep every other row of each net. Over a
    bank macro the upper half keeps every other row of each net but its top 10 um.
    """
    kept = 0
    band_top = min(box[2] for box in bank_boxes)
    for index, y in enumerate(rows):
        if not y0 <= y < y1:
            continue
        if y < band_top:
            in_bus_rows = bus[0] <= x <= bus[2] and bus[1] <= y
            kept += (index // 2) % 2 == 0 if in_bus_rows else 1
            continue
        over = [box for box in bank_boxes if box[1] <= x <= box[3]]
        if not over:
            kept += 1
            continue
        _, bx0, by0, bx1, by1 = over[0]
        middle = (by0 + by1) / 2
        if middle < y < by1 - 10.0:
            kept += (index // 2) % 2 == 0
        else:
            kept += 1
    return kept


def main():
    parser = argparse.ArgumentParser(description="place the compact PE's macros in its fixed outline")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--frozen-core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the core fixed before the first layout")
    parser.add_argument("--max-utilization", type=float, required=True,
                        help="highest starting utilization that the outline may take")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    instances = read_instances(args.netlist)
    masters = {name: cell for cell, name in instances}

    # Sum cell area with every flop already a scan flop
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    cells = 0
    for cell, name in instances:
        if cell.startswith("fakeram"):
            width, height = sizes[cell]
            macro_area += width * height
            continue
        if cell.startswith("DFFHQN"):
            cell = SCAN_FLOP
        if cell not in sizes:
            missing.add(cell)
            continue
        width, height = sizes[cell]
        cell_area += width * height
        cells += 1
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)}")
    banks = find(masters, BANK, 8)
    instruction = find(masters, INSTRUCTION, 4)
    data = find(masters, DATA, 2)
    pattern = find(masters, PATTERN, 1)[0]
    extra = [name for cell, name in instances if cell.startswith("fakeram")
             and name not in banks + instruction + data + [pattern]]
    if extra:
        sys.exit(f"floorplan: macros without a place: {extra}")

    # Keep the fixed core, and stop if the cells fill it beyond the ceiling
    width, height = args.frozen_core
    utilization = (cell_area + macro_area) / (width * height)
    print(f"floorplan: {cells} standard cells, cell area {cell_area:.0f} um2 with scan, macro area {macro_area:.0f} um2")
    print(f"floorplan: core {width} x {height} um, die {width + 2 * MARGIN:.3f} x {height + 2 * MARGIN:.3f} um "
          f"({(width + 2 * MARGIN) * (height + 2 * MARGIN):.0f} um2), utilization {utilization:.3f}")
    if utilization > args.max_utilization:
        sys.exit(f"floorplan: utilization {utilization:.3f} is above the ceiling of {args.max_utilization}")
    core = (MARGIN, MARGIN, round(MARGIN + width, 4), round(MARGIN + height, 4))

    # Lay the bank row along the north edge from the west edge: low halves west, high halves
    # east, facing pairs of banks 0 and 1 and of banks 2 and 3, backs abutting. Centred, it would
    # leave about 10 um at each end, under the 14 um that a row needs for its taps
    bank_width, bank_height = sizes[masters[banks[0]]]
    by_index = {int(BANK.match(name).group(1)) * 2 + ("u_sram_hi" in name): name for name in banks}
    row = [by_index[index] for index in (0, 2, 4, 6, 1, 3, 5, 7)]
    x = core[0]
    y = round(core[3] - bank_height, 4)
    places = []
    for index, name in enumerate(row):
        places.append((name, x, y, "MY" if index % 2 == 0 else "R0"))
        x = round(x + bank_width + (CHANNEL if index % 2 == 0 else 0), 4)
    band_top = y
    print(f"floorplan: bank row {x - core[0]:.2f} um from the west edge, {core[2] - x:.2f} um free east")

    # Put the instruction macros in the south-west corner as two facing pairs, under the scalar core
    instruction_width, instruction_height = sizes[masters[instruction[0]]]
    x = core[0]
    for index, name in enumerate(instruction):
        places.append((name, x, core[1], "MY" if index % 2 == 0 else "R0"))
        x = round(x + instruction_width + (CHANNEL if index % 2 == 0 else 0), 4)
    west_group = x

    # Put the data macros in the south-east corner as a facing pair flush with the east edge, and
    # the pattern macro back to back with them, its pins facing the lanes west of it
    data_width, data_height = sizes[masters[data[0]]]
    pattern_width, _ = sizes[masters[pattern]]
    east = round(core[2] - data_width, 4)
    places.append((data[1], east, core[1], "R0"))
    east = round(east - CHANNEL - data_width, 4)
    places.append((data[0], east, core[1], "MY"))
    east = round(east - pattern_width, 4)
    places.append((pattern, east, core[1], "R0"))
    east_group = east
    corner_top = round(core[1] + max(instruction_height, data_height), 4)
    print(f"floorplan: corner groups {west_group - core[0]:.2f} and {core[2] - east_group:.2f} um wide, "
          f"lane band {east_group - west_group:.2f} um wide at its full {band_top - core[1]:.2f} um, "
          f"{band_top - corner_top:.2f} um over the corners")

    # Check edge and neighbour gaps: flush, abutting, or at least 14 um
    boxes = []
    for name, x0, y0, _ in places:
        w, h = sizes[masters[name]]
        boxes.append((name, x0, y0, x0 + w, y0 + h))
    faults = []
    for name, x0, y0, x1, y1 in boxes:
        for gap in (x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1):
            if 1e-6 < gap < EDGE_GAP:
                faults.append(f"{name} is {gap:.2f} um from a core edge")
            if gap < -1e-6:
                faults.append(f"{name} leaves the core")
    for index, (name, x0, y0, x1, y1) in enumerate(boxes):
        for other, u0, v0, u1, v1 in boxes[index + 1:]:
            dx = max(u0 - x1, x0 - u1)
            dy = max(v0 - y1, y0 - v1)
            if dx < -1e-6 and dy < -1e-6:
                faults.append(f"{name} overlaps {other}")
            elif 1e-6 < max(dx, dy) < EDGE_GAP:
                faults.append(f"{name} is {max(dx, dy):.2f} um from {other}")
    if faults:
        sys.exit("floorplan: " + "; ".join(faults))

    # Put both port spans below the bank row and above the corner macros, at the same height
    span = (round(corner_top + PORT_CLEARANCE, 4), round(band_top - PORT_CLEARANCE, 4))
    print(f"floorplan: inbound and outbound spans from {span[0]:.2f} to {span[1]:.2f} um")

    # Count the east-west tracks at north-south cuts every 10 um: M4 in the band below the bank
    # row, above the corner groups, and M6 over the whole height but for the rows under M8 straps
    # that keep their via stacks. M4 in a macro channel or beside the bank row ends at the macros,
    # so it carries nothing across
    bank_boxes = [box for box in boxes if box[0] in banks]
    rows = m8_rows(core[1], core[3])
    bus = (core[0] + width / 4, corner_top, core[2] - width / 4)
    cuts = []
    x = core[0] + CUT_STEP
    while x < core[2] - 1e-6:
        in_corner = x < west_group or x > east_group
        free = band_top - (corner_top if in_corner else core[1])
        m4 = int(free / TRACK_PITCH["M4"])
        m6 = int((core[3] - core[1]) / TRACK_PITCH["M6"]) - STACK_TRACKS * stack_rows(x, core[1], core[3], bank_boxes, bus, rows)
        cuts.append((x, m4, int(m4 * (1 - RESERVE["M4"])), m6, int(m6 * (1 - RESERVE["M6"]))))
        x = round(x + CUT_STEP, 4)
    least = min(cuts, key=lambda cut: cut[2] + cut[4])
    print(f"floorplan: {len(cuts)} cuts, fewest usable tracks {least[2] + least[4]} at x = {least[0]:.1f} um")

    # Write the outline and port spans for the flow, the macro places and the cuts
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    die = (0, 0, round(width + 2 * MARGIN, 4), round(height + 2 * MARGIN, 4))
    (out_dir / "floorplan.mk").write_text(
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
        f"export PORT_SPAN = {span[0]} {span[1]}\n")
    lines = ["# Macro places in um: instance, lower left x and y, orientation"]
    lines.append("set macro_places {")
    for name, x0, y0, orient in places:
        lines.append(f"  {{{name} {x0:.4f} {y0:.4f} {orient}}}")
    lines.append("}")
    (out_dir / "macro_places.tcl").write_text("\n".join(lines) + "\n")
    (out_dir / "cuts.txt").write_text(
        "# x, M4 tracks, M4 after the reserve, M6 tracks, M6 after the reserve\n"
        + "".join(f"cut {x:.3f} {m4} {m4_usable} {m6} {m6_usable}\n" for x, m4, m4_usable, m6, m6_usable in cuts))
    for name, x0, y0, orient in places:
        print(f"floorplan: {name} at {x0:.3f} {y0:.3f} {orient}")


if __name__ == "__main__":
    main()
