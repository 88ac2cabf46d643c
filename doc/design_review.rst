Gladstone-ICU design review
===========================

Before design work the plan was reviewed against the requirements by
working concrete cases through it: ordinary operation, limits, errors and
mode changes, and budgets. A second reading of the plan added cases S-1 to
S-3. Each row below gives a case in which the plan failed, its severity,
the fix that the design now carries, and the test that covers it, so that
you can run the case again. Bench runs are named by their plusarg
(``test=...``) and model checks by their pytest file.

========= ======== ============================================= ============================================= ==============================================
Finding   Severity Failing case                                  Fix                                           Test or run
========= ======== ============================================= ============================================= ==============================================
DR-1      serious  The kit's SRAM model ORs each write into the  Own behavioural model of ``fakeram_256x128``  ``tests/unit/map/run.py --kit`` (ones then
                   stored word, so after the map clear every     with a replacing write, old data on a read    zeros on both models; fails on the kit's),
                   word is still X and flags differ from the     during a write and X while ``ce_in`` is low,  and every bench run, which reads entries
                                                                                                               after a clear
                   model from the first sweep.                   named under the sign-off ``[[macro]]``.
DR-2      serious  Banks behind closed gates keep old values     ``rst_q_n`` opens every gate. Root gates      ``test=reset``; the four-state Icarus run from
                   through a mid-traffic reset, and are X at     stay open while a valid is in flight.         power-on (``scripts/four_state.py``)
                   power-on.
DR-3      serious  A map read in the first cycle after reset     Reads of a channel being cleared return       ``test=reset`` and ``test=channel`` (entries 0
                   reaches the macro before the clear, and       result 1 without touching the macros, so the  and 4095 at *r*, *r + 255*, *r + 256*)
                   giving reads priority stretches the clear.    clear takes exactly 256 cycles.
DR-4      serious  sin of a quarter turn rounds to 2048, which   The rotator rounds, clamps each part to       ``tests/test_model_dr4.py`` (every entry, both
                   wraps to -2048; a rounded zero can lie        -2047..2047 and then moves the larger part    modes, every legal k; zero input after noise
                   outside the unit circle and the pole with     toward zero until the squared magnitude is    falls to zero); ``test=stability`` (entries
                   it at k = 12.                                 below 2^22. Loop products round toward        1024 and 3781 at k = 12, full-scale noise,
                                                                 zero. Legal k is 2 to 12, with a status bit.  then zero input until every output is zero)
DR-5      serious  Shadow writes of the shared rotator straddle  Per-channel ready bit set once every shadow   ``test=retune``
                   the symbol start, so some sections swap and   bank is written, taken by the symbol-start
                   others do not.                                sample, and a swap bit that travels with it.
DR-6      serious  A word is written back before the last        Each beat reads and writes its own word on a  ``test=sweeps`` (one, two and five channels,
                   update of the sweep has landed, and an 8K     fixed schedule that ends before the next      4K and 8K, every entry read back after two
                   subcarrier without a partner lands after its  beat of the channel reads; a waiting 8K       sweeps) and ``test=mode8k``
                   word has left.                                subcarrier keeps a copy of its word.
DR-7      serious  Bins 0, 16 and 32 on consecutive cycles need  Beats of one channel are at least five        ``test=rules``
                   a read and a write of one macro every cycle.  cycles apart; a beat that breaks the rule
                                                                 gets its beat on time, marked dropped, and a
                                                                 sticky bit.
DR-8      serious  Ingress on pilots raises a linear pilot       The floor is updated only by pilots that are  ``test=floor``
                   average so much that a tone elsewhere is      not hot, at full precision, starting at its
                   never hot.                                    largest value.
DR-9      serious  A notched subcarrier stays erased, so a       Hot is judged on the new power. Each section  ``tests/test_model_dr9.py`` (closed loop with
                   notch is never released when ingress moves.   releases a notch whose removed magnitude      FFT and slicer); ``test=release``
                                                                 stays below a level for the off count.
DR-10     moderate A parameter write one cycle after an error    Writes apply from the next beat in stream     ``test=rules``
                   vector changes how that vector is averaged.   order; each beat carries its parameters.
