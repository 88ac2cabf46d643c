# Gladstone-ICU

Gladstone-ICU is the downstream OFDM ingress and LTE interference canceller
of a DOCSIS 4.0 modem. One instance serves five time-interleaved channels: a
cascade of complex notch sections on the sample path (built with two
sections a channel; the plan is four, and two to six are accepted), an
error-power lane and interference map in ten 256x128 SRAMs, a detector with
a running noise floor, a peak tracker with an iterative rotator that retunes
the notches, and a packet interface for configuration and map readback. It
is built in ASAP7 for 1.0625 GHz (941 ps) at the slow corner with
fine-grained clock gating, and laid out flat.

![Routed layout](runs/routed.png)

Routed layout of run R22 (commit f80e6f8, release 1.4), drawn from its
final GDS by `make routed-picture` (`flow/layout_picture.py`): signal
layers M3 to M7 and the power straps on M8 and M9, with the ten SRAMs
outlined along the south edge and each unit's register region outlined in
its colour. The placement by unit, with the spare groups, is in
`runs/placement.png` (`make picture`), and the clock tree after its stage
in `runs/clock_tree.png` (`make clock-picture`), both from the same run.

## Release 1.4

Release 1.4 is commit f80e6f8, and it is **signed off**. It is built by run
R22 (`runs/r22_release_1_4.rst`): one uninterrupted `make signoff` from a
clean clone of that commit, which gives **SIGNOFF PASS (27 checks passed)** and passes the own
checks, and `signoff run --release` on the same build, which gives
**SIGNOFF PASS (28 checks passed, nothing open)**. The tool's lines are in `runs/r22_signoff_console.txt`.
DRC ran on four more draws of windows (`--seed 11` to `14`) of the same
build: every draw SIGNOFF PASS on drc (`PASS drc 3 of 3 items passed` for each of the four), together with the default draw 260 distinct windows of the die's 504 (`scripts/drc_windows.py`). Later commits change the README, the documents, `runs/`
and the clock picture's legend (`flow/clock_picture.py`) only. A first
release run, of the commit before (cb9a07c, run R22a), gave SIGNOFF FAIL
on one item, the port-register window (52.5 ps at SS against 47.05 ps):
that commit left late nests more than 50 um from their branch buffer
without a lead buffer. f80e6f8 mends it at its cause (see the record).

Release 1.4 adds spare cells for metal-only changes and clears the clock
pins that release 1.3's clock report did not count:

