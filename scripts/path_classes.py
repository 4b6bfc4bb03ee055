"""Sort the setup paths of a path dump (scripts/path_dump.tcl) into the classes of the speed grade's
record, and print each class's worst path and its count of failing endpoints as a table."""
import re
import sys

# A class is the first whose pattern matches "startpoint -> endpoint".
ENGINE_CLASSES = [
    ("loop from read data", r"u_level[345]\.u_nodes\w*\.g_\w+\.u_macro/\S* ->"),
    ("entry lookup", r"-> \S*u_entry\.(issued|floor|u_history|waiting|table)"),
    ("entry queue", r"-> \S*u_entry\.(u_queue|presence|level_count|credit|count_)"),
    ("tables", r"u_table\b|u_table\."),
    ("write-back", r"-> \S*(write_pair|u_nodes\w*\.g_\w+\.u_macro/(wd|w_mask|we))"),
    ("memory addresses", r"-> \S*u_nodes\w*\.g_\w+\.u_macro/(addr|ce)"),
    ("flop levels", r"u_level[012]\."),
    ("macro level control", r"u_level[345]\."),
    ("publisher and updates", r"u_publisher|u_(bid|ask)_updates|up_"),
    ("ports and ring", r"^(in_event|up_ready|scan|rst|ring)|u_ring|-> (credit|init_done|up_)"),
]

SORTER_CLASSES = [
    ("lanes", r"-> (g_lane|ev\d_ready)|^ev\d_"),
    ("dispatch", r"-> u_dispatch"),
    ("merge", r"-> (g_row|u_engine\d/up_ready)"),
    ("spine", r"-> (g_column|u_engine\d/)"),
    ("update lanes", r"-> (g_output|up\d_)|^up\d_ready"),
    ("ring and resets", r"u_ring|reset|ring_"),
]


def classify(classes, start, end):
    text = f"{start} -> {end}"
    for name, pattern in classes:
        if re.search(pattern, text):
            return name
    return "other"


def short(name):
    """A register's name without its pin and the synthesized suffix."""
    return re.sub(r"\$_\w+(/\w+)?$", "", name)


def main():
    rst = "--rst" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--rst"]
    level, path = arguments[0], arguments[1]
    classes = {"engine": ENGINE_CLASSES, "sorter": SORTER_CLASSES, "flat": None}[level]
    rows = []
    total = None
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        for line in channel:
            if line.startswith("# rows"):
                total = int(line.split()[2])
                continue
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows.append(fields)
    if total is None or total != len(rows):
        sys.exit(f"FAIL path classes: {path} has no complete row count")
    table = {}
    for fields in rows:
        start, end = fields["startpoint"], fields["endpoint"]
        if classes is None:
            # Flat paths: the engine's classes inside an engine, the top's between engines.
            # Flat names give an engine's cells as u_engineN/NAME.
            start_engine = re.match(r"(u_engine\d)/", start)
            end_engine = re.match(r"(u_engine\d)/", end)
            strip = lambda name: re.sub(r"^u_engine\d/", "", name)
            if start_engine and end_engine and start_engine.group(1) == end_engine.group(1):
                name = "engine: " + classify(ENGINE_CLASSES, strip(start), strip(end))
            else:
                name = "top: " + classify(SORTER_CLASSES, start, end)
        else:
            name = classify(classes, start, end)
        slack = float(fields["slack_ps"])
        entry = table.setdefault(name, {"worst": None, "failing": 0, "count": 0})
        entry["count"] += 1
        if slack < 0:
            entry["failing"] += 1
        if entry["worst"] is None or slack < float(entry["worst"]["slack_ps"]):
            entry["worst"] = fields
    ordered = sorted(table.items(), key=lambda item: float(item[1]["worst"]["slack_ps"]))
    if rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Class\n     - Worst (ps)\n     - Failing endpoints\n     - Cells\n     - Worst path")
        for name, entry in ordered:
            worst = entry["worst"]
            print(f"   * - {name}\n     - {float(worst['slack_ps']):.1f}\n     - {entry['failing']}\n"
                  f"     - {worst['cells']}\n     - ``{short(worst['startpoint'])}`` to ``{short(worst['endpoint'])}``")
        return
    print("class\tworst_ps\tfailing\tendpoints_listed\tstartpoint\tendpoint\tcells")
    for name, entry in ordered:
        worst = entry["worst"]
        print(f"{name}\t{worst['slack_ps']}\t{entry['failing']}\t{entry['count']}\t{worst['startpoint']}\t"
              f"{worst['endpoint']}\t{worst['cells']}")


if __name__ == "__main__":
    main()
