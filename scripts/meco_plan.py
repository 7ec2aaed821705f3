#!/usr/bin/env python3
"""Metal-only change plan: WB_STATUS on the grade's spare cells."""
import argparse
import itertools
import re
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from find_select import CONST0, CONST1, Graph, default_liberty, read_liberty, read_netlist, register_name  # noqa: E402
from check_floorplan import Design as DefDesign  # noqa: E402

LANES = 16
WIDTH = 4096
SAT_REGISTER = "u_cfg.wb_sat_status"
CAPTURE_REGISTER = "u_vec.gen_lane[{lane}].u_lane.sat_capture_q"
SATURATE = "u_vec.gen_lane[{lane}].u_lane.saturate"
FROM_ACC = "u_vec.gen_lane[{lane}].u_lane.wb_from_acc"
RESET = "rst"
TAP_REACH = 25
EXERCISED = 32
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")
MACRO_OUTPUTS = ("rd_out",)

# Spare kinds by the function that a plan asks for
KINDS = {
    "inv": ["INVx1", "INVx2"], "buf": ["BUFx2"], "nand2": ["NAND2x1", "NAND2x2"], "nor2": ["NOR2x1", "NOR2x2"],
    "and2": ["AND2x2"], "or2": ["OR2x2"], "xor2": ["XOR2x1", "XOR2x2"], "aoi22": ["AOI22x1"],
    "oai22": ["OAI22x1"], "flop": ["SDFHx1"],
}
PINS = {
    "inv": (["A"], "Y"), "buf": (["A"], "Y"), "nand2": (["A", "B"], "Y"), "nor2": (["A", "B"], "Y"),
    "and2": (["A", "B"], "Y"), "or2": (["A", "B"], "Y"), "xor2": (["A", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"), "oai22": (["A1", "A2", "B1", "B2"], "Y"), "flop": (["D"], "QN"),
}


def progress(message):
    print(f"meco_plan: {message}", flush=True)


class Netlist:
    """A flat netlist with its cells' functions, simulated bit-parallel."""

    def __init__(self, path, cells_by_type, liberty):
        self.path = path
        self.parsed = read_netlist(path)
        used = {cell_type for cell_type, _, _ in self.parsed.instances}
        missing = used - set(cells_by_type)
        if missing:
            cells_by_type.update(read_liberty(liberty, missing))
        self.cells = cells_by_type
        self.outputs = []
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", text, re.M):
            if match.group(1) is None:
                self.outputs.append(match.group(3))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                self.outputs += [f"{match.group(3)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
        self.rebuild()

    def rebuild(self):
        self.graph = Graph(self.parsed, self.cells)
        self.instances = {name: (cell_type, connections) for cell_type, name, connections in self.parsed.instances}
        self.loads = {}
        self.check_drivers()
        self.macro_outputs = {}
        self.macro_inputs = {}
        for name, (cell_type, connections) in self.instances.items():
            if cell_type in MACROS:
                for pin, nets in connections.items():
                    bits = nets if isinstance(nets, tuple) else (nets,)
                    for index, net in enumerate(bits):
                        if pin in MACRO_OUTPUTS:
                            self.macro_outputs[net] = ("macro", name, pin, index)
                        elif pin not in ("clk",):
                            self.macro_inputs[("pin", name, pin, index)] = net
            cell = self.cells.get(cell_type)
            if cell is None:
                continue
            for pin in cell.inputs:
                net = connections.get(pin)
                if isinstance(net, str):
                    self.loads.setdefault(net, []).append((name, pin))

    def check_drivers(self):
        """Fail on a net that two outputs drive."""
        drivers = {}
        for name, (cell_type, connections) in self.instances.items():
            cell = self.cells.get(cell_type)
            if cell is None or cell_type in MACROS:
                continue
            for pin in cell.outputs:
                net = connections.get(pin)
                if isinstance(net, str):
                    if net in drivers:
                        raise ValueError(f"{net} has two drivers: {drivers[net]} and {name}/{pin}")
                    drivers[net] = f"{name}/{pin}"

    def simulate(self, registers, leaves, mask):
        """Values of every net for the given register states and free leaves."""
        values = {CONST0: 0, CONST1: mask}
        roots = [net for net in self.graph.driver]
        order, leaf_nets = self.graph.cone(roots)
        polarity = {}
        for net in leaf_nets:
            driver = self.graph.driver.get(net)
            if net in values:
                continue
            if driver and driver[0] == "flop":
                _, instance, cell, pin = driver
                register = register_name(instance)
                if cell.name not in polarity:
                    polarity[cell.name] = cell.output_polarity(pin)
                state = registers.setdefault(register, biased_vector())
                values[net] = state if polarity[cell.name] == 1 else state ^ mask
            else:
                values[net] = leaves.setdefault(self.leaf_key(net, driver), biased_vector())
        for net in order:
            driver = self.graph.driver[net]
            if driver[0] == "assign":
                values[net] = values[driver[1]]
            else:
                values[net] = driver[2](mask, *[values[source] for source in driver[3]])
        return values

    def leaf_key(self, net, driver):
        """Name a free leaf so that two netlists share it: a port, or a macro's output pin."""
        if net in self.macro_outputs:
            return self.macro_outputs[net]
        if driver is None:
            return ("port", net)
        cell_type, connections = self.instances[driver[1]]
        for pin, pin_net in connections.items():
            if pin_net == net:
                return ("macro", driver[1], pin)
        return ("net", net)

    def register_inputs(self):
        """Data input net of each register, clock gate enable and macro input, and each output port."""
        checks = {}
        for name, (cell_type, connections) in self.instances.items():
            cell = self.cells.get(cell_type)
            if cell is None:
                continue
            macro = not cell.sequential and all(function is None for function in cell.outputs.values())
            if cell.sequential and "D" in connections:
                checks[("register", register_name(name))] = connections["D"]
            elif cell.sequential or macro:
                for pin in cell.inputs:
                    if pin not in ("CLK", "SE", "SI", "clk") and isinstance(connections.get(pin), str):
                        checks[("pin", name, pin)] = connections[pin]
        checks.update(self.macro_inputs)
        for port in self.outputs:
            if not port.startswith("scan_out"):
                checks[("output", port)] = port
        return checks


def directed_states(registers):
    """Put the rare states of the change into the first quarter of the vectors: a configuration
    beat to 0x03 at the inbound head (bit 0 set in every other state), a load of 0x03 in MEM,
    and every capture flop clear in half of them, so that the clear, the read and SAT's hold are
    all compared."""
    quarter = WIDTH // 4
    pattern = {
        "u_inbound.count[0]": lambda index: 1, "u_inbound.count[1]": lambda index: 0,
        "u_inbound.state[0]": lambda index: 0, "u_inbound.state[1]": lambda index: 1,
        "u_inbound.state[2]": lambda index: 0, "u_inbound.read_pointer": lambda index: index >> 4 & 1,
    }
    for entry in (0, 1):
        for bit in range(8):
            pattern[f"u_inbound.entry_data[{entry}][{bit}]"] = lambda index, bit=bit: (3 >> bit) & 1 if index % 3 else random.getrandbits(1)
        pattern[f"u_inbound.entry_data[{entry}][32]"] = lambda index: index & 1
    for bit in range(6):
        pattern[f"u_core.mem_config[{bit}]"] = lambda index, bit=bit: (3 >> bit) & 1 if index % 5 else random.getrandbits(1)
    for lane in range(LANES):
        pattern[CAPTURE_REGISTER.format(lane=lane)] = lambda index: random.getrandbits(1) if index & 2 else 0
    for name, value in pattern.items():
        vector = random.getrandbits(WIDTH) & ~((1 << quarter) - 1)
        for index in range(quarter):
            vector |= value(index) << index
        registers[name] = vector


def biased_vector():
    """Random states in four quarters, with each bit set at odds of 1/2, 1/4, 1/16 and 1/256, so
    that wide ORs and ANDs of registers take both values often enough to be compared. The first
    quarter is then partly overwritten by directed states."""
    quarter = WIDTH // 4
    vector = 0
    for index, words in enumerate((1, 2, 4, 8)):
        bits = (1 << quarter) - 1
        for _ in range(words):
            bits &= random.getrandbits(quarter)
        vector |= bits << (index * quarter)
    return vector


def find_nets(values, target, mask, exclude=()):
    """Nets that carry a vector or its complement."""
    found = []
    for net, value in values.items():
        if net in exclude or net in (CONST0, CONST1):
            continue
        if value == target:
            found.append((net, 1))
        elif value == target ^ mask:
            found.append((net, -1))
    return found


class Planner:
    """Spare picks, pin moves and the record of one change."""

    def __init__(self, layout, netlist, prefix):
        self.layout = layout
        self.netlist = netlist
        self.prefix = prefix
        self.spares = {}
        for name, (master, location) in layout.components.items():
            if name.startswith(prefix) and not master.startswith("TIE") and location:
                kind = master.split("_ASAP7")[0]
                self.spares[name] = (kind, location[0], location[1])
        self.used = {}
        self.operations = []
        self.new_nets = []
        self.moved = []
        self.counter = 0
        self.placed_nets = {}
        self.clocks = []
        self.root_leaves = set()
        self.taps = {}
        self.chains = []

    def place_of(self, instance):
        entry = self.layout.components.get(instance)
        if entry is None or entry[1] is None:
            raise ValueError(f"no place for {instance}")
        return entry[1][0], entry[1][1]

    def driver_place(self, net):
        driver = self.netlist.graph.driver.get(net)
        if driver and driver[0] in ("gate", "flop", "free"):
            return self.place_of(driver[1])
        for member, pin in self.layout.nets.get(net, []):
            if member == "PIN" and self.layout.pins.get(pin, (None, None))[1]:
                return self.layout.pins[pin][1]
        raise ValueError(f"no driver place for {net}")

    def pick(self, function, near, label):
        """Take the free spare of a kind nearest a place."""
        best = None
        for name, (kind, x, y) in self.spares.items():
            if name in self.used or kind not in KINDS[function]:
                continue
            distance = abs(x - near[0]) + abs(y - near[1])
            if best is None or distance < best[0]:
                best = (distance, name, kind, x, y)
        if best is None:
            raise ValueError(f"no spare {function} left for {label}")
        self.used[best[1]] = (label, best[2], best[3], best[4])
        return best[1]

    def tap(self, net, spare, label):
        """A net of the grade as a far spare sees it: through a spare buffer beside its driver, so
        that the net's own loads keep their slew and delay."""
        if net.startswith("meco_") or net in (CONST0, CONST1):
            return net
        _, x, y = self.spares[spare]
        driver = self.driver_place(net)
        if abs(driver[0] - x) + abs(driver[1] - y) <= TAP_REACH:
            return net
        if net not in self.taps:
            buffer = self.pick("buf", driver, f"{label}_tap")
            copy = self.net(f"{label}_tap")
            self.operations.append(("connect", buffer, "A", net))
            self.operations.append(("connect", buffer, "Y", copy))
            self.placed_nets[copy] = self.spares[buffer][1:]
            self.taps[net] = copy
        return self.taps[net]

    def net(self, label):
        name = f"meco_{label}"
        if name in self.new_nets:
            self.counter += 1
            name = f"{name}_{self.counter}"
        self.new_nets.append(name)
        return name

    def gate(self, function, inputs, label, near=None):
        """A spare gate on the given input nets, driving a new net."""
        if near is None:
            places = [self.driver_place(net) for net in inputs if not net.startswith("meco_")]
            places += [self.placed_nets[net] for net in inputs if net in self.placed_nets]
            near = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        spare = self.pick(function, near, label)
        pins, output = PINS[function]
        inputs = [self.tap(net, spare, label) for net in inputs]
        for pin, net in zip(pins, inputs):
            self.operations.append(("connect", spare, pin, net))
        out = self.net(label)
        self.operations.append(("connect", spare, output, out))
        kind, x, y = self.spares[spare]
        self.placed_nets[out] = (x, y)
        return spare, out


def main():
    parser = argparse.ArgumentParser(description="plan the WB_STATUS change on the grade's spare cells")
    parser.add_argument("--netlist", required=True, help="the grade's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the grade's final DEF")
    parser.add_argument("--reference", required=True, help="the patched RTL's netlist, with its taps kept as nets")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True, help="Tcl file of pin moves for the layout")
    parser.add_argument("--record", required=True, help="record of the spares used and the pins moved")
    parser.add_argument("--netlist-out", help="the changed netlist, for a check by simulation")
    args = parser.parse_args()
    started = time.monotonic()
    random.seed(args.seed)
    mask = (1 << WIDTH) - 1
    liberty = args.liberty or default_liberty()
    platform = Path(liberty[0]).parent
    liberty = liberty + [str(platform / f"{macro}.lib") for macro in MACROS]

    # Read both netlists and the layout
    cells = {}
    progress(f"reading {args.netlist}")
    base = Netlist(args.netlist, cells, liberty)
    progress(f"reading {args.reference}")
    reference = Netlist(args.reference, cells, liberty)
    progress(f"reading {args.def_file}")
    layout = DefDesign(args.def_file)
    progress(f"read in {time.monotonic() - started:.1f} s")

    # Simulate both on shared register states and leaves; the new registers run free
    registers, leaves = {}, {}
    directed_states(registers)
    ref_values = reference.simulate(registers, leaves, mask)
    base_values = base.simulate(registers, leaves, mask)
    progress(f"simulated {len(base_values)} and {len(ref_values)} nets over {WIDTH} states")

    # Find the taps: nets of the grade that carry the reference's kept nets
    def tap(reference_net, value=None):
        target = ref_values[reference_net] if value is None else value
        found = find_nets(base_values, target, mask)
        if not found:
            raise ValueError(f"no net of the grade carries {reference_net}")
        named = [entry for entry in found if entry[0] == reference_net]
        return (named or sorted(found, key=lambda entry: (entry[1] != 1, entry[0])))[0]

    # Find the taps: nets of the grade that carry the reference's nets or registers, in the
    # polarity asked for where one does
    index = {}
    for net, value in base_values.items():
        if net not in (CONST0, CONST1):
            index.setdefault(value, []).append(net)

    def find(target, label, prefer=1):
        ones = bin(target).count("1")
        if ones < EXERCISED or ones > WIDTH - EXERCISED:
            return None
        found = [(net, 1) for net in index.get(target, [])] + [(net, -1) for net in index.get(target ^ mask, [])]
        if not found:
            return None
        return sorted(found, key=lambda entry: (entry[1] != prefer, not entry[0].startswith(label), entry[0]))[0]

    def register(name):
        return registers[name]

    taps = {}
    for lane in range(LANES):
        taps[f"saturate {lane}"] = find(ref_values[SATURATE.format(lane=lane)], SATURATE.format(lane=lane))
        taps[f"from_acc {lane}"] = find(register(FROM_ACC.format(lane=lane)), "", -1)
    for name in ("u_vec.vm2_valid", "u_vec.vm2_store", "u_vec.vm2_out"):
        taps[name] = find(register(name), "", 1)
    taps[RESET] = find(register(RESET), "", -1)

    # The old read data bit: the reference's with SAT held at 0
    saved = registers[SAT_REGISTER]
    registers[SAT_REGISTER] = 0
    old_values = reference.simulate(registers, leaves, mask)
    registers[SAT_REGISTER] = saved
    taps["read_data[0]"] = find(old_values["u_cfg.read_data[0]"], "")

    # The clear and read decodes: the widest product of their terms that a net carries
    def widest_product(terms, label):
        best = None
        for size in range(len(terms), 0, -1):
            for subset in itertools.combinations(range(len(terms)), size):
                value = mask
                for index in subset:
                    value &= terms[index][1]
                entry = find(value, "")
                if entry:
                    best = (subset, entry)
                    break
            if best:
                break
        if best is None:
            raise ValueError(f"no net carries any term of the {label}")
        progress(f"{label}: widest product {' & '.join(terms[index][0] for index in best[0])} on {best[1]}")
        return best

    address = [ref_values[f"ib_cfg_addr[{bit}]"] for bit in range(8)]
    count = register("u_inbound.count[0]") | register("u_inbound.count[1]")
    state = [register(f"u_inbound.state[{bit}]") for bit in range(3)]
    if ref_values["ib_cfg_valid"] != count & state[1] & ~state[0] & ~state[2] & mask:
        raise ValueError("ib_cfg_valid is not the head valid in state CONFIG")
    clear_terms = [("head_valid", count), ("state1", state[1]), ("~state0", state[0] ^ mask),
                   ("~state2", state[2] ^ mask), ("data0", ref_values["ib_cfg_data[0]"])]
    clear_terms += [(f"addr{bit}" if bit < 2 else f"~addr{bit}", address[bit] if bit < 2 else address[bit] ^ mask)
                    for bit in range(8)]
    read = [ref_values[f"cfg_read_addr[{bit}]"] for bit in range(6)]
    read_terms = [(f"raddr{bit}" if bit < 2 else f"~raddr{bit}", read[bit] if bit < 2 else read[bit] ^ mask)
                  for bit in range(6)]
    for name, entry in taps.items():
        progress(f"tap {name}: {entry}")
        if entry is None:
            raise ValueError(f"no net of the grade carries {name}")

    # Cover the terms left out of the widest product by single terms that nets carry
    # Cover the terms by the widest products that nets carry, widest first
    def cover(terms, label):
        factors = []
        left = list(terms)
        while left:
            chosen, entry = widest_product(left, label)
            factors.append(entry)
            left = [term for index, term in enumerate(left) if index not in chosen]
        return factors

    clear_factors = cover(clear_terms, "clear decode")
    read_factors = cover(read_terms, "read decode")
    progress(f"clear from {len(clear_factors)} factors, read decode from {len(read_factors)}")
    return plan_logic(args, base, layout, registers, leaves, mask, taps, clear_factors, read_factors,
                      reference, ref_values, started)


def polar(planner, entry, want, label):
    """A tap in the polarity wanted, through a spare inverter where it has the other."""
    net, polarity = entry
    if polarity == want:
        return net
    return planner.gate("inv", [net], f"{label}_inv")[1]


def product_tree(planner, factors, label, want):
    """AND of factors (net, polarity) with spare gates; returns a net of the wanted polarity."""
    level = list(factors)
    count = 0
    while len(level) > 1 or level[0][1] != want:
        if len(level) == 1:
            count += 1
            _, out = planner.gate("inv", [level[0][0]], f"{label}_i{count}")
            level = [(out, -level[0][1])]
            continue
        (first, first_polarity), (second, second_polarity) = level[0], level[1]
        count += 1
        if first_polarity == 1 and second_polarity == 1:
            function, polarity = ("and2", 1) if len(level) > 2 or want == 1 else ("nand2", -1)
        elif first_polarity == -1 and second_polarity == -1:
            function, polarity = "nor2", 1
        else:
            positive, negative = (first, second) if first_polarity == 1 else (second, first)
            _, inverted = planner.gate("inv", [negative], f"{label}_i{count}")
            count += 1
            function, polarity = ("and2", 1) if len(level) > 2 or want == 1 else ("nand2", -1)
            first, second = positive, inverted
        _, out = planner.gate(function, [first, second], f"{label}_{count}")
        level = level[2:] + [(out, polarity)]
    return level[0][0]


def plan_logic(args, base, layout, registers, leaves, mask, taps, clear_factors, read_factors, reference,
               ref_values, started):
    planner = Planner(layout, base, args.prefix)

    # Write-back qualifier, inverted: no valid write-back from VM2 to a bank or the port
    valid, store, out = (polar(planner, taps[name], 1, name.split(".")[1]) for name in
                         ("u_vec.vm2_valid", "u_vec.vm2_store", "u_vec.vm2_out"))
    _, either = planner.gate("or2", [store, out], "wb_store_or_out")
    _, qualifier_n = planner.gate("nand2", [valid, either], "wb_qualifier_n")

    # Buffer the qualifier to each quarter of the lanes
    lane_places = {lane: planner.driver_place(taps[f"saturate {lane}"][0]) for lane in range(LANES)}
    quarter_nets = {}
    for quarter in range(4):
        lanes = range(4 * quarter, 4 * quarter + 4)
        near = (sum(lane_places[lane][0] for lane in lanes) / 4, sum(lane_places[lane][1] for lane in lanes) / 4)
        _, quarter_nets[quarter] = planner.gate("buf", [qualifier_n], f"wb_qualifier_q{quarter}", near=near)

    # Capture flops: saturate of a write-back from ACC, one in each lane
    captures = {}
    for lane in range(LANES):
        saturate = polar(planner, taps[f"saturate {lane}"], 1, f"saturate_{lane}")
        from_acc = polar(planner, taps[f"from_acc {lane}"], -1, f"from_acc_n_{lane}")
        near = lane_places[lane]
        _, enable = planner.gate("nor2", [from_acc, quarter_nets[lane // 4]], f"sat_enable_{lane}", near=near)
        _, data = planner.gate("and2", [saturate, enable], f"sat_capture_d_{lane}", near=near)
        flop, captured_n = planner.gate("flop", [data], f"sat_capture_qn_{lane}", near=near)
        captures[lane] = (flop, captured_n)

    # OR of the 16 capture flops, from their inverted outputs, as a tree of NAND2 and NOR2
    level = [captures[lane][1] for lane in range(LANES)]
    functions = ["nand2", "nor2", "nand2", "or2"]
    for depth, function in enumerate(functions):
        level = [planner.gate(function, [level[index], level[index + 1]], f"sat_or{depth}_{index // 2}")[1]
                 for index in range(0, len(level), 2)]
    set_any = level[0]

    # Clear decode: a configuration write to 0x03 with bit 0 set. The widest product that the
    # grade holds comes from the inbound head through its decode and arrives last, so the other
    # terms are taken together first and it joins at the end
    latest = polar(planner, clear_factors[0], 1, "sat_clear_head")
    early = product_tree(planner, clear_factors[1:], "sat_clear", 1)

    # SAT: set wins over a clear, reset clears
    reset = polar(planner, taps[RESET], -1, "reset_n")
    cfg_place = planner.place_of([name for name in layout.components if name.startswith("u_cfg.wb_round")][0])
    sat_flop = planner.pick("flop", cfg_place, "sat")
    sat_n = planner.net("sat_qn")
    _, hold = planner.gate("aoi22", [latest, early, sat_n, sat_n], "sat_hold", near=cfg_place)
    _, keep = planner.gate("or2", [set_any, hold], "sat_next", near=cfg_place)
    _, data = planner.gate("and2", [reset, keep], "sat_d", near=cfg_place)
    planner.operations.append(("connect", sat_flop, "D", data))
    planner.operations.append(("connect", sat_flop, "QN", sat_n))
    planner.placed_nets[sat_n] = planner.spares[sat_flop][1:]

    # Read: bit 0 of the configuration read data takes SAT at address 0x03
    read_data, read_polarity = taps["read_data[0]"]
    if read_polarity != 1:
        raise ValueError("no net carries the read data bit in its own polarity")
    decode_n = product_tree(planner, read_factors, "sat_read_decode", -1)
    _, status = planner.gate("nor2", [sat_n, decode_n], "sat_read")
    loads = [load for load in base.loads.get(read_data, [])]
    _, read_new = planner.gate("or2", [read_data, status], "read_data0")
    for instance, pin in loads:
        planner.operations.append(("connect", instance, pin, read_new))
        planner.moved.append((instance, pin, read_data, read_new))

    flops = {captures[lane][0]: CAPTURE_REGISTER.format(lane=lane) for lane in range(LANES)}
    flops[sat_flop] = SAT_REGISTER
    connect_clock(planner, layout, flops)
    connect_scan(planner, layout, flops)
    progress(f"{len(planner.used)} spares planned, {len(planner.moved)} existing pins move, "
             f"{time.monotonic() - started:.1f} s")
    check_plan(base, reference, planner, flops, registers, leaves, mask)
    write_plan(args, planner, flops)
    return 0


def connect_clock(planner, layout, flops):
    """Put each new flop on the nearest leaf of the free-running clock, ahead of every clock gate."""
    leaves = []
    pending = [layout.net_of[("PIN", "clk")]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        driver = None
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN":
                continue
            master = layout.components[owner][0]
            if pin == "A" and master.startswith(("BUF", "INV")):
                pending.append(layout.net_of[(owner, "Y")])
            elif pin == "CLK" and master.startswith("SDFH"):
                sinks += 1
            elif pin == "Y":
                driver = owner
        if sinks and driver:
            leaves.append((net, planner.place_of(driver), sinks))
            planner.root_leaves.add(net)
    if not leaves:
        raise ValueError("no leaf of the free-running clock drives flops")
    progress(f"{len(leaves)} leaves of the free-running clock drive flops")
    for flop in flops:
        _, x, y = planner.spares[flop]
        net, place, sinks = min(leaves, key=lambda leaf: abs(leaf[1][0] - x) + abs(leaf[1][1] - y))
        planner.operations.append(("connect", flop, "CLK", net))
        planner.clocks.append((flop, net, abs(place[0] - x) + abs(place[1] - y)))


def connect_scan(planner, layout, flops):
    """Stitch each new flop into a chain, in front of the nearest chain flop on the free-running
    clock, at most two a chain. A flop behind a clock gate takes its clock later than the new flop,
    whose scan output would then race it at the fast corner."""
    chain_of = {}
    for chain in range(16):
        net = layout.net_of[("PIN", f"scan_in[{chain}]")]
        position = 0
        while True:
            following = None
            queue = [net]
            while queue and following is None:
                current = queue.pop()
                for owner, pin in layout.nets.get(current, []):
                    if owner == "PIN":
                        continue
                    if pin == "SI":
                        following = owner
                    elif pin == "A" and layout.components[owner][0].startswith(("BUF", "INV")):
                        queue.append(layout.net_of[(owner, "Y")])
            if following is None:
                break
            chain_of[following] = (chain, position)
            position += 1
            net = layout.net_of.get((following, "QN"))
            if net is None:
                break
    progress(f"{len(chain_of)} flops traced on the chains")
    added = {}
    scan_inputs = {}
    for flop in sorted(flops, key=lambda name: flops[name]):
        _, x, y = planner.spares[flop]
        candidates = []
        for name, (chain, position) in chain_of.items():
            if position == 0 or added.get(chain, 0) >= 2 or name.startswith(planner.prefix):
                continue
            if layout.net_of.get((name, "CLK")) not in planner.root_leaves:
                continue
            fx, fy = planner.place_of(name)
            candidates.append((abs(fx - x) + abs(fy - y), name, chain))
        distance, following, chain = min(candidates)
        scan_net = scan_inputs.get(following, layout.net_of[(following, "SI")])
        enable = layout.net_of[(following, "SE")]
        output = [net for op, instance, pin, net in planner.operations if instance == flop and pin == "QN"][0]
        planner.operations.append(("connect", flop, "SI", scan_net))
        planner.operations.append(("connect", flop, "SE", enable))
        planner.operations.append(("connect", following, "SI", output))
        planner.moved.append((following, "SI", scan_net, output))
        scan_inputs[following] = output
        chain_of[flop] = (chain, chain_of[following][1])
        added[chain] = added.get(chain, 0) + 1
        planner.chains.append((flop, chain, following, distance))


def apply_plan(base, planner):
    """The grade's netlist with the plan's connections."""
    instances = []
    changes = {}
    for _, instance, pin, net in planner.operations:
        changes.setdefault(instance, {})[pin] = net
    for cell_type, name, connections in base.parsed.instances:
        if name in changes:
            connections = dict(connections)
            connections.update(changes[name])
        instances.append((cell_type, name, connections))
    base.parsed.instances = instances
    base.rebuild()


def check_plan(base, reference, planner, flops, registers, leaves, mask):
    """Simulate the changed netlist against the reference: every register input and output port."""
    apply_plan(base, planner)
    for spare, name in flops.items():
        registers[spare] = registers[name]
    changed = base.simulate(registers, leaves, mask)
    ref_values = reference.simulate(registers, leaves, mask)
    renamed = {name: spare for spare, name in flops.items()}
    failures = 0
    compared = 0
    reference_checks = reference.register_inputs()
    base_checks = base.register_inputs()
    for key, ref_net in reference_checks.items():
        if key[0] == "register" and key[1] in renamed:
            base_key = ("register", renamed[key[1]])
        else:
            base_key = key
        base_net = base_checks.get(base_key)
        if base_net is None:
            progress(f"FAIL {key} has no counterpart in the changed netlist")
            failures += 1
            continue
        compared += 1
        if ref_values.get(ref_net) != changed.get(base_net):
            progress(f"FAIL {key}: {ref_net} and {base_net} differ")
            failures += 1
    if failures:
        raise ValueError(f"the changed netlist differs from the reference at {failures} of {compared} points")
    progress(f"the changed netlist matches the reference at all {compared} register inputs, gate enables and outputs")


def write_plan(args, planner, flops):
    with open(args.plan, "w") as handle:
        handle.write("# Metal-only change: pin moves onto the grade's spare cells, made by scripts/meco_plan.py\n")
        for net in planner.new_nets:
            handle.write(f"meco_net {{{net}}}\n")
        for _, instance, pin, net in planner.operations:
            handle.write(f"meco_connect {{{instance}}} {pin} {{{net}}}\n")
    with open(args.record, "w") as handle:
        for spare, (label, kind, x, y) in sorted(planner.used.items()):
            handle.write(f"spare {spare} {kind} {x:.3f} {y:.3f} {label}\n")
        for instance, pin, old, new in planner.moved:
            handle.write(f"moved {instance}/{pin} {old} {new}\n")
        for spare, name in flops.items():
            handle.write(f"register {spare} {name}\n")
        for flop, net, distance in planner.clocks:
            handle.write(f"clock {flop} {net} {distance:.1f}\n")
        for flop, chain, following, distance in planner.chains:
            handle.write(f"chain {flop} {chain} before {following} {distance:.1f}\n")
    progress(f"wrote {args.plan} and {args.record}")


if __name__ == "__main__":
    sys.exit(main())
