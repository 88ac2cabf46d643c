# Layout picture by unit

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("dump")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--title", required=True, help="run and commit, such as 'R10, commit 1234abc'")
arguments = parser.parse_args()

# Units in drawing order: colour and legend text with the instances drawn
UNITS = [
    ("logic", "#d8d8d8", "logic, buffers and\ntop-level registers"),
    ("u_cascade", "#1f77b4", "notch cascade\nu_cascade"),
    ("u_power_lane", "#9467bd", "power lane\nu_power_lane"),
    ("u_map", "#2ca02c", "map controllers\nu_map_0 .. u_map_4"),
    ("u_detector", "#d62728", "detector\nu_detector"),
    ("g_tracker", "#ff7f0e", "peak trackers\ng_tracker[0..4].u_tracker"),
    ("u_rotator", "#8c564b", "rotator\nu_rotator"),
    ("u_pkt_rx", "#e377c2", "packet receiver\nu_pkt_rx"),
    ("u_ers_tx", "#bcbd22", "ERS transmitter\nu_ers_tx"),
    ("u_regfile", "#17becf", "register file\nu_regfile"),
    ("sram", "#404040", "SRAM macros\nu_map_N.g_macro[M]\n  .u_sram.u_macro"),
    ("clock_gate", "#ffe000", "clock gates, every unit\n*.u_icg"),
    ("spare", "#ff00ff", "spare cell groups\nspare_gNN_*"),
]
# Units that an older database may lack
OPTIONAL = {"spare"}
colours = {unit: colour for unit, colour, _ in UNITS}

# Read the dump
if not os.path.isfile(arguments.dump):
    sys.exit(f"picture: no dump {arguments.dump}")
design, die, boxes = None, None, {unit: [] for unit in colours}
for number, entry in enumerate(open(arguments.dump), 1):
    key, *values = entry.split()
    if key == "design" and len(values) == 1:
        design = values[0]
    elif key == "die" and len(values) == 4:
        die = db.DBox(*(float(value) for value in values))
    elif key in colours and len(values) == 4:
        boxes[key].append(db.DBox(*(float(value) for value in values)))
    else:
        sys.exit(f"picture: {arguments.dump} line {number}: unknown entry '{entry.strip()}'")
missing = [unit for unit, unit_boxes in boxes.items() if not unit_boxes and unit not in OPTIONAL]
missing += [name for name, value in (("design", design), ("die", die)) if value is None]
if missing:
    sys.exit(f"picture: {arguments.dump} has no {', '.join(missing)}")
print(f"picture: {design}, die {die.width():.3f} x {die.height():.3f} um, "
      f"{sum(len(unit_boxes) for unit_boxes in boxes.values())} instances")

# Scale the legend in pixels: the die takes the width left beside it
# The view writes text in its own bitmap font, whose size 2 takes 17 pixels a line.
legend_width, margin = 330, 12
scale = (arguments.width - legend_width - 3 * margin) / die.width()
pixel = 1 / scale
line = 17 * pixel

# Build a cell with a layer for each unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
numbers = {name: number for number, name in enumerate(list(colours) + ["frame", "text"], 1)}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}


def write(text, point, alignment=db.HAlign.HAlignLeft):
    label = db.DText(text, db.DTrans(point), line, 0)
    label.halign, label.valign = alignment, db.VAlign.VAlignTop
    top.shapes(layers["text"]).insert(label)


def outline(box, width):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    top.shapes(layers["frame"]).insert(db.DPath(corners, width))


# Draw each unit's instances on a layer of its own
# A clock gate is a few sites wide, so it is drawn as a square of 8 pixels to stay visible.
for unit, unit_boxes in boxes.items():
    for box in unit_boxes:
        if unit == "clock_gate":
            box = db.DBox(box.center(), box.center()).enlarged(4 * pixel, 4 * pixel)
        elif unit == "spare":
            # A group's cells lie within a few microns, so each is drawn 3 pixels larger all round: a group is a blot
            box = box.enlarged(3 * pixel, 3 * pixel)
        top.shapes(layers[unit]).insert(box)
outline(die, 2 * pixel)

# Draw the title above the die
write(f"{design} placement by unit, {arguments.title}", db.DPoint(die.center().x, die.top + 24 * pixel),
      db.HAlign.HAlignCenter)

# Draw the legend beside the die: a swatch of each unit with its name and instances
x = die.right + margin * pixel
y = die.top
for unit, _, text in UNITS:
    swatch = db.DBox(x, y - 2 * line, x + 2.2 * line, y)
    top.shapes(layers[unit]).insert(swatch)
    outline(swatch, pixel)
    write(text, db.DPoint(x + 3 * line, y + 0.1 * line))
    y -= (text.count("\n") + 1.8) * line

# Render the cell with one layer per colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
for name, number in numbers.items():
    colour = int(colours.get(name, "#000000")[1:], 16)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0 if name == "clock_gate" else colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save the die, title and legend
frame = (die + db.DPoint(x + legend_width * pixel, min(y, die.bottom)) + db.DPoint(x, die.top + 30 * pixel))
frame = frame.enlarged(margin * pixel, margin * pixel)
height = round(arguments.width * frame.height() / frame.width())
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 1, 0, frame, False)
print(f"picture: wrote {arguments.picture}, {arguments.width} x {height} px")
