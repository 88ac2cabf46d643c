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

Routed layout of run R21 (commit 14517ae, release 1.3), drawn from its
final GDS by `make routed-picture` (`flow/layout_picture.py`): signal
layers M3 to M7 and the power straps on M8 and M9, with the ten SRAMs
outlined along the south edge and each unit's register region outlined in
its colour. The placement by unit is in `runs/placement.png` (`make
picture`), from the same run.

## Release 1.3

Release 1.3 is commit 14517ae, and it is **signed off**. It is built by
run R21 (`runs/r21_release_1_3.rst`): one uninterrupted `make signoff`
from a clean clone of that commit, which gives **SIGNOFF PASS** (27
checks passed) and passes the own checks, and `signoff run --release` on
the same build, which gives **SIGNOFF PASS (28 checks passed, nothing open)**. The tool's lines are in
`runs/r21_signoff_console.txt`. Later commits change the README, the
documents, `runs/` and the CI script (`.ci/run` finds the ASAP7 platform
when `FLOW_HOME` is unset) only.

Release 1.3 builds the clock tree as a planned trunk (`flow/clock_trunk.tcl`;
the specification, Clock trunk and Insertion delay) instead of with the
tree builder: a root buffer at the clock port, a spine up the central gap,
three branch buffers, two buffers for each of the six columns (one for the
band over the SRAM row, one at the mouth of the pin channel), taps of at
most 12 loads, clock gates split by tap and sized to their loads, and one
leaf buffer level under every gate. Late nests hang on lead buffers beside
them, driven by the branch net, and every top gate of registers alone
drives them through a fan buffer, so that single-gate and nested pipeline
stages are clocked nearly together. The trunk nets route with twice the
spacing at the minimum width, since the deck forbids R20's double width.
The ECO's hold swap search reads each path before its next timer query,
which removes the crash that R20 worked round, and it runs in one session.

![Placed clock tree of R21](runs/clock_tree.png)

The clock tree of R21 after its tree stage, drawn by `make clock-picture`
(`flow/clock_tree_dump.py`, `flow/clock_picture.py`): the trunk in red,
clock gates in orange, leaf, stage and fan buffers in blue, and the
registers as grey dots.

R21 against R18 (release 1.2) and R20 (the trunk's first run), on routed
parasitics:

| Figure | R18 | R20 | R21 | Target |
|---|---|---|---|---|
| sign-off | PASS (release 1.2) | FAIL: DRC (36 width markers), routing (2 spacing) | PASS, `--release` PASS (28 passed) | PASS |
| clock network power at TT, full load (sign-off) | 9.76 mW | 6.29 mW | 6.35 mW | at most 8.3 mW |
| mean insertion delay at SS (sign-off) | 587.8 ps | 325.0 ps | 318.8 ps | at most 400 ps |
| mean padding a register at SS | 236.2 ps | 0.9 ps | 0.6 ps (port balance only) | at most 80 ps |
| hold buffers, all classes | 3,922 | 2,673 | 2,149 | at most 2,500 |
| hold buffers, SRAM read capture | 1,021 | 0 | 0 | at most 200 |
| placed cells | 89,539 | 87,425 | 86,833 | fewer than R18 |
| clock pin slew at TT (sign-off: registers and macros) | 39.8 ps | 26.3 ps | 24.5 ps | at most 60 ps |
| clock pins over 60 ps at TT, gates included (`flow/clock_detail.tcl`) | 0 (worst 45.5 ps) | 5 (worst 82.9 ps) | 0 (worst 51.0 ps) | none |
| port registers from the mean arrival, worst, SS, TT, FF | 28.0, 29.5, 29.8 ps | 38.9, 31.2, 27.1 ps | 26.1, 20.3, 17.4 ps | at most 47.05 ps |
| setup at SS, TT, FF | +11.7, +161.8, +221.1 ps | +21.1, +155.6, +212.6 ps | +24.8, +165.2, +220.4 ps | 0 |
| hold at SS, TT, FF | +11.1, +15.1, +5.74 ps | +25.9, +14.6, +2.15 ps | +11.1, +10.2, +3.95 ps | 0 |
| sign-off power at TT | 55.7 mW | 52.0 mW | 52.1 mW | none |
| standard-cell power at TT, full load (`scripts/power_by_load.py`) | 32.902 mW | 29.304 mW | 29.359 mW | at most 31.4 mW |
| two-channel and idle shares | 42.1%, 11.2% | 37.8%, 8.3% | 38.0%, 8.6% | at most 55% and 14% |
| IR drop | 0.90% | 0.82% | 0.82% | 3% |
| first global route's worst setup at SS | -64.1 ps | -40.0 ps | -44.9 ps | corrected at its cause |

Open in release 1.3:

- The first global route still loses setup against the tree stage
  (+9.6 ps to -44.9 ps at SS in R21), on long detector-to-map data nets
  that detour round the SRAMs; the global-route repair recovers it
  (+4.6 ps), but the placement estimate is not corrected at its cause.
- The east branch net drives six column halves and three lead buffers
  over 5.7 kohm, and the inputs of the column 3 and lead buffers on it see
  up to 75.7 ps at TT (79.8 ps at SS). Those are trunk buffer inputs, which
  neither sign-off's clock check nor the flow's clock report counts, and
  the column outputs on that side leave 13 to 24 ps later than in R20.
- Hold at FF is +3.95 ps at sign-off, on a scan input of the map
  (`u_map_4.write_word[109]`), under the ECO's 5 ps keep margin: no RVT swap
  mends it and step 2's 2 ps aim adds no buffer, yet step 2 still runs its
  detailed route (about 10 minutes for no change).
- The port (518) and scan shift (261) hold buffer classes were read but not
  reduced: the first comes from the 30 ps of extra hold margin on
  input-port paths (most of those chains keep over 40 ps at FF), the
  second from chains that pass from a single gate into a nest.
- DRC runs on a sample of 101 of the die's 504 windows (the command's own
  rule for a die of this size).
