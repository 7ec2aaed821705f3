#!/usr/bin/env python3
"""Scale the wire to one pin in a SPEF file."""
import argparse
import re
import sys
from collections import defaultdict


def branch_resistors(resistors, pin_node, driver_nodes):
    """Resistors from the pin's node back to the nearest branch point or driver."""
    neighbours = defaultdict(list)
    for index, (first, second, _) in enumerate(resistors):
        neighbours[first].append((second, index))
        neighbours[second].append((first, index))
    if pin_node not in neighbours:
        raise ValueError(f"no resistor reaches {pin_node}")
    chosen = []
    previous, node = None, pin_node
    while True:
        onward = [(other, index) for other, index in neighbours[node] if other != previous]
        if node != pin_node and (len(neighbours[node]) > 2 or node in driver_nodes):
            break
        if len(onward) != 1:
            if node == pin_node and not onward:
                break
            raise ValueError(f"the wire to {pin_node} has a loop or a branch at the pin")
        other, index = onward[0]
        chosen.append(index)
        previous, node = node, other
        if node in driver_nodes:
            break
    return chosen


def scale(lines, instance, pin, factor):
    """Lines of the SPEF with the resistors on the branch to INSTANCE's PIN multiplied by factor."""
    divider = ":"
    names = {}
    for line in lines:
        match = re.match(r"\*DELIMITER\s+(\S)", line)
        if match:
            divider = match.group(1)
        match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
        if match:
            names[match.group(2)] = match.group(1)
        if line.startswith("*D_NET"):
            break
    target = f"{names.get(instance, instance)}{divider}{pin}"

    # Find the net that reaches the pin, with its drivers and resistors
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif start is not None and re.match(rf"\*I\s+{re.escape(target)}\s", line):
            break
    else:
        raise ValueError(f"no net reaches {instance}{divider}{pin} ({target})")
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("*END"))
    drivers = set()
    resistors = []
    section = None
    for number in range(start, end):
        line = lines[number]
        if line.startswith("*"):
            section = line.split()[0]
            fields = line.split()
            if section in ("*I", "*P") and len(fields) > 2 and fields[2] in ("O", "B"):
                drivers.add(fields[1])
            continue
        if section == "*RES":
            fields = line.split()
            if len(fields) >= 4:
                resistors.append((fields[1], fields[2], number))
    chosen = branch_resistors([(first, second, None) for first, second, _ in resistors], target, drivers)
    if not chosen:
        raise ValueError(f"no resistor on the branch to {target}")

    # Multiply the branch's resistors, leaving the rest of the file as it was
    changed = list(lines)
    for index in chosen:
        number = resistors[index][2]
        fields = changed[number].split()
        fields[3] = f"{float(fields[3]) * factor:g}"
        changed[number] = " ".join(fields) + " "
    return changed, lines[start].split()[1], [lines[resistors[index][2]].strip() for index in chosen]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args(argv)
    with open(args.spef) as handle:
        lines = handle.read().splitlines()
    try:
        changed, net, resistors = scale(lines, args.instance, args.pin, args.factor)
    except ValueError as error:
        print(f"spef_scale: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    print(f"spef_scale: net {net}, {len(resistors)} resistors to {args.instance}/{args.pin} times {args.factor:g}: "
          + "; ".join(resistors))
    return 0


if __name__ == "__main__":
    sys.exit(main())
