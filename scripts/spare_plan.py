#!/usr/bin/env python3
"""The engine's spare plan from what the cell-adding ECO of release 1.0 needed at each level stage.

    spare_plan.py ECO_BUILD OUT.tcl

ECO_BUILD is that ECO's build folder (build/engine_eco of release 1.0 or 1.0.1): its stage log lists
the compares in the order in which it patched them with the number of new cells of each, and its
DEF gives each new cell's master. A cell belongs to the compare during whose patch it was made; the
spares that the ECO took count with their masters. That ECO made its tie terms and their inverters
in the LVT flavour and its copies of flag selections in the SLVT flavour, which tells them apart.

For each level stage the plan takes, for every master, the larger need of the bid and the ask
pipeline and adds half of it (at least one) as margin. Tie terms go to the island at the compares'
centre (spare_plan), with two of each kind that a change of a compare, a child choice or a flag
selection needs in this kit. At the flop levels (0 to 2) the copies go to a second island at the
centre of the price-bit selections that they copy (selection_plan); at the memory levels they stay
in the compare island. Copies take the kind's stronger drive where the kit has one, since they
drive wires across a level. OUT.tcl is a generated file for the placement stage.
"""
import math
import re
import sys
from collections import Counter, defaultdict

# Kinds that any island holds, two of each: two-input selects (the kit has no multiplexer), the
# compare's tie terms, simple gates, inverters and buffers, in two drive strengths where the loop
# needs speed. The fastest flavour serves the loop.
BASE_KINDS = ["AO21x1", "AO21x2", "OA21x2", "AO31x2", "OA31x2", "AOI21x1", "OAI21x1", "AO22x1",
              "AO22x2", "AOI22x1", "NAND2x1", "NAND2x2", "NOR2x1", "NOR2x2", "AND2x2", "AND2x4",
              "OR2x2", "OR2x4", "XNOR2x1", "XNOR2x2", "INVx1", "INVx2", "BUFx2", "BUFx4",
              "AND3x1", "NAND3x1", "OR3x1", "NOR3x1"]
BASE_FLAVOUR = "SL"
BASE_COUNT = 2
# Kinds that any selection island holds, two of each; four of each of the wide selects of this kit's
# selections; and one each of the kinds that repair makes of a selection's gates when it rebuilds them
SELECTION_KINDS = ["INVx1", "INVx2", "BUFx2", "BUFx4", "AO22x2", "NAND2x2", "NOR2x2", "AND2x2", "OR2x2"]
SELECTION_WIDE = ["OA222x2", "OA332x2", "AND5x2", "AND4x2"]
SELECTION_EXTRA = ["AND3x2", "OR3x2", "NAND3x1", "NOR3x1", "OR4x2", "AO21x2", "OA21x2",
                   "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1", "OA22x2", "AO32x2", "OA211x2", "AO211x2",
                   "AO221x2", "OA221x2"]
