#!/usr/bin/env python3
"""Idle standard-cell power as a share of full-load standard-cell power."""
import argparse
import json
import sys


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise KeyError(f"{path}: no figure {name}")
    return figures["power_mw"] - figures["macro_power_mw"], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="report of the power run on the workload")
    parser.add_argument("--idle", required=True, help="report of the power run on the idle window")
    parser.add_argument("--max-pct", type=float, default=15.0)
    args = parser.parse_args()

    full, full_figures = cell_power(args.full)
    idle, idle_figures = cell_power(args.idle)
    if full <= 0:
        print(f"FAIL idle_ratio: full-load standard-cell power is {full:.4f} mW")
        return 1
    share = 100.0 * idle / full
    print(f"full load: {full_figures['power_mw']:.4f} mW in all, {full:.4f} mW in standard cells")
    print(f"idle: {idle_figures['power_mw']:.4f} mW in all, {idle:.4f} mW in standard cells")
    print(f"FIGURE idle_pct {share:.2f}")
    if share > args.max_pct:
        print(f"FAIL idle_ratio: idle is {share:.2f}% of full load, limit {args.max_pct}%")
        return 1
    print(f"PASS idle_ratio: idle is {share:.2f}% of full load, limit {args.max_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
