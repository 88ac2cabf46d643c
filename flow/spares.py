"""Spare cell groups for metal-only changes.

Run after global placement and before the scan stitch (flow/flow.mk). Each group is made of the cells in GROUP, set
down as a cluster at a point of a grid over the standard-cell rows, with further groups wherever a register would
otherwise lie more than PLAN_REACH_UM from one, and a tighter reach for the control units and the port registers.
Every logic input is tied low through the group's tie cells, every output is left open. The spare flops are the
scan flops that the rest use: their data input is tied, their shift enable is on scan_en, the stitch puts them on
the chains, and their clock pins go on the clock net, where the tree stage gives each group a leaf buffer of its
own (flow/clock_trunk.tcl). The spare clock gate has every input tied, its clock input too, and its output open.
The specification describes the plan (Spare cells).

Cells are named spare_g<NN>_<kind><i> and their tie nets spare_g<NN>_low<i> (a net may not share a cell's name in
Verilog); scripts/spare_cells.py, the scan stitch, the tree stage and the pictures find the groups by these names.
"""

import math
import re
import sys

import odb
from openroad import Design, Tech

# One group: kind, master, count
GROUP = [
    ("ff", "SDFHx1_ASAP7_75t_L", 2),
    ("icg", "ICGx1_ASAP7_75t_L", 1),
    ("hb", "HB1xp67_ASAP7_75t_L", 2),
    ("inv", "INVx1_ASAP7_75t_L", 2),
    ("nand", "NAND2x1_ASAP7_75t_L", 2),
    ("nor", "NOR2x1_ASAP7_75t_L", 2),
    ("aoi", "AOI22x1_ASAP7_75t_L", 1),
    ("oai", "OAI22x1_ASAP7_75t_L", 1),
    ("ao", "AO22x1_ASAP7_75t_L", 2),
    ("xor", "XOR2x1_ASAP7_75t_L", 2),
    ("tie", "TIELOx1_ASAP7_75t_L", 3),
]
TIE_LOADS = 13              # at most this many inputs on one tie cell, under the flow's fanout limit of 24
GRID_UM = 30.0              # pitch of the base grid
PLAN_REACH_UM = 21.0        # reach of the plan, register to group centre, Manhattan; the limit is 25 um after legalizing
CONTROL_REACH_UM = 15.0     # tighter reach for the control units and the port registers
CONTROL_UNITS = ("u_regfile.", "u_pkt_rx.", "u_ers_tx.")
MIN_SPACING_UM = 8.0        # two grid points closer than this are one
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+")


def centre(block, inst):
    box = inst.getBBox()
    dbu = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def rows(block):
    """Row segments as (x_min, x_max, y_bottom) in microns."""
    dbu = block.getDbUnitsPerMicron()
    result = []
    for row in block.getRows():
        box = row.getBBox()
        result.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu))
    if not result:
        sys.exit("spares: no rows")
    return result


def snap(segments, x, y, margin=3.0):
    """Nearest point on a row, at least margin from the row's ends, as (x, row bottom)."""
    best = None
    for x_min, x_max, bottom in segments:
        if x_max - x_min < 2 * margin:
            continue
        px = min(max(x, x_min + margin), x_max - margin)
        distance = abs(px - x) + abs(bottom + 0.135 - y)
        if best is None or distance < best[0]:
            best = (distance, px, bottom)
    return best[1], best[2]


def is_port_register(inst):
    """A flop whose data input or output shares a net with a port."""
    for name in ("D", "QN"):
        term = inst.findITerm(name)
        net = term.getNet() if term is not None else None
        if net is not None and list(net.getBTerms()):
            return True
    return False


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def plan(block):
    segments = rows(block)
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    registers = []
    for inst in block.getInsts():
        if SCAN_FLOP.fullmatch(inst.getMaster().getName()):
            name = inst.getName()
            tight = name.startswith(CONTROL_UNITS) or is_port_register(inst)
            registers.append((centre(block, inst), CONTROL_REACH_UM if tight else PLAN_REACH_UM))
    if not registers:
        sys.exit("spares: no scan flops found")

    # Base grid over the core, each point moved onto the nearest row
    points = []
    x0, y0, x1, y1 = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
    columns = max(1, round((x1 - x0) / GRID_UM))
    lines = max(1, round((y1 - y0) / GRID_UM))
    for i in range(columns):
        for j in range(lines):
            x = x0 + (i + 0.5) * (x1 - x0) / columns
            y = y0 + (j + 0.5) * (y1 - y0) / lines
            point = snap(segments, x, y)
            if all(manhattan(point, other) >= MIN_SPACING_UM for other in points):
                points.append(point)
    base = len(points)

    # More groups where a register is out of reach, the worst first
    while True:
        worst = None
        for position, reach in registers:
            distance = min(manhattan(position, point) for point in points)
            if distance > reach and (worst is None or distance - reach > worst[0]):
                worst = (distance - reach, position)
        if worst is None:
            break
        points.append(snap(segments, *worst[1]))
    print(f"spares: {len(points)} groups, {base} on the {GRID_UM:.0f} um grid, {len(points) - base} added for reach")
    return points


