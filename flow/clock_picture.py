# Clock tree picture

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

# Cell kinds from the dump: marker layer and size in pixels
CELLS = {
    "root": ("trunk_marker", 16),
    "riser": ("trunk_marker", 14),
    "spine": ("trunk_marker", 14),
    "branch": ("trunk_marker", 12),
    "column": ("trunk_marker", 11),
    "lead": ("tap_marker", 10),
    "tap": ("tap_marker", 8),
    "gate": ("gate_marker", 6),
    "stage": ("leaf_marker", 3),
    "leaf": ("leaf_marker", 3),
    "fan": ("leaf_marker", 4),
    "edge": ("edge_marker", 6),
    "port_gate": ("port_marker", 4),
    "port_buffer": ("port_marker", 3),
    "other": ("other_marker", 4),
}
TRUNK = ("root", "riser", "spine", "branch", "column")

# Layers in drawing order: fill colour, frame colour and line width in pixels
LAYERS = [
    ("register", "#dedede", "#dedede", 1),
    ("sram", "#404040", "#404040", 1),
    ("leaf_wire", "#a9c8e4", "#a9c8e4", 1),
    ("port_wire", "#c9b3de", "#c9b3de", 1),
    ("other_wire", "#a0a0a0", "#a0a0a0", 1),
    ("gate_wire", "#f2a65a", "#f2a65a", 1),
    ("column_wire", "#e0301e", "#e0301e", 3),
    ("trunk_wire", "#b00000", "#b00000", 5),
    ("leaf_marker", "#1f77b4", "#1f77b4", 1),
    ("port_marker", "#9467bd", "#9467bd", 1),
    ("other_marker", "#606060", "#606060", 1),
    ("edge_marker", "#17becf", "#000000", 1),
    ("gate_marker", "#ff7f0e", "#8c3c00", 1),
    ("tap_marker", "#e0301e", "#000000", 1),
    ("trunk_marker", "#b00000", "#000000", 1),
    ("port", "#000000", "#000000", 1),
    ("frame", "#000000", "#000000", 1),
    ("text", "#000000", "#000000", 1),
]


# Wire layers by load, below the trunk
WIRES = {"gate": "gate_wire", "port_gate": "port_wire", "stage": "leaf_wire", "leaf": "leaf_wire",
         "fan": "leaf_wire", "edge": "port_wire", "port_buffer": "port_wire"}


# Pick a wire's layer: trunk nets by their driver, the others by their load
# A wire to an SRAM's clock pin takes the layer of the wires into its driver.
def wire_layer(driver, load):
    if driver in ("column", "lead"):
        return "column_wire"
    if driver in TRUNK or driver == "port":
        return "trunk_wire"
    return WIRES.get(driver if load == "sram" else load, "other_wire")


# Read the dump
if not os.path.isfile(arguments.dump):
    sys.exit(f"clock_picture: no dump {arguments.dump}")
design, die, port = None, None, None
srams, cells, wires, registers = [], [], [], []
for number, entry in enumerate(open(arguments.dump), 1):
    key, *values = entry.split()
    try:
        if key == "design" and len(values) == 1:
            design = values[0]
        elif key == "die" and len(values) == 4:
            die = db.DBox(*(float(value) for value in values))
        elif key == "sram" and len(values) == 4:
            srams.append(db.DBox(*(float(value) for value in values)))
        elif key == "port" and len(values) == 2:
            port = db.DPoint(*(float(value) for value in values))
        elif key == "cell" and len(values) == 4 and values[0] in CELLS:
            cells.append((values[0], db.DPoint(float(values[1]), float(values[2]))))
        elif key == "wire" and len(values) == 6 and values[0] in {*CELLS, "port"} and values[1] in {*CELLS, "sram"}:
            start, end = (db.DPoint(float(x), float(y)) for x, y in (values[2:4], values[4:6]))
            wires.append((values[0], values[1], start, end))
        elif key == "register" and len(values) == 2:
            registers.append(db.DPoint(float(values[0]), float(values[1])))
        else:
            raise ValueError
    except ValueError:
        sys.exit(f"clock_picture: {arguments.dump} line {number}: unknown entry '{entry.strip()}'")
counts = {kind: sum(1 for cell_kind, _ in cells if cell_kind == kind) for kind in CELLS}
missing = [kind for kind in ("root", "spine", "branch", "column", "tap", "gate", "leaf") if not counts[kind]]
missing += [name for name, value in (("design", design), ("die", die), ("port", port), ("sram", srams))
            if not value]
if missing:
    sys.exit(f"clock_picture: {arguments.dump} has no {', '.join(missing)}")
print(f"clock_picture: {design}, die {die.width():.3f} x {die.height():.3f} um, {len(cells)} tree cells, "
      f"{len(wires)} wires, {len(registers)} registers")

# Scale the legend in pixels: the die takes the width left beside it
# The view writes text in its own bitmap font, whose size 2 takes 17 pixels a line.
legend_width, margin = 330, 12
scale = (arguments.width - legend_width - 3 * margin) / die.width()
pixel = 1 / scale
line = 17 * pixel

