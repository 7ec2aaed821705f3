#!/usr/bin/env python3
"""Doha-VPE floorplan and scan check"""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.015
EDGE_GAP = 14.0
CHAINS = 16
END_DISTANCE = 60.0
CLOCK_OFFSET = 1.0
SIGNAL_LAYERS = ("M2", "M7")
PIN_LAYERS = {"M4", "M5"}
BANKS = [f"u_vec.u_bank{bank}.u_sram_{half}.u_macro" for half in ("lo", "hi") for bank in range(4)]
PATTERN = "u_vec.u_pat.u_macro"
INSTRUCTION = [f"u_imem.u_sram{index}.u_macro" for index in range(4)]
DATA = [f"u_dmem.u_sram{index}.u_macro" for index in range(2)]
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
LANE8_MACROS = {
    "bank": re.compile(r"^u_vec\.u_bank(\d)\."),
    "instruction": re.compile(r"^u_imem\.u_sram(\d)\."),
    "data": re.compile(r"^u_dmem\.u_sram(\d)\."),
    "pattern": re.compile(r"^u_vec\.u_pat\."),
}
LANE8_COUNTS = {"bank": 4, "instruction": 4, "data": 2, "pattern": 1}
STACK_GAP = 0.096
COMPACT_MACROS = {"bank": BANKS, "instruction": INSTRUCTION, "data": DATA, "pattern": [PATTERN]}
SPAN_TOLERANCE = 0.05
SPAN_MATCH = 1.0


