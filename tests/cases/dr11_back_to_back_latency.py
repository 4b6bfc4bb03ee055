#!/usr/bin/env python3
"""Writes the directed case of back-to-back uncontended updates (dr11) and checks its traffic rules.

Usage: dr11_back_to_back_latency.py > dr11_back_to_back_latency.txt
"""
import random
import sys

SEED = 11
INSTRUMENTS_PER_ENGINE = 16
STRETCH_START = 80
STRETCH_CYCLES = 320             # events on each lane
SWAP_AFTER = 160                 # lanes change rows after this many cycles
LONG_OFFSETS = (4, 7, 9, 12)     # instruments 16e + offset in the long stretch
BID_BASE = 10000
ASK_BASE = 20000

rng = random.Random(SEED)


def engine_of(instrument):
    return instrument // INSTRUMENTS_PER_ENGINE


def row_of(instrument):
    return 0 if engine_of(instrument) < 3 else 1


class Book:
    def __init__(self, instrument, side):
        self.instrument = instrument
        self.side = side
        self.levels = []          # (price, slot), best last

    def best(self):
        return self.levels[-1] if self.levels else None

    def better(self, a, b):
        return a > b if self.side == "bid" else a < b

    def free_slots(self):
        used = {slot for _, slot in self.levels}
        return [s for s in range(63) if s not in used]


books = {}


def book(instrument, side):
    key = (instrument, side)
    if key not in books:
        books[key] = Book(instrument, side)
    return books[key]


# every timed event: (edge, lane, op, side, instrument, slot, price, flag)
timed = []


def add(edge, lane, side, instrument, slot=None, price=None, flag=None):
    b = book(instrument, side)
    if slot is None:
        slot = rng.choice(b.free_slots())
    if price is None:
        if b.best() is None:
            price = (BID_BASE + rng.randint(0, 400)) if side == "bid" else (ASK_BASE - rng.randint(0, 400))
        else:
            step = rng.randint(1, 9)
            price = b.best()[0] + (step if side == "bid" else -step)
    if flag is None:
        flag = "imp" if rng.random() < 0.25 else "out"
    assert slot in b.free_slots() and len(b.levels) < 63
    assert b.best() is None or b.better(price, b.best()[0])
    b.levels.append((price, slot))
    timed.append((edge, lane, "add", side, instrument, slot, price, flag))


def delete_root(edge, lane, side, instrument):
    b = book(instrument, side)
    price, slot = b.levels.pop()
    assert not b.levels or b.better(price, b.best()[0])
    timed.append((edge, lane, "del", side, instrument, slot, 0, "out"))


# SETUP: books of the long stretch get some worse levels first
fills = []
long_books = {}
for engine in range(6):
    for side in ("bid", "ask"):
        long_books[(engine, side)] = [engine * INSTRUMENTS_PER_ENGINE + o for o in LONG_OFFSETS]
        for instrument in long_books[(engine, side)]:
            b = book(instrument, side)
            count = rng.choice([0, 1, 3, 6, 10, 15, 21, 30])
            if count == 0:
                continue
            first = rng.randint(0, 62 - count)
            price = BID_BASE - 500 if side == "bid" else ASK_BASE + 500
            step = -3 if side == "bid" else 3
            flag = rng.choice(["out", "imp"])
            fills.append((row_of(instrument), side, instrument, count, first, price, step, flag))
            # fill adds worse prices one after another, so the first is the root
            for index in range(count):
                b.levels.insert(0, (price + index * step, first + index))

# EXAMPLES
add(10, 0, "ask", 64, 1, 9997, "out")
add(11, 0, "bid", 58, 55, 20006, "out")
example_two = [1, 33, 2, 17, 3]
for index, instrument in enumerate(example_two):
    add(40 + index, 0, "bid", instrument, None, 20000 + index, "out")

# LONG STRETCH
last_issue = {}
for edge, lane, op, side, instrument, slot, price, flag in timed:
    last_issue[(engine_of(instrument), side)] = edge

