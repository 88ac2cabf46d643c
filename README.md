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

Routed layout of run R25 (commit 8536f55, release 1.6), drawn from its
final GDS by `make routed-picture` (`flow/layout_picture.py`): signal
layers M3 to M7 and the power straps on M8 and M9, with the ten SRAMs
outlined along the south edge and each unit's register region outlined in
its colour. The placement by unit, with the spare groups, is in
`runs/placement.png` (`make picture`), and the clock tree after its stage
in `runs/clock_tree.png` (`make clock-picture`), both from the same run.

## Release 1.6

Release 1.6 is commit 8536f55, and it is **signed off**. It is built by run
R25 (`runs/r25_release_1_6.rst`): one uninterrupted `make signoff` from a
clean clone of that commit, which gives **SIGNOFF PASS (27 checks
passed)** and passes the own checks, and `signoff run --release` on the
same build, which gives **SIGNOFF PASS (28 checks passed, nothing open)**. The tool's lines are in
`runs/r25_signoff_console.txt`. DRC ran on four more draws of windows (`--seed 11` to `14`) of the same build: every draw SIGNOFF PASS on drc (`PASS drc 3 of 3 items passed` for each of the four), together with the default draw 260 distinct windows of the die's 504 (`scripts/drc_windows.py`). Later commits change the README,
the documents, `runs/` and the records of the formal checks
(`tests/formal/*.txt`) only.

Release 1.6 is a new layout of the block, not a metal-only change of
release 1.5: its mend widens the loop datapath of every notch section
(128 more flops and 587 more cells in the cascade at synthesis), more than
the spare groups can take, so no ECO script or patch of release 1.5's
layout exists. It mends:

- **Notch depth for weak tones** (interface document, Notch, step 3): each
  section now shifts the full loop product `P = z Y` by `k` and rounds
  once, after it, `G = trunc0((P - trunc0(P / 2^k)) / 2^11)`. Release 1.5
  rounded `z Y / 2^11` first, so while a part was below `2^k` the pole sat
  on the zero and the notch passed the tone (0.00 dB at k = 12 for a tone
  of 200 LSB at its own entry). For a tone of at least 450 LSB a notch now
  removes at least the stated depth at every entry of both modes (32 dB
  for k up to 5, down to 1.5 dB at k = 12; `runs/notch_depth.txt`).
  `tests/test_model_dr4.py` and the bench's new depth run (`test=depth`)
  fail on release 1.5's model and RTL.
- **Outline fixed at RTL freeze** (specification, Floorplan): the
  floorplan keeps the frozen core of 270.0 by 168.75 um instead of
  deriving it from the netlist. The first run of this release (R24)
  derived a die of 48,075 um2 from the wider netlist and failed sign-off
  on that goal alone (at most 47,926 um2).

