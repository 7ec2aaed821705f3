#!/usr/bin/env python3
"""Sign-off excerpt"""
import argparse
import json
from pathlib import Path

CHECKS = ["slack", "ir", "mutants", "drc", "lvs", "routing"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with report.json")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    args = parser.parse_args()

    print(args.title)
    print("Written by scripts/signoff_excerpt.py from each run's report.json.")
    print()
    for run in args.runs:
        report = json.loads((Path(run) / "report.json").read_text())
        checks = report["checks"]
        figures = report["figures"]
        print(f"{report['name']}: {report['verdict']}")

        # List each check's state, with the texts of the drop and mutant items
        for name in CHECKS:
            if name not in checks:
                raise SystemExit(f"signoff_excerpt: {run} has no {name} check")
            items = checks[name].get("items", [])
            if name in ("ir", "mutants"):
                text = "; ".join(f"{item['name']} {item['text']}" for item in items)
            else:
                passed = sum(1 for item in items if item["status"] == "pass")
                text = f"{passed} of {len(items)} items passed"
            print(f"  {checks[name]['status']:5s} {name:8s} {text}")
        power = figures.get("power_mw")
        print(f"  setup_slack_ns={figures['setup_slack_ns']} hold_slack_ns={figures['hold_slack_ns']} "
              f"power_mw={round(power, 2) if power is not None else '-'}")


if __name__ == "__main__":
    main()