- **Spare cells** (specification, Spare cells): 82 groups of 20 cells, set
  down after global placement (`flow/spares.py`) on a 30 um grid with more
  where a register would lie farther than 21 um from one, and 15 um around
  the control units and the port registers. A group holds two scan flops on
  the chains, a clock gate, two delay cells, twelve logic gates (inverter,
  NAND2, NOR2, AOI22, OAI22, AO22, XOR2) and three tie cells; every input is
  tied low and every output open. In R22: 1,640 spare cells in 211.6 um2, 1.83% of the placed cell area, every register within 20.7 um of a whole group (`make check-spares`); the spare flops run on a clock leaf of their own behind a delay cell (sign-off's equivalence check cannot decide a register whose clock never runs), and the spare cells with their clock cells take 0.446 mW of the 30.066 mW standard-cell power at full load.
- **Clock trunk** (specification, Clock trunk): a riser halves the way from
  the root to the spine, the spine stands midway between the outermost
  branches and drives a repeater a side, and each branch serves two columns
  (release 1.3's east branch served three, 5.7 kohm to nine loads). A
  column half of more than eight taps gets a second buffer, a channel whose
  taps lie deep gets its lower buffer moved down, and a lead buffer whose
  loads lie over 50 um from its branch buffer stands on the way to them,
  50 um from it. On R22's final database no clock-network input pin is over 60 ps at TT (0 of 12,869, worst 52.6 ps; trunk buffers at most 51.8 ps, against 75.7 ps on R21's east branch); the mean insertion delay is 360.0 ps at SS (R21 318.8 ps), clock power 6.81 mW (R21 6.35 mW), and hold buffers 1,930 (R21 2,149).
- **Clock report**: `flow/clock_detail.tcl` walks the clock network and
  counts every input pin on a clock net, trunk buffers included; on R21's
  final database it shows 9 pins over 60 ps (worst 75.7 ps, trunk buffer
  inputs) that release 1.3's count left out. `make check-clock-pins` reads
  it as an own check.
- **ECO**: step 2 routes only when it added or resized a cell; otherwise the
  swaps alone are applied, and the fillers are placed again.
- **Base layers**: the release's final DEF without wiring,
  `runs/r22_base_layers.def.gz` (`make base-view`), is the start of the
  next metal-only change (integration notes, Spare cells and metal-only
  changes).

![Placement by unit of R22, with the spare groups](runs/placement.png)

Placement by unit of run R22 (`make picture`), with the 82 spare groups in
magenta.

R22 against R21 (release 1.3), on routed parasitics:

| Figure | R21 (release 1.3) | R22 (release 1.4) | Target |
|---|---|---|---|
| sign-off | PASS, `--release` PASS (28 passed) | PASS (27 passed), `--release` PASS (28 passed) | PASS |
| spare groups, cells, share of cell area | none | 82 groups, 1,640 cells, 211.6 um2, 1.83% (`scripts/spare_cells.py`) | 1% to 3% |
| largest register to a whole spare group | none | 20.7 um (Manhattan, to the group's centre) | at most 25 um |
| clock-network pins over 60 ps at TT, every input pin (`flow/clock_detail.tcl`) | 9 of 12,490 (worst 75.7 ps, trunk buffer inputs) | 0 of 12,869 (worst 52.6 ps; trunk buffers 51.8 ps) | none |
| clock network power at TT, full load (sign-off) | 6.35 mW | 6.81 mW | at most 8.3 mW |
| mean insertion delay at SS, TT, FF (sign-off) | 318.8, 244.7, 202.0 ps | 360.0, 274.5, 225.8 ps | at most 400 ps at SS |
| mean padding a register at SS | 0.6 ps | 0.6 ps (port balance only) | at most 80 ps |
| hold buffers, all classes | 2,149 | 1,930 (functional 980, port 590, scan shift 353, SRAM input 7, SRAM read capture none) | at most 2,500 |
| port registers from the mean, worst, SS, TT, FF | 26.1, 20.3, 17.4 ps | 22.4, 16.8, 14.2 ps | at most 47.05 ps |
| clock pin slew at TT (sign-off: registers and macros) | 24.5 ps | 25.6 ps | at most 60 ps |
| setup at SS, TT, FF | +24.8, +165.2, +220.4 ps | +18.5, +167.5, +231.3 ps | 0 |
| hold at SS, TT, FF | +11.1, +10.2, +3.95 ps | +19.2, +10.3, +3.89 ps | 0 |
| standard-cell power at TT, full load (`scripts/power_by_load.py`) | 29.359 mW | 30.066 mW (spare cells with their clock cells 0.446 mW) | at most 31.4 mW |
| two-channel and idle shares | 38.0%, 8.6% | 39.4%, 10.6% | at most 55% and 14% |
| flops behind clock gates (spare flops apart) | 99.54% | 99.54% (10,095 of 10,142; 164 spare flops apart) | at least 92% |
| SLVT share | 0.45% | 0.73% (650 of 88,568) | at most 25% |
| placed cells | 86,833 | 88,568 (1,640 spare cells and 164 spare clock cells among them) | none |
| sign-off power at TT | 52.1 mW | 52.8 mW | none |
| IR drop | 0.82% | 0.83% | 3% |
| first global route's worst setup at SS | -44.9 ps | -37.6 ps | corrected at its cause |
| ECO | 3 RVT swaps; step 2 ran a detailed route that changed nothing | 12 RVT swaps; step 2 added no cell and routed nothing | - |
| DRC windows checked | 101 of 504 | 260 of 504 over five draws | - |

Open in release 1.4:

- The first global route still loses setup against the tree stage
  (-37.6 ps at SS in R22, -44.9 ps in R21), on long detector-to-map data
  nets that detour round the SRAMs; the global-route repair recovers it
  (+1.0 ps), but the placement estimate is not corrected at its cause.
- The gate for detailed routing was missed by one pin in the release run
  itself: at global route the own clock report read 60.0 ps at TT at the
  input of column 3's second upper buffer (on the east branch net, which
  now also reaches the lower column buffers moved down their channels),
  the 60 ps limit to the first decimal. The run went on; on the final
  database that pin reads 51.8 ps. The form of the release commit
  (f80e6f8, the lead buffers on the way to far loads) was judged at global
  route in the release run only, not first in a side folder; trial T22,
  one commit earlier, met the gate (worst 55.2 ps).
- The mean insertion delay rose from 318.8 ps (R21) to 360.0 ps at SS: the
  riser and the spine repeaters add two stages to every path.
- Hold at FF is +3.89 ps at sign-off, on a spare flop's scan input
  (`spare_g21_ff0/SI`), under the ECO's 5 ps keep margin: no RVT swap
  mends it and step 2's 2 ps aim adds no buffer (step 2 now routes
  nothing in that case).
