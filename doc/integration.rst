Integrating Gladstone-ICU
=========================

Gladstone-ICU is one hard block of 276.912 by 173.070 um that cancels
ingress on the five downstream OFDM channels of the chip. You place it with
the down-converters to its west, the FFT engines to its east, and the
equalizers and LLR demappers to its north. It has one clock, one
synchronous reset, two streams in, two streams out, eight scan chains, and
its supply on M9. Every output is driven straight from a register. Every
input goes into a port register; the two valids, and the opcode and address
bits of ``s_eq``, also reach clock-gate enables within the same budget (see
`Port budgets`_). Neither stream has backpressure. The streams
themselves are specified in the interface document.

Release 1.6 of the block is signed off, with the limits that `Sign-off and
its limits`_ lists. Each figure
below names its run. R25 is the ``make signoff`` run from a clean checkout
of commit 8536f55, which is release 1.6, R23 one of commit 71ae49b, which
is release 1.5, R22 one of commit f80e6f8, which
is release 1.4, R21 one of commit 14517ae, which
is release 1.3, R18 one of commit 30fae38, which
built release 1.2, R14 one of release 1.1 (commit
36667b1), R13 one of release 1.0 (commit b590cbc),
R11 an earlier one of commit e874459, and R07 one of commit 8e16018
(``runs/``).

Clock
-----

Drive ``clk`` from the chip's 1.0625 GHz clock (941 ps). The block is timed
with 28 ps of setup and 8 ps of hold uncertainty and with 5% on-chip
variation on cells and nets (10% on the SRAMs, which have a typical view
only). The jitter and skew that your clock brings to the block's pin must
fit in that uncertainty. Scan shift uses the same pin at 100 MHz (10 ns).

The block carries its own clock tree from ``clk`` to 10,152 functional clock
pins (R07 to R23; 10,280 in R25, whose notch sections hold 128 more
flops) and, from release 1.4, the spare flops' clock pins (170 in R25). Every port budget counts from the mean clock arrival at the block's
registers, not from the pin. Treat ``clk`` as a sink with the mean
insertion delay below, and balance your tree so that the chip registers
that talk to the block see the edge when the block's registers see it on
average. Sign-off holds the port registers (183 in R07 to R23, 182 in
R25) within
47.05 ps (5% of the period) of that mean at every corner.

====== ============== ===================== ======================== =======================
Corner Conditions     Mean arrival at the   Earliest and latest      Port registers from
                      registers (R25)       clock pin, rising (R25)  the mean, worst (R25)
====== ============== ===================== ======================== =======================
SS     0.63 V, 100 C  371.4 ps              264.6 to 482.8 ps        22.6 ps
TT     0.70 V, 25 C   284.0 ps              205.7 to 366.0 ps        14.1 ps
FF     0.77 V, 0 C    234.1 ps              172.0 to 299.4 ps        11.6 ps
====== ============== ===================== ======================== =======================

