#!/usr/bin/env python3
"""Scan chains through hardened partitions."""
import argparse
import re
import sys
from collections import defaultdict, deque

SCAN_FLOP = re.compile(r"SDFH\w*")
BUFFER = re.compile(r"(BUF|HB)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)")


class NetlistError(Exception):
    pass


class Module:
    """One flat module of a structural netlist: ports, bus ranges, instances and assigns."""

    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        left, right = self.ranges[name]
        step = -1 if left >= right else 1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    """Split at separators outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def expand(module, expression):
    """Bit nets of a connection or assign side, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(module, part))
        return bits
    constant = CONSTANT.fullmatch(expression.replace(" ", ""))
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = bin(int(digits, 16))[2:] if base == "h" else digits
        value = value.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in value]
    if expression.startswith("\\"):
        match = re.fullmatch(r"\\(\S+)\s*(?:\[(\d+)\])?", expression)
        if not match:
            raise NetlistError(f"{module.name}: cannot read {expression!r}")
        name = match.group(1)
        return [f"{name}[{match.group(2)}]"] if match.group(2) else module.bits(name)
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise NetlistError(f"{module.name}: cannot read {expression!r}")
    name, left, right = match.groups()
    if left is None:
        return module.bits(name)
    if right is None:
        return [f"{name}[{left}]"]
    left, right = int(left), int(right)
    step = -1 if left >= right else 1
    return [f"{name}[{index}]" for index in range(left, right + step, step)]


