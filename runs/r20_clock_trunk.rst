R20: planned clock trunk (release 1.3 run and its trials)
=========================================================

Release 1.2's tree builder left a mean insertion delay of 587.8 ps at SS,
236.2 ps of it padding, and 3,922 hold buffers (R18). R20 replaces the tree
above and below the gates with a trunk built by script
(``flow/clock_trunk.tcl``, described in the specification under Clock trunk
and Insertion delay). The forms were judged at the tree stage, and the one
that was taken into the release run also at global route, on R18's
placement (``3_place_detail.odb`` of commit 30fae38, which the release run
rebuilds unchanged), in side folders with four threads. Each trial was read
with ``flow/clock_detail.tcl`` at ``4_cts``. The power figures below are
``scripts/power_by_load.py --estimate`` on the tree-stage database (bench
activity, placement wire estimates: estimates, not routed power).

Trials
------

All trunk trials split the gates by tap (170 copies of 322 gates).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 12 10 10 10

   * - Trial
     - Form
     - Mean SS (min to max), ps
     - Hold buffers (SRAM read capture)
     - Pins over 60 ps at TT
     - Worst setup / hold at SS, ps
     - Area, um2
   * - T1
     - trunk to the taps, the tree builder under each gate with more than
       16 sinks or 24 um (``-clk_nets``), other gates drive their sinks
     - 383.4 (177.7 to 520.5)
     - 6,547 (0)
     - 117
     - +4.7 / +12.9
     - 25,983
   * - T2
     - trunk with one leaf buffer level under every gate, gates drive all
       their loads, late tap loads hung on the column (one round)
     - 385.1 (281.6 to 474.6)
     - 3,281 (394)
     - 201
     - +10.2 / +9.9
     - 25,594
   * - T5
     - T2 with three branch buffers, branch buffers under gates with more
       than 12 loads or 40 um, two rounds of hanging up to the branch nets,
       capture gates on their macro gate's net
     - not read
     - stopped in hold repair
     - not read
     - hold -72.3 at FF after three rounds
     - not read
   * - T6
     - T5 with capture gates left in place, three rounds up to the branch
       nets
     - 438.0 (319.6 to 537.8)
     - 8,360 (4,409)
     - 37
     - -1.0 / +9.6
     - 25,965
   * - T7
     - T6 with loads hung no higher than their column net, SRAM gates
       raised no higher than their column net, branch buffers under gates
       with more than 20 loads or 50 um
     - 348.0 (261.3 to 431.1)
     - 2,364 (0)
     - 8
     - +6.5 / +16.0
     - 25,532
   * - T8
     - T7 with at most eight late nests a column net, within 60 um of its
       buffer, branch buffers under gates with more than 12 loads or 40 um,
       gates with one or two loads ``ICGx3``
     - 352.0 (261.9 to 428.4)
     - 2,507 (0)
     - 4
     - +9.3 / +19.6
     - 25,563
   * - T9
     - T8 with ``BUFx24`` column buffers and at most four late nests a
       column net, within 30 um
     - 360.1 (259.7 to 464.1)
     - 2,887 (0)
     - 1
     - +6.8 / +19.6
     - 25,592
   * - T10
     - T8 with ``BUFx24`` column buffers (the form of commit 8a384d5, which
       the release run builds)
     - 352.4 (260.8 to 429.0)
     - 2,510 (0)
     - 3
     - +8.7 / +20.4
     - 25,564
   * - T11
     - T10 with every gate hung on a column net moved to 25 um of the
       column buffer
     - 352.9 (260.7 to 430.9)
     - 2,511 (0)
     - 3
     - +9.5 / +21.2
     - not read
   * - B1
     - tree builder as in R18, gates split by tap
     - 529.3 (469.0 to 643.4)
     - 2,510 (160)
     - 4
     - +9.8 / +10.1
     - 25,926

T3 and T4 were T5 before two fixes: T3 stopped on a leaf buffer whose name
began like a capture gate's, and T4, whose SRAM gates the lead had hung on
the root buffer's net, led the SRAMs by up to 140 ps at FF and started
setup repair at -253.8 ps. Both were stopped.