class Design:
    """The parts of a DEF that the checks read, in um."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        block = section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3))
            self.components[unescape(name)] = (master, location)
        self.pins = {}
        block = section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", block, re.M | re.S):
            name, _, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
            self.pins[unescape(name)] = (layer.group(1) if layer else None, location)
        self.nets = {}
        block = section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", block, re.M | re.S):
            name, rest = match.groups()
            members = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            self.nets[unescape(name)] = [(unescape(owner), pin) for owner, pin in members]
        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_make_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def expand(text, values):
    """Replace $(NAME) and ${NAME} by their values, as make does when it reads an include line."""
    for _ in range(10):
        expanded = re.sub(r"\$[({](\w+)[)}]", lambda match: values.get(match.group(1), ""), text)
        if expanded == text:
            break
        text = expanded
    return text


def read_flow_settings(path, given):
    """The settings that the flow runs with: a make file read in order with the files it includes.

    The given values stand as on make's command line, so no assignment in the files changes them.
    Returns the values and a list of what could not be read.
    """
    values = dict(given)
    faults = []

    def read(file, depth):
        if depth > 8:
            faults.append(f"the settings include themselves ({file})")
            return
        for number, line in enumerate(Path(file).read_text().splitlines(), 1):
            line = line.split("#", 1)[0].rstrip()
            words = line.split()
            if not words:
                continue
            if words[0] in ("include", "-include", "sinclude"):
                for name in expand(" ".join(words[1:]), values).split():
                    if Path(name).is_file():
                        read(name, depth + 1)
                    elif words[0] == "include":
                        faults.append(f"{file}:{number} includes {name}, which does not exist")
                continue
            if words[0] in ("ifeq", "ifneq", "ifdef", "ifndef", "define"):
                faults.append(f"{file}:{number}: conditionals and defines are not read: {line.strip()}")
                continue
            match = re.match(r"^\s*(?:export\s+|override\s+)*(\w+)\s*([:?+]?)=\s*(.*?)\s*$", line)
            if not match:
                continue
            name, kind, value = match.groups()
            if name in given or (kind == "?" and name in values):
                continue
            if kind == "+" and name in values:
                value = f"{values[name]} {value}"
            values[name] = value

    try:
        read(path, 0)
    except OSError as error:
        faults.append(f"the settings cannot be read: {error}")
    return values, faults


def macro_box(design, sizes, name):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Checker:
    def __init__(self):
        self.faults = []

    def check(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def check_utilization(checker, design, sizes, core, ceiling):
    cell_area = 0.0
    for name, (master, _) in design.components.items():
        if master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / core_area
    print(f"check_floorplan: utilization {utilization:.3f} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if ceiling:
        checker.check(utilization <= ceiling, f"starting utilization {utilization:.3f}, above the ceiling of {ceiling}")
    else:
        checker.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"starting utilization {utilization:.3f}, planned {UTILIZATION}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    checker.check(abs(aspect - 4 / 3) < 0.02, f"core aspect {aspect:.3f}, planned 4:3")


def check_macros(checker, design, sizes, core, halo, places):
    names = BANKS + [PATTERN] + INSTRUCTION + DATA
    for name in names:
        if not checker.check(name in design.components and design.components[name][1], f"macro {name} is missing or unplaced"):
            return
    extra = [name for name, (master, _) in design.components.items() if master.startswith("fakeram") and name not in names]
    checker.check(not extra, f"macros outside the plan: {extra}")
    boxes = {name: macro_box(design, sizes, name) for name in names}
    orient = {name: ORIENT.get(design.components[name][1][2], design.components[name][1][2]) for name in names}

    # Compare with the generated places
    for name, (x, y, planned) in places.items():
        if name in boxes:
            checker.check(abs(boxes[name][0] - x) < 0.01 and abs(boxes[name][1] - y) < 0.01 and orient[name] == planned,
                          f"{name} at {boxes[name][0]:.3f} {boxes[name][1]:.3f} {orient[name]}, planned {x} {y} {planned}")

    # Hold the bank row to the north edge, low west of high, in facing pairs with the west one mirrored
    row = sorted(BANKS, key=lambda name: boxes[name][0])
    for name in BANKS:
        checker.check(abs(boxes[name][3] - core[3]) < 0.01, f"{name} is not flush with the north edge")
    checker.check(set(row[:4]) == set(BANKS[:4]), "low bank macros are not the west half of the bank row")
    for index, name in enumerate(row):
        checker.check(orient[name] == ("MY" if index % 2 == 0 else "R0"), f"{name} is {orient[name]}, not in a facing pair")
    for index in range(0, len(row) - 1):
        gap = boxes[row[index + 1]][0] - boxes[row[index]][2]
        if index % 2 == 0:
            checker.check(14.0 <= gap <= 16.0, f"channel of {gap:.2f} um between {row[index]} and {row[index + 1]}")
        else:
            checker.check(abs(gap) < 0.01, f"{row[index]} and {row[index + 1]} do not abut back to back")

    # Hold the pattern macro to the south edge, east of the data macros, pins facing them
    centre = (core[0] + core[2]) / 2
    pattern = boxes[PATTERN]
    checker.check(abs(pattern[1] - core[1]) < 0.01, "pattern macro is not flush with the south edge")
    data_east = max(boxes[name][2] for name in DATA)
    checker.check(EDGE_GAP <= pattern[0] - data_east <= EDGE_GAP + 1.0, "pattern macro is not one channel east of the data macros")
    checker.check(orient[PATTERN] == "R0", f"pattern macro is {orient[PATTERN]}, its pins do not face west")

    # Hold the instruction macros west and the data macros east, on the south edge
    for name in INSTRUCTION + DATA:
        checker.check(abs(boxes[name][1] - core[1]) < 0.01, f"{name} is not flush with the south edge")
    for name in INSTRUCTION:
        checker.check(boxes[name][2] < centre, f"{name} is not west of the centre")
    for name in DATA:
        checker.check(boxes[name][0] > centre, f"{name} is not east of the centre")

    # Hold every macro flush with an edge or 14 um clear, and abutting or 14 um clear of the others
    for name, box in boxes.items():
        checker.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                      f"{name} leaves the core")
        for gap in (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]):
            checker.check(gap < 0.01 or gap >= EDGE_GAP, f"{name} is {gap:.2f} um from a core edge")
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            checker.check(not overlaps(a, b), f"{name} overlaps {other}")
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            checker.check(gap < 0.01 or gap >= EDGE_GAP, f"{name} is {gap:.2f} um from {other}")

    # Find rows and cells in each macro's keep-out
    for name, box in boxes.items():
        keep_out = (box[0] - halo[0] + 0.001, box[1] - halo[1] + 0.001, box[2] + halo[0] - 0.001, box[3] + halo[1] - 0.001)
        for x0, y0, x1 in design.rows:
            if overlaps((x0, y0, x1, y0 + 0.27), keep_out):
                checker.check(False, f"a row at {x0:.2f} {y0:.2f} enters the keep-out of {name}")
                break
    for cell, (master, location) in design.components.items():
        if master.startswith("fakeram") or not location or master not in sizes:
            continue
        width, height = sizes[master]
        cell_box = (location[0], location[1], location[0] + width, location[1] + height)
        for name, box in boxes.items():
            if overlaps(cell_box, box):
                checker.check(False, f"cell {cell} lies on macro {name}")


def check_gaps(checker, boxes, core, stacked):
    """Hold every macro inside the core, flush with an edge or 14 um clear, and abutting or 14 um clear of the
    others; a stacked pair stands two M4 tracks apart."""
    names = list(boxes)
    for name, box in boxes.items():
        checker.check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                      f"{name} leaves the core")
        for gap in (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]):
            checker.check(gap < 0.01 or gap >= EDGE_GAP, f"{name} is {gap:.2f} um from a core edge")
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            a, b = boxes[name], boxes[other]
            checker.check(not overlaps(a, b), f"{name} overlaps {other}")
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if frozenset((name, other)) in stacked:
                continue
            checker.check(gap < 0.01 or gap >= EDGE_GAP, f"{name} is {gap:.2f} um from {other}")


def check_keep_outs(checker, design, sizes, boxes, halo):
    """Find rows and cells in each macro's keep-out."""
    for name, box in boxes.items():
        keep_out = (box[0] - halo[0] + 0.001, box[1] - halo[1] + 0.001, box[2] + halo[0] - 0.001, box[3] + halo[1] - 0.001)
        for x0, y0, x1 in design.rows:
            if overlaps((x0, y0, x1, y0 + 0.27), keep_out):
                checker.check(False, f"a row at {x0:.2f} {y0:.2f} enters the keep-out of {name}")
                break
    for cell, (master, location) in design.components.items():
        if master.startswith("fakeram") or not location or master not in sizes:
            continue
        width, height = sizes[master]
        cell_box = (location[0], location[1], location[0] + width, location[1] + height)
        for name, box in boxes.items():
            if overlaps(cell_box, box):
                checker.check(False, f"cell {cell} lies on macro {name}")


