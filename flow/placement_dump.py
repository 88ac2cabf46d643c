# Placement dump for the layout picture

import os
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: placement_dump.py ODB DUMP")
database_path, dump_path = sys.argv[1:3]
if not os.path.isfile(database_path):
    sys.exit(f"placement_dump: no database {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"placement_dump: {database_path} holds no placed block")
block = database.getChip().getBlock()

# Instance name stems of the units, after flattening
UNITS = ["u_cascade", "u_power_lane", "u_map", "u_detector", "g_tracker", "u_rotator", "u_pkt_rx", "u_ers_tx",
         "u_regfile"]


def unit_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "sram"
    if inst.getName().startswith("spare_g"):
        return "spare"
    if master.getName().startswith("ICG"):
        return "clock_gate"

    # Only registers keep their unit's name after flattening, so logic is drawn in grey
    if not master.isSequential():
        return "logic"
    stem = inst.getName().split(".")[0]
    return next((unit for unit in UNITS if stem.startswith(unit)), "logic")


# Write one line per placed instance: unit and box in microns
scale = block.getDbUnitsPerMicron()
counts = dict.fromkeys(UNITS + ["clock_gate", "sram"], 0)
with open(dump_path, "w") as dump:
    die = block.getDieArea()
    dump.write(f"design {block.getName()}\n")
    dump.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.isFiller():
            continue
        if not inst.isPlaced():
            sys.exit(f"placement_dump: {inst.getName()} is not placed in {database_path}")
        unit = unit_of(inst)
        counts[unit] = counts.get(unit, 0) + 1
        box = inst.getBBox()
        dump.write(f"{unit} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")

# Check that every unit has registers in the block
missing = [unit for unit, count in counts.items() if count == 0 and unit != "spare"]
if missing:
    sys.exit(f"placement_dump: no instances of {', '.join(missing)} in {database_path}")
print("placement_dump:", ", ".join(f"{unit} {count}" for unit, count in counts.items()))
print("placement_dump: wrote", dump_path)
