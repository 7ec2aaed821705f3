#!/usr/bin/env python3
"""Quad cluster clock balance"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

PES = [f"u_pe{k}" for k in range(4)]
# The plan's bounds at SS: skew between the PE clock pins, and each cluster flop against its PE's registers
SKEW_LIMIT_PS = 10.0
BALANCE_LIMIT_PS = 25.0


class Failures(list):
    """Findings that fail the check, or, at a corner that is only reported, notes."""

    def __init__(self, judged=True):
        super().__init__()
        self.judged = judged

    def add(self, message):
        print(f"quad_clock_balance: {'FAIL' if self.judged else 'note (not judged):'} {message}")
        if self.judged:
            self.append(message)


def read_report(path, failures):
    """One corner's arrivals from the timer's log, or None where the log can't be read."""
    if not path.is_file():
        failures.add(f"no clock report {path}")
        return None
    report = {"path": path, "pins": {}, "flops": {}, "corner": None, "spef": None, "done": False}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("pin", "flop"):
            width = 4 if words[0] == "pin" else 6
            try:
                early, late = float(words[-2]), float(words[-1])
            except ValueError:
                early = late = None
            if len(words) != width or early is None:
                failures.add(f"{path}:{number}: unreadable line: {line.strip()}")
                continue
            if words[0] == "pin":
                report["pins"][words[1]] = (early, late)
            else:
                report["flops"][words[1]] = (words[2], words[3], early, late)
        elif line.startswith("quad_clocks: corner "):
            report["corner"] = words[2]
        elif line.startswith("quad_clocks: parasitics "):
            report["spef"] = (words[2], " ".join(words[3:]))
        elif line.startswith("quad_clocks: unannotated "):
            try:
                report["unannotated"] = (int(words[2]), int(words[4]))
            except (IndexError, ValueError):
                failures.add(f"{path}:{number}: unreadable line: {line.strip()}")
        elif line.startswith("quad_clocks: error"):
            failures.add(f"{path}: {line.strip()}")
        elif line.strip() == "quad_clocks: done":
            report["done"] = True
    if report["corner"] is None or not report["done"]:
        failures.add(f"{path} is incomplete: the timing run did not finish")
        return None
    return report


def insertion_ps(pe_report, corner, failures):
    """The PE's registers' mean clock arrival after its clock pin, from its own sign-off run."""
    figure = f"clock_arrival_clk_func_{corner}_ns"
    try:
        value = json.loads(pe_report.read_text())["figures"][figure]
    except (OSError, ValueError, KeyError, TypeError):
        failures.add(f"no figure {figure} in {pe_report}")
        return None
    return 1000.0 * float(value)


def check_parasitics(report, layout_def, failures):
    """Tie the sign-off run's parasitics to this layout by the hash of the final DEF that it read."""
    source, spef = report["spef"] or ("", "")
    if source == "flow":
        print(f"  note: timed with the flow's own extraction {spef}, not the sign-off run's, "
              "as QUAD_CLOCK_PARASITICS asks")
        return
    if source != "signoff":
        failures.add(f"{report['path']} names no source of its parasitics")
        return
    run_report = Path(spef).parent.parent / "report.json"
    try:
        inputs = json.loads(run_report.read_text())["inputs"]
    except (OSError, ValueError, KeyError):
        failures.add(f"no inputs in {run_report}, so {spef} can't be tied to this layout")
        return
    key = str(layout_def)
    if key not in inputs:
        failures.add(f"{run_report} lists no input {key}")
        return
    digest = hashlib.sha256(layout_def.read_bytes()).hexdigest()
    if inputs[key] != digest:
        failures.add(f"{spef} belongs to another layout: the sign-off run read {key} "
                     f"with hash {inputs[key][:8]}, and it now has {digest[:8]}")


