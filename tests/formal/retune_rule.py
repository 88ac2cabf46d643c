#!/usr/bin/env python3
# Retune rule at the notch section ports

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

import miter

DESIGN = json.loads((miter.ROOT / "design.json").read_text())
TRACKER = miter.ROOT / "rtl" / "icu_peak_tracker.sv"
ROTATOR = miter.ROOT / "rtl" / "icu_rotator.sv"
RECORD = Path(__file__).resolve().parent / "retune_rule.txt"
SECTIONS = 2
CHANNEL = 2
CHANNELS = 5

# The control mutation raises the ready level 4 cycles after the close commits instead of T_RETUNE - 9
TIMER = "  localparam logic [9:0] TIMER_START = 10'(T_RETUNE - 9);"
MUTATIONS = {
    "design": None,
    "control": (TIMER, "  localparam logic [9:0] TIMER_START = 10'd4;"),
}

# Nets driven by inputs of the harness instead of their logic. Each is a free value in every cycle, so the
# harness has every behaviour of the block and more: the detector's records, the other channels' trackers,
# the peak choice of the channel's own tracker, the release decisions of the sections and the magnitude
# test of the rotator, which the rotator task bounds on its own.
TRACKER_OUTPUTS = ["job_valid", "job_section", "job_kind", "job_entry", "job_mode8k", "job_k", "retune_ready",
                   "busy", "retune_skip_event", "count_view", "notch_view"]
CUTS = (["trk_valid", "trk_channel", "trk_close", "trk_update", "trk_update_old", "trk_entry", "trk_erased",
         "trk_power", "trk_notches", "trk_holdoff", "trk_k", "trk_mode8k", "record_next", "map_valid",
         "floor_code", "late_channel", "late_address", "late_data"]
        + [f"g_tracker[{c}].u_tracker.{name}" for c in range(CHANNELS) if c != CHANNEL for name in TRACKER_OUTPUTS]
        + [f"g_tracker[{CHANNEL}].u_tracker.{name}" for name in ("any_given", "given", "close_kept")]
        + [f"u_cascade.g_section[{s}].u_section.release_notch" for s in range(SECTIONS)]
        + ["u_rotator.too_large"])

PORTS = ["in_valid", "in_accept", "in_start", "in_swap", "in_channel", "in_reset_valid", "in_reset_channel",
         "wr_valid", "wr_channel"]
PIPELINE = ["s1_valid", "s1_swap", "s1_channel", "s1_reset_valid", "s1_reset_channel", "s2_valid", "s2_swap",
            "s2_channel", "s2_reset_valid", "s2_reset_channel"]
OWN = f"g_tracker[{CHANNEL}].u_tracker."
RETUNE = ["timer", "jobs_active", "job_pointer", "retune_ready", "retune_pending", "ignore_count", "pulse_valid",
          "pulse_swap", "stage_valid", "stage_swap", "phase_1", "phase_2", "phase_3", "close_pending"]
ROTATION = ["state", "starting", "step", "channel", "section", "bank_wr_valid_q", "write_channel", "bank_wr_section"]
WRITE = ["write_valid", "write_channel", "write_section", "release_valid", "release_channel", "swap_exit"]
WATCHED = ([f"u_cascade.g_section[{s}].u_section.{port}" for s in range(SECTIONS) for port in PORTS + PIPELINE]
           + ["u_cascade.root_clk", "tracker_clk", "rst_q_n", "tracker_enable", "grant_pointer"]
           + [OWN + name for name in RETUNE] + [f"u_rotator.{name}" for name in ROTATION]
           + [f"u_cascade.{name}" for name in WRITE])
MAGNITUDE = 5
TIMEOUT = 2700

# Retune timing of the design (interface, parameters) and of the rotator. A rotated job holds the rotator for
# JOB_CYCLES cycles from its grant (grant, start, 12 iterations, round, two squares, three magnitude steps), and
# its write reaches the sections two cycles after the last of them.
T_RETUNE = 100 * SECTIONS + 32
TIMER_START = T_RETUNE - 9
IGNORE_CYCLES = 2 * SECTIONS + 2 + 5
JOB_CYCLES = 20
ROUND_CYCLES = JOB_CYCLES * CHANNELS

