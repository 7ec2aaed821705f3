#!/usr/bin/env python3
"""Quad cluster floorplan check"""

import argparse
import re
import sys
from pathlib import Path

PE_MASTER = "doha_vpe_compact"
PES = [f"u_pe{k}" for k in range(4)]
# The plan's floorplan: PEs at a pitch of 240 um, a die of at most 170,000 um2, links straight on M4
PITCH_UM = 240.0
AREA_LIMIT_UM2 = 170000.0
LINK_LAYER = "M4"
CONTROL_PINS = ("cp_start", "cp_halt", "cp_event", "cp_busy", "cp_error")
CENTRE_PINS = ("clk", "rst_n", "scan_en")
UNMIRRORED = ("N", "R0")
# Pin and cell shapes in DEF orientations: x and y of a point relative to the origin
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


class Findings:
    def __init__(self):
        self.count = 0

    def fail(self, message):
        print(f"check_quad_floorplan: FAIL {message}")
        self.count += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sites, macro sizes and each macro's signal pins (direction, layer, rectangle in um, or None)."""
    sites, sizes, pins = {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+) ;.*?^END \1",
                                              text, re.M | re.S):
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise CheckError(f"macro {name} in {path} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND) ;", pin_body):
                    continue
                direction = re.search(r"DIRECTION (\S+) ;", pin_body)
                shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin_body)
                if not direction or not shape:
                    pins[name][pin] = None
                    continue
                layer, *box = shape.groups()
                pins[name][pin] = (direction.group(1), layer, tuple(float(value) for value in box))
    return sites, sizes, pins


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    return match.group(1)


def statements(block):
    """Each statement of a DEF section, on one line."""
    return [" ".join(match.split()) for match in re.findall(r"^\s*-\s+(.*?);\s*$", block, re.M | re.S)]


class Layout:
    """The parts of a DEF that the check reads, in database units."""

    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
        if not units or not die:
            raise CheckError(f"{path} has no UNITS or no DIEAREA")
        self.dbu = int(units.group(1))
        corners = [tuple(int(value) for value in point) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
        if len(corners) != 2:
            raise CheckError(f"{path}: the die is a polygon of {len(corners)} points, not a rectangle")
        (x0, y0), (x1, y1) = corners
        self.die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

        self.rows = []
        for line in re.findall(r"^ROW .*;", text, re.M):
            row = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
            if not row:
                raise CheckError(f"{path}: unreadable row: {line}")
            name, site, x, y, orient, across, up, step_x, step_y = row.groups()
            self.rows.append((name, site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))

        self.components = {}
        for statement in statements(section(text, "COMPONENTS", path)):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            self.components[unescape(words[0])] = (words[1], location)

        self.pins = {}
        for statement in statements(section(text, "PINS", path)):
            name = unescape(statement.split()[0])
            if re.search(r"\+ USE (POWER|GROUND)", statement) or "+ SPECIAL" in statement:
                continue
            if len(re.findall(r"\+ PORT", statement)) > 1:
                raise CheckError(f"{path}: port {name} has several shapes")
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not layer or not place:
                self.pins[name] = None
                continue
            box = transform([int(value) for value in layer.groups()[1:]], int(place.group(1)), int(place.group(2)),
                            place.group(3))
            self.pins[name] = (direction.group(1) if direction else None, layer.group(1), box)

        self.nets = {}
        self.routes = {}
        for statement in statements(section(text, "NETS", path)):
            name = unescape(statement.split()[0])
            head = statement.split(" + ")[0]
            members = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = members
            routing = re.findall(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ [A-Z]|$)", statement)
            self.routes[name] = " NEW ".join(routing) if routing else None
        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net

    def um(self, value):
        return value / self.dbu


def transform(box, x, y, orient):
    """A rectangle given relative to a point, turned by a DEF orientation and moved to the point."""
    if orient not in TURNS:
        raise CheckError(f"unknown orientation {orient}")
    a = TURNS[orient](box[0], box[1])
    b = TURNS[orient](box[2], box[3])
    return (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))


