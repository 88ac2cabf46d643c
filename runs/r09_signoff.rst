R09: sign-off of the port-group balance, from a clean checkout
==============================================================

A fresh clone of commit b0e6281 with an empty build folder ran ``make
groute`` (synthesis to global route, 09:31 to 10:17) and then, once the
clean-checkout run R07 had ended, ``make signoff`` (detailed route to GDS,
views, ``signoff run -j 8 --record`` and the own checks, 10:35 to 13:40),
at eight threads. The build was split only so that two detailed routes
(33 GB each) never ran together; both calls were make on the same clone
and commit, and nothing was brought into it. The ECO's swap-list fix of
9325b24 was not in it and was not needed (step 2 routed clean).

Flow
----

============================ ================================================
Stage                        Figures (stage logs of the clone)
============================ ================================================
clock tree                   8 slow leaf nets split among 17 BUFx4; 26 gates
                             raised, 200 delay cells, 17 leaf buffers; port
                             registers -15.4 to +13.1 ps (SS), -12.2 to
                             +13.7 ps (FF) of the mean; 3,603 hold buffers
                             (R07: 13,721); setup +0.8 ps, hold +8.6 ps SS,
                             +7.5 ps FF; 26,614 um2, 58%
balance on global routes     port registers -13.6 to +14.9 ps (SS), -8.1 to
                             +12.6 ps (FF); 214 delay cells and 23 leaf
                             buffers in all
global route                 overflow 0; hold in two rounds (-16.3, +9.7 ps);
                             setup +4.7 ps; 0 slew and capacitance
                             violations (R07: 6)
detailed route, 82 min       0 violations, 32.2 GB peak; setup -21.8 ps,
                             hold -15.2 ps SS, -11.8 ps FF; 0 slew and
                             capacitance violations
ECO                          13 SLVT swaps (setup +4.6 ps); 53 hold buffers
                             and 9 more cells, routed again in one try (no
                             DRT-1231 stop) to 0 violations in about 60 min:
                             setup +4.9 ps, hold +5.3 ps SS, +0.6 ps FF;
                             26,754 um2, 59%
============================ ================================================

Sign-off
--------

**SIGNOFF FAIL** (console excerpt in ``r09_signoff_console.txt``). The
clock-tree stage named each new clock net like the buffer that drives it
(``clock_edge8458`` the cell and its output net, and likewise
``port_clock_delay_N`` and ``port_clock_leaf_N``). Yosys and Verilator
refuse a netlist in which a cell and a net share a name ("Cannot add cell
... because a signal with the same name was already created"), so every
check that reads the final netlist there could not run: structure,
crossings, equiv, gatesim (final netlist), rtl, power and ir ended in
ERROR, and the own checks scan shift and power by load could not run. The
extraction's name map held both names, and parasitics found no or partial
parasitics on 228 nets, all of them such clock nets. Commit of this record
names the new nets apart (``clock_edge_net``, ``port_clock_delay_net_N``,
``port_clock_leaf_net_N``); that has not been run yet.

What the other checks measured on R09's routed block:

=================== =========================================================
Check               Result
=================== =========================================================
clocks, port window pass: port registers within 44.4 ps of the mean at
                    every corner (47.05 ps window; R07: 128.1 ps)
slack               setup +4.9 ps at SS; hold +0.57 ps at FF, +7.95 ps at
                    SS, +7.65 ps at TT: pass (R07: -5.48 ps at FF)
electrical          slew and capacitance pass (R07: 5 and 1 pins over)
clocks, pin slew    fail: 70.7 ps at TT on 5 of 10,142 pins against 60 ps
                    (worst ``u_cascade.m_fft_tdata[19]``; R07: 74.9 ps on 4)
also passed         size, design, bench, placement, coverage, lvs, grid,
                    corners, macros, exceptions, constrained, sdc, drc,
                    mutants, routing, goals
=================== =========================================================

Since each of slack, port window and electrical passed, sign-off also
failed the rows of the pending list that named them ("nothing fails
under the pending row: remove the row"); those rows are gone from
``signoff/pending`` with this record.

Main figures: die and core as R07 (47,925.2 and 45,562.5 um2), 100,644
placed cells, standard-cell area 12,526 um2, 563,752 um of wire (R07:
580,043) and 957,082 vias, clock latency 566 ps. Power and IR drop were
not measured (ERROR above).

Own checks: floorplan, four-state reset run, flops behind clock gates
(99.54%) and SLVT share (527 of 100,644, 0.52%) pass; scan shift and power
by load could not run (Verilator: "Instance has the same name as
variable") and count as failed.

The sign-off command wrote 14 figures to the clone's ``signoff.csv``
without power; the repository keeps R07's ``runs/signoff.csv``.
