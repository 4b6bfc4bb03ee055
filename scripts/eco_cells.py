#!/usr/bin/env python3
"""Cells added, removed, resized and moved between two DEF files of one level.

Stands in for sign-off's ECO cell goal where sign-off cannot measure it (see the README): the ECO
top against the base top. Every line of each COMPONENTS section must parse; the counts are checked
against a limit on added + removed + resized + moved.

    eco_cells.py START.def FINAL.def LIMIT [OUT.txt]
"""
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")
KEYS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY"}
PLACEMENT = re.compile(r"^(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) ([NSEW]|F[NSEW])$")


def parse(statement):
    """(name, master, placement) of one component statement, or None if it does not parse"""
    match = re.match(r"^- (\S+) (\S+)(.*) ;$", statement)
    if not match:
        return None
    name, master, rest = match.groups()
    place = ("UNPLACED",)
    for segment in rest.split(" + ")[1:] if rest.startswith(" + ") else ([] if not rest else [None]):
        if segment is None:
            return None
        found = PLACEMENT.match(segment)
        if found:
            place = found.groups()
        elif segment == "UNPLACED":
            place = ("UNPLACED",)
        elif segment.split(" ")[0] not in KEYS:
            return None
    return name, master, place


def components(path):
    """name -> (master, status, x, y, orientation) of a DEF's COMPONENTS section"""
    cells = {}
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                inside = False
                break
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            parsed = parse(statement)
            if not parsed:
                raise SystemExit(f"FAIL eco cells: {path}:{number}: unparsed component: {statement}")
            name, master, place = parsed
            if name in cells:
                raise SystemExit(f"FAIL eco cells: {path}:{number}: {name} appears twice")
            cells[name] = (master,) + place
            statement = ""
    if declared is None or inside or statement:
        raise SystemExit(f"FAIL eco cells: {path}: no complete COMPONENTS section")
    if len(cells) != declared:
        raise SystemExit(f"FAIL eco cells: {path}: {len(cells)} components read, {declared} declared")
    return cells


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    start, final, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    everything = components(start), components(final)
    # Fill and tap cells are physical only: fill is taken out and put back around any change.
    before, after = ({n: c for n, c in cells.items() if not PHYSICAL.match(c[0])} for cells in everything)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(n for n in common if before[n][0] != after[n][0])
    moved = sorted(n for n in common if before[n][1:] != after[n][1:])
    total = len(added) + len(removed) + len(resized) + len(moved)
    lines = [
        f"start {start}: {len(before)} cells, {len(everything[0]) - len(before)} fill and tap cells",
        f"final {final}: {len(after)} cells, {len(everything[1]) - len(after)} fill and tap cells",
        f"cells_added {len(added)} {' '.join(added[:8])}",
        f"cells_removed {len(removed)} {' '.join(removed[:8])}",
        f"cells_resized {len(resized)} {' '.join(resized[:8])}",
        f"cells_moved {len(moved)} {' '.join(moved[:8])}",
        f"{'PASS' if total <= limit else 'FAIL'} eco cells: added + removed + resized + moved = {total} (at most {limit})",
    ]
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(0 if total <= limit else 1)


if __name__ == "__main__":
    main()
