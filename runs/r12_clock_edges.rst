R12: clock edges split by distance, trial to global route
=========================================================

The sign-off limit on clock pin slew is 60 ps at TT. R07 missed it on 4
register clock pins (74.9 ps) and R09 on 5 (70.7 ps), after two versions of
``sharpen_clock_edges``. The clock detail report (``flow/clock_detail.tcl``,
``runs/r09_clock_detail.txt``) on R09's final database shows why. The worst
pin, ``u_cascade.m_fft_tdata[19]``, hangs on a BUFx4 that the first version
placed at the centroid of five registers, four of which lay together 85 um
away from the fifth (111.5 um of wire on M2 to M4). The four
``read_data`` registers of ``u_map_2.g_macro[1]`` sit 37 to 42 um from
their BUFx12, on a net that the router took around the SRAM (93.8 um routed
for 43.8 um of half perimeter).

The third version, in the working tree after commit 66a1097, cuts a net by
distance: a net is split where a register or SRAM clock pin is over 55 ps
at SS or where a buffer-driven leaf reaches a register more than 35 um
away. The farthest sink and every sink within 10 um of it get a BUFx4
(BUFx8 for an SRAM or more than five sinks) at their centre, fed from the
leaf driver's own input net, so that the new buffer stands at the driver's
tree level and keeps about its arrival. The step runs before the SRAM lead,
around the clock-tree balance, and around the balance on global routes.

The trial ran ``flow/cts.tcl``, ``flow/balance_groute.tcl`` and
``flow/global_route.tcl`` at three threads on a copy of R09's placement,
with the report after each stage. It was not routed in detail.

=================================== ============== ============== ============== ==============
Figure                              R09 tree       trial tree     R09 global     trial global
                                                                  route          route
=================================== ============== ============== ============== ==============
worst register or SRAM pin at TT    74.3 ps        50 ps or less  73.7 ps        50 ps or less
pins over 60 ps, gate inputs too    9              0              13             2 (gates)
port registers at SS from the mean  -15.4..+13.1   -12.6..+14.6   -13.6..+14.9   -14.1..+10.9
setup at SS                         +0.8 ps        -1.1 ps        +4.7 ps        +2.7 ps
hold at SS / FF                     +8.6 / +7.5    +10.1 / +6.4   +9.7 / +10.0   +2.3 / +9.1
hold buffers in the database        13,238         13,160         14,870         14,410
mean insertion delay at SS / FF     598.8 / 353.2  598.9 / 353.2  615.9 / 364.2  616.3 / 364.3
=================================== ============== ============== ============== ==============

Two clock-gate inputs on the tree builder's own nets stay over 60 ps; the
sign-off check reads register clock pins only, and the registers below
those gates are under 50 ps. Setup at global route came out 2 ps below
R09's, and one earlier version of the trial stopped at global route with
-32.1 ps on a data net that the new route made 33.2 fF against 28.3 fF in
R09, with the same clock arrivals, so figures of a few picoseconds here move
with routing. Two other versions were stopped: series buffers on tree nets,
including gate inputs, gave -131.8 ps of hold at the first global route,
and a 30 um limit on gate raises drove the port registers to +261 ps.

The hold-buffer counts above are read from the database (cells named
``hold`` followed by a number). The repair's own log line (RSZ-0032)
undercounts, because the repair resets its count whenever it takes back an
insertion: R09's clock-tree log reported 3,603 where the database holds
13,238, so R09's record and the figure of 13,721 for R07 are log counts.
