R10: clean checkout with the clock nets named apart, stopped in the ECO
========================================================================

A fresh clone of commit 48dfe9e (the clock-net names of 03e511b and the
outline goal of the sign-off limits) ran ``make signoff`` at eight threads
from 15:12. It reproduced R09 stage for stage, to the tenth of a picosecond,
because only net names had changed. Its ECO was stopped at 18:38, 23 minutes
into the ECO's detailed route, so that the next run (R11) could take the
machine's memory for its own detailed route. It reached no GDS and no
sign-off verdict, and the naming fix is judged by R11, which carries it.

============================ ============================ ============================
Stage                        R10 (48dfe9e)                R09 (b0e6281)
============================ ============================ ============================
clock tree                   setup +0.8 ps, hold +8.6 ps  the same
                             SS, +7.5 ps FF; 3,603 hold
                             buffers; 26,614 um2
global route                 setup +4.7 ps, hold +9.7 ps  the same
                             SS, +10.0 ps FF; overflow 0
detailed route               0 violations in 117 min      0 violations in 105 min
                             (others ran beside it);      (82 min of routing);
                             setup -21.8 ps, hold -15.1   setup -21.8 ps, hold -15.2
                             ps SS, -11.7 ps FF           ps SS, -11.8 ps FF
ECO                          13 SLVT swaps, 60 cells      13 swaps, 62 cells added,
                             added, "0 nets to route      "0 nets to route again",
                             again", routing started at   routing started at 2,353
                             2,353 violations; stopped    violations, 0 after about
                                                          60 min
============================ ============================ ============================

Two findings came from the stage logs. The ECO's detailed route starts from
2,353 violations although its own count of touched nets is zero, so the
nets of the new hold buffers and the wires that the router drops are not
what that count measures. And the clock report that was written for this
record (``flow/clock_detail.tcl``, run on R09's databases, which R10
matches) shows where the hold buffers go: 11,783 of R09's 14,932 sit on
scan shift paths, on 4,227 hops of a chain between two clock-gated groups
with up to 114 ps of skew at FF. Commit e874459 stitches the chains by
clock-gated group, and R11 runs it.