The depth run is the bench's thirteenth, and the design description may
list twelve (sign-off's design check). Its pass is judged by the own
check `make bench-depth`, which `make test` and `make signoff` run, and
the sign-off configuration lists it as an extra bench, so that it counts
in the coverage and mutant checks, though not at `--release`. Sign-off's
bench check runs the twelve runs only.

![Placement by unit of R25, with the spare groups](runs/placement.png)

Placement by unit of run R25 (`make picture`), with the 85 spare groups in
magenta.

R25 against R23 (release 1.5), on routed parasitics:

| Figure | R23 (release 1.5) | R25 (release 1.6) | Target |
|---|---|---|---|
| sign-off | PASS (27 passed), `--release` PASS (28 passed) | PASS (27 passed), `--release` PASS (28 passed) | PASS |
| depth of a 450 LSB tone at k = 12, 4K entry 501 (model) | 1.09 dB | 1.73 dB | at least 1.5 dB |
| synthesized cells | 81,775 | 82,155 | about 50,000, ceiling 100,000 |
| die | 276.912 x 173.070 um | 276.912 x 173.070 um (47,925.2 um2) | at most 47,926 um2 |
| setup at SS, TT, FF | +20.0, +157.9, +221.2 ps | +20.8, +148.4, +200.9 ps | 0 |
| hold at SS, TT, FF | +17.1, +11.2, +5.03 ps | +23.7, +13.3, +5.08 ps | 0 |
| port registers from the mean, worst, SS, TT, FF | 17.8, 11.3, 8.8 ps | 22.6, 14.1, 11.6 ps | at most 47.05 ps |
| clock-network pins over 60 ps at TT (`flow/clock_detail.tcl`) | 0 of 12,888 (worst 48.7 ps) | 0 of 13,158 (worst 56.9 ps) | none |
| clock pin slew at TT (sign-off) | 25.0 ps | 24.4 ps | at most 60 ps |
| clock network power at TT, full load (sign-off) | 6.70 mW | 6.93 mW | at most 8.3 mW |
| mean insertion delay at SS, TT, FF (sign-off) | 356, 271.6, 223.4 ps | 371.4, 284.0, 234.1 ps | at most 400 ps at SS |
| mean padding a register at SS | 0.8 ps | 0.8 ps (port balance only) | at most 80 ps |
| hold buffers, all classes | 1,943 (functional 969, port 538, scan 393, SRAM input 43) | **2,512** (functional 1,328, port 659, scan 524, SRAM input 1) | at most 2,500, **missed** |
| spare groups, cells, share of cell area, reach | 79, 1,580, 1.77%, 20.9 um | 85, 1,700, 1.86%, 19.9 um | 1% to 3%, 25 um |
| standard-cell power at TT, full load (`scripts/power_by_load.py`) | 29.751 mW (spares 0.430) | 30.805 mW (spares 0.462) | at most 31.4 mW |
| two-channel and idle shares | 39.6%, 10.8% | 39.5%, 11.0% | at most 55% and 14% |
| flops behind clock gates (spare flops apart) | 99.54% (10,095 of 10,142) | 99.54% (10,223 of 10,270) | at least 92% |
| SLVT share | 0.15% (132 of 87,987) | 0.37% (329 of 89,934) | at most 25% |
| placed logic cells | 87,987 | 89,934 | none |
| sign-off power at TT | 52.5 mW | 53.5 mW | none |
| IR drop | 0.83% (5.80 mV) | 0.85% (5.95 mV) | 3% |
| first global route's worst setup at SS | -37.6 ps | -34.7 ps | corrected at its cause |
| ECO | 1 SLVT and 8 RVT swaps; step 2 routed nothing | nothing to repair (setup +20.8 ps at SS, hold +5.1 ps at FF after the finish) | - |
| wire length | 551,785 um | 556,529 um | none |
| DRC windows checked | 256 of 504 over five draws | 260 of 504 windows over five draws | - |

Open in release 1.6:

- **Hold buffers: 2,512, over the target of 2,500.** The functional class
  grew from 969 to 1,328. Among its largest groups are the new stage
  between the sections' m2 and m3 registers, one carry-save row deep (55
  buffers in section 0 at +9.1 ps of skew at FF), and the paths out of
  m3 (40 in section 1); the port (659) and scan shift (524) classes grew
  too. No run of this release tried to reduce them.
- The first global route still loses setup against the tree stage
  (-34.7 ps at SS in R25), on long detector-to-map data nets that detour
  round the SRAMs; the global-route repair recovers it, but the placement
  estimate is not corrected at its cause.
- Hold at FF is +5.08 ps at sign-off, just above the ECO's 5 ps trigger,
  so the ECO did nothing.
- Sign-off's bench check does not run the depth run, and at `--release`
  it counts in neither coverage nor mutants; only the own check `make
  bench-depth` judges it, in `make test` and `make signoff`. The depth figures of the interface document were computed at
  listed tone amplitudes only (`runs/notch_depth.txt`).
- The spare flops run on a clock of their own in function (with their
  delay and leaf cells, 0.462 mW of the standard-cell power), because
  sign-off's equivalence check leaves every register undecided whose clock
  never runs in function (trial T15). Six of the sixteen chain ends are
  spare flops (`build/flow/reports/scan_chains.txt`), which the port
  balance delays like any other port register.
- DRC covers 260 of the die's 504 windows over the five runs on
  the release build; the rest are not checked.
