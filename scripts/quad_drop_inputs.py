#!/usr/bin/env python3
"""Doha-VPE quad cluster drop inputs"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

# Each feed point is a square of the M9 strap's width
SOURCE_SIZE = 2.0


def main():
    parser = argparse.ArgumentParser(description="write the feed points and PE powers for the cluster's drop run")
    parser.add_argument("--config", required=True, help="the cluster's sign-off configuration")
    parser.add_argument("--pe-report", required=True, help="the PE's own sign-off report.json")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    sources = config.get("power", {}).get("sources", {})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            sys.exit("quad_drop_inputs: %s gives no feed points for %s" % (args.config, net))
        lines = ["%.3f, %.3f, %.3f, %.3f" % (x, y, SOURCE_SIZE, volts) for layer, x, y in points if layer == "M9"]
        if len(lines) != len(points):
            sys.exit("quad_drop_inputs: a feed point of %s is not on M9" % net)
        (out / ("%s.sources" % net)).write_text("\n".join(lines) + "\n")
    report = json.loads(Path(args.pe_report).read_text())
    if report.get("verdict") != "PASS" or "power_mw" not in report.get("figures", {}):
        sys.exit("quad_drop_inputs: %s is no passing run with a power figure" % args.pe_report)
    watts = report["figures"]["power_mw"] / 1000.0
    print(" ".join("u_pe%d %.6g" % (k, watts) for k in range(4)))


if __name__ == "__main__":
    main()
