# Mutant miter helpers

import json
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLOCK_GATE = ROOT / "rtl" / "icu_clock_gate.sv"
CELL_MODEL = ROOT / "tests" / "unit" / "notch" / "icg_model.sv"


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True)
    return result.returncode


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"miter: {what} was not found exactly once")
    return text.replace(old, new)


def elaborate(top, sources, name, out, parameters=()):
    """Flattens one module and exposes every flop and latch output as a port; returns the ports."""
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters)
    files = " ".join(str(source) for source in sources)
    script = (f"read_slang --top {top} {overrides} --ignore-assertions {CELL_MODEL} {CLOCK_GATE} {files}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; expose -dff; "
              f"rename {top} {name}; write_rtlil {name}.il; write_json {name}.json")
    if run(["yosys", "-q", "-p", script], out, out / f"{name}.log") != 0:
        raise SystemExit(f"miter: yosys failed on {name}, see {out / (name + '.log')}")
    module = json.loads((out / f"{name}.json").read_text())["modules"][name]
    return {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def local(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def instances(ports, outputs, first, second):
    """Declarations and the two instances of a miter whose inputs come from held_inputs."""
    inputs = [(port, width) for port, (direction, width) in ports.items() if direction == "input" and port != "clk"]
    exposed = [port for port, (direction, _) in ports.items() if direction == "output" and port not in outputs]
    width = sum(w for _, w in inputs)
    lines = ["  reg clk = 1'b0;", "  reg first = 1'b1;",
             f"  (* anyseq *) wire [{width - 1}:0] next_inputs;",
             f"  reg [{width - 1}:0] held_inputs;", ""]
    offset = 0
    for port, w in inputs:
        lines.append(f"  wire [{w - 1}:0] {port} = held_inputs[{offset + w - 1}:{offset}];")
        offset += w
    for prefix in ("original", "mutated"):
        for port in outputs + exposed:
            lines.append(f"  wire [{ports[port][1] - 1}:0] {local(prefix, port)};")
    lines.append("")
    for prefix, module in (("original", first), ("mutated", second)):
        lines.append(f"  {module} {prefix} (")
        connections = ["    .clk (clk)"] + [f"    .{identifier(p)}({p})" for p, _ in inputs]
        connections += [f"    .{identifier(p)}({local(prefix, p)})" for p in outputs + exposed]
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines += ["  // Toggle the clock every step and change the inputs only while it falls",
              "  always @($global_clock) begin",
              "    clk <= !clk;",
              "    first <= 1'b0;",
              "    if (clk) held_inputs <= next_inputs;",
              "  end", ""]
    return lines, exposed


def same(names):
    return " && ".join(f"{local('original', name)} == {local('mutated', name)}" for name in names) or "1'b1"


def statuses(out, job, tasks):
    status = {}
    for task in tasks:
        found = out / f"{job}_{task}" / "status"
        status[task] = found.read_text().split()[0] if found.is_file() else "ERROR"
    return status


def summary(log):
    return [line for line in log.read_text().splitlines()
            if re.search(r"summary: Elapsed clock|failed assertion|DONE \(", line)]
