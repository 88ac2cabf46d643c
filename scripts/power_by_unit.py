#!/usr/bin/python3
"""Standard-cell power by unit."""

import argparse
import csv
import json
import re
from concurrent.futures import ThreadPoolExecutor

from checks_common import Check, build_folder, liberty_files, netlist_flavours, repo_path, tcl_path, write_netlist
from power_by_load import GROUPS, MIN_ANNOTATED, RUNS, SRAM_MASTER, power_script, read_report, sram_estimates

TOP = "gladstone_icu"
TOP_ROW = "top-level logic"
CLOCK_ROW = "clock tree"
UNGATED_ROW = "clock tree, ungated"
GATED_ROW = "clock tree, behind gates"
PORT_ROW = "input ports"
HOLD_ROW = "hold buffers"
REPAIR_ROW = "other flow cells"
PHYSICAL_ROW = "tap and filler cells"

# Cells that the flow adds, by the names that its steps give them
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf|clock_trunk_|clock_edge_|port_clock_leaf_|port_clock_delay_|port_gate_copy_)")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(place|rebuffer|split|clone|wire|max_|input|output|load_slew|fanout)\d+$")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# OpenSTA sums its design report in single precision over about 736,000 cells, so the unit totals, summed in
# double precision, can differ from it by a few microwatts.
TOLERANCE = 2e-4

# Flatten the hierarchical netlist as synthesis does, once with its names and once with the kept ones
FLATTEN = """\
read_json {hier}
hierarchy -top {top}
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
write_verilog -noattr -noexpr -nohex -nodec {renamed}
write_verilog -noattr -noexpr -nohex -nodec -norename {kept}
"""

# Dump each instance's power after the design report, with an end line
INSTANCE_DUMP = """
# Write the power of every instance
set scene [sta::cmd_scene]
set dump [open {dump} w]
set count 0
foreach cell [get_cells *] {{
  set power [sta::instance_power $cell $scene]
  puts $dump "[get_full_name $cell] [get_property $cell ref_name] [format {{%.9e %.9e %.9e %.9e}} {{*}}$power]"
  incr count
}}
puts $dump "end $count"
close $dump
puts "instances written: $count"
"""

# Instances, pins and input ports of the written netlist
INSTANCE_BLOCK = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+|" + SRAM_MASTER + r")\s+(\S+)\s*\((.*?)\);",
                            re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INPUT_PORT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", re.MULTILINE)
OUTPUT_PINS = {"Y", "GCLK", "QN", "H", "L", "rd_out"}

INSTANCE_LINE = re.compile(r"^(\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
CELL_LINE = re.compile(r"^\s+([A-Za-z]\w*_ASAP7_75t_\w+|" + SRAM_MASTER + r")\s+(\S+)\s+\(", re.MULTILINE)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build",
                        help="build folder with flow/final.odb, flow/final.spef, flow/synth.v, flow/synth_hier.json "
                             "and the activity files in checks/power_by_load/")
    parser.add_argument("--out", default=None, help="folder for the results (default the build's checks folder)")
    parser.add_argument("--jobs", type=int, default=3, help="power runs at once, at most 4")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    return parser.parse_args()


def unit_of_path(path, units):
    """Top-level instance that holds a hierarchical path, or None for the top module's own cells."""
    for unit in sorted(units, key=len, reverse=True):
        if path.startswith(unit + "."):
            return unit
    return None


def hierarchy_map(check, build, folder, timeout):
    """Unit of every cell that synthesis named, from the hierarchical netlist of the same build."""
    hier = check.need(build / "flow" / "synth_hier.json", "hierarchical netlist")
    synth = check.need(build / "flow" / "synth.v", "synthesis netlist")
    with open(hier) as handle:
        modules = json.load(handle)["modules"]
    if TOP not in modules:
        check.cannot(f"no module {TOP} in {hier}")
    design = {name for name, body in modules.items() if not body.get("attributes", {}).get("blackbox")}
    units = {name: cell["type"].lstrip("\\").split("$")[0]
             for name, cell in modules[TOP]["cells"].items() if cell["type"] in design}
    if not units:
        check.cannot(f"{TOP} in {hier} holds no unit instances")

    # Flatten again and check that the result is the build's own netlist
    renamed = folder / "synth_renamed.v"
    kept = folder / "synth_kept.v"
    script = folder / "flatten.ys"
    script.write_text(FLATTEN.format(hier=hier, top=TOP, renamed=renamed, kept=kept))
    check.run(["yosys", "-q", "-l", str(folder / "flatten.log"), str(script)], folder / "flatten.out", timeout)
    if renamed.read_bytes() != synth.read_bytes():
        check.cannot(f"flattening {hier} does not give {synth}, so its cell names cannot be traced")
    pairs = list(zip(CELL_LINE.findall(renamed.read_text()), CELL_LINE.findall(kept.read_text())))
    if not pairs or any(short[0] != long[0] for short, long in pairs):
        check.cannot(f"the cells of {renamed} and {kept} do not pair up")

    # Strip the flattening marks from the kept names
    cells = {}
    for (_, short), (_, long) in pairs:
        path = long.removeprefix("\\").removeprefix("$flatten").replace("\\", "")
        cells[short.removeprefix("\\")] = unit_of_path(path, units)
    check.say(f"{len(cells)} synthesis cells traced to {len(units)} unit instances through {hier.name}")
    return cells, units


