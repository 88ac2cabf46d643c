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

Routed layout of run R14 (commit 36667b1), drawn from its final GDS by
`make routed-picture` (`flow/layout_picture.py`): signal layers M3 to M7
and the power straps on M8 and M9, with the ten SRAMs outlined along the
south edge and each unit's register region outlined in its colour. The
placement by unit is in `runs/placement.png` (`make picture`), from the
same run.

## Release 1.1

Release 1.1 is commit 36667b1. It is **not signed off**. Its `make
signoff` from a clean clone is run R14 (`runs/r14_signoff.rst`), whose
verdict is **SIGNOFF OPEN**: 26 checks pass, and the clock pin slew, on
the pending list, is the only one open. The release bars (`signoff run
signoff/gladstone_icu.toml --release`) on the same build give **SIGNOFF
FAIL** (27 passed; clocks fails, since nothing may be open there). Both
verdicts are in `runs/r14_signoff_console.txt`.

R14 closes the hold miss of release 1.0 (commit b590cbc, run R13, SIGNOFF
FAIL). Its ECO mends hold misses after routing by swapping cells of their
data paths for RVT twins of the same outline and pins, so no wire changes:
nine swaps took the worst hold at FF from -2.1 ps to +5.63 ps, with setup at
SS +11.2 ps after 48 SLVT swaps, and the ECO's routing step was not needed.

The one miss of release 1.1:

- **Clock pin slew at TT**: 110.8 ps on 11 register clock pins against
  60 ps (pending, after four attempts; best 70.7 ps in R09). The leaf
  buffers of these pins sit on the far side of an SRAM from their
  registers, and the routes take them over or around the macro. Moving such
  buffers to their sinks left 2 pins over the limit at global route instead
  of 16 (R15, `FLOW_CLOCK_LEAVES=move`, a trial that has not been routed).

Also open: the clock insertion delay (569 ps at SS, set by the cascade's
three nested gates, not reduced), and the SRAMs' power and timing, which
rest on a typical-only model. The RTL is frozen at commit 7e005ff (see the
specification, RTL freeze).

The commits after 36667b1 add the clock gate bench, which catches mutants
10 and 92 (an extra bench in the sign-off configuration; 29 of 30 and 18
of 20 in a `signoff run --only design,bench,coverage,mutants` on those
files), the proof that settles mutant 103 (`tests/formal/retune_rule`,
pass in 641 s), the documents and records, and the clock-leaf trial
behind `FLOW_CLOCK_LEAVES`, whose default is off, so the default flow is
R14's. A clean run of the newest of them (R16) ran out of memory in
detailed routing beside R14's sign-off and gave no figure. Mutants 21 and
108 are proved equivalent (see the design review).

Closed in R14:

- the bench (all runs bit-exact, 964 samples and subcarriers per thousand
  cycles), coverage and mutants (28 of 30, 17 of 20 control);
- setup and hold at SS, TT and FF in both modes (+11.2 ps setup at SS,
  +5.63 ps hold at FF);
- the port registers' clock window (20.3 ps of 47.05), data slew,
  capacitance and fanout;
- equivalence, gate-level simulation, LVS (metal traced to the cells'
  pins), DRC, routing, placement, power grid, IR drop (1.06%), macros,
  constraints and crossings;
- own checks: floorplan, four-state reset run, gated flops, Vt mix, scan
  shift through all eight chains, power by load.

## Targets and results

Figures are from run R14, `make signoff` from a clean clone of commit
36667b1 (RTL at the freeze 7e005ff), unless the row names another run.
Figures through the SRAM rest on its typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (clock slew pending); `--release` FAIL on clocks | R14 |
| bench, bit-exact | pass | pass | R14 |
| samples per thousand cycles | at least 963 | 964 | R14 |
| subcarriers per thousand cycles | at least 963 | 964 | R14 |
| line and branch coverage | 90% | 99.9%, 98.8% | R14 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85%) | R14 |
| cells | about 50,000 (ceiling 100,000) | 82,125 synthesized, 90,160 logic cells placed | R14 |
| die, core | derived | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R14 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.90% at floorplan, 57% placed after routing | R14 |
| setup at SS, TT, FF, routed | 0 | +11.2, +162.8, +226.6 ps | R14 |
| hold at SS, TT, FF, routed | 0 | +12.1, +14.9, +5.63 ps | R14 |
| port registers from the mean clock arrival | within 47.05 ps | 20.3 ps (SS), 15.8 (TT), 16.2 (FF) | R14 |
| clock pin slew at TT | at most 60 ps | 110.8 ps on 11 pins (pending) | R14 |
| data slew, capacitance, fanout | limits | none over | R14 |
| router violations, overflow | 0 | 0, 0 | R14 |
| LVS, DRC | clean | clean | R14 |
| IR drop | within the limit | 1.06% (7.41 mV) | R14 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142) | `scripts/gated_flops.py`, R14 |
| SLVT share | at most 25% | 0.66% (592 of 90,160 logic cells; 9 RVT) | `scripts/vt_share.py`, R14 |
| standard-cell power at TT, full load | measured | 32.851 mW, with an SRAM estimate of 15.0 mW beside it | `scripts/power_by_load.py`, R14 |
| two of five channels, share of full load | at most 55% | 41.5% (13.629 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R14 |
| idle, share of full load | at most 14% | 10.7% (3.501 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R14 |
| sign-off's power at TT | none | 55.6 mW, SRAMs included | R14 |
| scan chains | 8, full scan | 8 chains of 1,267 to 1,268 flops, shift passes | `scripts/scan_shift.py`, R14 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R14 |
| hold buffers | none | 4,347 (SRAM read capture 1,628, functional 1,350, port 765, scan shift 569, SRAM input 35) | `flow/clock_detail.tcl`, R14 |
| clock insertion delay, mean | derived | 569.1 ps SS, 421.6 ps TT, 338.1 ps FF | R14 |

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
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 199 minutes at eight threads in R14 (with other runs beside it), 31.4 GB at its peak (detailed routing) |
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
