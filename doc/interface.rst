Gladstone-ICU interface
=======================

Gladstone-ICU takes the time-interleaved samples of five downstream OFDM
channels on ``s_smp``, removes narrowband ingress with a cascade of complex
notch sections and delivers the samples to the FFT engines on ``m_fft``.
Error vectors from the equalizers arrive on ``s_eq``. For each one the block
returns an erasure flag on ``m_ers`` and updates the channel's interference
map. Configuration packets share ``s_eq`` and are answered on ``m_ers``.

You can verify the block from what is given here, because every field,
latency, register and calculation that shows at the ports is stated, and
so is the outcome wherever two requests meet. The bit-exact reference model
in ``model/`` follows it.

Conventions
-----------

All ports are synchronous to the rising edge of ``clk``. A transfer happens
in a cycle in which ``tvalid`` is high. Cycle *n* is the cycle in which you
present an input. The input is sampled at the edge that ends cycle *n*.
A latency of *L* means that the output beat of an input presented in cycle
*n* is presented in cycle *n + L*. Every output is driven straight from a
register. Every input goes into a port register. ``s_smp_tvalid`` and
``s_eq_tvalid`` also drive the enables of their port clock gates, and the
opcode and address bits of ``s_eq`` (``s_eq_tuser[4]``,
``s_eq_tdata[47:44]`` and ``s_eq_tdata[39:32]``) are decoded with
``s_eq_tvalid`` into a clock-gate enable flop, within the same input
budget (integration notes, Port budgets).

Neither stream has backpressure. Outputs hold their data and ``tuser``
while their ``tvalid`` is low.

Numbers are two's complement unless marked unsigned. ``a >> s`` is an
arithmetic shift right (rounds toward minus infinity). ``trunc0(a / 2^s)``
rounds toward zero. ``rne(a / 2^s)`` rounds to nearest, ties to even.
``satN(a)`` clamps to the signed N-bit range.

Parameters
----------

============================= ============================================ ==============
Name                          Value                                        At 2 sections
============================= ============================================ ==============
``NOTCH_SECTIONS`` (N)        notch sections per channel, 2 to 6           2
``L_SMP``                     ``2 N + 2`` cycles                           6
``L_ERS``                     6 cycles                                     6
``T_RETUNE``                  ``100 N + 32`` cycles                        232
``T_CLEAR``                   256 cycles                                   256
============================= ============================================ ==============

The plan is four sections a channel, and two to six are accepted. The
block is built with two, since four synthesized to 122,697 cells when the
count was chosen (commit 7e005ff), over the ceiling of 100,000, so you see
the values of the last column.

Ports
-----

================== ===== ====== ====== =====================================================
Port               Dir   Width  Edge   Content
================== ===== ====== ====== =====================================================
``clk``            in    1      south  clock, 1.0625 GHz
``rst_n``          in    1      south  synchronous reset, active low
``scan_en``        in    1      south  scan shift enable, test enable of every clock gate
``scan_in``        in    8      south  scan chain inputs
``scan_out``       out   8      south  scan chain outputs (low in the RTL)
``s_smp_tvalid``   in    1      west   sample valid
``s_smp_tdata``    in    32     west   Q in [31:16], I in [15:0]
``s_smp_tuser``    in    4      west   symbol start in [3], channel in [2:0]
``m_fft_tvalid``   out   1      east   notched sample valid
``m_fft_tdata``    out   32     east   Q in [31:16], I in [15:0]
``m_fft_tuser``    out   4      east   copy of ``s_smp_tuser``
``s_eq_tvalid``    in    1      north  error vector or configuration packet
``s_eq_tdata``     in    48     north  see below
``s_eq_tuser``     in    5      north  configuration in [4], pilot in [3], channel in [2:0]
``m_ers_tvalid``   out   1      north  erasure flag or response
``m_ers_tdata``    out   32     north  see below
``m_ers_tuser``    out   5      north  response in [4], pilot in [3], channel in [2:0]
================== ===== ====== ====== =====================================================

Channels are numbered 0 to 4. A channel value of 5 to 7 is a broken rule.

Stream rules
------------

Your sources must keep the following rules. The block defines an outcome
for every broken rule, so a testbench can break them on purpose.

