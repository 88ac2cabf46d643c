R22: spare cells and a shorter clock trunk for release 1.4
==========================================================

Release 1.3 (run R21) carried no spare cells, so any logic fix after the
base masks would have needed every mask again, and its clock report
counted register, SRAM and gate clock pins but not the trunk buffers'
inputs, where the east branch net gave up to 75.7 ps at TT. R22 adds spare
cell groups as a flow stage, counts every clock-network input pin, shortens
the trunk's nets until no pin is over 60 ps at global route, makes the
ECO's second step route only what it changed, and then runs ``make
signoff`` once from a clean clone of the release commit. The trials ran in
side folders from R21's global placement (``3_1_place_global.odb``, which
the release run rebuilt byte for byte), at four threads, through the spare
stage, the stitch, detailed placement, the tree stage and global route,
exactly as the flow runs them.

Release run
-----------

R22 is one uninterrupted ``make signoff`` from a fresh clone of commit
f80e6f8 (23:21:53 to 00:49:46 UTC, eight threads, exit 0), then
``signoff run signoff/gladstone_icu.toml --release -j 8 --out
build/signoff/release`` on the same build, then DRC on four more draws of
windows (``--only drc --seed 11`` to ``14``, each with its own ``--out``,
side by side at three threads). The tool's lines are in
``runs/r22_signoff_console.txt``; ``runs/signoff.csv`` is R22's
(``--record``).

* ``make signoff``: **SIGNOFF PASS**, 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record. The own checks all
  pass (``check_floorplan``, ``four_state``, ``gated_flops``,
  ``vt_share``, ``scan_shift``, ``spare_cells``, ``clock_pins``,
  ``power_by_load``).
* ``--release``: **SIGNOFF PASS**, 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults. Its mutant notes name survivors 10, 21,
  92, 103 and 108 (the design review, Surviving mutants, treats each).
* DRC seeds: each passes, on the release build::

   --seed 11   PASS  drc          3 of 3 items passed, 1118 s
   --seed 12   PASS  drc          3 of 3 items passed, 1082 s
   --seed 13   PASS  drc          3 of 3 items passed, 1115 s
   --seed 14   PASS  drc          3 of 3 items passed, 1133 s

  Each ran on 101 of the die's 504 windows; with the default draw of the
  ``make signoff`` and ``--release`` runs (the same 101 windows) they cover
  260 distinct windows (``scripts/drc_windows.py`` on the six out
  folders). No marker lies outside the rules that stock blocks break too.
  The other 244 windows of release 1.4 have not been checked.

