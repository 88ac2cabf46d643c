R13: sign-off with a port hold margin and the ECO's retry, from a clean checkout
================================================================================

A fresh clone of commit b590cbc with an empty build folder ran ``make
signoff`` at eight threads from 23:58. Against R11 it carries the split of
slow clock edges by distance (c970809, tried as R12 to global route only),
30 ps more hold margin on the input-port paths in the clock-tree and
global-route repairs, and an ECO that reads the pin of a DRT-1231 stop from
the router's teed output, so that its retry can drop that net's wires
(b590cbc). No other layout run shared the memory.

The ECO's routing did not converge (below). It was stopped at 03:51, and
``make signoff`` was run again in the same clone with
``FLOW_ECO_REROUTE=0``, the flow's switch that applies the ECO's Vt swaps
alone. Only the ECO stage and what follows it ran again; every stage before
it is the clean run's. The run ended at 04:35 with exit code 2 (sign-off
failed; the own checks passed).

Flow
----

============================ ================================================
Stage                        Figures (stage logs and reports of the clone)
============================ ================================================
synthesis and placement      82,135 cells from Yosys; placed at 00:09
clock tree                   setup +4.3 ps, hold +5.1 ps SS, +9.3 ps FF;
                             3,416 hold buffers in the database, 760 of
                             them on port paths (R11: 3,048 in all); no
                             clock pin over 50 ps at TT on placement
                             estimates
balance on global routes     port registers -15.0 to +8.7 ps (SS), -10.0 to
                             +11.6 ps (FF) of the mean
global route                 overflow 0; hold in three rounds (-35.7, -52.6,
                             -20.7 ps with the port margin counted, the
                             worst on SRAM read captures); setup +1.5 ps,
                             hold +8.0 ps SS, +10.0 ps FF; 16 clock pins
                             over 60 ps at TT (worst 120.5 ps)
detailed route, 91 min       0 violations, 32.1 GB peak; setup -45.7 ps,
                             hold +12.1 ps SS, -2.2 ps FF (one scan shift
                             endpoint)
ECO, with routing            47 SLVT swaps (setup +10.2 ps); 90 cells added
                             for hold and fanout; routing try 1 started at
                             2,775 violations, reached 2,221 after its first
                             optimization pass and stopped in its second on
                             DRT-1231 (``u_map_1.write_word[13]/D``); the
                             retry dropped that net's wires, but try 2
                             started at 4,996 violations; stopped after
                             94 minutes, 36.0 GB peak
ECO, swaps alone             the same 47 swaps on the routed database
                             (``FLOW_ECO_REROUTE=0``), 5 minutes
============================ ================================================

The port hold margin did what it was for. R11's hold misses after detailed
routing were all on input ports (-11.3 ps at SS); in R13 detailed routing
left SS at +12.1 ps, and the one miss is a scan shift path from the
cascade into the map (``m2_channel[0]`` to ``u_map_0.wait_entry[5]/SI``,
-2.2 ps at FF). The retry of the ECO now reads the pin and drops its net,
but the routing it retries does not converge: about 880 M1 and 1,300 M2
metal spacing violations stand from the first pass on, far more than the
nets of 90 new cells can account for, and each retry starts over. Where
those violations lie was not read in this run.

Sign-off
--------

**SIGNOFF FAIL**: 25 checks passed, slack failed (hold at FF, one
endpoint) and clocks were open (clock pin slew, on the pending list).

============================= ============== ============== ============================
Figure                        R11            R13            Limit
============================= ============== ============== ============================
setup at SS, TT, FF           +10.1, +170.7, +10.2, +159.8, 0
                              +230.4 ps      +223.6 ps
hold at SS                    -11.2 ps       +12.1 ps       0
hold at TT                    -3.7 ps        +11.0 ps       0
hold at FF                    -5.45 ps       -2.18 ps       0 (scan shift into
                                                            ``u_map_0.wait_entry[5]``,
                                                            1 endpoint, func and shift)
