#!/usr/bin/env python3
"""Quad cluster flat timing table."""
import argparse
import json
import math
import os
import re
import sys

STREAM_IN = ("in_valid", "in_last", "in_data")
STREAM_OUT = ("out_valid", "out_last", "out_data")
CONTROL_IN = ("cp_start", "cp_halt")
CONTROL_OUT = ("cp_event", "cp_event_code", "cp_busy", "cp_error")
CLOCK = "clk"
HELD = "scan_en"

# Exit codes: a judged miss, and a run that could not be judged
MISSED = 1
UNJUDGED = 2


class InputError(Exception):
    pass


class Session:
    def __init__(self, path):
        self.path = path
        self.mode = None
        self.corner = None
        self.blocks = []
        self.annotation = None
        self.loaded = []
        self.unloaded = {}
        self.memories = None
        self.period = None
        self.registers = {}
        self.worst = {}
        self.pins = {}
        self.ports = {}
        self.seconds = None


def number(text, path, line_number):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is no number")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: '{text}' is no finite number")
    return value


def read_session(path):
    """Read one session's report; any line that is not understood stops the table."""
    if not os.path.isfile(path):
        raise InputError(f"missing report {path}")
    session = Session(path)
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        try:
            ended = read_line(session, path, line_number, line, ended)
        except ValueError as error:
            raise InputError(f"{path}:{line_number}: {error}")
    if not ended:
        raise InputError(f"{path}: the report stops before its end line")
    for name, value in (("session", session.mode), ("blocks", session.blocks or None),
                        ("annotation", session.annotation), ("period", session.period),
                        ("memories", session.memories), ("seconds", session.seconds)):
        if value is None:
            raise InputError(f"{path}: no {name} line")
    return session


def read_line(session, path, line_number, line, ended):
    """Take one line of a session's report into the session; True once the end line is read."""
    fields = line.split("\t")
    kind, values = fields[0], fields[1:]

    def need(count):
        if len(values) != count:
            raise InputError(f"{path}:{line_number}: {kind} has {len(values)} fields, expected {count}")

    def numbers(items):
        return [number(item, path, line_number) for item in items]

    if ended:
        raise InputError(f"{path}:{line_number}: line after the end")
    if kind == "session":
        need(2)
        session.mode, session.corner = values
    elif kind == "blocks":
        if not values:
            raise InputError(f"{path}:{line_number}: no blocks")
        session.blocks = values
    elif kind == "annotation":
        need(3)
        session.annotation = [int(value) for value in values]
    elif kind == "unannotated_loaded":
        need(1)
        session.loaded.append(values[0])
    elif kind == "unannotated_unloaded":
        need(3)
        session.unloaded[(values[0], values[1])] = int(values[2])
    elif kind == "memories":
        if not values:
            raise InputError(f"{path}:{line_number}: no memory count")
        session.memories = (int(values[0]), values[1:])
    elif kind == "period":
        need(1)
        session.period = number(values[0], path, line_number)
    elif kind == "registers":
        need(6)
        count = int(values[1])
        early, late, pin_early, pin_late = numbers(values[2:])
        session.registers[values[0]] = {"count": count, "early": early, "late": late,
                                        "pin_early": pin_early, "pin_late": pin_late}
    elif kind == "worst":
        need(3)
        session.worst[values[0]] = tuple(numbers(values[1:]))
    elif kind in ("pin", "port"):
        need(6)
        if values[1] not in ("input", "output"):
            raise InputError(f"{path}:{line_number}: direction '{values[1]}'")
        late, early, setup, hold = numbers(values[2:])
        table = session.pins if kind == "pin" else session.ports
        if values[0] in table:
            raise InputError(f"{path}:{line_number}: {values[0]} given twice")
        table[values[0]] = {"direction": values[1], "late": late, "early": early, "setup": setup, "hold": hold}
    elif kind == "seconds":
        need(1)
        session.seconds = number(values[0], path, line_number)
    elif kind == "end":
        need(0)
        ended = True
    else:
        raise InputError(f"{path}:{line_number}: unparsed line '{line}'")
    return ended


