#!/usr/bin/env python3
"""Check a scan shift simulation log against the chains of a netlist."""
import argparse
import re
import sys


def count_scan_flops(netlist):
    pattern = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+\S+\s*\(")
    with open(netlist) as handle:
        return sum(1 for line in handle if pattern.match(line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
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
    flops = count_scan_flops(args.netlist)
    total = sum(lengths.values())
    print(f"chains {len(lengths)}, flops shifted {total}, scan flops in the netlist {flops}")
    if flops == 0 or total != flops:
        failures.append(f"{total} flops shifted through, {flops} scan flops in the netlist")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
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