def judge(report, insertion, judged, own):
    corner = report["corner"]

    unannotated, partial = report.get("unannotated", (None, None))
    if unannotated is None:
        own.add(f"{corner}: the report has no count of unannotated drivers")
    elif unannotated or partial:
        own.add(f"{corner}: the parasitics leave {unannotated} drivers unannotated and {partial} in part")

    missing = [pe for pe in PES if pe not in report["pins"]]
    if missing:
        own.add(f"{corner}: no clock arrival at {', '.join(pe + '/clk' for pe in missing)}")
        return
    # Take each arrival midway between early and late, as the PE's own run takes its registers' arrival
    means = {pe: sum(report["pins"][pe]) / 2 for pe in PES}
    print(f"  {'PE':6} {'early ps':>9} {'late ps':>9} {'mean ps':>9}")
    for pe in PES:
        early, late = report["pins"][pe]
        print(f"  {pe:6} {early:9.1f} {late:9.1f} {means[pe]:9.1f}")
    skew = max(means.values()) - min(means.values())
    verdict = "PASS" if skew <= SKEW_LIMIT_PS else "FAIL"
    print(f"  skew between the PE clock pins: {skew:.1f} ps (at most {SKEW_LIMIT_PS:.0f}): "
          f"{verdict if judged else 'reported'}")
    if skew > SKEW_LIMIT_PS:
        own.add(f"{corner}: the PE clock pins are {skew:.1f} ps apart, over {SKEW_LIMIT_PS:.0f} ps")

    if not report["flops"]:
        own.add(f"{corner}: the report names no cluster flop")
        return
    print(f"  PE registers' insertion delay from the PE's own run: {insertion:.1f} ps")
    print(f"  {'PE':6} {'flops':>5} {'target ps':>9} {'mean offset':>11} {'worst offset':>12}  worst flop")
    worst_all = 0.0
    for pe in PES:
        target = means[pe] + insertion
        offsets = {}
        for name, (branch, below, early, late) in report["flops"].items():
            if below != pe:
                continue
            if branch != below:
                own.add(f"{corner}: flop {name} lies under {below} but is clocked from the branch of {branch}")
            offsets[name] = (early + late) / 2 - target
        if not offsets:
            own.add(f"{corner}: no cluster flop under {pe}")
            continue
        worst = max(offsets, key=lambda name: abs(offsets[name]))
        mean = sum(offsets.values()) / len(offsets)
        print(f"  {pe:6} {len(offsets):5d} {target:9.1f} {mean:+11.1f} {offsets[worst]:+12.1f}  {worst}")
        worst_all = max(worst_all, abs(offsets[worst]))
        over = [name for name, offset in offsets.items() if abs(offset) > BALANCE_LIMIT_PS]
        if over:
            own.add(f"{corner}: {len(over)} of the {len(offsets)} flops under {pe} are clocked over "
                    f"{BALANCE_LIMIT_PS:.0f} ps from its registers, worst {worst} at {offsets[worst]:+.1f} ps")
    verdict = "PASS" if worst_all <= BALANCE_LIMIT_PS else "FAIL"
    print(f"  worst flop against its PE's registers: {worst_all:.1f} ps (at most {BALANCE_LIMIT_PS:.0f}): "
          f"{verdict if judged else 'reported'}")


def main():
    parser = argparse.ArgumentParser(description="judge the quad cluster's clock arrivals, one report a corner")
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--pe-report", required=True, type=Path, help="the PE's own sign-off report.json")
    parser.add_argument("--def", dest="layout_def", required=True, type=Path, help="the cluster's final DEF")
    parser.add_argument("--judge", nargs="+", default=["SS"], help="corners held to the bounds")
    args = parser.parse_args()

    failures = Failures()
    reports = {}
    for path in args.reports:
        report = read_report(path, failures)
        if report is None:
            continue
        if report["corner"] in reports:
            failures.add(f"two reports of {report['corner']}: {reports[report['corner']]['path']} and {path}")
        reports[report["corner"]] = report
    for corner in args.judge:
        if corner not in reports:
            failures.add(f"no report of the judged corner {corner}")
    if not args.layout_def.is_file():
        failures.add(f"no final DEF {args.layout_def}")

    order = [corner for corner in args.judge if corner in reports]
    order += [corner for corner in reports if corner not in args.judge]
    for corner in order:
        report = reports[corner]
        judged = corner in args.judge
        print(f"quad_clock_balance: {corner} ({'judged' if judged else 'reported'})")
        own = failures if judged else Failures(judged=False)
        if args.layout_def.is_file():
            check_parasitics(report, args.layout_def, own)
        insertion = insertion_ps(args.pe_report, corner, own)
        if insertion is not None:
            judge(report, insertion, judged, own)

    if failures:
        print(f"quad_clock_balance: FAIL ({len(failures)} finding{'' if len(failures) == 1 else 's'})")
        sys.exit(1)
    print(f"quad_clock_balance: PASS at {' '.join(args.judge)}")


if __name__ == "__main__":
    main()