def cell_box(layout, master, location, sizes):
    x, y, orient = location
    width, height = (round(value * layout.dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pe_pin_box(layout, origin, pin):
    """A PE pin's rectangle in the cluster, for an unmirrored PE."""
    _, _, box = pin
    x, y = origin
    return tuple(value + (x if index % 2 == 0 else y)
                 for index, value in enumerate(round(corner * layout.dbu) for corner in box))


def read_route(text, dbu):
    """Wire pieces of a net's routing: (layer, x0, x1, y) for straight pieces, and what else it holds."""
    pieces, others = [], []
    for segment in re.split(r" NEW ", text.strip()):
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", segment)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                if last is None and "*" in values[:2]:
                    others.append(f"a point with no point before it on {layer}")
                    break
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    if y != last[1] and x != last[0]:
                        others.append(f"a diagonal piece on {layer}")
                    elif y != last[1]:
                        others.append(f"a vertical piece on {layer} at x {x / dbu:.3f} um")
                    else:
                        pieces.append((layer, min(x, last[0]), max(x, last[0]), y))
                else:
                    pieces.append((layer, x, x, y))
                last = (x, y)
            elif token in ("TAPER", "STYLE", "TAPERRULE", "MASK"):
                index += 0 if token == "TAPER" else 1
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 1].strip("()").split()]
                if last is None:
                    others.append(f"a patch with no point before it on {layer}")
                else:
                    pieces.append((layer, last[0] + box[0], last[0] + box[2], None))
                    if not (last[1] + box[1] <= last[1] <= last[1] + box[3]):
                        others.append(f"a patch off the wire on {layer}")
                index += 1
            elif token == "VIRTUAL":
                others.append(f"a virtual connection on {layer}")
                index += 1
            else:
                others.append(f"the via {token}")
            index += 1
    return pieces, others


def check_link(layout, net, ends, height):
    """What keeps one link or port wire from being one straight M4 wire at the pins' height, pin to pin."""
    route = layout.routes.get(net)
    if not route:
        return ["it is not routed"]
    pieces, others = read_route(route, layout.dbu)
    problems = sorted(set(others))
    layers = sorted({piece[0] for piece in pieces if piece[0] != LINK_LAYER})
    if layers:
        problems.append(f"wires on {', '.join(layers)}")
    heights = sorted({piece[3] for piece in pieces if piece[3] is not None})
    if heights and heights != [height]:
        problems.append(f"wires at y {', '.join('%.3f' % layout.um(y) for y in heights)} um, "
                        f"where the pins are at {layout.um(height):.3f} um")
    reach = None
    for start, end in sorted((piece[1], piece[2]) for piece in pieces):
        if reach is not None and start > reach[1]:
            problems.append(f"a break at x {layout.um(reach[1]):.3f} um")
            break
        reach = (start if reach is None else reach[0], end if reach is None else max(reach[1], end))
    if reach is None:
        return problems + ["no wire"]
    for owner, box in ends:
        if reach[1] < box[0] or reach[0] > box[2]:
            problems.append(f"no wire reaching the pin of {owner}")
    return problems