DR-11     moderate An angle of e/4096 turns puts the notch at    Bins counted from the lowest frequency, angle ``tests/test_model_dr11.py``
                   the mirror frequency, and a shared formula    (e - 2048)/4096 in 4K and
                   hides it.                                     (2e + 0.5 - 4096)/8192 in 8K.
DR-12     moderate With a shift of 8 or more the 12-bit average  Legal map shift is 0 to 5.                    ``tests/test_model_dr12.py``
                   no longer moves.
S-1       serious  A released notch is given back to the same    A released section's entries are kept from    ``tests/test_model_holdoff.py``;
                   entry at the next close, because the          peak selection for ``HOLDOFF`` sweeps.        ``test=release``
                   destroyed subcarrier is still erased.
S-2       serious  A new sweep reopens a word whose newer copy   The flush is written at the end of cycle      ``test=mode8k`` (bins 14, 16, 0 five cycles
                   is still queued, and the old contents win.    *e + 6*, before the reopening beat reads at   apart, then a map read of entry 7)
                                                                 the end of *e + 7*.
S-3       moderate Only a worst-case retune delay is given, so   The swap takes the first symbol start         ``test=retune`` (symbol start one cycle
                   the swap symbol depends on arbitration.       presented ``T_RETUNE`` or more cycles after   before and at the boundary)
                                                                 the closing beat.
========= ======== ============================================= ============================================= ==============================================

Where the tests run
-------------------

======================================= ========================= =============================================
Tests                                   Command                   Last recorded result
======================================= ========================= =============================================
bench runs (``test=...``), all twelve   ``make bench``            pass in the sign-off bench check of R07, R09,
                                                                  R21 to R25
depth run of the bench (``test=depth``) ``make bench-depth``;     passes in the own checks of R24 and R25; an
                                        ``make bench`` as an      extra bench in their coverage and mutant
                                        extra bench               checks, not in the bench check
model checks (``tests/test_model_*``)   ``make test-model``       run by ``make test`` in CI; no run record
                                                                  lists them
map unit bench on the kit's SRAM model  ``tests/unit/map/run.py`` ``make test-unit`` leaves out ``--kit``, so
                                        ``--kit``                 this case runs only when you ask for it
four-state run from power-on            ``make check-four-state`` pass in R07, R09, R21 to R25 (602 cycles)
clock gate bench (``tests/gating/``),   ``make bench``            both runs pass in the sign-off checks design,
``test=release`` and ``test=reset``                               bench, coverage and mutants of R18, R21 to R25
======================================= ========================= =============================================

Surviving mutants
-----------------

The sign-off mutant checks of R11, R13 and R14 caught 28 of 30 mutants and 17
of 20 control mutants, above the limits of 85% and 70%. R18, whose
configuration adds the clock gate bench, caught 29 of 30 and 18 of 20, and
so did R21 (release 1.3), R22 (release 1.4) and R23 (release 1.5). The
``--release`` runs of R21 and R22 name survivors 10, 21, 92, 103 and 108.
R23's ``--release`` run proved control mutant 92 equivalent, drew mutant
110 in its place, and names survivors 10, 21, 103, 108 and 110; it still
catches 28 of 30 and 17 of 20. Release 1.6's loop arithmetic took one
mutant out of the draw (in the increment that rounded the old loop
product), so the mutants after it moved down by one, 21 to 20, and a new
mutant 31 (the Booth encoding of ``zr``) joined it. R24 and R25 catch 28
of 30 and 18 of 20 with the extra benches and name survivors 20, 31, 103
and 108. R25's ``--release`` run proves 92 equivalent again, draws 110,
catches 27 of 30 and 17 of 20 by the design's own bench, and names
survivors 10, 20, 31, 103, 108 and 110. Mutant 20 (21 before), 103 and 108
survive in every run since R07, and 31 in every run of release 1.6. None
of them changes an output of the block, so no bench test can kill them,
and each has a formal check
of its own in ``tests/formal/`` that compares the design with the mutated
design in a miter, with ``scan_en`` low.

