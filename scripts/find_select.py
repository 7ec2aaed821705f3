#!/usr/bin/env python3
"""Saturate select search in a gate-level netlist."""
import argparse
import glob
import gzip
import os
import random
import re
import sys
import time

LANE_PREFIX = "u_vec.gen_lane[{lane}].u_lane."
WB_DATA = "u_vec.wb_data"
ACC_BITS = 40
SHIFT_BITS = 5
LANE_BITS = 16

CONST0 = "1'b0"
CONST1 = "1'b1"


def progress(message):
    print(f"find_select: {message}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


class FunctionParser:
    """Liberty boolean expression to a Python expression over masked integers.

    Inversion binds first, then XOR, then AND (written *, & or a space), then OR.
    """

    def __init__(self, text):
        self.tokens = []
        for match in FUNCTION_TOKEN.finditer(text):
            name, constant, operator = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif operator and not operator.isspace():
                self.tokens.append(("op", operator))
        self.position = 0
        self.names = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"trailing tokens in function: {self.tokens[self.position:]}")
        return code

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                factors.append(self.parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return f"(M ^ {self.parse_unary()})"
        code = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            code = f"(M ^ {code})"
        return code

    def parse_primary(self):
        kind, value = self.take()
        if kind == "name":
            if value not in self.names:
                self.names.append(value)
            return f"v_{self.names.index(value)}"
        if kind == "const":
            return "M" if value == "1" else "0"
        if (kind, value) == ("op", "("):
            code = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError("unbalanced parentheses in function")
            return code
        raise ValueError(f"unexpected token {value!r} in function")


def compile_function(text):
    parser = FunctionParser(text)
    code = parser.parse()
    arguments = ", ".join(["M"] + [f"v_{index}" for index in range(len(parser.names))])
    return eval(f"lambda {arguments}: {code}"), parser.names


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.state = None
        self.next_state = None

    def output_polarity(self, pin):
        """Polarity of a flop's output against the value captured from D, or None."""
        if not self.state or "D" not in self.inputs or self.next_state is None:
            return None
        function, names = compile_function(self.next_state)
        captured = []
        for data in (0, 1):
            values = [data if name == "D" else 0 for name in names]
            captured.append(function(1, *values))
        if captured == [0, 1]:
            state_polarity = 1
        elif captured == [1, 0]:
            state_polarity = -1
        else:
            return None
        text = self.outputs.get(pin)
        if text is None:
            return None
        function, names = compile_function(text)
        if any(name not in self.state for name in names):
            return None
        polarity = []
        for state in (0, 1):
            values = [state if name == self.state[0] else 1 - state for name in names]
            polarity.append(function(1, *values))
        if polarity == [0, 1]:
            return state_polarity
        if polarity == [1, 0]:
            return -state_polarity
        return None


LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|ff|latch|statetable)\s*\(\s*([^)]*)\)\s*\{"
    r"|\b(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;"
)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        direction = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, key, value = match.groups()
            if group == "cell":
                name = argument.strip().strip('"')
                cell = Cell(name) if name in wanted and name not in cells else None
                if cell:
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = argument.strip().strip('"')
                direction = None
            elif group in ("ff", "latch"):
                cell.sequential = True
                cell.state = [name.strip().strip('"') for name in argument.split(",")]
                pin = None
            elif group == "statetable":
                cell.sequential = True
                pin = None
            elif key == "clock_gating_integrated_cell":
                cell.sequential = True
            elif key == "direction" and pin:
                direction = value.strip()
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.setdefault(pin, None)
            elif key == "function" and pin and direction == "output":
                cell.outputs[pin] = value.strip()
            elif key == "next_state" and cell.state:
                cell.next_state = value.strip()
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.instances = []
        self.assigns = []
        self.modules = 0


