R25: release 1.6, notch depth for weak tones
============================================

Release 1.5 (run R23) formed a section's loop product as
``W = trunc0(z Y / 2^11)`` and only then took the pole shift,
``G = W - trunc0(W / 2^k)``. While a part of ``W`` was below ``2^k``, the
shift was zero and the pole lay on the zero, so a notch passed a weak tone
at the centre of its own entry: 0.00 dB at k = 12 for 200 LSB at 4K entry
1024 (release 1.5's model, ``tone_depth`` of ``tests/test_model_dr4.py``;
the new model gives 1.36 dB there). The band was
``2^(k-4)`` LSB of section output (16 LSB at k = 8, 256 LSB at k = 12).
Release 1.6 takes the shift on the full product and rounds once, after it:
``G = trunc0((P - trunc0(P / 2^k)) / 2^11)`` with ``P = z Y``, part by part
(interface document, Notch, step 3). The change widens the loop datapath of
every section, more than the spare groups can hold, so the block is laid
out again from a clean clone; there is no metal-only change and no ECO
patch of release 1.5's layout.

Release run
-----------

R25 is one uninterrupted ``make signoff`` from a fresh clone of commit
8536f55 (18:00:17 to 19:34:21 UTC, eight threads, exit status 0; R24's
views and sign-off ran beside it at a lower priority until 18:28), then
``signoff run signoff/gladstone_icu.toml --release -j 8 --out
build/signoff/release`` on the same build (exit status 0), with DRC on four
more draws of windows (``--only drc --seed 11`` to ``14``, each with its
own ``--out``, at three threads, two beside ``--release`` and two after
it). The tool's lines are in ``runs/r25_signoff_console.txt``;
``runs/signoff.csv`` is R25's (``--record``).

* ``make signoff``: **SIGNOFF PASS**, 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record. The own checks all
  pass (``check_floorplan``, ``four_state``, ``bench_depth``,
  ``gated_flops``, ``vt_share``, ``scan_shift``, ``spare_cells``,
  ``clock_pins``, ``power_by_load``).
* ``--release``: **SIGNOFF PASS**, 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults.
* DRC seeds: each passes, on the release build::

   --seed 11   PASS  drc          3 of 3 items passed, 1176 s
   --seed 12   PASS  drc          3 of 3 items passed, 1136 s
   --seed 13   PASS  drc          3 of 3 items passed, 1126 s
   --seed 14   PASS  drc          3 of 3 items passed, 1154 s

  Each ran on 101 of the die's 504 windows; with the default draw of the
  ``make signoff`` and ``--release`` runs (the same 101 windows) they cover
  260 distinct windows (``scripts/drc_windows.py`` on the six out
  folders). No marker lies outside the rules that stock blocks break too.
  The other 244 windows of release 1.6 have not been checked.
* ``frozen`` with R25's base-layer view as its start
  (``runs/r25_base_layers.def.gz``, ``make base-view``, 734,691
  components), run alone on R25's build with a configuration of its own
  outside the repository: ``PASS frozen 1 of 1 items passed, 100 s``.

The mutant notes of ``make signoff`` name survivors 20, 31 (all), 103 and
108 (control), with 28 of 30 and 18 of 20 caught (the extra benches count
there). ``--release`` catches 27 of 30 and 17 of 20 by the design's own
bench; it proved control mutant 92 equivalent and drew mutant 110 in its
place, as in R23, and names survivors 10, 20, 31, 103, 108 and 110.

Figures against R23 (each from the run's sign-off report, own checks or
the own clock report on the final database):

====================================== ==================== ====================
Figure                                 R23 (release 1.5)    R25 (release 1.6)
====================================== ==================== ====================
synthesized cells                      81,775               82,155
placed logic cells                     87,987               89,934
die                                    276.912 x 173.070    276.912 x 173.070
floorplan utilization                  52.84%               53.01%
spare groups, cells, area share        79, 1,580, 1.77%     85, 1,700, 1.86%
largest register to a whole group      20.9 um              19.9 um
clock-network input pins over 60 ps TT 0 of 12,888 (48.7)   0 of 13,158 (56.9)
  (own report; worst in brackets)
trunk buffer inputs, worst at TT       43.4 ps              54.5 ps
clock network power TT                 6.70 mW              6.93 mW
mean insertion SS, TT, FF (sign-off)   356, 271.6, 223.4    371.4, 284.0, 234.1
mean padding a register SS             0.8 ps               0.8 ps
hold buffers                           1,943                2,512 (target 2,500)
  functional, port, scan, SRAM input   969, 538, 393, 43    1,328, 659, 524, 1
