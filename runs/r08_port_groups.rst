R08: port registers balanced by moving gated groups
====================================================

Sign-off run R05 left the registers on port paths up to 128.0 ps from the
mean clock arrival at SS against the 47.05 ps window, and two earlier
trials (R06) did not close it. This third attempt moves whole gated
groups instead of single registers: a gate whose port registers arrive
late is hung one tree level higher, so that the subtree below it, and the
edges at its registers, stay as the tree builder made them. It was tried
on the placed database of the clean-checkout run R07 (commit 8e16018, the
same placement as R05), in side folders outside the repository, at four
or six threads, up to the clock-tree stage and then the new global-route
balance stage. The code is ``balance_port_groups`` in
``flow/port_clock.tcl``; each trial below is a version of it that the
commits 2710b0e and b0e6281 record in their final form.

Figures are from the trial logs (``4_1_cts.log``, ``5_0_balance.log``)
and from ``flow/clock_report.tcl`` on the written databases; wires are
estimated from placement at the clock-tree stage and from global routes
at the balance stage. None of the trials was routed in detail: the
sign-off run R09 routes the final version.

====================== =================== =================== =====================================
Trial                  Port registers, SS  Port registers, FF  Other figures
====================== =================== =================== =====================================
tree as built (R07)    worst 91.5 ps, 55   worst 55.5 ps, 8    clock pin edge 99.8 ps at TT (12 pins
                       of 183 over         over                over 60 ps); 13,721 hold buffers
C1: gates raised, late -15.8 to +38.5 ps   -1.8 to +27.5 ps    18 gates raised; hold repair stopped
free registers hung                                            after 1,383 buffers at -129.5 ps
straight on an upper                                           (RSZ-0064), a second call closed it
net                                                            with 2,809 more; edge 123.0 ps at TT
                                                               at a register hung on an upper net
C2: as C1, with a leaf -14.2 to +39.2 ps   -3.5 to +27.9 ps    9,622 hold buffers in one call; setup
buffer for each late                                           +6.5 ps; edges up to 99.0 ps at TT on
free register                                                  two leaf nets behind one BUFx4 each
C2 on global routes,   -12.9 to +15.6 ps   -5.2 to +12.3 ps    the resizer then stopped with EST-0104
in the same session                                            in the global-route session
C3: slow leaves split  -15.0 to +47.8 ps   -3.8 to +36.8 ps    3,205 hold buffers; setup +1.9 ps
among BUFx4s, then C2  (tree)
C3 on global routes,   -15.0 to +27.1 ps   -5.8 to +17.5 ps    the late ones: an SRAM's read capture
own session                                                    registers under one gate, spread over
                                                               40 ps, whose gate the rule kept down
C4: C3 with the gate   -13.9 to +27.1 ps   -6.9 to +14.2 ps    2 more gates raised, 205 delay cells
rule relaxed, on                                               and 14 leaf buffers in all; the two
global routes                                                  latest registers (+26.8, +27.1 ps)
                                                               sit under a gate whose whole subtree
                                                               is late and cannot go higher
====================== =================== =================== =====================================

What was learnt:

- Raising gates closes most of the spread with few cells (11 to 25 gates),
  and the gated groups then lie closer together, so hold repair needs far
  fewer buffers (2,700 to 9,600 against 13,721).
- A register hung straight on an upper tree net gets that net's long wire
  and a slow edge; a leaf buffer of its own keeps the edge sharp, but its
  input wire adds 25 to 45 ps that the first estimate left out, so it is
  moved up again in later rounds.
- Hold repair can stop with endpoints left whose setup slack is ample
  (RSZ-0064); calling it again goes on. The clock-tree stage now calls it
  up to three more times while either corner misses.
- Editing clock nets in the router's incremental mode leaves the resizer
  unable to repair in that session (EST-0104), so the balance on global
  routes is a stage of its own (``flow/balance_groute.tcl``).
- Routing moved the port registers by up to 36 ps in R05 (91.5 ps at the
  tree, 128.0 ps at sign-off). The balance on global routes is meant to
  take most of that into account; whether it holds after detailed routing
  is for R09 to show.

Not tried: balancing on the detailed routes (an ECO of the clock tree on
the routed database), and a leaf buffer hung above a gate that is itself
late (it would need a copy of the gate, which R06 found breaks the edge).
