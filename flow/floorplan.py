#!/usr/bin/env python3
"""Doha-VPE floorplan"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.46
ASPECT = 4.0 / 3.0
# Keep every coordinate on the site (0.054), M3 (0.036) and M5 (0.048) grids in x,
# and on the row (0.27) and M4 (0.048) grids in y, so macro pins land on tracks.
GRID_X = 0.432
GRID_Y = 2.16
MARGIN = 2.16
CHANNEL = 15.12
EDGE_GAP = 14.0
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
CORE_SLOT = 60.0

BANK_ROW = [
    ("u_vec.u_bank0.u_sram_lo.u_macro", "MY"),
    ("u_vec.u_bank1.u_sram_lo.u_macro", "R0"),
    ("u_vec.u_bank2.u_sram_lo.u_macro", "MY"),
    ("u_vec.u_bank3.u_sram_lo.u_macro", "R0"),
    ("u_vec.u_bank0.u_sram_hi.u_macro", "MY"),
    ("u_vec.u_bank1.u_sram_hi.u_macro", "R0"),
    ("u_vec.u_bank2.u_sram_hi.u_macro", "MY"),
    ("u_vec.u_bank3.u_sram_hi.u_macro", "R0"),
]
PATTERN = "u_vec.u_pat.u_macro"
INSTRUCTION = [
    ("u_imem.u_sram0.u_macro", "MY"),
    ("u_imem.u_sram1.u_macro", "R0"),
    ("u_imem.u_sram2.u_macro", "MY"),
    ("u_imem.u_sram3.u_macro", "R0"),
]
DATA = [
    ("u_dmem.u_sram0.u_macro", "MY"),
    ("u_dmem.u_sram1.u_macro", "R0"),
]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist):
    text = Path(netlist).read_text()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [(cell, name.lstrip("\\")) for cell, name in pattern.findall(text)
            if cell not in ("module", "input", "output", "wire", "inout")]


def lay_row(entries, x, y, sizes, masters, channel):
    """Place facing pairs: mirrored west macro, channel, upright east macro, backs abutting."""
    places = []
    for index, (name, orient) in enumerate(entries):
        width = sizes[masters[name]][0]
        places.append((name, x, y, orient))
        x += width
        if index % 2 == 0:
            x += channel
    return places, x


def main():
    parser = argparse.ArgumentParser(description="derive the Doha-VPE outline and macro places")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--frozen-core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the core frozen at RTL freeze; the synthesized area must still fit it")
    parser.add_argument("--max-utilization", type=float,
                        help="with --frozen-core, the highest utilization allowed in place of the derived core's")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    instances = read_instances(args.netlist)
    masters = {name: cell for cell, name in instances}

    # Sum cell area with every flop already a scan flop
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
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
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)}")
    placed = [name for name, _ in BANK_ROW + INSTRUCTION + DATA] + [PATTERN]
    absent = [name for name in placed if name not in masters]
    if absent:
        sys.exit(f"floorplan: macros not in the netlist: {absent}")
    extra = [name for cell, name in instances if cell.startswith("fakeram") and name not in placed]
    if extra:
        sys.exit(f"floorplan: macros without a place: {extra}")

    # Size the 4:3 core for the starting utilization
    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap_up(math.sqrt(core_area * ASPECT), GRID_X)
    height = snap_up(width / ASPECT, GRID_Y)

    # Keep the frozen core, and stop if the cells have outgrown it by more than a point of utilization
    if args.frozen_core:
        derived = (width, height)
        width, height = args.frozen_core
        utilization = (cell_area + macro_area) / (width * height)
        if args.max_utilization:
            if utilization > args.max_utilization:
                raise SystemExit(f"floorplan: utilization {utilization:.3f} in the frozen core is above {args.max_utilization}")
        elif width * height < 0.98 * derived[0] * derived[1]:
            raise SystemExit(f"floorplan: the frozen core {width} x {height} um is too small for the derived {derived[0]} x {derived[1]} um")
        print(f"floorplan: frozen core kept, derived core {derived[0]} x {derived[1]} um")
    print(f"floorplan: cells {len(instances)}, cell area {cell_area:.0f} um2 with scan, "
          f"macro area {macro_area:.0f} um2")
    print(f"floorplan: core {width} x {height} um, utilization {(cell_area + macro_area) / (width * height):.3f}")

    # Lay the bank row along the north edge, low half west, high half east, centred
    bank_height = sizes[masters[BANK_ROW[0][0]]][1]
    row_width = sum(sizes[masters[name]][0] for name, _ in BANK_ROW) + 4 * CHANNEL
    bank_x = snap(MARGIN + (width - row_width) / 2, GRID_X)
    bank_y = round(MARGIN + height - bank_height, 4)
    places, row_end = lay_row(BANK_ROW, bank_x, bank_y, sizes, masters, CHANNEL)

    # Line the south edge with the instruction macros west and the data macros east of the scalar core slot
    instruction_width = sum(sizes[masters[name]][0] for name, _ in INSTRUCTION) + 2 * CHANNEL
    instruction_x = snap(MARGIN + width / 2 - CORE_SLOT / 2 - instruction_width, GRID_X)
    south, _ = lay_row(INSTRUCTION, instruction_x, MARGIN, sizes, masters, CHANNEL)
    places += south
    data_x = snap_up(MARGIN + width / 2 + CORE_SLOT / 2, GRID_X)
    south, data_end = lay_row(DATA, data_x, MARGIN, sizes, masters, CHANNEL)
    places += south

    # Put the pattern macro east of the data macros, pins west, one channel from them. In the
    # middle of the lane band it blocked M2 to M4 where every lane's T and A values cross.
    pattern_x = snap_up(data_end + EDGE_GAP, GRID_X)
    places.append((PATTERN, pattern_x, MARGIN, "R0"))

    # Check edge and neighbour gaps: flush, abutting, or at least 14 um
    boxes = []
    for name, x, y, _ in places:
        w, h = sizes[masters[name]]
        boxes.append((name, x, y, x + w, y + h))
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    faults = []
    for name, x0, y0, x1, y1 in boxes:
        for gap in (x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1):
            if 1e-6 < gap < EDGE_GAP:
                faults.append(f"{name} is {gap:.2f} um from a core edge")
    for index, (name, x0, y0, x1, y1) in enumerate(boxes):
        for other, u0, v0, u1, v1 in boxes[index + 1:]:
            dx = max(u0 - x1, x0 - u1)
            dy = max(v0 - y1, y0 - v1)
            if dx < -1e-6 and dy < -1e-6:
                faults.append(f"{name} overlaps {other}")
            elif max(dx, dy) > 1e-6 and max(dx, dy) < EDGE_GAP:
                faults.append(f"{name} is {max(dx, dy):.2f} um from {other}")
    if faults:
        sys.exit("floorplan: " + "; ".join(faults))

    # Write the outline for the flow and the macro places for the macro script
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    die = (0, 0, round(width + 2 * MARGIN, 4), round(height + 2 * MARGIN, 4))
    (out_dir / "floorplan.mk").write_text(
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {round(core[2], 4)} {round(core[3], 4)}\n")
    lines = ["# Macro places in um: instance, lower left x and y, orientation"]
    lines.append("set macro_places {")
    for name, x, y, orient in places:
        lines.append(f"  {{{name} {x:.4f} {y:.4f} {orient}}}")
    lines.append("}")
    (out_dir / "macro_places.tcl").write_text("\n".join(lines) + "\n")
    for name, x, y, orient in places:
        print(f"floorplan: {name} at {x:.3f} {y:.3f} {orient}")


if __name__ == "__main__":
    main()