port registers from the mean SS/TT/FF  17.8, 11.3, 8.8      22.6, 14.1, 11.6
clock pin slew TT (sign-off)           25.0 ps              24.4 ps
setup SS, TT, FF                       +20.0, +157.9,       +20.8, +148.4,
                                       +221.2 ps            +200.9 ps
hold SS, TT, FF                        +17.1, +11.2,        +23.7, +13.3,
                                       +5.03 ps             +5.08 ps
standard-cell power TT, full load      29.751 mW            30.805 mW
spare cells with their clock cells     0.430 mW             0.462 mW
two-channel and idle shares            39.6%, 10.8%         39.5%, 11.0%
flops behind clock gates               99.54%               99.54%
SLVT share                             0.15%                0.37%
sign-off power TT                      52.5 mW              53.5 mW
IR drop                                0.83%                0.85%
first global route, setup SS           -37.6 ps             -34.7 ps
ECO                                    9 swaps, step 2      nothing to repair
                                       routed nothing
wire length                            551,785 um           556,529 um
DRC windows checked, five draws        256 of 504           260 of 504
physical-only cells in the hand-off    0                    0
netlist
====================================== ==================== ====================

The finish stage left setup at +20.8 ps at SS and hold at +5.1 ps at FF,
both above the ECO's 5 ps trigger, so the ECO changed nothing (``eco:
nothing to repair, the routed database is final``).

The hold buffers, 2,512 in all, miss the project's target of 2,500 by 12.
The functional class grew from 969 (R23) to 1,328. The clock report's
largest groups by launch and capture gate include the sections' new stage
from the m2 to the m3 registers, one carry-save row deep (55 buffers in
section 0, +9.1 ps of skew at FF), and the paths from m3 to the loop
registers (40 in section 1); the detector's stage 2 to stage 3 paths (112)
and the map capture paths lead the list as before. The port class grew
from 538 to 659 and the scan shift class from 393 to 524. R24, on the
larger core, had 2,237. No run of this release tried to reduce them; the
figure stays open.

The loop arithmetic
-------------------

Commit 74c8305 changes ``rtl/icu_notch_section.sv``: stage m2 keeps all 32
bits of ``P`` (bit 31 is its sign, since ``|P| < 2^11 |Y| <= 2^30.5``),
stage m3 shifts ``P`` by ``k``, takes the step of ``trunc0(P / 2^k)`` toward
zero and registers one carry-save row of ``P - trunc0(P / 2^k)`` with a
bias of ``2^11 - 1`` for a negative ``P``, and after m3 one 33-bit addition
gives ``G`` as its bits 31 to 11. The loop keeps its five cycles. At
synthesis the cascade grows from 36,332 to 36,919 cells and from 3,751 to
3,879 flops (``reports/synth_cells_by_module.txt`` of R23 and R25). The
model, the notch unit benches' reference and the section transcription in
``tests/test_model_units.py`` take the same arithmetic; the notch unit
benches pass bit for bit at two, four and six sections.

The notch depth for the interface document was computed with the model
over every entry of both modes by ``scripts/notch_depth.py`` (record in
``runs/notch_depth.txt``, runs N1 to N3). For a tone of at least 450 LSB
the stated figures hold at every entry (32 dB for k up to 5, then 26.9,
21.1, 15.5, 10.3, 6.1, 3.1 and 1.5 dB for k = 6 to 12); the entry of least
depth is 4K entry 501 for k = 3 to 12. At 400 LSB and k = 12, 4K entry 0
loses 1.39 dB. Amplitudes between the computed points were not computed.

Tests that fail before the mend:

