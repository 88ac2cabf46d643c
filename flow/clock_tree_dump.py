# Clock tree dump for the clock picture

import os
import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: clock_tree_dump.py ODB DUMP")
database_path, dump_path = sys.argv[1:3]
if not os.path.isfile(database_path):
    sys.exit(f"clock_tree_dump: no database {database_path}")

# Check the header before reading, as read_db aborts OpenROAD with a stack trace on any other file
with open(database_path, "rb") as header:
    if header.read(8) != b"EHTABDAN":
        sys.exit(f"clock_tree_dump: {database_path} is not an OpenDB database")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"clock_tree_dump: {database_path} holds no placed block")
block = database.getChip().getBlock()
port = block.findBTerm("clk")
if port is None or port.getNet() is None:
    sys.exit(f"clock_tree_dump: {database_path} has no clock port clk")
if block.findInst("clock_trunk_root") is None:
    sys.exit(f"clock_tree_dump: {database_path} has no clock_trunk_root, so its clock tree is not a trunk")

# Instance name patterns of the tree, in the order they are tried
KINDS = [
    ("root", r"clock_trunk_root$"),
    ("riser", r"clock_trunk_riser$"),
    ("spine", r"clock_trunk_spine($|_)"),
    ("branch", r"clock_trunk_branch_"),
    ("column", r"clock_trunk_column\d"),
    ("lead", r"clock_trunk_lead\d"),
    ("tap", r"clock_trunk_tap\d"),
    ("stage", r"clock_trunk_stage(\d|_spare_g)"),
    ("leaf", r"clock_trunk_leaf(\d|_spare_g)"),
    ("fan", r"clock_trunk_fan\d"),
    ("edge", r"clock_edge_"),
    ("port_gate", r"port_gate_copy_"),
    ("port_buffer", r"port_clock_"),
]
scale = block.getDbUnitsPerMicron()


def kind_of(inst):
    for kind, pattern in KINDS:
        if re.match(pattern, inst.getName()):
            return kind
    master = inst.getMaster()
    if master.getName().startswith("ICG"):
        return "gate"
    if master.isBlock():
        return "sram"
    if master.isSequential():
        return "register"

    # Any other cell on a clock net, such as a buffer from timing repair, is drawn as a tree cell
    return "other"


def point(term):
    found, x, y = term.getAvgXY()
    if not found:
        x, y = term.getInst().getLocation()
    return x / scale, y / scale


def outputs(inst):
    return [term for term in inst.getITerms() if term.getIoType() == "OUTPUT" and term.getNet() is not None]


# Walk the clock nets down from the port
# A register or SRAM ends a path, and every other cell passes the clock on through its outputs.
cells, wires, registers = {}, [], []
port_box = port.getBBox()
port_point = ((port_box.xMin() + port_box.xMax()) / 2 / scale, (port_box.yMin() + port_box.yMax()) / 2 / scale)
pending = [(port.getNet(), "port", port_point)]
seen = set()
while pending:
    net, driver_kind, driver_point = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for term in net.getITerms():
        if term.getIoType() != "INPUT":
            continue
        inst = term.getInst()
        kind = kind_of(inst)
        x, y = point(term)
        if kind == "register":
            registers.append((x, y))
            continue
        wires.append((driver_kind, kind, *driver_point, x, y))
        if kind == "sram" or inst.getName() in cells:
            continue
        if not inst.isPlaced():
            sys.exit(f"clock_tree_dump: {inst.getName()} is not placed in {database_path}")
        box = inst.getBBox()
        cells[inst.getName()] = (kind, (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
        for out in outputs(inst):
            pending.append((out.getNet(), kind, point(out)))

# Check that the walk found the trunk
counts = {}
for kind, _, _ in cells.values():
    counts[kind] = counts.get(kind, 0) + 1
missing = [kind for kind in ("root", "spine", "branch", "column", "tap", "gate", "leaf") if kind not in counts]
if missing:
    sys.exit(f"clock_tree_dump: no {', '.join(missing)} below the clock port in {database_path}")

# Write the die, SRAMs, port, tree cells, wires and registers in microns
with open(dump_path, "w") as dump:
    die = block.getDieArea()
    dump.write(f"design {block.getName()}\n")
    dump.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            dump.write(f"sram {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
    dump.write(f"port {port_point[0]} {port_point[1]}\n")
    for name, (kind, x, y) in cells.items():
        dump.write(f"cell {kind} {x} {y} {name}\n")
    for driver_kind, load_kind, x1, y1, x2, y2 in wires:
        dump.write(f"wire {driver_kind} {load_kind} {x1} {y1} {x2} {y2}\n")
    for x, y in registers:
        dump.write(f"register {x} {y}\n")
counts["register"] = len(registers)
print("clock_tree_dump:", ", ".join(f"{kind} {count}" for kind, count in counts.items()))
print("clock_tree_dump: wrote", dump_path)