- SRAM power and timing rest on a typical-only model. The RTL is frozen at
  commit 7e005ff (see the specification, RTL freeze). The mutants notes
  list survivors 21 (rotator), 103 and 108 (notch section).

## Earlier releases and the trunk's first run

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

Figures are from run R21, `make signoff` from a clean clone of commit
14517ae (release 1.3; RTL at the freeze 7e005ff), unless the row names
another run. Figures through the SRAM rest on its typical-only view and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed), `--release` PASS (28 passed) | R21 |
| bench, bit-exact | pass | pass | R21 |
| samples per thousand cycles | at least 963 | 964 | R21 |
| subcarriers per thousand cycles | at least 963 | 964 | R21 |
| line and branch coverage | 90% | 99.9%, 98.8% | R21 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 18 of 20 (90%), with the clock gate bench | R21 |
| cells | about 50,000 (ceiling 100,000) | 82,125 synthesized, 86,833 logic cells placed | R21 |
| die, core | derived | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R21 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.90% at floorplan, 56.2% placed after routing | R21 |
| setup at SS, TT, FF, routed | 0 | +24.8, +165.2, +220.4 ps | R21 |
| hold at SS, TT, FF, routed | 0 | +11.1, +10.2, +3.95 ps | R21 |
| port registers from the mean clock arrival | within 47.05 ps | 26.1 ps (SS), 20.3 (TT), 17.4 (FF) | R21 |
| clock pin slew at TT | at most 60 ps | 24.5 ps, no pin over (gates included: worst 51.0 ps) | R21 |
| data slew, capacitance, fanout | limits | none over | R21 |
| router violations, overflow | 0 | 0, 0 | R21 |
| LVS, DRC | clean | clean (DRC on 101 of 504 windows) | R21 |
| IR drop | within the limit | 0.82% (5.76 mV) | R21 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142) | `scripts/gated_flops.py`, R21 |
| SLVT share | at most 25% | 0.45% (393 of 86,833 logic cells; 3 RVT) | `scripts/vt_share.py`, R21 |
| standard-cell power at TT, full load | measured | 29.359 mW, with an SRAM estimate of 15.0 mW beside it; clock network 6.35 mW (sign-off) | `scripts/power_by_load.py`, R21 |
| two of five channels, share of full load | at most 55% | 38.0% (11.160 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R21 |
| idle, share of full load | at most 14% | 8.6% (2.520 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R21 |
| sign-off's power at TT | none | 52.1 mW, SRAMs included | R21 |
| scan chains | 8, full scan | 8 chains of 1,267 to 1,268 flops, shift passes | `scripts/scan_shift.py`, R21 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R21 |
| hold buffers | at most 2,500 | 2,149 (functional 1,341, port 518, scan shift 261, SRAM input 29, SRAM read capture none) | `flow/clock_detail.tcl`, R21 |
| clock insertion delay, mean | at most 400 ps at SS (about 320 ps derived, specification) | 318.8 ps SS, 244.7 ps TT, 202.0 ps FF | R21 |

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
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 109 minutes at eight threads in R21 (with other runs beside it), 18.4 GB at its peak (the ECO's routing) |
| `make clock-picture` | the picture of the placed clock tree (trunk, taps, gates, leaf buffers), for a trunk build (`FLOW_CLOCK_TREE=trunk`, the default) |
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
| `signoff/` | sign-off configuration and locked limits (the pending list is empty and removed) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
