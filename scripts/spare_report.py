#!/usr/bin/env python3
"""Spare cell record"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_breakdown import ParseError, physical_kind, read_def, read_lef

NEAR = 20.0
FAR = 25.0
CHANNEL = 20.0
LANE = re.compile(r"gen_lane\[(\d+)\]\.")
ROTATED = ("E", "W", "FE", "FW")


def rst_table(header, rows):
    """Return a reStructuredText simple table, columns of figures right-aligned."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    figures = [column > 0 and all(re.fullmatch(r"-|-?[\d.]+( um| %)?", row[column]) for row in rows)
               for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(row, widths, figures)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(title, mark="-"):
    return [title, mark * len(title), ""]


def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ROTATED:
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return (x, y, x + width, y + height)


def region(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level (flattened names)"
    if parts[0] == "u_vec" and len(parts) > 2:
        return "u_vec." + re.sub(r"\[\d+\]|\d+$", "", parts[1])
    return parts[0]


class Spares:
    """Spare cells of one DEF, by cluster, with each signal pin's net."""

    def __init__(self, design, masters, prefix):
        self.design = design
        self.masters = masters
        self.prefix = prefix
        self.units = design["units"]
        self.cells = {}
        self.clusters = defaultdict(list)
        pattern = re.compile(re.escape(prefix) + r"(\d+)_(\S+)$")
        for name, component in design["components"].items():
            if not name.startswith(prefix):
                continue
            match = pattern.match(name)
            if not match:
                raise ParseError(f"cannot tell the cluster of spare {name}")
            if component["master"] not in masters:
                raise ParseError(f"no LEF for {component['master']} of {name}")
            cluster = prefix + match.group(1)
            self.cells[name] = cluster
            self.clusters[cluster].append(name)

        # Map each spare pin to its net and each net to its pins
        self.net_of = {}
        self.members = {}
        for net in design["nets"]:
            touched = [pin for pin in net["pins"] if pin[0] in self.cells]
            if not touched:
                continue
            self.members[net["name"]] = net["pins"]
            for pin in touched:
                self.net_of[pin] = net["name"]

    def master(self, name):
        return self.design["components"][name]["master"]

    def pins(self, name, direction):
        return sorted(pin for pin, shape in self.masters[self.master(name)]["pins"].items()
                      if shape["use"] == "SIGNAL" and shape["direction"] == direction)

    def net(self, name, pin):
        """Return the pin's net, or None where the pin is open or alone on its net."""
        net = self.net_of.get((name, pin))
        if net is None or len(self.members[net]) < 2:
            return None
        return net

    def tie_cell(self, cluster):
        cells = [name for name in self.clusters[cluster] if self.master(name).startswith("TIELO")]
        return cells[0] if len(cells) == 1 else None

    def tie_net(self, cluster):
        tie = self.tie_cell(cluster)
        if tie is None:
            return None
        outputs = [self.net(tie, pin) for pin in self.pins(tie, "OUTPUT")]
        return outputs[0] if len(outputs) == 1 else None

    def box(self, names):
        boxes = [cell_box(self.design["components"][name], self.masters, self.units) for name in names
                 if self.design["components"][name]["location"] is not None]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def place(self, name):
        box = self.box([name])
        return ["-", "-"] if box is None else [f"{box[0]:.3f}", f"{box[1]:.3f}"]

    def connections(self, name):
        pins = self.pins(name, "INPUT") + self.pins(name, "OUTPUT") + self.pins(name, "INOUT")
        return {pin: self.net(name, pin) for pin in pins}

    def outside(self, cluster):
        """Pins on the cluster's tie net that belong to no spare of the cluster."""
        net = self.tie_net(cluster)
        if net is None:
            return []
        own = set(self.clusters[cluster])
        return sorted(f"{owner}/{pin}" for owner, pin in self.members[net] if owner not in own)

    def state(self, name):
        """Return unused or used, with the nets where used."""
        cluster = self.cells[name]
        tie_net = self.tie_net(cluster)
        connections = self.connections(name)
        if name == self.tie_cell(cluster):
            extra = self.outside(cluster)
            if tie_net is not None and not extra:
                return "unused", ""
            return "used", f"{tie_net or 'no net'} reaches {', '.join(extra[:4]) or 'nothing'}"
        tied = all(connections[pin] is not None and connections[pin] == tie_net for pin in self.pins(name, "INPUT"))
        open_outputs = all(connections[pin] is None for pin in self.pins(name, "OUTPUT"))
        if tied and open_outputs:
            return "unused", ""
        return "used", " ".join(f"{pin}={net or 'open'}" for pin, net in connections.items())


def load(path, masters, prefix):
    print(f"spare_report: reading {path}")
    design = read_def(path)
    print(f"spare_report:   {len(design['components'])} components, {len(design['nets'])} nets")
    missing = {component["master"] for component in design["components"].values()} - set(masters)
    if missing:
        raise ParseError(f"no LEF for {', '.join(sorted(missing)[:5])}")
    spares = Spares(design, masters, prefix)
    print(f"spare_report:   {len(spares.cells)} spare cells in {len(spares.clusters)} clusters")
    return spares


def channels(spares):
    """Gaps of less than CHANNEL um between two macros that face each other along x."""
    design, masters = spares.design, spares.masters
    macros = [cell_box(component, masters, spares.units) for component in design["components"].values()
              if masters[component["master"]]["class"] == "BLOCK" and component["location"] is not None]
    gaps = []
    for west in macros:
        for east in macros:
            low, high = max(west[1], east[1]), min(west[3], east[3])
            if east[0] > west[2] and east[0] - west[2] < CHANNEL and high > low:
                gaps.append((west[2], low, east[0], high))
    return gaps


def coverage(spares, centres):
    """Nearest cluster and its Manhattan distance for every standard cell that is not a spare."""
    design, masters = spares.design, spares.masters
    nearest = {}
    for name, component in design["components"].items():
        master = component["master"]
        if name in spares.cells or physical_kind(name, master) or component["location"] is None:
            continue
        if masters[master]["class"] != "CORE":
            continue
        box = cell_box(component, masters, spares.units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest[name] = min((abs(x - cx) + abs(y - cy), cluster, (x, y)) for cluster, (cx, cy) in centres.items())
    return nearest


def report(spares, args, lines):
    components = spares.design["components"]
    clusters = sorted(spares.clusters)
    lines += heading(f"Spare cells in {Path(args.def_file).name}", "=")
    kinds = Counter(spares.master(name) for name in spares.cells)
    lines.append(f"{len(clusters)} clusters, {len(spares.cells)} spare cells, prefix {args.prefix}.")
    lines.append("")
    lines += rst_table(["master", "cells"], sorted(kinds.items()) + [["all spares", len(spares.cells)]])

    # List the clusters, each by the lower-left corner of its cells
    centres = {}
    rows = []
    for cluster in clusters:
        box = spares.box(spares.clusters[cluster])
        states = Counter(spares.state(name)[0] for name in spares.clusters[cluster])
        fixed = sum(1 for name in spares.clusters[cluster] if components[name]["status"] == "FIXED")
        if box is None:
            rows.append([cluster, "-", "-", len(spares.clusters[cluster]), "no", fixed, states["unused"], states["used"]])
            continue
        centres[cluster] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        rows.append([cluster, f"{box[0]:.3f}", f"{box[1]:.3f}", len(spares.clusters[cluster]),
                     "yes" if spares.tie_cell(cluster) else "no", fixed, states["unused"], states["used"]])
    lines += heading("Clusters")
    lines += rst_table(["cluster", "x um", "y um", "cells", "tie cell", "fixed", "unused", "used"], rows)

    # Measure the distance of every other standard cell to its nearest cluster
    print("spare_report: measuring coverage")
    nearest = coverage(spares, centres) if centres else {}
    lines += heading("Coverage")
    if nearest:
        distances = sorted(entry[0] for entry in nearest.values())
        within = sum(1 for distance in distances if distance <= NEAR)
        within_far = sum(1 for distance in distances if distance <= FAR)
        lines.append(f"Manhattan distance from each standard cell's centre to the nearest cluster centre, "
                     f"over {len(distances)} cells that are not spares, taps, endcaps, filler or decaps.")
        lines.append("")
        lines += rst_table(["figure", "value"], [
            ["maximum", f"{distances[-1]:.1f} um"],
            ["median", f"{distances[len(distances) // 2]:.1f} um"],
            [f"within {NEAR:g} um", f"{100.0 * within / len(distances):.2f} %"],
            [f"within {FAR:g} um", f"{100.0 * within_far / len(distances):.2f} %"],
            [f"beyond {NEAR:g} um", len(distances) - within],
        ])
        by_region = defaultdict(list)
        for name, entry in nearest.items():
            by_region[region(name)].append(entry[0])
        rows = [[name, len(values), sum(1 for value in values if value > NEAR), f"{max(values):.1f}"]
                for name, values in sorted(by_region.items())]
        lines += rst_table(["region (name prefix)", "cells", f"beyond {NEAR:g} um", "maximum um"], rows)
        gaps = channels(spares)
        by_place = defaultdict(list)
        for name, (distance, _, (x, y)) in nearest.items():
            inside = any(gap[0] <= x <= gap[2] and gap[1] <= y <= gap[3] for gap in gaps)
            by_place["in macro channels" if inside else "elsewhere"].append(distance)
        rows = [[name, len(values), sum(1 for value in values if value > NEAR), f"{max(values):.1f}"]
                for name, values in sorted(by_place.items(), reverse=True)]
        lines.append(f"{len(gaps)} macro channels (gaps under {CHANNEL:g} um between macros that face each other).")
        lines.append("")
        lines += rst_table(["place", "cells", f"beyond {NEAR:g} um", "maximum um"], rows)
        rows = [[name, f"{x:.1f}", f"{y:.1f}", cluster, f"{distance:.1f}"]
                for name, (distance, cluster, (x, y)) in sorted(nearest.items(), key=lambda item: -item[1][0])[:8]]
        lines.append("Farthest cells:")
        lines.append("")
        lines += rst_table(["cell", "x um", "y um", "nearest cluster", "distance um"], rows)
    else:
        lines += ["No cluster has a place, so coverage is not measured.", ""]

    # Find the nearest cluster to each lane's centroid
    lanes = defaultdict(list)
    for name, (distance, cluster, point) in nearest.items():
        match = LANE.search(name)
        if match:
            lanes[int(match.group(1))].append((point, distance))
    rows = []
    for lane in range(args.lanes):
        cells = lanes.get(lane, [])
        if not cells or not centres:
            rows.append([lane, len(cells), "-", "-", "-", "-", "-"])
            continue
        x = sum(point[0] for point, _ in cells) / len(cells)
        y = sum(point[1] for point, _ in cells) / len(cells)
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
        rows.append([lane, len(cells), f"{x:.1f}", f"{y:.1f}", cluster, f"{distance:.1f}",
                     sum(1 for _, value in cells if value > NEAR)])
    lines += heading("Lanes")
    lines += rst_table(["lane", "cells", "centroid x um", "centroid y um", "nearest cluster", "distance um",
                        f"beyond {NEAR:g} um"], rows)
    return nearest


def check_unused(spares):
    """Faults of a database whose spares must all be tied off, open and fixed."""
    faults = []
    for cluster in sorted(spares.clusters):
        if spares.tie_cell(cluster) is None:
            faults.append(f"{cluster} has no tie cell")
        elif spares.tie_net(cluster) is None:
            faults.append(f"{cluster}'s tie cell drives no net")
    for name in sorted(spares.cells):
        status = spares.design["components"][name]["status"]
        if status != "FIXED":
            faults.append(f"{name} is {status or 'not placed'}, not FIXED")
        state, nets = spares.state(name)
        if state == "unused":
            continue
        if name == spares.tie_cell(spares.cells[name]):
            faults.append(f"{name} is in use: {nets}")
        else:
            faults.append(f"{name} is not tied off and open: {nets}")
    return faults


def compare(spares, base):
    """Spares whose connections, place or master differ from the base database."""
    used, changed = [], []
    components, base_components = spares.design["components"], base.design["components"]
    for name in sorted(set(base.cells) | set(spares.cells)):
        if name not in spares.cells:
            changed.append(f"{name} is missing")
            continue
        if name not in base.cells:
            changed.append(f"{name} is not in the base")
            continue
        if components[name]["master"] != base_components[name]["master"]:
            changed.append(f"{name} changed from {base_components[name]['master']} to {components[name]['master']}")
        if (components[name]["location"], components[name]["orientation"]) != \
                (base_components[name]["location"], base_components[name]["orientation"]):
            changed.append(f"{name} moved from {' '.join(base.place(name))} to {' '.join(spares.place(name))}")
        now, before = spares.connections(name), base.connections(name)
        if name == spares.tie_cell(spares.cells[name]):
            now["reaches"] = ", ".join(spares.outside(spares.cells[name])) or None
            before["reaches"] = ", ".join(base.outside(base.cells[name])) or None
        moves = [f"{pin} {before.get(pin) or 'open'} -> {now.get(pin) or 'open'}"
                 for pin in sorted(set(now) | set(before)) if now.get(pin) != before.get(pin)]
        if moves:
            used.append([name, spares.master(name)] + spares.place(name) + ["; ".join(moves)])
    return used, changed


def main():
    parser = argparse.ArgumentParser(description="record the spare cells of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--prefix", default="spare_", help="name prefix of spare cells")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--expect-unused", action="store_true",
                        help="fail unless every spare is fixed, tied off and open")
    parser.add_argument("--base", help="DEF of the base database, to list the spares used since")
    parser.add_argument("--lanes", type=int, default=16, help="lanes to list")
    parser.add_argument("--max-distance", type=float,
                        help="fail when a standard cell lies farther than this from its nearest cluster, in um")
    args = parser.parse_args()

    for path in [args.def_file] + ([args.base] if args.base else []) + args.lef:
        if not Path(path).is_file():
            print(f"spare_report: FAIL no file {path}")
            return 2

    lines = []
    try:
        print(f"spare_report: reading {len(args.lef)} LEF files")
        masters = {}
        read_lef(args.lef, masters)
        spares = load(args.def_file, masters, args.prefix)
        if not spares.cells:
            print(f"spare_report: FAIL no cell named {args.prefix}* in {args.def_file}")
            return 2
        nearest = report(spares, args, lines)
        base = load(args.base, masters, args.prefix) if args.base else None
    except (ParseError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"spare_report: FAIL {error}")
        return 2

    # Give the state of each spare
    states = {name: spares.state(name) for name in spares.cells}
    counts = Counter(state for state, _ in states.values())
    not_fixed = sum(1 for name in spares.cells if spares.design["components"][name]["status"] != "FIXED")
    lines += heading("State")
    lines.append(f"{counts['unused']} spares unused (tied off, outputs open), {counts['used']} used, "
                 f"{len(spares.cells) - not_fixed} FIXED, {not_fixed} not FIXED.")
    lines.append("")
    rows = [[name, spares.master(name)] + spares.place(name)
            + [spares.design["components"][name]["status"] or "-", state, nets or "-"]
            for name, (state, nets) in sorted(states.items())]
    header = ["spare", "master", "x um", "y um", "status", "state", "nets"]
    odd = [row for row in rows if row[4] != "FIXED" or row[5] != "unused"]
    summary = list(lines)
    if odd:
        summary += ["Spares that are used or not FIXED:", ""] + rst_table(header, odd)
    lines += rst_table(header, rows)

    # List the spares used since the base database
    if base is not None:
        used, changed = compare(spares, base)
        section = heading(f"Spares used since {Path(args.base).name}")
        section.append(f"Spares whose connections differ from the base: {len(used)}.")
        section.append("")
        if used:
            section += rst_table(["spare", "master", "x um", "y um", "pins moved"], used)
        if changed:
            section += ["Spares changed in the base layers:", ""] + [f"- {line}" for line in changed] + [""]
        lines += section
        summary += section

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"spare_report: wrote {args.out}")
    print()
    print("\n".join(summary))

    # Hold every standard cell within reach of a cluster
    faults = []
    if args.max_distance is not None:
        far = sorted((entry[0], name) for name, entry in nearest.items() if entry[0] > args.max_distance)
        if not nearest:
            faults.append("no standard cell was measured")
        for distance, name in far[::-1][:10]:
            faults.append(f"{name} lies {distance:.1f} um from its nearest cluster")
        if len(far) > 10:
            faults.append(f"{len(far)} standard cells lie farther than {args.max_distance:g} um from a cluster")
        if not faults:
            print(f"spare_report: every one of {len(nearest)} standard cells lies within {args.max_distance:g} um of a cluster")

    # Hold a database before its change to spares tied off, open and fixed
    if args.expect_unused or faults:
        faults += check_unused(spares) if args.expect_unused else []
        for fault in faults[:30]:
            print(f"spare_report: FAIL {fault}")
        if faults:
            print(f"spare_report: FAIL {len(faults)} faults in {len(spares.cells)} spares")
            return 1
        print(f"spare_report: PASS {len(spares.cells)} spares in {len(spares.clusters)} clusters, "
              f"each fixed, tied off and open")
        return 0
    print(f"spare_report: {len(spares.cells)} spares in {len(spares.clusters)} clusters, "
          f"{counts['unused']} unused, {counts['used']} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