def check_macros_8lane(checker, design, sizes, core, halo, places):
    """Hold the 8-lane derivative's macros to its plan: one north row, data and pattern macros in the south corners."""
    found = {kind: {} for kind in LANE8_MACROS}
    for name, (master, _) in design.components.items():
        if not master.startswith("fakeram"):
            continue
        kinds = [kind for kind, pattern in LANE8_MACROS.items() if pattern.match(name)]
        if not checker.check(len(kinds) == 1, f"macro {name} is outside the plan"):
            continue
        match = LANE8_MACROS[kinds[0]].match(name)
        found[kinds[0]][int(match.group(1)) if match.groups() else 0] = name
    for kind, count in LANE8_COUNTS.items():
        if not checker.check(sorted(found[kind]) == list(range(count)), f"{len(found[kind])} {kind} macros, planned {count}"):
            return
    for kind in found:
        for name in found[kind].values():
            if not checker.check(design.components[name][1], f"macro {name} is unplaced"):
                return
    banks = [found["bank"][index] for index in range(4)]
    instruction = [found["instruction"][index] for index in range(4)]
    data = [found["data"][index] for index in range(2)]
    pattern = found["pattern"][0]
    names = banks + instruction + data + [pattern]
    boxes = {name: macro_box(design, sizes, name) for name in names}
    orient = {name: ORIENT.get(design.components[name][1][2], design.components[name][1][2]) for name in names}

    # Compare with the generated places
    for name, (x, y, planned) in places.items():
        checker.check(name in boxes, f"planned macro {name} is not in the layout")
        if name in boxes:
            checker.check(abs(boxes[name][0] - x) < 0.01 and abs(boxes[name][1] - y) < 0.01 and orient[name] == planned,
                          f"{name} at {boxes[name][0]:.3f} {boxes[name][1]:.3f} {orient[name]}, planned {x} {y} {planned}")

    # Hold the north row: banks 0 and 1, the instruction columns, banks 2 and 3, west to east
    for name in banks + instruction[0:2]:
        checker.check(abs(boxes[name][3] - core[3]) < 0.01, f"{name} is not flush with the north edge")
    for upper, lower in ((instruction[0], instruction[2]), (instruction[1], instruction[3])):
        checker.check(abs(boxes[upper][1] - boxes[lower][3] - STACK_GAP) < 0.001 and abs(boxes[upper][0] - boxes[lower][0]) < 0.01,
                      f"{upper} is not stacked on {lower} two M4 tracks apart")
    row = [banks[0], banks[1], instruction[2], instruction[3], banks[2], banks[3]]
    for index, name in enumerate(row):
        checker.check(orient[name] == ("MY" if index % 2 == 0 else "R0"), f"{name} is {orient[name]}, not in a facing pair")
    for upper, lower in ((instruction[0], instruction[2]), (instruction[1], instruction[3])):
        checker.check(orient[upper] == orient[lower], f"{upper} is {orient[upper]}, not as {lower}")
    for index in range(len(row) - 1):
        gap = boxes[row[index + 1]][0] - boxes[row[index]][2]
        if index % 2 == 0:
            checker.check(14.0 <= gap <= 16.0, f"channel of {gap:.2f} um between {row[index]} and {row[index + 1]}")
        else:
            checker.check(abs(gap) < 0.01, f"{row[index]} and {row[index + 1]} do not abut back to back")

    # Hold the data macros to the south-west corner as a facing pair, the pattern macro to the
    # south-east corner with its pins west, and keep the lane band's middle half free of macros
    checker.check(abs(boxes[data[0]][0] - core[0]) < 0.01, f"{data[0]} is not flush with the west edge")
    for name in data + [pattern]:
        checker.check(abs(boxes[name][1] - core[1]) < 0.01, f"{name} is not flush with the south edge")
    checker.check(orient[data[0]] == "MY" and orient[data[1]] == "R0", "data macros are not a facing pair")
    gap = boxes[data[1]][0] - boxes[data[0]][2]
    checker.check(14.0 <= gap <= 16.0, f"channel of {gap:.2f} um between the data macros")
    checker.check(abs(boxes[pattern][2] - core[2]) < 0.01, "pattern macro is not flush with the east edge")
    checker.check(orient[pattern] == "R0", f"pattern macro is {orient[pattern]}, its pins do not face west")
    width = core[2] - core[0]
    band_top = min(boxes[name][1] for name in banks)
    middle = (core[0] + width / 4, core[1], core[2] - width / 4, band_top)
    for name in data + [pattern]:
        checker.check(not overlaps(boxes[name], middle), f"{name} stands in the lane band's middle half")

    stacked = {frozenset((instruction[0], instruction[2])), frozenset((instruction[1], instruction[3]))}
    check_gaps(checker, boxes, core, stacked)
    check_keep_outs(checker, design, sizes, boxes, halo)