# The reset edge, the accept edge and 18 edges to the third cycle in MAGNITUDE, at two steps a cycle
ROTATOR_DEPTH = 2 * (1 + 1 + 18)


def pattern(name):
    return "w:" + name.replace("[", "?").replace("]", "?")


def elaborate(tracker, out):
    """Reads the block with the given tracker source, cuts the nets above and exposes the watched ones."""
    files = [miter.ROOT / f for f in DESIGN["files"] if not f.endswith(("icu_clock_gate.sv", "icu_peak_tracker.sv"))]

    # Leave the SRAM macro a black box, which the cuts leave with no reader
    box = out / "fakeram_box.sv"
    box.write_text("(* blackbox *)\nmodule fakeram_256x128 (\n  output logic [127:0] rd_out,\n"
                   "  input logic [7:0] addr_in,\n  input logic we_in,\n  input logic [127:0] wd_in,\n"
                   "  input logic clk,\n  input logic ce_in\n);\nendmodule\n")
    sources = " ".join(str(f) for f in [miter.CELL_MODEL, miter.CLOCK_GATE, box, tracker] + files)
    script = (f"read_slang --top gladstone_icu -G NOTCH_SECTIONS={SECTIONS} --ignore-assertions {sources}; "
              "hierarchy -top gladstone_icu; proc; "
              f"expose -input {' '.join(pattern(name) for name in CUTS)}; "
              f"expose {' '.join(pattern(name) for name in WATCHED)}; "
              "opt_clean; rename gladstone_icu block; write_rtlil block.il; write_json block.json")
    if miter.run(["yosys", "-q", "-p", script], out, out / "block.log") != 0:
        raise SystemExit(f"retune_rule: yosys failed, see {out / 'block.log'}")
    module = json.loads((out / "block.json").read_text())["modules"]["block"]
    ports = {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}
    missing = [name for name in CUTS + WATCHED if name not in ports]
    if missing:
        raise SystemExit(f"retune_rule: nets not found: {', '.join(missing)}")
    return ports


def write_harness(ports, out):
    inputs = [(port, width) for port, (direction, width) in ports.items() if direction == "input" and port != "clk"]
    width = sum(w for _, w in inputs)
    lines = ["// Generated by tests/formal/retune_rule.py; rerun the script instead of editing.", "",
             "module retune_harness;", "",
             "  reg clk = 1'b0;", f"  (* anyseq *) wire [{width - 1}:0] next_inputs;",
             f"  reg [{width - 1}:0] held_inputs;", ""]
    offset = 0
    for port, w in inputs:
        lines.append(f"  wire [{w - 1}:0] {miter.local('cut', port)} = held_inputs[{offset + w - 1}:{offset}];")
        offset += w
    for port in WATCHED:
        lines.append(f"  wire [{ports[port][1] - 1}:0] {miter.local('seen', port)};")
    lines += ["", "  block dut ("]
    connections = ["    .clk (clk)"] + [f"    .{miter.identifier(p)}({miter.local('cut', p)})" for p, _ in inputs]
    connections += [f"    .{miter.identifier(p)}({miter.local('seen', p)})" for p in WATCHED]
    lines += [",\n".join(connections), "  );", ""]
    lines += ["  // Toggle the clock every step and change the inputs only while it falls",
              "  always @($global_clock) begin",
              "    clk <= !clk;",
              "    if (clk) held_inputs <= next_inputs;",
              "  end", ""]

    # Reset for the first three edges. Later resets hold rst_n low for two cycles or more, as the interface
    # asks; after a one-cycle reset the exit pulse of a swap in the last section outlives the tracker's reset.
    rst_n = miter.local("cut", "rst_n")
    lines += ["  reg [1:0] edges = 2'd0;",
              "  reg rst_last = 1'b0;",
              "  reg rst_before = 1'b0;", "",
              "  always @(posedge clk) begin",
              "    if (edges != 2'd3) edges <= edges + 2'd1;",
              f"    rst_last <= {rst_n};",
              "    rst_before <= rst_last;",
              "  end", ""]

    # Count the rotator's cycles in MAGNITUDE
    state = miter.local("seen", "u_rotator.state")
    lines += ["  reg [2:0] magnitude_cycles = 3'd0;", "",
              f"  always @(posedge {miter.local('seen', 'tracker_clk')}) begin",
              f"    magnitude_cycles <= ({state} == 3'd{MAGNITUDE}) ? magnitude_cycles + 3'd1 : 3'd0;",
              "  end", ""]

    # Set by a reset, clear or swap of the channel and cleared by a write of its shadow bank, per section
    root_clk = miter.local("seen", "u_cascade.root_clk")
    rst_q_n = miter.local("seen", "rst_q_n")
    checks = []
    for s in range(SECTIONS):
        def port(name):
            return miter.local("seen", f"u_cascade.g_section[{s}].u_section.{name}")
        lines += [f"  reg unwritten_{s};", "",
                  f"  always @(posedge {root_clk}) begin",
                  f"    if (!{rst_q_n} || ({port('in_reset_valid')} && {port('in_reset_channel')} == 3'd{CHANNEL})",
                  f"        || ({port('in_valid')} && {port('in_accept')} && {port('in_start')} && {port('in_swap')}"
                  f" && {port('in_channel')} == 3'd{CHANNEL})) begin",
                  f"      unwritten_{s} <= 1'b1;",
                  f"    end else if ({port('wr_valid')} && {port('wr_channel')} == 3'd{CHANNEL}) begin",
                  f"      unwritten_{s} <= 1'b0;",
                  "    end",
                  "  end", ""]
        checks.append(f"    if (edges == 2'd3) rule_{s}: assert (!({port('in_valid')} && {port('in_swap')}"
                      f" && {port('in_channel')} == 3'd{CHANNEL} && unwritten_{s}));")

    wires, lemmas = invariants()
    lines += wires
    lines += ["  always @* begin",
              f"    assume (!{miter.local('cut', 'scan_en')});",
              f"    if (edges != 2'd3) assume (!{rst_n});",
              f"    if (rst_before && !rst_last) assume (!{rst_n});",
              f"    if ({state} == 3'd{MAGNITUDE} && magnitude_cycles >= 3'd2)"
              f" assume (!{miter.local('cut', 'u_rotator.too_large')});"]
    lines += checks
    lines += ["    if (edges == 2'd3) begin"] + [f"      {name}: assert ({claim});" for name, claim in lemmas]
    lines += ["    end", "  end", "", "endmodule"]
    (out / "harness.sv").write_text("\n".join(lines) + "\n")


