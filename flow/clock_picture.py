#!/usr/bin/env python3
# ============================================================================
#  clock_picture.py  Picture of the clock structure and spare islands
# ============================================================================

import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Memory outlines from their LEF
sizes = {}
for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"):
    with open(os.path.join(platform, "lef", name + ".lef")) as lef:
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read())
        sizes[name] = (float(size[1]), float(size[2]))

# Die, cells and the structure's nets from the DEF
STRUCTURE = re.compile(r"^clk_(root|htree|ghtree|free|gated|lead)")
units, die, cells, nets = 1000, None, {}, {}
section, current = None, None
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section, current = None, None
        elif section == "components" and line.startswith("    - "):
            match = re.match(r"\s+- (\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)", line)
            if match:
                cells[match[1]] = (match[2], int(match[3]) / units, int(match[4]) / units)
        elif section == "nets":
            if line.startswith("    - "):
                name = line.split()[1]
                current = name if (STRUCTURE.match(name) or name.startswith("_")) else None
                if current:
                    nets[current] = []
            if current:
                nets[current] += re.findall(r"\( (\S+) (\w+) \)", line)
                if ";" in line or "+ ROUTED" in line:
                    current = None
if die is None:
    sys.exit(f"clock_picture: no DIEAREA in {def_file}")


def centre(name):
    master, x, y = cells[name]
    if master in sizes:
        return x + sizes[master][0] / 2, y + sizes[master][1] / 2
    return x + 0.5, y + 0.1


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_structure")
layers = {key: layout.layer(number, 0) for number, key in enumerate(
    ("die", "memory", "htree", "gated", "branch", "lead", "spare", "strip", "node"), 1)}


def box(layer, left, bottom, right, top_edge):
    top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))


def line(layer, start, end, width):
    path = db.DPath([db.DPoint(*start), db.DPoint(end[0], start[1]), db.DPoint(*end)], width)
    top.shapes(layers[layer]).insert(path)


box("die", die[0], die[1], die[2], die[3])
strip = float(re.search(r"strip_width\s+([0-9.]+)",
                        open(os.path.join(os.path.dirname(__file__), "settings.tcl")).read())[1])
base_width = float(re.search(r"die_width\s+([0-9.]+)",
                             open(os.path.join(os.path.dirname(__file__), "settings.tcl")).read())[1])
if abs(die[2] - base_width) < 0.01:
    box("strip", die[2] - strip, die[1], die[2], die[3])

for name, (master, x, y) in cells.items():
    if master in sizes:
        box("memory", x, y, x + sizes[master][0], y + sizes[master][1])
    elif name.startswith("spare_"):
        box("spare", x - 0.3, y - 0.3, x + 0.8, y + 0.8)

# Structure nets drawn from driver to each load, in L shapes
for name, pins in nets.items():
    driver = [inst for inst, pin in pins if pin in ("Y", "GCLK") and inst in cells]
    if not driver:
        continue
    driver = driver[0]
    if not (STRUCTURE.match(driver) or cells[driver][0].startswith("ICGx5")):
        continue
    layer = "htree"
    if driver.startswith("clk_ghtree") or cells[driver][0].startswith("ICGx5"):
        layer = "gated"
    elif driver.startswith("clk_lead"):
        layer = "lead"
    elif driver.startswith(("clk_free", "clk_gated")):
        continue
    for inst, pin in pins:
        if inst == driver or inst not in cells or pin in ("Y", "GCLK"):
            continue
        line(layer, centre(driver), centre(inst), {"htree": 1.8, "gated": 0.6, "lead": 0.5}[layer])

for name, (master, x, y) in cells.items():
    if re.match(r"^clk_(root|htree|ghtree)", name) or master.startswith("ICGx5"):
        cx, cy = centre(name)
        box("node", cx - 2.0, cy - 2.0, cx + 2.0, cy + 2.0)
    elif re.match(r"^clk_(free|gated)_", name) or master.startswith("ICGx3"):
        cx, cy = centre(name)
        box("branch", cx - 1.5, cy - 1.5, cx + 1.5, cy + 1.5)

# Rendered in a view of its own
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "clock_structure.gds")
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.max_hier()
    colours = {
        "die": (0x000000, 0x000000, 1, True), "memory": (0xb0b0b0, 0x606060, 0, False),
        "htree": (0xd01010, 0xd01010, 0, False), "gated": (0x1060d0, 0x1060d0, 0, False),
        "branch": (0x10a010, 0x10a010, 0, False), "lead": (0xe08000, 0xe08000, 0, False),
        "spare": (0x8000a0, 0x8000a0, 0, False), "strip": (0xffe0e0, 0xc08080, 0, False),
        "node": (0x600000, 0x600000, 0, False),
    }
    numbers = {number: key for number, key in enumerate(colours, 1)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        key = numbers.get(properties.source_layer)
        if key:
            fill, frame, width, hollow = colours[key]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = width
            properties.dither_pattern = 1 if hollow else 0
            view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    view.save_image(png_file, 700, 1000)
print(f"clock_picture: wrote {png_file}")
