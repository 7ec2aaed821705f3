#!/usr/bin/env python3
"""Cells added by the layout, and where the hold buffers sit."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class ParseError(Exception):
    pass


# Added cells by instance name as the flow names them, with the masters each kind may use
BUFFERS = r"(BUF|INV|CKINV|HB)"
NAMED_KINDS = [
    ("clock tree", r"clkbuf_\S+", BUFFERS),
    ("hold buffers", r"hold\d+", BUFFERS),
    ("input port buffers", r"input\d+", BUFFERS),
    ("output port buffers", r"output\d+", BUFFERS),
    ("port buffers, own script", r"\S+_port_buffer", BUFFERS),
    ("rebuffering (timing repair)", r"rebuffer\d+", BUFFERS),
    ("design repair (slew, load, length)", r"(load_slew|wire|split|max_length|fanout)\d+", BUFFERS),
    ("logic rebuilt by setup repair", r"remap\d+", r"\S+"),
    ("gates cloned by setup repair", r"clone\d+", r"\S+"),
]
TIE = re.compile(r"TIE(HI|LO)")
KIND_ORDER = [kind for kind, _, _ in NAMED_KINDS] + ["tie cells", "other"]

# Physical cells, counted apart
PHYSICAL_KINDS = [
    ("endcaps", r"PHY_EDGE_ROW\S*", r"TAPCELL"),
    ("tap cells", r"\S+", r"TAPCELL"),
    ("decap fill", r"\S+", r"DECAP"),
    ("filler", r"\S+", r"FILLER"),
]

# Macro kinds by instance name
MACRO_KINDS = [
    (r"u_vec\.u_bank\d+\.\S+", "bank"),
    (r"u_vec\.u_pat\.\S+", "pattern"),
    (r"u_imem\.\S+", "imem"),
    (r"u_dmem\.\S+", "dmem"),
]
SOUTH_MACROS = ("imem", "dmem")
FLOP = re.compile(r"(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
DRIVE = re.compile(r"^(\w+?)x(p?\d+(?:p\d+)?f?)_(\w+_)?(SL|L|R)$")

# DEF statements and sections
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
DEF_SKIPPED = {"VIAS", "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
               "BLOCKAGES", "FILLS", "STYLES", "SCANCHAINS", "SLOTS"}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "UNPLACED": 0}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "NETEXPR",
               "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MASK", "SPACING", "DESIGNRULEWIDTH"}
PIN_OPTIONS |= PLACEMENTS

# LEF keywords inside a macro
LEF_MACRO_STATEMENTS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ",
                        "LEQ", "FIXEDMASK", "DENSITY"}
LEF_PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
LEF_PORT_STATEMENTS = {"LAYER", "RECT", "POLYGON", "VIA", "CLASS", "WIDTH"}
LEF_TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING"}
LEF_TOP_BLOCKS = {"SITE", "PROPERTYDEFINITIONS", "UNITS", "LAYER", "VIA", "VIARULE", "SPACING",
                  "NONDEFAULTRULE"}


def plain(name):
    return name.replace("\\", "")


def read_lef(paths, masters):
    for path in paths:
        macro = pin = None
        block = None
        skip_until = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split("#", 1)[0].split()
                if not fields:
                    continue
                keyword = fields[0]
                where = f"{path}:{number}"
                if skip_until:
                    if fields == ["END"] + skip_until:
                        skip_until = None
                    continue
                if macro is None:
                    if keyword == "MACRO" and len(fields) == 2:
                        macro = {"name": fields[1], "size": None, "class": None, "pins": {}}
                        masters[fields[1]] = macro
                    elif keyword in LEF_TOP_STATEMENTS:
                        pass
                    elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        skip_until = [keyword]
                    elif keyword in LEF_TOP_BLOCKS:
                        skip_until = fields[1:2]
                    elif fields == ["END", "LIBRARY"]:
                        break
                    else:
                        raise ParseError(f"{where}: cannot parse: {line.strip()}")
                elif block == "OBS":
                    if fields == ["END"]:
                        block = None
                elif block == "PORT":
                    if fields == ["END"]:
                        block = None
                    elif keyword == "RECT":
                        values = [float(value) for value in fields[1:] if value != ";" and value != "MASK"]
                        pin["rects"].append(values[-4:])
                    elif keyword not in LEF_PORT_STATEMENTS:
                        raise ParseError(f"{where}: cannot parse: {line.strip()}")
                elif pin is not None:
                    if keyword == "PORT":
                        block = "PORT"
                    elif fields == ["END", pin["name"]]:
                        pin = None
                    elif keyword == "DIRECTION":
                        pin["direction"] = fields[1]
                    elif keyword == "USE":
                        pin["use"] = fields[1]
                    elif keyword not in LEF_PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
                        raise ParseError(f"{where}: cannot parse: {line.strip()}")
                elif keyword == "PIN" and len(fields) == 2:
                    pin = {"name": fields[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                    macro["pins"][fields[1]] = pin
                elif keyword == "OBS":
                    block = "OBS"
                elif keyword == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif keyword == "CLASS":
                    macro["class"] = fields[1]
                elif fields == ["END", macro["name"]]:
                    if macro["size"] is None:
                        raise ParseError(f"{where}: macro {macro['name']} has no SIZE")
                    macro = None
                elif keyword not in LEF_MACRO_STATEMENTS:
                    raise ParseError(f"{where}: cannot parse: {line.strip()}")
        if macro is not None or pin is not None or block or skip_until:
            raise ParseError(f"{path}: ends inside a block")


VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(?P<mark>[()\[\]{},;.:=#])|(?P<bad>.)",
    re.DOTALL,
)


def verilog_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "bad":
            raise ParseError(f"{path}:{line}: cannot parse: {value!r}")
        if kind != "space":
            yield line, value
        line += value.count("\n")


def read_netlist(path):
    """Return the top module's instances as name: master."""
    tokens = list(verilog_tokens(path))
    instances = {}
    modules = 0
    position = 0

    def statement_end(start):
        depth = 0
        for index in range(start, len(tokens)):
            value = tokens[index][1]
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            elif value == ";" and depth == 0:
                return index
        raise ParseError(f"{path}:{tokens[start][0]}: statement never ends")

    while position < len(tokens):
        line, keyword = tokens[position]
        if keyword == "endmodule":
            position += 1
            continue
        end = statement_end(position)
        statement = [value for _, value in tokens[position:end]]
        if keyword == "module":
            modules += 1
        elif keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            pass
        elif (len(statement) >= 4 and re.match(r"[A-Za-z_]", keyword) and statement[2] == "("
              and statement[-1] == ")" and (len(statement) == 4 or statement[3] == ".")):
            name = plain(statement[1])
            if name in instances:
                raise ParseError(f"{path}:{line}: instance {name} appears twice")
            instances[name] = keyword
        else:
            raise ParseError(f"{path}:{line}: cannot parse: {' '.join(statement[:8])}")
        position = end + 1
    if modules != 1:
        raise ParseError(f"{path}: {modules} modules, expected one flat module")
    return instances


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"{where}: cannot parse component: {' '.join(tokens[:6])}")
    component = {"name": plain(tokens[1]), "master": tokens[2], "location": None, "orientation": "N", "status": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise ParseError(f"{where}: cannot parse component {tokens[1]} at {tokens[index]}")
        option = tokens[index + 1]
        if option in PLACEMENTS:
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise ParseError(f"{where}: cannot parse placement of {tokens[1]}")
            component["location"] = (int(tokens[index + 3]), int(tokens[index + 4]))
            component["orientation"] = tokens[index + 6]
            component["status"] = option
            index += 7
        elif option in COMPONENT_OPTIONS:
            if option == "UNPLACED":
                component["status"] = option
            index += 2 + COMPONENT_OPTIONS[option]
        else:
            raise ParseError(f"{where}: unknown component option {option} of {tokens[1]}")
    return component


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: cannot parse pin: {' '.join(tokens[:6])}")
    pin = {"name": plain(tokens[1]), "direction": None, "use": "SIGNAL", "location": None}
    for index in range(2, len(tokens)):
        if tokens[index] != "+":
            continue
        option = tokens[index + 1] if index + 1 < len(tokens) else ""
        if option not in PIN_OPTIONS:
            raise ParseError(f"{where}: unknown pin option {option} of {tokens[1]}")
        if option == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif option == "USE":
            pin["use"] = tokens[index + 2]
        elif option in PLACEMENTS and pin["location"] is None:
            pin["location"] = (int(tokens[index + 3]), int(tokens[index + 4]))
    return pin


def read_def(path, with_nets=True):
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": []}
    section = None
    statement = []
    start = 0
    net = None
    routing = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            where = f"{path}:{number}"

            # Skipped sections
            if section in DEF_SKIPPED or (section == "NETS" and not with_nets):
                if stripped.startswith("END ") and stripped.split()[1] == section:
                    section = None
                continue

            # Nets, line by line because routes make up most of the file
            if section == "NETS":
                if stripped.startswith("END NETS"):
                    if net is not None:
                        raise ParseError(f"{where}: net {net['name']} never ends")
                    section = None
                    continue
                first = stripped.split(None, 1)[0]
                if first == "-" and net is None:
                    tokens = stripped.split()
                    net = {"name": plain(tokens[1]), "pins": []}
                    design["nets"].append(net)
                    routing = False
                    tokens = tokens[2:]
                elif net is not None and first == "(" and not routing:
                    tokens = stripped.split()
                elif net is not None and routing and first in ("+", "NEW", "("):
                    if stripped.endswith(";"):
                        net = None
                    continue
                else:
                    raise ParseError(f"{where}: cannot parse: {stripped[:80]}")
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                            raise ParseError(f"{where}: cannot parse connection: {stripped[:80]}")
                        owner, pin = tokens[index + 1], tokens[index + 2]
                        if owner != "*":
                            net["pins"].append((plain(owner), plain(pin)))
                        index += 4
                    elif token == "+":
                        routing = True
                        break
                    elif token == ";":
                        net = None
                        break
                    else:
                        raise ParseError(f"{where}: cannot parse: {stripped[:80]}")
                if routing and stripped.endswith(";"):
                    net = None
                continue

            # Statements that end in a semicolon
            if not statement:
                start = number
            statement.extend(stripped.split())
            if section is None and statement[0] == "END" and len(statement) == 2:
                if statement[1] == "DESIGN":
                    return design
                raise ParseError(f"{where}: END {statement[1]} outside its section")
            if section is not None and statement[0] == "END":
                if statement[1:] != [section]:
                    raise ParseError(f"{where}: {' '.join(statement)} inside {section}")
                section = None
                statement = []
                continue
            if statement[-1] != ";":
                continue
            tokens = statement[:-1]
            statement = []
            where = f"{path}:{start}"
            if section == "COMPONENTS":
                component = parse_component(tokens, where)
                design["components"][component["name"]] = component
            elif section == "PINS":
                pin = parse_pin(tokens, where)
                design["pins"][pin["name"]] = pin
            elif tokens[0] in DEF_SKIPPED or tokens[0] in ("COMPONENTS", "PINS", "NETS"):
                section = tokens[0]
            elif tokens[0] in DEF_STATEMENTS:
                if tokens[0] == "UNITS":
                    design["units"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    design["die"] = (int(tokens[2]), int(tokens[3]), int(tokens[6]), int(tokens[7]))
            else:
                raise ParseError(f"{where}: cannot parse: {' '.join(tokens[:8])}")
    raise ParseError(f"{path}: no END DESIGN")


def physical_kind(name, master):
    for kind, name_pattern, master_pattern in PHYSICAL_KINDS:
        if re.match(master_pattern, master) and re.fullmatch(name_pattern, name):
            return kind
    return None


def added_kind(name, master):
    if TIE.match(master):
        return "tie cells"
    for kind, name_pattern, master_pattern in NAMED_KINDS:
        if re.fullmatch(name_pattern, name):
            return kind if re.match(master_pattern, master) else "other"
    return "other"


def function_and_drive(master):
    match = DRIVE.match(master)
    if not match:
        return master, "", ""
    function = "INV" if match.group(1) == "CKINVDC" else match.group(1)
    return function, match.group(2), match.group(4)


def master_change(old, new):
    if old.startswith("DFFHQN") and new.startswith("SDFH"):
        return "scan flop swap"
    old_function, old_drive, _ = function_and_drive(old)
    new_function, new_drive, _ = function_and_drive(new)
    if old_function != new_function:
        return "function changed"
    if old_drive != new_drive:
        return "resized"
    return "threshold swap"


def macro_kind(name, master):
    for pattern, kind in MACRO_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return master


def orient(orientation, width, height, x, y):
    """Move a point of a macro into its placed frame, before the placement offset."""
    moves = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in moves:
        raise ParseError(f"unknown orientation {orientation}")
    return moves[orientation]


def distance_to_box(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print()
    print(title)
    print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                    for column, (cell, width) in enumerate(zip(header, widths))))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def load(args):
    print(f"reading {len(args.lef)} LEF files")
    masters = {}
    read_lef(args.lef, masters)
    print(f"  {len(masters)} masters")
    print(f"reading synthesized netlist {args.netlist}")
    synthesized = read_netlist(args.netlist)
    print(f"  {len(synthesized)} instances")
    print(f"reading routed DEF {args.final_def}")
    final = read_def(args.final_def)
    print(f"  {len(final['components'])} components, {len(final['pins'])} pins, {len(final['nets'])} nets")
    placed_names = None
    if args.placed:
        print(f"reading placed DEF {args.placed}")
        placed_names = set(read_def(args.placed, with_nets=False)["components"])
        print(f"  {len(placed_names)} components")
    else:
        print("no placed DEF given, so cells are not split by stage")
    missing = {component["master"] for component in final["components"].values()} | set(synthesized.values())
    missing -= set(masters)
    if missing:
        raise ParseError(f"no LEF for {', '.join(sorted(missing)[:5])}")
    return masters, synthesized, final, placed_names


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def sort_cells(final, synthesized, masters, spare_prefix):
    sorted_cells = {"physical": Counter(), "physical area": Counter(), "added": defaultdict(list),
                    "changes": Counter(), "change example": {}, "removed": Counter(), "kept": 0,
                    "spares": Counter(), "spare area": Counter()}
    components = final["components"]
    for name, component in components.items():
        master = component["master"]
        kind = physical_kind(name, master)
        if kind:
            sorted_cells["physical"][kind] += 1
            sorted_cells["physical area"][kind] += area(masters, master)
        elif name.startswith(spare_prefix):
            sorted_cells["spares"][master] += 1
            sorted_cells["spare area"][master] += area(masters, master)
        elif name not in synthesized:
            sorted_cells["added"][added_kind(name, master)].append(name)
        elif synthesized[name] == master:
            sorted_cells["kept"] += 1
        else:
            change = master_change(synthesized[name], master)
            sorted_cells["changes"][change] += 1
            sorted_cells["change example"].setdefault(change, f"{name} {synthesized[name]} -> {master}")
    for name, master in synthesized.items():
        if name not in components:
            function = function_and_drive(master)[0]
            group = ("buffers" if function.startswith("BUF") else "inverters" if function.startswith("INV")
                     else "tie cells" if TIE.match(master) else "logic")
            sorted_cells["removed"][group] += 1
    return sorted_cells


def report_cells(sorted_cells, final, synthesized, masters, placed_names):
    components = final["components"]
    added = sorted_cells["added"]
    rows = []
    total_area = 0.0
    for kind in KIND_ORDER:
        names = added.get(kind, [])
        if not names and kind == "other":
            continue
        kind_area = sum(area(masters, components[name]["master"]) for name in names)
        total_area += kind_area
        if placed_names is None:
            rows.append([kind, len(names), "-", "-", f"{kind_area:.1f}"])
        else:
            at_placement = sum(1 for name in names if name in placed_names)
            rows.append([kind, len(names), at_placement, len(names) - at_placement, f"{kind_area:.1f}"])
    total = sum(len(names) for names in added.values())
    rows.append(["all added", total, "", "", f"{total_area:.1f}"])
    for group, count in sorted(sorted_cells["removed"].items()):
        rows.append([f"synthesized {group} removed", -count, "", "", ""])
    rows.append(["net change", total - sum(sorted_cells["removed"].values()), "", "", ""])
    table("Cells added by the layout", ["kind", "cells", "in placed DEF", "added later", "area um2"], rows)
    spares = sum(sorted_cells["spares"].values())
    logic = sum(1 for name, component in components.items() if not physical_kind(name, component["master"])) - spares
    print(f"synthesized cells {len(synthesized)}, routed cells other than physical ones and spares {logic}")

    rows = [[master, count, f"{sorted_cells['spare area'][master]:.1f}"]
            for master, count in sorted(sorted_cells["spares"].items())]
    rows.append(["all spares", spares, f"{sum(sorted_cells['spare area'].values()):.1f}"])
    table("Spare cells by kind, counted apart", ["master", "cells", "area um2"], rows)

    rows = [[kind, sorted_cells["physical"][kind], f"{sorted_cells['physical area'][kind]:.1f}"]
            for kind, _, _ in PHYSICAL_KINDS]
    table("Physical cells, counted apart", ["kind", "cells", "area um2"], rows)

    rows = [[change, count, sorted_cells["change example"][change]]
            for change, count in sorted_cells["changes"].most_common()]
    rows.append(["unchanged", sorted_cells["kept"], ""])
    table("Synthesized cells kept", ["master", "cells", "example"], rows)


def macro_edges(final, masters):
    """Return each macro's outline and the box around its signal pins, in um."""
    units = final["units"]
    macros = []
    for name, component in final["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        if component["location"] is None:
            raise ParseError(f"macro {name} is not placed")
        width, height = master["size"]
        rects = [rect for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                 for rect in pin["rects"]]
        if not rects:
            raise ParseError(f"macro {master['name']} has no signal pin shapes")
        corners = [orient(component["orientation"], width, height, x, y)
                   for rect in rects for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
        x0, y0 = component["location"][0] / units, component["location"][1] / units
        swapped = component["orientation"] in ("W", "E", "FW", "FE")
        outline = (x0, y0, x0 + (height if swapped else width), y0 + (width if swapped else height))
        edge = (x0 + min(x for x, _ in corners), y0 + min(y for _, y in corners),
                x0 + max(x for x, _ in corners), y0 + max(y for _, y in corners))
        macros.append({"name": name, "kind": macro_kind(name, master["name"]), "outline": outline, "edge": edge})
    return macros


class Connections:
    """Pins, nets and drivers of the routed design."""

    def __init__(self, final, masters, synthesized, macros):
        self.final = final
        self.masters = masters
        self.synthesized = synthesized
        self.macros = {macro["name"]: macro["kind"] for macro in macros}
        self.net_of = {}
        for net in final["nets"]:
            for owner, pin in net["pins"]:
                self.net_of[(owner, pin)] = net

    def master(self, owner):
        return self.final["components"][owner]["master"]

    def direction(self, owner, pin):
        if owner == "PIN":
            return "OUTPUT" if self.final["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        pins = self.masters[self.master(owner)]["pins"]
        if pin not in pins:
            raise ParseError(f"{owner} ({self.master(owner)}) has no pin {pin}")
        return pins[pin]["direction"]

    def pins(self, owner, direction):
        return [pin for pin, data in self.masters[self.master(owner)]["pins"].items()
                if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    def loads(self, owner):
        for pin in self.pins(owner, "OUTPUT"):
            net = self.net_of.get((owner, pin))
            for load in net["pins"] if net else []:
                if load[0] != owner:
                    yield load

    def driver(self, owner):
        for pin in self.pins(owner, "INPUT"):
            net = self.net_of.get((owner, pin))
            drivers = [entry for entry in net["pins"] if self.direction(*entry) == "OUTPUT"] if net else []
            return drivers[0] if len(drivers) == 1 else None
        return None

    def describe(self, owner, pin, driving):
        """Name the kind of a pin, or None for a combinational cell's pin."""
        if owner == "PIN":
            return "input port" if driving else "output port"
        master = self.master(owner)
        if owner in self.macros:
            bus = re.sub(r"\[\d+\]$", "", pin)
            return f"{self.macros[owner]} macro {bus}"
        if FLOP.match(master):
            return f"flop {pin}"
        if CLOCK_GATE.match(master):
            return f"clock gate {pin}"
        return None


def trace_holds(connections, holds, depth):
    """Follow each hold chain to the pins it loads, and on through logic to sequential pins and ports."""
    hold_set = set(holds)
    chains = []
    for head in sorted(holds):
        driver = connections.driver(head)
        if driver is not None and driver[0] in hold_set:
            continue
        buffers = []
        loads = []
        pending = [head]
        while pending:
            buffer = pending.pop()
            buffers.append(buffer)
            for load in connections.loads(buffer):
                if load[0] in hold_set:
                    pending.append(load[0])
                else:
                    loads.append(load)

        # Walk on through combinational cells, a few levels deep
        endpoints = set()
        level = loads
        seen = set()
        for _ in range(depth):
            following = []
            for owner, pin in level:
                kind = connections.describe(owner, pin, False)
                if kind:
                    endpoints.add((kind, owner, pin))
                elif owner not in seen:
                    seen.add(owner)
                    following.extend(connections.loads(owner))
            level = following
            if not level:
                break
        if driver is None:
            source = "no single driver"
        else:
            source = connections.describe(*driver, True)
            if source is None:
                kind = added_kind(driver[0], connections.master(driver[0]))
                inbound = kind in ("input port buffers", "port buffers, own script")
                source = "input port buffer" if inbound else "logic"
        chains.append({"head": head, "driver": driver, "source": source, "buffers": buffers,
                       "loads": loads, "endpoints": endpoints})
    return chains


SERVES = [
    ("macro inputs", lambda kind: " macro " in kind),
    ("flop D", lambda kind: kind == "flop D"),
    ("flop SE", lambda kind: kind == "flop SE"),
    ("clock gates", lambda kind: kind.startswith("clock gate")),
    ("output ports", lambda kind: kind == "output port"),
    ("flop SI (scan shift)", lambda kind: kind == "flop SI"),
]


def serves(chain):
    kinds = {kind for kind, _, _ in chain["endpoints"]}
    for title, test in SERVES:
        if any(test(kind) for kind in kinds):
            return title
    return "none within reach"


def place_holds(final, masters, macros, holds, near):
    units = final["units"]
    banks = [macro["outline"] for macro in macros if macro["kind"] == "bank"]
    south = [macro["outline"] for macro in macros if macro["kind"] in SOUTH_MACROS]
    if not banks or not south:
        raise ParseError("no bank or south macros to bound the lane band")
    band = (max(box[3] for box in south), min(box[1] for box in banks))
    print(f"{len(macros)} macros, lane band from y {band[0]:.1f} to {band[1]:.1f} um")
    ports = [(pin["location"][0] / units, pin["location"][1] / units)
             for pin in final["pins"].values() if pin["use"] not in ("POWER", "GROUND") and pin["location"]]
    places = {}
    for name in holds:
        component = final["components"][name]
        width, height = masters[component["master"]]["size"]
        point = (component["location"][0] / units + width / 2, component["location"][1] / units + height / 2)
        nearest = min(macros, key=lambda macro: distance_to_box(point, macro["edge"]))
        if distance_to_box(point, nearest["edge"]) <= near:
            places[name] = f"{nearest['kind']} macro pin edge"
        elif any(math.hypot(point[0] - x, point[1] - y) <= near for x, y in ports):
            places[name] = "port"
        elif point[1] >= band[1]:
            places[name] = "bank row, elsewhere"
        elif point[1] >= band[0]:
            places[name] = "lane band"
        else:
            places[name] = "south row, elsewhere"
    return places


def report_holds(chains, places, near, samples):
    holds = len(places)
    lengths = [len(chain["buffers"]) for chain in chains]
    print(f"  {len(chains)} chains of {holds} buffers, {sum(lengths) / max(len(lengths), 1):.2f} a chain, "
          f"at most {max(lengths, default=0)}")

    served = {chain["head"]: serves(chain) for chain in chains}
    classes = [title for title, _ in SERVES] + ["none within reach"]
    classes = [title for title in classes if title in served.values()]
    by_buffer = {buffer: served[chain["head"]] for chain in chains for buffer in chain["buffers"]}
    order = sorted(set(places.values()), key=lambda place: -list(places.values()).count(place))
    rows = []
    for place in order:
        names = [name for name, where in places.items() if where == place]
        counts = Counter(by_buffer.get(name, "none within reach") for name in names)
        rows.append([place, len(names), f"{100.0 * len(names) / max(holds, 1):.1f}"]
                    + [counts[title] for title in classes])
    table(f"Hold buffers by place (within {near:g} um of a pin edge or port) and by what their chain serves",
          ["place", "buffers", "%"] + classes, rows)

    rows = [[source, count] for source, count in Counter(chain["source"] for chain in chains).most_common()]
    table("Hold chains by driver", ["driver", "chains"], rows)

    loads = Counter()
    for chain in chains:
        for owner, pin in chain["loads"]:
            kind = None
            for endpoint_kind, endpoint_owner, endpoint_pin in chain["endpoints"]:
                if (endpoint_owner, endpoint_pin) == (owner, pin):
                    kind = endpoint_kind
            loads[kind or "combinational cell"] += 1
    table("Pins loaded by the last hold buffer", ["pin", "pins"], [[kind, count] for kind, count in loads.most_common()])

    reached = Counter(kind for chain in chains for kind in {kind for kind, _, _ in chain["endpoints"]})
    table("Chains that reach each endpoint kind, through logic", ["endpoint", "chains"],
          [[kind, count] for kind, count in reached.most_common()])

    rows = [[title, sum(1 for value in served.values() if value == title),
             sum(1 for value in by_buffer.values() if value == title)] for title in classes]
    table("Hold chains by what they serve, first match in this order", ["serves", "chains", "buffers"], rows)

    print()
    print("Sample hold chains")
    for title in classes:
        for chain in [chain for chain in chains if served[chain["head"]] == title][:samples]:
            source = "/".join(chain["driver"]) if chain["driver"] else "?"
            load = "/".join(chain["loads"][0]) if chain["loads"] else "-"
            ends = sorted(f"{owner}/{pin}" for _, owner, pin in chain["endpoints"])
            through = f" ... {ends[0]}" if ends and ends[0] != load else ""
            print(f"  {title}: {source} -> {' -> '.join(chain['buffers'])} -> {load}{through}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("final_def", help="routed DEF")
    parser.add_argument("--placed", help="placed DEF, to tell cells added at placement from later ones")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--near", type=float, default=10.0, help="distance in um that counts as near")
    parser.add_argument("--depth", type=int, default=6, help="cell levels followed past a hold chain")
    parser.add_argument("--samples", type=int, default=2, help="hold chains shown for each kind")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells")
    args = parser.parse_args()

    for path in [args.netlist, args.final_def] + ([args.placed] if args.placed else []) + args.lef:
        if not Path(path).is_file():
            print(f"FAIL cell_breakdown: no file {path}")
            return 2

    try:
        masters, synthesized, final, placed_names = load(args)
        print("sorting cells")
        sorted_cells = sort_cells(final, synthesized, masters, args.spare_prefix)
        report_cells(sorted_cells, final, synthesized, masters, placed_names)

        print()
        print("placing hold buffers")
        holds = sorted_cells["added"].get("hold buffers", [])
        macros = macro_edges(final, masters)
        places = place_holds(final, masters, macros, holds, args.near)
        print("tracing hold chains")
        connections = Connections(final, masters, synthesized, macros)
        chains = trace_holds(connections, holds, args.depth)
        report_holds(chains, places, args.near, args.samples)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cell_breakdown: {error}")
        return 2

    # Fail on cells that fit no kind
    others = sorted_cells["added"].get("other", [])
    total = sum(len(names) for names in sorted_cells["added"].values())
    print()
    if others:
        for name in sorted(others)[:20]:
            print(f"  other: {name} {final['components'][name]['master']}")
        print(f"FAIL cell_breakdown: {len(others)} of {total} added cells fit no kind")
        return 1
    print(f"PASS cell_breakdown: {total} added cells, each of a known kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