def seen(name):
    return miter.local("seen", name)


def section(s, name):
    return seen(f"u_cascade.g_section[{s}].u_section.{name}")


def invariants():
    """Wires for the channel's retune state, and the lemmas on them as (name, claim) pairs."""
    own = {name: seen(OWN + name) for name in RETUNE}
    rotator = {name: seen(f"u_rotator.{name}") for name in ROTATION}
    cascade = {name: seen(f"u_cascade.{name}") for name in WRITE}
    channel = f"3'd{CHANNEL}"
    lines = ["  // Retune state of the channel",
             f"  wire [11:0] timer = {{2'd0, {own['timer']}}};",
             f"  wire [11:0] job_pointer = {{9'd0, {own['job_pointer']}}};",
             f"  wire [11:0] ignore = {{7'd0, {own['ignore_count']}}};",
             f"  wire [11:0] grant = {{9'd0, {seen('grant_pointer')}}};",
             f"  wire jobs = {own['jobs_active']};",
             f"  wire ready = {own['retune_ready']};",
             f"  wire pending = {own['retune_pending']};",
             f"  wire closing = {own['phase_1']} || {own['phase_2']} || {own['phase_3']};", "",
             "  // Rotator cycles left to the next grant",
             "  reg [11:0] rotator_left;", "",
             "  always @* begin",
             f"    case ({rotator['state']})",
             f"      3'd1: rotator_left = 12'd22 - {{8'd0, {rotator['step']}}};",
             "      3'd2: rotator_left = 12'd6;",
             "      3'd3: rotator_left = 12'd5;",
             "      3'd4: rotator_left = 12'd4;",
             "      3'd5: rotator_left = 12'd3 - {9'd0, magnitude_cycles};",
             f"      default: rotator_left = {rotator['starting']} ? 12'd19 : 12'd0;",
             "    endcase",
             "  end", "",
             "  // Grants that the round robin can give to other channels ahead of this one",
             "  reg [11:0] ahead;", "",
             "  always @* begin",
             "    case (grant)"]
    lines += [f"      12'd{g}: ahead = 12'd{(CHANNEL - g) % CHANNELS};" for g in range(CHANNELS)]
    lines += [f"      default: ahead = 12'd{CHANNELS - 1};",
              "    endcase",
              "  end", ""]

    # A job still to be granted waits for the rotator, for one job of every channel ahead of it and for one
    # round of all channels per earlier job of its own; the last one then needs JOB_CYCLES + 2 cycles
    lines += ["  // Jobs of the channel not yet granted, in the rotator, in its write register and in the cascade's",
              f"  wire rotating = ({rotator['starting']} || {rotator['state']} != 3'd0)"
              f" && {rotator['channel']} == {channel};",
              f"  wire writing = {rotator['bank_wr_valid_q']} && {rotator['write_channel']} == {channel};",
              f"  wire delivering = {cascade['write_valid']} && {cascade['write_channel']} == {channel};",
              f"  wire [11:0] need = rotator_left + 12'd{JOB_CYCLES} * ahead"
              f" + 12'd{ROUND_CYCLES} * (12'd{SECTIONS - 1} - job_pointer) + 12'd{JOB_CYCLES + 2};"]
    for s in range(SECTIONS):
        lines.append(f"  wire due_{s} = (jobs && job_pointer <= 12'd{s})"
                     f" || (rotating && {rotator['section']} == 3'd{s})"
                     f" || (writing && {rotator['bank_wr_section']} == 3'd{s})"
                     f" || (delivering && {cascade['write_section']} == 3'd{s});")
    lines.append("")

    # Swap of the channel from the first section's register to the last delay stage of the exit pulse
    tokens = []
    for s in range(SECTIONS):
        for stage in ("s1", "s2"):
            tokens.append(f"{section(s, stage + '_valid')} && {section(s, stage + '_swap')}"
                          f" && {section(s, stage + '_channel')} == {channel}")
    tokens.append(f"{cascade['release_valid']} && {cascade['swap_exit']} && {cascade['release_channel']} == {channel}")
    tokens.append(f"{own['pulse_valid']} && {own['pulse_swap']}")
    tokens += [f"{own['stage_valid']}[{j}] && {own['stage_swap']}[{j}]" for j in range(5)]
    last = len(tokens)
    lines.append("  // Swaps of the channel in flight, and whether the ignore window drops them")
    for j, token in enumerate(tokens, 1):
        lines += [f"  wire swap_{j} = {token};", f"  wire dropped_{j} = ignore > 12'd{last - j};"]
    lines.append("")

    # Channel reset at the first section's input, then in each register up to the last section's input
    resets = [f"{section(0, 'in_reset_valid')} && {section(0, 'in_reset_channel')} == {channel}"]
    for s in range(SECTIONS - 1):
        for stage in ("s1", "s2"):
            resets.append(f"{section(s, stage + '_reset_valid')}"
                          f" && {section(s, stage + '_reset_channel')} == {channel}")
    lines.append("  // Resets of the channel in flight to the sections")
    lines += [f"  wire clear_{k} = {reset};" for k, reset in enumerate(resets)]
    lines.append("")

    running = (f"timer != 12'd0 || jobs || rotating || writing || ignore != 12'd0 || {own['pulse_valid']}"
               f" || {own['stage_valid']} != 5'd0")
    unwritten = " && ".join(f"!unwritten_{s}" for s in range(SECTIONS))
    live_swaps = "".join(f" && !(swap_{j} && !dropped_{j})" for j in range(1, last + 1))
    # The timer outlasts the channel's jobs not yet written, a bank stays unwritten only while its write is due
    # or no retune runs, and a swap in flight is the only one and is either the retune's own or dropped
    lemmas = [
        ("rotator_state", f"{rotator['state']} <= 3'd{MAGNITUDE}"
                          f" && (!{rotator['starting']} || {rotator['state']} == 3'd0)"
                          f" && ({rotator['state']} != 3'd1 || {rotator['step']} >= 4'd4)"
                          f" && ({rotator['state']} != 3'd{MAGNITUDE} || magnitude_cycles <= 3'd2)"),
        ("grant_range", f"grant < 12'd{CHANNELS}"),
        ("ignore_range", f"ignore <= 12'd{IGNORE_CYCLES}"),
        ("clock_on", f"!({running}) || {seen('tracker_enable')}"),
        ("jobs_in_time", f"!jobs || (job_pointer < 12'd{SECTIONS} && timer >= need)"),
        ("rotation_in_time", "!rotating || timer >= rotator_left + 12'd2"),
        ("write_in_time", "!writing || timer >= 12'd2"),
        ("delivery_in_time", "!delivering || timer >= 12'd1"),
        ("pending_while_timed", "timer == 12'd0 || pending"),
        ("ready_clean", f"!ready || (timer == 12'd0 && pending && {unwritten})"),
        ("close_blocked", f"!closing || {own['close_pending']} || (!ready"
                          f" && (timer == 12'd0 || timer >= 12'd{TIMER_START - 2}){live_swaps})"),
        ("one_swap", " + ".join(f"{{3'd0, swap_{j}}}" for j in range(1, last + 1)) + " <= 4'd1"),
    ]
    for s in range(SECTIONS):
        lemmas.append((f"unwritten_{s}_due", f"!unwritten_{s} || due_{s} || (timer == 12'd0 && !ready)"))
    for j in range(1, last + 1):
        lemmas.append((f"swap_{j}_alone", f"!swap_{j} || (!ready && ((timer == 12'd0 && pending) || (dropped_{j}"
                                          f" && (timer == 12'd0 || timer >= 12'd{TIMER_START - IGNORE_CYCLES}"
                                          " + ignore))))"))
        ahead_of = [s for s in range(SECTIONS) if j <= 2 * s]
        if ahead_of:
            lemmas.append((f"swap_{j}_written", "!swap_" + str(j) + " || ("
                           + " && ".join(f"!unwritten_{s}" for s in ahead_of) + ")"))
    for k in range(len(resets)):
        lemmas.append((f"clear_{k}_quiet", f"!clear_{k} || (!ready && timer == 12'd0 && !jobs && !rotating"
                                           " && !writing && !delivering"
                                           + "".join(f" && !swap_{j}" for j in range(1, k)) + ")"))
    return lines, lemmas