Mutants 10 and 92 survive R07 and R13. They change no output either, only
the cycles in which a clock gate opens, and the clock gate bench
(``tests/gating/gladstone_icu_gating_tb.sv``) catches both. It runs the
design's bench on the ``release`` and ``reset`` cases and judges every
edge of two gates whose cycles the specification gives: each SRAM's macro
clock (SRAM wrapper) and each tracker's delay gate (Tracker record). The
design's bench may not reach inside the design, and the mutant runs
simulate a flat netlist that keeps only the instance names of cells and
macros, so the probes are bound to the kit's clock gate cell and to the
SRAM model. The sign-off configuration lists the bench under
``[[extra_bench]]``. It therefore counts in the coverage and mutant checks
but not at a release, where the design's own bench alone must meet the
bars (28 of 30 and 17 of 20, as before). Gate-level simulation runs only
the design's bench, so the clock gate bench is never built on a netlist.

====== ======= ================================ ==============================================
Mutant Class   Place                            Mutation
====== ======= ================================ ==============================================
10     all     ``rtl/icu_sram.sv``, line 26     ``~rst_q_n`` inverted in
                                                ``read_en | write_en | ~rst_q_n``
                                                (``u_map_1.g_macro[0].u_sram.u_macro_gate``)
20     all     ``rtl/icu_rotator.sv``, line 55  bit 8 of ``a ^ b`` stuck at 0 in
                                                ``propagate_bits[i] & generate_bits[i-span]``
                                                (``u_rotator.square_next``)
31     all     ``rtl/icu_notch_section.sv``,    ``~(mid & low)`` stuck at 1 in the Booth
               line 114                         encoding of ``zr`` (``zr_digits`` of section 0)
92     control ``rtl/icu_peak_tracker.sv``,     ``delay_busy`` stuck at 1
               line 226                         (``g_tracker[2].u_tracker``)
