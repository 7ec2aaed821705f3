#!/usr/bin/env python3
"""Doha-VPE 8-lane floorplan"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import (ASPECT, CHANNEL, EDGE_GAP, GRID_X, GRID_Y, MARGIN, SCAN_FLOP, UTILIZATION,  # noqa: E402
                       read_instances, read_sizes, snap, snap_up)

BANK = re.compile(r"^u_vec\.u_bank(\d)\.")
INSTRUCTION = re.compile(r"^u_imem\.u_sram(\d)\.")
DATA = re.compile(r"^u_dmem\.u_sram(\d)\.")
PATTERN = re.compile(r"^u_vec\.u_pat\.")
# Track pitches of the east-west signal layers, and the share of each that the global route keeps free
TRACK_PITCH = {"M4": 0.048, "M6": 0.064}
RESERVE = {"M4": 0.25, "M6": 0.10}
# Gap between the stacked instruction macros, two M4 tracks: the least on the track grid that
# keeps the 0.072 um spacing of wide M4 between their blockages
STACK_GAP = 0.096


def find(masters, pattern, count):
    """Return the macros whose names match, ordered by the index in the name."""
    found = sorted((int(match.group(1)) if match.groups() else 0, name)
                   for name in masters if masters[name].startswith("fakeram") and (match := pattern.match(name)))
    if len(found) != count:
        sys.exit(f"floorplan: {len(found)} macros match {pattern.pattern}, planned {count}")
    return [name for _, name in found]


def main():
    parser = argparse.ArgumentParser(description="derive the 8-lane outline and macro places")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--frozen-core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the core frozen before closure; the synthesized area must still fit it")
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
    banks = find(masters, BANK, 4)
    instruction = find(masters, INSTRUCTION, 4)
    data = find(masters, DATA, 2)
    pattern = find(masters, PATTERN, 1)[0]
    extra = [name for cell, name in instances if cell.startswith("fakeram")
             and name not in banks + instruction + data + [pattern]]
    if extra:
        sys.exit(f"floorplan: macros without a place: {extra}")

    # Size the 4:3 core for the starting utilization
    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap_up(math.sqrt(core_area * ASPECT), GRID_X)
    height = snap_up(width / ASPECT, GRID_Y)
    print(f"floorplan: {cells} standard cells, cell area {cell_area:.0f} um2 with scan, macro area {macro_area:.0f} um2")
    print(f"floorplan: derived core {width} x {height} um from {UTILIZATION:.0%} utilization at 4:3")

    # Keep the frozen core, and stop if the cells have outgrown it by more than two points of area
    if args.frozen_core:
        derived = (width, height)
        width, height = args.frozen_core
        if width * height < 0.98 * derived[0] * derived[1]:
            sys.exit(f"floorplan: the frozen core {width} x {height} um is too small for the derived {derived[0]} x {derived[1]} um")
        print(f"floorplan: frozen core {width} x {height} um kept")
    print(f"floorplan: core {width} x {height} um, utilization {(cell_area + macro_area) / (width * height):.3f}")

    bank_width, bank_height = sizes[masters[banks[0]]]
    instruction_width, instruction_height = sizes[masters[instruction[0]]]
    data_width, _ = sizes[masters[data[0]]]
    pattern_width, _ = sizes[masters[pattern]]
    if abs(2 * instruction_height - bank_height) > 1e-6:
        sys.exit("floorplan: two instruction macros do not stack to the height of a bank macro")

    # Lay the north row: banks 0 and 1 as a facing pair, the instruction macros stacked two high
    # as a facing pair, banks 2 and 3 as a facing pair, every back abutting a back, centred. The
    # lower instruction macros stand two M4 tracks below the upper ones. Abutting, the upper
    # macro's first read data pin lies 0.05 um above the joint and the router left an M4 spacing
    # fault against the macro below; mirrored top to bottom, its pins fall between the tracks
    row_width = 4 * bank_width + 2 * instruction_width + 3 * CHANNEL
    x = snap(MARGIN + (width - row_width) / 2, GRID_X)
    y = round(MARGIN + height - bank_height, 4)
    places = []
    for west, east in ((banks[0], banks[1]), (None, None), (banks[2], banks[3])):
        if west is None:
            places.append((instruction[0], x, round(y + instruction_height, 4), "MY"))
            places.append((instruction[2], x, round(y - STACK_GAP, 4), "MY"))
            x = round(x + instruction_width + CHANNEL, 4)
            places.append((instruction[1], x, round(y + instruction_height, 4), "R0"))
            places.append((instruction[3], x, round(y - STACK_GAP, 4), "R0"))
            x = round(x + instruction_width, 4)
            continue
        places.append((west, x, y, "MY"))
        x = round(x + bank_width + CHANNEL, 4)
        places.append((east, x, y, "R0"))
        x = round(x + bank_width, 4)
    row_west = places[0][1]
    row_east = x
    print(f"floorplan: north row {row_width:.2f} um, {row_west - MARGIN:.2f} um free west and {MARGIN + width - row_east:.2f} um east")

    # Put the data macros as a facing pair in the south-west corner, below the inbound logic,
    # and the pattern macro in the south-east corner below the outbound FIFO, pins west. Both
    # stay out of the lane band's middle, where the buses cross between lanes 0 to 3 and 4 to 7
    places.append((data[0], MARGIN, MARGIN, "MY"))
    places.append((data[1], snap(MARGIN + data_width + CHANNEL, GRID_X), MARGIN, "R0"))
    places.append((pattern, round(MARGIN + width - pattern_width, 4), MARGIN, "R0"))

    # Check edge and neighbour gaps: flush, abutting, or at least 14 um
    boxes = []
    for name, x0, y0, _ in places:
        w, h = sizes[masters[name]]
        boxes.append((name, x0, y0, x0 + w, y0 + h))
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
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
            elif 1e-6 < max(dx, dy) < EDGE_GAP and abs(max(dx, dy) - STACK_GAP) > 1e-6:
                faults.append(f"{name} is {max(dx, dy):.2f} um from {other}")
    if faults:
        sys.exit("floorplan: " + "; ".join(faults))

    # Count the east-west tracks across the lane band's middle, where no macro stands
    band_bottom = MARGIN
    band_top = y
    centre = MARGIN + width / 2
    for name, x0, y0, x1, y1 in boxes:
        if x0 <= centre <= x1 and y1 <= band_top:
            band_bottom = max(band_bottom, y1)
    band = band_top - band_bottom
    tracks = {layer: int(band / pitch) for layer, pitch in TRACK_PITCH.items()}
    usable = {layer: int(count * (1 - RESERVE[layer])) for layer, count in tracks.items()}
    print(f"floorplan: lane band {band:.2f} um high at the middle crossing; "
          + ", ".join(f"{layer} {tracks[layer]} tracks ({usable[layer]} after the reserve)" for layer in tracks))

    # Write the outline for the flow and the macro places for the macro script
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    die = (0, 0, round(width + 2 * MARGIN, 4), round(height + 2 * MARGIN, 4))
    (out_dir / "floorplan.mk").write_text(
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {round(core[2], 4)} {round(core[3], 4)}\n")
    lines = ["# Macro places in um: instance, lower left x and y, orientation"]
    lines.append("set macro_places {")
    for name, x0, y0, orient in places:
        lines.append(f"  {{{name} {x0:.4f} {y0:.4f} {orient}}}")
    lines.append("}")
    (out_dir / "macro_places.tcl").write_text("\n".join(lines) + "\n")
    (out_dir / "crossing.txt").write_text(
        f"band_bottom {band_bottom:.3f}\nband_top {band_top:.3f}\ncentre {centre:.3f}\n"
        + "".join(f"tracks {layer} {tracks[layer]} {usable[layer]}\n" for layer in tracks))
    for name, x0, y0, orient in places:
        print(f"floorplan: {name} at {x0:.3f} {y0:.3f} {orient}")


if __name__ == "__main__":
    main()