def read_netlist(path):
    """Modules of a structural netlist by name."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        statements = [statement.strip() for statement in match.group(3).split(";")]

        # Declarations first, so that whole buses expand in connections
        for statement in statements:
            declaration = DECLARATION.match(statement)
            if not declaration:
                continue
            kind, left, right, names = declaration.groups()
            for name in names.split(","):
                name = strip_escape(name.strip())
                if not name:
                    continue
                if left is not None:
                    module.ranges[name] = (int(left), int(right))
                if kind == "input":
                    module.inputs.update(module.bits(name))
                elif kind == "output":
                    module.outputs.update(module.bits(name))

        # Instances and their pins, each pin a list of bit nets
        for statement in statements:
            if not statement or DECLARATION.match(statement):
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                module.assigns.append((expand(module, left), expand(module, right)))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: cannot read the statement {statement[:80]!r}")
            cell, name, body = instance.groups()
            pins = {}
            for connection in split_top(body):
                connection = connection.strip()
                if not connection:
                    continue
                pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
                if not pin:
                    raise NetlistError(f"{path}: {name}: cannot read the connection {connection[:80]!r}")
                pins[pin.group(1)] = expand(module, pin.group(2))
            module.instances[strip_escape(name)] = (cell, pins)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def cell_stem(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def pin_bit(pins, pin, index, width):
    """Net on bit index of a pin whose bits are listed most significant first."""
    bits = pins.get(pin, [])
    if len(bits) != width:
        return None
    return bits[width - 1 - index]


def trace_chains(module, chains, partitions):
    """Follow each chain from scan_in[c] through buffers, inverters, scan flops and partitions.

    A partition module maps to its scan width and to the length and inversion of each of its chains.
    """
    sinks = defaultdict(list)
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                sinks[net].append((name, pin, len(bits) - 1 - position))
    aliases = defaultdict(list)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            aliases[source].append(target)

    results = {}
    for chain in range(chains):
        flops, passed, ends, conflicts = [], [], {}, []
        seen = {}
        queue = deque([(f"scan_in[{chain}]", 0)])
        while queue:
            net, inversion = queue.popleft()
            if net in seen:
                if seen[net] != inversion:
                    conflicts.append(net)
                continue
            seen[net] = inversion
            if net in module.outputs and net.startswith("scan_out["):
                ends[net] = inversion
            for target in aliases.get(net, []):
                queue.append((target, inversion))
            for name, pin, index in sinks.get(net, []):
                cell, pins = module.instances[name]
                stem = cell_stem(cell)
                if cell in partitions and pin == "scan_in":
                    width, inner = partitions[cell]
                    output = pin_bit(pins, "scan_out", index, width)
                    if index not in inner or output is None:
                        conflicts.append(f"{name}.scan_in[{index}]")
                        continue
                    passed.append((name, index))
                    queue.append((output, inversion ^ inner[index][1]))
                elif SCAN_FLOP.fullmatch(stem) and pin == "SI":
                    flops.append(name)
                    if pins.get("QN"):
                        queue.append((pins["QN"][0], inversion ^ 1))
                elif BUFFER.fullmatch(stem) and pin == "A" and pins.get("Y"):
                    queue.append((pins["Y"][0], inversion))
                elif INVERTER.fullmatch(stem) and pin == "A" and pins.get("Y"):
                    queue.append((pins["Y"][0], inversion ^ 1))
        results[chain] = {"flops": flops, "passed": passed, "ends": ends, "conflicts": conflicts}
    return results


def scan_flops(module, spare_prefix):
    """Scan flops of a module, without the spare flops whose scan input is still tied off."""
    flops, spares = [], []
    for name, (cell, pins) in module.instances.items():
        if not SCAN_FLOP.fullmatch(cell_stem(cell)):
            continue
        scan_input = pins.get("SI", [""])
        tied = len(scan_input) == 1 and re.fullmatch(re.escape(spare_prefix) + r"\d+_tie", scan_input[0])
        (spares if name.startswith(spare_prefix) and tied else flops).append(name)
    return flops, spares


def check_module(label, module, chains, partitions, spare_prefix, failures):
    """Expected length and inversion of each chain, and the faults of its tracing."""
    traced = trace_chains(module, chains, partitions)
    flops, spares = scan_flops(module, spare_prefix)
    owner = defaultdict(list)
    users = defaultdict(list)
    expected = {}
    blocks = [name for name, (cell, _) in module.instances.items() if cell in partitions]
    for chain, result in traced.items():
        for flop in result["flops"]:
            owner[flop].append(chain)
        end = f"scan_out[{chain}]"
        if set(result["ends"]) != {end}:
            failures.append(f"{label} chain {chain} reaches {sorted(result['ends']) or 'no scan output'}, not {end}")
        if result["conflicts"]:
            failures.append(f"{label} chain {chain} reaches {result['conflicts'][:4]} with both polarities or no way on")
        names = [name for name, _ in result["passed"]]
        for name in blocks:
            if names.count(name) != 1:
                failures.append(f"{label} chain {chain} passes {name} {names.count(name)} times")
        for passage in result["passed"]:
            users[passage].append(chain)
        inner = sum(partitions[module.instances[name][0]][1][index][0] for name, index in result["passed"])
        expected[chain] = (len(result["flops"]) + inner, result["ends"].get(end, 0), result)
    for flop in flops:
        if len(owner.get(flop, [])) != 1:
            failures.append(f"{label} flop {flop} is on chains {owner.get(flop, [])}")
    for (name, index), used in users.items():
        if len(used) != 1:
            failures.append(f"{label} chain {index} of {name} is on chains {used}")
    off = [flop for flop in owner if flop not in set(flops)]
    if off:
        failures.append(f"{label} spare flops {off[:4]} are on the chains")
    placed = sum(1 for flop in flops if len(owner.get(flop, [])) == 1)
    print(f"{label}: {placed} of {len(flops)} scan flops on its {chains} chains, {len(spares)} spare flops tied off")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened partition that the top instantiates")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spread", type=int, default=1)
    args = parser.parse_args()

    # Read the lengths and inversions measured by the simulation, and its verdict
    measured = {}
    passed = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+) inversion ([01])\b", line)
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            if line.strip() == "BENCH PASS":
                passed = True
    failures = []
    if not passed:
        failures.append("the shift simulation did not pass")
    missing = [chain for chain in range(args.chains) if chain not in measured]
    if missing:
        failures.append(f"no length for chains {missing}")

    # Trace each partition's own chains, then the top's through them
    partitions = {}
    try:
        for entry in args.partition:
            name, _, path = entry.partition("=")
            modules = read_netlist(path)
            if name not in modules:
                failures.append(f"{path} holds no module {name}")
                continue
            module = modules[name]
            chains = check_module(name, module, args.chains, {}, args.spare_prefix, failures)
            partitions[name] = (len(module.bits("scan_in")), {chain: value[:2] for chain, value in chains.items()})
            lengths = [value[0] for value in chains.values()]
            print(f"{name}: chains of {min(lengths)} to {max(lengths)} flops")
        modules = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL scan_chain_check: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL scan_chain_check: {args.netlist} holds no module {args.top}")
        return 1
    expected = check_module(args.top, modules[args.top], args.chains, partitions, args.spare_prefix, failures)

    # Compare every chain with its trace
    for chain in range(args.chains):
        length, inversion, result = expected[chain]
        route = " ".join(f"{name}.{index}" for name, index in result["passed"])
        shifted = measured.get(chain)
        print(f"chain {chain}: {len(result['flops'])} top flops, through {route or 'no partition'}, "
              f"expected {length} flops inversion {inversion}, shifted {shifted[0] if shifted else '-'} "
              f"inversion {shifted[1] if shifted else '-'}")
        if shifted and shifted != (length, inversion):
            failures.append(f"chain {chain} shifted through {shifted[0]} flops inversion {shifted[1]}, "
                            f"the netlists give {length} inversion {inversion}")
    lengths = [length for length, _ in measured.values()]
    if lengths:
        print(f"FIGURE scan_chain_max {max(lengths)}")
        print(f"FIGURE scan_chain_min {min(lengths)}")
        print(f"FIGURE scan_flops {sum(lengths)}")
        if max(lengths) - min(lengths) > args.spread:
            failures.append(f"chains from {min(lengths)} to {max(lengths)} flops differ by more than {args.spread}")

    for failure in failures:
        print(f"FAIL scan_chain_check: {failure}")
    if failures:
        return 1
    print(f"PASS scan_chain_check: every chain shifts through the flops that the netlists give, within {args.spread}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
