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

Routed layout of run R23 (commit 71ae49b, release 1.5), drawn from its
final GDS by `make routed-picture` (`flow/layout_picture.py`): signal
layers M3 to M7 and the power straps on M8 and M9, with the ten SRAMs
outlined along the south edge and each unit's register region outlined in
its colour. The placement by unit, with the spare groups, is in
`runs/placement.png` (`make picture`), and the clock tree after its stage
in `runs/clock_tree.png` (`make clock-picture`), both from the same run.

## Release 1.5

Release 1.5 is commit 71ae49b, and it is **signed off**. It is built by run
R23 (`runs/r23_release_1_5.rst`): one uninterrupted `make signoff` from a
clean clone of that commit, which gives **SIGNOFF PASS (27 checks
passed)** and passes the own checks, and `signoff run --release` on the
same build, which gives **SIGNOFF PASS (28 checks passed, nothing open)**. The tool's lines are in
`runs/r23_signoff_console.txt`. DRC ran on four more draws of windows
(`--seed 11` to `14`) of the same build: every draw SIGNOFF PASS on drc (`PASS drc 3 of 3 items passed` for each of the four), together with the default draw 256 distinct windows of the die's 504 (`scripts/drc_windows.py`). Later commits change
the README, the documents and `runs/` only.

Release 1.5 is a new layout of the block, not a metal-only change of
release 1.4, since its fixes change the RTL and the flow; no ECO script
or patch of release 1.4's layout exists. It mends:

- **Notch zeros inside the unit circle** (interface document, Retune,
  steps 4 and 5): the rotator clamps each part of a zero to -2047..2047,
  so 4K entries 0 and 1024 no longer get a zero of magnitude one, and a
  notch's response to zero input falls to zero at every entry. Release
  1.4 left up to 2^(k-4) LSB circulating at those two entries (256 LSB at
  k = 12). The bench's stability run now ends on zero input and requires
  every notched channel's output to reach zero, which the earlier RTL
  fails; `tests/test_model_dr4.py` holds the same on the model.
- **Hand-off netlist** (integration notes, Views): `gladstone_icu.v`
  leaves out every physical-only master by its type. Release 1.4's view
  kept the ECO's RVT fillers (424 in R22); on R23's final database the
  earlier fixed list would have kept 606, and the view now holds none.
- **Scan chain ends** (specification, Scan): each chain starts and ends on
  a flop that the port balance can move. The first run of this release
  (R23a) ended two chains inside a nested clock gate, 47.1 ps from the
  mean at global route, over the 47.05 ps port window.
- **Slew after the global-route timing repairs** (specification, Repair
  margins): the stage repairs slew and capacitance again if its setup and
  hold repairs left a pin over its limit (trial T23: 8 pins on one net,
  up to 398 ps against 320 ps).

![Placement by unit of R23, with the spare groups](runs/placement.png)

Placement by unit of run R23 (`make picture`), with the 79 spare groups in
magenta.

R23 against R22 (release 1.4), on routed parasitics:

