Gladstone-ICU specification
===========================

Gladstone-ICU removes narrowband ingress and LTE interference from the
downstream OFDM samples of a DOCSIS 4.0 modem, and tells the LLR demappers
which subcarriers to erase. One instance serves all five OFDM channels of
the chip, time-interleaved. It is closed in ASAP7 at 1.0625 GHz (941 ps) at
the slow corner (SS, 0.63 V, 100 C) with on-chip variation, and laid out
flat as one level. You find what is seen at the ports in the Gladstone-ICU
interface document, and what the chip must provide around the block in the
integration notes. Figures that come from a run name it (``runs/``).

Units
-----

================== ================================================================
Module             Function
================== ================================================================
gladstone_icu      top: reset register, root clock gates, wiring
icu_notch_cascade  sample port registers, ``NOTCH_SECTIONS`` sections, side band
icu_notch_section  one complex notch section for five channels
icu_rotator        shared iterative CORDIC, writes shadow banks
icu_pkt_rx         ``s_eq`` port register, decode, stream rules, sweep detection
icu_regfile        registers, status, clear windows
icu_power_lane     error power and float packing
icu_map_ctrl       one channel's map: SRAM schedule, 8K pairing, map clear
icu_detector       shared update pipeline and the five noise floors
icu_peak_tracker   one channel's peak tracker, retune timing
icu_ers_tx         erasure and response formatting, ``m_ers`` port register
icu_sram           wrapper of one ``fakeram_256x128``
icu_clock_gate     wrapper of one ``ICGx1_ASAP7_75t_L``
================== ================================================================

Reset
~~~~~

The top registers ``rst_n`` into ``rst_q_n`` on every edge. The port
registers' valid bits reset on ``rst_n`` itself, so that a beat presented
in the first cycle with ``rst_n`` high is captured. Every other register
resets on ``rst_q_n``. While ``rst_q_n`` is low every clock gate is open, so
every flop behind a gate sees the reset edge.

Beat pipeline
~~~~~~~~~~~~~

A beat that you present on ``s_eq`` in cycle *e* moves through these
registers. Stage *Sk* is the register loaded at the end of cycle *e + k*.

===== ======================= ==================================================
Stage Module                  Work in the cycle before the register
===== ======================= ==================================================
S0    icu_pkt_rx              port register
S1    icu_pkt_rx, icu_regfile decode, rate and channel rules, entry, sweep
                              detection, register access, parameters of the
                              beat's channel (the beat bus)
S2    icu_sram                read of the beat's word at the end of cycle
                              *e + 2*, address driven from the beat bus
S3    icu_sram                read word captured in the cycle after the read;
                              icu_power_lane packs (its squares start in
                              carry-save form from the port register in cycle
                              *e + 1* and are summed in *e + 2*)
S4    icu_map_ctrl,           entry select, erase bit and map read data;
      icu_detector            unpack and average
S5    icu_ers_tx              ``m_ers`` port register (``L_ERS`` = 6)
===== ======================= ==================================================

The detector's second cycle (pack, hot decision, persistence) ends in the
SRAM write register at the end of cycle *e + 5*, so the write happens at
the end of cycle *e + 6*. The next beat of the same channel is presented in
cycle *e + 5* at the earliest and reads at the end of cycle *e + 7*. Each
macro therefore sees at most one read and one write per beat of its
channel, never in the same cycle, and the read of a later beat always sees
the write of an earlier one. No forwarding path is needed for beats of one
channel, and beats of different channels use different macros.

In 8K mode a waiting subcarrier keeps its power and a copy of its word
(the word after the update that its own beat started). The update that the
next error vector starts for it takes the stored entry from that copy, so
a flush never needs a second read. When a new sweep reopens the word of
the waiting entry, the read sees the flush written one beat earlier.

Sample pipeline
~~~~~~~~~~~~~~~

A sample presented in cycle *s* is in the input port register during cycle
*s + 1*, in the first register of section *i* during cycle *s + 2 + 2i*,
in its second register during cycle *s + 3 + 2i*, and in the output port
register during cycle *s + L_SMP*.

Side-band bits travel with each slot of the cascade, whether or not it
holds a sample: the swap bit, the channel reset token, the release level
and off count of a symbol-start sample, and the mask of sections that
released on it.

Internal interfaces
-------------------

Clock gate wrapper
~~~~~~~~~~~~~~~~~~

``icu_clock_gate`` has inputs ``clk``, ``enable``, ``test_enable`` and
output ``gated_clk``. It instantiates ``ICGx1_ASAP7_75t_L`` (``CLK``,
``ENA``, ``SE``, ``GCLK``). ``test_enable`` is ``scan_en``.

SRAM wrapper
~~~~~~~~~~~~

``icu_sram`` has inputs ``clk``, ``scan_en``, ``read_en``, ``write_en``,
``address[7:0]``, ``write_data[127:0]`` and output ``read_data[127:0]``.
It holds its own root clock gate, opened only in the cycles in which the
macro is accessed and while ``rst_q_n`` is low, drives ``ce_in`` and
``we_in`` low while ``scan_en`` is high, and captures ``rd_out`` only in
the cycle after a read.

Cascade and its neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is given for a configuration beat presented in cycle *w*, a
closing beat in cycle *e* and a sample in cycle *s*.

============================ ===== ===================================================
Signal of icu_notch_cascade  Dir   Meaning and timing
============================ ===== ===================================================
``release_level[80]``        in    per channel *c* at ``[16c +: 16]``, from the
                                   register file (updated at the end of *w + 1*)
``off_count[15]``            in    per channel at ``[3c +: 3]``, same timing
``chan_reset_valid``         in    high during cycle *w + 1* for a CTRL write that
``chan_reset_channel[3]``          resets the channel's notches; samples presented in
                                   *w + 1* and later see the cleared banks
``bank_wr_*``                in    shadow bank write from the rotator: ``valid``,
                                   ``channel[3]``, ``section[3]``, ``keep``,
                                   ``enable``, ``zr[12]``, ``zi[12]``, ``k[4]``
``retune_ready[5]``          in    level; a symbol-start sample of channel *c* in the
                                   input port register in a cycle in which
                                   ``retune_ready[c]`` is high takes the swap
``retune_taken[5]``          out   pulse in the cycle in which the swap is taken
``release_valid``            out   pulse during cycle *s + L_SMP* for an accepted
``release_channel[3]``             symbol-start sample; ``release_mask`` has a bit
``release_mask[N]``                for each section that released on it, and
``swap_exit``                      ``swap_exit`` is high when the sample carried a
                                   swap
``smp_rate_error``           out   pulse during cycle *s + 1*, with
``smp_rate_channel[3]``            ``smp_rate_channel``
``smp_channel_error``        out   pulse during cycle *s + 1*
============================ ===== ===================================================

