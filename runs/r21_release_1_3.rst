R21: clock trunk closed for release 1.3
=======================================

Run R20 took the planned clock trunk through ``make signoff`` and failed
DRC and routing on the trunk's own rule of double width. It also left five
gate clock pins over 60 ps at TT on the column nets, 2,673 hold buffers
against 2,500, and an ECO that reached sign-off only after four sessions
had taken over each other's swap log (``runs/r20_clock_trunk.rst``). R21
mends the four causes, judges each mend on R18's placement in side folders
(trials T12 to T14, four threads, the same ``3_place_detail.odb`` that the
release run rebuilds), routes the chosen form in detail with a sign-off
check of DRC and routing, and then runs ``make signoff`` once from a clean
clone of the release commit.

Trunk rule
----------

The deck's M4.W.3 and M5.W.3 reject a width that is an even multiple of
the minimum, which R20's rule of double width was. The LEF's width table
for M4 and M5 (``LEF58_WIDTHTABLE``) allows 24 nm, 120 nm, 216 nm and so
on, so three times the minimum (72 nm) is not a legal width, and 120 nm
needs 72 nm of spacing to every neighbour (the wide-wire row of the
spacing table). The trunk nets therefore keep the minimum width and take
twice the spacing (``create_ndr -spacing {M4:M7 *2}``), as the tree
builder's own rule does.

The table compares the trunk nets of R20 (one column buffer, double
width) and of the routed trial below (two buffers a column, minimum width),
read on each build's extracted parasitics at SS: total resistance and
capacitance of each net from the SPEF, the clock arrival at the buffer's
input and output, and the slew at its input.

===================== ============================ ============================
Net                   R20: R, C, arrival in/out,   T14 routed: R, C, arrival
                      input slew at SS             in/out, input slew at SS
===================== ============================ ============================
root                  2.26 kohm, 10.6 fF,          2.26 kohm, 11.2 fF,
                      3.7 / 29.9 ps, 16.0 ps       3.7 / 29.9 ps, 16.0 ps
spine                 3.87 kohm, 18.3 fF,          3.37 kohm, 18.5 fF,
                      43.1 / 79.7 ps, 45.7 ps      44.2 / 81.5 ps, 49.2 ps
branches              0.08 to 1.98 kohm,           1.59 to 5.72 kohm,
                      0.1 to 9.7 fF, out at        7.5 to 25.7 fF, out at
                      110.8 to 129.3 ps,           115.5 to 133.3 ps,
                      input 27.9 to 49.7 ps        input 28.3 to 47.7 ps
columns               3.51 to 7.82 kohm,           1.52 to 4.39 kohm,
                      15.7 to 32.3 fF, 7 to 20     6.2 to 17.9 fF, 2 to 15
                      loads, out at 142.9 to       loads, out at 146.4 to
                      169.2 ps, input 13.0 to      193.2 ps, input 19.3 to
                      28.3 ps                      74.5 ps
leads                 none                         five ``BUFx12f``, out at
                                                   139.2 to 182.1 ps, input
                                                   23.5 to 79.8 ps
===================== ============================ ============================

At the minimum width a column half has less resistance than R20's whole
double-width column, because it is about half as long and carries fewer
loads, and the worst slew at a column net's loads at TT fell from 95.9 ps
(R20, column 4) to 62.4 ps (column 3's upper half). The price is on the
east branch net, which now drives six column halves and three lead
buffers over 5.7 kohm: its loads see up to 79.8 ps at SS (75.7 ps at TT),
and the east columns' outputs leave 13 to 24 ps later than in R20. Those
are trunk buffer inputs, which neither sign-off's clock check nor the
flow's clock report counts (both count register, macro and gate clock
pins), and they are listed as open.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 38 12 14 10 12 10

   * - Trial
     - Form
     - Mean SS, ps (tree / global route)
     - Hold buffers (tree / global route)
     - Pins over 60 ps at TT (global route, worst)
     - Worst setup SS / hold FF at global route, ps
     - Port registers at global route, SS
   * - T12
     - R20's form (T10) with the spacing-only rule and two buffers a
       column
     - 345.1 / 359.9
     - 2,504 / 2,592
     - 2 (81.7)
     - +2.7 / +9.7
     - -14.9 to +53.2 ps, 2 over 47.05
   * - T13
     - T12 with late nests on lead buffers off the branch net
     - 344.2 / 358.8
     - 2,388 / 2,523
     - 0 (55.2)
     - +4.6 / +9.8
     - -14.9 to +24.9 ps
   * - T14
     - T13 with a fan buffer under every top gate of registers alone
       (141 gates), the release form
     - 346.3 / 360.8
     - 2,073 / 2,149
     - 0 (55.2)
     - +4.6 / +10.0
     - -15.0 to +23.1 ps

