# Gladstone-ICU

Gladstone-ICU is the downstream OFDM ingress and LTE interference canceller
of a DOCSIS 4.0 modem. One instance serves five time-interleaved channels:
a cascade of complex notch sections on the sample path, an error-power lane
and interference map in ten 256x128 SRAMs, a detector with a running noise
floor, a peak tracker with an iterative rotator that retunes the notches,
and a packet interface for configuration and map readback. It is built in
ASAP7 for 1.0625 GHz (941 ps) at the slow corner with fine-grained clock
gating, and laid out flat.

![Routed layout](runs/routed.png)

Routed layout of run R11 (commit e874459), drawn from its final GDS by
`make routed-picture` (`flow/layout_picture.py`): signal layers M3 to M7
and the power straps on M8 and M9, with the ten SRAMs outlined along the
south edge and each unit's register region outlined in its colour. The
placement by unit is in `runs/placement.png` (`make picture`), from the
same run.

## Status

The design is **not signed off**, and release 1.0 has not been declared.
The latest `make signoff` from a clean clone is run R11 of commit e874459
(`runs/r11_signoff.rst`). Its verdict is **SIGNOFF FAIL**: 25 checks pass,
hold fails, and clock pin slew is open on the pending list.

- **Hold** fails at every corner: -11.2 ps at SS (`rst_n` to `rst_q_n`),
  -3.7 ps at TT and -5.45 ps at FF (`s_eq_tuser[0]` into the packet
  receiver, 6 endpoints). The ECO placed 130 cells to mend these, but its
  routing stopped on a pin without access (DRT-1231) on a net it had not
  touched. Its retry never worked, because the caught error holds only the
  code and not the pin, so the stage fell back to its 34 SLVT swaps. That
  retry and the ECO's routing, which starts from about 2,700 violations on
  kept clock wires, are the next fix.
- **Clock pin slew at TT**: 79.6 ps on 4 register clock pins against 60 ps
  (R11, pending). R11 ran the first split of slow clock edges. The split by
  distance (commit c970809, trial R12 in `runs/r12_clock_edges.rst`)
  brought every register and SRAM clock pin to 50 ps or less at global
  route. It has not been routed or signed off.

R11 closed what R09 had left. The clock nets are named apart from their
buffers, so structure, crossings, equivalence, gate-level simulation, RTL,
power, IR drop and parasitics pass and the own checks ran. Scan chains
stitched by clock-gated group cut the hold buffers from 14,932 (R09) to
3,423, and the cell area from 12,526 to 11,701 um2. Setup is +10.1 ps at
SS, the ECO's new 5 ps floor and 10 ps aim (derived in the specification)
having been met for setup by swaps alone. The port registers lie within
16.5 ps of the mean clock arrival (R09: 44.4 ps).

The flow after e874459 (c970809) carries the clock-edge split of R12 and
has not been run from a clean checkout. The RTL is frozen at commit 7e005ff
(see the specification, RTL freeze).

Closed in R11:

- the bench (all runs bit-exact, 964 samples and subcarriers per thousand
  cycles), coverage (99.9% of lines, 98.8% of branches) and mutants;
- setup at SS, TT and FF (+10.1 ps at SS);
- the port registers' clock window, data slew, capacitance and fanout;
- equivalence, gate-level simulation, LVS (metal traced to the cells'
  pins), DRC, routing, placement, power grid, IR drop (1.04%), macros,
  constraints and crossings;
- own checks: floorplan, four-state reset run, gated flops, Vt mix, scan
  shift through all eight chains, power by load.

Open:

- **hold** at SS, TT and FF (above);
- **clock pin slew at TT** (above, the one row of `signoff/pending`);
- mutant 103 survives: a formal check proves it equivalent at its unit's
  ports only under a retune rule that no proof covers yet (mutants 21 and
  108 are proved equivalent, `tests/formal/`, design review);
- the SRAMs' power is an estimate (typical-only model), given beside the
  standard-cell figures.

## Targets and results