def check_macros_compact(checker, design, sizes, core, halo, places):
    """Hold the compact PE's macros to its plan: the bank row flush north and west, the instruction macros in the
    south-west corner, the pattern and data macros in the south-east corner."""
    macros = {name for name, (master, _) in design.components.items() if master.startswith("fakeram")}
    names = [name for group in COMPACT_MACROS.values() for name in group]
    checker.check(not macros - set(names), f"macros outside the plan: {sorted(macros - set(names))}")
    for kind, group in COMPACT_MACROS.items():
        found = [name for name in group if name in macros]
        if not checker.check(len(found) == len(group), f"{len(found)} {kind} macros, planned {len(group)}"):
            return
    for name in names:
        if not checker.check(design.components[name][1], f"macro {name} is unplaced"):
            return
    boxes = {name: macro_box(design, sizes, name) for name in names}
    orient = {name: ORIENT.get(design.components[name][1][2], design.components[name][1][2]) for name in names}

    # Compare with the generated places
    for name in names:
        if not checker.check(name in places, f"{name} has no generated place"):
            continue
        x, y, planned = places[name]
        checker.check(abs(boxes[name][0] - x) < 0.01 and abs(boxes[name][1] - y) < 0.01 and orient[name] == planned,
                      f"{name} at {boxes[name][0]:.3f} {boxes[name][1]:.3f} {orient[name]}, planned {x} {y} {planned}")

    # Hold the bank row to the north edge from the west edge, low west of high, in facing pairs
    row = sorted(BANKS, key=lambda name: boxes[name][0])
    for name in BANKS:
        checker.check(abs(boxes[name][3] - core[3]) < 0.01, f"{name} is not flush with the north edge")
    checker.check(abs(boxes[row[0]][0] - core[0]) < 0.01, "bank row is not flush with the west edge")
    checker.check(set(row[:4]) == set(BANKS[:4]), "low bank macros are not the west half of the bank row")

    # Hold the instruction macros to the south-west corner as two facing pairs
    west = sorted(INSTRUCTION, key=lambda name: boxes[name][0])
    checker.check(abs(boxes[west[0]][0] - core[0]) < 0.01, "instruction macros are not flush with the west edge")

    # Hold the pattern macro back to back with data macro 0, and data macro 1 to the east edge
    east = [PATTERN, DATA[0], DATA[1]]
    checker.check(abs(boxes[DATA[1]][2] - core[2]) < 0.01, f"{DATA[1]} is not flush with the east edge")
    checker.check(abs(boxes[DATA[0]][0] - boxes[PATTERN][2]) < 0.01, f"pattern macro and {DATA[0]} do not abut back to back")
    checker.check(orient[PATTERN] == "R0", f"pattern macro is {orient[PATTERN]}, its pins do not face west")
    for name in west + east:
        checker.check(abs(boxes[name][1] - core[1]) < 0.01, f"{name} is not flush with the south edge")

    # Hold each row of macros to facing pairs: a channel inside a pair, backs abutting between pairs
    for group in (row, west, east[1:]):
        for index, name in enumerate(group):
            checker.check(orient[name] == ("MY" if index % 2 == 0 else "R0"), f"{name} is {orient[name]}, not in a facing pair")
        for index in range(len(group) - 1):
            gap = boxes[group[index + 1]][0] - boxes[group[index]][2]
            if index % 2 == 0:
                checker.check(14.0 <= gap <= 16.0, f"channel of {gap:.2f} um between {group[index]} and {group[index + 1]}")
            else:
                checker.check(abs(gap) < 0.01, f"{group[index]} and {group[index + 1]} do not abut back to back")

    check_gaps(checker, boxes, core, set())
    check_keep_outs(checker, design, sizes, boxes, halo)


