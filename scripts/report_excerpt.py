#!/usr/bin/env python3
"""A short excerpt of a sign-off report for the run records: the verdict, and each check's status
with its items' count, a few key figures, and the items that did not pass.

    report_excerpt.py RUN_NAME build/signoff/NAME/report.json
"""
import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "mutants_percent",
           "control_mutants_percent", "lines_percent", "branches_percent", "eco_cells", "eco_cell_changes", "cells_added",
           "cells_resized", "cells_moved", "cells_removed", "eco_top_cells", "die_area_um2", "synth_cells", "drc_violations",
           "bench_latency_cycles", "bench_lane_accept_pct"]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    run, path = sys.argv[1], sys.argv[2]
    report = json.load(open(path))
    lines = [f"{run}: signoff {report['version']}, {report['name']}, release={report.get('release')}: "
             f"{report['verdict']}"]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        lines.append(f"  {check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item["status"] not in ("pass", "n/a"):
                text = item["text"] if len(item["text"]) <= 160 else item["text"][:160] + " ..."
                lines.append(f"        {item['status']} {item['name']}: {text}")
    figures = report.get("figures", {})
    shown = [f"{key}={figures[key]:.6g}" for key in FIGURES if isinstance(figures.get(key), (int, float))]
    lines.append("  figures: " + " ".join(shown))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
