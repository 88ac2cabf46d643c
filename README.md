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

Routed layout of the sign-off run R05 (inputs of commit c1dcf1b with the ECO
of 6acea5b; R07 routed the same placement to the same figures, and its
picture was not drawn): signal layers M3
(green), M4 (orange), M5 (red), M6 (teal) and M7 (purple), and the power
straps on M8 and M9 as outlines; the ten SRAMs stand in a row along the
south edge. Drawn from the final GDS by `make routed-picture`
(`flow/layout_picture.py`). The placement by unit is in
`runs/placement.png` (`make picture`).

## Status

The design is **not signed off**. `make signoff` has run once, unbroken,
from a clean clone of commit 8e16018 (run R07, `runs/r07_signoff.rst`):
synthesis to GDS, views, `signoff run --record` and the own checks, in 156
minutes at eight threads. The verdict is **SIGNOFF OPEN**: 24 checks pass,
and every failing item was on that commit's pending list: hold at
FF by 5.48 ps on 15 endpoints, the port registers' clock window and four
clock pins' edges, and five data pins' slew and one pin's capacitance.
Function, equivalence, LVS, DRC, routing, power grid, IR drop, setup at
every corner and the bench, coverage and mutant checks pass. R07 repeats
the figures of R05, which had taken flow fixes mid-run.

The RTL is frozen at commit 7e005ff (see the specification, RTL freeze).

Since R07 the flow (commits 2710b0e, b0e6281) balances the port
registers by moving whole gated groups, at the clock tree and again on
global routes (trials in `runs/r08_port_groups.rst`), splits slow clock
leaves, repairs slew and capacitance at global route with a margin, and
lets the ECO place hold buffers and route them. Run R09
(`runs/r09_signoff.rst`), `make signoff` from a clean clone of b0e6281,
closed the port window (44.4 ps against 47.05 ps), hold (+0.57 ps at FF),
setup (+4.9 ps) and data slew and capacitance, but its verdict is
**SIGNOFF FAIL**: the new clock nets were named like their buffers, so
Yosys and Verilator could not read the final netlist (structure, crossings,
equiv, gatesim, rtl, power and ir in ERROR, scan shift and power by load
not run) and 228 clock nets had no parasitics. The commit that records R09
names those nets apart; that flow has not been run. The pending list now
holds the one miss R09 measured, clock pin slew.

Closed:

- the bench: all twelve runs bit-exact against the reference model, both
  throughput figures at 964 per thousand cycles (goal 963);
- coverage (99.9% of lines, 98.8% of branches) and mutants, in CI;
- setup at SS, TT and FF on the routed, extracted block: +5.8 ps at SS
  after 38 SLVT swaps on the routed database (R07);
- hold at SS and TT (R07);
- equivalence of the final netlist with synthesis and with the RTL, gate-level
  simulation, LVS (metal traced to the cells' pins), DRC, routing,
  placement, power grid, IR drop, macros, constraints (R07);
- detailed routing with no router violation, global routing with no
  overflow (R07);
- floorplan: 1.600:1, 52.90% utilization, pin edges and eight scan chains,
  checked by `flow/check_floorplan.py` (CI and R07);
- own checks: flops behind clock gates, SLVT share, four-state reset run,
  scan shift and power by load (see the table).

Open:

- **a verdict on the current flow**: R09 failed on the cell and net name
  clash above; the fix (commit after b0e6281, 9325b24's ECO swap-list fix
  with it) needs a new `make signoff` from a clean checkout.
- **clock pin slew at TT**: 70.7 ps on 5 register clock pins against 60 ps
  (R09; 74.9 ps on 4 pins in R07), the one row of `signoff/pending`.
- hold at FF, the port window and data slew and capacitance, open in R07
  (-5.48 ps; 128.1 ps; 5 pins and 1 pin), passed in R09 but are not signed
  off until a run of the current flow passes them again; R09's power and
  IR figures, and its scan-shift and power-by-load own checks, are missing.
- the SRAMs' own power is left out of the power figures (typical-only
  model).

## Targets and results

Figures name their run (see `runs/`) and the commit it was made from.
R07 is the `make signoff` run, in one pass, from a clean checkout of commit
8e16018 (RTL at the freeze 7e005ff). Figures through the SRAM rest on its
typical-only view and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, all misses pending (R07, 8e16018); SIGNOFF FAIL on netlist names (R09, b0e6281) | R07, R09 |
| bench, bit-exact, 12 runs | pass | pass | R07 |
| samples per thousand cycles | at least 963 | 964 | R07 |
| subcarriers per thousand cycles | at least 963 | 964 | R07 |
| line and branch coverage | 90% | 99.9%, 98.8% | R07 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | R07 |
| cells | about 50,000 (ceiling 100,000) | 82,125 synthesized (sign-off count) | R07 |
| die, core | derived | die 276.9 x 173.1 um (47,925 um2); core 270.0 x 168.75 um (45,562.5 um2) | R07 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.90% (placed cells and macros 59% after routing) | R07 |
| setup at SS, routed | 0 | +5.8 ps | R07 |
| hold at SS, routed | 0 | +3.4 ps | R07 |
| hold at FF, routed | 0 | -5.48 ps (15 endpoints) in R07; +0.57 ps in R09 | R07, R09 |
| port registers from the mean clock arrival | within 47.05 ps | 128.1 ps SS in R07; 44.4 ps worst corner in R09 | R07, R09 |
| clock pin slew at TT | at most 60 ps | 74.9 ps (4 pins) in R07; 70.7 ps (5 pins) in R09, pending | R07, R09 |
| data slew, capacitance | 320 ps, Liberty limits | 5 pins to 340.8 ps, 1 pin 25.9 fF in R07; none over in R09 | R07, R09 |
| router violations, overflow | 0 | 0, 0 | R07 |
| LVS, DRC | clean | clean | R07 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142) | `scripts/gated_flops.py`. R07 final database |
| SLVT share | at most 25% | 0.68% (689 of 101,037 logic cells) | `scripts/vt_share.py`. R07 final database |
| standard-cell power at TT, full load | measured | 33.04 mW (SRAMs' own power left out) | `scripts/power_by_load.py`, R07 final database with its extraction |
| two of five channels, share of full load | at most 55% | 41.3% (13.638 mW) | `scripts/power_by_load.py`, R07 |
| idle, share of full load | at most 14% | 10.4% (3.422 mW) | `scripts/power_by_load.py`, R07 |
| scan chains | 8, full scan | 8 chains of 1,267 to 1,268 flops, shift passes | `scripts/scan_shift.py`, R07 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R07 |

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
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 156 minutes at eight threads in R07, 33 GB at its peak (detailed routing) |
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