port registers from the mean  16.5, 16.2,    20.4, 14.7,    47.05 ps
(SS, TT, FF)                  16.1 ps        15.2 ps
clock pin slew at TT          79.6 ps, 4     110.8 ps, 11   60 ps, pending
cell area                     11,701 um2     11,786 um2     none
mean clock arrival, SS / FF   568.0 / 338.0  569.1 / 338.1  none
signoff power at TT           55.7 mW        55.6 mW        none
IR drop                       1.04%          1.06%          within the limit
============================= ============== ============== ============================

Clock pin slew
--------------

The split of slow edges by distance left no clock pin over 50 ps at TT
after the tree, but global routing already put 16 over 60 ps, and
detailed routing kept them (own report, ``make clock-detail`` on the tree,
global-route and routed databases):

================= ======================== ========================================
Stage             Pins over 50 / over 60   Worst pin at TT
================= ======================== ========================================
clock tree        0 / 0 (worst 48.7 ps)    placement estimates
global route      18 / 16                  120.5 ps, ``u_map_2.g_macro[0]`` read
                                           capture register
detailed route    17 / 16                  129.9 ps, ``u_map_2.g_macro[0]``
                                           capture gate (sign-off counts register
                                           pins only: 110.8 ps on 11)
================= ======================== ========================================

All of them are in ``u_map_2`` and ``u_map_3``, whose logic sits in the
channels between SRAM columns. Their clock nets are routed three to five
times longer than their bounding boxes (the capture gates' net: 47.5 um of
half-perimeter, 154.8 um routed). The same channels hold the SRAM read
capture hold buffers, 1,628 of them in R13 against 990 in R11, because the
first global-route repair found those captures 85 ps short. The cause to
remove is that crowding, not the leaf buffers.

Hold buffers by class
---------------------

From ``flow/clock_detail.tcl`` on R13's routed database (the ECO changed it
only by Vt swaps; R11 in brackets): SRAM read capture 1,628 (990),
functional 1,350 (1,348), port 765 (464), scan shift 569 (590), SRAM
input 35 (31), 4,347 in all (3,423). The port class grew by the 30 ps
margin. The SRAM read captures see 91 to 182 ps of skew at FF over the
macros' clock.

Insertion delay
---------------

Mean clock arrival at the registers is 569.1 ps at SS and 338.1 ps at FF
(sign-off), from 494.1 to 745.0 ps at SS (own report). Of the SS mean,
57.8 ps is the port to the root buffer and 196.3 ps the tree builder's
delay buffers, which 9,220 of the 10,142 register clock pins carry. The
deepest registers, which set the padding of all others, are in the first
notch section, 15 to 17 cells from the port behind three nested gates
(``doc/spec.rst``, Insertion delay). Not reduced in this run.

Own checks
----------

Every own check passed: floorplan, four-state (602 cycles), gated flops
(99.54%), SLVT share (0.66%, 591 of 90,160 logic cells), scan shift (8 of 8
chains) and power by load. Standard-cell power at TT on the routed netlist
with its extraction:

========== ========= ============= ========= ===================================
Load       Power     Share         Limit     SRAM estimate, not in the shares
========== ========= ============= ========= ===================================
workload   32.852 mW 100%          none      15.00 mW (10 macros at full access)
partial    13.630 mW 41.5%         55%       8.48 mW (ce_in high 12.7%)
idle       3.501 mW  10.7%         14%       5.85 mW (ce_in high 8.8%)
========== ========= ============= ========= ===================================

Sign-off's own power figure is 55.6 mW at TT for the workload, of which
22.8 mW is the SRAMs: their Liberty model's power and the 1.5 mW a macro
that the sign-off limits add.

Not run or not judged
---------------------

The ECO's routing was not completed, so its 90 added cells are not in the
final database. The sign-off record of this run (``--record``) wrote
``runs/signoff.csv`` in the clone; it is committed as this run's, the
latest clean-checkout run, and it is not a passing run. The release bars
(``signoff run signoff/gladstone_icu.toml --release``) ran on the same
build, with its own output folder, from 04:26 to 05:00:
**SIGNOFF FAIL**, 26 checks passed (the record check among them), slack
and clocks failed, because the release bars allow nothing pending. Both
verdicts are in ``runs/r13_signoff_console.txt``.