``icu_rotator`` takes one job at a time for a (channel, section):
``job_valid``, ``job_ready``, ``job_channel[3]``, ``job_section[3]``,
``job_kind[2]`` (0 disable, 1 keep, 2 new zero), ``job_entry[12]``,
``job_mode8k``, ``job_k[4]``. It writes the bank through ``bank_wr_*``.
A new zero takes at most 20 cycles and the other kinds one cycle, so the
worst retune of five channels takes ``100 N`` cycles, and ``T_RETUNE``
adds 32 cycles of margin.

Tracker record
~~~~~~~~~~~~~~

For every accepted error vector presented in cycle *e* the detector sends
one record to the trackers during cycle *e + 6*:

============================ ===== ===================================================
Signal                       Width Meaning
============================ ===== ===================================================
``trk_valid``                1     a record
``trk_channel``              3     channel
``trk_close``                1     the beat closes the channel's sweep
``trk_update``               1     the beat started an update
``trk_update_old``           1     that update belongs to the sweep being closed
                                   (an 8K flush); otherwise to the current sweep
``trk_entry``                12    entry of the update
``trk_erased``               1     erased bit after the update
``trk_power``                12    power code after the update
``trk_notches``              3     NOTCHES of the channel at the beat
``trk_holdoff``              4     HOLDOFF at the beat
``trk_k``                    4     POLE.k at the beat
``trk_mode8k``               1     mode at the beat
============================ ===== ===================================================

A tracker processes an old-sweep update, then the close, then a
current-sweep update. It delays the cascade's release and swap-exit pulses
by six cycles, so that a close presented in cycle *e* takes in exactly the
releases of symbol starts presented in *e - L_SMP* or earlier. It raises
``retune_ready`` at the end of cycle *e + T_RETUNE*.

The last five of the six delay stages sit behind a clock gate of their
own. It is open while ``rst_q_n`` is low and, for an accepted symbol-start
sample of the channel presented in cycle *s*, in cycles *s + L_SMP + 1* to
*s + L_SMP + 6*, while the sample's pulse is in the delay line. In every
other cycle it is closed.

A delayed pulse that falls in the same cycle as the close record counts
for that close. From the cycle in which ``chan_reset_valid`` is high for a
channel, the rotator writes no bank of that channel and the channel's
tracker drops its pending retune.

Beat bus
~~~~~~~~

``icu_pkt_rx`` registers one record for every ``s_eq`` beat at the end of
cycle *e + 1* (stage S1). The map side and ``icu_ers_tx`` read it. The
error vector itself goes to the power lane a cycle earlier, as
``port_valid``, ``port_i`` and ``port_q`` from the port register, so that
the squares can start in cycle *e + 1*.

======================== ===== ========================================================
Signal                   Width Meaning
======================== ===== ========================================================
``beat_valid``           1     a beat
``beat_channel``         3     channel field
``beat_config``          1     configuration packet
``beat_pilot``           1     pilot field
``beat_apply``           1     accepted error vector of an up channel, outside the
                               clear window, bin in range: the map side reads its
                               word, and updates
``beat_map_read``        1     accepted map read outside the clear window
``beat_entry``           12    entry of the error vector, or of the map read
``beat_bin``             13    bin field
``beat_new_sweep``       1     ``beat_apply`` and the bin starts a new sweep
``beat_close``           1     ``beat_new_sweep`` and a sweep was open
``beat_mode8k``          1     parameters of the channel in force at the beat
``beat_a``               3
``beat_b``               4
``beat_thresh``          12
``beat_on``               3
``beat_off``              3
``beat_notches``         3
``beat_holdoff``         4
``beat_k``               4
``beat_flags``           4     erasure bits [3:1] for an error vector (bit 0 zero)
``beat_result``          4     response result of a configuration packet
``beat_address``         12    response address field
``beat_data``            16    response data of a register access
======================== ===== ========================================================

``map_clear_valid`` and ``map_clear_channel`` are high during cycle
*w + 1* for a CTRL write that starts a map clear. The map side clears the
channel's two macros, drops its waiting 8K subcarrier and resets its floor.
After reset it clears every channel on its own. ``chan_reset_valid`` also
drops the waiting subcarrier.

The map side answers during cycle *e + 5* (stage S4) with ``map_valid``,
``map_erased`` (the erase bit of an applied error vector) and
``map_data[16]`` (the entry of a map read). It sends the tracker record
during cycle *e + 6* and keeps ``floor_code[60]`` (channel *c* at
``[12c +: 12]``) for the register file.

Clocking
--------

The block has one clock, ``clk``, at 941 ps in functional mode and 10 ns in
scan shift. It enters on the south edge, in the gap in the middle of the
SRAM row, and the trunk rises from there into the middle band.

Gating is in three levels.

* Root: one gate for the cascade, one for the map side and detector, one
  for the trackers and rotator, and one inside each SRAM wrapper. The
  first three see the earliest clock, so their enables come from a flop
  computed one cycle ahead; the trackers' flop (``tracker_enable``) decodes
  ``s_eq_tvalid``, ``s_eq_tuser[4]``, ``s_eq_tdata[47:44]`` and
  ``s_eq_tdata[39:32]`` straight from the port. The SRAM wrapper's gate
  (``u_macro_gate``) takes its enable, the macro's read or write enable,
  decoded from the beat bus in the cycle it is used. Each stays open while
  any valid is in flight in its unit and while ``rst_q_n`` is low.
* Middle: per channel and per section, for the coefficient banks, the
  stored products and the map controllers' state.
* Leaves: each pipeline register group, enabled by its valid.

An ICG latches its enable while ``clk`` is low. A register that must take
a value at the end of cycle *t* therefore needs its gate's enable high
during cycle *t*, which is why the root enables are registered one cycle
ahead of the work they open for.

``scan_en`` is the test enable of every gate, so shift clocks every flop.
It also holds the SRAMs' ``ce_in`` and ``we_in`` low, so shift never
writes a macro. The functional mode's constraints hold ``scan_en`` at 0;
the shift mode's leave it free, so that its own transitions to every scan
flop's SE pin, to the gates' test enables and to the SRAM enables are timed
there at the 10 ns shift cycle, together with every other path (a superset
of the shift). The flow's own constraints give those paths ten functional
cycles for setup, which the shift mode's 10 ns covers.

Before the tree is built, each clock gate whose registers lie on both
sides of an SRAM is split by side (``flow/clock_gates.tcl``): the
registers in each pin channel, and those in the band above the SRAM row,
get a copy of the gate of their own, placed among them, with the same
clock input, enable and test enable. The function is therefore unchanged,
and sign-off's equivalence check, which proves clock gates as enables,
covers the copies. No gated net then reaches across a macro, so the tree
builder's clusters and leaf buffers stay on their registers' side.
Synthesis gives 322 gates, and the split adds 44 copies, each of its
gate's size, because the tree builder puts a buffer tree under every gated
net and a gate drives only the first buffers of it. The SRAM gates stay
whole, since the clock-tree stage hangs them on the tree by hand for the
SRAM lead (below). The scan chains are then stitched again by the gates
and their copies (``flow/scan.py restitch``, see `Scan`_). The reason is
in the record of run R17. In R14's flow every clock pin over 50 ps at TT
was driven from the far side of an SRAM, by a tree or padding buffer that
the tree builder had placed between registers on both sides of a macro,
and the router took those leaves over or around the macro.