def read_span(outline):
    """The generated port span, lower and upper end in um, or None."""
    words = outline.get("PORT_SPAN", "").split()
    try:
        bottom, top = (float(word) for word in words)
    except ValueError:
        return None
    return (bottom, top) if bottom < top else None


def check_port_spans(checker, design, span):
    """Hold the inbound and outbound pins inside the port span, at the same height on both edges."""
    bottom, top = span
    heights = {"in_": [], "out_": []}
    for name, (_, location) in design.pins.items():
        prefix = next((prefix for prefix in heights if name.startswith(prefix)), None)
        if prefix is None or location is None:
            continue
        heights[prefix].append(location[1])
        checker.check(bottom - SPAN_TOLERANCE <= location[1] <= top + SPAN_TOLERANCE,
                      f"pin {name} at y = {location[1]:.2f} um is outside the port span of {bottom} to {top} um")
    inbound, outbound = heights["in_"], heights["out_"]
    if not checker.check(inbound and outbound, f"{len(inbound)} inbound and {len(outbound)} outbound pins placed"):
        return
    print(f"check_floorplan: inbound pins from {min(inbound):.2f} to {max(inbound):.2f} um, outbound from "
          f"{min(outbound):.2f} to {max(outbound):.2f} um, port span {bottom} to {top} um")
    checker.check(abs(min(inbound) - min(outbound)) <= SPAN_MATCH and abs(max(inbound) - max(outbound)) <= SPAN_MATCH,
                  f"inbound pins from {min(inbound):.2f} to {max(inbound):.2f} um and outbound from "
                  f"{min(outbound):.2f} to {max(outbound):.2f} um do not face each other within {SPAN_MATCH} um")