Figures are from run R11, `make signoff` from a clean clone of commit
e874459 (RTL at the freeze 7e005ff), unless the row names another run.
Figures through the SRAM rest on its typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (hold), clock slew open | R11 |
| bench, bit-exact | pass | pass | R11 |
| samples per thousand cycles | at least 963 | 964 | R11 |
| subcarriers per thousand cycles | at least 963 | 964 | R11 |
| line and branch coverage | 90% | 99.9%, 98.8% | R11 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85%) | R11 |
| cells | about 50,000 (ceiling 100,000) | 82,125 synthesized, 89,206 placed | R11 |
| die, core | derived | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R11 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.90% at floorplan, 56.9% placed after routing | R11 |
| setup at SS, routed | 0 | +10.1 ps | R11 |
| hold at SS, TT, FF, routed | 0 | -11.2, -3.7, -5.45 ps (fail) | R11 |
| port registers from the mean clock arrival | within 47.05 ps | 16.5 ps | R11 |
| clock pin slew at TT | at most 60 ps | 79.6 ps on 4 pins (pending) | R11 |
| data slew, capacitance, fanout | limits | none over | R11 |
| router violations, overflow | 0 | 0, 0 | R11 |
| LVS, DRC | clean | clean | R11 |
| IR drop | within the limit | 1.04% (7.3 mV) | R11 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142) | `scripts/gated_flops.py`, R11 |
| SLVT share | at most 25% | 0.69% (612 of 89,206 cells) | `scripts/vt_share.py`, R11 |
| standard-cell power at TT, full load | measured | 32.983 mW, with an SRAM estimate of 15.0 mW beside it | `scripts/power_by_load.py`, R11 |
| two of five channels, share of full load | at most 55% | 41.4% (13.639 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R11 |
| idle, share of full load | at most 14% | 10.4% (3.439 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R11 |
| sign-off's power at TT | none | 55.7 mW, SRAMs included | R11 |
| scan chains | 8, full scan | 8 chains of 1,267 to 1,268 flops, shift passes | `scripts/scan_shift.py`, R11 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R11 |
| hold buffers | none | 3,423 (scan shift 590, functional 1,348, SRAM read capture 990, port 464, SRAM input 31) | `flow/clock_detail.tcl`, R11 |
| clock insertion delay, mean | derived | 568.0 ps SS, 421.0 ps TT, 338.0 ps FF | R11 |

## Using the repository

You need the tools of the ASAP7 chip machine on your PATH: `signoff` (the
sign-off command, which judges every result), `yosys` with `read_slang`,
`openroad`, `sta`, `verilator`, `iverilog` and `klayout`, with the ASAP7
platform at `$FLOW_HOME/platforms/asap7`. Python checks run on
`/usr/bin/python3` with NumPy and pytest (Debian's `python3-numpy` and
`python3-pytest`, which `.ci/run` installs).

| Command | What it does |
|---|---|
| `make test` | the CI checks: model checks, unit tests, bench with coverage and mutants, flow through global placement with the floorplan check, early sign-off |
| `make place` | synthesis, floorplan, power grid, scan, placement (about 13 minutes) |
| `make gds` | clock tree, port-register balance on global routes, routing, finish, ECO and GDS |
| `make routed-picture` | the picture of the routed layout, from the final GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 260 minutes at eight threads in R11 (with another run beside it), 36 GB at its peak (the ECO's routing) |
| `make clock-detail` | clock pins over 50 ps at TT, hold buffers by class and insertion delay by part, after the tree, at global route and on the final database |
| `make own-checks` | floorplan (utilization, aspect ratio, pin sides, scan chains), four-state reset run, gated flops, Vt mix, scan shift, power by load |
| `make cases` | regenerates the bench's case files from the reference model |

The test command is `make test`; `.ci/run` installs its packages and calls
it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the own SRAM model |
| `model/` | bit-exact reference model in Python |
| `tests/` | model checks, unit benches, case generator and cases, own-check tests |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