Every trial had overflow 0 at global route. The means are on placement
estimates and global-route estimates, which read 15 to 20 ps above the
extracted figure in R20 (342.3 ps at global route, 325.0 ps routed).

Column nets. T12 split each column at the SRAM row's top edge, with a
second ``BUFx24`` at the mouth of the pin channel for the channel taps.
That took the SRAM gates off the slow list, but the two copies of the
cascade's root gate that the balance hangs on the upper halves of columns
2 and 3 still saw 71.8 ps and 67.5 ps at TT at the tree stage, 81.7 ps at
global route: the column half still runs 60 um to 16 loads, and its
far end is slow. T13 hangs each late load on a ``BUFx12f`` lead buffer of
its own, placed beside it and driven by the branch net, as the column
buffer is. The load keeps its one-stage lead and sees a net of a few
microns. No gate or register pin is then over 60 ps at TT, at the tree
stage or at global route (worst 55.2 ps, a feed gate under a section gate,
which is not on the trunk).

Hold buffers. The functional class reads as follows in R20's final
database, each chain traced to the register that launches into it and the
one that captures at its end, with both clock paths (the two builds'
``final.odb`` and ``final.spef``). In R20 the chains are no longer between
units, as in R18 (map to power lane 357, rotator to cascade 306, packet
input to erasure output 299 buffers), but inside them: map to map 926
(R18: 162), cascade 245 (57), detector 239 (82), tracker 130 (90). Of
R20's 1,834 functional buffers, 1,278 sit on paths that launch under a
single gate and capture under a nest of two gates, and 1,305 launch more
than 20 ps ahead of the mean at FF. A register under a single top gate is
clocked through the gate and its leaf, and one under a nest through the
root gate, a fan buffer, the child gate and its leaf, about 35 ps later at
FF. The pipelines of the maps (capture, stage 2 and data or copy gates),
the detector, the cascade's write and bank gates and the tracker
alternate between the two kinds of stage. R18's tree builder padded every
branch to the deepest, which hid this, and the trunk hangs only late
nests higher and never delays early ones. Registers were not split across
taps: 79% of the buffered pairs lie in one column half, as in R18 (76%).

T14 gives every top gate whose loads are registers alone, and that clocks
no port register, a fan buffer as well, so that its registers pass three
cells below the tap as those beside a child gate do. That took the tree
stage's hold buffers from 2,388 to 2,073 (functional 1,621 to 1,289) and
those at global route from 2,523 to 2,149, for 135 more fan buffers and
a mean 2 ps later at SS. The tree-stage power estimate
(``scripts/power_by_load.py --estimate``) rose from 28.985 mW (R20's trial
T7) to 29.337 mW at full load, with 38.1% for two channels and 8.7% at
idle.

The port class (511 buffers in R20) comes from the 30 ps of extra hold
margin that the tree and global-route repairs give input-port paths (the
specification, Repair margins): at the final database 441 of them sit on
chains with more than 40 ps of hold left at FF. The scan shift class (325)
sits mostly on hops between gate groups (281 buffers), where a chain
passes from a single gate into a nest. Neither was changed.

ECO
---

