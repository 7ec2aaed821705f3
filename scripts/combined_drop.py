#!/usr/bin/env python3
"""Quad cluster combined supply drop"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

PES = [f"u_pe{k}" for k in range(4)]
PE_MASTER = "doha_vpe_compact"
RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# Figures of the two runs may differ in rounding only
SUPPLY_TOLERANCE_MV = 0.5
MATCH_TOLERANCE_MV = 0.05


class CheckError(Exception):
    pass


def read_voltages(path):
    """Rows of a drop analysis: (instance, x um, y um, volts)."""
    if not path.is_file():
        raise CheckError(f"no drop results {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise CheckError(f"{path} does not start with the columns {','.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unreadable row {','.join(row)}")
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def drop_mv(rail, volts, supply_mv):
    """A rail's drop: below the supply on VDD, above ground on VSS."""
    if rail == "VDD":
        return supply_mv - 1000.0 * min(volts)
    return 1000.0 * max(volts)


def read_run(folder):
    """A sign-off run's supply and rail drops: the supply from its drop figures, each rail's worst from its files."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise CheckError(f"no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        millivolts = float(report["figures"]["ir_drop_mv"])
        percent = float(report["figures"]["ir_drop_pct"])
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{report_path} has no figures ir_drop_mv and ir_drop_pct")
    if percent <= 0:
        raise CheckError(f"{report_path} gives a drop of {percent} %, from which no supply follows")
    supply_mv = 100.0 * millivolts / percent
    rows = {rail: read_voltages(folder / "ir" / f"{rail}.voltage.csv") for rail in RAILS}
    worst = {rail: drop_mv(rail, [row[3] for row in rows[rail]], supply_mv) for rail in RAILS}

    # Tie the files to the report: the worse rail's drop is the run's figure
    if abs(max(worst.values()) - millivolts) > MATCH_TOLERANCE_MV:
        raise CheckError(f"{folder}: the worst drop in its files, {max(worst.values()):.3f} mV, is not its "
                         f"report's {millivolts:.3f} mV")
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    for rail in RAILS:
        stated = re.match(r"([\d.]+) %", items.get(f"drop/{rail}", ""))
        if stated and abs(float(stated.group(1)) - 100.0 * worst[rail] / supply_mv) > 0.01:
            raise CheckError(f"{folder}: its report gives {stated.group(1)} % on {rail}, and its files "
                             f"{100.0 * worst[rail] / supply_mv:.4f} %")
    return supply_mv, rows, worst


def read_sources(path):
    """The feed voltage of a drop run's feed-point file (x, y, size, volts a line), the same at every point."""
    if not path.is_file():
        raise CheckError(f"no feed points {path}, so the supply of the drop run is unknown")
    volts = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        try:
            volts.add(float(line.split(",")[3]))
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unreadable feed point {line}")
    if len(volts) != 1:
        raise CheckError(f"{path} feeds at {len(volts)} voltages, not one")
    return 1000.0 * volts.pop()


def read_cluster(folder):
    """The cluster's drop: a sign-off run's (report.json and ir/), or the stand-in drop run's files."""
    if (folder / "ir").is_dir():
        supply_mv, rows, _ = read_run(folder)
        return supply_mv, rows, f"the sign-off run {folder}, supply from its drop figures"
    if not (folder / "VDD.voltage.csv").is_file():
        raise CheckError(f"no drop results in {folder}: neither a sign-off run's ir/VDD.voltage.csv "
                         "nor a drop run's VDD.voltage.csv")
    supply_mv = read_sources(folder / "VDD.sources")
    ground_mv = read_sources(folder / "VSS.sources")
    if ground_mv != 0.0:
        raise CheckError(f"{folder}/VSS.sources feeds VSS at {ground_mv:.1f} mV, not 0")
    rows = {rail: read_voltages(folder / f"{rail}.voltage.csv") for rail in RAILS}
    return supply_mv, rows, f"the drop run {folder}, supply from its feed points"