def read_budgets(path):
    """The block's port delays in ps and its period, as its own sign-off read them."""
    if not os.path.isfile(path):
        raise InputError(f"missing block constraints {path}")
    budgets = {}
    period = None
    delay = re.compile(r"set_(input|output)_delay\s+(\S+)\s.*-(min|max)\b.*\[get_ports \{([^}]+)\}\]\s*$")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"create_clock\s.*-period\s+(\S+)", line)
            if match:
                period = float(match.group(1)) * 1000.0
            match = delay.match(line)
            if match:
                direction, value, side, port = match.groups()
                entry = budgets.setdefault(port, {"direction": direction})
                if entry["direction"] != direction:
                    raise InputError(f"{path}: {port} has both input and output delays")
                entry[side] = float(value) * 1000.0
    if period is None:
        raise InputError(f"{path}: no clock period")
    for port, entry in budgets.items():
        if "min" not in entry or "max" not in entry:
            raise InputError(f"{path}: {port} lacks a -min or a -max delay")
    return budgets, period


class Crossing:
    """A crossing class: PE outputs and inputs by PE index, cluster ports, and the modes that judge its budgets."""

    def __init__(self, name, outputs=(), inputs=(), ports=(), modes=("func", "shift")):
        self.name = name
        self.outputs = outputs
        self.inputs = inputs
        self.ports = ports
        self.modes = modes


def crossings(count):
    """Every crossing class of a row of count PEs, west to east."""
    last = count - 1
    every = range(count)
    rows = [
        Crossing("inbound port to PE 0", inputs=[(0, STREAM_IN)], ports=STREAM_IN),
        Crossing("PE 0 in_ready to inbound port", outputs=[(0, ("in_ready",))], ports=("in_ready",)),
    ]
    for k in range(last):
        rows.append(Crossing(f"PE {k} to PE {k + 1}", outputs=[(k, STREAM_OUT)], inputs=[(k + 1, STREAM_IN)]))
        rows.append(Crossing(f"PE {k + 1} in_ready to PE {k}", outputs=[(k + 1, ("in_ready",))],
                             inputs=[(k, ("out_ready",))]))
    rows += [
        Crossing(f"PE {last} to outbound port", outputs=[(last, STREAM_OUT)], ports=STREAM_OUT),
        Crossing(f"outbound out_ready to PE {last}", inputs=[(last, ("out_ready",))], ports=("out_ready",)),
        Crossing("control inputs", inputs=[(k, CONTROL_IN) for k in every], ports=CONTROL_IN),
        Crossing("control outputs", outputs=[(k, CONTROL_OUT) for k in every], ports=CONTROL_OUT),
        Crossing("reset", inputs=[(k, ("rst_n",)) for k in every], ports=("rst_n",)),
        Crossing("scan in to PE 0", inputs=[(0, ("scan_in",))], ports=("scan_in",), modes=("shift",)),
    ]
    for k in range(last):
        rows.append(Crossing(f"scan PE {k} to PE {k + 1}", outputs=[(k, ("scan_out",))],
                             inputs=[(k + 1, ("scan_in",))], modes=("shift",)))
    rows.append(Crossing(f"scan PE {last} to scan out", outputs=[(last, ("scan_out",))], ports=("scan_out",),
                         modes=("shift",)))
    return rows


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def margin_of(pin, entry, budget, mean, period, direction):
    """Late and early arrival after the PE's mean register clock, their limits and margins."""
    late = None if entry["late"] is None else entry["late"] - mean["late"]
    early = None if entry["early"] is None else entry["early"] - mean["early"]
    if direction == "output":
        late_limit, early_limit = period - budget["max"], -budget["min"]
    else:
        late_limit, early_limit = budget["max"], budget["min"]
    return {
        "pin": pin, "late": late, "early": early, "late_limit": late_limit, "early_limit": early_limit,
        "late_margin": None if late is None else late_limit - late,
        "early_margin": None if early is None else early - early_limit,
        "budget": (budget["max"], budget["min"]),
    }


