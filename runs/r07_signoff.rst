R07: make signoff from a clean checkout, in one pass
====================================================

``make signoff`` ran once, unbroken, in a fresh clone of commit 8e16018
with an empty build folder, at eight threads: synthesis to GDS, the
hand-off views, ``signoff run signoff/gladstone_icu.toml -j 8 --record``
and the own checks. Nothing was brought into the clone while it ran. It
started at 07:58 and ended at 10:34 (156 minutes), and exited 0.

The flow is that of R05 in its final form (the ECO ends after the Vt
swaps, which ``flow/eco_apply.tcl`` applies); R05 had taken its fill and
ECO fixes mid-run, and R07 is the run of one commit. The RTL is that of
the freeze (7e005ff).

Flow
----

Figures from the stage logs in the clone's ``build/flow/logs``; slack at
SS in ``func`` with OCV and uncertainty on the flow's own SDC.

============================ ================================================
Stage                        Figures
============================ ================================================
synthesis                    82,125 cells (sign-off count), 10,142 registers
floorplan                    core 270.0 x 168.75 um (45,562.5 um2), die
                             276.912 x 173.070 um (47,925.2 um2), 1.600:1
clock tree                   setup +9.1 ps; hold +5.9 ps SS, +9.5 ps FF;
                             13,721 hold buffers; 26,633 um2, 58%
global route                 overflow 0; hold repaired in three rounds
                             (-29.0, -6.1, +10.0 ps); setup -11.4 ps; 6
                             slew and capacitance violations left
detailed route, 79 min       0 violations; setup -26.2 ps (TNS -187.8 ps),
                             hold +3.9 ps SS, -5.0 ps FF
ECO                          38 SLVT swaps applied with every wire kept:
                             setup +5.8 ps, hold -5.0 ps at FF (TNS
                             -32.1 ps), 6 slew and capacitance violations;
                             26,782 um2, 59%
============================ ================================================

Sign-off
--------

**SIGNOFF OPEN**: 24 checks passed; slack, clocks and electrical are open,
and every failing item matched a row of ``signoff/pending``. Console
excerpt in ``r07_signoff_console.txt``, figures in ``signoff.csv``.

=================== =========================================================
Class               Miss
=================== =========================================================
slack               hold at FF -5.48 ps (``rst_n`` into ``rst_q_n``), 15 of
                    21,984 endpoints, -33.5 ps in all, in both modes; setup
                    +5.8 ps at SS; hold +3.4 ps at SS and +1.3 ps at TT
clocks              port registers up to 128.1 ps (SS), 100.1 ps (TT) and
                    84.5 ps (FF) from the mean arrival against 47.05 ps (55,
                    49 and 12 of 183 over; worst
                    ``u_map_2.g_macro[0].u_sram.read_data[15]``); clock pin
                    slew 74.9 ps at TT on 4 of 10,142 pins against 60 ps
electrical          slew over 320 ps on 5 pins at SS (worst ``place6506/A``
                    340.8 ps) and 1 at TT (322.0 ps); ``_132894_/Y`` drives
                    25.9 fF against 23.04 fF at every corner
=================== =========================================================

Passed: size, structure, bench, crossings, design, equiv, coverage,
placement, grid, lvs (metal traced to the cells' pins; the kit has no LVS
deck), macros, gatesim, parasitics, power, corners, ir, exceptions,
constrained, sdc, rtl, drc, mutants, routing and goals. Not applicable:
frozen, rebuilt, lock (the clone has no locked copy beside it; the lock is
compared by CI in the working copy), antenna, levels, faults, and record
(this run wrote ``signoff.csv``).

Main figures: 82,125 synthesized cells, 101,037 placed cells, standard-cell
area 12,554 um2, 580,043 um of wire and 964,433 vias, power 55.8 mW (the
command's figure with the SRAM estimate), IR drop 1.07%, period 0.941 ns,
setup +5.8 ps, hold -5.48 ps.

Own checks
----------

================================ =============================================
Check                            Result
================================ =============================================
floorplan (``check_floorplan``)  pass
four-state reset run             pass: no unknown control output in 602
                                 cycles
flops behind clock gates         pass: 10,095 of 10,142, 99.54%
SLVT share                       pass: 689 of 101,037 logic cells, 0.68%
scan shift                       pass: 8 of 8 chains (1,267 to 1,268 flops)
standard-cell power at TT        pass: workload 33.041 mW, partial 13.638 mW
                                 (41.3%), idle 3.422 mW (10.4%); the SRAMs'
                                 own power left out
================================ =============================================

The figures equal R05's within the thread-count and run-order noise of the
router (setup +5.8 against +6.6 ps, hold -5.48 against -5.95 ps); the
misses are the same pins.
