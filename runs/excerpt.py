#!/usr/bin/env python3
"""Verdict excerpt of a sign-off run, from its report.json.

Prints one line per check (status, items passed, failed items) and the run's verdict and
main figures. The excerpts under runs/excerpts/ that name a report.json are written by it.
"""
import json
import sys

MAIN = ("setup_slack_ns", "hold_slack_ns", "synth_cells", "cell_area_um2", "die_area_um2",
        "power_mw", "wire_length_um", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: excerpt.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not checks:
        sys.exit("excerpt: the report holds no checks")
    print(f"{report['name']}: verdict {report['verdict']}, release {report.get('release')}")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        line = f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed"
        print(line)
        for item in items:
            if item["status"] not in ("pass", "n/a"):
                print(f"      {item['status']} {item['name']}: {item.get('text', '')[:200]}")
    figures = report.get("figures", {})
    print("figures: " + " ".join(f"{key}={figures[key]:.6g}" for key in MAIN if key in figures))


if __name__ == "__main__":
    main()
