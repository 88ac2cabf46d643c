R15: clock leaves kept on their side of the SRAMs (fourth attempt on clock pin slew)
====================================================================================

R13 left 16 register and gate clock pins over the 60 ps slew limit at TT
after global route (worst 120.5 ps), all in ``u_map_1`` to ``u_map_3``. The
SRAMs stand along the south edge as walls 84 um tall in facing pairs 10 um
apart, and block M1 to M4. The clock detail of R13's global route shows the
cause: the leaf buffers of those pins sit on the far side of an SRAM from
their registers. ``clkbuf_4_14_0`` of ``u_map_2.g_macro[0]``'s capture clock
stands at (141.1, 18.2) um, west of the macro that spans 143.2 to 159.9 um,
and its five registers at 161.3 um, east of it. The tree builder sets a
buffer between its sinks and its parent, and one that lands on an SRAM goes
to the macro's nearer edge. A count on R13's tree stage found 11 clock nets
whose every sink (dummy loads aside) lies across an SRAM from the driver,
and 29 with some across.

``keep_leaves_by_macros`` (``flow/port_clock.tcl``) was tried in three
forms. Each started from R13's placement, which the clean runs reproduce.

=============================== ==================== ==================== ====================
Figure                          R13 (none)           form 1, side folder  R15, clean run
                                                     to global route      (957c6a1)
=============================== ==================== ==================== ====================
drivers moved / far sinks split none                 33 / 49, split on    33 / 53, split
at the tree and after balance                        the driver's input   behind the driver
tree stage, setup / hold at SS  +4.3 / +5.1 ps       +4.3 / +6.1 ps       -19.2 / +3.7 ps
tree stage, slew and cap misses 0 (1 fanout guide)   0 (1)                55, all on the port
                                                                          balance's leaves
port balance at the tree        -14.5 to +14.3 ps    converged            -12.9 to +114.7 ps
                                                                          after 8 rounds
global route, setup at SS       +1.5 ps              -74.4 ps (gate       not reached
                                                     fails, FLW-0041)
global route, slew misses at SS 0                    18 (341.5 ps at      not reached
                                                     ``u_map_4``'s root
                                                     gate output)
clock pins over 60 ps at TT,    16 (worst 120.5 ps)  0 (worst 52.3 ps)    not reached
global route
hold buffers, global route      not read             6,410 (SRAM read     not reached
                                                     capture 2,346)
=============================== ==================== ==================== ====================

Form 1 hung a buffer for the far sinks of a mixed net on the driver's input
net and also moved buffers that a clock gate drives. It removed every clock
pin over the limit at global route, which confirms the cause, but it drew
the long wires up one level onto gate outputs (``u_map_4.u_root_gate``,
341.5 ps at SS against the 320 ps data limit, and ``clock_side_48/A``,
350.5 ps), and setup fell from +5.1 ps after its repair to -74.4 ps over the
hold rounds, so the stage's gate stopped it. R15, a clean run of 957c6a1,
put the far sinks' buffer behind the driver instead and moved only buffers
that a buffer drives. Its tree stage ended at -19.2 ps of setup with 55 slew
misses, every one of them 576 ps on the input net of the port balance's
leaf buffers, and the port balance no longer converged (+114.7 ps against
47.05 ps after eight rounds). It was stopped at 07:49 in the balance on
global routes. Commit 137e16a takes the change out of the default flow.

The third form, kept as ``FLOW_CLOCK_LEAVES=move``, only moves a buffer
whose sinks all lie across an SRAM and that a buffer drives, and counts the
rest. It repairs setup as well in the global-route rounds. Its tree stage
matches R13's (setup +4.3 ps, hold +5.3 ps SS and +9.3 ps FF, port
registers -14.8 to +14.0 ps, one fanout guide miss). Run to global route
in a side folder (4 threads, nice 19, beside R14's detailed route), it
passed the stage's gate, with overflow 0, setup +5.3 ps at SS and hold
+10.0 ps at SS and FF after three hold rounds (-39.9, -2.6, +10.0 ps).

=============================== ==================== ====================
Figure at global route          R13                  form 3 (move only)
=============================== ==================== ====================
clock pins over 60 ps at TT     16 (worst 120.5 ps)  2 (worst 114.9 ps)
clock pins over 50 ps at TT     18                   3
data slew misses at SS          0                    3 (385.6 ps at
                                                     ``u_map_2.g_macro[0]
                                                     .u_sram.read_data[5]
                                                     /SI``)
hold buffers                    4,347                4,232 (SRAM read
                                                     capture 1,523)
=============================== ==================== ====================

The two pins left are the capture gates of ``u_map_2``'s SRAMs, fed by
``delaybuf_138_clk`` across ``u_map_2.g_macro[0]``'s macro (35 um to
(141, 24) um from (161.7, 38.5) um), on a net whose third sink lies on the
driver's side, which this form leaves alone. Mixed nets like this one, and
the three data slew misses that its hold buffers brought, are the next
step: a far-side buffer for such sinks that is fed from a buffer's output,
never from a gate's or a port-balance leaf net.

Not run: detailed routing of any form, so no sign-off figure comes from
this change, and the clock pin slew stays on the pending list with R14's
figure.
