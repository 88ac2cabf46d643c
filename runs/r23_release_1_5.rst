R23: release 1.5, notch zeros inside the unit circle and a netlist without fillers
==================================================================================

Release 1.4 (run R22) carried two defects. The rotator clamped each part
of a notch zero to -2048..2047 and pulled a zero only while its squared
magnitude was over 2^22, so 4K entries 0 and 1024 got a zero of magnitude
exactly one: a notch at either entry answered zero input with a residual
that never died away (up to 2^(k-4) LSB, 256 LSB at k = 12). And the
hand-off netlist (``make views``) left out a fixed list of filler masters,
not the RVT fillers that the ECO places, so it kept cells that no Liberty
file defines. Release 1.5 mends both, which changes the RTL and the flow,
so the block is laid out again from a clean clone: there is no metal-only
change and no ECO patch of release 1.4's layout. Two flow faults that the
first runs of this release met are mended on the way: a scan chain could
end under a nested clock gate, whose port register the port balance cannot
move, and the global-route stage did not repair the slew that its own
timing repairs could leave.

Release run
-----------

R23 is one uninterrupted ``make signoff`` from a fresh clone of commit
71ae49b (12:49:22 to 14:29:50 UTC, eight threads, exit status 0; trial
T23's detailed route ran beside it at four threads until 14:04), then
``signoff run signoff/gladstone_icu.toml --release -j 8 --out
build/signoff/release`` on the same build, with DRC on four more draws of
windows (``--only drc --seed 11`` to ``14``, each with its own ``--out``,
at three threads, two beside ``--release`` and two after it). The tool's
lines are in ``runs/r23_signoff_console.txt``; ``runs/signoff.csv`` is
R23's (``--record``).

* ``make signoff``: **SIGNOFF PASS**, 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record. The own checks all
  pass (``check_floorplan``, ``four_state``, ``gated_flops``,
  ``vt_share``, ``scan_shift``, ``spare_cells``, ``clock_pins``,
  ``power_by_load``).
* ``--release``: **SIGNOFF PASS**, 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults.
* DRC seeds: each passes, on the release build::

   --seed 11   PASS  drc          3 of 3 items passed, 1196 s
   --seed 12   PASS  drc          3 of 3 items passed, 1163 s
   --seed 13   PASS  drc          3 of 3 items passed, 1230 s
   --seed 14   PASS  drc          3 of 3 items passed, 1238 s

  Each ran on 101 of the die's 504 windows; with the default draw of the
  ``make signoff`` and ``--release`` runs (the same 101 windows) they cover
  256 distinct windows (``scripts/drc_windows.py`` on the six out
  folders). No marker lies outside the rules that stock blocks break too.
  The other 248 windows of release 1.5 have not been checked.
* ``frozen`` with R23's base-layer view as its start
  (``runs/r23_base_layers.def.gz``, ``make base-view``, 740,810
  components), run alone on R23's build with a configuration of its own
  outside the repository: ``PASS frozen 1 of 1 items passed, 127 s``.

The mutant notes of ``make signoff`` name survivors 21 (all), 103 and 108
(control), with 29 of 30 and 18 of 20 caught (the clock gate bench counts
there). ``--release`` catches 28 of 30 and 17 of 20 by the design's own
bench; it proved control mutant 92 equivalent and drew mutant 110 in its
place, and names survivors 10, 21, 103, 108 and 110 (R22: 10, 21, 92, 103
and 108). A test for 110 was tried and did not catch it (the design
review, Surviving mutants).

Figures against R22 (each from the run's sign-off report, own checks or
the own clock report on the final database):

====================================== ==================== ====================
Figure                                 R22 (release 1.4)    R23 (release 1.5)
====================================== ==================== ====================
synthesized cells                      82,125               81,775
placed logic cells                     88,568               87,987
spare groups, cells, area share        82, 1,640, 1.83%     79, 1,580, 1.77%
largest register to a whole group      20.7 um              20.9 um
clock-network input pins over 60 ps TT 0 of 12,869 (52.6)   0 of 12,888 (48.7)
  (own report; worst in brackets)
trunk buffer inputs, worst at TT       51.8 ps              43.4 ps
clock network power TT                 6.81 mW              6.70 mW
mean insertion SS, TT, FF (sign-off)   360.0, 274.5, 225.8  356, 271.6, 223.4
mean padding a register SS             0.6 ps               0.8 ps
hold buffers                           1,930                1,943
  functional, port, scan, SRAM input   980, 590, 353, 7     969, 538, 393, 43
port registers from the mean SS/TT/FF  22.4, 16.8, 14.2     17.8, 11.3, 8.8
clock pin slew TT (sign-off)           25.6 ps              25.0 ps
setup SS, TT, FF                       +18.5, +167.5,       +20.0, +157.9,
                                       +231.3 ps            +221.2 ps
hold SS, TT, FF                        +19.2, +10.3,        +17.1, +11.2,
                                       +3.89 ps             +5.03 ps
standard-cell power TT, full load      30.066 mW            29.751 mW
spare cells with their clock cells     0.446 mW             0.430 mW
two-channel and idle shares            39.4%, 10.6%         39.6%, 10.8%
flops behind clock gates               99.54%               99.54%
SLVT share                             0.73%                0.15%
sign-off power TT                      52.8 mW              52.5 mW
IR drop                                0.83%                0.83%
first global route, setup SS           -37.6 ps             -37.6 ps
ECO                                    12 swaps, step 2     9 swaps, step 2
                                       routed nothing       routed nothing
wire length                            546,454 um           551,785 um
DRC windows checked, five draws        260 of 504           256 of 504
physical-only cells in the hand-off    424                  0
netlist
====================================== ==================== ====================

The ECO found setup under its 5 ps trigger at SS (+3.2 ps after the
finish) and hold at FF (+3.4 ps); one SLVT and eight RVT swaps mended both,
so step 2 added no cell and routed nothing. The worst hold at FF after it
is +5.03 ps, above the ECO's 5 ps keep margin (R22: +3.89 ps, under it).

Notch zeros inside the unit circle
----------------------------------

Commit ff1ed85 clamps each part to -2047..2047 in ``rtl/icu_rotator.sv``,
the model (``model/fixed_point.py``) and the unit benches' reference
(``tests/unit/notch/notch_ref.py``), and makes the rotator's assertion
``a_zero_inside`` strict. Over every entry of both modes only 4K entries 0
and 1024 change, to (-2047, 0) and (0, -2047). The interface document's
Retune steps 4 and 5 and its Notch section say so, and the design review's
DR-4 row names the two tests that now hold it:

* ``tests/test_model_dr4.py``: every zero has ``zr^2 + zi^2 < 2^22`` and
  parts in -2047..2047, and after 200,000 samples of full-scale noise into
  notches at 4K entries 1024 and 3781 at k = 12, zero input gives zero
  output over the last 4,096 of 40,000 samples. With the model before the
  mend both fail: the largest squared magnitude is 2^22, and the last
  nonzero output is at zero sample 39,999. With the mend it is at 5,154.
* The stability run of the bench (``tests/gen_cases.py``, ``test=stability``)
  now follows its full-scale noise with 8,192 zero samples a channel and
  requires each channel to end on at least 2,048 zero outputs. The
  generator with the earlier model reports a scenario failure for all five
  channels (0 zero outputs at the end); with the mend the last nonzero
  output of a channel is at zero sample 1,689 to 4,042. The bench compares
  the RTL with the model's outputs by the signature, and the earlier RTL on
  the new case files fails it, in a side folder (``signoff run --only
  design,bench``)::

     FAIL  bench        14 of 15 items passed, 41 s
             fail run/test=stability: BENCH FAIL stability: 1 mismatches
     MISMATCH m_fft signature from cycle 827 expected 12220ecd over 122893 beats got ee11e43a over 122893 beats

The retune, rules and stability case files were regenerated; every other
case file comes out of the generator byte for byte as it was. The retune
run picks other entries next to the magnitude limit, since entries 0 and
1024 no longer lie on it, and the rules run notches 4K entry 0 on channel
0. ``make bench`` on the working tree before the release run: lock,
design, bench (15 of 15), coverage (lines 100.0%, branches 99.0%) and
mutants (93.3% and 85.0% by the design's own bench) pass. The formal checks
of mutants 21 and 103 read the rotator and were run again
(``tests/formal/``): 21 equivalent, 17 of 17 tasks, 2,504 s; the retune
rule proved, 573 s, and its control mutation failing the rule at both
sections, 535 s.

Hand-off netlist without physical cells
---------------------------------------

``flow/common.tcl`` has ``write_logical_verilog``, which leaves out every
master of type spacer (fillers and decaps), well tap, antenna or end cap;
the hand-off view and every netlist that the flow writes use it. On R23's
final database the netlist written with release 1.4's fixed list of
masters, and the one written by type, in a session of their own outside
the release build, hold these physical-only cells (the counts of
``FILLER*``, ``TAPCELL*`` and ``DECAP*`` instances in each file)::

   release 1.4's list (views.tcl before)   603 FILLER_ASAP7_75t_R, 3 FILLERxp5_ASAP7_75t_R: 606
   by master type (views.tcl now)          0
   R23's hand-off view gladstone_icu.v     0

R23's final DEF holds 615,738 ``FILLER_ASAP7_75t_L``, 28,428
``FILLERxp5_ASAP7_75t_L``, 1,711 and 48 of the SLVT pair, 603 and 3 of the
RVT pair and 6,282 ``TAPCELL_ASAP7_75t_L``. Release 1.4's final layout held
419 ``FILLER_ASAP7_75t_R`` and 5 ``FILLERxp5_ASAP7_75t_R``
(``runs/r22_base_layers.def.gz``), all of which its hand-off netlist kept.

Runs before the release run
---------------------------

R23a, the first clean-clone ``make signoff``, of commit 9d9566e (the two
mends above), ran from 11:21 to 12:13 UTC and was stopped in detailed
routing. Its port balance left two port registers over the window at
global route::

   port registers at groute, slow: from -13.7 to +47.1 ps of the mean, 2 over 47.05 ps

They were the ends of scan chains 3 and 4 (``u_map_2.write_word[69]`` and
``[73]``), both under ``u_map_2.u_data_gate``, which the map's root gate
clocks: +45.9 ps already at the tree stage, and the balance can neither
raise a nested gate nor give its registers a leaf buffer above it. R22a
failed sign-off on the same kind of miss (+50.2 ps at global route, 52.5
ps at sign-off), so the run was stopped rather than taken to a verdict.
Commit fd818eb moves the nearest flop of a chain that hangs on the trunk
(ungated, a spare flop, or under a gate that the trunk clocks) to an end
that does not; chain lengths stay 1,288 and 1,287.

Trial T23 ran the new stitch from R23a's ``3_1_spares.odb`` in a side
folder at four threads, through every later stage to global route: port
registers -14.3 to +3.9 ps at the tree stage and -14.6 to +4.8 ps at
global route at SS, overflow 0, setup +6.1 ps at SS and hold +10.0 ps at
FF, and no clock-network pin over 60 ps at TT (own report, worst 58.1 ps,
a column buffer input). But 8 pins were over the 320 ps slew limit at SS,
all on one net of nine loads (``net3771``, a ``BUFx6f_ASAP7_75t_SL`` from
placement's repair, up to 398 ps), after the setup and hold repairs; the
stage repaired slew only before them, and the ECO repairs setup and hold
only. R23b, the clean-clone run of fd818eb started meanwhile, was stopped
in global placement. Commit 71ae49b counts the violations after the hold
rounds and, if any, repairs slew and capacitance with the same margins,
routes again and repairs hold once more; T23's global route again with it:
8 violations after the timing repairs, 0 after, setup +6.1 ps and hold
+10.0 ps unchanged, overflow 0. T23 was then routed, finished and put
through the ECO (setup +4.6 ps at SS and hold +3.4 ps at FF before it, six
swaps); its partial sign-off was stopped when R23 reached sign-off.

R23 repeated T23 to global route figure for figure (port registers -14.6
to +4.8 ps, 8 violations repaired to 0, setup +6.1 ps, hold +10.0 ps).
