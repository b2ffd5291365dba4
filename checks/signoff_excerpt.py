#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py   Short excerpt of a sign-off report
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="the run's name in runs/")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    print(f"# Excerpt of the sign-off report of run {arguments.run} ({arguments.report}),")
    print("# written from that file by checks/signoff_excerpt.py: one line a check,")
    print("# then the main figures.")
    print(f"verdict {report['verdict']}" + (" (release bars)" if report.get("release") else ""))
    if report.get("not_run"):
        print(f"not run: {', '.join(report['not_run'])}")

    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{name:12s} {check['status']:6s} {passed:3d} of {len(items):3d} items passed {check['seconds']:7.0f} s")
        for item in items:
            if item["status"] != "pass":
                print(f"             {item['status']}: {item['name']}: {item.get('text', '')}"[:160])
        for note in check.get("notes", []):
            print(f"             note: {note}"[:160])

    print("figures (the bench's minimum and maximum over its runs left out)")
    for name, value in report["figures"].items():
        if name.startswith(("bench_min_", "bench_max_")):
            continue
        number = value["value"] if isinstance(value, dict) else value
        print(f"  {name:32s} {number:.4g}" if isinstance(number, (int, float)) else f"  {name:32s} {number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