In the flow of release 1.2 (``FLOW_CLOCK_TREE=builder``) the clock-tree
stage (``flow/cts.tcl``) builds the tree from a ``BUFx12_ASAP7_75t_L``
root with ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers, with clock wires
estimated on M5, where the trunk runs. Its sink clusters hold at most 16
sinks within 20 um, about an SRAM's width, and the upper half of its
levels route with the tree builder's non-default rule. From release 1.3
the default is the planned trunk below (``FLOW_CLOCK_TREE=trunk``).

Clock trunk
~~~~~~~~~~~

With ``FLOW_CLOCK_TREE=trunk`` the gates are split by trunk tap instead of
by side. The trunk serves the block from 24 tap regions: six columns, one
up each pin channel between SRAMs and one up the central gap, each with two
regions in its channel and two in the band above the SRAM row, so no region
reaches across a macro. A gate whose registers and child gates lie in more
than one region gets a copy in each region that holds at least four of its
sinks, at the centre of those sinks, from the leaves up, so that a nested
gate's copy sits in the same region as its parent's copy (170 copies of
322 gates). The clock-tree stage (``flow/cts.tcl`` with
``flow/clock_trunk.tcl``) then builds the whole tree by script, with no
tree builder.

========== =========================== =========================================
Level      Cell                        Placed at, and what it drives
========== =========================== =========================================
root       ``BUFx24_ASAP7_75t_L``      the clock port; drives the riser
riser      ``BUFx24_ASAP7_75t_L``      midway between the root and the spine
                                       buffer
spine      ``BUFx24_ASAP7_75t_L``      the lower band row, midway between the
                                       outermost branch buffers
spine      two ``BUFx24``              where a branch lies more than 60 um from
repeaters                              the spine buffer: one a side, midway to
                                       its outermost branch; the side's
                                       branches hang on it
branches   four ``BUFx24``             one for each two columns of a side,
                                       nearest the port first: west (columns 0
                                       and 1), centre (column 2), east (columns
                                       3 and 4) and far east (column 5), each
                                       at the middle of its columns
columns    two ``BUFx24`` a column     the upper one on the lower band row for
                                       the taps over the SRAM row, the lower
                                       one 2 um above the SRAM row, at the
                                       mouth of the pin channel, for the taps
                                       in the channel; a column half of more
                                       than eight taps gets two, each at the
                                       centre of its half of the taps
leads      ``BUFx12f``                 beside at most four late loads within
                                       20 um, or on the way to them 50 um from
                                       the branch buffer, on the branch net
taps       ``BUFx12f`` or ``BUFx8``    the centre of at most 12 loads within
                                       30 um, in one tap region
gates      ``ICGx3`` to ``ICGx8DC``    sized to the loads left on their nets
fans       ``BUFx12f``                 one for each group of loads under a gate
                                       with more than 12 loads or loads wider
                                       than 40 um, and one under every top gate
                                       of registers alone
stage      ``BUFx8``                   the leaf buffers of registers that share
                                       a net with gates
leaves     ``BUFx4`` or ``BUFx8``      at most 16 registers within 20 um
spare      ``HB3xp67`` and ``BUFx2``   a spare group's two flops, behind a delay
leaves                                 cell on the nearest tap of their region
                                       (see `Spare cells`_)
========== =========================== =========================================

On release 1.3's routed and extracted database (run R21) the clock left
the root buffer at 29.9 ps at SS, the spine buffer at 81.5 ps, the branch
buffers at 115.4 to 133.2 ps and the column buffers at 146.3 to 193.1 ps.
Its east branch net drove six column halves and three lead buffers over
5.7 kohm, so that the inputs of column 3's buffers and of a lead buffer saw
up to 79.8 ps at SS (75.7 ps at TT), and the column nets of columns 2 and 3
gave their taps up to 62.4 ps at TT: nine trunk buffer inputs over 60 ps,
which the clock report of that release did not count. Release 1.4 keeps
every trunk net within about 70 um of its driver: the riser halves the
root's 106 um, the spine buffer sits midway between the outermost branches
with a repeater a side, each branch serves at most two columns, a column
half of more than eight taps is split, a channel's lower column buffer
moves down by what its deepest tap lies beyond 50 um, and a lead buffer
stands at most 50 um from its branch buffer, on the way to its loads if
they lie farther. On R23's final database the own report counts every
input pin on a clock net, 12,888 of them, and none is over 60 ps at TT
(worst 48.7 ps, a leaf buffer input; trunk buffers at most 43.4 ps). The two added stages cost about 40 ps of insertion (see
`Insertion delay`_).

The root, spine, branch and column nets route with a non-default rule
(``clock_trunk``) of twice the spacing at the minimum width on M4 to M7.
Run R20 gave them twice the width as well, which the deck forbids: M4.W.3
and M5.W.3 reject a width that is an even multiple of the minimum (36
markers in R20). Three times the minimum (72 nm) is no way out, because
the LEF's width table on M4 and M5 allows only 24 nm, 120 nm and wider
steps, and 120 nm would need 72 nm of spacing to every neighbour. The
trunk therefore keeps the minimum width and takes its margin as spacing,
which lowers its coupling to the data wires beside it.

Each column is driven by two buffers. R20 drove each column from one
buffer on the lower band row, and the column nets ran about 160 um, from
the taps deep in the pin channel to those high in the band, to as many as
20 loads; the loads at their ends saw edges of up to 83 ps at TT. The
lower buffer stands at the mouth of the pin channel and the upper one on
the band row, so each half net spans about half of that.

Every register is reached through exactly one leaf buffer, and a register
that shares a net with a nested gate goes through one more buffer, the
stage buffer, which stands in for the gate that its neighbours pass. A top
gate (driven by a tap) whose loads are registers alone drives them through
a fan buffer too, unless it clocks port registers. Without it, those
registers are clocked two cells, about 35 ps at FF, ahead of the registers
of a nest, whose root gate drives a fan and a child gate. The pipelines of
the map, the detector, the cascade and the tracker alternate between the
two kinds of stage, and in R20 the pairs of a single-gate launch and a
nested capture carried 1,278 of the 1,834 functional hold buffers. Gates
of port registers keep their place in the port window.

Balance then comes from where each nest is driven. After the leaves, a
tap load whose registers arrive more than 20 ps after the mean at SS, or
whose port registers arrive more than 30 ps after it, is hung one stage
nearer the root, the latest first, at most eight for each column half and
only within 60 um of its column buffer. It hangs on a lead buffer, which
the branch net drives beside the column buffer and which drives at most
four such loads within 20 um. R20 hung them on the column net itself, and
its long wire gave them the slow edges above. Nothing is hung on the
branch or spine nets themselves, since they run the width of the block.
The remaining padding is the port balance's delay cells in front of early
port registers (see below).