def check_pins(checker, design):
    x0, y0, x1, y1 = design.die
    for name, (layer, location) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if not checker.check(location is not None, f"pin {name} is not placed"):
            continue
        checker.check(layer in PIN_LAYERS, f"pin {name} is on {layer}, not a signal pin layer")
        x, y = location
        if name.startswith("in_"):
            checker.check(abs(x - x0) < 0.1, f"pin {name} is not on the west edge")
        elif name.startswith("out_"):
            checker.check(abs(x - x1) < 0.1, f"pin {name} is not on the east edge")
        else:
            checker.check(abs(y - y0) < 0.1, f"pin {name} is not on the south edge")
    if "clk" in design.pins and design.pins["clk"][1]:
        checker.check(abs(design.pins["clk"][1][0] - (x0 + x1) / 2) <= CLOCK_OFFSET, "clk is not at the south centre")


def reach(design, net, flops):
    """Scan inputs and output pins that a net reaches, through buffers that repair put on it."""
    inputs, pins, queue, visited = [], [], [net], set()
    while queue:
        net = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        for owner, pin in design.nets.get(net, []):
            if owner == "PIN":
                pins.append(pin)
            elif pin == "SI" and owner in flops:
                inputs.append(owner)
            elif pin == "A" and design.components.get(owner, ("", None))[0].startswith(("BUF", "INV")):
                output = design.net_of.get((owner, "Y"))
                if output:
                    queue.append(output)
    return inputs, pins


def free_clock_nets(design):
    """The clock pin's net and, once a tree is built, every net that its buffers drive."""
    nets, pending = set(), [design.net_of.get(("PIN", "clk"))]
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for owner, pin in design.nets.get(net, []):
            if pin == "A" and design.components.get(owner, ("", None))[0].startswith(("BUF", "INV")):
                pending.append(design.net_of.get((owner, "Y")))
    return nets