* Two beats of one channel on ``s_smp`` are at least five cycles apart.
  So are two beats of one channel on ``s_eq``, error vectors and
  configuration packets alike. The distance is measured from the previous
  beat of the channel that was not itself refused for breaking this rule
  (a beat dropped for its bin range, or answered as down or clearing,
  counts).
* The symbol-start bit marks the first sample of a cyclic prefix.
* Within a sweep, the bins of one channel arrive in ascending order. An
  error vector whose bin index is not above the previous accepted error
  vector of its channel starts a new sweep.
* Bins are numbered from the lowest frequency: the channel centre is bin
  2048 in 4K mode and 4096 in 8K mode. In 4K mode a bin must be below 4096.

Sample stream
-------------

Every beat on ``s_smp`` gives exactly one beat on ``m_fft``, ``L_SMP``
cycles later, with the same ``tuser``. Samples of a channel that is down or
that has no active notch pass unchanged.

A sample is *bypassed* when its channel is 5 to 7 (global status bit
``smp_channel``), or when it is presented fewer than five cycles after the
previous accepted sample of its channel (channel status bit ``smp_rate``).
A bypassed sample passes unchanged, changes no state, is not an accepted
sample, and its symbol-start bit is ignored.

Notch section
~~~~~~~~~~~~~

Each section holds, per channel, two coefficient banks of (enable, zero
``z``, pole shift ``k``) and an active-bank pointer. ``z = zr + j zi`` has
12-bit Q1.11 parts. For a channel, a section computes

   y[n] = x[n] - z x[n-1] + p y[n-1],  with p = (1 - 2^-k) z

in the following integer steps. The input ``x`` has 16-bit parts and
``X = 16 x`` (four fraction bits). ``F`` and ``G`` are the stored products
of the channel, both complex with 21-bit parts.

1. ``U = X - F`` and ``Y = sat20(U + G)``, part by part. ``F`` and ``G``
   count as zero when the bank that formed them was disabled.
2. The section output is ``sat16(rne(Y / 16))``, part by part.
3. When the bank in use after this sample is enabled, the new products are

   ``F.re = trunc0((zr x.re - zi x.im) / 2^7)``,
   ``F.im = trunc0((zr x.im + zi x.re) / 2^7)``,
   ``P.re = zr Y.re - zi Y.im``,
   ``P.im = zr Y.im + zi Y.re``,
   ``G = trunc0((P - trunc0(P / 2^k)) / 2^11)``, part by part.

   The shift by ``k`` acts on the full product, ahead of the scale by
   ``2^-11``, so the pole keeps its shift for a weak ``Y``.

   When it is disabled, the products are not formed.

The removed magnitude of the sample is
``d = min((|R.re| + |R.im|) >> 4, 65535)`` with ``R = F - G`` taken from
step 1, and is zero when the bank in use for the sample is disabled.

A disabled section therefore passes ``x`` unchanged, and its removed
magnitude is zero. Every zero lies strictly inside the unit circle
(Retune), and each part of ``G`` is no larger than the same part of
``P / 2^11``, so ``|G| < |Y|`` for every nonzero ``Y`` and every legal
``k``. The loop never gains energy, and a section's response to zero input
falls to zero.

For a tone of at least 450 LSB at the centre of its entry, a notch
removes at least 32 dB for ``k`` up to 5, and 26.9, 21.1, 15.5, 10.3, 6.1,
3.1 and 1.5 dB for ``k`` = 6 to 12, at every entry of both modes. The
zero's 12-bit parts set these figures. A weaker tone can lose less,
because the four fraction bits of ``Y`` then decide. At 400 LSB and
``k`` = 12, 4K entry 0 loses 1.39 dB. The figures were computed with the
model by ``scripts/notch_depth.py`` (``runs/notch_depth.txt``), for tones
of 250 to 450 LSB in steps of 50, 450 to 1,500 LSB in steps of 25
(``k`` = 6 to 12) and at 500, 700, 1,000, 1,500, 2,000, 3,000, 4,000,
6,000, 8,000, 12,000, 16,000 and 24,000 LSB. Amplitudes between those
points were not computed.

Symbol start, swap and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each section keeps, per channel, a 32-bit saturating removed-magnitude
accumulator and a 3-bit below-level count. For an accepted sample of
channel *c* the section does the following, after computing the sample's
output with the products stored before it.