def create(block, points):
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    _, scan_enable = (block.findBTerm("scan_en"), block.findBTerm("scan_en").getNet())
    clock = block.findBTerm("clk").getNet()
    if scan_enable is None or clock is None:
        sys.exit("spares: scan_en or clk has no net")
    masters = {}
    for _, master_name, _ in GROUP:
        master = db.findMaster(master_name)
        if master is None:
            sys.exit(f"spares: no master {master_name}")
        masters[master_name] = master
    area = 0.0
    cells = 0
    for number, (x, bottom) in enumerate(points):
        prefix = f"spare_g{number:02d}"
        insts = {}
        for kind, master_name, count in GROUP:
            for index in range(count):
                inst = odb.dbInst_create(block, masters[master_name], f"{prefix}_{kind}{index}")
                if inst is None:
                    sys.exit(f"spares: could not create {prefix}_{kind}{index}")
                insts.setdefault(kind, []).append(inst)
                area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                cells += 1

        # Supplies
        for inst in [inst for group in insts.values() for inst in group]:
            for iterm in inst.getITerms():
                if iterm.getSigType() == "POWER":
                    iterm.connect(block.findNet("VDD"))
                elif iterm.getSigType() == "GROUND":
                    iterm.connect(block.findNet("VSS"))

        # Tie every logic input low, at most TIE_LOADS to a tie cell: the spare gate's clock, enable and test
        # enable as well, and the spare flops' data inputs
        ties = []
        for index, tie in enumerate(insts["tie"]):
            net = odb.dbNet_create(block, f"{prefix}_low{index}")
            tie.findITerm("L").connect(net)
            ties.append(net)
        tied = []
        for kind in ("ff", "icg", "hb", "inv", "nand", "nor", "aoi", "oai", "ao", "xor"):
            for inst in insts[kind]:
                for iterm in inst.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    if kind == "ff" and iterm.getMTerm().getName() != "D":
                        continue
                    tied.append(iterm)
        if len(tied) > TIE_LOADS * len(ties):
            sys.exit(f"spares: {len(tied)} tied inputs for {len(ties)} tie cells")
        for index, iterm in enumerate(tied):
            iterm.connect(ties[index // TIE_LOADS])

        # The spare flops on the clock net, shift enable on scan_en
        # Their clock runs in function too: the sign-off equivalence check left every spare flop undecided whose
        # clock was gated off in function (trial T15), and proves one whose next state is its tied data input.
        for flop in insts["ff"]:
            flop.findITerm("CLK").connect(clock)
            flop.findITerm("SE").connect(scan_enable)

        # Set the cluster down in three rows about the point; detailed placement legalizes it
        order = [inst for kind, _, _ in GROUP for inst in insts[kind]]
        row_width = sum(inst.getMaster().getWidth() for inst in order) / 3.0
        cursor = [0, 0, 0]
        for inst in order:
            row = min(range(3), key=lambda r: cursor[r])
            left = int(x * dbu - row_width / 2) + cursor[row]
            y = int((bottom + (row - 1) * 0.27) * dbu)
            inst.setLocation(left, y)
            inst.setPlacementStatus("PLACED")
            cursor[row] += inst.getMaster().getWidth()

        # Repair and the tree must leave the logic, gate, delay cells and ties alone; the flops stay free for the tree
        for kind in ("icg", "hb", "inv", "nand", "nor", "aoi", "oai", "ao", "xor", "tie"):
            for inst in insts[kind]:
                inst.setDoNotTouch(True)
        for net in ties:
            net.setDoNotTouch(True)
    print(f"spares: {cells} cells in {len(points)} groups, {area:.1f} um2")


def write_plan(path, points):
    lines = [f"spare plan: {len(points)} groups, point of each group (um, x and row bottom)"]
    lines += [f"g{number:02d} {x:.3f} {bottom:.3f}" for number, (x, bottom) in enumerate(points)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    source, target, plan_path = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    if any(inst.getName().startswith("spare_g") for inst in block.getInsts()):
        sys.exit("spares: the database already holds spare cells")
    points = plan(block)
    create(block, points)
    write_plan(plan_path, points)
    design.writeDb(target)


if __name__ == "__main__":
    main()
