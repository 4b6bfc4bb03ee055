#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib

CLASS_FIGURES = [
    ("power_mw", "power"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]
WORKLOAD_FIGURES = [("workload_ns", "workload (ns)"), ("workload_energy_nj", "workload energy (nJ)")]
GATE_NAMES = {"u_gate", "u_read_gate", "u_write_gate"}
GATE_PREFIX = "ICG"
GATE_OUTPUT = "GCLK"
CLOCK_NET = "clk"
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return path


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!*&|\'^]+)|([(){}:;,])', re.S)


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed Liberty text {text[position:position + 30]!r}")
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1], match.start()))
        elif match.group(2) is not None:
            tokens.append(("word", match.group(2), match.start()))
        elif match.group(3) is not None:
            tokens.append((match.group(3), match.group(3), match.start()))
        position = match.end()
    return text, tokens


def parse_liberty(path):
    text, tokens = liberty_tokens(path)
    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise InputError(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def statements(closing):
        nonlocal index
        body = []
        while True:
            if index >= len(tokens):
                if closing:
                    fail("group not closed")
                return body
            kind, value, _ = tokens[index]
            if kind == "}":
                if not closing:
                    fail("unexpected '}'")
                index += 1
                return body
            if kind == ";":
                index += 1
                continue
            if kind not in ("word", "string"):
                fail(f"unexpected {value!r}")
            name = value
            index += 1
            if index >= len(tokens):
                fail("statement cut off")
            kind = tokens[index][0]
            if kind == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] not in (";", "{", "}"):
                    words.append(tokens[index][1])
                    index += 1
                if index >= len(tokens) or tokens[index][0] != ";" or not words:
                    fail(f"attribute {name} not ended by ';'")
                index += 1
                body.append(("attribute", name, " ".join(words)))
            elif kind == "(":
                index += 1
                arguments = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] in ("word", "string"):
                        arguments.append(tokens[index][1])
                    elif tokens[index][0] != ",":
                        fail(f"unexpected {tokens[index][1]!r} in the arguments of {name}")
                    index += 1
                if index >= len(tokens):
                    fail(f"arguments of {name} not closed")
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    body.append(("group", name, arguments, statements(True)))
                else:
                    body.append(("complex", name, arguments))
            else:
                fail(f"{name} is followed by {tokens[index][1]!r}")

    top = statements(False)
    libraries = [item for item in top if item[0] == "group" and item[1] == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def groups(group, name):
    return [item for item in group[3] if item[0] == "group" and item[1] == name]


def attribute(group, name):
    for item in group[3]:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def complex_attribute(group, name):
    for item in group[3]:
        if item[0] == "complex" and item[1] == name:
            return item[2]
    return None


def energy_unit_j(library, path):
    voltage = attribute(library, "voltage_unit")
    capacitance = complex_attribute(library, "capacitive_load_unit")
    if voltage is None or capacitance is None or len(capacitance) != 2:
        raise InputError(f"{path}: voltage_unit or capacitive_load_unit missing")
    volts = re.fullmatch(r"([0-9.eE+\-]+)\s*(m?)V", voltage.strip('"'))
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower())
    if not volts or farads is None:
        raise InputError(f"{path}: units {voltage}, {capacitance} not understood")
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)
    return float(capacitance[0]) * farads * volt * volt


def edge_energy(pin, table_name, path):
    values = []
    for power in groups(pin, "internal_power"):
        for table in groups(power, table_name):
            rows = complex_attribute(table, "values")
            if rows is None:
                raise InputError(f"{path}: pin {pin[2][0]} has a {table_name} without values")
            values += [float(number) for row in rows for number in row.split(",")]
    if not values:
        raise InputError(f"{path}: clock pin {pin[2][0]} has no {table_name}")
    if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
        raise InputError(f"{path}: clock pin {pin[2][0]} energy depends on slew or load ({table_name} {values})")
    return values[0]


def read_macro_libraries(folder):
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        raise InputError(f"{folder}/power/macro*.lib: missing")
    memories = {}
    blocks = set()
    for path in paths:
        library = parse_liberty(path)
        unit = energy_unit_j(library, path)
        for cell in groups(library, "cell"):
            name = cell[2][0]
            if not groups(cell, "memory"):
                blocks.add(name)
                continue
            clock_pins = {}
            for pin in groups(cell, "pin"):
                if attribute(pin, "clock") == "true":
                    rise = edge_energy(pin, "rise_power", path)
                    fall = edge_energy(pin, "fall_power", path)
                    clock_pins[pin[2][0]] = (rise + fall) / 2 * unit
            if not clock_pins:
                raise InputError(f"{path}: memory {name} has no clock pin")
            memories[name] = clock_pins
    return memories, blocks