T7 was also taken to global route: overflow 0, setup and hold met (+4.5 ps
at SS, +5.3 ps hold at FF), a mean of 338.7 ps at SS (254.8 to 418.3 ps,
206.5 ps at FF), 2,483 hold buffers with none for SRAM read capture, the
port registers within -15.1 to +25.2 ps of the mean, and 28.985 mW at full
load on the tree-stage estimate (37.6% at two channels, 8.3% idle). It left
9 clock pins over 60 ps at TT (59 over 50 ps, worst 114.5 ps): two map root
gates hung on the centre column 84 um from its buffer, on a net of 22 loads
and 159 um, and bank gates under a branch buffer with 19 loads. T8 cut the
loads a column net may take and the branch buffers' loads, and still left a
root gate at 85.9 ps on a ``BUFx16f`` column net of 20 loads. T9 made the
columns ``BUFx24`` and took only nests within 30 um, which left none to
move: scan chain ends deep in the cascade then arrived 60.5 ps after the
mean, over the port window. T10 takes T8's limits with T9's column
buffers, and it is the form of the release run. T11 moved the two cascade
root copies that T10 hangs 44 um from their column buffers to 25 um of
them, which took the worst pin at the tree stage only from 81.2 ps to
73.2 ps at TT: the slow edge comes from the column net itself, 158 um of
wire to 20 loads, and not from the stub. T11 was stopped at the tree stage
and is not in the flow.

What decided the form:

* A tree-builder tree under each gate (T1) is not balanced against the
  others, and its depth varies from none to three levels, so the
  functional hold buffers rose to 5,252. One leaf level everywhere (T2)
  took them to 2,047.
* A gate that drives 40 to 50 child gates directly gives their clock pins
  slow edges (T2: 201 pins over 60 ps, all under section, tracker and
  detector gates). Branch buffers under such gates cured that (T7: 8 left,
  on column-net stubs and two map root gates).
* Hanging loads on the branch or spine nets (T5, T6) put stubs of up to
  90 um on the widest nets of the trunk, whose slow edges made those nests
  later still (T6: worst 456 ps at TT). The SRAM lead did the same to the
  macro gates, and an SRAM that leads by 178 ps at SS sends its read data
  so early that hold repair placed 4,409 capture buffers (T6).
* With the capture gates on their macro's net (T5), the capture registers
  led the mean by the macro's lead, and the paths that start at them missed
  hold by up to 140 ps at FF, which repair could not fully mend. The
  option stays (``FLOW_TRUNK_CAPTURE=macro``) but is off.
* The tree builder on the tap-split gates (B1) kept its padding (177.8 ps
  a register) and its power: 33.989 mW at full load on the global-route
  estimate, against 32.878 mW for R18's form on the same placement (R17,
  trial F).

The power estimate on T2's tree-stage database was 28.678 mW at full load,
37.5% at two channels and 8.5% at idle, against 32.787 mW, 42.1% and 11.2%
on R18's own tree-stage database, read the same way.

Release run
-----------