def check_layout(layout, sizes, sites, pe_pins, routed, findings):
    name = layout.path.name
    um = layout.um
    die_x0, die_y0, die_x1, die_y1 = layout.die

    # Die area
    area = um(die_x1 - die_x0) * um(die_y1 - die_y0)
    print(f"check_quad_floorplan: {name}: die {um(die_x1 - die_x0):.3f} x {um(die_y1 - die_y0):.3f} um = "
          f"{area:.0f} um2 (at most {AREA_LIMIT_UM2:.0f})")
    if area > AREA_LIMIT_UM2:
        findings.fail(f"{name}: the die is {area:.0f} um2, over {AREA_LIMIT_UM2:.0f} um2")

    # Four PEs, unmirrored, in one row at the pitch, west to east, inside the die
    found = sorted(instance for instance, (master, _) in layout.components.items() if master == PE_MASTER)
    if found != PES:
        findings.fail(f"{name}: the PE instances are {found}, not {PES}")
        return
    origins = {}
    for pe in PES:
        location = layout.components[pe][1]
        if location is None:
            findings.fail(f"{name}: {pe} is not placed")
            return
        x, y, orient = location
        if orient not in UNMIRRORED:
            findings.fail(f"{name}: {pe} is placed {orient}, not unmirrored (N)")
        box = cell_box(layout, PE_MASTER, location, sizes)
        if box[0] < die_x0 or box[1] < die_y0 or box[2] > die_x1 or box[3] > die_y1:
            findings.fail(f"{name}: {pe} at {um(x):.3f} {um(y):.3f} um reaches outside the die")
        origins[pe] = (x, y)
    print("check_quad_floorplan: %s: PEs at %s" % (name, ", ".join(
        f"{pe} ({um(origins[pe][0]):.3f}, {um(origins[pe][1]):.3f})" for pe in PES)))
    pitch = round(PITCH_UM * layout.dbu)
    for west, east in zip(PES, PES[1:]):
        if origins[east][1] != origins[west][1]:
            findings.fail(f"{name}: {east} is at y {um(origins[east][1]):.3f} um, "
                          f"{west} at {um(origins[west][1]):.3f} um")
        step = origins[east][0] - origins[west][0]
        if step != pitch:
            findings.fail(f"{name}: {east} is {um(step):.3f} um east of {west}, not {PITCH_UM:.3f} um")
    pe_width = round(sizes[PE_MASTER][0] * layout.dbu)
    strip_top = min(y for _, y in origins.values())
    gaps = [(west, east, origins[west][0] + pe_width, origins[east][0]) for west, east in zip(PES, PES[1:])]

    # Ports on their edges, level with or below their PE's pins
    expected = {}
    for pin, shape in pe_pins.items():
        base = re.sub(r"\[\d+\]$", "", pin)
        if base.startswith("in_"):
            expected[pin] = ("west", "u_pe0", pin, shape)
        elif base.startswith("out_"):
            expected[pin] = ("east", "u_pe3", pin, shape)
        elif base == "scan_in":
            expected[pin] = ("south", "u_pe0", pin, shape)
        elif base == "scan_out":
            expected[pin] = ("south", "u_pe3", pin, shape)
        elif base in CONTROL_PINS:
            for k, pe in enumerate(PES):
                expected[f"{base}[{k}]"] = ("south", pe, pin, shape)
        elif base == "cp_event_code":
            bit = int(re.search(r"\[(\d+)\]$", pin).group(1))
            for k, pe in enumerate(PES):
                expected[f"cp_event_code[{8 * k + bit}]"] = ("south", pe, pin, shape)
        elif base in CENTRE_PINS:
            expected[pin] = ("centre", None, pin, shape)
        else:
            findings.fail(f"the PE pin {pin} has no rule for its cluster port")
    for port in sorted(set(layout.pins) - set(expected)):
        findings.fail(f"{name}: port {port} is not a port of the plan")
    for port, (edge, pe, pin, shape) in sorted(expected.items()):
        place = layout.pins.get(port, "missing")
        if place == "missing":
            findings.fail(f"{name}: no port {port}")
            continue
        if place is None:
            findings.fail(f"{name}: port {port} is not placed")
            continue
        direction, layer, box = place
        if direction != shape[0]:
            findings.fail(f"{name}: port {port} is {direction}, and the PE pin {pin} is {shape[0]}")
        if layer != shape[1]:
            findings.fail(f"{name}: port {port} is on {layer}, and the PE pin {pin} on {shape[1]}")
        if edge == "centre":
            centre = box[0] + box[2]
            if box[1] != die_y0 or not (2 * gaps[1][2] <= centre <= 2 * gaps[1][3]):
                findings.fail(f"{name}: port {port} at x {um(centre / 2):.3f} um is not on the south edge "
                              f"between {gaps[1][0]} and {gaps[1][1]}")
            continue
        target = pe_pin_box(layout, origins[pe], shape)
        if edge in ("west", "east"):
            on_edge = box[0] == die_x0 if edge == "west" else box[2] == die_x1
            if not on_edge:
                findings.fail(f"{name}: port {port} is not on the {edge} die edge")
            if box[1] + box[3] != target[1] + target[3]:
                findings.fail(f"{name}: port {port} is at y {um((box[1] + box[3]) / 2):.3f} um, "
                              f"and {pe}'s pin {pin} at {um((target[1] + target[3]) / 2):.3f} um")
        else:
            if box[1] != die_y0:
                findings.fail(f"{name}: port {port} is not on the south die edge")
            if box[0] + box[2] != target[0] + target[2]:
                findings.fail(f"{name}: port {port} is at x {um((box[0] + box[2]) / 2):.3f} um, "
                              f"not below {pe}'s pin {pin} at {um((target[0] + target[2]) / 2):.3f} um")

    # Standard cells only in the strip, none in a gap
    above = []
    unknown = {}
    for instance, (master, location) in sorted(layout.components.items()):
        if master == PE_MASTER or location is None:
            continue
        if master not in sizes:
            unknown.setdefault(master, []).append(instance)
            continue
        box = cell_box(layout, master, location, sizes)
        if box[3] > strip_top:
            gap = next((f"in the gap between {west} and {east}" for west, east, left, right in gaps
                        if box[0] < right and box[2] > left), "above the strip")
            above.append((instance, master, box, gap))
    for master, instances in sorted(unknown.items()):
        findings.fail(f"{name}: no LEF for {master}, the master of {len(instances)} cells such as {instances[0]}")
    for instance, master, box, gap in above[:20]:
        findings.fail(f"{name}: cell {instance} ({master}) at {um(box[0]):.3f} {um(box[1]):.3f} um is {gap}")
    if len(above) > 20:
        findings.fail(f"{name}: {len(above) - 20} more cells reach above the strip's top at {um(strip_top):.3f} um")
    print(f"check_quad_floorplan: {name}: {len(layout.components) - len(PES)} other components, "
          f"{len(above)} above the strip's top at {um(strip_top):.3f} um")

    # Rows only in the strip
    for site in sorted({row[1] for row in layout.rows} - set(sites)):
        findings.fail(f"{name}: no LEF defines the site {site} of the rows")
    for row, site, x, y, across, up, step_x, step_y in layout.rows:
        if site not in sites:
            continue
        top = y + (up - 1) * step_y + round(sites[site][1] * layout.dbu)
        if top > strip_top:
            findings.fail(f"{name}: row {row} reaches y {um(top):.3f} um, "
                          f"above the strip's top at {um(strip_top):.3f} um")
    print(f"check_quad_floorplan: {name}: {len(layout.rows)} rows")

    # Links and port wires: two pins a net, straight on M4 in the final layout
    links = []
    for pin in pe_pins:
        if pin.startswith("out_"):
            partner = "in_" + pin[len("out_"):]
            if partner not in pe_pins:
                findings.fail(f"the PE has {pin} and no {partner}")
                continue
            for west, east in zip(PES, PES[1:]):
                links.append(((west, pin), (east, partner)))
            links.append((("u_pe3", pin), ("PIN", pin)))
        elif pin.startswith("in_"):
            links.append((("PIN", pin), ("u_pe0", pin)))
    checked = 0
    crooked = []
    for first, second in links:
        net = layout.net_of.get(first)
        if net is None:
            findings.fail(f"{name}: {first[0]} {first[1]} is on no net")
            continue
        members = sorted(layout.nets[net])
        if members != sorted([first, second]):
            findings.fail(f"{name}: net {net} joins {' '.join('/'.join(member) for member in members)}, "
                          f"not only {'/'.join(first)} and {'/'.join(second)}")
            continue
        if not routed:
            continue
        ends, heights = [], set()
        for owner, pin in (first, second):
            if owner == "PIN":
                box = layout.pins[pin][2] if layout.pins.get(pin) else None
            else:
                box = pe_pin_box(layout, origins[owner], pe_pins[pin])
            if box is None:
                break
            ends.append((f"{owner} {pin}", box))
            heights.add(box[1] + box[3])
        if len(ends) != 2:
            continue
        if len(heights) != 1:
            findings.fail(f"{name}: net {net} joins pins at different heights")
            continue
        problems = check_link(layout, net, ends, heights.pop() // 2)
        if problems:
            crooked.append(f"{name}: net {net} ({ends[0][0]} to {ends[1][0]}) is not one straight "
                           f"{LINK_LAYER} wire: {'; '.join(problems)}")
        checked += 1
    for message in crooked:
        findings.fail(message)
    if routed:
        print(f"check_quad_floorplan: {name}: {checked} of {len(links)} links and port wires read, "
              f"{len(crooked)} not straight on {LINK_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="hold the quad cluster's placed and final layouts to the floorplan")
    parser.add_argument("--placed", required=True, type=Path)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--final", type=Path)
    group.add_argument("--placed-only", action="store_true",
                       help="judge the placed layout alone, before routing: the links' wires are then not judged")
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="the PE's abstract and the cell LEFs")
    args = parser.parse_args()

    findings = Findings()
    try:
        layouts = [(args.placed, False)] + ([] if args.placed_only else [(args.final, True)])
        for path in [path for path, _ in layouts] + args.lef:
            if not path.is_file():
                raise CheckError(f"no file {path}")
        sites, sizes, pins = read_lef(args.lef)
        if PE_MASTER not in pins:
            raise CheckError(f"no LEF holds the macro {PE_MASTER}")
        unread = sorted(pin for pin, shape in pins[PE_MASTER].items() if shape is None)
        if unread:
            raise CheckError(f"the PE pins {', '.join(unread)} have no direction or no rectangle in the LEF")
        if args.placed_only:
            print("check_quad_floorplan: placed layout only; the links' wires are judged on the final layout")
        for path, routed in layouts:
            print(f"check_quad_floorplan: reading {path}")
            check_layout(Layout(path), sizes, sites, pins[PE_MASTER], routed, findings)
    except CheckError as error:
        findings.fail(str(error))
    if findings.count:
        print(f"check_quad_floorplan: FAIL ({findings.count} finding{'' if findings.count == 1 else 's'})")
        sys.exit(1)
    print("check_quad_floorplan: PASS")


if __name__ == "__main__":
    main()