- SRAM power and timing rest on a typical-only model.
- Mutants that survive the release run (`--release`): 10, 20, 31, 103,
  108 and 110; it proved control mutant 92 equivalent and drew 110 in its
  place, and catches 27 of 30 and 17 of 20. The design review treats each
  (Surviving mutants). 20, 31, 103 and 108 change no output and have a
  formal check each in `tests/formal/` (31 is new with the loop
  arithmetic, and the checks of 103 and 108 ran again on the new section;
  the check of 31 proves its lemmas and argues the carry-save step). 10,
  which changes only when a clock gate opens, is caught by the clock gate
  bench (`tests/gating/`), an extra bench that counts outside `--release`
  but not in it. **Mutant 110** (the tracker's deferred reset firing while
  its pipeline is busy) has no test that catches it and no proof: a test
  with a CTRL write 5 to 9 cycles behind a close that gives notches did
  not catch it on release 1.5 and was not kept, and by reasoning it may be
  equivalent in legal traffic.

Base layers: `runs/r25_base_layers.def.gz` (`make base-view`, R25's final
DEF without its wiring) is the start of the next metal-only change
(integration notes, Spare cells and metal-only changes); sign-off's
`frozen` check with it as its start passes on R25's build (run alone, 100
s).
Release 1.5's view is in the history at commit 246e7c9.

How far a rebuild repeats a release run: exactly to global route, and
from detailed route within 2% (trial T23 against R23, release 1.5). A
metal-only change therefore starts from the committed base-layer view, not
a rebuild.

## Earlier releases and the trunk's first run

Release 1.5 is commit 71ae49b, built by run R23 (`runs/r23_release_1_5.rst`):
`make signoff` from a clean clone gave SIGNOFF PASS (27 passed) and
`--release` SIGNOFF PASS (28 passed), with DRC on 256 of the 504 windows
over five draws. It moved every notch zero strictly inside the unit
circle, left physical-only cells out of the hand-off netlist, kept the
scan chain ends on flops that the port balance can move, and repaired slew
again after the global-route timing repairs. Its notch loop lost its pole
shift for weak tones, which release 1.6 mends.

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