# The flop levels, whose copies of flag selections get an island of their own
SELECTION_LEVELS = (0, 1, 2)
# The stronger drive of a kind in this kit
DRIVE_UP = {"OA332x1": "OA332x2", "AND5x1": "AND5x2", "AND4x1": "AND4x2", "AND3x1": "AND3x2",
            "AO32x1": "AO32x2", "AO22x1": "AO22x2", "OA331x1": "OA331x2", "AO331x1": "AO331x2",
            "AO221x1": "AO221x2", "AO21x1": "AO21x2", "NAND2x1": "NAND2x2", "NOR2x1": "NOR2x2",
            "INVx1": "INVx2"}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    build, out = sys.argv[1], sys.argv[2]
    log = open(f"{build}/logs/6_final.log").read()
    deff = open(f"{build}/6_final.def").read()
    compares = re.findall(r"compare (bid|ask)\.[TR](\d)\s+against \S+\s+\d+ gates in \d+ comparators, "
                          r"\d+ pins, (\d+) new cells near", log)
    if len(compares) != 32:
        raise SystemExit(f"spare_plan: {len(compares)} compares in the ECO log, expected 32")
    ranges = []
    total = 0
    for side, level, count in compares:
        # The patch numbers a new cell and its output net from one count: two a cell
        ranges.append((side, int(level), 2 * total, 2 * (total + int(count))))
        total += int(count)
    masters = dict(re.findall(r"-\s+(eco_cell_\d+)\s+(\S+)\s+\+", deff))
    for name, spare in re.findall(r"eco: (eco_cell_\d+) is spare (\S+),", log):
        master = re.search(rf"-\s+{re.escape(spare)}\s+(\S+)\s+\+", deff)
        if not master:
            raise SystemExit(f"spare_plan: spare {spare} is not in the DEF")
        masters[name] = master.group(1)
    if len(masters) != total:
        raise SystemExit(f"spare_plan: {len(masters)} ECO cells in the DEF and the log, {total} in the compares")
    need = defaultdict(Counter)
    for name, master in masters.items():
        index = int(name.split("_")[-1])
        owner = [(side, level) for side, level, low, high in ranges if low < index <= high]
        if len(owner) != 1:
            raise SystemExit(f"spare_plan: {name} belongs to {len(owner)} compares")
        need[owner[0]][master] += 1
    def flavoured(master):
        return re.sub(r"_ASAP7_75t_\w+$", f"_ASAP7_75t_{BASE_FLAVOUR}", master)

    def stronger(master):
        kind = master.split("_ASAP7_75t_")[0]
        return master.replace(kind, DRIVE_UP.get(kind, kind), 1)

    def with_margin(plan, masters, side_need):
        for master in masters:
            count = max(need[side][master] for side in side_need)
            plan[master_of[master]] += count + max(1, math.ceil(count / 2))

    lines = ["# GENERATED by scripts/spare_plan.py from the cell-adding ECO's build folder; do not edit.",
             "# spare_plan: level -> {master count ...}, the island at the compares' centre of a level, the",
             "# same for bid and ask: the 1.0 ECO's tie terms (and at the memory levels its copies) at that",
             "# level, the larger need of bid and ask with half again as margin, and",
             f"# {BASE_COUNT} of each base kind.",
             "# selection_plan: level -> {master count ...}, the island at the centre of the price-bit",
             "# selections of a flop level: the 1.0 ECO's copies there, in the stronger drive, with the same",
             f"# margin, {BASE_COUNT} of each of a few simple kinds, {2 * BASE_COUNT} of each wide select and one of",
             "# each kind that repair makes of a selection's gates.",
             "set spare_plan {"]
    selection_lines = ["set selection_plan {"]
    for level in range(6):
        sides = [("bid", level), ("ask", level)]
        masters = set(need[sides[0]]) | set(need[sides[1]])
        copies = {m for m in masters if m.endswith("_ASAP7_75t_SL")}
        ties = masters - copies
        master_of = {m: flavoured(m) for m in ties}
        master_of.update({m: flavoured(stronger(m)) for m in copies})
        plan = Counter()
        with_margin(plan, ties, sides)
        if level in SELECTION_LEVELS:
            selection = Counter()
            with_margin(selection, copies, sides)
            for kind in SELECTION_KINDS:
                selection[f"{kind}_ASAP7_75t_{BASE_FLAVOUR}"] += BASE_COUNT
            for kind in SELECTION_WIDE:
                selection[f"{kind}_ASAP7_75t_{BASE_FLAVOUR}"] += 2 * BASE_COUNT
            for kind in SELECTION_EXTRA:
                selection[f"{kind}_ASAP7_75t_{BASE_FLAVOUR}"] += 1
            selection_lines.append(f"  {level} {{")
            for master in sorted(selection):
                selection_lines.append(f"    {master} {selection[master]}")
            selection_lines.append("  }")
        else:
            with_margin(plan, copies, sides)
        for kind in BASE_KINDS:
            plan[f"{kind}_ASAP7_75t_{BASE_FLAVOUR}"] += BASE_COUNT
        lines.append(f"  {level} {{")
        for master in sorted(plan):
            lines.append(f"    {master} {plan[master]}")
        lines.append("  }")
    lines.append("}")
    lines.extend(selection_lines)
    lines.append("}")
    lines.append("# The 1.0 ECO's cells at each level, bid and ask:")
    for level in range(6):
        for side in ("bid", "ask"):
            cells = need[(side, level)]
            lines.append(f"#   {side} {level}: {sum(cells.values())} cells: " +
                         ", ".join(f"{m.replace('_ASAP7_75t_', ' ')} {n}" for m, n in sorted(cells.items())))
    open(out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
