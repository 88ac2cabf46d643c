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

Routed layout of run R18 (commit 30fae38), drawn from its final GDS by
`make routed-picture` (`flow/layout_picture.py`): signal layers M3 to M7
and the power straps on M8 and M9, with the ten SRAMs outlined along the
south edge and each unit's register region outlined in its colour. The
placement by unit is in `runs/placement.png` (`make picture`), from the
same run.

## Release 1.2

Release 1.2 is commit a5ed3a4, and it is **signed off**. It is built by
run R18 (`runs/r18_signoff.rst`):
`make signoff` from a clean clone of commit 30fae38, whose flow, constraints,
RTL and sign-off configuration are those of a5ed3a4 but for the pending
list. R18's own verdict is **SIGNOFF FAIL** on one item: the clock pin
slew passes (39.8 ps at TT against 60 ps), so the pending row that had held
it open had nothing left under it, and sign-off fails such a row. a5ed3a4
removes the row. The sign-off command run on R18's build from a checkout of
a5ed3a4 gives **SIGNOFF PASS** both times (28 checks passed; `--release`: 28 passed, nothing open). All verdicts are in
`runs/r18_signoff_console.txt`.

R18 closes the clock pin slew that kept releases 1.0 and 1.1 open. The
cause, read from the clock detail of R14's flow at global route
(`runs/r17_clock_diagnosis.txt`), was that clock gates whose registers lie
on both sides of an SRAM made the tree builder cluster those registers
together and push the buffer between them to the macro's far edge. The
flow now splits each such gate by side of the SRAMs before the tree is
built (44 copies of 322 gates, `flow/clock_gates.tcl`), stitches the scan
chains again by the gates and their copies, and clusters the tree's sinks
within 20 um. No register or gate clock pin is over 50 ps at TT (worst
45.5 ps). The shift mode now leaves `scan_en` free, so that its own
transitions are timed at 10 ns. Run R17 (`runs/r17_clock_rebuild.rst`)
records the trials behind the change, including smaller gate groups that
cut the insertion delay by about 90 ps but broke the idle power limit.

Open in release 1.2:

- The clock insertion delay is not reduced in the release: 587.8 ps at SS
  (R14: 569.1), against about 300 ps that the outline needs (the
  specification, Insertion delay). The trunk (R20, above) reaches
  325.0 ps and 6.29 mW of clock power but fails DRC on its own rule.
- SRAM read capture takes 1,021 hold buffers (R14: 1,628). With the
  trunk it takes none, but hanging the capture registers on their macro's
  branch (`FLOW_TRUNK_CAPTURE=macro`) left hold misses of up to 72 ps at FF
  after repair (R20, trial T5), so they stay on their own branch.
- The ECO's RVT hold swap search can stop with signal 11 in OpenROAD's
  timer (R20). A crashed session is followed by one that takes its swap log
  over, and the last session only applies the log. The ECO's filler list
  now holds the RVT fillers that its buffer repair needs after RVT swaps.
  Both carried R20's ECO to +2.15 ps of hold at FF.
- The placement estimate of the tree stage was not corrected at its
  cause; the first global route loses 64 ps of setup (R14's flow: 273 ps),
  which the global-route repair recovers.
- SRAM power and timing rest on a typical-only model. The RTL is frozen at
  commit 7e005ff (see the specification, RTL freeze).

Closed in R18:

- the bench (all runs bit-exact, 964 samples and subcarriers per thousand
  cycles), coverage and mutants (29 of 30, 18 of 20 control, the clock gate
  bench included);
- setup and hold at SS, TT and FF in both modes (+11.7 ps setup at SS,
  +5.74 ps hold at FF);
- the clock tree: clock pin slew, and the port registers' clock window
  (29.8 ps of 47.05); data slew, capacitance and fanout;
- equivalence, gate-level simulation, LVS (metal traced to the cells'
  pins), DRC, routing, placement, power grid, IR drop (0.90%), macros,
  constraints and crossings;
- own checks: floorplan, four-state reset run, gated flops, Vt mix, scan
  shift through all eight chains, power by load.

The specification now describes the block's operand isolation (the
specification, Operand isolation), and the integration notes split
release 1.2's power by unit at each load (Power by unit,
`scripts/power_by_unit.py`, from R18's build and activity).

Release 1.1 (commit 36667b1, run R14) was SIGNOFF OPEN on the clock pin
slew, and release 1.0 (commit b590cbc, run R13) SIGNOFF FAIL on hold.

## Clock trunk (run R20), not released

The flow can build the clock tree as a planned trunk instead of with the
tree builder (`FLOW_CLOCK_TREE=trunk`, `flow/clock_trunk.tcl`; the
specification, Clock trunk and Insertion delay): a root buffer at the
clock port, a spine up the central gap, three branch and six column
buffers along the lower band row, taps of at most 12 loads, clock gates
split by tap and sized to their loads, one leaf buffer level under every
gate, and deep nests hung one stage higher. Run R20
(`runs/r20_clock_trunk.rst`) took it through `make signoff` from a clean
clone, resumed four times at the ECO as the ECO was mended (commit
35118dc at the end). Its verdict is
**SIGNOFF FAIL** on DRC and routing only (25 checks passed): the trunk's
own non-default rule of double width breaks M4.W.3 and M5.W.3 (36
markers), and two data wires sit at the LEF spacing beside trunk nets.
Slack, clocks, electrical, power, IR drop, LVS and the bench passed. The
default flow therefore stays release 1.2's, and release 1.2 stays the
release. The mend, a rule of spacing only or of triple width, was not run.