def net_name(tokens, position):
    """Net at tokens[position]: a name with an optional bit select, or a constant."""
    token = tokens[position]
    if "'" in token:
        value = int(re.sub(r"[xXzZ_]", "0", token.split("'")[1][1:]) or "0",
                    {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()])
        return (CONST1 if value & 1 else CONST0), position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def skip_statement(position):
        while tokens[position] != ";":
            position += 1
        return position + 1

    while position < count:
        token = tokens[position]
        if token == "module":
            netlist.modules += 1
            position = skip_statement(position)
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position = skip_statement(position)
        elif token == "assign":
            target, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                raise ValueError(f"{path}: assignment to {target} is not a single net")
            source, position = net_name(tokens, position + 1)
            if tokens[position] != ";":
                raise ValueError(f"{path}: assignment to {target} is not a single net")
            netlist.assigns.append((target, source))
            position += 1
        else:
            cell_type = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = tokens[position].lstrip("\\")
            position += 1
            if tokens[position] != "(":
                raise ValueError(f"{path}: cannot read instance {instance} of {cell_type}")
            position += 1
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"{path}: instance {instance} has connections by position")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    net = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        bit, position = net_name(tokens, position)
                        net.append(bit)
                    net = tuple(net)
                    position += 1
                else:
                    net, position = net_name(tokens, position)
                if tokens[position] != ")":
                    raise ValueError(f"{path}: instance {instance} pin {pin} is not a single net")
                connections[pin] = net
                position += 1
            position += 1
            if tokens[position] != ";":
                raise ValueError(f"{path}: instance {instance} is not closed")
            position += 1
            netlist.instances.append((cell_type, instance, connections))
    return netlist


def register_name(instance):
    """Register of a flop instance: the name without the flop-type suffix."""
    return instance.split("$", 1)[0]


# Graph of the netlist

class Graph:
    def __init__(self, netlist, cells):
        self.driver = {}
        self.fanout = {}
        self.flops = {}
        self.unknown_types = set()
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
        for cell_type, instance, connections in netlist.instances:
            cell = cells.get(cell_type)
            if cell is None:
                self.unknown_types.add(cell_type)
                continue
            for pin in cell.inputs:
                net = connections.get(pin)
                if isinstance(net, str):
                    self.fanout[net] = self.fanout.get(net, 0) + 1
            for pin in cell.outputs:
                net = connections.get(pin)
                if not isinstance(net, str) or net in (CONST0, CONST1):
                    continue
                if cell.sequential:
                    self.driver[net] = ("flop", instance, cell, pin)
                    if "D" in connections:
                        self.flops[register_name(instance)] = (connections["D"], net, cell, pin)
                elif cell.outputs[pin] is None:
                    self.driver[net] = ("free", instance)
                else:
                    function, names = compile_function(cell.outputs[pin])
                    inputs = [connections.get(name) for name in names]
                    if any(net_in is None for net_in in inputs):
                        raise ValueError(f"instance {instance} leaves an input of {pin} open")
                    self.driver[net] = ("gate", instance, function, inputs)

    def cone(self, roots):
        """Gates of the fan-in cone in evaluation order, and the leaf nets."""
        order = []
        leaves = []
        state = {}
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    state[net] = 2
                    continue
                if net in state:
                    continue
                driver = self.driver.get(net)
                if driver is None or driver[0] in ("flop", "free") or net in (CONST0, CONST1):
                    leaves.append(net)
                    state[net] = 2
                    continue
                state[net] = 1
                stack.append((net, True))
                sources = [driver[1]] if driver[0] == "assign" else driver[3]
                for source in sources:
                    if source not in state:
                        stack.append((source, False))
                    elif state[source] == 1:
                        raise ValueError(f"combinational loop through {source}")
        return order, leaves


# Register states and the RTL's write-back

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def rtl_writeback(acc, shift, round_on, from_acc, store):
    """Saturate select, its terms and the write-back value of vpe_lane's VM2 stage."""
    value = signed(acc, ACC_BITS)
    shifted = ((value << 1) >> shift) & 0x1FFFF
    guard = shifted & 1
    acc_shifted = shifted >> 1
    above_mask = (0xFFFFFF << shift) & 0xFFFFFF
    sign = acc >> (ACC_BITS - 1)
    out_of_range = int((((acc >> 15) & 0xFFFFFF) ^ (0xFFFFFF if sign else 0)) & above_mask != 0)
    round_up = int(guard == 1 and acc_shifted == 0x7FFF)
    saturate = round_on & (out_of_range | round_up)

    dropped_mask = ~(0x7FFFFFFF << shift) & 0x7FFFFFFF
    sticky = (acc & 0x3FFFFFFF & (dropped_mask >> 1)) != 0
    round_bit = round_on & guard
    incremented = (acc_shifted + round_bit) & 0xFFFF
    rounded = incremented & ~(round_bit & int(not sticky))
    saturated = 0x8000 if sign else 0x7FFF
    result = saturated if saturate else rounded
    terms = {
        "saturate": saturate,
        "saturate and wb_from_acc": saturate & from_acc,
        "out of range": out_of_range,
        "32767 rounding up": round_up,
        "out of range or 32767 rounding up": out_of_range | round_up,
    }
    return terms, (result if from_acc else store)


