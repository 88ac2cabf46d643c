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

Routed layout of run R13 (commit b590cbc), drawn from its final GDS by
`make routed-picture` (`flow/layout_picture.py`): signal layers M3 to M7
and the power straps on M8 and M9, with the ten SRAMs outlined along the
south edge and each unit's register region outlined in its colour. The
placement by unit is in `runs/placement.png` (`make picture`), from the
same run.

## Release 1.0

Release 1.0 is commit b590cbc. It is **not signed off**. Its `make
signoff` from a clean clone is run R13 (`runs/r13_signoff.rst`), whose
verdict is **SIGNOFF FAIL**: 25 checks pass, slack fails on one hold
endpoint, and clock pin slew is open on the pending list. The release bars
(`signoff run signoff/gladstone_icu.toml --release`) on the same build
give **SIGNOFF FAIL** (26 passed; slack and clocks fail, since nothing
may be open there). The ECO's routing in R13 did not converge, was
stopped, and the ECO stage was run again in the same clone with
`FLOW_ECO_REROUTE=0`, the flow's switch that applies its Vt swaps alone.
Every stage before the ECO is the clean run's. The commits after b590cbc
change only the formal checks, the documents and the run records.

The misses of release 1.0:

- **Hold at FF**: -2.18 ps on one scan shift endpoint
  (`u_cascade.g_section[0].u_section.m2_channel[0]` into
  `u_map_0.wait_entry[5]/SI`), in both modes. The ECO placed cells to mend
  it, but its routing started at 2,775 violations, far more than its 90
  new cells' nets can account for, stopped on a pin without access (DRT-1231), and its retry, which
  now reads the pin and drops that net, started again from 4,996. SS and TT
  hold pass (+12.1 and +11.0 ps): the 30 ps port hold margin of b590cbc
  closed R11's input-port misses.
- **Clock pin slew at TT**: 110.8 ps on 11 register clock pins against
  60 ps (pending, after three attempts; best 70.7 ps in R09). Every pin is
  at 50 ps or less after the tree, but global and detailed routing detour
  the clock nets of `u_map_2` and `u_map_3`, in the channels between SRAM
  columns that their 1,628 read-capture hold buffers crowd, to three to five
  times their bounding box.

Also open: the clock insertion delay (569 ps at SS, set by the cascade's
three nested gates, not reduced), the surviving mutants 10, 92 and 103
(no killing test; the proof for 103 is undecided, while 21 and 108 are
proved equivalent, see the design review), and the SRAMs' power and
timing, which rest on a typical-only model. The RTL is frozen at commit 7e005ff (see the
specification, RTL freeze).

Closed in R13:

- the bench (all runs bit-exact, 964 samples and subcarriers per thousand
  cycles), coverage and mutants (28 of 30, 17 of 20 control);
- setup at SS, TT and FF (+10.2 ps at SS), hold at SS and TT;
- the port registers' clock window (20.4 ps of 47.05), data slew,
  capacitance and fanout;
- equivalence, gate-level simulation, LVS (metal traced to the cells'
  pins), DRC, routing, placement, power grid, IR drop (1.06%), macros,
  constraints and crossings;
- own checks: floorplan, four-state reset run, gated flops, Vt mix, scan
  shift through all eight chains, power by load.

## Targets and results

Figures are from run R13, `make signoff` from a clean clone of commit
b590cbc (RTL at the freeze 7e005ff), unless the row names another run.
Figures through the SRAM rest on its typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (hold at FF), clock slew open | R13 |
| bench, bit-exact | pass | pass | R13 |
| samples per thousand cycles | at least 963 | 964 | R13 |
| subcarriers per thousand cycles | at least 963 | 964 | R13 |
| line and branch coverage | 90% | 99.9%, 98.8% | R13 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85%) | R13 |
| cells | about 50,000 (ceiling 100,000) | 82,125 synthesized, 90,160 logic cells placed | R13 |
| die, core | derived | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R13 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.90% at floorplan, 57% placed after routing | R13 |
| setup at SS, routed | 0 | +10.2 ps | R13 |
| hold at SS, TT, FF, routed | 0 | +12.1, +11.0, -2.18 ps (fail at FF) | R13 |
| port registers from the mean clock arrival | within 47.05 ps | 20.4 ps (SS) | R13 |
| clock pin slew at TT | at most 60 ps | 110.8 ps on 11 pins (pending) | R13 |
| data slew, capacitance, fanout | limits | none over | R13 |
| router violations, overflow | 0 | 0, 0 | R13 |
| LVS, DRC | clean | clean | R13 |
| IR drop | within the limit | 1.06% (7.41 mV) | R13 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142) | `scripts/gated_flops.py`, R13 |
| SLVT share | at most 25% | 0.66% (591 of 90,160 logic cells) | `scripts/vt_share.py`, R13 |
| standard-cell power at TT, full load | measured | 32.852 mW, with an SRAM estimate of 15.0 mW beside it | `scripts/power_by_load.py`, R13 |
| two of five channels, share of full load | at most 55% | 41.5% (13.630 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R13 |
| idle, share of full load | at most 14% | 10.7% (3.501 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R13 |
| sign-off's power at TT | none | 55.6 mW, SRAMs included | R13 |
| scan chains | 8, full scan | 8 chains of 1,267 to 1,268 flops, shift passes | `scripts/scan_shift.py`, R13 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R13 |
| hold buffers | none | 4,347 (SRAM read capture 1,628, functional 1,350, port 765, scan shift 569, SRAM input 35) | `flow/clock_detail.tcl`, R13 |
| clock insertion delay, mean | derived | 569.1 ps SS, 421.7 ps TT, 338.1 ps FF | R13 |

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