103    control ``rtl/icu_notch_section.sv``,    bit 0 of a constant inverted in
               line 540                         ``!rst_q_n || clear_hit[c] || !bank_write``
                                                (``keep_q`` of a channel's bank)
108    control ``rtl/icu_notch_section.sv``,    ``|kill_s1`` stuck at 0 (``s2_measure``)
               line 846
110    control ``rtl/icu_peak_tracker.sv``,     ``~pipe_busy`` stuck at 1
               line 351                         (``g_tracker[0].u_tracker.reset_slow``)
====== ======= ================================ ==============================================

========= ======================================= ==================================================
Mutant    Check and recorded result               Outcome
========= ======================================= ==================================================
10        ``gladstone_icu_gating_tb`` (fail in    caught. The macro clock of ``u_map_1.g_macro[0]``
          both runs: macro clock rose with        rises with ``ce_in`` low in its first idle cycle
          ``ce_in`` low outside reset, cycle      after reset. Every run of the design's bench
          265 of ``release``, 261 of ``reset``)   passes on this mutant.
20        ``tests/formal/rotator_square_next``    equivalent at the ports of ``icu_rotator`` for
          (17 of 17 tasks pass, 2,504 s, on the   every input sequence after reset. A control
          rotator of release 1.5, which release   mutation of bit 11 fails 8 of 17 tasks.
          1.6 keeps)
31        ``tests/formal/notch_booth_zero``       equivalent: no product of the section changes
          (3 of 3 lemmas proved, 16 s)            (see below). A control mutation (the negate bit
                                                  held at 0) fails both row lemmas.
92        ``gladstone_icu_gating_tb`` (fail in    caught. Tracker 2's delay gate clocks in cycle 5,
          both runs: delay gate clocked with no   after reset, with no release pulse in its delay
          release pulse, cycle 5)                 line. Every run of the design's bench passes on
                                                  this mutant.
103       ``tests/formal/notch_section_keep``     equivalent at the ports of ``icu_notch_section``
          (pass, 913 s)                           only under the rule that every swap of channel 2
                                                  follows a write of its shadow bank. Without the
                                                  rule the check fails (61 s), and so does a
                                                  control mutation (9 s).
103       ``tests/formal/retune_rule``            the rule itself, at both sections' ports in the
          (pass: rule and lemmas by k-induction   whole block with the trackers of the other
          at depth 30 in 9 s, rotator bound       channels, the detector and the peak choice cut
          460 s, 467 s in all)                    to free inputs, with ``rst_n`` held low for two
                                                  cycles or more. With ``notch_section_keep`` this
                                                  makes the mutant equivalent at the block's
                                                  ports. A control mutation (ready 4 cycles after
                                                  the commit) fails the rule with its lemmas
                                                  (416 s; on release 1.5's RTL it failed the rule
                                                  at both sections, steps 23 and 27, and eight
                                                  lemmas from step 15).
108       ``tests/formal/notch_section_measure``  equivalent at the ports of ``icu_notch_cascade``.
          (7 of 7 tasks pass, 830 s)              A control mutation fails 1 of 7 tasks.
110       none                                    not caught and not proved: a survivor of the
                                                  ``--release`` draws of R23 and R25 (see below).
========= ======================================= ==================================================

Mutant 103 cannot be killed by a bench test either. A swap reaches a
section only when the tracker's retune timer, loaded with 223 cycles by
the commit that also starts one rotator job for every section, has run
out. A job holds the rotator for at most 20 cycles from its grant, and the
round robin can put one job of each of the other four channels ahead of
each of the channel's two jobs, so the channel's last write needs at most
221 of the timer's 223 cycles. ``tests/formal/retune_rule`` proves the
rule with lemmas that bound the timer from below by the cycles the
channel's remaining jobs can still take, keep a bank unwritten only while
its write is due or no retune runs, and follow a swap and a channel reset
through the sections and the tracker's exit-pulse delay. The induction
closes at 8 steps (four cycles), and the script runs it at 30. The reset
rule of the interface (``rst_n`` low for at least two cycles) is needed.
Without it the induction does not close, and its counterexample has a
one-cycle reset in which the exit pulse of a swap in the last section
outlives the tracker's reset.

Mutant 31 turns the Booth digit 111 of ``zr``, whose value is zero, into
a negated zero. Its row, the complement of a zero magnitude below an
inverted top bit, is one less than the zero row at the digit's weight, and
its sign bit adds one to the correction row there, so every sum of rows,
and with it every product, is unchanged. ``tests/formal/notch_booth_zero``
proves with yosys ``sat``, on the section's own functions, that with every
other digit held at zero the thirteen rows of ``product_rows`` add to the
same value under either encoding, at the loop width (11 s) and the feed
width (6 s), and that ``fast_add`` is a plain sum. The remaining steps are
argued, not proved by a tool. Row j takes only digit j, and the
correction bits of digit j sit at bits 2j and 2j + 1, where both offsets
are zero, so the full sum is the sum of the single-digit ones. The
carry-save tree (``compress``) keeps the sum of its rows modulo 2^33,
because each 3:2 step writes a + b + c as (a ^ b ^ c) + 2 maj(a, b, c). A
direct miter of the four products was left undecided by ``sat`` after
1,800 s, and one of the sums of all thirteen rows after 1,200 s.

The ``.txt`` beside each script holds its recorded result and is written by
the script with ``--record``. Each proof takes from 16 s to 55 minutes, and
none runs in CI. R09 also lists mutants 10 and 110 as survivors.

Mutant 110 lets a channel's deferred tracker reset (``reset_slow``) fire
while a record of the channel or its two following phases are in the
tracker's pipeline. A test was tried on R23's RTL: in the retune run, a
close that gives every section a candidate, followed by a CTRL write that
takes the channel down 5 to 9 cycles later (the earliest that the beat
spacing allows), with the sections read after it. With the mutation in
tracker 0 alone, and again in all five trackers, the bench still passed,
so the test was not kept. By reasoning, not by proof: a record of a
channel follows its close by six cycles, a CTRL write of the channel
comes at least five cycles after the close and its reset reaches the
tracker later still, and after the write the channel's beats are answered
as down or clearing and make no record, so the reset may never meet a busy
pipeline in legal traffic. No formal check of it exists; it stays a listed
survivor.

The clock gate bench bounds each gate from above only. A control mutation
that inverts ``~rst_q_n`` in the enable of the SRAM wrapper's capture gate
passes it, as it passes the design's bench, because the capture clock is
not judged.