def directed_states(rng):
    """ACC values at the range limits and the 32767 rounding edge, for every shift."""
    states = []
    for shift in range(1 << SHIFT_BITS):
        unit = 1 << shift
        half = unit >> 1
        top = 32768 << shift
        values = {
            0, 1, -1, top - 1, top, top + 1, -top, -top - 1, -top + 1,
            (32767 << shift) + half - 1, (32767 << shift) + half, (32767 << shift) + half + 1,
            -top + half - 1, -top + half, -top - half,
            (1 << (ACC_BITS - 1)) - 1, -(1 << (ACC_BITS - 1)),
            rng.randrange(-top, top), rng.randrange(-top, top),
        }
        for _ in range(2):
            width = rng.randrange(17, ACC_BITS + 1)
            values.add(signed(rng.getrandbits(width) | (1 << (width - 2)), width))
        for value in sorted(values):
            if -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1)):
                for round_on in (0, 1):
                    states.append((value & ((1 << ACC_BITS) - 1), shift, round_on))
    return states


def random_states(rng, count):
    states = []
    for _ in range(count):
        width = rng.randrange(1, ACC_BITS + 1)
        value = signed(rng.getrandbits(width), width)
        states.append((value & ((1 << ACC_BITS) - 1), rng.randrange(1 << SHIFT_BITS), rng.getrandbits(1)))
    return states


def pack(bits):
    """Vector of 0/1 values, one per state, as an integer with state k in bit k."""
    return int("".join("1" if bit else "0" for bit in reversed(bits)), 2) if bits else 0


def lane_vectors(states, rng):
    """Register vectors, select terms and write-back data of one lane over the given states."""
    count = len(states)
    from_acc = [1 if rng.random() < 0.75 else 0 for _ in range(count)]
    store = [rng.getrandbits(LANE_BITS) for _ in range(count)]
    registers = {}
    for bit in range(ACC_BITS):
        registers[f"acc_q[{bit}]"] = pack([(acc >> bit) & 1 for acc, _, _ in states])
    for bit in range(SHIFT_BITS):
        registers[f"wb_shift_q[{bit}]"] = pack([(shift >> bit) & 1 for _, shift, _ in states])
    registers["wb_round_q"] = pack([round_on for _, _, round_on in states])
    registers["wb_from_acc"] = pack(from_acc)
    for bit in range(LANE_BITS):
        registers[f"store_q[{bit}]"] = pack([(value >> bit) & 1 for value in store])
    terms = {}
    data = []
    for index, (acc, shift, round_on) in enumerate(states):
        state_terms, value = rtl_writeback(acc, shift, round_on, from_acc[index], store[index])
        for name, bit in state_terms.items():
            terms.setdefault(name, []).append(bit)
        data.append(value)
    terms = {name: pack(bits) for name, bits in terms.items()}
    data_bits = [pack([(value >> bit) & 1 for value in data]) for bit in range(LANE_BITS)]
    return registers, terms, data_bits


# Search of one lane