for offset in range(STRETCH_CYCLES):
    edge = STRETCH_START + offset
    for lane in (0, 1):
        row = lane if offset < SWAP_AFTER else 1 - lane
        pipelines = [(e, s) for e in range(3 * row, 3 * row + 3) for s in ("bid", "ask")]
        eligible = [p for p in pipelines if p not in last_issue or edge - last_issue[p] in (2,) or edge - last_issue[p] >= 4]
        at_two = [p for p in eligible if p in last_issue and edge - last_issue[p] == 2]
        if at_two and rng.random() < 0.4:
            pipeline = rng.choice(at_two)
        else:
            pipeline = rng.choice(eligible)
        last_issue[pipeline] = edge
        engine, side = pipeline
        instrument = rng.choice(long_books[pipeline])
        b = book(instrument, side)
        if not b.levels or (len(b.levels) < 40 and rng.random() < 0.55):
            add(edge, lane, side, instrument)
        else:
            delete_root(edge, lane, side, instrument)

# RULE CHECKS
per_lane = {0: [], 1: []}
per_pipeline = {}
per_row = {0: [], 1: []}
for edge, lane, op, side, instrument, slot, price, flag in timed:
    per_lane[lane].append(edge)
    per_pipeline.setdefault((engine_of(instrument), side), []).append(edge)
    per_row[row_of(instrument)].append(edge)
for lane, edges in per_lane.items():
    assert all(b > a for a, b in zip(edges, edges[1:])), lane
for pipeline, edges in per_pipeline.items():
    gaps = [b - a for a, b in zip(edges, edges[1:])]
    assert all(g == 2 or g >= 4 for g in gaps), (pipeline, gaps)
for row, edges in per_row.items():
    assert len(edges) == len(set(edges)), row
    for lane in (0, 1):
        stretch = [e for (e, l, o, s, i, sl, p, f) in timed if l == lane and e >= STRETCH_START]
        assert stretch == list(range(STRETCH_START, STRETCH_START + STRETCH_CYCLES))

# OUTPUT
out = []
used = sorted({(i, s) for (e, l, o, s, i, sl, p, f) in timed} | {(f[2], f[1]) for f in fills})
out.append("# written by tests/cases/dr11_back_to_back_latency.py; edit that and run it again")
out.append("# books emptied, some filled")
out.append("case dr11_books")
for instrument, side in used:
    out.append(f"drain {row_of(instrument)} {side} {instrument} ")
for row, side, instrument, count, first, price, step, flag in fills:
    out.append(f"fill {row} {side} {instrument} {count} {first} {price} {step} {flag}")
out.append("")
out.append("case dr11_back_to_back_latency")
out.append("# two adds a cycle apart")
for event in timed[:2]:
    out.append("ev @{} {} {} {} {} {} {} {}".format(*event))
out.append("")
out.append("# five first levels")
for event in timed[2:7]:
    out.append("ev @{} {} {} {} {} {} {} {}".format(*event))
out.append("")
out.append("# rows on their own lanes")
swap_written = False
for event in sorted(timed[7:], key=lambda e: (e[0], e[1])):
    if not swap_written and event[0] >= STRETCH_START + SWAP_AFTER:
        out.append("")
        out.append("# rows on the other lanes")
        swap_written = True
    out.append("ev @{} {} {} {} {} {} {} {}".format(*event))
out.append("")
out.append("# no update waits")
for engine in range(6):
    out.append(f"maxwait {engine} 0")
out.append("")
out.append("# books emptied again")
out.append("case dr11_drain")
for instrument, side in used:
    out.append(f"drain {row_of(instrument)} {side} {instrument}")
text = "\n".join(out) + "\n"
text = text.replace(" \n", "\n")
sys.stdout.write(text)

counts = {p: len(e) for p, e in sorted(per_pipeline.items())}
adds = sum(1 for e in timed if e[2] == "add")
sys.stderr.write(f"{len(timed)} timed events ({adds} adds), per pipeline {counts}, {len(fills)} fills\n")
