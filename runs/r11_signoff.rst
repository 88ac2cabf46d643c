R11: sign-off with scan chains by clock group, from a clean checkout
====================================================================

A fresh clone of commit e874459 with an empty build folder ran ``make
signoff`` at eight threads from 17:34 to 21:54. Against R09 it
carries three changes: the clock nets named apart from their buffers
(03e511b), the scan chains stitched by clock-gated group (e874459), and an
ECO that keeps 5 ps of slack and repairs to 10 ps (e874459). Its detailed
route waited 11 minutes (18:27 to 18:38) until R10 was stopped, so that two
routes never shared the memory.

Flow
----

============================ ================================================
Stage                        Figures (stage logs and reports of the clone)
============================ ================================================
scan stitch                  10,142 flops in 313 clock groups, 312 hops
                             between groups (R09: 4,227)
clock tree                   setup +6.0 ps, hold +7.5 ps SS, +8.5 ps FF;
                             25,880 um2, 57% (R09: 26,614 um2, 58%); 3,048
                             hold buffers in the database (R09: 13,238)
balance on global routes     port registers -15.0 to +8.8 ps (SS), -9.1 to
                             +12.3 ps (FF) of the mean
global route                 overflow 0; hold in three rounds (-6.7, -6.9,
                             +7.9 ps); setup +5.0 ps; 2 slew or capacitance
                             violations left
detailed route, 110 min      0 violations; setup -26.0 ps, hold -11.3 ps SS,
                             -4.6 ps FF
ECO                          34 SLVT swaps (setup +10.1 ps); 130 cells added
                             for hold; their routing stopped in its third
                             pass on DRT-1231, so the swaps alone were
                             applied and hold stayed at -11.3 ps SS and
                             -4.6 ps FF
============================ ================================================

The ECO's routing stopped on a pin that it had not touched::

    [ERROR DRT-1231] Pin u_cascade.g_section\[1\].u_section.m2_channel\[1\]$_DFF_P_/D does not have access point
    eco: routing try 1 stopped: DRT-1231
    eco: routing the touched nets stopped (database in 7_eco_failed.odb); the swaps alone are applied to the routed database

The stage is written to drop the named net's wires and route again up to
five times, but the error that the Tcl ``catch`` returns holds only the
message code, not the line with the pin, so the retry found no net and
gave up at once. The retry has never worked; R09 routed in one try and did
not need it. The routing also started from 2,674 violations although the
stage counted no net to route again, the same pattern as R09 (2,353).

Sign-off
--------

**SIGNOFF FAIL**: 25 checks passed, slack failed and clocks were open
(clock pin slew, on the pending list). The clock-net names of 03e511b
closed R09's failure: structure, crossings, equiv, gatesim, rtl, power, ir
and parasitics pass, and the own checks ran.

============================= ============== ============== ============================
Figure                        R09            R11            Limit
============================= ============== ============== ============================
setup at SS                   +4.9 ps        +10.1 ps       0
hold at SS                    +7.95 ps       -11.2 ps       0 (``rst_n`` to ``rst_q_n``)
hold at TT                    +7.65 ps       -3.7 ps        0 (``s_eq_tuser[0]``)
hold at FF                    +0.57 ps       -5.45 ps       0 (``s_eq_tuser[0]``, 6 ends)
port registers from the mean  44.4 ps        16.5 ps        47.05 ps
clock pin slew at TT          70.7 ps, 5     79.6 ps, 4     60 ps, pending
cell area                     12,526 um2     11,701 um2     none
hold buffers (database)       14,932         3,423          none
mean clock arrival, SS / FF   565.9 / 336.3  568.0 / 338.0  none
signoff power at TT           not read       55.7 mW        none
IR drop                       not read       1.04%          within the limit
============================= ============== ============== ============================

The hold misses are the ones that the ECO's buffers were placed to mend;
they sit on input ports and the reset input, whose hold depends on the
capture registers' clock arrival against the mean. Clock pin slew failed on
4 pins (worst ``u_cascade.g_section[0].u_section.g_re[0]``, 79.6 ps at TT),
because R11 still ran the first version of ``sharpen_clock_edges``; the
third version (R12) was not in this commit.

Hold buffers by class
---------------------

From ``flow/clock_detail.tcl`` on R11's final database (R09 in brackets):
scan shift 590 (11,783), functional 1,348 (1,451), SRAM read capture 990
(640), port 464 (494), SRAM input 31 (564), 3,423 in all (14,932). The
scan hops between groups carry 373 buffers on 106 links. The SRAM read
captures are the largest class left, with 67 to 135 ps of skew at FF,
because the SRAM clocks are made to lead the register mean by 45 ps for
the macro inputs' hold, while the capture registers sit on the late end of
the tree.

Insertion delay
---------------

Mean clock arrival at the registers is 568.0 ps at SS and 338.0 ps at FF
(sign-off), from 499.4 to 708.7 ps at SS. Of the SS mean, 60.9 ps is the
port to the root buffer and 257.9 ps the tree to the first clock gate,
most of it the tree builder's chains of BUFx12 delay buffers, which it adds
to balance nested gated branches against the deepest one (R09: 193 ps of
the mean). The rest is the gates (about 54 ps over up to three levels),
the tree between gates and the leaves.

Own checks
----------

Every own check passed: floorplan, four-state (602 cycles), gated flops
(99.54%), SLVT share (0.69%, 612 of 89,206 cells), scan shift (8 of 8
chains) and power by load. Standard-cell power at TT on the routed netlist
with its extraction:

========== ========= ============= ========= ===================================
Load       Power     Share         Limit     SRAM estimate, not in the shares
========== ========= ============= ========= ===================================
workload   32.983 mW 100%          none      15.00 mW (10 macros at full access)
partial    13.639 mW 41.4%         55%       8.48 mW (ce_in high 12.7%)
idle       3.439 mW  10.4%         14%       5.85 mW (ce_in high 8.8%)
========== ========= ============= ========= ===================================

Sign-off's own power figure is 55.7 mW at TT for the workload, of which
22.8 mW is the SRAMs: their Liberty model's power and the 1.5 mW a macro
that the sign-off limits add.

Not run or not judged
---------------------

The sign-off record of this run (``--record``) wrote ``runs/signoff.csv``
in the clone only; the committed ``runs/signoff.csv`` stays R07's until a
run passes. The routed picture was drawn from this run's GDS.
