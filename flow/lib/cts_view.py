#!/usr/bin/env python3
"""A hardened block's timing view for the top's clock tree stage.

The view states, for each clock pin, the earliest (min_clock_tree_path) and the latest
(max_clock_tree_path) arrival at the block's registers behind it, and the tree builder balances
the top's registers against the latest. Flat timing takes the port budgets from the mean arrival of
all registers, nearly all of them inside the blocks, so the top's registers belong at the blocks'
mean, not at their latest. This copy moves the clock pin's latest-arrival tables, entry by entry,
so that the entry for an ideal input edge is the mean that the block's own layout gives (from
NAME_CORNER.arrival, which abstract.tcl writes) plus OFFSET ps. Nothing else in the view changes;
the flow reads the copy in the clock tree stage alone.

    cts_view.py IN.lib ARRIVAL OUT.lib OFFSET
"""
import re
import sys

TYPE = re.compile(r"^\s*timing_type\s*:\s*max_clock_tree_path\s*;")
OTHER_TYPE = re.compile(r"^\s*timing_type\s*:")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$')
CLOCK_PIN = "clk"


def read_arrival(path):
    text = open(path).read().split()
    if len(text) != 2 or text[0] != CLOCK_PIN:
        raise SystemExit(f"cts_view: {path} does not read '{CLOCK_PIN} PS'")
    return float(text[1])


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    source, arrival_file, target, offset = sys.argv[1:5]
    mean = read_arrival(arrival_file) + float(offset)
    lines = open(source).read().split("\n")
    pin = None
    latest = False
    table = None
    moved = []
    for number, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            pin, latest, table = found.group(1), False, None
            continue
        if pin != CLOCK_PIN:
            continue
        if TYPE.match(line):
            latest = True
            continue
        if OTHER_TYPE.match(line):
            latest = False
            continue
        if not latest:
            continue
        found = TABLE.match(line)
        if found:
            table = found.group(1)
            continue
        found = VALUES.match(line)
        if found and table:
            numbers = [float(value) for value in found.group(2).split(",")]
            shift = mean - numbers[0]
            values = ",".join(f"{value + shift:.3f}".rstrip("0").rstrip(".") for value in numbers)
            lines[number] = found.group(1) + values + found.group(3)
            moved.append(shift)
            table = None
    if len(moved) != 2:
        raise SystemExit(f"cts_view: {source}: {len(moved)} latest-arrival tables of pin {CLOCK_PIN}, not 2")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cts_view: {target}: latest arrival at {CLOCK_PIN} moved by {moved[0]:.1f} and {moved[1]:.1f} ps to {mean:.1f} ps")


if __name__ == "__main__":
    main()
