#!/usr/bin/env python3
"""A picture of the engine's spare plan, drawn from a placed or routed DEF with KLayout's viewer.

    spare_picture.py LAYOUT.def "LEF ..." OUT.png

Grey: macros; dark: standard cells (fill, taps and decaps left out); red: the spare islands at the
level stages' compares; blue: the spare islands at the flop levels' price-bit selections. North is
up, as in the DEF. Run with $PYTHON_EXE, which has the klayout module.
"""
import re, sys
import klayout.db as db
import klayout.lay as lay
if len(sys.argv) != 4:
    raise SystemExit(__doc__)
def_path, lef_paths, out = sys.argv[1], sys.argv[2].split(), sys.argv[3]
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        s = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", m.group(2))
        if s: sizes[m.group(1)] = (float(s.group(1)), float(s.group(2)))
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v)/units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
ly = db.Layout(); ly.dbu = 0.001
top = ly.create_cell("engine")
L = {k: ly.layer(i, 0) for i, k in enumerate(["die", "macro", "cell", "compare", "select"], 1)}
top.shapes(L["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))
for m in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", comps):
    name, master, x, y, orient = m.groups()
    if master not in sizes:
        raise SystemExit(f"spare_picture: no LEF size for {master} of {name}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"): w, h = h, w
    x0, y0 = int(x)/units, int(y)/units
    box = db.DBox(x0, y0, x0+w, y0+h)
    if re.match(r"spare_.*_select\d_\d+$", name): key = "select"
    elif re.match(r"spare_.*_level\d_\d+$", name): key = "compare"
    elif master.startswith("fake"): key = "macro"
    elif master.startswith(("FILLER", "TAPCELL", "DECAP")): continue
    else: key = "cell"
    top.shapes(L[key]).insert(box)
view = lay.LayoutView()
view.show_layout(ly, False)
colors = {"die": 0xffffff, "macro": 0x8aa0b0, "cell": 0x404040, "compare": 0xff3030, "select": 0x30c0ff}
for key, li in L.items():
    if key not in colors: continue
    p = lay.LayerPropertiesNode(); p.source_layer = li + 1; p.source_datatype = 0
    info = ly.get_info(li); p.source = f"{info.layer}/{info.datatype}@1"
    p.fill_color = colors[key]; p.frame_color = colors[key]; p.dither_pattern = 0 if key != "die" else 1
    view.insert_layer(view.end_layers(), p)
view.set_config("background-color", "#000000")
view.max_hier(); view.zoom_box(db.DBox(die[0]-2, die[1]-2, die[2]+2, die[3]+2))
view.save_image(out, 1000, 680)
counts = {key: top.shapes(li).size() for key, li in L.items()}
if not counts["compare"] or not counts["select"]:
    raise SystemExit(f"spare_picture: no spare islands in {def_path}")
print("wrote", out, counts)