The global route of the release run is the first look at the f80e6f8 form
(the lead buffer on the way to far loads): its port registers lay from
-14.6 to +9.3 ps of the mean at SS (R22a: up to +50.2 ps), setup +1.0 ps
at SS and hold +10.0 ps at FF after repair, overflow 0, and 1,930 hold
buffers. The own clock report on its global-route database
(``flow/clock_detail.tcl`` on a copy, outside the release build) read one
pin at 60.0 ps at TT, the input of column 3's second upper buffer on the
east branch net, which now also reaches the lower column buffers moved
down their channels (62.3 um to column 3's); the gate for detailed
routing was thus missed by that pin, to the first decimal, and the run
went on. On the final database that pin reads 51.8 ps.

Figures against R21 (each from the run's sign-off report, own checks or
final clock detail):

====================================== ==================== ====================
Figure                                 R21 (release 1.3)    R22 (release 1.4)
====================================== ==================== ====================
spare groups, cells, area share        none                 82, 1,640, 1.83%
largest register to a whole group      none                 20.7 um
clock-network input pins over 60 ps TT 9 of 12,490 (75.7)   0 of 12,869 (52.6)
  (own report; worst in brackets)
trunk buffer inputs, worst at TT       75.7 ps              51.8 ps
clock network power TT                 6.35 mW              6.81 mW
mean insertion SS, TT, FF              318.8, 244.7, 202.0  360.0, 274.5, 225.8
mean padding a register SS             0.6 ps               0.6 ps
hold buffers                           2,149                1,930
  functional, port, scan, SRAM input   1,341, 518, 261, 29  980, 590, 353, 7
port registers from the mean SS/TT/FF  26.1, 20.3, 17.4     22.4, 16.8, 14.2
clock pin slew TT (sign-off)           24.5 ps              25.6 ps
setup SS, TT, FF                       +24.8, +165.2,       +18.5, +167.5,
                                       +220.4 ps            +231.3 ps
hold SS, TT, FF                        +11.1, +10.2,        +19.2, +10.3,
                                       +3.95 ps             +3.89 ps
standard-cell power TT, full load      29.359 mW            30.066 mW
spare cells with their clock cells     none                 0.446 mW
two-channel and idle shares            38.0%, 8.6%          39.4%, 10.6%
flops behind clock gates               99.54%               99.54% (spares apart)
SLVT share                             0.45%                0.73%
placed cells                           86,833               88,568
sign-off power TT                      52.1 mW              52.8 mW
IR drop                                0.82%                0.83%
first global route, setup SS           -44.9 ps             -37.6 ps
ECO                                    3 swaps, step 2      12 swaps, step 2
                                       routed (no change)   routed nothing
wire length                            539,938 um           546,454 um
====================================== ==================== ====================

The ECO's step 2 added no cell in R22 and so routed nothing; the swap
session placed the fillers again. The worst hold, +3.89 ps at FF, is a
chain hop between two spare groups (``spare_g27_ff0`` to
``spare_g21_ff0``), under the ECO's 5 ps keep margin, which no RVT swap
mends.

The own checks' bad inputs, run once on R22's build with their out folders
outside it (the commands of ``make test-check-spares`` and ``make
test-check-clock-pins``)::

   spare_cells: bad input: group 0 removed in memory (20 cells)
   spare_cells:   group 00 of the plan is missing
   spare_cells: FAIL 81 of 82 planned groups whole, 1620 cells, 1.80% of the cell area,
     largest register distance 42.2 um (5 s)
   clock_pins: FAIL 1 of 12869 clock-network pins over 60 ps at TT, worst 75.7 ps (0 s)

Base layers for the next change
-------------------------------

``runs/r22_base_layers.def.gz`` is R22's final DEF without its wiring
(``python3 scripts/base_view.py build/flow/final.def
runs/r22_base_layers.def.gz``, 739,857 components, 5.0 MB), the start of
a metal-only change. Sign-off's ``frozen`` check with ``keep =
["base_layers"]`` and that view, unpacked, as its start, run alone on R22's
build with a configuration of its own outside the repository::

   PASS  frozen       1 of 1 items passed, 100 s

The same was run on release 1.3's view against R21's build before the
release run (PASS, 104 s), to learn whether ``frozen`` takes a DEF without
nets as its start.

Spare cells
-----------

The plan is in the specification (Spare cells). The stage
(``flow/spares.py``) sets 82 groups of 20 cells down after global
placement: 50 on a 30 um grid over the core, moved onto the nearest row,
and 32 more where a register lay over 21 um (15 um for the control units
and the port registers) from every group. On R21's global placement that
is 1,640 cells and 211.6 um2, 1.92% of the placed cell area at detailed
placement, with every register within 20.8 um of a whole group's centre
(trial T18, ``scripts/spare_cells.py`` on its ``3_place_detail.odb``).

Three forms of the spare flops' clock were tried:

===== ===================================== ==============================================================
Trial Spare flops' clock                    Result
===== ===================================== ==============================================================
T15   spare gate on the clock net, enable   the flow's timer takes the tie-low enable for a constant 0 at
      tied low, test enable on scan_en      the gate's output: the placement check stopped on 164 endpoints
                                            without a clock (``check_setup``, FLW-0002)
T15   the same, enable and test enable on   tree stage: the spare gates made taps of their own, 92 taps
      scan_en                               against 55. Sign-off's equivalence check on its placement
                                            (``--only structure,equiv,crossings``): a net and a cell shared
                                            the name ``spare_g00_tie0`` (Verilog cannot read that; the tie
                                            nets are now ``_low``), and then 41 of the 164 spare flops were
                                            undecided, all with the chain's scan input from another spare
                                            flop; chained between functional flops, all 164 were undecided.
                                            With the spare flops moved onto the clock (their next state is
                                            then the tied 0), equiv passed, 31 s.
T18   a leaf buffer of their own on the     structure, equiv and crossings pass on its placement; at global
      nearest tap; spare gate tied          route the shift paths out of the spare flops took 297 hold
                                            buffers, since the flops were clocked a gate and a fan ahead of
                                            their neighbours
T21   the same behind an ``HB3xp67`` delay  148 hold buffers after the spare flops at global route; the spare
      cell                                  clock of the release
===== ===================================== ==============================================================

Clock trunk
-----------

The own clock report (``flow/clock_detail.tcl``, section a) now walks the
clock network from ``clk`` and counts every input pin on a clock net. Read
on R21's databases it shows what release 1.3 left out: 15 pins over 60 ps
at TT after the tree stage (placement estimate), 25 at global route and 9
on the final database (worst 75.7 ps, ``clock_trunk_lead3_upper_1/A`` on
the east branch net; column 3's buffers 70.0 and 68.0 ps; taps on column
3's and column 2's upper nets 60.4 to 62.4 ps). The global-route estimate
reads 10 to 18 ps above the extraction on these nets.

All trials below carry the spares; figures are at global route (overflow
0 in each), from the own report and the stage log. Hold buffers are all
classes; insertion is the mean at SS over registers.

===== ======================================= ========== ========== ============== =========== ===========
Trial Trunk                                   Pins over  Worst pin  Setup SS, hold Hold        Mean
                                              60 ps TT   TT         FF (ps)        buffers     insertion
===== ======================================= ========== ========== ============== =========== ===========
R21   release 1.3                             25         87.8 ps    +4.6, +10.0    2,149       360.8 ps
T17   east split by columns, spine at the     8          99.7 ps    +4.0, +10.0    not read    not read
      middle of four branches, column halves
      of more than 8 taps split; spare gates
      on taps
T18   the same; spare flops on leaves         8          99.7 ps    +4.7, +9.6     2,123       376.0 ps
T19   riser, spine above the port, branches   6 at the   97.8 ps    stopped after  -           -
      midway to the farthest column, east     tree stage            the tree stage
      split upper and lower
T20   riser, spine midway between the         4          66.7 ps    +3.4, +10.0    2,137       399.7 ps
      outermost branches with a repeater a
      side, a branch for each two columns
T21   T20 with the spare delay cell           4          66.7 ps    +3.7, +10.0    1,999       399.7 ps
T22   T21, lower column buffers moved down a  0          55.2 ps    +2.8, +10.0    2,409       409.9 ps
      deep channel, leads within 50 um of
      their branch buffer
===== ======================================= ========== ========== ============== =========== ===========

T17 and T18 split the east branch but set the spine buffer at the middle
of four branch buffers, which moved it 34 um east: the root's net grew
from 111 to 138 um and the spine buffer's input read 99.7 ps. T20's
riser and spine repeaters keep every trunk net within about 70 um of its
driver; its four pins over 60 ps were the central gap's deepest taps (76 um
from the column buffer at the channel's mouth, 66.7 ps) and a lead buffer
75 um from its branch buffer (64.1 ps). T22 moves a channel's lower column
buffer down by what its farthest tap lies beyond 50 um, and keeps lead
buffers within 50 um of their branch buffer. That leaves three lead
buffers where T21 had six, so more nests stay late: the functional hold
buffers rose from 1,058 to 1,382, and the mean insertion by 10 ps. T22 is
the release's form: it is the only one that met every bar set for
detailed routing at global route (overflow 0, setup at SS and hold at FF
not below 0, no clock-network pin over 60 ps at TT, hold buffers under
2,500).

The extra stages cost insertion: 409.9 ps at SS at global route against
R21's 360.8 ps. R21 lost 42 ps from global route to the final database.

Routed trial
------------

T22 was routed in detail in its side folder (six threads), finished, put
through the ECO and streamed, and sign-off ran on it with its own
``--out`` (``signoff run signoff/gladstone_icu.toml --only
structure,equiv,constrained,crossings,routing,drc -j 4``)::

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  crossings    4 of 4 items passed, 56 s
   PASS  constrained  19 of 19 items passed, 509 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1178 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others

No check flagged a spare cell. The ECO's step 2 added no cell and routed
nothing (15 RVT swaps applied in the swap session); setup +20.8 ps at SS
and hold +4.9 ps at FF (a spare flop's scan input) after it. On its final
database the own clock report counts 12,952 clock-network input pins, none
over 60 ps at TT (worst 52.8 ps, a fan buffer under a cascade section
gate; trunk buffers at most 49.0 ps), and the spare check passes (82 of 82
groups whole, 1.82% of the cell area, largest register distance 20.7 um).

DRC on four more draws of windows, each with its own ``--out``, two at a
time at three threads, on the same trial build:

============= ============================================ ==========
Seed          Tool's line                                  Windows
============= ============================================ ==========
default       ``PASS drc 3 of 3 items passed, 1178 s``     101 of 504
``--seed 11`` ``PASS drc 3 of 3 items passed, 1089 s``     101 of 504
``--seed 12`` ``PASS drc 3 of 3 items passed, 1043 s``     101 of 504
``--seed 13`` ``PASS drc 3 of 3 items passed, 1065 s``     101 of 504
``--seed 14`` ``PASS drc 3 of 3 items passed, 1077 s``     101 of 504
============= ============================================ ==========

Together the five runs covered 259 distinct windows of the 504
(``scripts/drc_windows.py`` on their out folders, which finds each window
from its clip). No run found a marker outside the rules that stock blocks
break too, so nothing needed mending.

First release run (R22a)
------------------------

The first clean-clone ``make signoff``, of commit cb9a07c (T22's form),
ran uninterrupted (22:03 to 23:29 UTC) and gave **SIGNOFF FAIL**, 26
passed, on one item::

   FAIL  clocks       9 of 10 items passed, 658 s
           fail port_skew/func/SS/clk: 0.052486 ns (at most 0.04705),
           u_cascade.g_section[1].u_section.feed_re[32]$_DFF_P_/CLK at 0.4218,
           mean 0.3693; 2 of 183 port registers over

The own checks all passed. The cause is T22's cap on lead buffers: a late
nest whose lead would stand over 50 um from its branch buffer got no lead,
and cascade section 1's feed gate, a nested gate whose port registers the
port balance can neither raise (its clock comes from a gate, not a buffer)
nor give a leaf, stayed 50.2 ps after the mean at SS on global routes. The
balance stage's own log said so (``port registers at groute, slow: from
-14.6 to +50.2 ps of the mean, 2 over 47.05 ps``), and the trial's log had
the same line, which was not read before the release run; T18, T20 and
T21, without the cap, had at most +15.8 ps. Commit f80e6f8 gives such a
load its lead on the way, 50 um from the branch buffer, so that the branch
net stays short and the lead's own net runs the rest. The ``--release``
run on R22a's build was not started, as its verdict could only repeat the
failure.

R22a's other figures: setup +20.4 ps at SS, hold +4.6 ps at FF, mean
insertion 369.3 ps at SS, clock power 6.91 mW, standard-cell power 30.247
mW at full load (spare cells and their clock cells 0.446 mW of it), no
clock-network pin over 60 ps (worst 52.7 ps), 82 spare groups whole.
