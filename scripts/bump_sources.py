#!/usr/bin/env python3
"""Prints the [power] sources of signoff/sorter.toml for the bump sites in doc/integration.rst.

Usage: bump_sources.py GRID_DEF

Bumps stand on a 50 um grid from (25, 22.6) um, VDD and VSS alternating in a checkerboard. Each bump
is a 16 um pad, and every M9 strap of its rail under the pad is fed at three points along it.
"""
import re
import sys

PITCH = 50.0
ORIGIN = (25.0, 22.6)
PAD = 16.0
POINTS = (-5.0, 0.0, 5.0)


def m9_straps(path):
    units = 1000.0
    straps = {"VDD": [], "VSS": []}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            if not inside:
                continue
            match = re.match(r"\s*- (VDD|VSS)\b", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net:
                width, x1, y1, x2, y2 = (int(value) for value in match.groups())
                if x1 == x2:
                    straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("no vertical M9 straps of VDD and VSS in " + path)
    return straps


def main():
    straps = m9_straps(sys.argv[1])
    top = max(y for rail in straps.values() for _, _, y in rail)
    right = max(x for rail in straps.values() for x, _, _ in rail)
    sources = {"VDD": [], "VSS": []}
    row = 0
    y = ORIGIN[1]
    while y <= top:
        column = 0
        x = ORIGIN[0]
        while x <= right:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            for strap_x, low, high in straps[net]:
                if abs(strap_x - x) > PAD / 2:
                    continue
                for step in POINTS:
                    if low <= y + step <= high:
                        sources[net].append((strap_x, y + step))
            column += 1
            x += PITCH
        row += 1
        y += PITCH
    for net in ("VDD", "VSS"):
        points = ", ".join('["M9", %.3f, %.1f]' % point for point in sources[net])
        print("sources.%s = [%s]" % (net, points))


if __name__ == "__main__":
    main()
