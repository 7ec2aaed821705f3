#!/usr/bin/env python3
"""East-west crossing count of the lane band"""
import argparse
import sys
from pathlib import Path

from cell_breakdown import ParseError, read_def


def read_crossing(path):
    """The floorplan generator's band bottom and top, middle x and tracks by layer."""
    values = {"tracks": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "tracks":
            values["tracks"][words[1]] = (int(words[2]), int(words[3]))
        else:
            values[words[0]] = float(words[1])
    for key in ("band_bottom", "band_top", "centre"):
        if key not in values:
            raise ValueError(f"{path} gives no {key}")
    if not values["tracks"]:
        raise ValueError(f"{path} gives no track count")
    return values


def main():
    parser = argparse.ArgumentParser(description="count the nets that cross the lane band's middle against its tracks")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--crossing", required=True, help="crossing.txt of the floorplan generator")
    parser.add_argument("--max-share", type=float, default=0.5,
                        help="fail when the crossing nets need more than this share of the usable tracks")
    args = parser.parse_args()

    try:
        crossing = read_crossing(args.crossing)
        print(f"crossing_count: reading {args.def_file}")
        design = read_def(args.def_file)
    except (OSError, ValueError, ParseError) as error:
        print(f"crossing_count: FAIL {error}")
        return 2
    units = design["units"]
    centre, bottom, top = crossing["centre"], crossing["band_bottom"], crossing["band_top"]

    # Place every pin at its cell's origin or at the port
    places = {}
    for name, component in design["components"].items():
        if component["location"] is not None:
            places[name] = tuple(value / units for value in component["location"])
    ports = {name: tuple(value / units for value in pin["location"])
             for name, pin in design["pins"].items() if pin.get("location") is not None}

    # Count the nets with pins on both sides of the middle whose span meets the band's height
    crossing_nets = 0
    unplaced = 0
    for net in design["nets"]:
        points = []
        for owner, pin in net["pins"]:
            point = ports.get(pin) if owner == "PIN" else places.get(owner)
            if point is None:
                unplaced += 1
                continue
            points.append(point)
        if len(points) < 2:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        if min(xs) < centre < max(xs) and min(ys) < top and max(ys) > bottom:
            crossing_nets += 1
    if unplaced:
        print(f"crossing_count: FAIL {unplaced} net pins have no place")
        return 1

    usable = sum(count for _, count in crossing["tracks"].values())
    share = crossing_nets / usable
    print(f"crossing_count: lane band {top - bottom:.2f} um high at x = {centre:.2f} um")
    for layer, (tracks, after) in sorted(crossing["tracks"].items()):
        print(f"crossing_count: {layer} {tracks} tracks, {after} after the global route's reserve")
    print(f"crossing_count: {crossing_nets} nets cross the middle, {100 * share:.1f}% of {usable} usable M4 and M6 tracks")
    if share > args.max_share:
        print(f"crossing_count: FAIL the crossing needs more than {100 * args.max_share:.0f}% of the tracks")
        return 1
    print("crossing_count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