The mean arrival is the sign-off command's ``clock_arrival_clk_func_*``
figure, and the earliest and latest clock pins are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` in the
Liberty view of each corner. Release 1.6's mean lies 15.4 ps later at
SS than release 1.5's (R23: 356.0, 271.6 and 223.4 ps), which lay within
4 ps of release 1.4's (R22: 360.0, 274.5 and 225.8 ps). Release 1.4's trunk has two
more stages than release 1.3's (a riser and the spine repeaters), which put
the mean 41 ps later at SS (R21: 318.8, 244.7 and 202.0 ps), so a chip tree
balanced to release 1.3 must be balanced again. The trunk of release 1.3 took the mean
down by about 270 ps at SS from release 1.2's tree, which put it at 587.8,
435.7 and 349.9 ps (R18), so a chip tree balanced to release 1.2 must be
balanced again. R14's tree put the mean at 569.1, 421.6 and
338.1 ps, with clock pins from 435.6 to 733.4 ps at SS. R07's tree, which did not yet balance the
port registers by gated groups, put the mean at 571.6, 423.8 and 340.2 ps
and left those registers up to 128.1 ps (SS) from it.

Reset
-----

``rst_n`` is synchronous and active low, and the block holds no reset
synchronizer. Deliver it from a synchronizer of your own on ``clk``, so that
it asserts and deasserts on a clock edge. It is timed like the
configuration stream, with at most 470 ps outside the block and no change
before the mean clock arrival (minimum 0 ps).

Hold ``rst_n`` low for at least two cycles. The block registers it once
into ``rst_q_n``, which resets every other register and opens every clock
gate, so that every gated flop sees the reset edge. The valid bits of the
port registers reset on ``rst_n`` itself, so a beat that you present in the
first cycle with ``rst_n`` high is accepted. Both ``tvalid`` outputs are low
from the cycle after the first edge at which ``rst_n`` is sampled low.
After reset the block clears the maps of every channel in 256 cycles, and
until then it answers map reads with result 1; error vectors get the down
bit, since every channel is down.

Pin map
-------

Signal pins sit on the die edge as shapes of 0.192 by 0.024 um, with their
long side across the edge. Positions are pin centres in die coordinates,
from the south-west corner, as placed by ``flow/floorplan.py``. They are
read from R09's final DEF, and R07's pins are identical.

================= ===== ===== ====================================================== ===========================
Edge              Layer Pins  Ports, in order                                        Span and pitch
================= ===== ===== ====================================================== ===========================
west              M4    37    ``s_smp_tvalid``, ``s_smp_tuser[3:0]``,                y = 146.316 down to
                              ``s_smp_tdata[31:0]``, from north to south             111.756 um, 0.96 um
east              M4    37    ``m_fft_tvalid``, ``m_fft_tuser[3:0]``,                the same as west
                              ``m_fft_tdata[31:0]``, from north to south
north, west half  M5    54    ``s_eq_tvalid``, ``s_eq_tuser[4:0]``,                  x = 20.076 to 121.836 um,
                              ``s_eq_tdata[47:0]``, from west to east                1.92 um
north, east half  M5    38    ``m_ers_tvalid``, ``m_ers_tuser[4:0]``,                x = 170.412 to 241.452 um,
                              ``m_ers_tdata[31:0]``, from west to east               1.92 um
south, middle     M5    19    ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``,     x = 108.060 to 125.340 um,
                              ``scan_out[3]``, then ``scan_en`` (115.740),           0.96 um
                              ``clk`` (116.700), ``rst_n`` (117.660), then
                              ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[7]``,
                              ``scan_out[7]``
supply            M9    2     ``VDD`` and ``VSS``, 13 straps each                    see `Power`_
================= ===== ===== ====================================================== ===========================

The side pins stay above the SRAM row, and the south pins stay inside the
gap in the middle of that row (x = 90.336 to 143.136 um), where the clock
trunk starts.

Port budgets
------------

The constraints give each port a budget outside the block, counted from
the mean clock arrival at the block's registers. An input budget of 330 ps
means that your logic and wires may take 330 ps from that edge to the
block's pin, and that the input must not change before the edge (minimum
0 ps). An output budget of 375 ps means that your path from the pin to
your capture register may take 375 ps of the period, and the block's
output never changes before the edge. What is left inside the block is the
period less the outside budget and the 28 ps setup uncertainty.

=============================== ===== ================ ============ ============ =====================
Ports                           Dir   Outside, maximum Minimum      Inside       Driver or load
=============================== ===== ================ ============ ============ =====================
``s_smp_*``                     in    330 ps           0 ps         583 ps       ``BUFx4_ASAP7_75t_L``
``m_fft_*``                     out   375 ps           0 ps         538 ps       4 fF
``s_eq_*``                      in    470 ps           0 ps         443 ps       ``BUFx4_ASAP7_75t_L``
``m_ers_*``                     out   425 ps           0 ps         488 ps       8 fF
``rst_n``, ``scan_en``,         in    470 ps           0 ps         443 ps       ``BUFx4_ASAP7_75t_L``
``scan_in[7:0]``
``scan_out[7:0]``               out   425 ps           0 ps         488 ps       8 fF
every port, scan shift          both  2000 ps          0 ps         7972 ps      ``BUFx4_ASAP7_75t_L``,
                                                                                 8 fF
=============================== ===== ================ ============ ============ =====================

In the SDC of the views each of these delays is written against the clock
pin of one register that stands for the mean arrival, because a written
SDC cannot hold the mean itself.

Scan
----

Scan is full. The block holds eight chains, each from ``scan_in[i]`` to
``scan_out[i]``, of 1,268 flops (chains 0 to 5) and 1,267 flops (chains 6
and 7), in R07 and R09 alike. The flops are stitched after placement, one
clock-gated group after another, and the order of each chain is in
``build/flow/reports/scan_chains.txt``. Every flop is an ``SDFH`` with only
an inverted output, so each chain inverts the data at every flop, and your
patterns must follow that.

The constraints hold two modes. In ``func`` (941 ps) the SDC holds
``scan_en`` at 0. In ``shift`` (10 ns) it leaves ``scan_en`` free, so
that every path is timed at the shift cycle: the shift paths, the scan
enable's own paths to every flop's SE pin, to the clock gates' test enables
and to the SRAM enables, and the functional paths too. While ``scan_en``
is 1 every scan input is selected, every clock gate is open and the SRAMs'
``ce_in`` and ``we_in`` are held low, so shift never writes a macro. The
shift SDC gives every input and output 2000 ps outside the block with a
minimum of 0 ps, the same uncertainty and derates as ``func``, the same
input driver and 8 fF on every output. There is no separate capture mode.
The shift simulation of ``scripts/scan_shift.py`` passed 2,600 cycles
through all eight chains in R07.

Power
-----

Standard-cell power is measured at TT (0.70 V, 25 C) by
``scripts/power_by_load.py``. It runs each bench run on the routed
netlist, reads the activity into OpenROAD with the extracted parasitics and
averages the power over the whole run. The shares count standard cells
only.

============================ ============ =========== ======== =====================
Load (bench run)             Standard     Share of    Limit    SRAM estimate
                             cells (R25)  full load            (R25)
============================ ============ =========== ======== =====================
full (``test=workload``)     30.805 mW    100%                 15.0 mW
two of five channels         12.177 mW    39.5%       55%      8.5 mW
(``test=partial``)
idle, packet path alive      3.378 mW     11.0%       14%      5.9 mW
(``test=idle``)
============================ ============ =========== ======== =====================

The spare cells and their clock cells (the delay and leaf cell in front
of each group's flops) take 0.462 mW of each load in R25 (85 groups),
0.380 mW of it internal power of the running spare clocks and 1.8 uW
leakage; the wire from each tap to a spare leaf is in the tap buffer's
switching power and not apart. R23 (release 1.5, 79 groups) gave 29.751
mW, 39.6% and 10.8%, and R22 (82 groups) 30.066 mW, 39.4% and 10.6%; R21
had no spares: 29.359 mW, 38.0% and 8.6%.

The SRAM figures are estimates from the typical-only model and are not in
the shares. The workload is taken at full access, ten macros at 1.5 mW
each. The other loads are scaled by the share of cycles in which the
macros' ``ce_in`` is high against the workload's (22.5% for the workload,
12.7% for two channels and 8.8% at idle, in R21 to R25). At idle those accesses are the
map clear after reset, so a longer idle period would lower that figure.
The macro's own Liberty model gives 7.798, 4.959 and 3.806 mW for the three
loads (R07), which is also an estimate.

The sign-off command's own figure for R25 is 53.5 mW on ``test=workload``
in ``func`` at TT (R23: 52.5 mW; R22: 52.8 mW; R21: 52.1 mW; R18: 55.7 mW),
of which 6.93 mW is the clock network (R23: 6.70 mW; R22: 6.81 mW; R21:
6.35 mW; R18: 9.76 mW, with release 1.2's tree). It holds 30.7 mW of
standard cells and 22.8 mW of
macros, which is the 7.8 mW of the macro's Liberty model and the 15.0 mW
that the limits add at 1.5 mW per macro, and the command marks it an
estimate for that reason.

The block's share of the static IR drop is 3% per rail, with 1.5 mW per
SRAM. R25 measured 0.85% (5.95 mV) on ``VDD`` and 0.82% (5.72 mV) on
``VSS``, with ideal supplies at the M9 straps. Your grid's drop up to those
straps adds to the block's, so keep 3% of your budget for the block.

In R09's abstract, as in R07's, ``VDD`` and ``VSS`` are 13 straps each on
M9, 1.6 um wide at a 21.6 um pitch, running north to south from
y = 2.151 to 170.919 um, with each ``VSS`` strap 3.6 um west of a ``VDD``
strap. Connect them from the layer above. Inside the block M1 to M7 carry signals, and M8 and M9 carry only
power. The abstract blocks M1 to M9 over the whole outline, so your router
may run nothing over the block on those layers.

Power by unit
~~~~~~~~~~~~~

The table splits the standard-cell power above by unit, at TT on R21's
routed netlist with the same activity files (full load ``test=workload``,
two channels ``test=partial`` with channels 0 and 3 up, idle
``test=idle``). ``scripts/power_by_unit.py`` made it from R21's build. It
reports the power of every cell with the same OpenROAD power script as
``scripts/power_by_load.py`` and gives each cell to the top-level instance
that holds it in the RTL. Cells that synthesis named are traced through
its hierarchical netlist, and cells that the flow added go to the unit in
their name or to their own rows. A clock-tree cell counts as ungated when
no clock gate lies between it and ``clk``. Hold buffers and other flow
cells (repair, port and wire buffers) are not given to a unit. The SRAM
macros are not in the table, as above.

============================ ================== ========== ============ ========= ========
Unit (instance)              Module             Full       Two channels Idle      Share of
                                                (R21)      (R21)        (R21)     full
============================ ================== ========== ============ ========= ========
``u_cascade``                icu_notch_cascade  14.674 mW  3.838 mW     0.084 mW  50.0%
``u_power_lane``             icu_power_lane     0.475 mW   0.231 mW     0.066 mW  1.6%
``u_detector``               icu_detector       1.416 mW   0.659 mW     0.037 mW  4.8%
``u_map_0``                  icu_map_ctrl       0.323 mW   0.306 mW     0.055 mW  1.1%
``u_map_1``                  icu_map_ctrl       0.303 mW   0.045 mW     0.051 mW  1.0%
``u_map_2``                  icu_map_ctrl       0.311 mW   0.047 mW     0.053 mW  1.1%
``u_map_3``                  icu_map_ctrl       0.410 mW   0.400 mW     0.059 mW  1.4%
``u_map_4``                  icu_map_ctrl       0.333 mW   0.046 mW     0.050 mW  1.1%
``g_tracker[0].u_tracker``   icu_peak_tracker   0.203 mW   0.136 mW     0.005 mW  0.7%
``g_tracker[1].u_tracker``   icu_peak_tracker   0.209 mW   0.078 mW     0.005 mW  0.7%
``g_tracker[2].u_tracker``   icu_peak_tracker   0.206 mW   0.078 mW     0.005 mW  0.7%
``g_tracker[3].u_tracker``   icu_peak_tracker   0.207 mW   0.144 mW     0.005 mW  0.7%
``g_tracker[4].u_tracker``   icu_peak_tracker   0.198 mW   0.077 mW     0.005 mW  0.7%
``u_tracker_gate``           icu_clock_gate     0.032 mW   0.032 mW     0.002 mW  0.1%
``u_rotator``                icu_rotator        0.044 mW   0.026 mW     0.014 mW  0.1%
``u_pkt_rx``                 icu_pkt_rx         0.598 mW   0.304 mW     0.202 mW  2.0%
``u_regfile``                icu_regfile        0.273 mW   0.136 mW     0.109 mW  0.9%
``u_ers_tx``                 icu_ers_tx         0.344 mW   0.173 mW     0.116 mW  1.2%
top-level logic              gladstone_icu      0.007 mW   0.007 mW     0.004 mW  0.0%
clock tree, ungated                             1.118 mW   1.118 mW     1.118 mW  3.8%
clock tree, behind gates                        4.232 mW   1.911 mW     0.244 mW  14.4%
hold buffers                                    0.302 mW   0.129 mW     0.037 mW  1.0%
other flow cells                                3.142 mW   1.240 mW     0.196 mW  10.7%
total                                           29.361 mW  11.160 mW    2.520 mW  100%
============================ ================== ========== ============ ========= ========

The rows sum to 29.361 mW at full load, where the power report of the same
session and ``scripts/power_by_load.py`` give 29.359 mW. OpenROAD sums its
report in single precision over about 746,000 cells, including the tap and
filler cells, which draw nothing, and that explains the 2 uW. The
other two loads agree to the three decimals shown.

At full load the cascade takes 50% of the power and the clock tree 18%
(R18, with release 1.2's tree builder: 44% and 28%). At idle 1.118 mW, 44%
of the total, is the ungated part of the clock tree, from ``clk`` through
the trunk to the clock gates and to the few ungated registers, which
toggles at every load (R18: 2.185 mW). The cascade, trackers and rotator
fall to little more than their leakage, because their root gates stay
closed. What else remains at idle is the packet path (``u_pkt_rx``,
``u_regfile`` and ``u_ers_tx``), which the idle run keeps busy with
register accesses, the map clear after reset and the map reads in each
map controller, and the power lane. The
lane squares every ``s_eq`` beat, configuration packets included, because
its squarer is isolated by the port's valid bit and not by the decision to
apply the beat (the specification, Operand isolation). With two channels
up, the maps of the three channels that are down drop to about 0.046 mW,
but their trackers still take about 0.078 mW each, because the five
trackers share one root gate and the detector's record bus.

Views
-----

``make views`` builds the hand-off views in ``build/flow/views/`` from the
routed database ``build/flow/final.odb`` and its extraction, running the
flow up to the ECO first where it is out of date. Each view is written in
an OpenROAD session of its own (``flow/views.tcl``). The GDS is not among
them. ``make gds`` streams it to ``build/flow/final.gds``, and ``make
signoff`` builds both.

=============================== ==============================================================
File                            Content
=============================== ==============================================================
``gladstone_icu.lef``           abstract of 276.912 by 173.070 um with 187 pins (R07 to R25),
                                which are 74 signal pins on M4 (west and east), 111 on M5
                                (north and south), and ``VDD`` and ``VSS`` on M9, with
                                obstructions on M1 to M9 over the whole outline
``gladstone_icu.v``             netlist of the routed block without filler, decap and tap cells
                                (every master of type spacer, well tap, antenna or end cap is
                                left out); R25's holds none
``gladstone_icu_slow.lib``,     timing model at SS, TT and FF: ``clk`` with its earliest and
``gladstone_icu_typical.lib``,  latest clock tree path, setup and hold of every input and
``gladstone_icu_fast.lib``      clock to output of every output, from the ``func`` SDC without
                                the port drivers
``gladstone_icu_slow.spef``,    parasitics of the routed block, one file under three names
``gladstone_icu_typical.spef``,
``gladstone_icu_fast.spef``
``gladstone_icu_func.sdc``,     constraints of each mode as read on the routed block at SS,
``gladstone_icu_shift.sdc``     written back by OpenROAD
``../final.gds``                layout, from ``make gds``
=============================== ==============================================================

ASAP7 has one set of extraction rules, so there is one extraction
(OpenRCX with the kit's ``rcx_patterns.rules``, in ``flow/eco.tcl``), and
``flow/views.tcl`` copies that one ``build/flow/final.spef`` under the name
of each corner. The three SPEF files are identical. The Liberty sessions
read the same file, so the corners differ in their cells only.

The Liberty views leave the driving cell out of the ``func`` SDC on
purpose, because a driver on ``clk`` would be counted into every arc of the
model. Your own drivers then apply when you time the chip.

Spare cells and metal-only changes
----------------------------------

From release 1.4 the block carries spare cell groups in its base layers
(the specification, Spare cells). Each group holds two scan flops, a clock
gate, two delay cells, twelve logic gates and three tie cells, with every
input tied low and every output open. The groups stand on a 30 um grid over
the standard-cell rows, with more where a register would lie far from one
and a tighter reach around the control units and the port registers; the
stage's plan is in ``build/flow/reports/spare_plan.txt`` and the final
count, area and reach in ``build/checks/spare_cells.txt`` (``make
check-spares``). The placement picture marks each group in magenta.

A metal-only change, for a fix found once the base masks are made, works
on the release's own layout:

1. Start from the release's base-layer view,
   ``runs/r25_base_layers.def.gz``: the final DEF of the release run
   without its wiring (``scripts/base_view.py``, from
   ``build/flow/final.def``). A rebuild on another machine repeats the
   flow exactly only up to global route, so the committed view, not a
   rebuild, is the start. Unpack it, and give sign-off

   .. code-block:: toml

      [frozen]
      start = "build/start/r25_base_layers.def"
      keep = ["base_layers"]

   so that every cell, fill and tap of the change stands where the
   release has it. Sign-off's ``frozen`` check with this entry passes on
   R25's own build (a run of that check alone, 100 s).
2. Synthesize the changed RTL, and map the difference onto spare cells of
   the groups nearest the changed logic: a flop for each new register bit,
   an ``AO22`` with an ``INV`` for each 2:1 mux, the logic gates for the
   terms, the group's clock gate for a new clock enable. Rewire their
   inputs from the tie nets to the new signals and their outputs to the
   loads; a spare flop keeps its clock leaf, shift enable and chain.
3. Route only the changed nets, holding every other net's wiring, and
   mend the hold of the changed paths at FF with the groups' delay cells,
   since no cell can be added.
4. Run timing at every corner and the full sign-off with the ``frozen``
   entry, and flush the scan chains (``make check-scan``).

Sign-off and its limits
-----------------------

* Release 1.6 (commit 8536f55) is built by R25, one uninterrupted ``make
  signoff`` from a clean checkout of that commit, which gives SIGNOFF PASS
  (27 checks passed), and the sign-off command with ``--release`` on the
  same build gives SIGNOFF PASS (28 checks passed). DRC also ran on four
  more draws of windows of that build (``--seed 11`` to ``14``): each
  passes, and with the default draw they cover 260 of the die's 504
  windows.
  Release 1.5 (commit 71ae49b, run R23), release 1.4 (commit f80e6f8, run
  R22) and release 1.3 (commit 14517ae, run R21) were SIGNOFF PASS with and
  without ``--release``; release 1.2 (commit a5ed3a4, run R18) with release
  1.2's tree builder.
* The worst hold is +5.08 ps at FF and the worst setup +20.8 ps at SS
  (R25), with no ECO change (R23: +5.03 and +20.0 ps after one SLVT and
  eight RVT swaps).
* The block carries 2,512 hold buffers (R25), over the project's target
  of 2,500 (R23: 1,943).
* The clock tree is the planned trunk of the specification (Clock trunk),
  with a mean insertion delay of 371.4 ps at SS (release 1.5: 356 ps;
  release 1.4: 360.0 ps;
  release 1.3: 318.8 ps; release 1.2: 587.8 ps). Balance your tree to the clock table above.
* Power and IR drop through the SRAMs rest on the typical-only macro model
  and are estimates, and so is SRAM timing, which carries a 10% derate in
  its place.
* LVS traces the metal to the cells' pins, because the kit has no LVS deck.
  The kit states no antenna rule, so no antenna check is made.