# NETLIST

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                           r"(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}.,;:=])", re.S)


def read_netlist(path):
    text = open(need(path)).read()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed netlist text {text[position:position + 30]!r}")
        if match.group(1) is not None or match.group(2) is not None:
            tokens.append(("name", match.group(1) or match.group(2), match.start()))
        elif match.group(3) is not None:
            tokens.append(("number", match.group(3), match.start()))
        elif match.group(4) is not None:
            tokens.append((match.group(4), match.group(4), match.start()))
        position = match.end()

    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][2]
        raise InputError(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def expect(kind):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != kind:
            fail(f"expected {kind!r}")
        index += 1
        return tokens[index - 1][1]

    def skip_statement():
        nonlocal index
        while index < len(tokens) and tokens[index][0] != ";":
            index += 1
        expect(";")

    def expression():
        nonlocal index
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            parts = [expression()]
            while tokens[index][0] == ",":
                index += 1
                parts.append(expression())
            expect("}")
            return parts
        if index < len(tokens) and tokens[index][0] == "number":
            index += 1
            return None
        name = expect("name")
        if index < len(tokens) and tokens[index][0] == "[":
            index += 1
            name += "[" + expect("number")
            if tokens[index][0] == ":":
                index += 1
                name += ":" + expect("number")
            expect("]")
            name += "]"
        return name

    instances = {}
    modules = 0
    ended = 0
    try:
        while index < len(tokens):
            word = expect("name")
            if word == "module":
                modules += 1
                skip_statement()
            elif word in ("input", "output", "inout", "wire", "assign"):
                skip_statement()
            elif word == "endmodule":
                ended += 1
            else:
                instance = expect("name")
                expect("(")
                pins = {}
                while tokens[index][0] == ".":
                    index += 1
                    pin = expect("name")
                    expect("(")
                    pins[pin] = expression() if tokens[index][0] != ")" else None
                    expect(")")
                    if tokens[index][0] == ",":
                        index += 1
                expect(")")
                expect(";")
                instances[instance] = (word, pins)
    except IndexError:
        raise InputError(f"{path}: netlist cut off")
    if modules != 1 or ended != 1:
        raise InputError(f"{path}: expected one module and its endmodule, found {modules} and {ended}")
    return instances


# ACTIVITY

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.fullmatch(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed activity {line!r}")
            elif line.startswith("foreach ") and activity:
                break
            else:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def density(activity, key, path):
    if key not in activity:
        raise InputError(f"{path}: no activity for {key}")
    return activity[key][0]


# INSTANCE POWER

def read_instances(path):
    instances = {}
    with open(need(path)) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: header {header} is not {INSTANCE_HEADER}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.rstrip()[:80]!r}")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# RUN

def read_run(name, folder, limits_path):
    report_path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(report_path))
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{report_path}: no figures")
    for key, _ in CLASS_FIGURES + WORKLOAD_FIGURES:
        if not isinstance(figures.get(key), (int, float)) or isinstance(figures.get(key), bool):
            raise InputError(f"{report_path}: figure {key} missing")
    if not isinstance(report.get("top"), str):
        raise InputError(f"{report_path}: top missing")
    try:
        limits = tomllib.load(open(need(limits_path), "rb"))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{limits_path}: {error}")

    memories, blocks = read_macro_libraries(folder)
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    netlist = read_netlist(os.path.join(folder, "layout", "final.v"))
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    activity = read_activity(activity_path)
    clock_density = density(activity, CLOCK_NET, activity_path)
    if clock_density <= 0:
        raise InputError(f"{activity_path}: net {CLOCK_NET} does not toggle")

    fixed = limits.get("power", {}).get("macro_mw", {})
    macros = {}
    for instance, (cell, pins) in netlist.items():
        if cell not in memories:
            continue
        if instance not in instances:
            raise InputError(f"{folder}: memory {instance} of the netlist is not in instances.tsv")
        if cell not in fixed:
            raise InputError(f"{limits_path}: no power.macro_mw for {cell}")
        clocks = {}
        for pin, energy in memories[cell].items():
            net = pins.get(pin)
            if not isinstance(net, str):
                raise InputError(f"{folder}: clock pin {instance}/{pin} is not on one net")
            toggles = density(activity, f"{instance}.{pin}", activity_path)
            clocks[pin] = (net, toggles, toggles * energy * 1e3)
        macros[instance] = (cell, clocks)
    listed = {instance for instance, row in instances.items() if row[0] in memories}
    if listed != set(macros):
        raise InputError(f"{folder}: memories of instances.tsv and the netlist differ: "
                         f"{sorted(listed ^ set(macros))[:4]}")

    block_counts = {}
    for instance, row in instances.items():
        if row[0] in blocks:
            block_counts[row[0]] = block_counts.get(row[0], 0) + 1

    wrappers = {}
    for instance in macros:
        parts = instance.split(".")[:-1]
        while parts and parts[-1].startswith("g_"):
            parts.pop()
        wrappers[".".join(parts)] = instance
    gates = {}
    for instance, row in instances.items():
        parts = instance.split(".")
        if not row[0].startswith(GATE_PREFIX) or not GATE_NAMES.intersection(parts):
            continue
        for wrapper in wrappers:
            if instance.startswith(wrapper + "."):
                if instance not in netlist:
                    raise InputError(f"{folder}: gate {instance} of instances.tsv is not in the netlist")
                output = netlist[instance][1].get(GATE_OUTPUT)
                if not isinstance(output, str):
                    raise InputError(f"{folder}: gate {instance} has no {GATE_OUTPUT} net")
                toggles = density(activity, f"{instance}.{GATE_OUTPUT}", activity_path)
                gates[instance] = (row[0], output, toggles, row[4] * 1e3)

    return {
        "name": name, "report": report, "figures": figures, "fixed": fixed, "instances": instances,
        "macros": macros, "blocks": block_counts, "gates": gates, "clock_density": clock_density,
        "activity": activity, "activity_path": activity_path,
    }