def search_lane(graph, lane, states, seed, named):
    rng = random.Random(seed * 1000 + lane)
    prefix = LANE_PREFIX.format(lane=lane)
    result = {"lane": lane, "vectors": len(states), "gates": 0, "terms": {}, "problems": []}

    # Find the write-back data flops of the lane
    roots = []
    for bit in range(LANE_BITS):
        flop = graph.flops.get(f"{WB_DATA}[{LANE_BITS * lane + bit}]")
        if flop is None:
            result["problems"].append(f"no flop {WB_DATA}[{LANE_BITS * lane + bit}]")
            return result
        roots.append(flop[0])
    named_net = named.format(lane=lane) if named else None
    if named_net is not None and named_net not in graph.driver:
        result["problems"].append(f"no driven net {named_net}")
        named_net = None
    order, leaves = graph.cone(roots + ([named_net] if named_net else []))
    result["gates"] = len(order)

    # Set the leaves: lane registers from the states, anything else random
    mask = (1 << len(states)) - 1
    registers, terms, data_bits = lane_vectors(states, rng)
    values = {}
    outside = []
    for net in leaves:
        driver = graph.driver.get(net)
        if net == CONST0:
            values[net] = 0
        elif net == CONST1:
            values[net] = mask
        elif driver is not None and driver[0] == "flop":
            register = register_name(driver[1])
            polarity = driver[2].output_polarity(driver[3])
            local = register[len(prefix):] if register.startswith(prefix) else None
            if local in registers and polarity is not None:
                values[net] = registers[local] if polarity > 0 else registers[local] ^ mask
            else:
                values[net] = rng.getrandbits(len(states))
                outside.append(register)
        else:
            values[net] = rng.getrandbits(len(states))
            outside.append(net)
    result["outside"] = sorted(outside)

    # Evaluate the cone bit-parallel
    for net in order:
        driver = graph.driver[net]
        if driver[0] == "assign":
            values[net] = values[driver[1]]
        else:
            values[net] = driver[2](mask, *[values[source] for source in driver[3]])

    # Compare the write-back data with the RTL
    wrong_bits = [bit for bit in range(LANE_BITS) if values[roots[bit]] != data_bits[bit]]
    if outside:
        result["data"] = "n/a"
        result["problems"].append(f"{len(outside)} cone inputs outside the lane's modelled registers")
    elif wrong_bits:
        result["data"] = "wrong"
        result["problems"].append(f"write-back data differs from the RTL on bits {wrong_bits}")
    else:
        result["data"] = "ok"

    # Measure each net's distance to the write-back muxes and the data bits it reaches
    distance = {net: 0 for net in roots}
    reach = {}
    for bit, net in enumerate(roots):
        reach[net] = reach.get(net, 0) | (1 << bit)
    for net in reversed(order):
        if net not in distance:
            continue
        driver = graph.driver[net]
        sources = [driver[1]] if driver[0] == "assign" else driver[3]
        for source in sources:
            distance[source] = min(distance.get(source, 1 << 30), distance[net] + 1)
            reach[source] = reach.get(source, 0) | reach[net]

    # Collect the nets that carry the select, its terms, or their complements
    lookup = {}
    for name, vector in terms.items():
        result["terms"][name] = []
        lookup.setdefault(vector, []).append((name, "+"))
        lookup.setdefault(vector ^ mask, []).append((name, "-"))
    for net in order:
        for name, polarity in lookup.get(values[net], []):
            result["terms"][name].append({
                "net": net,
                "polarity": polarity,
                "fanout": graph.fanout.get(net, 0),
                "bits": reach.get(net, 0).bit_count(),
                "distance": distance.get(net),
            })
    matches = result["terms"]["saturate"]
    matches.sort(key=lambda m: (-m["bits"], 1 << 30 if m["distance"] is None else m["distance"],
                                -m["fanout"], m["net"]))
    result["matches"] = matches

    # Find the net nearest the select where none carries it
    saturate = terms["saturate"]
    if not matches and order:
        differ = {net: min((values[net] ^ saturate).bit_count(), (values[net] ^ saturate ^ mask).bit_count())
                  for net in order}
        closest = min(order, key=lambda net: (differ[net], net))
        result["closest"] = (closest, differ[closest])

    # Check the named net
    if named:
        result["named"] = named.format(lane=lane)
        result["named_match"] = next((m for m in matches if m["net"] == named_net), None)
        if named_net is not None:
            result["named_feeds"] = named_net in distance
    return result


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")
    return sorted(path for path in glob.glob(pattern) if "_SRAM_" not in path and "FAKE" not in path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file with the cells' functions (repeat; default the kit's SS files)")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--vectors", type=int, default=4096, help="random register states per lane")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--net", help="net to check in each lane instead of searching, with {lane} for the lane")
    parser.add_argument("--report", help="file for the per-lane report")
    args = parser.parse_args()
    started = time.monotonic()

    # Read the netlist and the cells it uses
    progress(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    if netlist.modules != 1:
        raise ValueError(f"{args.netlist}: {netlist.modules} modules, expected one flat module")
    used = {cell_type for cell_type, _, _ in netlist.instances}
    progress(f"{len(netlist.instances)} instances of {len(used)} cell types, "
             f"{time.monotonic() - started:.1f} s")
    liberty = args.liberty or default_liberty()
    if not liberty:
        raise ValueError("no Liberty files")
    cells = read_liberty(liberty, used)
    progress(f"{len(cells)} cell types found in {len(liberty)} Liberty files, {time.monotonic() - started:.1f} s")
    graph = Graph(netlist, cells)
    progress(f"cell types without a Liberty view: {' '.join(sorted(graph.unknown_types)) or 'none'}")

    # Make the register states shared by every lane
    rng = random.Random(args.seed)
    states = directed_states(rng) + random_states(rng, args.vectors)
    progress(f"{len(states)} register states per lane "
             f"({len(states) - args.vectors} directed, {args.vectors} random)")

    # Count the states that saturate
    saturated = 0
    rounding = 0
    for acc, shift, round_on in states:
        terms = rtl_writeback(acc, shift, round_on, 1, 0)[0]
        saturated += terms["saturate"]
        rounding += terms["saturate"] & (1 - terms["out of range"])
    progress(f"saturate set in {saturated} states, {rounding} of them by 32767 rounding up alone")

    # Search each lane
    results = []
    for lane in range(args.lanes):
        lane_started = time.monotonic()
        result = search_lane(graph, lane, states, args.seed, args.net)
        result["seconds"] = time.monotonic() - lane_started
        best = result["matches"][0]["net"] if result.get("matches") else "none"
        progress(f"lane {lane}: {result['gates']} gates in the cone, "
                 f"{len(result.get('matches', []))} nets carry the select, chosen {best}, "
                 f"{result['seconds']:.2f} s")
        results.append(result)

    # Tabulate the chosen net of each lane
    lines = [
        f"netlist {args.netlist}",
        f"register states per lane {len(states)} ({len(states) - args.vectors} directed, {args.vectors} random, "
        f"seed {args.seed}), saturate set in {saturated}, by 32767 rounding up alone in {rounding}",
        "polarity + means the net equals saturate, - its complement; distance counts cells to the wb_data D pins",
        "",
        f"{'lane':<5} {'net':<40} {'pol':<4} {'fanout':>6} {'bits':>5} {'dist':>5} {'vectors':>8} "
        f"{'nets':>5} {'gates':>6} {'data':<6} {'seconds':>7}",
    ]
    for result in results:
        matches = result.get("matches", [])
        match = result.get("named_match") if args.net else (matches[0] if matches else None)
        fields = [match["net"], match["polarity"], match["fanout"], match["bits"],
                  "" if match["distance"] is None else match["distance"]] if match else ["none", "", "", "", ""]
        lines.append(f"{result['lane']:<5} {fields[0]:<40} {fields[1]:<4} {fields[2]:>6} {fields[3]:>5} "
                     f"{fields[4]:>5} {result['vectors']:>8} {len(matches):>5} {result['gates']:>6} "
                     f"{result.get('data', 'n/a'):<6} {result['seconds']:>7.2f}")

    # List every net found, and the terms where a lane has no select
    lines.append("")
    for result in results:
        lane = result["lane"]
        matches = result.get("matches", [])
        nets = " ".join(f"{m['net']} ({m['polarity']}, fanout {m['fanout']}, bits {m['bits']}, "
                        f"distance {m['distance']})" for m in matches)
        lines.append(f"lane {lane} select: {nets or 'none'}")
        if not matches:
            if result.get("closest"):
                net, differ = result["closest"]
                lines.append(f"lane {lane} nearest net: {net}, differs in {differ} of {result['vectors']} states")
            for name, found in result["terms"].items():
                if name != "saturate":
                    nets = " ".join(f"{m['net']} ({m['polarity']})" for m in found)
                    lines.append(f"lane {lane} {name}: {nets or 'none'}")
        if result.get("outside"):
            lines.append(f"lane {lane} cone inputs outside the model: {' '.join(result['outside'][:8])}")
        if args.net and "named_feeds" in result:
            lines.append(f"lane {lane} {result['named']} feeds the write-back data: "
                         f"{'yes' if result['named_feeds'] else 'no'}")

    # Judge every lane
    failures = []
    for result in results:
        lane = result["lane"]
        failures += [f"lane {lane}: {problem}" for problem in result["problems"]]
        if args.net and "named_feeds" in result and not result["named_match"]:
            failures.append(f"lane {lane}: {result['named']} does not carry the saturate select")
        elif not args.net and not result.get("matches"):
            failures.append(f"lane {lane}: no net carries the saturate select")
    found = sum(1 for result in results if (result.get("named_match") if args.net else result.get("matches")))
    lines.append("")
    lines.append(f"FIGURE select_lanes {found}")
    lines += [f"FAIL find_select: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS find_select: every one of {args.lanes} lanes has a net carrying the saturate select")
    lines.append(f"total {time.monotonic() - started:.1f} s")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL find_select: {error}")
        sys.exit(1)
