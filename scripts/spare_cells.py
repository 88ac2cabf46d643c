#!/usr/bin/python3
"""Spare cell groups of the final layout: count, content, wiring, area share and reach.

Each group that flow/spares.py makes (cells named spare_g<NN>_<kind><i>) must be whole: its kinds and counts as in
the specification's plan (Spare cells), every logic input on one of the group's tie cells and every logic output
open, every input of the spare clock gate tied as well, the spare flops' data inputs tied, their shift enables on
scan_en, their shift inputs and outputs on a scan chain, and their clock coming up through the tree's buffers from
the clock port. The check then reports the spare cells by kind, their share of the placed standard-cell area
(between 1% and 3%) and the largest Manhattan distance from any register to the centre of the nearest whole group
(at most 25 um). --drop-group removes one group from the database in memory before the check, to see it fail.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb  # noqa: F401
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit", __file__, *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checks_common import Check, build_folder, repo_path  # noqa: E402

# Kind: (cell function as the master name begins, count), as flow/spares.py builds a group
CONTENT = {
    "ff": ("SDFH", 2), "icg": ("ICG", 1), "hb": ("HB", 2), "inv": ("INV", 2), "nand": ("NAND2", 2),
    "nor": ("NOR2", 2), "aoi": ("AOI22", 1), "oai": ("OAI22", 1), "ao": ("AO22", 2), "xor": ("XOR2", 2),
    "tie": ("TIELO", 3),
}
LOGIC = ("icg", "hb", "inv", "nand", "nor", "aoi", "oai", "ao", "xor")
NAME = re.compile(r"spare_g(\d+)_([a-z]+)(\d+)")
REACH_UM = 25.0
SHARE = (0.01, 0.03)
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/final.odb", help="final database")
    parser.add_argument("--out", default=None, help="build folder (default /var/cache/gladstone/build/checks)")
    parser.add_argument("--plan", default="build/flow/reports/spare_plan.txt", help="the spare stage's plan")
    parser.add_argument("--drop-group", type=int, default=None, help="remove this group first (a bad input)")
    return parser.parse_args()


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver(net):
    return next((term for term in net.getITerms() if term.isOutputSignal()), None)


def traces_to(net, target, limit=64):
    """Whether the net reaches target (an instance, or 'port NAME') up through buffers and inverters."""
    for _ in range(limit):
        if net is None:
            return False
        if isinstance(target, str) and any(term.getName() == target for term in net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        inst = source.getInst()
        if not isinstance(target, str) and inst.getName() == target.getName():
            return True
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return False
        net = inst.findITerm("A").getNet()
    return False


def on_clock_tree(net):
    """Whether a clock input's net reaches the clk port through the tree's buffers."""
    return traces_to(net, "clk")


def main():
    options = arguments()
    check = Check("spare_cells")
    database = check.need(repo_path(options.odb), "database")
    folder = build_folder(options.out, "")
    check.say(f"database {database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    if block is None:
        check.cannot(f"{database} holds no block")
    dbu = block.getDbUnitsPerMicron()

    if options.drop_group is not None:
        dropped = [inst for inst in block.getInsts()
                   if (match := NAME.fullmatch(inst.getName())) and int(match.group(1)) == options.drop_group]
        if not dropped:
            check.cannot(f"no group {options.drop_group} to drop")
        for inst in dropped:
            # The spare stage marks the logic and its tie nets dont_touch, which odb enforces on removal
            inst.setDoNotTouch(False)
            for term in inst.getITerms():
                if term.getNet() is not None:
                    term.getNet().setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        check.say(f"bad input: group {options.drop_group} removed in memory ({len(dropped)} cells)")

    # The groups that the spare stage planned
    plan_path = check.need(repo_path(options.plan), "spare plan")
    planned = set()
    for line in plan_path.read_text().splitlines()[1:]:
        match = re.fullmatch(r"g(\d+) \S+ \S+", line.strip())
        if not match:
            check.cannot(f"unparsed line in {plan_path}: {line}")
        planned.add(int(match.group(1)))
    if not planned:
        check.cannot(f"{plan_path} plans no group")

    # Gather the groups, the registers and the placed standard-cell area
    groups = defaultdict(lambda: defaultdict(list))
    registers = []
    cell_area = 0.0
    spare_area = 0.0
    by_master = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if not PHYSICAL.match(master.getName()):
            cell_area += area
        match = NAME.fullmatch(inst.getName())
        if match:
            groups[int(match.group(1))][match.group(2)].append(inst)
            spare_area += area
            by_master[master.getName()] += 1
            continue
        if master.isSequential() and not master.getName().startswith("ICG"):
            registers.append(inst)
    if not groups:
        check.failed("no spare cells in the database")
    if not registers:
        check.cannot("no registers found")

    # Judge each group whole or not
    problems = [f"group {number:02d} of the plan is missing" for number in sorted(planned - set(groups))]
    problems += [f"group {number:02d} is not in the plan" for number in sorted(set(groups) - planned)]
    whole = {}
    for number in sorted(groups):
        kinds = groups[number]
        faults = []
        for kind, (function, count) in CONTENT.items():
            cells = kinds.get(kind, [])
            if len(cells) != count:
                faults.append(f"{len(cells)} {kind} for {count}")
            for inst in cells:
                if not inst.getMaster().getName().startswith(function):
                    faults.append(f"{inst.getName()} is {inst.getMaster().getName()}")
        for kind in kinds:
            if kind not in CONTENT:
                faults.append(f"unknown kind {kind}")
        if not faults:
            ties = {inst.findITerm("L").getNet().getName() for inst in kinds["tie"] if inst.findITerm("L").getNet()}
            for kind in LOGIC:
                for inst in kinds[kind]:
                    for term in inst.getITerms():
                        if term.isInputSignal() and (term.getNet() is None or term.getNet().getName() not in ties):
                            faults.append(f"{inst.getName()}/{term.getMTerm().getName()} is not tied")
                        if term.isOutputSignal() and term.getNet() is not None \
                                and len(list(term.getNet().getITerms())) > 1:
                            faults.append(f"{inst.getName()}/{term.getMTerm().getName()} is not open")
            for flop in kinds["ff"]:
                data = flop.findITerm("D").getNet()
                if data is None or data.getName() not in ties:
                    faults.append(f"{flop.getName()}/D is not tied")
                if not on_clock_tree(flop.findITerm("CLK").getNet()):
                    faults.append(f"{flop.getName()}/CLK is not on the clock tree")
                if flop.findITerm("SI").getNet() is None or flop.findITerm("QN").getNet() is None:
                    faults.append(f"{flop.getName()} is not on a scan chain")
                if not traces_to(flop.findITerm("SE").getNet(), "scan_en"):
                    faults.append(f"{flop.getName()}/SE is not on scan_en")
        if faults:
            problems.append(f"group {number:02d}: " + "; ".join(faults[:4]))
            continue
        points = [centre(inst, dbu) for cells in kinds.values() for inst in cells]
        whole[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points),
                         max(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p in points for q in points))

    # Reach: every register to the nearest whole group
    worst = (0.0, None)
    out_of_reach = 0
    if whole:
        for inst in registers:
            x, y = centre(inst, dbu)
            distance = min(abs(x - gx) + abs(y - gy) for gx, gy, _ in whole.values())
            if distance > worst[0]:
                worst = (distance, inst.getName())
            if distance > REACH_UM:
                out_of_reach += 1
    share = spare_area / cell_area
    spread = max((span for _, _, span in whole.values()), default=0.0)

    lines = [f"Spare cell groups in {database}", "",
             f"groups                 {len(groups)} of {len(planned)} planned ({len(whole)} whole)",
             f"spare cells            {sum(by_master.values())}",
             f"spare cell area        {spare_area:.1f} um2 of {cell_area:.1f} um2 placed standard-cell area "
             f"({100 * share:.2f}%, limits {100 * SHARE[0]:.0f}% to {100 * SHARE[1]:.0f}%)",
             f"largest distance       {worst[0]:.1f} um, register {worst[1]} to the nearest whole group's centre "
             f"(Manhattan; limit {REACH_UM:.0f} um); {out_of_reach} registers beyond",
             f"largest group spread   {spread:.1f} um between two cells of one group (Manhattan)",
             "", "cells by master:"]
    lines += [f"  {master:<28} {count:>6}" for master, count in sorted(by_master.items())]
    lines += ["", f"groups that are not whole: {len(problems)}"] + [f"  {line}" for line in problems]
    lines += ["", "group centres (um):"]
    lines += [f"  g{number:02d} {x:8.1f} {y:8.1f}" for number, (x, y, _) in sorted(whole.items())]
    name = "spare_cells.txt" if options.drop_group is None else f"spare_cells_drop{options.drop_group}.txt"
    (folder / name).write_text("\n".join(lines) + "\n")
    for line in lines[2:7]:
        check.say(line)

    figure = (f"{len(whole)} of {len(planned)} planned groups whole, {sum(by_master.values())} cells, {100 * share:.2f}% of the "
              f"cell area, largest register distance {worst[0]:.1f} um")
    if problems:
        for line in problems[:5]:
            check.say(f"  {line}")
        check.failed(figure)
    if not SHARE[0] <= share <= SHARE[1] or worst[0] > REACH_UM:
        check.failed(figure)
    check.passed(figure)


if __name__ == "__main__":
    main()