def classify(name, master, cells, units):
    """Row of one placed instance, or None if its name is not known."""
    if PHYSICAL_MASTERS.match(master):
        return PHYSICAL_ROW
    if name in cells:
        return cells[name] or TOP_ROW
    unit = unit_of_path(name, units)
    if unit:
        return unit

    # Tie cells that repair splits off are named after their load
    load = re.fullmatch(r"(.+)_\d+", name)
    if load and load.group(1) in cells and master.startswith("TIE"):
        return cells[load.group(1)] or TOP_ROW
    if CLOCK_NAMES.match(name):
        return CLOCK_ROW
    if HOLD_NAMES.match(name):
        return HOLD_ROW
    if REPAIR_NAMES.match(name):
        return REPAIR_ROW
    return None


class Connections:
    """Drivers of the nets of a flat netlist, for tracing a cell back to its source."""

    def __init__(self, check, netlist_text):
        self.pins = {}
        self.drivers = {}
        for master, name, body in INSTANCE_BLOCK.findall(netlist_text):
            pins = {}
            for pin, value in PIN.findall(body):
                nets = [net.strip().removeprefix("\\") for net in value.strip().strip("{}").split(",")]
                pins[pin] = [net for net in nets if net]
            name = name.removeprefix("\\")
            self.pins[name] = (master, pins)
            for pin in OUTPUT_PINS & set(pins):
                for net in pins[pin]:
                    self.drivers[net] = name
        self.ports = set(INPUT_PORT.findall(netlist_text))
        if not self.pins or not self.ports:
            check.cannot("no instances or no input ports in the written netlist")

    def source(self, name, verdict):
        """First verdict up the single-input chain from a cell, None where the chain ends or forks."""
        seen = set()
        while name not in seen:
            seen.add(name)
            master, pins = self.pins[name]
            inputs = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
            if master.startswith("ICG"):
                inputs = pins.get("CLK", [])
            if len(inputs) != 1:
                return None
            driver = self.drivers.get(inputs[0])
            if driver is None:
                return PORT_ROW if inputs[0].split("[")[0] in self.ports else None
            result = verdict(driver)
            if result:
                return result
            name = driver
        return None


def clock_side(check, connections, name):
    """Whether a clock-tree cell is fed from the clock port directly or from a clock gate."""
    def verdict(driver):
        master = connections.pins[driver][0]
        if master.startswith("ICG"):
            return GATED_ROW
        if CLOCK_NAMES.match(driver):
            return None
        return f"unexpected driver {driver}"

    side = connections.source(name, verdict)
    if side == PORT_ROW:
        return UNGATED_ROW
    if side != GATED_ROW:
        check.cannot(f"cannot trace the clock input of {name}: {side or 'the chain ends or forks'}")
    return side


