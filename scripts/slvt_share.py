#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.IGNORECASE)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count_flavours(path):
    counts = {"SL": 0, "L": 0, "R": 0}
    others = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL.match(master):
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                others += 1
    if not in_components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return counts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    counts, others = count_flavours(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt_share: no standard cells in {args.def_file}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells {total} (SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}), macros and others {others}")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > args.max_pct:
        print(f"FAIL slvt_share: {share:.2f}% SLVT is over {args.max_pct}%")
        return 1
    print(f"PASS slvt_share: {share:.2f}% SLVT, limit {args.max_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
