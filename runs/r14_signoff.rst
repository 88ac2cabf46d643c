R14: sign-off with hold mended by RVT swaps, from a clean checkout
==================================================================

A fresh clone of commit 36667b1 with an empty build folder ran ``make
signoff`` at eight threads from 06:19 to 09:38, with exit code 0. Against
R13 it changes only the ECO. Hold misses after routing are now mended by
swapping cells of their data paths for their RVT twins, which have the same
outline and pins, so no wire changes, and the flow's own fanout guide no
longer sends the ECO to its routing step, which cannot repair fanout. The
stages before the ECO are those of R13. A side trial of the clock tree ran
beside it at four threads and nice 19 (R15), and R15's clean run shared
the machine up to its tree stage.

The verdict is **SIGNOFF OPEN**: 26 checks pass and the clock pin slew,
on the pending list, is the only one open. The release bars on the same
build (``signoff run signoff/gladstone_icu.toml --release -j 8 --out
build/signoff/release``) give **SIGNOFF FAIL**: 27 passed, and clocks
fails, since nothing may be open there. Both verdicts and the ECO's lines
are in ``runs/r14_signoff_console.txt``.

Flow
----

============================ ================================================
Stage                        Figures (stage logs and reports of the clone)
============================ ================================================
synthesis and placement      82,125 cells; placed at 06:32
clock tree, 10 min           setup +4.3 ps, hold +5.1 ps SS, +9.3 ps FF, as
                             in R13
balance on global routes     port registers -15.0 to +8.7 ps (SS), -10.0 to
                             +11.6 ps (FF) of the mean
global route, 20 min         overflow 0; setup +1.5 ps, hold +8.0 ps SS,
                             +10.0 ps FF
detailed route, 98 min       0 violations, 31.4 GB peak; setup -46.8 ps,
                             hold +12.1 ps SS, -2.1 ps FF (one scan shift
                             endpoint, as in R13)
ECO, 5 min                   48 SLVT swaps (setup to +11.2 ps) and 9 RVT
                             swaps (eight hold buffers, one inverter) on
                             four hold endpoints under 5 ps at FF; no
                             routing; the 57 swaps applied to the routed
                             database
GDS and views                08:58 to 09:03
sign-off and own checks      09:03 to 09:38
============================ ================================================

The ECO's own lines for the one sign-off miss of R13::

  eco: hold11924 BUFx2_ASAP7_75t_L -> RVT, hold at u_map_0.wait_entry[5]$_DFF_P_/SI -2.1 -> 1.9 ps at fast
  eco: hold9707 BUFx2_ASAP7_75t_L -> RVT, hold at u_map_0.wait_entry[5]$_DFF_P_/SI 1.9 -> 5.1 ps at fast
  eco: hold11289 BUFx2_ASAP7_75t_L -> RVT, hold at u_map_0.wait_entry[5]$_DFF_P_/SI 5.1 -> 8.3 ps at fast
  eco: hold11290 BUFx2_ASAP7_75t_L -> RVT, hold at u_map_0.wait_entry[5]$_DFF_P_/SI 8.3 -> 11.1 ps at fast
  eco: 9 cells swapped for their RVT twins
  eco: the swaps mended every miss, no routing needed; the swaps alone are applied to the routed database

Detailed routing came out 1.1 ps worse in setup and 0.1 ps better in hold
at FF than R13's, from the same global routes, so the stages are close to
but not exactly repeatable with other runs on the machine.

Sign-off
--------

=========================== =============== =============== ===============
Figure                      SS              TT              FF
=========================== =============== =============== ===============
setup, ``func``             +11.2 ps        +162.8 ps       +226.6 ps
hold, ``func``              +12.1 ps        +14.9 ps        +5.63 ps
setup, ``shift`` (10 ns)    +7.52 ns        +7.63 ns        +7.69 ns
hold, ``shift``             +12.1 ps        +14.9 ps        +5.63 ps
mean clock arrival          569.1 ps        421.6 ps        338.1 ps
port registers from mean    20.3 ps         15.8 ps         16.2 ps
=========================== =============== =============== ===============

The worst hold is now an SRAM write-data input at FF
(``u_map_4.write_word[5]`` to ``u_map_4.g_macro[1]``'s ``wd_in[5]``,
+5.63 ps). The clock pin slew at TT is 110.79 ps on 11 register clock pins
(``u_map_2.g_macro[0].u_sram.read_data[1]`` the worst), as in R13, since
the tree and routes are R13's. IR drop is 1.06% on VDD and 0.98% on VSS,
sign-off's power at TT 55.6 mW (22.8 mW of it the SRAMs' Liberty power).
The own clock report of the final database (``flow/clock_detail.tcl``)
counts 16 register and gate clock pins over 60 ps at TT (worst 129.9 ps at
``u_map_2``'s capture gates) and 4,347 hold buffers: SRAM read capture
1,628, functional 1,350, port 765, scan shift 569, SRAM input 35.
The mutant checks caught 28 of 30 and 17 of 20 (survivors 10, 21, 92, 103
and 108), since the clock gate bench that catches 10 and 92 came after
36667b1 (67d729d). The own checks all passed. Standard-cell power at TT is
32.851 mW at full load, 13.629 mW (41.5%) for two of five channels and
3.501 mW (10.7%) idle, with SRAM estimates of 15.00, 8.48 and 5.85 mW
beside them.

A clean run of commit 137e16a (R16), whose default flow equals this one's
and whose sign-off configuration adds the clock gate bench, was started
beside R14 and waited at global route for R14's detailed route to end. Its
detailed route was killed by the kernel for lack of memory while R14's
sign-off ran (30.3 GB resident), so it gave no figure.

Not run or not read: a detailed route with the clock leaves moved (R15);
the place of R13's ECO routing violations, which R14 no longer needs.
