#!/usr/bin/env python3
"""Layers whose masks differ between two GDS files of one block."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="compare two layouts layer by layer, flattened")
    parser.add_argument("--base", required=True, help="GDS of the base database")
    parser.add_argument("--changed", required=True, help="GDS of the changed database")
    parser.add_argument("--names", help="the kit's layer properties (.lyp), for layer names")
    parser.add_argument("--allowed", default="", help="comma-separated layer names that may change; any other fails")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    # Name the layers from the kit's layer properties
    names = {}
    if args.names:
        text = open(args.names).read()
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            source = re.search(r"<source>(\d+)/(\d+)", block)
            name = re.search(r"<name>([^<]*)</name>", block)
            words = name.group(1).split() if name else []
            if source and len(words) >= 5:
                names.setdefault((int(source.group(1)), int(source.group(2))), ".".join(words[3:5]))

    layouts = []
    for path in (args.base, args.changed):
        print(f"mask_diff: reading {path}", flush=True)
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = layouts
    if base.top_cell().name != changed.top_cell().name:
        print(f"mask_diff: FAIL top cells {base.top_cell().name} and {changed.top_cell().name} differ")
        return 1

    # Compare every layer of either layout, flattened through the hierarchy
    layers = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    rows = []
    allowed = {name for name in args.allowed.split(",") if name}
    failures = 0
    for key in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            region = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
            regions.append(region)
        removed = regions[0] - regions[1]
        added = regions[1] - regions[0]
        if removed.count() == 0 and added.count() == 0:
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = (removed.area() + added.area()) * changed.dbu ** 2
        rows.append((name, key, removed.count(), added.count(), area))
        if allowed and name not in allowed:
            failures += 1
        print(f"mask_diff: {name} ({key[0]}/{key[1]}): {removed.count()} shapes removed, {added.count()} added, "
              f"{area:.3f} um2 changed", flush=True)

    lines = [f"{name} {key[0]}/{key[1]} removed {removed} added {added} area_um2 {area:.3f}"
             for name, key, removed, added, area in rows]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"mask_diff: {len(rows)} of {len(layers)} layers differ")
    if failures:
        print(f"mask_diff: FAIL {failures} layers outside {sorted(allowed)} differ")
        return 1
    print("mask_diff: PASS" if allowed else "mask_diff: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
