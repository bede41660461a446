#!/usr/bin/env python3
# Summary of one sign-off run from its report.json
#
# Usage: python3 scripts/signoff_summary.py build/signoff/LEVEL/report.json
# Prints the verdict, each check's status with its item count and time, the
# items that did not pass, and the run's figures. Used where sign-off runs
# side by side and their console output interleaves (make -j3 signoff).
# Stops with an error on a report that lacks a verdict, checks or figures.

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_summary.py build/signoff/LEVEL/report.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    for key in ("name", "verdict", "checks", "figures"):
        if key not in report:
            sys.exit(f"signoff_summary: {sys.argv[1]} has no '{key}'")
    print(f"# Rendered by scripts/signoff_summary.py from {sys.argv[1]}")
    print(f"sign-off of {report['name']}: verdict {report['verdict']}")
    for name, check in sorted(report["checks"].items(), key=lambda item: item[1].get("seconds") or 0):
        items = check.get("items") or []
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = str(check.get("status", "missing")).upper()
        seconds = check.get("seconds")
        timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
        if items:
            print(f"{status:5} {name:12} {passed} of {len(items)} items passed{timing}")
        else:
            print(f"{status:5} {name:12} {'; '.join(check.get('notes') or ['no items'])}{timing}")
        if items:
            for note in check.get("notes") or []:
                print(f"      note: {note}")
        for item in items:
            if item.get("status") != "pass":
                print(f"      {item.get('status', '?')}: {item.get('name')}: {item.get('text', '')}")
    if report.get("not_run"):
        print(f"not run: {', '.join(report['not_run'])}")
    figures = report["figures"]
    print("figures: " + " ".join(f"{key}={value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
