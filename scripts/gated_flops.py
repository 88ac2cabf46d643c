#!/usr/bin/python3
"""Share of flops behind a clock gate."""

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

try:
    import odb  # noqa: F401
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-threads", "1", "-python", "-exit", __file__, *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checks_common import Check, build_folder, repo_path  # noqa: E402

LIMIT = 0.92
GATE_PREFIX = "ICG"
# Cells that pass the clock on unchanged, up to its polarity
REPEATER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
MAX_DEPTH = 200


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/final.odb", help="final or synthesized database")
    parser.add_argument("--out", default=None, help="build folder (default /var/cache/gladstone/build/checks)")
    return parser.parse_args()


def clock_pin(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
    return pins[0] if len(pins) == 1 else None


def trace(net):
    """Follow a clock net towards its root: 'gated', 'port', or what stopped the walk."""
    for _ in range(MAX_DEPTH):
        if net is None:
            return "unconnected"
        if net.getBTerms():
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net.getName()}"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith(GATE_PREFIX):
            return "gated"
        if not master.startswith(REPEATER_PREFIXES):
            return f"logic {master}"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return f"logic {master}"
        net = inputs[0].getNet()
    return "too deep"


def main():
    options = arguments()
    check = Check("gated_flops")
    database = check.need(repo_path(options.odb), "database")
    folder = build_folder(options.out, "")
    check.say(f"database {database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    if block is None:
        check.cannot(f"{database} holds no block")

    # Trace every flop's clock back through buffers and inverters
    outcomes = Counter()
    masters = Counter()
    ungated = []
    spares = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock() or master.getName().startswith(GATE_PREFIX):
            continue
        # Spare flops (flow/spares.py) are counted apart: they are clocked in function and in shift, on a leaf
        # buffer of their own behind no clock gate (the specification, Spare cells)
        if inst.getName().startswith("spare_g"):
            pin = clock_pin(inst)
            spares[trace(pin.getNet()) if pin else "no clock pin"] += 1
            continue
        masters[master.getName()] += 1
        pin = clock_pin(inst)
        outcome = trace(pin.getNet()) if pin else "no clock pin"
        outcomes[outcome] += 1
        if outcome != "gated":
            ungated.append(f"{inst.getName()} ({master.getName()}): {outcome}")

    flops = sum(outcomes.values())
    if flops == 0:
        check.cannot(f"no flops in {database}")
    gated = outcomes["gated"]
    share = gated / flops
    gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(GATE_PREFIX)
                and not inst.getName().startswith("spare_g"))
    spare_gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(GATE_PREFIX)
                      and inst.getName().startswith("spare_g"))
    check.say(f"{flops} functional flops ({', '.join(f'{count} {name}' for name, count in masters.most_common())}), "
              f"{gates} clock gates")
    spare_line = (f"spare flops, counted apart: {sum(spares.values())} "
                  f"({', '.join(f'{count} {outcome}' for outcome, count in spares.most_common()) or 'none'}), "
                  f"{spare_gates} spare clock gates")
    check.say(spare_line)
    for outcome, count in outcomes.most_common():
        check.say(f"  {count:6d} {outcome}")

    # Write the summary and the flops that no gate reaches
    report = folder / "gated_flops.txt"
    lines = [f"Flops behind a clock gate in {database}", "",
             f"flops          {flops}", f"behind a gate  {gated}", f"share          {100 * share:.2f}%",
             f"limit          {100 * LIMIT:.0f}%", "", spare_line, "", "Flops whose clock reaches no gate:"]
    report.write_text("\n".join(lines + sorted(ungated)) + "\n")
    check.say(f"report {report}")

    figure = f"{gated} of {flops} flops behind a clock gate, {100 * share:.2f}% (limit at least {100 * LIMIT:.0f}%)"
    if share < LIMIT:
        check.failed(figure)
    check.passed(figure)


if __name__ == "__main__":
    main()