def check_chains(checker, design, spare_prefix, spread, end_distance):
    clock_nets = free_clock_nets(design)
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = design.net_of.get(("PIN", scan_in))
        if not checker.check(net is not None, f"{scan_in} drives nothing"):
            continue
        order = []
        reached = False
        while True:
            inputs, pins = reach(design, net, flops)
            if scan_out in pins:
                reached = True
                break
            if not checker.check(len(inputs) == 1, f"chain {chain} forks or stops after {len(order)} flops"):
                break
            flop = inputs[0]
            if not checker.check(flop not in seen, f"chain {chain} runs into {flop} twice"):
                break
            seen.add(flop)
            order.append(flop)
            net = design.net_of.get((flop, "QN"))
        if not checker.check(reached and order, f"chain {chain} does not reach {scan_out}"):
            continue
        lengths.append(len(order))
        for end, pin in ((order[0], scan_in), (order[-1], scan_out)):
            checker.check(design.net_of.get((end, "CLK")) in clock_nets, f"chain {chain} ends on {end}, which is behind a clock gate")
            location, pin_location = design.components[end][1], design.pins[pin][1]
            if location and pin_location:
                distance = abs(location[0] - pin_location[0]) + abs(location[1] - pin_location[1])
                checker.check(distance <= end_distance, f"chain {chain} end {end} is {distance:.1f} um from {pin}")
    checker.check(len(lengths) == CHAINS, f"{len(lengths)} of {CHAINS} chains traced")
    if lengths:
        print(f"check_floorplan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} of {len(flops)} scan flops")
        checker.check(max(lengths) - min(lengths) <= spread, f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")

    # Spare flops off the chains are counted apart; any other flop off them fails
    spares = {name for name in flops - seen if name.startswith(spare_prefix)}
    chained_spares = {name for name in seen if name.startswith(spare_prefix)}
    print(f"check_floorplan: {len(spares)} spare flops off the chains, {len(chained_spares)} spare flops on them")
    missing = sorted(flops - seen - spares)
    checker.check(not missing, f"{len(missing)} scan flops are on no chain ({', '.join(missing[:3])})")


def check_settings(checker, settings, outline):
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    print(f"check_floorplan: settings route signals on {lowest} to {highest} with {settings.get('SCAN_CHAINS')} scan chains")
    checker.check((lowest, highest) == SIGNAL_LAYERS, f"signal layers {lowest} to {highest}, planned M1 to M7 with routing from {SIGNAL_LAYERS[0]}")
    checker.check(settings.get("SCAN_CHAINS") == str(CHAINS), f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}")
    checker.check("CORE_AREA" in outline and "DIE_AREA" in outline, "the outline has no CORE_AREA or DIE_AREA")


def read_places(path):
    places = {}
    for match in re.finditer(r"\{(\S+) (-?[\d.]+) (-?[\d.]+) (\w+)\}", Path(path).read_text()):
        places[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    return places


def main():
    parser = argparse.ArgumentParser(description="hold the placed design to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF after the floorplan, for the starting utilization")
    parser.add_argument("--config", required=True, help="flow settings of the configuration, as its flow runs with them")
    parser.add_argument("--design-home", default=str(Path(__file__).resolve().parents[1]),
                        help="folder that the settings name as DESIGN_HOME")
    parser.add_argument("--outline", required=True, help="generated outline settings")
    parser.add_argument("--macro-places", required=True, help="generated macro places")
    parser.add_argument("--max-utilization", type=float, help="a ceiling on the starting utilization, for a larger netlist in the frozen core")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells")
    parser.add_argument("--spread", type=int, default=1, help="most flops by which two chains may differ")
    parser.add_argument("--end-distance", type=float, default=END_DISTANCE,
                        help="farthest a chain's first or last flop may lie from its scan pin, in um")
    parser.add_argument("--plan", choices=("block", "lane8", "compact"), default="block", help="macro plan to hold the layout to")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    checker = Checker()
    sizes = read_sizes(args.lef_dir)

    # Read the settings as the flow does, with the design's folder and the outline's folder given
    given = {"DESIGN_HOME": str(Path(args.design_home).resolve()),
             "FLOORPLAN_DIR": str(Path(args.outline).resolve().parent)}
    print(f"check_floorplan: reading the flow settings of {args.config}")
    settings, faults = read_flow_settings(args.config, given)
    for fault in faults:
        checker.check(False, fault)
    outline = read_make_vars(args.outline)
    check_settings(checker, settings, outline)
    core = tuple(float(value) for value in outline.get("CORE_AREA", "0 0 1 1").split())
    halo = (float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))

    print(f"check_floorplan: reading {args.def_file}")
    design = Design(args.def_file)
    start = Design(args.floorplan_def) if args.floorplan_def else design

    # Hold the compact PE to a ceiling, since its outline departs from the planned utilization
    if args.plan == "compact":
        checker.check(args.max_utilization, "the compact plan takes a utilization ceiling (--max-utilization)")
    check_utilization(checker, start, sizes, core, args.max_utilization)
    if args.plan == "lane8":
        check_macros_8lane(checker, design, sizes, core, halo, read_places(args.macro_places))
    elif args.plan == "compact":
        check_macros_compact(checker, design, sizes, core, halo, read_places(args.macro_places))
    else:
        check_macros(checker, design, sizes, core, halo, read_places(args.macro_places))
    check_pins(checker, design)
    if args.plan == "compact":
        span = read_span(outline)
        if checker.check(span, f"the outline gives no PORT_SPAN of a lower and an upper end ({args.outline})"):
            check_port_spans(checker, design, span)
    check_chains(checker, design, args.spare_prefix, args.spread, args.end_distance)

    for fault in checker.faults:
        print(f"check_floorplan: FAIL {fault}")
    if checker.faults:
        print(f"check_floorplan: {len(checker.faults)} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