A fresh clone of commit 8a384d5, whose default clock tree is the trunk
(T10's form), ran ``make signoff`` at eight threads from 06:33. Two earlier
clones, of eb4ccb3 and eb02c74, were stopped in their first minutes once
trials T7 and T9 had shown the faults that 8a384d5 mends. Trials T10 and
T11 shared the machine up to detailed routing. The run repeats T10 exactly
to global route.

============================ ================================================
Stage                        Figures (stage logs and reports of the clone)
============================ ================================================
synthesis and placement      placed at 06:45, as R18's placement
gate split and restitch      170 copies of 322 gates; chains stitched again
clock tree, 7 min            setup +8.7 ps, hold +20.4 ps SS, +6.5 ps FF;
                             port registers -14.9 to +33.1 ps at SS
balance on global routes     no gate raised
global route, 19 min         overflow 0; first route -40.0 ps setup at SS
                             (R18: -64.1 ps); after repair setup +1.9 ps,
                             hold +22.6 ps SS, +10.0 ps FF
detailed route, 31 min       0 violations, 22.8 GB peak; setup +21.2 ps,
                             hold +15.7 ps SS, -3.9 ps FF (TNS -37.3 ps)
ECO                          stopped with signal 11 in the hold swap search
============================ ================================================

The tree stage built the trunk as planned: a ``BUFx24`` root at the port,
a ``BUFx24`` spine buffer, three ``BUFx24`` branch and six ``BUFx24``
column buffers, 55 taps, 109 branch buffers under gates, 34 stage buffers
and 1,199 leaf buffers, with the gates sized to their loads (331
``ICGx3``, 153 ``ICGx4``, 8 ``ICGx8DC``), four late nests hung on their
column and no tree-builder delay buffer. Its gate report
(``reports/4_cts.clock_gates.txt``) gives the enable slack at SS of the
188 gates at depth 0, which see the earliest clock: the worst is +9.3 ps
(a copy of ``u_cascade.u_port_gate``), then +14.7 ps
(``u_pkt_rx.u_port_gate``), on placement estimates.

At global route, where the flow's clock detail reads the routes' estimates,
the mean insertion delay is 342.3 ps at SS (255.3 to 420.9 ps), 211.3 ps
at FF, with 0.9 ps of port-balance padding a register on average and no
other padding. There are 2,670 hold buffers, none of them for SRAM read
capture (functional 1,832, port 511, scan shift 324, SRAM input 3). One
clock pin is over 60 ps at TT on those estimates (77.0 ps, a copy of the
cascade's root gate hung on the centre column net, 20 loads over 159 um)
and five are over 50 ps.

The ECO's RVT hold swap search stopped with signal 11 after its 75th kept
swap, at the same point on a side copy at eight, six and four threads and
after its first at two. A single swap of the same cell and a query of the
same path do not crash, so it depends on the search's history. Commit
c41e379 logs each kept swap and lets a new session take the log over. In
the resumed run the first three sessions stopped in the search in turn, and
the fourth took over their 111 swaps and found no further one. Hold at FF was then -1.8 ps at
one endpoint, and step 2 of the ECO, which buffers what the swaps leave,
added 168 cells for its 10 ps aim, which the locked placement could not
take (DPL-0050). The ECO then applied the swaps alone.

Sign-off on that build (``make signoff`` of c41e379, resumed in the same
clone; no stage before the ECO reads the files that changed) ran until
slack and gate-level simulation, and was stopped there to give time to the
fix below. Every check that had run passed (size, structure, design,
bench, crossings, equivalence, coverage, grid, LVS, macros, placement,
power, electrical, parasitics, corners, gate-level simulation) but slack:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 552 s
           fail hold/func/FF: -0.001759 ns (at least 0), u_pkt_rx.beat_k[0]$_DFF_P_/QN to u_detector.stage2_k[0]$_DFF_P_/D; 1 of 22154 endpoints miss, by 0.001759 ns in all
           fail hold/shift/FF: -0.001759 ns (at least 0), u_pkt_rx.beat_k[0]$_DFF_P_/QN to u_detector.stage2_k[0]$_DFF_P_/D; 1 of 32788 endpoints miss, by 0.001759 ns in all

The clocks, DRC and the own checks did not run on it. Commit d38a38d makes
step 2 buffer to a 2 ps margin only. Resumed in the same clone, all four
ECO sessions then stopped in the swap search, the last two before any new
swap. Commit 78a308e keeps the fourth session from searching, so that it
applies the log and leaves the rest to step 2. Resumed once more, the
first three sessions stopped again, the fourth applied 104 swaps, and step
2 added three cells, routed them clean and then stopped in the filler
placement (``[ERROR DPL-0050] No fillers found for RVTN``): the ECO's
filler list holds LVT and SLVT fillers only, and the swaps had brought RVT
cells. The swaps alone were applied, which left the same -1.8 ps at FF.
That was the cause of the first DPL-0050 as well. Commit b7a0489 adds the
RVT fillers to the list.

Final verdict
-------------

Commit 35118dc is 587926a with the trunk as the default again and the ECO
fillers of b7a0489, and differs from 78a308e in no flow file but
``flow/eco.tcl``. The clone was checked out at 35118dc and ``make
signoff`` resumed there, so only the ECO and what follows it ran again. The
fourth ECO session applied 104 swaps and step 2 added three hold buffers,
routed them with no violation and placed the RVT fillers: hold at FF
+2.2 ps, setup +21.1 ps at SS. Sign-off then gave **SIGNOFF FAIL**, with
25 checks passing and two failing:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1200 s
           fail rule/M4.W.3: 32 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (121.04, 128.84) in gladstone_icu, (121.14, 128.84) in gladstone_icu, (129.64, 118.72) in gladstone_icu and 29 more; stock blocks have none
           fail rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (108.25, 27.11) in gladstone_icu, (108.25, 27.35) in gladstone_icu, (166.48, 107.75) in gladstone_icu and 1 more; stock blocks have none
   FAIL  routing      5 of 6 items passed, 1488 s
           fail rules/Metal_Spacing/M4: 2 in build/signoff/full/routing/violations.txt: _061815_ and clock_trunk_column4_out at 215.919 88.002 um, beat_apply and clock_trunk_column3_out at 149.319 121.878 um
   SIGNOFF FAIL gladstone_icu (not signed off): 25 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both come from the trunk's own non-default rule. Its double width is an
even multiple of the minimum width, which M4.W.3 and M5.W.3 forbid, and
sign-off holds nets with a rule to the LEF's spacing, which two data wires
beside column nets break. The tree builder's rule (``-apply_ndr half``)
widens the spacing only. The mend is a rule of spacing only, or of three
times the width, for the trunk nets; it was not run. Slack, clocks,
electrical, power, IR drop, LVS, equivalence, the bench and mutants all
passed. ``--release`` was not run. Of the own checks that ``make
signoff`` runs after the verdict, the power by load gave 29.304 mW at full
load (R18: 32.902 mW), 11.066 mW (37.8%) for two channels and 2.421 mW
(8.3%) at idle, on routed parasitics; the others were not read.

=========================================== ============ ============ ==========
Figure (sign-off's report)                  R18          R20          Target
=========================================== ============ ============ ==========
mean clock arrival SS / TT / FF             587.8 /      325.0 /      at most
                                            435.7 /      249.7 /      400 at SS
                                            349.9 ps     206.5 ps
clock network power at TT, full load        9.76 mW      6.29 mW      8.3 mW
clock skew                                  202.7 ps     173.8 ps
clock pin slew at TT, worst                 39.8 ps      26.3 ps      60 ps
setup at SS, TT, FF                         +11.7,       +21.1,       0
                                            +161.8,      +155.6,
                                            +221.1 ps    +212.6 ps
hold at SS, TT, FF                          +11.1,       +25.9,       0
                                            +15.1,       +14.6,
                                            +5.74 ps     +2.15 ps
port registers' clock spread (*)            122.9 ps     90.6 ps
placed cells                                89,539       87,425       fewer
cell area                                   11,723 um2   11,372 um2
sign-off power at TT                        55.7 mW      52.0 mW
IR drop                                     0.90%        0.82%        3%
=========================================== ============ ============ ==========

(*) The report's ``port_skew_ns``, the spread of the port registers'
arrivals. The clocks check, which holds each port register within
47.05 ps of the mean, passed in both runs.

The flow's own clock detail on the final database
(``flow/clock_detail.tcl``) reads a mean of 325.0 ps at SS (234.4 to
408.2 ps) with 0.9 ps of port-balance padding a register and no other
padding, and 2,673 hold buffers (functional 1,834, port 511, scan shift
325, SRAM input 3, SRAM read capture none). It counts gate clock pins too:
five are over 60 ps at TT (worst 82.9 ps), the SRAM gates that the lead
hung on column 4 and two copies of the cascade's root gate hung on columns
2 and 3. Sign-off's clock check times register and macro clock pins only.

A ``make routed-picture`` pointed at the clone's build from the work tree
rebuilt the clone's balance stage for 15 minutes, since the work tree's
flow files were newer, before a time-out stopped it. It overwrote the
clone's ``logs/5_0_balance.log`` but no database, and R20's routed picture
was not drawn; ``runs/routed.png`` stays R18's.

What is left for the trunk to be released:

* the trunk's rule: spacing only, or three times the width, so that DRC
  and routing pass;
* five gate clock pins over 60 ps at TT on column nets, which sign-off does
  not count but the flow's own report does;
* hold buffers, 2,673 against 2,500;
* the timer's crash in the hold swap search, which the session takeover
  works round but does not remove.