* If the sample carries a swap (see `Retune`_), every section whose shadow
  bank is not marked *keep* makes it active and clears its below-level
  count. Sections whose shadow is marked keep are unchanged. No release is
  judged on this sample.
* Otherwise, if the sample is a symbol start and the active bank is
  enabled, the section judges the symbol that has just ended. It is
  *below* when ``acc < RELEASE.level * 256``. A below symbol raises the
  count by one (to at most 7), any other clears it. When the count after the
  increase is at least ``max(COUNTS.off, 1)`` the notch is released: the active bank is
  disabled. The release is reported to the peak tracker.
* On a symbol start the accumulator restarts at the sample's own removed
  magnitude ``d``. On any other sample, ``d`` is added to it.

The products of the symbol-start sample itself are formed with the bank in
use after the swap or release, so the sample's own output still uses the
old notch, and the next sample of the channel uses the new state.

A write of ``RELEASE`` or ``COUNTS`` presented in cycle *w* applies to
symbol starts presented in cycle *w + 1* or later.

Error and configuration stream
------------------------------

Every beat on ``s_eq`` gives exactly one beat on ``m_ers``, ``L_ERS``
cycles later: an erasure beat for an error vector, and a response for a
configuration packet. Beats leave in the order in which they arrived.

Error vector (``s_eq_tuser[4] = 0``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ======================================================
Bits        Field
=========== ======================================================
[11:0]      I part of the error vector
[23:12]     Q part of the error vector
[36:24]     bin index, unsigned
[47:37]     ignored
=========== ======================================================

Configuration packet (``s_eq_tuser[4] = 1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet acts on the channel in ``s_eq_tuser[2:0]``. The pilot bit is
ignored.

=========== ======================================================
Bits        Field
=========== ======================================================
[47:44]     opcode: 1 register write, 2 register read, 3 map read
[39:32]     register address (write and read)
[15:0]      write data (write)
[11:0]      entry (map read)
others      ignored
=========== ======================================================

Erasure beat (``m_ers_tuser[4] = 0``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``m_ers_tuser[3:0]`` copies ``s_eq_tuser[3:0]``.

=========== ======================================================
Bits        Field
=========== ======================================================
[0]         erase: the entry's erased bit before this sweep's update
[1]         clearing: the channel's map is being cleared
[2]         dropped: the beat broke a stream rule
[3]         down: the channel is down
[28:16]     bin index, copied
others      zero
=========== ======================================================

At most one of bits [3:1] is set, in the order dropped, down, clearing.
An error vector is dropped for a channel of 5 to 7, for the rate rule, and
in 4K mode for a bin of 4096 or more, also while the channel is down.
The erase bit is zero whenever one of them is set.

Response (``m_ers_tuser[4] = 1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``m_ers_tuser[3]`` is zero and ``m_ers_tuser[2:0]`` copies the channel.

=========== ======================================================
Bits        Field
=========== ======================================================
[31:28]     result (table below)
[27:16]     register address, or the entry of a map read
[15:0]      data: the register after a write, the register read,
            or the map entry
=========== ======================================================

====== ============ ==========================================================
Result Name         Meaning
====== ============ ==========================================================
0      ok           done
1      clearing     map read while the channel's map is cleared; data is zero
2      opcode       unknown opcode; nothing done, data zero
3      address      unknown address, or a write to a read-only register;
                    nothing done, data zero
4      range        write with a value outside the field's legal range; the
                    register keeps its value, which the data field returns
5      rate         the beat broke the five-cycle rule; nothing done, data
                    zero
6      channel      channel 5 to 7; nothing done, data zero
====== ============ ==========================================================

Result 4 also sets the channel's ``cfg_range`` status bit, results 2 and 3
set ``cfg_bad``, result 5 sets ``eq_rate`` and result 6 sets the global
``eq_channel`` bit. A beat refused for rate or channel sets only that bit.

Registers
---------

Registers are per channel unless marked global. Bits outside a field read
as zero and are ignored on write. A write whose field is outside its legal
range is refused with result 4.

======= =========== ====== ================================================== ===========
Address Name        Access Fields                                             Reset
======= =========== ====== ================================================== ===========
0x00    CTRL        rw     [0] up, [1] 8K mode                                0
0x01    AVG         rw     [2:0] map shift ``a``, legal 0 to 5;               0x0043
                           [7:4] floor shift ``b``, legal 1 to 10
0x02    THRESH      rw     [11:0] hot threshold in code steps                 0x0100
0x03    COUNTS      rw     [2:0] on count, legal 1 to 7; [6:4] off count,     0x0013
                           legal 0 to 6 and below the on count
0x04    POLE        rw     [3:0] pole shift ``k``, legal 2 to 12              0x0008
0x05    RELEASE     rw     [15:0] release level (0 never releases)            0x0000
0x06    HOLDOFF     rw     [3:0] sweeps a released notch's entries are        0x0004
                           kept from peak selection
0x07    NOTCHES     rw     [2:0] most sections the channel may use,           N
                           legal 0 to N
0x08    STATUS      w1c    sticky: [0] eq_rate, [1] bin_range, [2] cfg_range, 0
                           [3] cfg_bad, [4] smp_rate, [5] retune_skip;
                           live, read-only: [7] clearing
0x09    COUNT       ro     [7:0] retunes, [15:8] releases, both wrapping      0
0x0A    FLOOR       ro     [11:0] floor code                                  see text
0x0F    GSTATUS     w1c    global, sticky: [0] eq_channel, [1] smp_channel    0
0x10+s  NOTCH *s*   ro     [15] occupied, [14] held off, [11:0] entry of      0
                           section *s*, for *s* below N (tracker's view);
                           a free section shows the entry it last held,
                           zero after reset or a tracker reset
======= =========== ====== ================================================== ===========

A write to STATUS or GSTATUS clears the bits that you write as one. An event in
the same cycle as the clear sets its bit again. The response to a write
returns the register after the write.

A write to CTRL that changes it:

* brings a channel up, or changes the mode of a channel that stays up:
  starts a map clear (see `Map clear`_), sets the floor to its largest
  value, and resets the channel's peak tracker and notches;
* takes a channel down: resets the channel's peak tracker and notches.
  The map keeps its content until the channel comes up again.

Resetting the notches clears both banks of every section for the channel,
with their stored products, counts and accumulators, from the samples presented in cycle
*w + 1* on, where *w* is the write's cycle. Samples presented earlier are
processed with the old banks in every section. A retune that is scheduled
but has not swapped is cancelled. The tracker's reset clears its sweep,
occupancy and hold-off state, and discards the releases of symbol starts
presented in cycle *w* or earlier that it has not taken in.

A configuration write applies from the next beat in stream order. The
tracker's state (``NOTCH`` *s*, ``COUNT`` and ``STATUS.retune_skip``)
shows a sweep close presented in cycle *e* to reads presented in cycle
*e + 6* or later. Reads presented earlier show the state before the close,
and a STATUS write presented before *e + 6* does not clear the
``retune_skip`` that the close sets. The sample-side bits ``smp_rate`` and
``smp_channel`` show a bad sample presented in cycle *s* to reads presented
in cycle *s + 1* or later, not to a read or a write's response presented in
cycle *s*. The other status bits show a beat's event to every later beat in
stream order.

When several results apply to one configuration packet, the first of
channel (6), rate (5), opcode (2) is returned, and otherwise address (3),
range (4) or clearing (1). The address field holds ``tdata[39:32]`` for
every opcode but the map read, whose field holds the entry, whatever the
result.

Map and detector
----------------

Each channel's map holds 4096 entries of 16 bits: power code in [15:4],
persistence in [3:1] and erased in [0]. In 4K mode entry *e* is bin *e*.
In 8K mode entry *e* serves bins *2e* and *2e + 1*.

Power codes
~~~~~~~~~~~

A power code is 12 bits, exponent ``E`` in [11:7] and mantissa ``M`` in
[6:0]. Its value is ``M`` when ``E = 0``, and ``(128 + M) 2^(E-1)``
otherwise, so codes order like their values and each octave has 128 steps
(about 0.0235 dB a step).

``pack(W, a)`` is the code nearest to ``W / 2^a`` (ties to even mantissa):
with ``s = max(a, floor(log2 W) - 7)``, it is
``(s - a) 128 + rne(W / 2^s)``. ``pack(0, a)`` is zero.
``unpack(c)`` is the value of the code.

The power of an error vector is ``v = I^2 + Q^2`` (24 bits). Its code is
``pack(v, 0)``.

Updates
~~~~~~~

In 4K mode every accepted error vector updates its own entry with
``p = pack(v, 0)``.

In 8K mode the first subcarrier of an entry waits. If the next accepted
error vector of the channel has the same entry and does not start a new
sweep, the entry is updated once with ``p = pack(v1 + v2, 1)``. Otherwise
the waiting subcarrier is applied alone with ``p = pack(v1, 0)`` when that
next error vector arrives, and the new one waits in its turn. So every
accepted error vector starts at most one update.

An update of an entry holding ``(P, pers, erased)`` with new code ``p``
gives

* power ``P' = pack(unpack(P) (2^a - 1) + unpack(p), a)``;
* hot when ``p > min(floor + THRESH, 4095)``, compared as codes;
* ``pers' = min(pers + 1, 7)`` when hot, else ``max(pers - 1, 0)``;
* ``erased' = 1`` when ``pers' >= on``, ``0`` when ``pers' <= off``,
  else unchanged.

``a``, the threshold and the counts are those in force at the beat that
starts the update.

The erase bit sent for an error vector is the erased bit of its entry after
every update started by earlier beats and before any update that it starts
itself.

Noise floor
~~~~~~~~~~~

Each channel keeps a 32-bit floor ``Fl`` that holds the pilots' power
with seven fraction bits. Its code is ``floor = pack(Fl, 7)``. After reset
and whenever the channel is brought up or changes mode, ``Fl`` is
``2^32 - 1``, so no update is hot until pilots have lowered it.

For an accepted pilot error vector, after the hot decision of the update
that the beat starts, the floor takes the pilot's own power when
``pack(v, 0) <= min(floor + THRESH, 4095)``:
``Fl' = Fl + ((v 2^7 - Fl) >> b)``.
A pilot above the floor by more than the threshold leaves it alone, so
ingress on pilots cannot raise the floor.

Map reads
~~~~~~~~~

A map read returns the entry after every update started by beats before
it, in stream order. A waiting 8K subcarrier is not yet applied.

Map clear
~~~~~~~~~

After reset the map of every channel is cleared, and after a CTRL write
that brings a channel up or changes its mode that channel's map is cleared.
A clear writes every entry to zero in ``T_CLEAR`` cycles, and runs to the
end of its window even if the channel goes down in it. Beats of the
channel presented in the clear window are answered from the clear:

* after reset: cycles *r* to *r + 255*, where *r* is the first cycle in
  which ``rst_n`` is high;
* after a CTRL write presented in cycle *w*: cycles *w + 1* to *w + 256*.

In the window an error vector gets a zero erase bit with the clearing bit
set, and is not applied. A map read returns result 1 with zero data and
does not touch the memories. STATUS bit 7 reads one. A waiting 8K
subcarrier is dropped by a clear. Beats of the channel presented after the
window are served normally.

Sweeps and peak tracking
------------------------

Each channel's tracker watches the updates of its sweep in order. A run is
a sequence of updates of consecutive entries whose erased bit after the
update is set. For each run the tracker keeps its strongest entry (highest
power code after the update, the first on a tie). A run is *covered* when
one of its entries lies within two entries of the entry of an occupied
section, or of a section that is held off. At the end of each run that is
not covered, its strongest entry becomes a candidate. The tracker keeps
the ``N`` strongest candidates, the earlier one first on a tie.

A sweep closes when an accepted error vector starts a new sweep. The
closing beat is presented in cycle *e*. In 8K mode the waiting subcarrier
that it flushes belongs to the old sweep. The tracker then

1. ends the open run;
2. lowers the hold-off count of each section of the channel by one where it
   is above zero;
3. takes in the releases reported by symbol-start samples presented in
   cycle *e - L_SMP* or earlier that it has not taken in yet: the section
   is no longer occupied, its hold-off count is set to ``HOLDOFF``, and it
   keeps its entry as the held-off entry;
4. gives the candidates, strongest first, to the free sections (neither
   occupied nor held off), lowest section first, while fewer than
   ``NOTCHES`` sections are occupied; each such section becomes occupied
   with its entry;
5. if at least one section was given a candidate, schedules a retune, or
   sets ``retune_skip`` and gives none when a retune of the channel is
   still pending;
6. starts the new sweep with no run and no candidates.

The update that the closing beat starts itself (4K mode) belongs to the new
sweep. A channel's first accepted error vector after reset, after its map
clear, or after it comes up, starts a sweep without closing one.

Retune
~~~~~~

A scheduled retune writes the shadow bank of every section for the
channel: *keep* for sections that were occupied before step 4, enable with
the new zero and the channel's ``k`` for the sections given a candidate,
and disable for the rest. The swap takes effect on the first accepted
symbol-start sample of the channel presented in cycle *e + T_RETUNE* or
later, and every section swaps on that same sample. A retune is pending
from its close until ``L_SMP`` cycles after the cycle of that sample: a
close presented ``L_SMP`` or more cycles after the swap sample finds no
retune pending, the same boundary as the release intake of step 3.
``COUNT.retunes`` counts scheduled retunes and ``COUNT.releases`` the
releases taken in at step 3. ``COUNT`` is cleared only by reset, not by a
CTRL write.

The zero of entry *e* has the angle word ``A`` (16 bits, in turns of
2^-16): ``A = 16 (e - 2048) mod 2^16`` in 4K mode and
``A = 4 (4e + 1 - 8192) mod 2^16`` in 8K mode, which puts the zero at the
centre of the entry's 50 kHz band. The rotator computes it as follows.

1. ``q = A[15:14]``, ``z0 = 16 A[13:0]`` (angle in 2^-20 turns),
   ``x0 = 39797``, ``y0 = 0``.
2. For ``i`` from 0 to 15, with ``T[i] = round(2^20 atan(2^-i) / (2 pi))``:
   when ``z >= 0``, ``x, y, z = x - (y >> i), y + (x >> i), z - T[i]``;
   otherwise ``x, y, z = x + (y >> i), y - (x >> i), z + T[i]``.
3. ``c = (x + 16) >> 5`` and ``s = (y + 16) >> 5``.
4. By quadrant ``q`` = 0, 1, 2, 3 the zero is ``(c, s)``, ``(-s, c)``,
   ``(-c, -s)``, ``(s, -c)``, and each part is clamped to -2047 to 2047.
5. While ``zr^2 + zi^2 > 2^22``, the part with the larger magnitude (the
   real part on a tie) moves one step toward zero. Every zero then has
   ``zr^2 + zi^2 < 2^22``: it lies strictly inside the unit circle.

The table ``T`` is 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
652, 326, 163, 81, 41, 20, 10, 5.

Reset
-----

Hold ``rst_n`` low for at least two cycles. From the cycle after the first edge at
which it is sampled low both ``tvalid`` outputs are low, inputs are ignored, and
every register returns to its reset value. A beat that you present in the
first cycle in which ``rst_n`` is high is accepted. After reset every channel is
down, in 4K mode, with no notch, and its map is cleared as above.

Outcomes where requests meet
----------------------------

========================================== ===================================================
Requests                                   Outcome
========================================== ===================================================
map read and update of the same entry      the read sees every update started by earlier beats
                                           (stream order); a waiting 8K subcarrier is not seen
new sweep reopening a word still being     the new sweep sees the old sweep's updates; none is
written back                               lost
map read during a clear                    result 1, zero data, memories untouched
error vector during a clear                zero erase bit, clearing bit, not applied
register write and beats in flight         applies from the next beat in stream order
register write and the sample stream       CTRL and the release fields apply from samples
                                           presented one cycle after the write
status read and a sample error             the bit shows for reads presented at least one
                                           cycle after the bad sample
retune and the symbol-start sample         swap on the first accepted symbol-start sample
                                           presented ``T_RETUNE`` or more cycles after the
                                           closing beat
release and the next close                 taken in by closes presented ``L_SMP`` or more
                                           cycles after the releasing symbol start
second close while a retune is pending     no new peaks given; ``retune_skip`` set when step
                                           4 would have given a section a candidate
reset and traffic                          beats in flight are lost; the first beat in the
                                           first cycle with ``rst_n`` high is accepted
clear of a STATUS bit and a new event      the bit stays set
========================================== ===================================================