# TABLES

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def class_table(runs):
    header = ["Figure (mW)"] + [run["name"] for run in runs]
    rows = []
    for key, label in CLASS_FIGURES[:4]:
        rows.append([label] + [f"{run['figures'][key]:.3f}" for run in runs])
    rest = [run["figures"]["power_mw"] - sum(run["figures"][key] for key, _ in CLASS_FIGURES[1:4]) for run in runs]
    rows.append(["fixed parts and blocks"] + [f"{value:.3f}" for value in rest])
    for key, label in CLASS_FIGURES[4:]:
        rows.append([label] + [f"{run['figures'][key]:.3f}" for run in runs])
    for key, label in WORKLOAD_FIGURES:
        rows.append([label] + [f"{run['figures'][key]:.1f}" for run in runs])
    return table(header, rows)


def memory_power(run):
    by_master = {}
    for instance, (cell, clocks) in run["macros"].items():
        entry = by_master.setdefault(cell, [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += len(clocks)
        entry[2] += run["instances"][instance][4] * 1e3
        entry[3] += sum(clock[2] for clock in clocks.values())
    return by_master


def memory_table(run, runs_by_top):
    power = run["figures"]["power_mw"]
    by_master = memory_power(run)
    lines = [f"{run['name']}, memories (power_mw {power:.3f} mW):", ""]
    if not by_master:
        lines.append(f"{run['name']}: no memory macro stands at this level.")
    else:
        rows = []
        total = [0, 0, 0.0, 0.0, 0.0]
        for cell in sorted(by_master, key=lambda cell: -by_master[cell][2]):
            count, pins, liberty, clock = by_master[cell]
            fixed = count * run["fixed"][cell]
            rows.append([cell, count, pins, f"{liberty:.3f}", f"{clock:.3f}", f"{fixed:.3f}",
                         f"{liberty + fixed:.3f}", f"{clock / power * 100:.1f}"])
            total = [total[0] + count, total[1] + pins, total[2] + liberty, total[3] + clock, total[4] + fixed]
        rows.append(["all", total[0], total[1], f"{total[2]:.3f}", f"{total[3]:.3f}", f"{total[4]:.3f}",
                     f"{total[2] + total[4]:.3f}", f"{total[3] / power * 100:.1f}"])
        lines.append(table(["Master", "Count", "Clock pins", "Liberty (mW)", "at clock pins (mW)", "Fixed (mW)",
                            "Memory (mW)", "Clock pins / power (%)"], rows))
    for cell, count in sorted(run["blocks"].items()):
        inner = runs_by_top.get(cell)
        if inner is None:
            lines += ["", f"{run['name']}: {count} instances of the hardened block {cell}, whose memories "
                          f"this command was not given a run for."]
            continue
        clock = sum(entry[3] for entry in memory_power(inner).values())
        block_power = inner["figures"]["power_mw"]
        lines += ["", f"{run['name']}: {count} instances of the hardened block {cell}, taken at "
                      f"{inner['name']}'s power_mw {block_power:.3f} mW each ({count * block_power:.3f} mW, "
                      f"macro_power_mw {run['figures']['macro_power_mw']:.3f} mW). Their memory clock pins draw "
                      f"{count} x {clock:.3f} = {count * clock:.3f} mW, {count * clock / power * 100:.1f}% of "
                      f"{run['name']}'s power_mw."]
    return "\n".join(lines)


def gate_table(run):
    name = run["name"]
    pins = [(instance, pin, clock) for instance, (_, clocks) in sorted(run["macros"].items())
            for pin, clock in sorted(clocks.items())]
    if not pins:
        return f"{name}: no memory macro stands at this level, so there is no memory clock to gate."
    if not run["gates"]:
        shares = sorted({f"{clock[1] / run['clock_density'] * 100:.1f}%" for _, _, clock in pins})
        return (f"{name}: no clock gate ({', '.join(sorted(GATE_NAMES))}) stands under a memory wrapper, "
                f"so no memory clock is gated. Each of the {len(pins)} memory clock pins toggles at "
                f"{' to '.join(shares)} of net {CLOCK_NET}'s density.")
    by_net = {}
    for gate, (cell, net, toggles, power) in run["gates"].items():
        by_net[net] = gate
    rows = []
    fed = set()
    for instance, pin, (net, toggles, clock) in pins:
        gate = by_net.get(net)
        if gate is None:
            rows.append([instance, pin, "none", "", f"{toggles / run['clock_density'] * 100:.1f}", "", f"{clock:.3f}"])
            continue
        fed.add(gate)
        cell, _, gate_toggles, power = run["gates"][gate]
        rows.append([instance, pin, gate, cell, f"{gate_toggles / run['clock_density'] * 100:.1f}",
                     f"{power * 1e3:.1f}", f"{clock:.3f}"])
    for gate in sorted(set(run["gates"]) - fed):
        cell, net, gate_toggles, power = run["gates"][gate]
        rows.append(["none", "", gate, cell, f"{gate_toggles / run['clock_density'] * 100:.1f}",
                     f"{power * 1e3:.1f}", ""])
    gate_power = sum(gate[3] for gate in run["gates"].values())
    clock_power = sum(clock[2] for _, _, clock in pins)
    lines = [f"{name}, memory clocks under the workload (net {CLOCK_NET} at {run['clock_density']:.5g} "
             f"toggles/s):", "",
             table(["Memory", "Pin", "Gate", "Gate cell", "Enabled (%)", "Gate (uW)", "Clock pin (mW)"], rows), "",
             f"{name}: {len(run['gates'])} gates draw {gate_power:.3f} mW, the memory clock pins "
             f"{clock_power:.3f} mW ({clock_power / run['figures']['power_mw'] * 100:.1f}% of power_mw)."]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Power by class, memories and memory clock gates of sign-off runs, as reStructuredText tables.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "LIMITS"),
                        help="a run's name, its sign-off folder and its limits file")
    arguments = parser.parse_args()
    try:
        runs = [read_run(*run) for run in arguments.run]
    except (InputError, OSError) as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1
    runs_by_top = {run["report"]["top"]: run for run in runs}

    print("Power by class (report.json of each run):")
    print()
    print(class_table(runs))
    print()
    print("Memories: Liberty part from instances.tsv, clock pins from Liberty energy per edge at each pin's")
    print("density, fixed part from the limits' power.macro_mw:")
    for run in runs:
        print()
        print(memory_table(run, runs_by_top))
    print()
    print("Memory clock gates:")
    for run in runs:
        print()
        print(gate_table(run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