Figures are from run R25, `make signoff` from a clean clone of commit
8536f55 (release 1.6; RTL of commit 74c8305), unless the row names
another run. Figures through the SRAM rest on its typical-only view and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed), `--release` PASS (28 passed) | R25 |
| bench, bit-exact | pass | pass (the twelve runs, 15 of 15 items); the depth run passes `make bench-depth` | R25 |
| samples per thousand cycles | at least 963 | 964 | R25 |
| subcarriers per thousand cycles | at least 963 | 964 | R25 |
| line and branch coverage | 90% | 100.0%, 99.0% | R25 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 18 of 20 (90%), with the extra benches; 27 and 17 by the design's own bench | R25 |
| notch sections per channel | planned 4, accepted 2 to 6 | 2: 82,155 cells synthesized at two sections (R25); four synthesized to 122,697 cells when the count was chosen (commit 7e005ff), over the ceiling | R25 |
| cells | about 50,000 (ceiling 100,000) | 82,155 synthesized at two sections, half the planned four; 89,934 logic cells placed (1,700 spare cells among them) | R25 |
| die, core | fixed at RTL freeze | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R25 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 53.01% at floorplan, 57.1% placed after routing | R25 |
| setup at SS, TT, FF, routed | 0 | +20.8, +148.4, +200.9 ps | R25 |
| hold at SS, TT, FF, routed | 0 | +23.7, +13.3, +5.08 ps | R25 |
| port registers from the mean clock arrival | within 47.05 ps | 22.6 ps (SS), 14.1 (TT), 11.6 (FF) | R25 |
| clock pin slew at TT | at most 60 ps | 24.4 ps (sign-off); every clock-network input pin: 0 of 13,158 over, worst 56.9 ps (`make check-clock-pins`) | R25 |
| data slew, capacitance, fanout | limits | none over | R25 |
| router violations, overflow | 0 | 0, 0 | R25 |
| LVS, DRC | clean | clean (DRC on 260 of 504 windows over five draws) | R25 |
| IR drop | within the limit | 0.85% (5.95 mV) | R25 |
| spare cells | 1% to 3% of the cell area, every register within 25 um of a whole group | 85 groups, 1.86%, 19.9 um (`scripts/spare_cells.py`) | R25 |
| flops behind clock gates | at least 92% | 99.54% (10,223 of 10,270; 170 spare flops counted apart) | `scripts/gated_flops.py`, R25 |
| SLVT share | at most 25% | 0.37% (329 of 89,934 logic cells) | `scripts/vt_share.py`, R25 |
| standard-cell power at TT, full load | at most 31.4 mW | 30.805 mW (spare cells and their clock cells 0.462 mW), with an SRAM estimate of 15.0 mW beside it; clock network 6.93 mW (sign-off) | `scripts/power_by_load.py`, R25 |
| two of five channels, share of full load | at most 55% | 39.5% (12.177 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R25 |
| idle, share of full load | at most 14% | 11.0% (3.378 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R25 |
| sign-off's power at TT | none | 53.5 mW, SRAMs included | R25 |
| scan chains | 8, full scan | 8 chains of 1,305 flops (spare flops included), shift passes | `scripts/scan_shift.py`, R25 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R25 |
| hold buffers | at most 2,500 | **2,512, missed** (functional 1,328, port 659, scan shift 524, SRAM input 1, SRAM read capture none) | `flow/clock_detail.tcl`, R25 |
| clock insertion delay, mean | at most 400 ps at SS (about 320 ps derived, specification) | 371.4 ps SS, 284.0 ps TT, 234.1 ps FF | R25 |
| hand-off netlist | no filler, tap or decap cell | none (by master type) | R25 |

## Using the repository

You need the tools of the ASAP7 chip machine on your PATH: `signoff` (the
sign-off command, which judges every result), `yosys` with `read_slang`,
`openroad`, `sta`, `verilator`, `iverilog` and `klayout`, with the ASAP7
platform at `$FLOW_HOME/platforms/asap7`. Python checks run on
`/usr/bin/python3` with NumPy and pytest (Debian's `python3-numpy` and
`python3-pytest`, which `.ci/run` installs).

| Command | What it does |
|---|---|
| `make test` | the CI checks: model checks, unit tests, bench with coverage and mutants, the depth run of the bench and its test on a spoiled beat, flow through global placement with the floorplan check, early sign-off |
| `make place` | synthesis, floorplan, power grid, scan, placement (about 13 minutes) |
| `make gds` | clock tree, port-register balance on global routes, routing, finish, ECO and GDS |
| `make routed-picture` | the picture of the routed layout, from the final GDS; the picture targets draw from an existing build and fail if it is missing, and never build a stage |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 94 minutes at eight threads in R25, with the end of R24 beside it at a lower priority for its first 28 minutes (R23: 100 minutes) |
| `make clock-picture` | the picture of the placed clock tree (trunk, taps, gates, leaf buffers), for a trunk build (`FLOW_CLOCK_TREE=trunk`, the default) |
| `make clock-detail` | every clock-network input pin over 50 ps at TT (trunk buffers included), hold buffers by class and insertion delay by part, after the tree, at global route and on the final database |
| `make own-checks` | floorplan (utilization, aspect ratio, pin sides, scan chains), four-state reset run, the bench's depth run, gated flops, Vt mix, scan shift, spare cells, clock-network pins, power by load |
| `make test-check-spares`, `make test-check-clock-pins` | show that the spare and clock-pin checks fail on a bad input (a group removed; a pin over 60 ps) |
| `make bench-depth`, `make test-bench-depth` | the bench's depth run, built with Verilator by `scripts/bench_run.py` (the sign-off configuration also lists it as an extra bench, since the design description holds twelve runs, its ceiling); and the same run with one expected beat flipped, which must fail |
| `scripts/notch_depth.py` | the notch depth at every entry of both modes for each k and tone amplitude, by the model's arithmetic (`runs/notch_depth.txt`) |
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