The hold swap search crashed because it kept a path end across a timer
query. ``find_timing_paths`` returns path ends that the next query frees:
every query, ``sta::worst_slack_scene`` included, starts by deleting the
path ends of the last search. The search called ``worst_setup`` between
finding a path and reading its cells, so it read freed memory, and
whether that crashed depended on whether the memory had been reused, which
is why the point moved with the thread count. A small script on R20's
``6_final.odb`` (one ``find_timing_paths -to``, one
``sta::worst_slack_scene``, then the held path's pins) stopped with signal
11 in ``sta::Path::vertex`` once freed memory was filled with junk
(``MALLOC_PERTURB_``), and ran clean without the middle query. The search
now reads the path's cells first. With that change the ECO runs in one
session, and the takeover of a crashed session's swap log is removed.

On R20's ``6_final.odb`` at eight threads, in fresh folders, the fixed
search kept 113 swaps (R20's crashed sessions had kept 104) and left the
same -1.8 ps at FF on ``u_detector.stage2_k[0]``, which no swap mends.
Two runs with step 2 off, and two with step 2's buffers placed but not
routed, gave the same swap lists, the same three buffers, the same timing
reports and identical ``final.odb``, ``final.def`` and ``final.v``, in one
session each with no crash. Step 2's routing was not run in those repeats
(it needs more memory than the side folders had at the time).

The routed trial T14 (below) gave the full ECO a second test. It was run
twice from T14's ``6_final.odb`` and ``6_final.spef``, in two fresh
folders one after the other, at eight threads, with step 2 and its routing
enabled (16 and 17 minutes, 18.7 and 18.8 GB at the peak). Each ran in one
session with no crash. Both kept the same three RVT swaps, which took
``u_map_1.copy_word[62]`` from 3.2 ps to 10.4 ps of hold at FF, and both
left ``u_map_4.write_word[109]`` (a scan input) at 4.3 ps, which no swap
mends. Step 2 then added no cell, since its aim is 2 ps, and routed
nothing. The swap lists, the three timing reports, ``final.odb``,
``final.def`` and ``final.v`` were identical byte for byte, and
``final.spef`` differed only in its date line. Setup stayed at +24.7 ps at
SS and hold at +10.8 ps at SS and +4.3 ps at FF in both.

Routed trial
------------

T14 went on from global route in its side folder at eight threads:
detailed route, finish, GDS (``flow/detail_route.tcl``,
``flow/finish.tcl``, ``flow/gds.py``), with the finished database written
as the final one without the ECO, and then ``signoff run --only
drc,routing`` with its own ``--out``. Detailed routing took 25 minutes and
ended with no violation, setup +24.7 ps at SS and hold +10.8 ps at SS and
+3.2 ps at FF on the flow's extraction. Sign-off's lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 365 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 619 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
           note: 41309 markers lie in 16 rules that stock blocks break too, and are not judged

The deck runs on a sample of windows. Of the trunk nets' 1,750 um of M4
and M5 wire (from the DEF), 771 um lie in 55 of the 101 windows drawn, and
no marker of M4.W.3 or M5.W.3 is left (R20 had 36 in the same kind of
sample). The flow's clock detail on the trial's extracted database
(``6_final``) has no gate, register or macro clock pin over 60 ps at TT
(worst 51.0 ps, the feed gate under a section gate), 2,149 hold buffers
(functional 1,341, port 518, scan shift 261, SRAM input 29, SRAM read
capture none) and a mean insertion delay of 318.8 ps at SS (226.3 to
387.8 ps) and 202.0 ps at FF. Nothing that it showed went into the pending
list, which stays empty for the release run.

Release run
-----------

A fresh clone of commit 14517ae, whose default clock tree is the trunk in
T14's form, ran ``make signoff`` at eight threads from 14:05, once and
without interruption (``make signoff`` returned 0). The stages repeated
T14 to global route exactly (the same slack to the tenth of a picosecond
at the tree stage and at global route).

============================ ================================================
Stage                        Figures (stage logs and reports of the clone)
============================ ================================================
synthesis and placement      placed at 14:16, as R18's placement
clock tree, 6 min            setup +9.6 ps, hold +13.8 ps SS, +7.5 ps FF;
                             52 taps, 5 lead buffers, 244 fan buffers (141
                             for top gates of registers alone)
balance and global route,    overflow 0; first route -44.9 ps setup at SS;
16 min                       after repair +4.6 ps, hold +16.2 ps SS,
                             +10.0 ps FF
detailed route, 26 min       0 violations, 14.8 GB at the peak; setup
                             +24.9 ps, hold +11.0 ps SS, +3.2 ps FF
ECO, 17 min                  one session, no crash: three RVT swaps took
                             ``u_map_1.copy_word[62]`` from 3.2 ps to
                             10.4 ps at FF; ``u_map_4.write_word[109]``
                             (scan input) kept 3.9 ps, which no swap mends;
                             step 2 added no cell (aim 2 ps) and routed
                             nothing; 18.4 GB at the peak
GDS, views, sign-off         GDS and six views by 15:27, sign-off 18 min
============================ ================================================

The tap count is 52, both in the database after the tree stage and in
the clock picture's legend, which counts that database. The tree stage's
log line after the balance reads 53 taps, because the SRAM lead that runs
after it raised an SRAM clock gate that was the only load of its tap
and removed that tap.

Sign-off's lines:

.. code-block:: text

   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  crossings    4 of 4 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  placement    4 of 4 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  slack        36 of 36 items passed, 365 s
   PASS  corners      11 of 11 items passed, 365 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  grid         7 of 7 items passed, 517 s
   PASS  macros       7 of 7 items passed, 562 s
   PASS  power        3 of 3 items passed, 602 s
   PASS  rtl          6 of 6 items passed, 605 s
   PASS  exceptions   3 of 3 items passed, 676 s
   PASS  constrained  19 of 19 items passed, 676 s
   PASS  clocks       10 of 10 items passed, 677 s
   PASS  sdc          20 of 20 items passed, 677 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  drc          3 of 3 items passed, 973 s
   PASS  routing      6 of 6 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1057 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gladstone_icu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release verdict on the same build, ``signoff run
signoff/gladstone_icu.toml --release -j 8 --out build/signoff/release``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  bench        15 of 15 items passed, 75 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  crossings    4 of 4 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  grid         7 of 7 items passed, 263 s
   PASS  placement    4 of 4 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  macros       7 of 7 items passed, 386 s
   PASS  parasitics   3 of 3 items passed, 469 s
   PASS  electrical   13 of 13 items passed, 469 s
   PASS  slack        36 of 36 items passed, 471 s
   PASS  corners      11 of 11 items passed, 472 s
   PASS  power        3 of 3 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 499 s
   PASS  rtl          6 of 6 items passed, 629 s
   PASS  ir           2 of 2 items passed, 697 s
   PASS  exceptions   3 of 3 items passed, 702 s
   PASS  constrained  19 of 19 items passed, 702 s
   PASS  clocks       10 of 10 items passed, 702 s
   PASS  sdc          20 of 20 items passed, 702 s
   PASS  routing      6 of 6 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1053 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gladstone_icu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks that ``make signoff`` runs after the verdict all passed
(``runs/r21_signoff_console.txt``): the floorplan check, the four-state
run (no unknown control output in 602 cycles), gated flops (10,095 of
10,142, 99.54%), the Vt mix (393 SLVT of 86,833 logic cells, 0.45%; 3 RVT),
the scan shift through all eight chains, and the power by load: 29.359 mW
at full load, 11.160 mW (38.0%) for two channels and 2.520 mW (8.6%) at
idle, on routed parasitics. ``scripts/power_by_unit.py`` on the same build
and activity gives the table in the integration notes (Power by unit): the
clock tree takes 5.350 mW at full load (R18: 9.345 mW) and 1.118 mW of it
is ungated (R18: 2.185 mW). The flow's clock detail on the final database
(``flow/clock_detail.tcl``) has no register, macro or gate clock pin over
60 ps at TT (worst 51.0 ps), a mean of 318.8 ps at SS (226.1 to 387.7 ps),
244.7 ps at TT and 202.0 ps at FF, 0.6 ps of port-balance padding a
register on average, and 2,149 hold buffers (functional 1,341, port 518,
scan shift 261, SRAM input 29, SRAM read capture none).

=========================================== ============ ============ ============ ==========
Figure                                      R18          R20          R21          Target
=========================================== ============ ============ ============ ==========
sign-off                                    PASS (1.2)   FAIL (DRC,   PASS, and    PASS
                                                         routing)     PASS with
                                                                      --release
mean clock arrival at SS                    587.8 ps     325.0 ps     318.8 ps     at most
                                                                                   400 ps
mean padding a register at SS               236.2 ps     0.9 ps       0.6 ps       at most
                                                                                   80 ps
clock network power at TT, full load        9.76 mW      6.29 mW      6.35 mW      8.3 mW
standard-cell power at TT, full load        32.902 mW    29.304 mW    29.359 mW    31.4 mW
two-channel and idle shares                 42.1%,       37.8%,       38.0%,       55%, 14%
                                            11.2%        8.3%         8.6%
hold buffers, all classes                   3,922        2,673        2,149        at most
                                                                                   2,500
hold buffers: functional, port, scan        1,567, 862,  1,834, 511,  1,341, 518,
shift, SRAM input, SRAM read capture        434, 38,     325, 3, 0    261, 29, 0
                                            1,021
clock pins over 60 ps at TT, gates          0 (45.5 ps)  5 (82.9 ps)  0 (51.0 ps)  none
included (own report, worst)
clock pin slew at TT, sign-off, worst       39.8 ps      26.3 ps      24.5 ps      60 ps
port registers from the mean, worst,        28.0, 29.5,  38.9, 31.2,  26.1, 20.3,  47.05 ps
SS, TT, FF                                  29.8 ps      27.1 ps      17.4 ps
setup at SS, TT, FF                         +11.7,       +21.1,       +24.8,       0
                                            +161.8,      +155.6,      +165.2,
                                            +221.1 ps    +212.6 ps    +220.4 ps
hold at SS, TT, FF                          +11.1,       +25.9,       +11.1,       0
                                            +15.1,       +14.6,       +10.2,
                                            +5.74 ps     +2.15 ps     +3.95 ps
placed cells                                89,539       87,425       86,833       fewer
cell area                                   11,723 um2   11,372 um2   11,356 um2
sign-off power at TT                        55.7 mW      52.0 mW      52.1 mW
IR drop                                     0.90%        0.82%        0.82%        3%
ECO                                         6 RVT,       3 crashed    3 RVT swaps,
                                            5 SLVT swaps sessions,    no buffer,
                                                         104 swaps,   one session
                                                         3 buffers
=========================================== ============ ============ ============ ==========

What stays open:

* The first global route still drops setup from +9.6 ps at the tree stage
  to -44.9 ps at SS, on long detector-to-map data nets that detour round
  the SRAMs. Repair at global route recovers it (+4.6 ps), but the
  placement estimate is not corrected at its cause.
* The east branch net's loads see slow edges (75.7 ps at TT at a lead
  buffer's input, 70.0 ps at column 3's), which neither sign-off nor the
  flow's clock report counts, since they are trunk buffer inputs. A second
  east branch buffer would split that net. Not tried.
* Hold at FF is +3.95 ps, under the ECO's keep margin of 5 ps, on a scan
  input (``u_map_4.write_word[109]``) that no RVT swap mends. Step 2 aims
  at 2 ps, so it adds nothing, but it still runs a detailed route of the
  whole block that changes nothing (about 10 of the ECO's 17 minutes).
* The port (518) and scan shift (261) hold buffer classes were read but not
  changed.
* DRC runs on 101 of the die's 504 windows, as the command draws them.
* The tree stage's log line after the balance counts 53 taps; the final
  count is 52 (above).
* SRAM power and timing rest on a typical-only model.
