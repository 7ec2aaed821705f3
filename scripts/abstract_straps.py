#!/usr/bin/env python3
"""Doha-VPE integration abstract: M9 straps left reachable"""

import argparse
import re
import sys

# Space that a 2 um wide M9 strap keeps from any other M9 shape along its length
STRAP_SPACING = 1.0


def supply_columns(text):
    """M9 rectangles of the supply pins, as (x0, y0, x1, y1)."""
    columns = []
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
        body = match.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", body + "\n"):
            if layer != "M9":
                continue
            for rect in re.findall(r"RECT ([^;]+);", rects):
                columns.append(tuple(float(value) for value in rect.split()))
    return columns


def main():
    parser = argparse.ArgumentParser(description="open an abstract's M9 obstruction over its supply straps")
    parser.add_argument("lef", help="abstract written with every layer obstructed; rewritten in place")
    args = parser.parse_args()

    with open(args.lef) as file:
        text = file.read()
    columns = supply_columns(text)
    if not columns:
        sys.exit("abstract_straps: no M9 supply pin in %s" % args.lef)
    obstruction = re.search(r"(    LAYER M9 ;\n)     RECT  ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n", text)
    if not obstruction:
        sys.exit("abstract_straps: no whole-area M9 obstruction in %s" % args.lef)
    x0, y0, x1, y1 = (float(value) for value in obstruction.groups()[1:])

    # Keep the margins beyond the outer straps; between straps no other M9 shape fits
    low = min(column[0] for column in columns) - STRAP_SPACING
    high = max(column[2] for column in columns) + STRAP_SPACING
    if not x0 < low < high < x1:
        sys.exit("abstract_straps: straps from %.3f to %.3f leave no margin in %.3f to %.3f" % (low, high, x0, x1))
    rects = "".join("     RECT  %g %g %g %g ;\n" % box for box in ((x0, y0, low, y1), (high, y0, x1, y1)))
    text = text[:obstruction.start()] + obstruction.group(1) + rects + text[obstruction.end():]

    lines = text.split("\n")
    lines.insert(1, "# M9 obstructed only beyond the outer supply straps, so that a parent's straps can lie on them "
                    "(scripts/abstract_straps.py)")
    with open(args.lef, "w") as file:
        file.write("\n".join(lines))
    print("abstract_straps: %d M9 supply straps left open, M9 obstructed at %g to %g and %g to %g um"
          % (len(columns), x0, low, high, x1))


if __name__ == "__main__":
    main()