Whichever tree is built, the flow then does three things to it.

* Each SRAM gate is upsized to ``ICGx4_ASAP7_75t_L``, because an ``ICGx1``
  drives the macro's 25 fF clock pin with a slow edge.
* Each SRAM clock must lead the register mean by 45 ps at FF, because the
  macro's inputs need 50 ps of hold and 8 ps of uncertainty, which a
  flop's own clock to output covers only in part. A gate that lags is hung
  one level higher (with the trunk, no higher than its column or lead net).
* Slow clock edges are sharpened, and the port registers are balanced by
  moving whole gated groups, on placement estimates and again on global
  routes (``flow/port_clock.tcl``), because sign-off holds them within
  47.05 ps of the mean clock arrival (see `Port budgets`_).

With the trunk, the stage writes every gate, with its depth, its loads, the registers below
it, its cell, the clock arrival at its clock pin at SS and FF and the setup
slack of its enable, to ``reports/4_cts.clock_gates.txt``. The gates at
depth 0 see the earliest clock, and their enable slack is the one to watch
(see the requirements' known risks).

With ``FLOW_TRUNK_CAPTURE=macro`` each SRAM's read-capture gates hang on
its macro gate's net after the lead, so that the read path sees only the
capture gate and its leaf as skew. In the trial of that form (R20's trial
T5) the capture registers then led the mean by the macro's lead of 50 to
99 ps at FF, and after three rounds of hold repair misses of up to 72 ps
at FF were left on paths that started at them. The trial was stopped
there, and the option is not the default (see the record of run R20).

The resulting insertion delays by corner are in the integration notes.

Insertion delay
~~~~~~~~~~~~~~~

The outline sets what the tree needs. The clock enters in the middle of
the south edge, and the farthest register lies about 300 um away
(Manhattan). The trunk's stage count follows from its distances: 105 um up
the central gap to the lower band row, up to 92 um along it from the spine
to the farthest column (two stages, spine to branch and branch to column),
and up to 85 um along a column to its farthest tap. With each stage of
strong buffers on M5 driving 80 to 110 um, that is five stages from the
port to the taps, root, spine, branch, column and tap. At about 30 ps a
stage at SS, the taps are reached in about 150 ps. Below them, three gate
levels of about 25 ps at most and one leaf level of about 25 ps bring the
deepest register to about 320 ps at SS, and a register under a single gate
to about 225 ps. Hanging the deeper nests one stage higher closes most of
that gap, so a mean near 300 ps at SS is the aim.

The tree builder of release 1.2 did not reach it. It balances every gated
branch against the deepest one, puts a tree of at least two ``BUFx12``
levels under every gated net, and pads the rest with delay buffers: R18 had
a mean of 587.8 ps at SS, with 236.2 ps of padding a register, on routed
parasitics. Splitting gates into small local groups under the tree
builder (R17, trials B and E) cut the mean to 530 ps on global routes but
raised the idle power over its limit.

The trunk gets closer. In run R21 (release 1.3) the mean was 318.8 ps at
SS on routed parasitics (226.1 to 387.7 ps), 244.7 ps at TT and 202.0 ps
at FF, with 0.6 ps a register of port-balance padding and no other. It
stayed above the derived 300 ps because each trunk stage cost 30 to 60 ps
at SS rather than 30 ps (see `Clock trunk`_), and because the fan buffers
under top gates of registers alone add a cell to those registers to
spare hold buffers. Run R20, with one buffer a column and no such fans,
had 325.0 ps. Release 1.4 adds a riser and the spine repeaters, two stages
on every path, so that no trunk net drives a pin over 60 ps: in run R23
the mean over the registers is 356.6 ps at SS (283.3 to 414.0 ps, own
report), and sign-off's mean arrival is 356.0, 271.6 and 223.4 ps at SS,
TT and FF, with 0.8 ps a register of padding.

Scan
~~~~

Scan is full. After synthesis every flop is swapped for its ``SDFH`` twin
of the same drive, and after global placement the flops are stitched into
eight chains of balanced length, from ``scan_in[i]`` to ``scan_out[i]``.
``SDFH`` has only an inverted output, so each chain inverts at every flop.
The RTL ties ``scan_out`` low until the chains are stitched.

The stitch keeps the flops of each clock gate together. Flops under one
gate share a branch of the clock tree, so a chain that stays inside a group
needs little hold repair in shift, where a hop between two groups meets
their whole skew. With chains by location alone, R09 had 4,227 such hops,
and 11,783 of its 14,932 hold buffers sat on shift paths, most of them on
hops with up to 114 ps of skew at FF. The groups (313 in R10's netlist) are
ordered in eight vertical stripes by their centroids, up one stripe and
down the next, and each group's flops run in columns 10 um wide. That
leaves 312 hops between groups. Each chain then takes an equal share of
the sequence, so a chain can start or end inside a group. A chain's first
and last flops are port registers, which sign-off holds within 47.05 ps of
the mean clock arrival (see `Port budgets`_), and the port balance moves a
register only where it hangs on the trunk: ungated, a spare flop, or under
a gate that the trunk clocks, not under a nested gate. Where an end of a
chain falls on a flop that does not, the nearest flop of the chain that
does takes that end (``flow/scan.py``).

Once the clock gates are split by side of the SRAMs (see `Clocking`_), a
gate's flops no longer share one branch, so the chains are taken apart and
stitched again by the gates and their copies, in the same order, before
the tree is built (``flow/scan.py restitch``). The ports' buffers stay, and
the buffers that repair had put on the old links are removed. In R17's
trial with 1,106 copies this took the scan shift hold buffers from 3,438 to
1,087 at global route.

Spare cells
~~~~~~~~~~~

From release 1.4 the block carries spare cells in its base layers, so that
a logic fix found after the base masks are made can be done in metal
alone. A metal-only change can add no cell: every gate, flop and delay cell
that a fix needs must already stand near the logic it changes, with its
inputs tied and its outputs open, and the fix rewires them.

*What a group holds.* One group is 20 cells, about 2.6 um2:

============================ ===== =============================================
Cells                        Count Serves
============================ ===== =============================================
``SDFHx1_ASAP7_75t_L``       2     spare flops: a new register bit, a pipeline
                                   stage or a retimed term
``ICGx1_ASAP7_75t_L``        1     spare clock gate: a new or changed clock
                                   enable
``HB1xp67_ASAP7_75t_L``      2     delay cells for the hold repair of the
                                   changed paths
``INVx1_ASAP7_75t_L``        2     polarity changes, the inverter of a mux, a
                                   constant 1 from a tie cell
``NAND2x1_ASAP7_75t_L``      2     decode terms, an AND with an inverter
``NOR2x1_ASAP7_75t_L``       2     decode terms, an OR with an inverter
``AOI22x1_ASAP7_75t_L``      1     a read-back or select term, inverted
``OAI22x1_ASAP7_75t_L``      1     a masked or changed enable term, inverted
``AO22x1_ASAP7_75t_L``       2     a 2:1 mux (with an inverter on its select),
                                   a load-or-hold input of a register bit
``XOR2x1_ASAP7_75t_L``       2     a controlled inverter, a compare bit
``TIELOx1_ASAP7_75t_L``      3     the tie of every logic and data input, at
                                   most 13 inputs a tie cell
============================ ===== =============================================

The kit has no 2:1 mux cell, so a mux is an ``AO22`` with an inverter on
its select. The fixes a group is sized for are these:

* A new per-channel register bit with its write decode, its read-back and
  the gating of an output stream: five flops (one a channel) and about
  thirty gates. Each bit needs a write enable (a ``NAND2`` of the write
  strobe and the address match, with an ``INV``), a load-or-hold input (an
  ``AO22`` with an ``INV``), a read-back term (an ``AOI22`` or ``AO22``
  into the read-data path) and a gate on the stream's valid (a ``NAND2``
  with an ``INV``): about six gates a channel. Three neighbouring groups
  give six flops and 36 gates.
* A polarity or term change in control logic: an ``INV`` or an ``XOR2``
  used as a controlled inverter, or a ``NAND2``/``NOR2`` term.
* An inverted or added enable: the logic gates for the term, and the spare
  clock gate where the enable gates a clock.
* The hold repair of the changed paths, from the two delay cells of the
  group and of its neighbours, since repair can add no cell.

*Where the groups stand.* The spare stage (``flow/spares.py``) runs after
global placement and before the scan stitch. It lays a grid of 30 um over
the core and moves each grid point onto the nearest standard-cell row, at
least 3 um from the row's end, so that no group lies in an SRAM halo. It
then adds a group at the register farthest from any group until every
register lies within 21 um of a group's point (Manhattan), and within
15 um for the registers of the control units (register file, packet
receiver, ERS transmitter) and the port registers, where fixes are most
likely. The 4 um between the plan's 21 um and the limit of 25 um leaves
room for detailed placement, which moves a group's cells and the registers
a little. A group's cells are set down in three rows about its point and
legalized with everything else. The limit is that no register lies more
than 25 um (Manhattan, from its centre to the centre of the group's cells)
from a whole group, and the spares take 1% to 3% of the placed cell area.
The stage writes its plan to ``reports/spare_plan.txt``. In run R23 it set
79 groups down, 50 on the grid and 29 added for reach: 1,580 cells in
203.9 um2, 1.77% of the placed cell area, with every register within
20.9 um of a whole group on the final database (``make check-spares``).

*How they are tied.* Every input of the logic gates and delay cells, every
input of the spare clock gate (its clock, enable and test enable) and the
data input of each spare flop is tied low through the group's tie cells,
at most 13 inputs a tie cell, and every logic output is open. The logic,
gate, delay and tie cells and the tie nets are ``dont_touch``, so that
repair neither removes nor resizes them. The spare flops stay free,
because the tree stage rewires their clock pins.

*Scan.* The spare flops are the scan flops that the rest of the block uses
(``SDFH``), with their shift enable on ``scan_en``. The stitch puts them on
the chains like any other flop, each group's two flops forming a clock
group of their own (they would otherwise join the clock port's group and
be chained across the block), so a chain still flushes through every flop.

*Clock.* Each group's spare flops hang on a leaf buffer of their own
(``BUFx2``, ``clock_trunk_leaf_spare_gNN``) at their centre, behind a delay
cell (``HB3xp67``, ``clock_trunk_stage_spare_gNN``) driven by the nearest
trunk tap of their tap region (see `Clock trunk`_). They are clocked in
function and in shift, and with their data inputs tied they load 0 on
every edge in function. The delay cell stands in for the gate and the fan
that the registers of a top gate pass, about 23 ps at FF: with the leaf
alone on the tap, the spare flops were clocked that much ahead of their
neighbours, and the shift paths out of them took 297 hold buffers at global
route (trial T18). Two other forms were tried and left:

* A spare clock gate on a tap, with its enable tied low and its test enable
  on ``scan_en``, clocking the two flops. The flow's timer takes a tie-low
  enable for a constant 0 at the gate's output even with the test enable
  free, so it left the spare flops unclocked, their shift paths unrepaired,
  and stopped on 164 endpoints without a clock (trial T15). With the enable
  on ``scan_en`` instead (closed in function as well), sign-off's
  equivalence check, which compares in function, left the spare flops
  undecided: a register whose clock never runs in function holds a start
  state that no register of the synthesized netlist matches (41 of 164
  undecided with the two flops of a group chained one after the other, all
  164 with each between functional flops). With a clock that runs, the
  next state is the tied 0, and the check passes (trial T15's database with
  the spare flops moved to the clock, and trial T18 at placement).
* Spare gates as tap sinks: they made taps of their own (55 to 92 taps in
  trial T15), with the tree's power and the column nets' load.

The cost of a running clock is the delay cells, the leaf buffers, the
flops' clock pins and the wires from the taps: the power figures give the
spare cells and their clock cells apart. The spare clock gate is a plain
spare, with no clock until an ECO gives it one.

*Reset.* The spare flops have no reset pin, as no scan flop of the kit has.
With the data input tied they hold 0 from the first clock edge, and their
outputs go only to the next flop's scan input.

*What an ECO that uses spares must do.* It rewires, in metal only:

* for a spare flop that becomes a register: its data input from its tie to
  the new next-state logic, built from spare gates, with the synchronous
  reset as every other register has it (an AND with ``rst_q_n``, see
  `Reset`_), a load-or-hold ``AO22`` where the bit has an enable, and its
  output to the logic it feeds; the clock, the shift enable and the scan
  input and output stay as they are, so the tree and the chains keep their
  form;
* for a gated clock (an added enable that gates a group of new or existing
  flops): the spare clock gate's clock input from its tie to the nearest
  tap or ungated leaf net, its enable to the new enable, its test enable to
  ``scan_en``, and its output to the flops' clock pins, moved from their
  leaf; the leaf buffer then stays as a spare of the tree;
* for a spare gate: each input from its tie to the new signal, and the
  output to its loads;
* the hold of every changed path at FF, mended with the delay cells of the
  nearest groups, since no cell can be added;
* and then timing at every corner, sign-off with ``frozen`` on the
  release's base layers, and the scan flush of the changed chains.

Operand isolation
-----------------

A datapath whose result is not used is kept still in one of two ways. In
most units its operand registers sit behind a leaf clock gate (see
`Clocking`_) and hold their last value, so nothing after them toggles. In
three places an operand is forced to zero by an AND with the enable before
it enters the datapath: the Booth digits of the notch multipliers, the
stored products F and G in a section's first cycle, and the error vector
at the power lane's squarer. The table lists the arithmetic datapaths of
the RTL with the instance that holds them, as the RTL names it, and the
enable that lets their operands change. Every clock gate in the table is
also open while ``rst_q_n`` is low. Above these gates, the root gates of
the cascade, the detector and each map controller (``u_root_gate``) and
the top's ``u_tracker_gate`` for the trackers and the rotator stop all of
their unit's gated registers while it has no work.

======================= =========================== ============================================== ================================
Datapath                Instance (module)           Operands                                       Enable
======================= =========================== ============================================== ================================
U = X - F               ``u_cascade``,              Not isolated. The adder works on every sample  none (``old_enable`` selects
                        ``g_section[i].u_section``  in the slot, and ``old_enable`` selects its    after the adder)
                        (icu_notch_section)         result after it.
Y = U + G, R = F - G    same                        F and G are forced to zero by an AND before    ``old_enable``, ``in_valid``
                                                    the first register (``s1_f_*``, ``s1_g_*``),
                                                    which ``u_s1_gate`` clocks only for a valid
                                                    slot.
loop multiplier P = zY  same                        The Booth digits of the new coefficient are    ``s1_form``, ``s1_valid``
                                                    forced to zero by an AND (``zr_digits``,
                                                    ``zi_digits``) and registered by
                                                    ``u_s2_gate``. Y changes with every sample,
                                                    but with zero digits every Booth row is zero,
                                                    so the carry-save tree stays still.
feed multiplier F = zx  same                        The same zero digits, and x and k held in      ``s1_valid && s1_form``
                                                    ``s2_x_*`` and ``s2_k`` by
                                                    ``u_s2_operand_gate``.
P add, shift, subtract  same                        ``m1_*``, ``m2_*`` and ``m3_*`` held by        ``s2_form``, ``m1_valid``,
                                                    ``u_m1_gate``, ``u_m2_gate`` and               ``m2_valid``
                                                    ``u_m3_gate``.
magnitude, accumulator  same                        ``s2_removed_*``, ``s3_*`` and ``s4_*`` held   ``s1_valid && s1_measure``,
                                                    by ``u_s2_removed_gate``, ``u_s3_gate`` and    ``s2_measure``, ``s3_measure``
                                                    ``u_s4_gate``.
squarer I^2 + Q^2       ``u_power_lane``            ``port_i`` and ``port_q`` are forced to zero   ``port_valid``
                        (icu_power_lane)            by an AND (``operand_i``, ``operand_q``), and
                                                    the squares are held in ``square_sum`` and
                                                    ``square_carry`` by ``u_square_gate``.
own and pair sums       same                        ``square_*`` held as above. The waiting power  ``port_valid``
                                                    of the beat's channel is selected from the map
                                                    controllers and not forced.
power packing           same                        ``power`` and ``pair_power`` held by           ``beat_valid & beat_apply``
                                                    ``u_power_gate``.
limit, average, floor   ``u_detector``              ``stage2_*`` and ``stage3_*`` held by          ``hit`` (``beat_apply`` or
                        (icu_detector)              ``u_stage2_gate`` and ``u_stage3_gate``, and   ``beat_map_read``),
                                                    the lane's codes and power by its              ``stage2_valid``
                                                    ``u_pack_gate``.
repack, floor move      same                        ``stage4_*`` held by ``u_stage4_gate``, and    ``stage3_valid``,
                                                    ``floor_latest`` by ``u_latest_gate``.         ``stage4_valid & stage4_floor``
CORDIC and magnitude    ``u_rotator``               ``x``, ``y``, ``z``, ``zr``, ``zi``,           ``starting || state != IDLE``,
                        (icu_rotator)               ``square_*`` and ``size_*`` held by            ``accept``
                                                    ``u_datapath_gate``, and the job fields by
                                                    ``u_job_gate``.
coverage compares       ``g_tracker[c].u_tracker``  Not isolated by channel. ``trk_entry`` and     ``stage4_valid & stage4_apply``
                        (icu_peak_tracker)          ``trk_power`` come from the detector's record  in the detector, for a record
                                                    register, which the five trackers share, so    of any channel
                                                    each tracker's distances and compares follow
                                                    every record.
word merge              ``u_map_c`` (icu_map_ctrl)  Not isolated by channel. ``update_data`` from  ``update_now`` (the write
                                                    the detector reaches all five merges, and only word only)
                                                    ``write_word`` is held, by ``u_data_gate``.
SRAM access             ``u_map_c``,                The macro's clock is gated by                  ``read_en | write_en``
                        ``g_macro[m].u_sram``       ``u_macro_gate``, and ``ce_in`` is low between
                        (icu_sram)                  accesses. The address follows ``beat_entry``
                                                    on every beat, and the write data is held in
                                                    ``write_word``.
======================= =========================== ============================================== ================================

Three things are weaker than the rest. The squarer is isolated by
``port_valid``, which is high for every ``s_eq`` beat, so it also squares
configuration packets and error vectors that are then dropped or belong to
a channel that is down. ``beat_apply``, which decides whether the square is
used, comes a cycle later. The first-cycle adder U = X - F of a section
works on every sample whether or not the channel's notch is enabled. The
peak trackers and the map controllers compare or merge the shared record
and update buses in every channel's instance, not only in the channel
that the record belongs to. The detector's average and floor step also run
for map reads, where only the read entry is used.

Timing budgets
--------------

================================ ==========================================================
Budget                           Value
================================ ==========================================================
period                           941 ps at SS, 28 ps setup and 8 ps hold uncertainty
on-chip variation                5% early and late on cells and nets, 10% on the SRAM,
                                 which has a typical view only
SRAM clock to output             218 ps typical, 240 ps with the derate
SRAM input hold                  50 ps at every corner
sample input and output          330 ps and 375 ps of the period outside the block
error input and erasure output   470 ps and 425 ps outside the block
port register window             47.05 ps from the mean clock arrival, every corner
notch loop                       five registers: y, two multiplier stages, shift and
                                 subtract, add into ``G``
sample path                      ``L_SMP`` = 2 N + 2 registers, 14 at six sections
erasure path                     ``L_ERS`` = 6 registers (S0 to S5)
================================ ==========================================================

Clock period and uncertainty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1.0625 GHz is a period of 941.18 ps, which the constraints round down to
941 ps. The 28 ps of setup uncertainty (3% of the period) and 8 ps of hold
uncertainty are the specification's. The block's own tree is propagated,
so its skew is timed on every path and not taken from the uncertainty.
A register-to-register path at
SS therefore has 913 ps, less its setup time and the 5% derates on its
launch, data and capture paths. The SRAM has a typical view only, so its
own delays take 10% in place of 5%, and its read data leaves the macro
240 ps after the clock. The wrapper captures that data in the cycle after
the read, so the read path has a whole cycle.

The notch loop holds a 20 by 12 complex multiply, the shift by ``k``, a
subtraction and the scale in five cycles, because each channel's next
sample comes exactly five cycles later at full load. The multiply is split
in two balanced stages (partial products and the complex combine to
carry-save form, then the final addition to the 32-bit product ``P``). The
log-depth shift of ``P`` by ``k`` and one carry-save row of
``P - trunc0(P / 2^k)`` with the rounding toward zero take the third. The
fourth is one 32-bit addition, whose bits 31 to 11 are ``G``, so that no
stage carries more than about 25 cells of logic.

The erasure path allows two cycles for the transport between the north
pins and the SRAM row (S1 to S2 and S4 to S5), one for the macro's read
and one for the capture in the wrapper.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers. What is left inside the block is the period less the budget
outside and the setup uncertainty.

========================= ============= ============ ===================================
Ports                     Outside       Inside       What the inside time must hold
========================= ============= ============ ===================================
``s_smp_*``               330 ps        583 ps       input buffer, wire from the west
                                                     pins, setup of the port register
``m_fft_*``               375 ps        538 ps       clock to output of the port
                                                     register, wire to the east pins
``s_eq_*``, ``rst_n``,    470 ps        443 ps       input buffer, wire from the north
``scan_en``, ``scan_in``                             or south pins, setup
``m_ers_*``, ``scan_out`` 425 ps        488 ps       clock to output, wire to the pins
========================= ============= ============ ===================================

Every output is driven straight from a register, and every input goes into
a port register, so each of these paths holds one register, a buffer and a
wire. The two valids, and the opcode and address bits of ``s_eq``, also
reach clock-gate enables: ``s_smp_tvalid`` and ``s_eq_tvalid`` the enables
of their port gates, and the ``s_eq`` bits the trackers' enable flop (see
`Clocking`_); sign-off times these paths within the same budgets. A port
register that is clocked
*w* ps late or early moves its path by *w*, and the chip times the path
against the mean. Sign-off therefore holds every register on a port path
within 5% of the period (47.05 ps) of the mean clock arrival at every
corner, which the clock-tree stage balances for (R09: 44.4 ps at SS).

The minimum delays are 0 ps on every port, so an input may change at the
mean clock arrival and an output must not change before it. The hold
uncertainty of 8 ps applies on top.

Repair margins
~~~~~~~~~~~~~~

Each repair in the flow asks for more slack than sign-off needs, because
the parasitics that it repairs on are estimates until the final extraction.
Time margins are in ps, and slew and capacitance margins in percent of the
limit.

=================== ======================== ======================== ==================
Stage               Repair                   Margin                   Parasitics
=================== ======================== ======================== ==================
placement           ``repair_design`` after  none                     placement estimate
                    ``buffer_ports``
clock tree          ``repair_timing -setup`` 10 ps                    placement estimate
clock tree          ``repair_timing -hold``, 10 ps, and 30 ps more    placement estimate
                    up to four rounds        on input-port paths
global route        ``repair_design``        slew 15%, capacitance    global routes
                                             20%
global route        ``repair_timing -setup`` 5 ps                     global routes
global route        ``repair_timing -hold``, 10 ps, and 30 ps more    global routes
                    then up to three rounds  on input-port paths
                    after routing again
global route        ``repair_design`` again  slew 15%, capacitance    global routes
                    where a pin is over its  20%; hold 10 ps
                    limit after the timing
                    repairs, then
                    ``repair_timing -hold``
                    once more
ECO, trigger        worst slack of either    under 5 ps               extraction
                    corner
ECO, step 1         ``repair_timing -setup`` 10 ps                    extraction
                    by SLVT swaps only
ECO, step 1         RVT swaps on the data    10 ps hold, setup kept   extraction
                    paths of hold endpoints  at 10 ps or where it was
                    under 5 ps
ECO, step 2         ``repair_timing -setup`` 10 ps setup, 2 ps hold   extraction
                    and ``-hold``
=================== ======================== ======================== ==================

R09 ran the clock-tree and global-route values as they stand. The ECO
values were raised after R09. In R11, the first run with them, the SLVT
swaps took setup from -26.0 ps to +10.1 ps, but the routing of step 2's
hold buffers stopped on a pin without access (DRT-1231), so hold kept its
misses from detailed routing (``runs/r11_signoff.rst``). R13 ran the
input-port margin below. Detailed routing left hold at +12.1 ps at SS and
every input port passing, and the one miss was a scan shift path at FF
(-2.2 ps), which the ECO's routing again failed to mend
(``runs/r13_signoff.rst``).

Hold misses of a few picoseconds after routing are therefore mended
without routing. For each endpoint with less than 5 ps of hold, the ECO
swaps one cell of its data path at a time for its RVT twin, which has the
same outline and pins and is slower, so every wire stays as routed. It
keeps the swap that gains the endpoint most, if the worst setup slack of
either corner stays at 10 ps or where it was, and goes on until the
endpoint has 10 ps. Clock-tree cells and registers are never swapped.
The search reads a path's cells as soon as it has found the path, because
every later timer query starts by deleting the path ends of the last
search; R20's search read a path end across such a query and stopped with
signal 11 at a point that moved with the thread count.
On R13's routed database, swaps of eight hold buffers and one inverter took
the worst hold at FF from -2.2 ps to +5.6 ps while setup at SS stayed at
+10.2 ps, so step 2 was not needed (the ECO stage run on R13's
``6_final`` database at commit 36667b1). In R14, the clean run of that
commit, the same nine swaps took hold at FF from -2.1 ps to +5.63 ps at
sign-off, with setup at SS +11.2 ps. Step 2, with its routing, runs only
where the swaps leave a miss. If it cannot route clean, or
``FLOW_ECO_REROUTE=0`` turns it off, the swaps alone are applied to the
routed database (``flow/eco_apply.tcl``), and what they leave stays a
miss. The flow never routes the whole block again. In R05 the routing of
the touched nets stopped on a pin without access (DRT-1231), and a full
re-route of every signal wire, tried there as a fall-back, stalled at
1,512 violations. A fanout over the flow's guide of 24 no
longer starts step 2, because the sign-off constraints set no fanout
limit and step 2 does not repair fanout (R13 had one buffer at 26 loads).

The input-port paths take 30 ps of hold margin beyond the 10 ps of every
path in the clock-tree and global-route repairs. In R11 they were the only
hold misses after detailed routing (``rst_n``, 11.3 ps short at SS after
global route had left every path at +7.9 ps or more; ``s_eq_tuser``,
4.6 ps short at FF), and in R05 sign-off's only hold miss was ``rst_n``
too. R09 lost 25 ps of hold between global and detailed routing (+9.7 ps
to -15.2 ps at SS) on paths that its record does not name. The budgets of
these ports count from the mean clock arrival at the registers, so they
move with every clock wire that detailed routing changes, as well as with
their own routes. 30 ps covers the 25 ps loss and keeps the ECO's 5 ps
trigger in hand. The repairs see the minimum input delay of ``s_smp_*``,
``s_eq_*``, ``rst_n`` and ``scan_in*`` 30 ps earlier than sign-off does
(``port_hold_margin`` in ``flow/backend.tcl``), and each stage sets it
back before it reports. The cost is a few delay cells on each of about 100
input bits, whose maximum input delays (330 ps and 470 ps of the 941 ps
period) leave them far from the setup limit.

* Placement (``flow/detail_place.tcl``) repairs slew, capacitance and
  fanout with the tool's defaults. Its timing is an estimate that the clock
  tree replaces, so a margin there would buy nothing.
* The clock-tree stage (``flow/cts.tcl``) keeps 10 ps for setup and hold.
  The hold margin covers the step from estimated to extracted parasitics.
  The hold repair is called again while either corner misses, because it
  can stop with endpoints left (RSZ-0064). Setup kept less than that step
  in both runs: setup fell from +9.1 ps after the tree to -26.2 ps after
  detailed routing in R07, and from +0.8 ps to -21.8 ps in R09, and the ECO
  took it back.
* The global-route stage (``flow/global_route.tcl``) repairs slew with 15%
  and capacitance with 20% in hand, because detailed routes come out longer
  than the global estimates on a few nets. In R05, without those margins,
  five pins broke the 320 ps slew limit at SS by up to 6% and one driver
  the capacitance limit by 12%. R07, also without them, left 5 pins over
  in slew and 1 in capacitance, and R09, with them, none. Setup keeps 5 ps
  and hold 10 ps. Hold is repaired again after the hold buffers are
  legalized and routed, because their final places and routes take hold
  back from the SRAM read captures. R09 still came out of detailed routing at -15.2 ps
  (SS) and -11.8 ps (FF) of hold, so this margin did not cover the step.
* The ECO (``flow/eco.tcl``) works on the extracted final database, and
  its timing is the sign-off timing: in R09 the ECO's own report and
  sign-off agreed to 0.1 ps (setup +4.9 ps at SS, hold +0.6 and +0.57 ps at
  FF). The routed database must therefore keep a margin of its own, so that
  the verdict does not rest on the difference between one run's routing and
  the next. That difference was 0.8 ps of setup between R05 and R07, and
  the ECO keeps 5 ps, about six times as much. It starts when either corner
  has less than 5 ps of setup or hold slack, and it repairs to 10 ps,
  because routing the nets that step 2 touched took 4.4 ps of the hold that
  it had left in R09 (5 ps asked, +0.6 ps after routing).

Floorplan
---------

The core is a rectangle at 1.6:1 whose area made the synthesized cells of
the frozen RTL and the ten macros fill 53% of it. The RTL freeze below
fixed it at 270.0 by 168.75 um, and ``flow/floorplan.py`` keeps it for
every later netlist, which must fill it to 53% within one point.

================================ ================================================
Size                             Derivation
================================ ================================================
standard cells                   10,059.7 um2 at two sections (synthesis of R07
                                 and R09)
macros                           ten of 16.72 by 84 um, 14,044.8 um2
area at 53%                      24,104.5 / 0.53 = 45,480 um2
core height                      square root of 45,480 / 1.6 = 168.60 um, up to
                                 whole 0.27 um rows: 625 rows, 168.75 um
core width                       1.6 x 168.75 = 270.0 um, exactly 5,000 sites of
                                 0.054 um
core                             270.0 by 168.75 um, 45,562.5 um2, 52.90%
                                 utilization, 1.600:1
die margin                       8 rows (2.16 um) above and below, 1.6 x 2.16 =
                                 3.456 um on each side, so the die keeps 1.6:1
die                              276.912 by 173.070 um, 47,925.2 um2
================================ ================================================

Rounding up to whole rows and sites leaves the utilization at 52.90%, and
the floorplan reports of R07 and R09 give exactly this core and die. The
loop arithmetic of release 1.6 takes the cells from 10,031.4 um2 (R23) to
10,105.7 um2, which with the macros fill 53.01% of the same core. After
routing, with the clock tree and the hold buffers, cells and macros fill
59% of the core (R07, R09). The die stays under the outline of 47,926 um2
that the sign-off limits fix.

SRAM row
~~~~~~~~

The ten SRAMs stand in a row along the south edge of the core, at
y = 2.16 um, a mirrored pair for each channel. The macro's pins are all on
its west edge (M4), so the west macro of each pair (the even words) is
mirrored and both pin edges face a shared channel of about 10 um, where
the channel's map controller and the hold buffers of the 50 ps SRAM hold
time are placed. Each pair with its channel is 2 x 16.72 + 10 = 43.44 um
wide, so the five pairs take 217.2 um of the 270.0 um core and leave a gap
of 52.8 um. Channels 0 and 1 stand west of the gap and channels 2 to 4
east of it, so the gap runs from x = 90.336 to 143.136 um. It carries the
clock and test pins and the clock trunk, and the script refuses a gap under
15 um. Each macro has a keep-out of four rows (1.08 um), and the rows beside
the macros are tapped like every other row, with taps 25 um apart in a
checkerboard. The row with its keep-out ends at y = 87.24 um.

Above the row, the cascade runs west to east through the middle band,
from the sample input registers at the west edge to the output registers
at the east edge. The packet receiver, power lane, register file, trackers,
rotator and erasure transmitter lie in the north band under their pins:
error input on the west half of the north edge, erasure output on the east
half. The detector sits above the middle of the SRAM row.

Pins
~~~~

The pins follow the data flow. The sample streams take the west and east
edges on M4, above the SRAM row, at a pitch of at most 0.96 um. The error
and erasure streams take the west and east halves of the north edge on M5,
at a pitch of at most 1.92 um. The clock, reset and scan pins take the
south edge on M5, inside the gap of the SRAM row, with each chain's input
and output side by side. The pin map is in the integration notes.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The power grid (``flow/pdn.tcl``) has rails on M1
and M2, straps on M5 to M7, and straps on M8 and M9 that carry only power.
The block's supply pins are its M9 straps.

====== ============ ========= ================================================
Layer  Width        Pitch     Use
====== ============ ========= ================================================
M1, M2 0.018 um     0.54 um   rails along the rows
M5     0.12 um      5.4 um    straps, and at 2.7 um over each SRAM to reach its
                              M4 supply
M6     0.288 um     5.4 um    straps
M7     0.544 um     21.6 um   straps
M8     1.6 um       21.6 um   straps, power only
M9     1.6 um       21.6 um   straps, power only, and the block's supply pins
====== ============ ========= ================================================

The vias from M6 up use a cut pitch of 0.078 um (0.114 um from M8 to M9),
because the kit's via arrays break V6, V7 and V8 spacing at the default.

RTL freeze
----------

Release 1.6 is built from the RTL of commit 74c8305, and so is every run
from R24 on. An RTL change needs a reason from a report, a review finding
or a failing test, and that reason is named in its commit. The timing
misses found after routing (see the run records) are worked in the flow,
by Vt swaps, hold repair and clock-tree work, and have not called for an
RTL change.