* ``tests/test_model_dr4.py`` (depth of tones at the entry's centre): tones
  of 450 and 16,000 LSB at the entries of least depth must lose at least
  the stated depth. With the model of release 1.5 it fails at k = 6 to 12,
  for example::

     k 10 4K entry  501 A   450:   5.56 dB, stated 6.1 dB
     k 12 4K entry  501 A   450:   1.09 dB, stated 1.5 dB
     k 12 4K entry    0 A   450:   1.38 dB, stated 1.5 dB

* The bench's depth run (``test=depth``, ``tests/gen_cases.py``): one notch
  a channel (4K entry 501 at k = 12, 10 and 8 with 450 LSB, entry 501 at
  k = 8 with 16,000 LSB, entry 0 at k = 12 with 450 LSB), six time
  constants, then a window of 1,024 samples in which each channel must
  remove at least the stated depth. The model gives 1.73, 6.57, 16.05,
  15.54 and 2.41 dB; the model of release 1.5 fails the scenario on
  channels 0, 1, 2 and 4 (1.09, 5.56, 14.94 and 1.38 dB). The RTL of
  release 1.5 on the new case files, in a side folder::

     fail run/test=depth: BENCH FAIL depth: 2000 mismatches, after: MISMATCH cycle 645 m_fft expected tuser=2 tdata=01be000f got tuser=2 tdata=01bf000f

The design description may list twelve bench runs, and it lists twelve,
so a thirteenth fails sign-off's design check (``bench/runs: 13 runs (at
most 12)``, on the working tree). The depth run is therefore judged by the
own check ``make bench-depth`` (``scripts/bench_run.py``, a Verilator build
of the same bench), which ``make test`` and the own checks of ``make
signoff`` run, and the sign-off configuration lists it as an extra bench of
the same top, so that it counts in the coverage and mutant checks outside
``--release``. Sign-off's bench check runs only the twelve runs of the
design description (its 15 items are those runs and three checks of the
bench's set-up); the message of commit c5deae1, which says the extra bench
counts in the bench check, is wrong there. ``make
test-bench-depth`` shows that it fails with one expected beat flipped
(``BENCH FAIL depth: 1 mismatches``).

The m_fft case files of the channel, floor, mode8k, partial, release,
reset, retune, rules, sweeps and workload runs, and the stability run's
control file, were regenerated; every other case file comes out of the
generator byte for byte as it was.

Runs before the release run
---------------------------

R24 is one uninterrupted ``make signoff`` from a fresh clone of commit
c5deae1 (the mend and the depth run), 16:47:08 to 18:28:31 UTC at eight
threads, exit status 2. Every check but one passed::

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 48075 (at most 47926)
   SIGNOFF FAIL gladstone_icu (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The floorplan derived the core from the netlist's area at 53%, so the
wider loop's 74.3 um2 of cells gave a core of 270.432 by 169.020 um and a
die of 277.344 by 173.340 um, over the outline that the sign-off limits
fix at RTL freeze. Commit fd538b3 keeps the core at 270.0 by 168.75 um (625
rows of 5,000 sites) and stops the floorplan when a netlist fills it
outside 53% within a point; the new netlist fills 53.01%, and a copy of
the script with a 60% target stops with ``the netlist fills 53.01% of the
frozen core, outside 60 +- 1%``. R24's other figures: setup +14.6 ps at SS,
hold +4.13 ps at FF, own checks passed (standard-cell power 30.599 mW,
two-channel and idle shares 39.5% and 10.4%). Its process ran at a lower
priority from 18:00, beside R25.

Trial T34, the flow of the working tree of the mend in a side folder from
16:25, was stopped in the clock-tree stage at 16:47 when R24 started on
the same RTL (tree stage: setup +6.1 ps at SS, hold +9.0 ps at FF).

Formal checks on the new section
--------------------------------

The formal checks of the mutants that read the notch section were run
again on its new RTL (``tests/formal/``, each written with ``--record``):

* ``notch_section_measure`` (mutant 108): 7 of 7 tasks pass, 830 s.
* ``notch_section_keep`` (mutant 103): pass, 913 s.
* ``retune_rule`` (mutant 103, whole block): rotator bound and the rule
  with its lemmas pass, 467 s.
* ``notch_booth_zero`` (mutant 31, new): 3 of 3 lemmas proved, 16 s; its
  control mutation fails both row lemmas. The design review gives the
  argument that joins the lemmas, and the two miters that ``sat`` left
  undecided (the four products after 1,800 s, a sum of thirteen rows after
  1,200 s).

Their control mutations were run on the new RTL too, and fail:
``notch_section_measure`` 6 of 7 tasks pass (660 s), ``notch_section_keep``
fails at step 2 (9 s), and the rule with its lemmas in ``retune_rule``
fails (416 s, the rotator bound passing). ``rotator_square_next`` (mutant
20, 21 before the draw moved) reads only the rotator, which release 1.6
keeps, and was not run again.
Without its assumption that each swap of channel 2 follows a shadow
write, ``notch_section_keep`` fails on the mutant (61 s), as it did on
release 1.5's RTL.

Not checked
-----------

* DRC covers 260 of the die's 504 windows over the five draws on
  the release build; the rest are not checked.
* The hold buffers (2,512) miss the project's target of 2,500; no run
  tried to reduce them.
* The depth figures of the interface document hold at the computed tone
  amplitudes; amplitudes between them were not computed. The depth run of
  the bench is judged by the own check ``make bench-depth``; sign-off's
  bench check does not run it, and at ``--release`` it counts in neither
  coverage nor mutants.
* Mutant 110 has no test that catches it and no proof, and the check of
  mutant 31 proves its lemmas but argues the carry-save step.
* The first global route's setup loss (-34.7 ps at SS) is recovered by the
  global-route repair and not corrected at its cause.
* SRAM power and timing rest on a typical-only model.