| Figure | R22 (release 1.4) | R23 (release 1.5) | Target |
|---|---|---|---|
| sign-off | PASS (27 passed), `--release` PASS (28 passed) | PASS (27 passed), `--release` PASS (28 passed) | PASS |
| physical-only cells in the hand-off netlist | 424 (RVT fillers) | 0 (606 with release 1.4's list) | none |
| zero-input response at 4K entries 0 and 1024 | never dies away | falls to zero (`test=stability`) | falls to zero |
| synthesized cells | 82,125 | 81,775 | about 50,000, ceiling 100,000 |
| setup at SS, TT, FF | +18.5, +167.5, +231.3 ps | +20.0, +157.9, +221.2 ps | 0 |
| hold at SS, TT, FF | +19.2, +10.3, +3.89 ps | +17.1, +11.2, +5.03 ps | 0 |
| port registers from the mean, worst, SS, TT, FF | 22.4, 16.8, 14.2 ps | 17.8, 11.3, 8.8 ps | at most 47.05 ps |
| clock-network pins over 60 ps at TT (`flow/clock_detail.tcl`) | 0 of 12,869 (worst 52.6 ps) | 0 of 12,888 (worst 48.7 ps) | none |
| clock pin slew at TT (sign-off) | 25.6 ps | 25.0 ps | at most 60 ps |
| clock network power at TT, full load (sign-off) | 6.81 mW | 6.70 mW | at most 8.3 mW |
| mean insertion delay at SS, TT, FF (sign-off) | 360.0, 274.5, 225.8 ps | 356, 271.6, 223.4 ps | at most 400 ps at SS |
| mean padding a register at SS | 0.6 ps | 0.8 ps (port balance only) | at most 80 ps |
| hold buffers, all classes | 1,930 (functional 980, port 590, scan 353, SRAM input 7) | 1,943 (functional 969, port 538, scan 393, SRAM input 43) | at most 2,500 |
| spare groups, cells, share of cell area, reach | 82, 1,640, 1.83%, 20.7 um | 79, 1,580, 1.77%, 20.9 um | 1% to 3%, 25 um |
| standard-cell power at TT, full load (`scripts/power_by_load.py`) | 30.066 mW (spares 0.446) | 29.751 mW (spares 0.430) | at most 31.4 mW |
| two-channel and idle shares | 39.4%, 10.6% | 39.6%, 10.8% | at most 55% and 14% |
| flops behind clock gates (spare flops apart) | 99.54% | 99.54% (10,095 of 10,142) | at least 92% |
| SLVT share | 0.73% | 0.15% (132 of 87,987) | at most 25% |
| placed logic cells | 88,568 | 87,987 | none |
| sign-off power at TT | 52.8 mW | 52.5 mW | none |
| IR drop | 0.83% | 0.83% (5.80 mV) | 3% |
| first global route's worst setup at SS | -37.6 ps | -37.6 ps | corrected at its cause |
| ECO | 12 RVT swaps; step 2 routed nothing | 1 SLVT and 8 RVT swaps; step 2 routed nothing | - |
| wire length | 546,454 um | 551,785 um | none |
| DRC windows checked | 260 of 504 over five draws | 256 of 504 windows over five draws | - |

Open in release 1.5:

- The first global route still loses setup against the tree stage
  (-37.6 ps at SS in R23, as in R22), on long detector-to-map data nets
  that detour round the SRAMs; the global-route repair recovers it, but
  the placement estimate is not corrected at its cause.
- Hold at FF is +5.03 ps at sign-off, just above the ECO's 5 ps keep
  margin; the port (538) and scan shift (393) hold buffer classes were
  read but not reduced.
- The spare flops run on a clock of their own in function (with their
  delay and leaf cells, 0.43 mW of the standard-cell power), because
  sign-off's equivalence check leaves every register undecided whose clock
  never runs in function (trial T15). Eight of the sixteen chain ends are
  spare flops (`build/flow/reports/scan_chains.txt`), which the port
  balance delays like any other port register.
- DRC covers 256 of the die's 504 windows over the five runs on the
  release build; the rest are not checked.
- SRAM power and timing rest on a typical-only model.
- Mutants that survive the release run (`--release`): 10, 21, 103, 108
  and 110; it proved control mutant 92 equivalent and drew 110 in its
  place. The design review treats each (Surviving mutants): 21, 103 and
  108 change no output and have a formal check each in `tests/formal/` (21
  and 103 run again on this release's rotator); 10, which changes only
  when a clock gate opens, is caught by the clock gate bench
  (`tests/gating/`), which the sign-off configuration lists under
  `[[extra_bench]]` and which therefore counts outside `--release` but not
  in it. **Mutant 110** (the tracker's deferred reset firing while its
  pipeline is busy) has no test that catches it and no proof: a test with
  a CTRL write 5 to 9 cycles behind a close that gives notches did not
  catch it and was not kept, and by reasoning it may be equivalent in
  legal traffic.

Base layers: `runs/r23_base_layers.def.gz` (`make base-view`, R23's final
DEF without its wiring) is the start of the next metal-only change
(integration notes, Spare cells and metal-only changes); sign-off's
`frozen` check with it as its start passes on R23's build (run alone, 127
s). Release 1.4's view is in the history at commit 5c485be.

How far a rebuild repeats a release run: exactly to global route, and
from detailed route within 2%. Trial T23 (four threads) and R23 (eight
threads), the same flow from the same global placement, gave the same
figures at the tree stage and at global route (port registers -14.6 to
+4.8 ps, setup +6.1 ps at SS, hold +10.0 ps at FF); after the finish
stage setup was +4.6 against +3.2 ps at SS. A metal-only change therefore
starts from the committed base-layer view, not a rebuild.

## Earlier releases and the trunk's first run

Release 1.4 is commit f80e6f8, built by run R22 (`runs/r22_release_1_4.rst`):
`make signoff` from a clean clone gave SIGNOFF PASS (27 passed) and
`--release` SIGNOFF PASS (28 passed), with DRC on 260 of the 504 windows
over five draws. It added the spare cell groups and shortened the clock
trunk's nets until no clock-network pin was over 60 ps at TT. Its notch
zeros at 4K entries 0 and 1024 had magnitude one, and its hand-off
netlist kept the ECO's 424 RVT fillers; release 1.5 mends both.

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

Figures are from run R23, `make signoff` from a clean clone of commit
71ae49b (release 1.5; RTL of commit ff1ed85), unless the row names
another run. Figures through the SRAM rest on its typical-only view and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed), `--release` PASS (28 passed) | R23 |
| bench, bit-exact | pass | pass (15 of 15 runs) | R23 |
| samples per thousand cycles | at least 963 | 964 | R23 |
| subcarriers per thousand cycles | at least 963 | 964 | R23 |
| line and branch coverage | 90% | 100.0%, 99.0% | R23 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 18 of 20 (90%), with the clock gate bench; 28 and 17 by the design's own bench | R23 |
| notch sections per channel | planned 4, accepted 2 to 6 | 2: 81,775 cells synthesized at two sections (R23); four synthesized to 122,697 cells when the count was chosen (commit 7e005ff), over the ceiling | R23 |
| cells | about 50,000 (ceiling 100,000) | 81,775 synthesized at two sections, half the planned four; 87,987 logic cells placed (1,580 spare cells among them) | R23 |
| die, core | derived | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R23 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.84% at floorplan, 56.6% placed after routing | R23 |
| setup at SS, TT, FF, routed | 0 | +20.0, +157.9, +221.2 ps | R23 |
| hold at SS, TT, FF, routed | 0 | +17.1, +11.2, +5.03 ps | R23 |
| port registers from the mean clock arrival | within 47.05 ps | 17.8 ps (SS), 11.3 (TT), 8.8 (FF) | R23 |
| clock pin slew at TT | at most 60 ps | 25.0 ps (sign-off); every clock-network input pin: 0 of 12,888 over, worst 48.7 ps (`make check-clock-pins`) | R23 |
| data slew, capacitance, fanout | limits | none over | R23 |
| router violations, overflow | 0 | 0, 0 | R23 |
| LVS, DRC | clean | clean (DRC on 256 of 504 windows over five draws) | R23 |
| IR drop | within the limit | 0.83% (5.80 mV) | R23 |
| spare cells | 1% to 3% of the cell area, every register within 25 um of a whole group | 79 groups, 1.77%, 20.9 um (`scripts/spare_cells.py`) | R23 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142; 158 spare flops counted apart) | `scripts/gated_flops.py`, R23 |
| SLVT share | at most 25% | 0.15% (132 of 87,987 logic cells) | `scripts/vt_share.py`, R23 |
| standard-cell power at TT, full load | at most 31.4 mW | 29.751 mW (spare cells and their clock cells 0.430 mW), with an SRAM estimate of 15.0 mW beside it; clock network 6.70 mW (sign-off) | `scripts/power_by_load.py`, R23 |
| two of five channels, share of full load | at most 55% | 39.6% (11.771 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R23 |
| idle, share of full load | at most 14% | 10.8% (3.209 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R23 |
| sign-off's power at TT | none | 52.5 mW, SRAMs included | R23 |
| scan chains | 8, full scan | 8 chains of 1,287 to 1,288 flops (spare flops included), shift passes | `scripts/scan_shift.py`, R23 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R23 |
| hold buffers | at most 2,500 | 1,943 (functional 969, port 538, scan shift 393, SRAM input 43, SRAM read capture none) | `flow/clock_detail.tcl`, R23 |
| clock insertion delay, mean | at most 400 ps at SS (about 320 ps derived, specification) | 356 ps SS, 271.6 ps TT, 223.4 ps FF | R23 |
| hand-off netlist | no filler, tap or decap cell | none (by master type) | R23 |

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
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 100 minutes at eight threads in R23, with a four-thread trial beside it for most of the run (R22: 88 minutes) |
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