- The port (590) and scan shift (353) hold buffer classes were
  read but not reduced.
- The spare flops run on a clock of their own in function (with their
  delay and leaf cells, 0.45 mW of the standard-cell power). A spare gate
  closed in function would cost less, but sign-off's equivalence check
  leaves every register undecided whose clock never runs in function
  (trial T15), so that form was left.
- DRC covers 260 of the die's 504 windows over the five runs on
  the release build (the default draw and four seeds); the rest are not
  checked.
- SRAM power and timing rest on a typical-only model. The RTL is frozen at
  commit 7e005ff (see the specification, RTL freeze).
- Mutants that survive the release run: 10, 21, 92, 103 and 108 (the release run's notes). None changes an
  output of the block; the design review treats each (Surviving mutants):
  21, 103 and 108 have a formal check each in `tests/formal/`, and 10 and
  92, which change only when a clock gate opens, are caught by the clock
  gate bench (`tests/gating/`), which the sign-off configuration lists
  under `[[extra_bench]]` and which therefore counts outside `--release`
  but not in it.

How far a rebuild repeats a release run: exactly to global route, and
from detailed route within 2%. Trial T22 (four threads to global route,
six for detailed route) and R22a (eight threads), the same commit's flow
from the same global placement, gave the same figures at the tree stage
and at global route (first route -37.0 ps, then +2.8 ps at SS and +10.0 ps
hold at FF); after detailed route the wire length was 547,484 against
547,473 um and setup +20.8 against +20.4 ps at SS. A clean-checkout
rebuild of release 1.3 on another machine at eight threads repeated R21
to global route and differed slightly from detailed route on (setup +26.1
against +24.9 ps after detailed route, wire length 539,950 against
539,938 um, sign-off clock slew 26.2 against 24.5 ps). A metal-only change
therefore starts from the committed base-layer view, not a rebuild.

## Earlier releases and the trunk's first run

Release 1.3 is commit 14517ae, built by run R21 (`runs/r21_release_1_3.rst`):
`make signoff` from a clean clone gave SIGNOFF PASS (27 passed) and
`--release` SIGNOFF PASS (28 passed). It built the clock tree as a planned
trunk (root, spine, three branch buffers, two column buffers a column,
taps, gates split by tap, one leaf level), with a mean insertion delay of
318.8 ps at SS, 2,149 hold buffers and 6.35 mW of clock power. It carried
no spare cells, and its clock report did not count trunk buffer inputs,
nine of which were over 60 ps at TT on its final database (worst 75.7 ps
on the east branch net), as release 1.4's report shows.

Release 1.2 is commit a5ed3a4, built by run R18 (`runs/r18_signoff.rst`),
`make signoff` from a clean clone of commit 30fae38, whose flow,
constraints, RTL and sign-off configuration are those of a5ed3a4 but for
the pending list. The sign-off command on R18's build from a checkout of
a5ed3a4 gives **SIGNOFF PASS**, with and without `--release`
(`runs/r18_signoff_console.txt`). It closed the clock pin slew that kept
releases 1.0 and 1.1 open, by splitting each clock gate whose registers
lie on both sides of an SRAM before the tree builder ran
(`flow/clock_gates.tcl`, `runs/r17_clock_rebuild.rst`). Its tree builder
left a mean insertion delay of 587.8 ps at SS, 236.2 ps of it padding,
and 3,922 hold buffers, 1,021 of them for SRAM read capture; that flow
stays available as `FLOW_CLOCK_TREE=builder`.

Run R20 (`runs/r20_clock_trunk.rst`) was the trunk's first `make signoff`,
resumed four times in its clone at the ECO as the ECO was mended. Its
verdict was **SIGNOFF FAIL** on DRC and routing (25 checks passed): the
trunk's rule of double width broke M4.W.3 and M5.W.3 (36 markers), and
two data wires sat at the LEF spacing beside trunk nets. It also left five
gate clock pins over 60 ps at TT on the column nets and 2,673 hold
buffers. R21 mends each of these.

Release 1.1 (commit 36667b1, run R14) was SIGNOFF OPEN on the clock pin
slew, and release 1.0 (commit b590cbc, run R13) SIGNOFF FAIL on hold.

## Targets and results

Figures are from run R22, `make signoff` from a clean clone of commit
f80e6f8 (release 1.4; RTL at the freeze 7e005ff), unless the row names
another run. Figures through the SRAM rest on its typical-only view and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed), `--release` PASS (28 passed) | R22 |
| bench, bit-exact | pass | pass | R22 |
| samples per thousand cycles | at least 963 | 964 | R22 |
| subcarriers per thousand cycles | at least 963 | 964 | R22 |
| line and branch coverage | 90% | 99.9%, 98.8% | R22 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 18 of 20 (90%), with the clock gate bench | R22 |
| notch sections per channel | planned 4, accepted 2 to 6 | 2: 82,125 cells synthesized at two sections (R22); four synthesized to 122,697 cells when the count was chosen (commit 7e005ff), over the ceiling | R22 |
| cells | about 50,000 (ceiling 100,000) | 82,125 synthesized at two sections, half the planned four; 88,568 logic cells placed (1,640 spare cells among them) | R22 |
| die, core | derived | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R22 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.90% at floorplan, 56.7% placed after routing | R22 |
| setup at SS, TT, FF, routed | 0 | +18.5, +167.5, +231.3 ps | R22 |
| hold at SS, TT, FF, routed | 0 | +19.2, +10.3, +3.89 ps | R22 |
| port registers from the mean clock arrival | within 47.05 ps | 22.4 ps (SS), 16.8 (TT), 14.2 (FF) | R22 |
| clock pin slew at TT | at most 60 ps | 25.6 ps (sign-off); every clock-network input pin: 0 of 12,869 over, worst 52.6 ps (`make check-clock-pins`) | R22 |
| data slew, capacitance, fanout | limits | none over | R22 |
| router violations, overflow | 0 | 0, 0 | R22 |
| LVS, DRC | clean | clean (DRC on 260 of 504 windows over five draws) | R22 |
| IR drop | within the limit | 0.83% (5.79 mV) | R22 |
| spare cells | 1% to 3% of the cell area, every register within 25 um of a whole group | 82 groups, 1.83%, 20.7 um (`scripts/spare_cells.py`) | R22 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142; 164 spare flops counted apart) | `scripts/gated_flops.py`, R22 |
| SLVT share | at most 25% | 0.73% (650 of 88,568 logic cells) | `scripts/vt_share.py`, R22 |
| standard-cell power at TT, full load | at most 31.4 mW | 30.066 mW (spare cells and their clock cells 0.446 mW), with an SRAM estimate of 15.0 mW beside it; clock network 6.81 mW (sign-off) | `scripts/power_by_load.py`, R22 |
| two of five channels, share of full load | at most 55% | 39.4% (11.852 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R22 |
| idle, share of full load | at most 14% | 10.6% (3.200 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R22 |
| sign-off's power at TT | none | 52.8 mW, SRAMs included | R22 |
| scan chains | 8, full scan | 8 chains of 1,288 to 1,289 flops (spare flops included), shift passes | `scripts/scan_shift.py`, R22 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R22 |
| hold buffers | at most 2,500 | 1,930 (functional 980, port 590, scan shift 353, SRAM input 7, SRAM read capture none) | `flow/clock_detail.tcl`, R22 |
| clock insertion delay, mean | at most 400 ps at SS (about 320 ps derived, specification) | 360.0 ps SS, 274.5 ps TT, 225.8 ps FF | R22 |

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
| `make routed-picture` | the picture of the routed layout, from the final GDS; the picture targets draw from an existing build and fail if it is missing, and never build a stage |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 88 minutes at eight threads in R22 (with other runs beside it; R21 took 109 minutes, when the ECO still ran a detailed route) |
| `make clock-picture` | the picture of the placed clock tree (trunk, taps, gates, leaf buffers), for a trunk build (`FLOW_CLOCK_TREE=trunk`, the default) |
| `make clock-detail` | every clock-network input pin over 50 ps at TT (trunk buffers included), hold buffers by class and insertion delay by part, after the tree, at global route and on the final database |
| `make own-checks` | floorplan (utilization, aspect ratio, pin sides, scan chains), four-state reset run, gated flops, Vt mix, scan shift, spare cells, clock-network pins, power by load |
| `make test-check-spares`, `make test-check-clock-pins` | show that the spare and clock-pin checks fail on a bad input (a group removed; a pin over 60 ps) |
| `make base-view` | the final layout's base-layer view (`build/flow/base_layers.def.gz`), the start of a metal-only change |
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
| `signoff/` | sign-off configuration and locked limits (the pending list is empty and removed) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
