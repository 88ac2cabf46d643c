# Picture of the routed layout

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--title", required=True, help="run and commit, such as 'R10, commit 1234abc'")
arguments = parser.parse_args()

# Routing layers of the ASAP7 layer map, the power straps on M8 and M9 drawn as outlines
# M1 and M2 carry the rails and the cells' own wiring and would cover the rest, so they are left out.
LAYERS = [
    ("M3", 30, "#59a14f", "vertical"), ("M4", 40, "#f28e2b", "horizontal"), ("M5", 50, "#e15759", "vertical"),
    ("M6", 60, "#76b7b2", "horizontal"), ("M7", 70, "#b07aa1", "vertical"),
    ("M8", 80, "#9c755f", "horizontal, power"), ("M9", 90, "#bab0ac", "vertical, power"),
]
DIE_LAYER = 235

# Units outlined, by the instance name stem of their registers, in the colours of the placement picture
UNITS = {"u_cascade": "#1f77b4", "u_power_lane": "#9467bd", "u_map_0": "#2ca02c", "u_map_1": "#2ca02c",
         "u_map_2": "#2ca02c", "u_map_3": "#2ca02c", "u_map_4": "#2ca02c", "u_detector": "#d62728",
         "g_tracker": "#ff7f0e", "u_rotator": "#8c564b", "u_pkt_rx": "#e377c2", "u_ers_tx": "#bcbd22",
         "u_regfile": "#17becf"}
UNIT_LABELS = {"g_tracker": "g_tracker[0..4]"}
SRAM = re.compile(r"fakeram_\w+")
LEF_FOLDER = Path(os.environ.get("FLOW_HOME", "FLOW_HOME")) / "platforms" / "asap7" / "lef"

# Read the layout
if not os.path.isfile(arguments.gds):
    sys.exit(f"layout_picture: no layout {arguments.gds}")
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    sys.exit(f"layout_picture: {arguments.gds} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
present = {(info.layer, info.datatype) for info in layout.layer_infos()}
missing = [name for name, number, *_ in LAYERS + [("die area", DIE_LAYER)] if (number, 0) not in present]
if missing:
    sys.exit(f"layout_picture: {arguments.gds} lacks {', '.join(missing)}")
die = top.dbbox_per_layer(layout.layer(DIE_LAYER, 0))
print(f"layout_picture: {top.name}, die {die.width():.3f} x {die.height():.3f} um")

# Collect the SRAM macros and the registers of each unit by instance name
macros = []
registers = {unit: db.Region() for unit in UNITS}
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    if SRAM.fullmatch(instance.cell.name):
        macros.append((name, instance.cell.name, instance.dcplx_trans))
        continue
    stem = name.split(".")[0].split("[")[0]
    if stem in registers:
        registers[stem].insert(instance.bbox())
missing = [unit for unit, region in registers.items() if region.is_empty()]
if not macros or missing:
    sys.exit(f"layout_picture: {arguments.gds} has no named instances of {', '.join(missing or ['SRAM macros'])}")


# Take the macro outline from its LEF, since the SRAM is an empty cell in the stream
def macro_size(cell):
    lef = LEF_FOLDER / f"{cell}.lef"
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()) if lef.exists() else None
    if size is None:
        sys.exit(f"layout_picture: no SIZE for {cell} in {lef}")
    return db.DBox(0, 0, float(size[1]), float(size[2]))


sizes = {cell: macro_size(cell) for cell in {cell for _, cell, _ in macros}}
macros = sorted(((transformation * sizes[cell], name) for name, cell, transformation in macros),
                key=lambda macro: macro[0].left)
print(f"layout_picture: {len(macros)} SRAM macros, {sum(region.count() for region in registers.values())} "
      f"registers in {len(UNITS)} units")

# Scale the marks in pixels: the die takes the width left beside the legend
# The view writes text in its own bitmap font, whose size 2 is 11 by 17 pixels a character, so the labels'
# patches are sized in pixels too.
legend_width, margin = 330, 12
scale = (arguments.width - legend_width - 3 * margin) / die.width()
pixel = 1 / scale
character, line = 11 * pixel, 17 * pixel


def tint(colour, white):
    return "#" + "".join(f"{round(int(colour[i:i + 2], 16) * (1 - white) + 255 * white):02x}" for i in (1, 3, 5))


