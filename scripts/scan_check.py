#!/usr/bin/env python3
"""Check a scan shift simulation log against the chains of a netlist."""
import argparse
import re
import sys


def count_scan_flops(netlist, spare_prefix):
    """Scan flops of the netlist, and the spare flops whose scan input is still tied off."""
    text = open(netlist).read()
    flops, spares = 0, 0
    for match in re.finditer(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        scan_input = re.search(r"\.SI\(([^)]*)\)", match.group(2))
        tied = scan_input is not None and re.fullmatch(re.escape(spare_prefix) + r"\d+_tie", scan_input.group(1).strip())
        if name.startswith(spare_prefix) and tied:
            spares += 1
        else:
            flops += 1
    return flops, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spread", type=int, default=1)
    args = parser.parse_args()

    # Read the chain lengths and the simulator's verdict
    lengths = {}
    passed = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True

    failures = []
    if not passed:
        failures.append("the shift simulation did not pass")
    missing = [chain for chain in range(args.chains) if chain not in lengths]
    if missing:
        failures.append(f"no length for chains {missing}")
    flops, spares = count_scan_flops(args.netlist, args.spare_prefix)
    total = sum(lengths.values())
    print(f"chains {len(lengths)}, flops shifted {total}, scan flops in the netlist {flops}, spare flops off the chains {spares}")
    if flops == 0 or total != flops:
        failures.append(f"{total} flops shifted through, {flops} scan flops in the netlist")
    if lengths and max(lengths.values()) - min(lengths.values()) > args.spread:
        failures.append(f"chains from {min(lengths.values())} to {max(lengths.values())} flops are not balanced")

    if lengths:
        print(f"FIGURE scan_chain_max {max(lengths.values())}")
    for failure in failures:
        print(f"FAIL scan_check: {failure}")
    if failures:
        return 1
    print("PASS scan_check: every scan flop is on one of the balanced chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