![Placed clock tree of R20](runs/clock_tree.png)

The clock tree of R20 after its tree stage, drawn by `make clock-picture`
(`flow/clock_tree_dump.py`, `flow/clock_picture.py`): the trunk in red,
clock gates in orange, leaf, stage and branch buffers in blue, and the
registers as grey dots.

R20 against R18, on routed parasitics:

| Figure | R18 | R20 | Target |
|---|---|---|---|
| sign-off | PASS (release 1.2) | FAIL: DRC (36 width markers), routing (2 spacing) | PASS |
| clock network power at TT, full load (sign-off) | 9.76 mW | 6.29 mW | at most 8.3 mW |
| mean insertion delay at SS (sign-off) | 587.8 ps | 325.0 ps | at most 400 ps |
| mean padding a register at SS | 236.2 ps | 0.9 ps (port balance only) | at most 80 ps |
| hold buffers, all classes | 3,922 | 2,673 | at most 2,500 |
| hold buffers, SRAM read capture | 1,021 | 0 | at most 200 |
| placed cells | 89,539 | 87,425 | fewer than R18 |
| clock pin slew at TT (sign-off) | 39.8 ps | 26.3 ps | at most 60 ps |
| setup at SS, TT, FF | +11.7, +161.8, +221.1 ps | +21.1, +155.6, +212.6 ps | 0 |
| hold at SS, TT, FF | +11.1, +15.1, +5.74 ps | +25.9, +14.6, +2.15 ps | 0 |
| sign-off power at TT | 55.7 mW | 52.0 mW | none |
| standard-cell power at TT, full load (`scripts/power_by_load.py`) | 32.902 mW | 29.304 mW | at most 31.4 mW |
| idle and two-channel shares | 11.2%, 42.1% | 8.3%, 37.8% | at most 14% and 55% |
| first global route's setup drop at SS | 64.1 ps | 40.0 ps | corrected at its cause |

The flow's own clock report, which counts gate clock pins too, finds five
over 60 ps at TT in R20 (worst 82.9 ps), on the column nets.

## Targets and results

Figures are from run R18, `make signoff` from a clean clone of commit
30fae38 (RTL at the freeze 7e005ff), unless the row names another run.
Figures through the SRAM rest on its typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, and `--release` PASS, on R18's build from a5ed3a4 (R18's own: FAIL only on the emptied pending row) | R18 |
| bench, bit-exact | pass | pass | R18 |
| samples per thousand cycles | at least 963 | 964 | R18 |
| subcarriers per thousand cycles | at least 963 | 964 | R18 |
| line and branch coverage | 90% | 99.9%, 98.8% | R18 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 18 of 20 (90%), with the clock gate bench; 28 and 17 by the design's own bench | R18 |
| cells | about 50,000 (ceiling 100,000) | 82,125 synthesized, 89,539 logic cells placed | R18 |
| die, core | derived | die 276.912 x 173.070 um (47,925.2 um2, goal at most 47,926); core 270.0 x 168.75 um | R18 |
| aspect ratio, utilization | 1.6, 53% | 1.600, 52.90% at floorplan, 57% placed after routing | R18 |
| setup at SS, TT, FF, routed | 0 | +11.7, +161.8, +221.1 ps | R18 |
| hold at SS, TT, FF, routed | 0 | +11.1, +15.1, +5.74 ps | R18 |
| port registers from the mean clock arrival | within 47.05 ps | 28.0 ps (SS), 29.5 (TT), 29.8 (FF) | R18 |
| clock pin slew at TT | at most 60 ps | 39.8 ps, no pin over (gates included: worst 45.5 ps) | R18 |
| data slew, capacitance, fanout | limits | none over | R18 |
| router violations, overflow | 0 | 0, 0 | R18 |
| LVS, DRC | clean | clean | R18 |
| IR drop | within the limit | 0.90% (6.28 mV) | R18 |
| flops behind clock gates | at least 92% | 99.54% (10,095 of 10,142) | `scripts/gated_flops.py`, R18 |
| SLVT share | at most 25% | 0.56% (499 of 89,539 logic cells; 6 RVT) | `scripts/vt_share.py`, R18 |
| standard-cell power at TT, full load | measured | 32.902 mW, with an SRAM estimate of 15.0 mW beside it; clock network 9.76 mW (sign-off) | `scripts/power_by_load.py`, R18 |
| two of five channels, share of full load | at most 55% | 42.1% (13.843 mW; SRAM estimate 8.48 mW) | `scripts/power_by_load.py`, R18 |
| idle, share of full load | at most 14% | 11.2% (3.680 mW; SRAM estimate 5.85 mW) | `scripts/power_by_load.py`, R18 |
| sign-off's power at TT | none | 55.7 mW, SRAMs included | R18 |
| scan chains | 8, full scan | 8 chains of 1,267 to 1,268 flops, shift passes | `scripts/scan_shift.py`, R18 |
| control outputs after reset | never X | none X in 602 cycles | `scripts/four_state.py`, R18 |
| hold buffers | none | 3,922 (SRAM read capture 1,021, functional 1,567, port 862, scan shift 434, SRAM input 38) | `flow/clock_detail.tcl`, R18 |
| clock insertion delay, mean | derived (about 320 ps at SS, specification) | 587.8 ps SS, 435.7 ps TT, 349.9 ps FF | R18 |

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
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run --record` and the own checks; 212 minutes at eight threads in R18 (with other runs beside it), 31.7 GB at its peak (detailed routing) |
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