def read_dump(check, run, dump):
    """Power of every instance from one run's dump, which must end with its count."""
    if not dump.is_file():
        check.cannot(f"no instance power from test={run} at {dump}")
    lines = dump.read_text().splitlines()
    if not lines or not re.fullmatch(r"end \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 1:
        check.cannot(f"the instance power of test={run} in {dump} is cut short")
    rows = []
    for line in lines[:-1]:
        match = INSTANCE_LINE.match(line)
        try:
            rows.append((match.group(1), match.group(2), *[float(value) for value in match.groups()[2:]]))
        except (AttributeError, ValueError):
            check.cannot(f"unreadable line in {dump}: {line}")
    return rows


def load_figures(check, build):
    """Standard-cell totals of the build's own power-by-load report, or None without one."""
    report = build / "checks" / "power_by_load.txt"
    if not report.is_file():
        return None
    figures = {}
    for run in RUNS:
        match = re.search(rf"^{run}\s+(\d+\.\d+)\s", report.read_text(), re.MULTILINE)
        if not match:
            check.cannot(f"no {run} row in {report}")
        figures[run] = float(match.group(1))
    return figures


def main():
    options = arguments()
    check = Check("power_by_unit")
    if not 1 <= options.jobs <= 4:
        check.cannot("--jobs must be 1 to 4")
    build = repo_path(options.build)
    folder = build_folder(options.out or build / "checks", "power_by_unit")
    database = check.need(build / "flow" / "final.odb", "database")
    spef = check.need(build / "flow" / "final.spef", "SPEF")
    if spef.stat().st_mtime < database.stat().st_mtime:
        check.cannot(f"{spef} is older than {database}")
    activity = build / "checks" / "power_by_load"
    for run in RUNS:
        check.need(activity / f"{run}.saif", f"activity file of test={run}")
    check.say(f"build {build}, results in {folder}")

    # Trace the synthesis cells to their units
    cells, units = hierarchy_map(check, build, folder, options.timeout)

    # Write the netlist for the cell flavours and the SRAM access
    netlist, floating = write_netlist(check, database, folder / "netlist.v", folder)
    if floating:
        check.cannot(f"{len(floating)} ports of {database} have no net, first {floating[0]}")
    netlist_text = netlist.read_text()
    libraries = liberty_files(check, netlist_flavours(check, netlist_text))

    # Link the activity files beside the power scripts
    for run in RUNS:
        link = folder / f"{run}.saif"
        link.unlink(missing_ok=True)
        link.symlink_to(activity / f"{run}.saif")

    # Report power of each run with the dump of every instance
    check.say(f"reporting power at TT with {spef.name}, {options.jobs} runs at once")
    scripts = {}
    for run in RUNS:
        script = power_script(folder, run, database, spef, libraries, False)
        (folder / f"{run}.instances.txt").unlink(missing_ok=True)
        dump = INSTANCE_DUMP.format(dump=tcl_path(folder / f"{run}.instances.txt"))
        script.write_text(script.read_text() + dump)
        scripts[run] = script

    def report(run):
        log = check.openroad(scripts[run], folder / f"{run}.power.log", options.timeout, threads=1)
        check.say(f"test={run} power reported")
        return run, log

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        logs = dict(pool.map(report, RUNS))

    # Sum the instances by row
    netlist_names = {name.removeprefix("\\") for _, name in CELL_LINE.findall(netlist_text)}
    connections = Connections(check, netlist_text)
    known = {}
    rows = {}
    flow_cells = {}
    counts = {}
    design = {}
    for run in RUNS:
        groups, share = read_report(check, run, logs[run])
        if share < MIN_ANNOTATED:
            check.cannot(f"test={run} annotates only {100 * share:.1f}% of pins (at least {100 * MIN_ANNOTATED:.0f}%)")
        design[run] = sum(groups[group][3] for group in GROUPS)
        dumped = read_dump(check, run, folder / f"{run}.instances.txt")
        missing = netlist_names - {row[0] for row in dumped}
        if missing:
            check.cannot(f"{len(missing)} netlist cells have no power in test={run}, first {sorted(missing)[0]}")
        for name, master, internal, switching, leakage, total in dumped:
            if master == SRAM_MASTER:
                continue
            if name not in known:
                known[name] = classify(name, master, cells, units)
                if known[name] is None:
                    check.cannot(f"no unit for cell {name} ({master})")
                if known[name] == CLOCK_ROW:
                    known[name] = clock_side(check, connections, name)
            row = known[name]
            if row in (HOLD_ROW, REPAIR_ROW):
                flow_cells.setdefault(name, {})[run] = total
            sums = rows.setdefault(row, {other: [0.0] * 4 for other in RUNS})
            sums[run] = [a + b for a, b in zip(sums[run], [internal, switching, leakage, total])]
            if run == RUNS[0]:
                counts[row] = counts.get(row, 0) + 1

    # Compare the totals with the design report and the build's own power by load
    totals = {run: sum(row[run][3] for row in rows.values()) for run in RUNS}
    earlier = load_figures(check, build)
    problems = []
    for run in RUNS:
        difference = totals[run] - design[run]
        text = (f"test={run}: units sum to {1e3 * totals[run]:.4f} mW, the design report gives "
                f"{1e3 * design[run]:.4f} mW ({1e3 * difference:+.4f} mW)")
        if earlier:
            text += f", power_by_load.txt {earlier[run]:.3f} mW"
        check.say(text)
        if abs(difference) > TOLERANCE * design[run]:
            problems.append(f"test={run} units and design report differ by {1e3 * difference:+.4f} mW")
        if earlier and abs(1e3 * design[run] - earlier[run]) > 0.0005 + 1e-6:
            problems.append(f"test={run} design report {1e3 * design[run]:.4f} mW is not power_by_load's "
                            f"{earlier[run]:.3f} mW")
    if not earlier:
        check.say(f"no {build / 'checks' / 'power_by_load.txt'} to compare with")

    # Give each flow cell to the unit that drives it, for information only
    def driving_row(driver):
        row = known.get(driver) or unit_of_path(driver, units) or TOP_ROW
        return None if row in (HOLD_ROW, REPAIR_ROW) else row

    by_driver = {}
    for name, powers in flow_cells.items():
        source = connections.source(name, driving_row) or "not traced"
        sums = by_driver.setdefault(source, {run: 0.0 for run in RUNS})
        for run in RUNS:
            sums[run] += powers[run]

    # Estimate the SRAMs as power by load does, outside the totals
    srams, macro_count, _ = sram_estimates(check, netlist_text, folder)

    # Write the table, units first by their power at full load
    full = totals["workload"]
    order = sorted((unit for unit in units if unit in rows), key=lambda unit: -rows[unit]["workload"][3])
    order += [row for row in (TOP_ROW, UNGATED_ROW, GATED_ROW, HOLD_ROW, REPAIR_ROW, PHYSICAL_ROW) if row in rows]
    lines = ["Standard-cell power by unit at TT (0.7 V, 25 C), averaged over each whole bench run on the netlist",
             f"Database {database}, parasitics {spef}, activity from {activity}",
             "Synthesis cells go to the unit that held them before flattening; cells that the flow added go to "
             "the unit in their name, or to the rows of flow cells",
             "A clock-tree cell is behind gates if a clock gate lies between it and the clk port",
             "",
             f"{'unit':<26} {'module':<18} {'cells':>7} {'full mW':>9} {'partial mW':>11} {'idle mW':>9} "
             f"{'share of full':>14} {'idle leakage mW':>16}"]
    for row in order:
        module = units.get(row, "-")
        lines.append(f"{row:<26} {module:<18} {counts[row]:>7} {1e3 * rows[row]['workload'][3]:>9.3f} "
                     f"{1e3 * rows[row]['partial'][3]:>11.3f} {1e3 * rows[row]['idle'][3]:>9.3f} "
                     f"{100 * rows[row]['workload'][3] / full:>13.1f}% {1e3 * rows[row]['idle'][2]:>16.4f}")
    lines.append(f"{'total':<26} {'':<18} {sum(counts.values()):>7} {1e3 * totals['workload']:>9.3f} "
                 f"{1e3 * totals['partial']:>11.3f} {1e3 * totals['idle']:>9.3f} {100.0:>13.1f}% "
                 f"{1e3 * sum(row['idle'][2] for row in rows.values()):>16.4f}")
    lines.append(f"{'design report':<26} {'':<18} {'':>7} {1e3 * design['workload']:>9.3f} "
                 f"{1e3 * design['partial']:>11.3f} {1e3 * design['idle']:>9.3f}")
    lines.append(f"{'SRAM macros, estimate':<26} {SRAM_MASTER:<18} {macro_count:>7} "
                 f"{srams['workload']['estimate']:>9.3f} {srams['partial']['estimate']:>11.3f} "
                 f"{srams['idle']['estimate']:>9.3f}   (not in the total)")
    lines += ["", "Hold buffers and other flow cells by the unit that drives them (through other flow cells)",
              f"{'driver':<26} {'full mW':>9} {'partial mW':>11} {'idle mW':>9}"]
    for source in sorted(by_driver, key=lambda source: -by_driver[source]["workload"]):
        lines.append(f"{source:<26} {1e3 * by_driver[source]['workload']:>9.3f} "
                     f"{1e3 * by_driver[source]['partial']:>11.3f} {1e3 * by_driver[source]['idle']:>9.3f}")
    text = "\n".join(lines) + "\n"
    output = folder.parent / "power_by_unit.txt"
    output.write_text(text)
    print(text, end="")

    # Write every figure by run and component
    with open(folder.parent / "power_by_unit.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["row", "run", "internal_mW", "switching_mW", "leakage_mW", "total_mW"])
        for row in order:
            for run in RUNS:
                writer.writerow([row, run] + [f"{1e3 * value:.6f}" for value in rows[row][run]])

    figure = ", ".join(f"{run} {1e3 * totals[run]:.3f} mW" for run in RUNS) + f" in {len(order)} rows"
    if problems:
        check.failed(f"{figure}; " + "; ".join(problems))
    check.passed(figure)


if __name__ == "__main__":
    main()
