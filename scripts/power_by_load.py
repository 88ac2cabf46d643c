#!/usr/bin/python3
"""Standard-cell power by load."""

import argparse
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import cell_models
from checks_common import (MACRO_LIB, PLATFORM, ROOT, SRAM_MODEL, Check, build_folder, liberty_files,
                           netlist_flavours, repo_path, tcl_path, verilator_build, write_netlist)

RUNS = ["workload", "partial", "idle"]
LIMITS = {"partial": 0.55, "idle": 0.14}
PERIOD_NS = 0.941
SCOPE = "power_top/tb/dut"
MIN_ANNOTATED = 0.95
GROUPS = ["Sequential", "Combinational", "Clock"]
SRAM_MASTER = "fakeram_256x128"
SRAM_FULL_ACCESS_MW = 1.5

TRACE_TOP = """\
// Bench wrapper that writes the activity of the design under test
module power_top;
  gladstone_icu_tb tb ();
  string path;
  initial begin
    if ($value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, tb.dut);
    end
  end
endmodule
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/final.odb", help="routed database")
    parser.add_argument("--spef", default="build/flow/final.spef", help="its extracted parasitics")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate wires from placement instead of reading the SPEF (not for sign-off)")
    parser.add_argument("--bench", default="tb/gladstone_icu_tb.sv")
    parser.add_argument("--out", default=None, help="build folder (default /var/cache/gladstone/build/checks)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation and power run")
    return parser.parse_args()


def simulate(binary, run, folder, timeout):
    """Run one bench test on the netlist; it must pass, since its activity counts only then."""
    saif = folder / f"{run}.saif"
    log = folder / f"{run}.sim.log"
    saif.unlink(missing_ok=True)
    command = [str(binary), f"+test={run}", f"+period_ns={PERIOD_NS}", f"+saif={saif}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return run, f"simulation timed out after {timeout} s (log {log})"
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text or "%Error" in text:
        return run, f"bench run test={run} did not pass on the netlist (log {log})"
    if not saif.is_file() or saif.stat().st_size == 0:
        return run, f"no activity file from test={run}"
    return run, None


def power_script(folder, run, database, spef, libraries, estimate):
    lines = ["# Read the typical views, the database and its parasitics",
             "suppress_message STA 1212"]
    lines += [f"read_liberty {tcl_path(lib)}" for lib in libraries]
    lines += [f"read_liberty {tcl_path(MACRO_LIB)}",
              f"read_db {tcl_path(database)}"]
    if estimate:
        lines += [f"source {tcl_path(PLATFORM / 'setRC.tcl')}", "estimate_parasitics -placement"]
    else:
        lines += [f"read_spef {tcl_path(spef)}"]
    lines += ["read_sdc constraints/gladstone_icu_func.sdc",
              "",
              "# Annotate the activity of the run and report power",
              f"read_saif -scope {SCOPE} {tcl_path(folder / (run + '.saif'))}",
              "report_activity_annotation",
              "report_power -digits 6",
              "",
              "# The spare cells (flow/spares.py) and their clock leaf and delay cells one by one, to report them apart",
              "set spare [get_cells -quiet {spare_g* clock_trunk_leaf_spare_g* clock_trunk_stage_spare_g*}]",
              "puts \"spare cells: [llength $spare]\"",
              "if {[llength $spare]} { report_power -instances $spare -digits 6 }"]
    script = folder / f"{run}.power.tcl"
    script.write_text("\n".join(lines) + "\n")
    return script


def read_report(check, run, text):
    """Group rows of report_power, and the share of pins with simulated activity."""
    annotated = re.search(r"^\s*saif\s+(\d+)", text, re.MULTILINE)
    missing = re.search(r"^\s*unannotated\s+(\d+)", text, re.MULTILINE)
    if not missing:
        check.cannot(f"no activity annotation summary in the {run} power log")
    annotated = int(annotated.group(1)) if annotated else 0
    share = annotated / max(1, annotated + int(missing.group(1)))
    rows = {}
    for group in GROUPS + ["Macro", "Pad", "Total"]:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if not match:
            check.cannot(f"no {group} row in the {run} power report")
        try:
            rows[group] = [float(value) for value in match.groups()]
        except ValueError:
            check.cannot(f"unreadable {group} row in the {run} power report: {match.group(0)}")
    return rows, share


def spare_power(check, run, text):
    """Internal, switching, leakage and total power of the spare cells, in watts, and their count."""
    count = re.search(r"^spare cells: (\d+)$", text, re.MULTILINE)
    if not count:
        check.cannot(f"no spare cell count in the {run} power log")
    rows = re.findall(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+((?:clock_trunk_(?:leaf|stage)_)?spare_g\S+)$", text,
                      re.MULTILINE)
    if len(rows) != int(count.group(1)):
        check.cannot(f"{len(rows)} spare cell rows in the {run} power log for {count.group(1)} spare cells")
    try:
        sums = [sum(float(row[column]) for row in rows) for column in range(4)]
    except ValueError:
        check.cannot(f"unreadable spare cell row in the {run} power log")
    return sums, len(rows)


def sram_access(netlist_text, saif):
    """Share of cycles with ce_in high, averaged over the SRAMs of the netlist, or None if unreadable."""
    macros = {name.lstrip("\\") for name in
              re.findall(rf"^\s*{SRAM_MASTER}\s+(\S+)", netlist_text, re.MULTILINE)}
    if not macros or not saif.is_file():
        return None
    high = {}
    current = None
    with open(saif, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                current = text.split()[1].replace("\\", "")
            elif current in macros and text.startswith("(ce_in "):
                match = re.match(r"\(ce_in\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)", text)
                if match:
                    high[current] = int(match.group(2)) / max(1, int(match.group(1)) + int(match.group(2)))
    if set(high) != macros:
        return None
    return sum(high.values()) / len(macros)


def sram_estimates(check, netlist_text, folder):
    """SRAM power estimate of each run: every macro at full access for the workload, scaled by access elsewhere."""
    access = {run: sram_access(netlist_text, folder / f"{run}.saif") for run in RUNS}
    count = len(re.findall(rf"^\s*{SRAM_MASTER}\s", netlist_text, re.MULTILINE))
    bound = count * SRAM_FULL_ACCESS_MW
    if any(value is None for value in access.values()) or access["workload"] <= 0:
        check.say(f"SRAM access not readable from the activity files, every load given the full-access bound "
                  f"{bound:.1f} mW")
        return {run: {"access": None, "estimate": bound} for run in RUNS}, count, False
    full = access["workload"]
    estimates = {run: {"access": access[run], "estimate": bound * access[run] / full} for run in RUNS}
    for run in RUNS:
        check.say(f"test={run}: SRAM ce_in high in {100 * estimates[run]['access']:.1f}% of cycles, "
                  f"estimate {estimates[run]['estimate']:.2f} mW (not in the shares)")
    return estimates, count, True


def main():
    options = arguments()
    check = Check("power_by_load")
    folder = build_folder(options.out, "power_by_load")
    database = check.need(repo_path(options.odb), "database")
    spef = None
    if options.estimate:
        check.say("wires estimated from placement: the figures are estimates, not routed power")
    else:
        spef = check.need(repo_path(options.spef), "SPEF")
        if spef.stat().st_mtime < database.stat().st_mtime:
            check.cannot(f"{spef} is older than {database}")
    bench = check.need(repo_path(options.bench), "bench")
    check.need(SRAM_MODEL, "SRAM model")
    check.say(f"database {database}")

    # Write the netlist and the cell models
    netlist, floating = write_netlist(check, database, folder / "netlist.v", folder)
    if floating:
        check.cannot(f"{len(floating)} ports of {database} have no net, first {floating[0]}")
    netlist_text = netlist.read_text()
    flavours = netlist_flavours(check, netlist_text)
    libraries = liberty_files(check, flavours)
    check.say(f"netlist {netlist}, cell flavours {', '.join(flavours)}")
    models = folder / "cells.v"
    try:
        count = cell_models.write_models(libraries, cell_models.netlist_masters(netlist_text), models)
    except cell_models.ModelError as error:
        check.cannot(f"cell models: {error}")
    check.say(f"{count} cell models from Liberty functions in {models}")

    # Build the bench on the netlist with activity tracing
    wrapper = folder / "power_top.sv"
    wrapper.write_text(TRACE_TOP)
    binary = verilator_build(check, [wrapper, bench, SRAM_MODEL, models, netlist], "power_top",
                             folder / "sim", flags=["--trace-saif", "--trace-underscore"])

    # Simulate the three loads
    check.say(f"simulating {', '.join('test=' + run for run in RUNS)} at {PERIOD_NS} ns")
    with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        results = list(pool.map(lambda run: simulate(binary, run, folder, options.timeout), RUNS))
    for run, problem in results:
        if problem:
            check.cannot(problem)
        check.say(f"test={run} passed on the netlist")

    # Report power of each run in its own session
    check.say("reporting power at TT with " + ("placement estimates" if options.estimate else f"{spef.name}"))
    scripts = {run: power_script(folder, run, database, spef, libraries, options.estimate) for run in RUNS}

    def report(run):
        return run, check.openroad(scripts[run], folder / f"{run}.power.log", options.timeout, threads=1)

    with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        logs = dict(pool.map(report, RUNS))

    # Sum the standard-cell groups without the SRAM macros
    table = {}
    for run in RUNS:
        rows, share = read_report(check, run, logs[run])
        if share < MIN_ANNOTATED:
            check.cannot(f"test={run} annotates only {100 * share:.1f}% of pins (at least {100 * MIN_ANNOTATED:.0f}%)")
        cells = [sum(rows[group][column] for group in GROUPS) for column in range(4)]
        spare, spare_count = spare_power(check, run, logs[run])
        table[run] = {"internal": cells[0], "switching": cells[1], "leakage": cells[2], "total": cells[3],
                      "macro": rows["Macro"][3], "annotated": share, "spare": spare, "spare_count": spare_count}
        check.say(f"test={run}: standard cells {1e3 * cells[3]:.3f} mW, SRAM macros {1e3 * rows['Macro'][3]:.3f} mW "
                  f"(left out), {100 * share:.1f}% of pins annotated")

    full = table["workload"]["total"]
    if full <= 0:
        check.cannot("workload power is zero")

    # Estimate the SRAMs from the requirement's full-access figure, outside the shares
    srams, macro_count, scaled = sram_estimates(check, netlist_text, folder)
    if scaled:
        sram_note = (f"SRAM estimate, typical-only model, not in the shares: {macro_count} macros x "
                     f"{SRAM_FULL_ACCESS_MW} mW at full access for the workload, scaled for partial and idle by "
                     "the share of cycles with ce_in high against the workload's")
    else:
        sram_note = (f"SRAM estimate, typical-only model, not in the shares: {macro_count} macros x "
                     f"{SRAM_FULL_ACCESS_MW} mW, the full-access bound for every load (access not readable)")
    lines = ["Standard-cell power at TT (0.7 V, 25 C), averaged over each whole bench run on the netlist",
             f"Database {database}, " + ("wires estimated from placement" if options.estimate
                                          else f"parasitics {spef}"),
             "The SRAM macros' own power is left out of the shares; their Liberty model gives " +
             ", ".join(f"{run} {1e3 * table[run]['macro']:.3f} mW" for run in RUNS) +
             ", an estimate from the typical-only model",
             sram_note,
             "",
             f"{'run':<10} {'total mW':>10} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
             f"{'to workload':>12} {'limit':>7} {'SRAM access':>12} {'SRAM est. mW':>13}"]
    for run in RUNS:
        row = table[run]
        ratio = row["total"] / full
        limit = f"{100 * LIMITS[run]:.0f}%" if run in LIMITS else "-"
        access = "-" if srams[run]["access"] is None else f"{100 * srams[run]['access']:.1f}%"
        lines.append(f"{run:<10} {1e3 * row['total']:>10.3f} {1e3 * row['internal']:>12.3f} "
                     f"{1e3 * row['switching']:>13.3f} {1e3 * row['leakage']:>11.3f} {100 * ratio:>11.1f}% {limit:>7} "
                     f"{access:>12} {srams[run]['estimate']:>13.2f}")
    lines += ["", f"Spare cells and their clock leaf and delay cells, in the totals above ({table['workload']['spare_count']} "
              "cells; the wire from each tap to a spare leaf is in the tap buffer's switching power, not apart):",
              f"{'run':<10} {'total mW':>10} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11}"]
    for run in RUNS:
        spare = table[run]["spare"]
        lines.append(f"{run:<10} {1e3 * spare[3]:>10.4f} {1e3 * spare[0]:>12.4f} {1e3 * spare[1]:>13.4f} "
                     f"{1e3 * spare[2]:>11.4f}")
    text = "\n".join(lines) + "\n"
    output = folder.parent / "power_by_load.txt"
    output.write_text(text)
    print(text, end="")

    figure = (f"workload {1e3 * full:.3f} mW, partial {100 * table['partial']['total'] / full:.1f}% "
              f"(limit 55%), idle {100 * table['idle']['total'] / full:.1f}% (limit 14%) of full load")
    if options.estimate:
        figure += ", placement estimate"
    misses = [run for run in LIMITS if table[run]["total"] / full > LIMITS[run]]
    if misses:
        check.failed(f"{figure}; over the limit: {', '.join(misses)}")
    check.passed(figure)


if __name__ == "__main__":
    main()