def write_rotator(out):
    """Harness of the rotator alone: after reset, no job stays more than three cycles in MAGNITUDE."""
    script = (f"read_slang --top icu_rotator --ignore-assertions {miter.CELL_MODEL} {miter.CLOCK_GATE} {ROTATOR}; "
              "hierarchy -top icu_rotator; proc; expose w:state w:too_large; opt_clean; "
              "rename icu_rotator rotator; write_rtlil rotator.il; write_json rotator.json")
    if miter.run(["yosys", "-q", "-p", script], out, out / "rotator.log") != 0:
        raise SystemExit(f"retune_rule: yosys failed, see {out / 'rotator.log'}")
    module = json.loads((out / "rotator.json").read_text())["modules"]["rotator"]
    ports = {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}
    inputs = [(port, width) for port, (direction, width) in ports.items() if direction == "input" and port != "clk"]
    width = sum(w for _, w in inputs)
    lines = ["// Generated by tests/formal/retune_rule.py; rerun the script instead of editing.", "",
             "module rotator_harness;", "",
             "  reg clk = 1'b0;", f"  (* anyseq *) wire [{width - 1}:0] next_inputs;",
             f"  reg [{width - 1}:0] held_inputs;", "  wire [2:0] state;", "  wire too_large;", ""]
    offset = 0
    for port, w in inputs:
        lines.append(f"  wire [{w - 1}:0] {port} = held_inputs[{offset + w - 1}:{offset}];")
        offset += w
    connections = ["    .clk (clk)"] + [f"    .{p}({p})" for p, _ in inputs] + ["    .state (state)",
                                                                                 "    .too_large (too_large)"]
    lines += ["", "  rotator dut (", ",\n".join(connections), "  );", "",
              "  always @($global_clock) begin",
              "    clk <= !clk;",
              "    if (clk) held_inputs <= next_inputs;",
              "  end", "",
              "  reg reset_done = 1'b0;",
              "  reg [2:0] magnitude_cycles = 3'd0;", "",
              "  always @(posedge clk) begin",
              "    reset_done <= 1'b1;",
              f"    magnitude_cycles <= (state == 3'd{MAGNITUDE}) ? magnitude_cycles + 3'd1 : 3'd0;",
              "  end", "",
              "  // Check a job accepted at the first edge after reset. The datapath has no reset and each job",
              "  // reloads it, so that job stands for a job accepted in any later cycle.",
              "  always @* begin",
              "    assume (!scan_en);",
              "    if (!reset_done) assume (!rst_q_n);",
              f"    if (reset_done) assert (!(state == 3'd{MAGNITUDE} && magnitude_cycles >= 3'd2 && too_large));",
              "  end", "", "endmodule"]
    (out / "rotator_harness.sv").write_text("\n".join(lines) + "\n")
    text = f"""[tasks]
magnitude

[options]
mode bmc
multiclock on
depth {ROTATOR_DEPTH}

[engines]
smtbmc yices

[script]
read_rtlil rotator.il
read -formal rotator_harness.sv
prep -top rotator_harness
flatten
opt_clean

[files]
rotator.il
rotator_harness.sv
"""
    (out / "rotator.sby").write_text(text)