def worst_of(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def judge_session(session, budgets, period):
    """Rows of the crossing table for one session, and the session's misses."""
    misses = []
    unjudged = []
    where = f"{session.mode} {session.corner}"
    expected = [f"u_pe{k}" for k in range(len(session.blocks))]
    if session.blocks != expected or len(expected) < 2:
        raise InputError(f"{session.path}: blocks {session.blocks}, expected u_pe0 to u_pe{len(expected) - 1}")
    if abs(session.period - period) > 0.001:
        raise InputError(f"{session.path}: period {session.period} ps, the block's own run {period} ps")
    for group in [*session.blocks, "cluster"]:
        if group not in session.registers:
            raise InputError(f"{session.path}: no register clock arrivals of {group}")

    rows = crossings(len(session.blocks))
    owner = {}
    for row in rows:
        for side, groups in (("output", row.outputs), ("input", row.inputs)):
            for k, names in groups:
                for name in names:
                    owner[(f"u_pe{k}", name)] = (row, side)
        for name in row.ports:
            owner[("", name)] = (row, "port")

    members = {id(row): {"output": [], "input": [], "port": []} for row in rows}
    for table, prefix in ((session.pins, True), (session.ports, False)):
        for name, entry in table.items():
            block, port = name.split("/", 1) if prefix else ("", name)
            base = base_name(port)
            if base == CLOCK:
                continue
            if base == HELD:
                if any(entry[key] is not None for key in ("late", "early", "setup", "hold")):
                    misses.append(f"{where}: {name} is held by case analysis but timed")
                continue
            if (block, base) not in owner:
                unjudged.append(f"{where}: {name} belongs to no crossing class")
                continue
            row, side = owner[(block, base)]
            if side != "port" and entry["direction"] != side:
                unjudged.append(f"{where}: {name} is an {entry['direction']}, its class takes it as an {side}")
                continue
            members[id(row)][side].append((name, block, port, entry))

    results = []
    for row in rows:
        found = members[id(row)]
        judged = session.mode in row.modes
        pins = found["output"] + found["input"]
        if not pins:
            unjudged.append(f"{where}: {row.name} has no pins")
            continue
        sides = {}
        for side in ("output", "input"):
            margins = []
            for name, block, port, entry in found[side]:
                if port not in budgets or budgets[port]["direction"] != side:
                    unjudged.append(f"{where}: the block's own run gives {port} no {side} delay")
                    continue
                margins.append(margin_of(name, entry, budgets[port], session.registers[block], period, side))
            sides[side] = margins
        everything = [entry for _, _, _, entry in pins] + [entry for _, _, _, entry in found["port"]]
        setup = worst_of(entry["setup"] for entry in everything)
        hold = worst_of(entry["hold"] for entry in everything)
        result = {"row": row, "judged": judged, "setup": setup, "hold": hold, "sides": {}}
        before = len(misses)
        for side, margins in sides.items():
            if not margins:
                continue
            late = min((item for item in margins if item["late"] is not None),
                       key=lambda item: item["late_margin"], default=None)
            early = min((item for item in margins if item["early"] is not None),
                        key=lambda item: item["early_margin"], default=None)
            result["sides"][side] = {"late": late, "early": early, "budget": margins[0]["budget"],
                                     "mixed": len({item["budget"] for item in margins}) > 1}
            late_misses = sorted((item for item in margins if item["late_margin"] is not None
                                  and item["late_margin"] < 0), key=lambda item: item["late_margin"])
            early_misses = sorted((item for item in margins if item["early_margin"] is not None
                                   and item["early_margin"] < 0), key=lambda item: item["early_margin"])
            untimed = [item["pin"] for item in margins if item["late"] is None or item["early"] is None]
            if not judged:
                continue
            if late_misses:
                item = late_misses[0]
                misses.append(f"{where}: {row.name}: {len(late_misses)} {side}s late, worst {item['pin']} arrives "
                              f"{item['late']:.1f} ps after its PE's registers, over the {item['late_limit']:.0f} ps "
                              f"that its budget leaves")
            if early_misses:
                item = early_misses[0]
                misses.append(f"{where}: {row.name}: {len(early_misses)} {side}s early, worst {item['pin']} changes "
                              f"{item['early']:.1f} ps after its PE's registers, before the {item['early_limit']:.0f} "
                              f"ps that its budget holds")
            if untimed:
                misses.append(f"{where}: {row.name}: no arrival at {len(untimed)} {side}s, first {untimed[0]}")
        if setup is not None and setup < 0:
            misses.append(f"{where}: {row.name}: setup slack {setup:.1f} ps")
        if hold is not None and hold < 0:
            misses.append(f"{where}: {row.name}: hold slack {hold:.1f} ps")
        if judged and (setup is None or hold is None):
            misses.append(f"{where}: {row.name}: no timed path")
        if len(misses) > before:
            result["verdict"] = "miss"
        elif not judged:
            result["verdict"] = "shown"
        else:
            result["verdict"] = "pass"
        results.append(result)

    for group, (setup, hold) in session.worst.items():
        if setup is None or hold is None:
            misses.append(f"{where}: no worst {'setup' if setup is None else 'hold'} path for {group}")
            continue
        if setup < 0:
            misses.append(f"{where}: worst setup slack of {group} {setup:.1f} ps")
        if hold < 0:
            misses.append(f"{where}: worst hold slack of {group} {hold:.1f} ps")
    for group in ["all", *session.blocks]:
        if group not in session.worst:
            unjudged.append(f"{where}: no worst paths of {group}")

    unannotated, partial, loaded = session.annotation
    if partial:
        misses.append(f"{where}: {partial} drivers only partly annotated")
    if loaded or session.loaded:
        misses.append(f"{where}: {max(loaded, len(session.loaded))} loaded drivers without parasitics: "
                      + " ".join(session.loaded[:10]))
    if unannotated + partial - loaded != sum(session.unloaded.values()):
        unjudged.append(f"{where}: {unannotated} unannotated and {partial} partly annotated drivers, {loaded} loaded "
                        f"and {sum(session.unloaded.values())} unloaded listed")
    if session.memories[0] == 0:
        unjudged.append(f"{where}: no SRAM macro found to derate")
    return results, misses, unjudged


def text(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def side_text(side):
    if side is None:
        return ["", "", ""]
    budget = f"{side['budget'][0]:.0f}/{side['budget'][1]:.0f}" + ("*" if side["mixed"] else "")
    late = side["late"]["late"] if side["late"] else None
    early = side["early"]["early"] if side["early"] else None
    return [budget, text(late), text(early)]


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def block_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"missing block report {path}")
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of MODE_CORNER.tsv session reports")
    parser.add_argument("--block-run", required=True, help="the block's own sign-off folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args(argv)

    output = []

    def say(line=""):
        print(line)
        output.append(line)

    misses, unjudged = [], []
    sessions = []
    try:
        figures = block_figures(os.path.join(args.block_run, "report.json"))
        for mode in args.modes:
            for corner in args.corners:
                print(f"flat_table: reading {mode} {corner}")
                session = read_session(os.path.join(args.reports, f"{mode}_{corner}.tsv"))
                if (session.mode, session.corner) != (mode, corner):
                    raise InputError(f"{session.path}: holds {session.mode} {session.corner}")
                budgets, period = read_budgets(os.path.join(args.block_run, "timing", mode, corner, "effective.sdc"))
                results, session_misses, session_unjudged = judge_session(session, budgets, period)
                misses += session_misses
                unjudged += session_unjudged
                sessions.append((session, results))
    except (InputError, ValueError, OSError) as error:
        print(f"flat_table: FAIL, cannot judge: {error}")
        return UNJUDGED

    # Crossing table
    header = ["crossing", "mode", "corner", "out budget", "out late", "out early",
              "in budget", "in late", "in early", "setup", "hold", "result"]
    table = []
    for session, results in sessions:
        for result in results:
            outputs = side_text(result["sides"].get("output"))
            inputs = side_text(result["sides"].get("input"))
            table.append([result["row"].name, session.mode, session.corner, *outputs, *inputs,
                          text(result["setup"], True), text(result["hold"], True), result["verdict"]])
    say("Crossings: arrivals in ps after the mean clock arrival of the PE's own registers (late after the late")
    say("mean, early after the early mean). Budgets are the PE's own max/min port delays. A late output must")
    say("arrive by the period less its budget, an early one no sooner than minus its min. Slacks are the worst")
    say("over the class's PE pins and cluster ports. The scan links' budgets are judged in shift only, and")
    say("rows marked shown had their slacks judged alone.")
    say()
    say(format_table(header, table))
    say()

    # Worst paths and the paths inside the PEs
    header = ["mode", "corner", "setup all", "hold all", "setup in PEs", "hold in PEs",
              "PE's own setup", "PE's own hold", "seconds"]
    table = []
    for session, _ in sessions:
        inside = [session.worst.get(block, (None, None)) for block in session.blocks]
        own_setup = figures.get(f"setup_slack_{session.mode}_{session.corner}_ns")
        own_hold = figures.get(f"hold_slack_{session.mode}_{session.corner}_ns")
        table.append([session.mode, session.corner, text(session.worst["all"][0], True),
                      text(session.worst["all"][1], True),
                      text(worst_of(item[0] for item in inside), True), text(worst_of(item[1] for item in inside), True),
                      text(None if own_setup is None else own_setup * 1000, True),
                      text(None if own_hold is None else own_hold * 1000, True), text(session.seconds)])
    say("Worst paths, ps")
    say()
    say(format_table(header, table))
    say()

    # Clock arrivals
    header = ["mode", "corner", "group", "registers", "pin early", "pin late", "mean early", "mean late",
              "after pin", "PE's own"]
    table = []
    for session, _ in sessions:
        own = figures.get(f"clock_arrival_clk_{session.mode}_{session.corner}_ns")
        for group in [*session.blocks, "cluster"]:
            entry = session.registers[group]
            after = None
            if entry["pin_early"] is not None and entry["pin_late"] is not None:
                after = (entry["early"] + entry["late"] - entry["pin_early"] - entry["pin_late"]) / 2
            table.append([session.mode, session.corner, group, entry["count"], text(entry["pin_early"]),
                          text(entry["pin_late"]), text(entry["early"]), text(entry["late"]), text(after),
                          "" if group == "cluster" or own is None else text(own * 1000)])
    say("Clock arrivals, ps: PE clock pins and the mean of each group's registers")
    say()
    say(format_table(header, table))
    say()
    for session, _ in sessions:
        pins = [session.registers[block] for block in session.blocks]
        middles = [(entry["pin_early"] + entry["pin_late"]) / 2 for entry in pins
                   if entry["pin_early"] is not None and entry["pin_late"] is not None]
        means = [(entry["early"] + entry["late"]) / 2 for entry in pins]
        cluster = session.registers["cluster"]
        if middles:
            say(f"{session.mode} {session.corner}: PE clock pins spread {max(middles) - min(middles):.1f} ps, the "
                f"cluster's registers {(cluster['early'] + cluster['late']) / 2 - sum(means) / len(means):+.1f} ps "
                f"from the PEs' registers")
    say()

    # Parasitics
    for session, _ in sessions:
        unannotated, partial, loaded = session.annotation
        say(f"{session.mode} {session.corner}: {unannotated} drivers without parasitics, {loaded} of them with loads, "
            f"{partial} partly annotated")
    kinds = sorted({kind: count for session, _ in sessions for kind, count in session.unloaded.items()}.items())
    say("Drivers without loads, so without parasitics: " + ", ".join(f"{cell}/{pin} {count}" for (cell, pin), count in kinds))
    say()

    for line in unjudged:
        say(f"cannot judge: {line}")
    for line in misses:
        say(f"miss: {line}")
    verdict = "FAIL" if misses or unjudged else "PASS"
    say(f"flat_table: {verdict}, {len(misses)} misses, {len(unjudged)} unjudged, "
        f"{len(sessions)} sessions")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(output) + "\n")
    if unjudged:
        return UNJUDGED
    return MISSED if misses else 0


if __name__ == "__main__":
    sys.exit(main())
