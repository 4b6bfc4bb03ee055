#!/usr/bin/env python3
"""Spare cells that a metal-only ECO took, by island, from the base's and the ECO's final netlists.

A spare cell is an instance named spare_ISLAND_INDEX whose inputs the base ties to its island's
spare_ISLAND_low net and whose output drives nothing. In the ECO's netlist it is taken when any of
its pins is on another net. Every spare of the base must be in the ECO's netlist with the same
master (the ECO adds, removes and resizes no cell; sign-off's frozen check proves the layout). Every
instance statement of either netlist must parse.

    spares_taken.py BASE.v ECO.v LIMIT [OUT.txt]

Exits 1 when more than LIMIT spares are taken, or on anything that does not parse or match.
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"^\.(\w+)\((.*)\)$")
SPARE = re.compile(r"^spare_(.+)_(\d+)$")


def fail(message):
    sys.stdout.write(f"FAIL spares taken: {message}\n")
    sys.exit(1)


def spares(path):
    """name -> (island, master, {pin: net}) of each spare_* instance in a netlist"""
    found = {}
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^module \S+", text, re.M) or "endmodule" not in text:
        fail(f"{path}: no module")
    # A statement of a spare instance runs from its master to the next ';'
    for match in re.finditer(r"^\s*\S+\s+spare_\S+\s*\(", text, re.M):
        end = text.find(";", match.start())
        if end < 0:
            fail(f"{path}: unterminated statement at {match.group(0).strip()}")
        statement = text[match.start():end + 1]
        parsed = INSTANCE.match(statement)
        if not parsed:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        master, name, body = parsed.groups()
        island = SPARE.match(name)
        if not island:
            continue
        pins = {}
        for entry in (part.strip() for part in body.split(",")):
            pin = PIN.match(entry)
            if not pin:
                fail(f"{path}: unparsed pin of {name}: {entry[:80]}")
            pins[pin.group(1)] = pin.group(2).strip()
        if name in found:
            fail(f"{path}: {name} appears twice")
        found[name] = (island.group(1), master, pins)
    return found


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    base_path, eco_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    base, eco = spares(base_path), spares(eco_path)
    if not base:
        fail(f"{base_path}: no spare cells")
    taken = Counter()
    held = Counter()
    kinds = {}
    for name, (island, master, pins) in sorted(base.items()):
        low = f"spare_{island}_low"
        if any(net not in ("", low) for net in pins.values()):
            fail(f"{base_path}: base spare {name} is not tied to {low}: {pins}")
        held[island] += 1
        kinds.setdefault(island, Counter())[master.split("_ASAP7_75t_")[0]] += 1
        if name not in eco:
            fail(f"{eco_path}: spare {name} is missing")
        eco_island, eco_master, eco_pins = eco[name]
        if eco_master != master:
            fail(f"{eco_path}: spare {name} is {eco_master}, {master} in the base")
        if any(net not in ("", low) for net in eco_pins.values()):
            taken[island] += 1
    extra = sorted(set(eco) - set(base))
    if extra:
        fail(f"{eco_path}: {len(extra)} spare cells that the base lacks, such as {extra[0]}")
    total = sum(taken.values())
    lines = [f"base {base_path}: {len(base)} spares in {len(held)} islands",
             f"eco {eco_path}"]
    for island in sorted(held):
        held_kinds = " ".join(f"{kind} {count}" for kind, count in sorted(kinds[island].items()))
        lines.append(f"island {island} taken {taken[island]} of {held[island]}: {held_kinds}")
    lines.append(f"{'PASS' if total <= limit else 'FAIL'} spares taken: {total} (at most {limit})")
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(0 if total <= limit else 1)


if __name__ == "__main__":
    main()
