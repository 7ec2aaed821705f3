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


def read_cuts(path):
    """The floorplan generator's north-south cuts: x, then M4 and M6 tracks, each before and after the reserve."""
    cuts = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] != "cut" or len(words) != 6:
                raise ValueError
            x = float(words[1])
            m4, m4_usable, m6, m6_usable = (int(word) for word in words[2:])
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot parse: {line.strip()}") from None
        if min(m4_usable, m6_usable) < 0 or m4_usable > m4 or m6_usable > m6 or m4_usable + m6_usable == 0:
            raise ValueError(f"{path}:{number}: track counts out of order: {line.strip()}")
        cuts.append({"x": x, "usable": m4_usable + m6_usable})
    if not cuts:
        raise ValueError(f"{path} gives no cut")
    return cuts


def net_points(design):
    """Place every pin at its cell's origin or at the port, and count the pins that have no place."""
    units = design["units"]
    places = {}
    for name, component in design["components"].items():
        if component["location"] is not None:
            places[name] = tuple(value / units for value in component["location"])
    ports = {name: tuple(value / units for value in pin["location"])
             for name, pin in design["pins"].items() if pin.get("location") is not None}
    nets = []
    unplaced = 0
    for net in design["nets"]:
        points = []
        for owner, pin in net["pins"]:
            point = ports.get(pin) if owner == "PIN" else places.get(owner)
            if point is None:
                unplaced += 1
                continue
            points.append(point)
        if len(points) >= 2:
            nets.append(points)
    return nets, unplaced


def count_cuts(design, cuts, max_share):
    """Count the nets whose pins lie on both sides of each cut against the cut's usable tracks."""
    nets, unplaced = net_points(design)
    if unplaced:
        print(f"crossing_count: FAIL {unplaced} net pins have no place")
        return 1
    spans = [(min(x for x, _ in points), max(x for x, _ in points)) for points in nets]
    over = []
    for cut in cuts:
        cut["nets"] = sum(1 for west, east in spans if west < cut["x"] < east)
        cut["share"] = cut["nets"] / cut["usable"]
        print(f"crossing_count: cut at x = {cut['x']:.2f} um: {cut['nets']} nets, {cut['usable']} usable M4 and M6 tracks, "
              f"{100 * cut['share']:.1f}%")
        if cut["share"] > max_share:
            over.append(cut)
    worst = max(cuts, key=lambda cut: cut["share"])
    print(f"crossing_count: worst cut at x = {worst['x']:.2f} um: {worst['nets']} nets, "
          f"{100 * worst['share']:.1f}% of {worst['usable']} usable tracks")
    for cut in over:
        print(f"crossing_count: FAIL the cut at x = {cut['x']:.2f} um needs {100 * cut['share']:.1f}% of its tracks, "
              f"more than {100 * max_share:.0f}%")
    if over:
        return 1
    print(f"crossing_count: PASS {len(cuts)} cuts")
    return 0


def main():
    parser = argparse.ArgumentParser(description="count the nets that cross the lane band's middle, or every cut, "
                                                 "against its tracks")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    given = parser.add_mutually_exclusive_group(required=True)
    given.add_argument("--crossing", help="crossing.txt of the floorplan generator")
    given.add_argument("--cuts", help="cuts.txt of the floorplan generator")
    parser.add_argument("--max-share", type=float, default=0.5,
                        help="fail when the crossing nets need more than this share of the usable tracks")
    args = parser.parse_args()

    if args.cuts:
        try:
            cuts = read_cuts(args.cuts)
            print(f"crossing_count: {len(cuts)} cuts in {args.cuts}, reading {args.def_file}")
            design = read_def(args.def_file)
        except (OSError, ValueError, ParseError) as error:
            print(f"crossing_count: FAIL {error}")
            return 2
        return count_cuts(design, cuts, args.max_share)

    try:
        crossing = read_crossing(args.crossing)
        print(f"crossing_count: reading {args.def_file}")
        design = read_def(args.def_file)
    except (OSError, ValueError, ParseError) as error:
        print(f"crossing_count: FAIL {error}")
        return 2
    centre, bottom, top = crossing["centre"], crossing["band_bottom"], crossing["band_top"]

    # Count the nets with pins on both sides of the middle whose span meets the band's height
    nets, unplaced = net_points(design)
    crossing_nets = 0
    for points in nets:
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