# Build a cell with a layer for each colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
numbers = {name: number for number, (name, *_) in enumerate(LAYERS, 1)}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}


def write(text, point, alignment=db.HAlign.HAlignLeft):
    label = db.DText(text, db.DTrans(point), line, 0)
    label.halign, label.valign = alignment, db.VAlign.VAlignTop
    top.shapes(layers["text"]).insert(label)


def outline(box, width):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    top.shapes(layers["frame"]).insert(db.DPath(corners, width))


def marker(layer, centre, size):
    top.shapes(layers[layer]).insert(db.DBox(centre, centre).enlarged(size / 2 * pixel, size / 2 * pixel))


def triangle(centre, size, direction=1):
    half = direction * size / 2 * pixel
    corners = [centre + db.DVector(-half, -half), centre + db.DVector(half, -half), centre + db.DVector(0, half)]
    top.shapes(layers["port"]).insert(db.DPolygon(corners))


# Draw the registers as faint dots and the SRAMs dark
for point in registers:
    marker("register", point, 2)
for box in srams:
    top.shapes(layers["sram"]).insert(box)

# Draw each wire from its driver pin to its load pin
# Trunk wires bend once, first along the driver's column, as the trunk is routed; the others are drawn straight.
for driver, load, start, end in wires:
    layer = wire_layer(driver, load)
    if layer in ("trunk_wire", "column_wire"):
        corner = db.DPoint(start.x, end.y)
        top.shapes(layers[layer]).insert(db.DEdge(start, corner))
        top.shapes(layers[layer]).insert(db.DEdge(corner, end))
    else:
        top.shapes(layers[layer]).insert(db.DEdge(start, end))

# Draw the tree cells over the wires, and the port as a triangle pointing into the die
for kind, point in cells:
    layer, size = CELLS[kind]
    marker(layer, point, size)
inward = 1 if port.y - die.bottom < die.top - port.y else -1
triangle(port, 20, inward)
write("clk", db.DPoint(port.x + 15 * pixel, port.y + (-0.2 if inward > 0 else 1.2) * line))
outline(die, 2 * pixel)

# Draw the title above the die
write(f"{design} clock tree, {arguments.title}", db.DPoint(die.center().x, die.top + 24 * pixel),
      db.HAlign.HAlignCenter)

# Legend rows: marker, wire drawn to it, text with counts
LEGEND = [
    ("port", 16, None, "clock port clk"),
    ("trunk_marker", 14, "trunk_wire",
     f"root, riser, spine,\nbranches: {counts['root']} + {counts.get('riser', 0)} + {counts['spine']}\n+ "
     f"{counts['branch']} buffers"),
    ("trunk_marker", 11, "column_wire", f"column halves, {counts['column']}\nclock_trunk_column<N>_*"),
    ("tap_marker", 10, "column_wire", f"lead buffers, {counts['lead']}\nclock_trunk_lead*"),
    ("tap_marker", 8, "column_wire", f"taps, {counts['tap']}\nclock_trunk_tap*"),
    ("gate_marker", 6, "gate_wire", f"clock gates, {counts['gate']}\nICG* cells"),
    ("leaf_marker", 4, "leaf_wire",
     f"leaf, stage and fan\nbuffers, {counts['leaf']} + {counts['stage']} + {counts['fan']}"),
    ("edge_marker", 6, "port_wire", f"edge buffers, {counts['edge']}\nclock_edge_*"),
    ("port_marker", 4, "port_wire",
     f"port balance cells\n{counts['port_buffer']} port_clock_*\n{counts['port_gate']} port_gate_copy_*"),
    ("other_marker", 4, "other_wire", f"other clock cells, {counts['other']}"),
    ("register", 3, None, f"registers, {len(registers)}\nwires to them not drawn"),
    ("sram", 20, None, f"SRAM macros, {len(srams)}"),
]
x = die.right + margin * pixel
y = die.top
for layer, size, wire, text in LEGEND:
    centre = db.DPoint(x + 1.1 * line, y - line)
    if wire:
        top.shapes(layers[wire]).insert(db.DEdge(db.DPoint(x, centre.y), db.DPoint(x + 2.2 * line, centre.y)))
    if layer == "port":
        triangle(centre, size)
    else:
        marker(layer, centre, size)
    write(text, db.DPoint(x + 3 * line, y + 0.1 * line))
    y -= (text.count("\n") + 1.8) * line

# Render the cell with one layer per colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
for name, fill, frame, width in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save the die, title and legend
bottom = min(y, die.bottom - 1.2 * line)
frame = (die + db.DPoint(x + legend_width * pixel, bottom) + db.DPoint(x, die.top + 30 * pixel))
frame = frame.enlarged(margin * pixel, margin * pixel)
height = round(arguments.width * frame.height() / frame.width())
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 1, 0, frame, False)
print(f"clock_picture: wrote {arguments.picture}, {arguments.width} x {height} px")