def write_sby(out, mode, engine, depth):
    text = f"""[tasks]
rule

[options]
mode {mode}
multiclock on
depth {depth}
timeout {TIMEOUT}

[engines]
{engine}

[script]
read_rtlil block.il
read -formal harness.sv
prep -top retune_harness
flatten
opt_clean

[files]
block.il
harness.sv
"""
    (out / "rule.sby").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Proves that no swap of channel 2 reaches a section with its "
                                                 "shadow bank unwritten.")
    parser.add_argument("--out", type=Path, default=miter.ROOT / "build" / "formal" / "retune_rule")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="design")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--engine", default="smtbmc --keep-going yices",
                        help="proof engine; --keep-going lists every failed check of a control")
    parser.add_argument("--depth", type=int, default=30, help="steps of the induction and base case, two a cycle")
    parser.add_argument("--record", action="store_true", help="write the summary to tests/formal")
    args = parser.parse_args()
    out = args.out / args.mutation
    out.mkdir(parents=True, exist_ok=True)
    begin = time.time()

    # Tracker source, with the control mutation when asked
    tracker = out / "icu_peak_tracker.sv"
    text = TRACKER.read_text()
    if MUTATIONS[args.mutation]:
        old, new = MUTATIONS[args.mutation]
        text = miter.replace_once(text, old, new, "the retune timer start")
    tracker.write_text(text)
    print(f"retune_rule: {args.mutation}, elaborating the block with its cuts", flush=True)
    ports = elaborate(tracker, out)
    write_harness(ports, out)
    write_sby(out, args.mode, args.engine if args.mode == "prove" else "smtbmc yices", args.depth)

    # The rotator's bound on MAGNITUDE, which the harness of the block assumes, runs beside the rule
    write_rotator(out)
    print(f"retune_rule: running the rotator bound (bmc) and the rule ({args.mode}) in {out}", flush=True)
    jobs = []
    for script, log in (("rotator.sby", "rotator_sby.log"), ("rule.sby", "sby.log")):
        with open(out / log, "w") as handle:
            jobs.append(subprocess.Popen(["sby", "-f", script], cwd=out, stdout=handle, stderr=subprocess.STDOUT))
    rotator_code, code = (job.wait() for job in jobs)
    rotator_status = miter.statuses(out, "rotator", ["magnitude"])["magnitude"]
    status = miter.statuses(out, "rule", ["rule"])["rule"]
    lines = miter.summary(out / "rotator_sby.log") + miter.summary(out / "sby.log")
    for line in lines:
        print(line, flush=True)
    passed = [rotator_code == 0 and rotator_status == "PASS", code == 0 and status == "PASS"]
    verdict = "PASS" if all(passed) else "FAIL"
    result = (f"retune_rule: {args.mutation}, rotator bound {'PASS' if passed[0] else 'FAIL'}, "
              f"rule with lemmas ({args.mode}, depth {args.depth}) {'PASS' if passed[1] else 'FAIL'}: "
              f"{verdict} in {time.time() - begin:.0f} s")
    print(result, flush=True)
    if args.record:
        RECORD.write_text("Written by tests/formal/retune_rule.py --record; rerun it instead of editing.\n\n"
                          + "\n".join(lines) + "\n" + result + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
