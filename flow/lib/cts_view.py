#!/usr/bin/env python3
"""A hardened block's timing view for the top's clock tree stage.

The view states, for each clock pin, the earliest (min_clock_tree_path) and the latest
(max_clock_tree_path) arrival at the block's registers behind it. The tree builder balances the
top's registers against the latest, which clocks them after most of the block's registers. This copy
gives the latest arrival as the mean of the two, entry by entry, so that the top's registers are
balanced against the middle of the block's registers. Nothing else in the view changes; the flow
reads the copy in the clock tree stage alone.

    cts_view.py IN.lib OUT.lib
"""
import re
import sys

TYPE = re.compile(r"^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;?\s*)$')


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    lines = open(sys.argv[1]).read().split("\n")
    pin = None
    kind = None
    table = None
    earliest = {}
    replaced = 0
    for number, line in enumerate(lines):
        found = PIN.match(line)
        if found:
            pin, kind, table = found.group(1), None, None
            continue
        found = TYPE.match(line)
        if found:
            kind = found.group(1)
            continue
        if kind is None:
            continue
        found = TABLE.match(line)
        if found:
            table = found.group(1)
            continue
        found = VALUES.match(line)
        if found and table:
            numbers = [float(value) for value in found.group(2).split(",")]
            if kind == "min":
                earliest[(pin, table)] = numbers
            else:
                low = earliest.get((pin, table))
                if low is None or len(low) != len(numbers):
                    raise SystemExit(f"cts_view: {sys.argv[1]}:{number + 1}: no matching earliest table for {pin} {table}")
                middle = ",".join(f"{(a + b) / 2:.3f}".rstrip("0").rstrip(".") for a, b in zip(low, numbers))
                lines[number] = found.group(1) + middle + found.group(3)
                replaced += 1
            table = None
            if kind == "max" and replaced % 2 == 0:
                kind = None
    if replaced == 0 or replaced % 2:
        raise SystemExit(f"cts_view: {sys.argv[1]}: {replaced} latest-arrival tables replaced")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines))
    print(f"cts_view: {sys.argv[2]}: {replaced // 2} clock pins balanced to the mean of earliest and latest")


if __name__ == "__main__":
    main()
