#!/usr/bin/env python3
"""The main figures of two sets of sign-off reports side by side, as a reStructuredText table for
the run records. It judges nothing: sign-off's own record check compares the figures with
runs/signoff.csv.

    compare_reports.py OLD_LABEL NEW_LABEL NAME=OLD.json,NEW.json ...

A figure that one report lacks is shown as '-'.
"""
import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "mutants_percent",
           "control_mutants_percent", "lines_percent", "branches_percent", "synth_cells",
           "placed_cells", "cell_area_um2", "die_area_um2", "drc_violations", "eco_cells", "eco_cell_changes",
           "cells_added", "cells_resized", "cells_removed", "eco_top_cells", "bench_cycles",
           "bench_latency_cycles", "bench_lane_accept_pct"]


def shown(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def main():
    if len(sys.argv) < 4 or any("=" not in pair for pair in sys.argv[3:]):
        raise SystemExit(__doc__)
    old_label, new_label = sys.argv[1], sys.argv[2]
    levels = []
    for pair in sys.argv[3:]:
        name, paths = pair.split("=", 1)
        old_path, new_path = paths.split(",")
        levels.append((name, json.load(open(old_path)).get("figures", {}),
                       json.load(open(new_path)).get("figures", {})))
    print(f".. list-table:: Each cell: {old_label} / {new_label}")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for name, _, _ in levels:
        print(f"     - {name}")
    for figure in FIGURES:
        if not any(figure in old or figure in new for _, old, new in levels):
            continue
        print(f"   * - {figure}")
        for _, old, new in levels:
            print(f"     - {shown(old.get(figure))} / {shown(new.get(figure))}")


if __name__ == "__main__":
    main()