# Add a layer for each mark: number, fill colour (none for an outline), frame colour and width
styles = {"outline": (1001, None, "#000000", 3), "patch": (1002, "#ffffff", "#ffffff", 1)}
for index, (unit, colour) in enumerate(UNITS.items()):
    styles[unit] = (1100 + index, None, colour, 3)
    styles[unit + " label"] = (1200 + index, tint(colour, 0.75), colour, 2)
styles["text"] = (1003, "#000000", "#000000", 0)
layers = {name: layout.layer(number, 0) for name, (number, *_) in styles.items()}


def write(text, centre, patch="patch"):
    label = db.DText(text, db.DTrans(centre), line, 0)
    label.halign, label.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)
    lines = text.split("\n")
    half = db.DVector(max(len(part) for part in lines) * character / 2 + 6 * pixel, len(lines) * line / 2 + 2 * pixel)
    top.shapes(layers[patch]).insert(db.DBox(centre - half, centre + half))


# Outline the macros and label them below the die, in two rows so that neighbours' labels stay apart
for index, (box, name) in enumerate(macros):
    top.shapes(layers["outline"]).insert(box)
    write("\n".join(name.split(".")[:2]), db.DPoint(box.center().x, die.bottom - (1.5 + 2.3 * (index % 2)) * line))

# Outline each unit's placement region: its registers closed over 10 um, without islands under 300 um2
# Only registers and clock gates keep their unit's name after flattening, so the region is where they sit.
closing = round(10 / layout.dbu)
labels = db.Region()
for unit, region in registers.items():
    region = region.sized(closing).sized(-closing).merged()
    largest = max(region.each(), key=lambda polygon: polygon.area())
    region = region.with_area(min(round(300 / layout.dbu ** 2), largest.area()), None, False)
    top.shapes(layers[unit]).insert(region)

    # Label it at the middle of its largest part, moved up or down until clear of earlier labels
    core = db.Region(largest)
    while not core.sized(-closing // 2).is_empty():
        core = core.sized(-closing // 2)
    centre = max(core.each(), key=lambda polygon: polygon.area()).bbox().center().to_dtype(layout.dbu)
    text = UNIT_LABELS.get(unit, unit)
    half = db.DVector(len(text) * character / 2 + 6 * pixel, line / 2 + 2 * pixel)
    for step in (0, 1, -1, 2, -2, 3, -3):
        place = centre + db.DVector(0, 1.3 * step * line)
        patch = db.Region(db.DBox(place - half, place + half).to_itype(layout.dbu))
        if patch.overlapping(labels).is_empty():
            break
    labels += patch
    write(text, place, unit + " label")
top.shapes(layers["outline"]).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                               db.DPoint(die.left, die.top), die.p1], 2 * pixel))

# Draw the title above the die
write(f"{top.name} routed layout, {arguments.title}", db.DPoint(die.center().x, die.top + 16 * pixel))

# Draw the legend beside the die: a swatch of each layer and mark with its name
x = die.right + margin * pixel
y = die.top - line
entries = [(layout.layer(number, 0), f"{name} {direction}") for name, number, _, direction in LAYERS]
entries += [(layers["outline"], "SRAM macro, labelled\nu_map_N.g_macro[M]"),
            (layers["u_cascade"], "unit's register region,\nin the unit's colour")]
for layer, text in entries:
    top.shapes(layer).insert(db.DBox(x, y - 0.6 * line, x + 2.2 * line, y + 0.6 * line))
    label = db.DText(text, db.DTrans(db.DPoint(x + 3 * line, y + (0.5 * line if "\n" in text else 0))), line, 0)
    label.valign = db.VAlign.VAlignTop if "\n" in text else db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)
    y -= 2.8 * line if "\n" in text else 1.7 * line

# Render the routing and then the marks over it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.clear_layers()

# Lighten the filled layers so that the marks stand out
routing = [(number, tint(colour, 0.35), tint(colour, 0.35), 1) if number < 80 else (number, None, colour, 1)
           for _, number, colour, _ in LAYERS]
for number, fill, edge, width in routing + list(styles.values()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int((fill or edge)[1:], 16)
    properties.frame_color = int(edge[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save the die, labels and legend
frame = (top.dbbox_per_layer(layers["patch"]) + die + db.DPoint(x + legend_width * pixel, die.top))
frame = frame.enlarged(margin * pixel, margin * pixel)
height = round(arguments.width * frame.height() / frame.width())
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 1, 0, frame, False)
print(f"layout_picture: wrote {arguments.picture}, {arguments.width} x {height} px")