def pe_outlines(def_path, lef_path):
    """Each PE's outline in um, from the cluster's layout and the PE's size."""
    for path in (def_path, lef_path):
        if not path.is_file():
            raise CheckError(f"no file {path}")
    size = re.search(rf"^MACRO {PE_MASTER}\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_path.read_text(), re.M | re.S)
    if not size:
        raise CheckError(f"{lef_path} gives no size of {PE_MASTER}")
    width, height = float(size.group(1)), float(size.group(2))
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{def_path} has no UNITS")
    dbu = int(units.group(1))
    outlines = {}
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {PE_MASTER} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if orient not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{def_path}: {name} is placed {orient}, which turns its outline")
        outlines[name] = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    if sorted(outlines) != PES:
        raise CheckError(f"{def_path} places the PEs {sorted(outlines)}, not {PES}")
    return outlines


def main():
    parser = argparse.ArgumentParser(description="add each PE's own worst drop to the cluster's drop at that PE")
    parser.add_argument("--cluster-run", required=True, type=Path,
                        help="the cluster's sign-off run folder, or the folder of its stand-in drop run")
    parser.add_argument("--pe-run", required=True, type=Path, help="the PE's sign-off run folder")
    parser.add_argument("--def", dest="layout_def", required=True, type=Path, help="the cluster's final DEF")
    parser.add_argument("--lef", required=True, type=Path, help="the PE's abstract")
    parser.add_argument("--limits", required=True, type=Path, help="the cluster's locked limits")
    args = parser.parse_args()

    try:
        try:
            limit_pct = float(tomllib.loads(args.limits.read_text())["limits"]["ir_drop_pct"])
        except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError):
            raise CheckError(f"no [limits] ir_drop_pct in {args.limits}")
        print(f"combined_drop: reading the PE's run {args.pe_run}")
        pe_supply, _, pe_worst = read_run(args.pe_run)
        print(f"combined_drop: reading the cluster's drop {args.cluster_run}")
        supply, cluster_rows, source = read_cluster(args.cluster_run)
        print(f"combined_drop: the cluster's drop is from {source}")
        if abs(supply - pe_supply) > SUPPLY_TOLERANCE_MV:
            raise CheckError(f"the cluster's drop was taken at {supply:.1f} mV and the PE's at {pe_supply:.1f} mV")
        outlines = pe_outlines(args.layout_def, args.lef)
    except CheckError as error:
        print(f"combined_drop: FAIL {error}")
        sys.exit(1)

    print(f"combined_drop: supply {supply / 1000:.3f} V for the cluster and {pe_supply / 1000:.3f} V for the PE, "
          f"from its drop figures; limit {limit_pct:g} % a rail")
    print("combined_drop: the cluster's part at a PE is its worst voltage over the PE's own supply pins and any")
    print("combined_drop: node inside the PE's outline, since the PE draws its current there and its own run")
    print("combined_drop: held its feed points on those pins at the ideal supply")
    print(f"  {'PE':6} {'rail':4} {'cluster mV':>10} {'PE own mV':>10} {'sum mV':>8} {'sum %':>7}  at")
    failures = []
    for pe in PES:
        x0, y0, x1, y1 = outlines[pe]
        for rail in RAILS:
            rows = [row for row in cluster_rows[rail]
                    if row[0] == pe or (x0 <= row[1] <= x1 and y0 <= row[2] <= y1)]
            if not any(row[0] == pe for row in rows):
                failures.append(f"{pe} has no supply pin in the cluster's {rail} results")
                continue
            worst = min(rows, key=lambda row: row[3]) if rail == "VDD" else max(rows, key=lambda row: row[3])
            cluster_mv = drop_mv(rail, [worst[3]], supply)
            total = cluster_mv + pe_worst[rail]
            percent = 100.0 * total / supply
            verdict = "PASS" if percent <= limit_pct else "FAIL"
            print(f"  {pe:6} {rail:4} {cluster_mv:10.3f} {pe_worst[rail]:10.3f} {total:8.3f} {percent:7.3f}  "
                  f"{worst[0]} ({worst[1]:.2f}, {worst[2]:.2f}) {verdict}")
            if percent > limit_pct:
                failures.append(f"{pe} {rail} drops {percent:.3f} % in all, over {limit_pct:g} %")
    for failure in failures:
        print(f"combined_drop: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("combined_drop: PASS")


if __name__ == "__main__":
    main()
