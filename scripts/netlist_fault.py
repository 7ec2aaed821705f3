#!/usr/bin/env python3
"""Netlist copy with one fault."""
import argparse
import re
import sys

from scan_chain_check import BUFFER, SCAN_FLOP, NetlistError, cell_stem, read_netlist


def find_instance(module, name):
    """The one instance named name, or name with the synthesis suffix after a '$'."""
    found = [instance for instance in module.instances if instance == name or instance.startswith(name + "$")]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances match {name}")
    return found[0]


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    escaped = re.escape(instance)
    match = re.search(r"(?m)^\s*\w+\s+(?:\\" + escaped + r"\s|" + escaped + r"\b)[^;]*;", text)
    if not match:
        raise NetlistError(f"no statement for {instance}")
    return match.start(), match.end()


def edit_pin(text, instance, pin, old, new):
    """Replace net old by new in one pin's connection of an instance, or the whole connection if old is None."""
    start, end = statement_span(text, instance)
    statement = text[start:end]
    connection = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
    if not connection:
        raise NetlistError(f"{instance} has no pin {pin}")
    body = connection.group(1)
    if old is None:
        edited = new
    else:
        edited, count = re.subn(r"(?<![\w$\\])" + re.escape(old) + r"(?![\w$\[])", new, body)
        if count != 1:
            raise NetlistError(f"{instance}.{pin} holds {old} {count} times")
    statement = statement[:connection.start(1)] + edited + statement[connection.end(1):]
    print(f"netlist_fault: {instance}.{pin}: {' '.join(body.split())} -> {' '.join(edited.split())}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"), help="tie one pin to a constant")
    fault.add_argument("--skip-scan-flop", metavar="INSTANCE",
                       help="feed the flop's scan successor from the flop's own scan input")
    args = parser.parse_args()

    text = open(args.netlist).read()
    try:
        module = read_netlist(args.netlist).get(args.top)
        if module is None:
            raise NetlistError(f"no module {args.top}")

        # Tie a pin, such as a reset flop's data input
        if args.tie:
            name, pin, value = args.tie
            instance = find_instance(module, name)
            text = edit_pin(text, instance, pin, None, value)

        # Move the scan successor's input back to the flop's scan input, so that the flop drops off its chain
        if args.skip_scan_flop:
            instance = find_instance(module, args.skip_scan_flop)
            cell, pins = module.instances[instance]
            if not SCAN_FLOP.fullmatch(cell_stem(cell)):
                raise NetlistError(f"{instance} is a {cell}, not a scan flop")
            output, scan_input = pins["QN"][0], pins["SI"][0]
            moved = 0
            for name, (other, other_pins) in module.instances.items():
                for pin, bits in other_pins.items():
                    on_chain = pin == "scan_in" or (pin == "SI" and SCAN_FLOP.fullmatch(cell_stem(other))) or \
                        (pin == "A" and BUFFER.fullmatch(cell_stem(other)))
                    if on_chain and output in bits:
                        text = edit_pin(text, name, pin, output, scan_input)
                        moved += 1
            if moved != 1:
                raise NetlistError(f"{instance}'s scan output {output} feeds {moved} scan inputs, not one")
    except (OSError, NetlistError) as error:
        print(f"netlist_fault: {error}")
        return 1

    open(args.out, "w").write(text)
    print(f"netlist_fault: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
