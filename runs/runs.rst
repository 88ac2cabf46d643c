Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS)
in ``func`` with OCV and uncertainty, hold at the fast corner (FF) unless
marked. Figures through the SRAM rest on its typical-only view and are
estimates. The record of each run is in the file named.

===== ========= ================= ========== =========== ============ ========= ===== ============ =========================
Run   Commit    Stage reached     WNS        TNS         Hold         Overflow  DRC   Area um2     Record
===== ========= ================= ========== =========== ============ ========= ===== ============ =========================
R01   1d27235   placement, N = 4  -274.7 ps  -9,754.6 ps +12.7 ps SS  not run   not   30,543       r01_first_synthesis.rst
                                                         (ideal)                  run
R02   96b3a30   clock tree, N = 2 -13.7 ps   -80.1 ps    +9.5 ps      not run   not   26,645       r02_two_sections.rst
                                                                                  run
R03   96b3a30   global route      -45.1 ps   -700.0 ps   -23.2 ps SS, 0         not   26,645 (CTS)   r03_global_route.rst
                                                         0 FF                     run
R04   96b3a30   detailed route    -27.0 ps   -311.2 ps   -26.5 ps SS, 0         0     26,786       r04_detailed_route.rst
                                                         -8.8 ps FF
R05   c1dcf1b,  make signoff      +6.6 ps    0           +3.2 ps SS,  0         0     26,782       r05_signoff.rst
      ECO of    (clean checkout)                         -5.95 ps FF
      6acea5b
R06   e7c489b   clock tree trials -2.4 ps    -2.4 ps     -57.7 ps SS  not run   not   not read     r06_clock_trials.rst
                (trial B)                                                         run
R07   8e16018   make signoff      +5.8 ps    0           +3.4 ps SS,  0         0     26,782       r07_signoff.rst
                (clean checkout,                         -5.48 ps FF
                one pass)
R08   2710b0e,  clock tree and    not routed not routed  +8.2 ps SS,  not run   not   not read     r08_port_groups.rst
      b0e6281   balance trials                           +7.8 ps FF               run
                (side folders)                           (tree, C3)
R09   b0e6281   make signoff      +4.9 ps    0           +7.95 ps SS, 0         0     26,754       r09_signoff.rst
                (clean checkout;                         +0.57 ps FF
                FAIL: cell and
                net names)
R10   48dfe9e   make signoff      -21.8 ps   -23.6 ps    -15.1 ps SS, 0         0     26,614 (CTS) r10_names.rst
                (clean checkout;  (routed,   (routed,    -11.7 ps FF
                stopped in the    before     before      (routed,
                ECO)              ECO)       ECO)        before ECO)
R11   e874459   make signoff      +10.1 ps   0           -11.2 ps SS, 0         0     25,929       r11_signoff.rst
                (clean checkout;                         -5.45 ps FF
                FAIL: hold, ECO
                routing stopped)
R12   c970809   clock edges to    +2.7 ps    not read    +2.3 ps SS,  0         not   not read     r12_clock_edges.rst
                global route                             +9.1 ps FF               run
                (side folder)
R13   b590cbc   make signoff      +10.2 ps   0           +12.1 ps SS, 0         0     26,014       r13_signoff.rst
                (clean checkout;                         -2.18 ps FF
                ECO routing
                stopped, swaps
                only; FAIL: hold)
R14   36667b1   make signoff      +11.2 ps   0           +12.1 ps SS, 0         0     26,014       r14_signoff.rst
                (clean checkout;                         +5.63 ps FF
                OPEN: clock
                slew pending)
R15   957c6a1,  clock leaves by   -74.4 ps   -620.4 ps   +3.3 ps SS   0         not   not read     r15_clock_leaves.rst
      137e16a   the SRAMs: trials (form 1,   (form 1,    (form 1)               run
                to global route;  global     global
                clean run         route);    route)
                stopped at the    +5.3 ps
                tree              (form 3)
R16   137e16a   make signoff      not        not         not          not run   not   not read     r14_signoff.rst
                (clean checkout;  reached    reached     reached                  run
                detailed route
                killed for
                memory)
R17   9c14aa4   clock gates split +4.6 ps    not read    +7.2 ps SS,  0         not   not read     r17_clock_rebuild.rst
      to        by location:      (F, global             +10.0 ps FF              run
      30fae38   six trials to     route)                 (F)
                global route
                (side folders)
R18   30fae38   make signoff      +11.7 ps   0           +11.1 ps SS, 0         0     25,951       r18_signoff.rst
                (clean checkout;                         +5.74 ps FF
                FAIL only on the
                emptied pending
                row; a5ed3a4 on
                its build: PASS)
R19   0820069   gate strengthened +4.5 ps    not read    +10.0 ps SS, 0         not   not read     r18_signoff.rst
                in the port                              +10.0 ps FF              run
                balance, to
                global route
                (side folder)
R20T  d099efa   clock trunk:      +1.9 ps    not read    +22.6 ps SS, 0         not   25,564 (T10, r20_clock_trunk.rst
      to        eleven trials to  (T10,                  +10.0 ps FF            run   tree stage)
      8a384d5   the tree stage,   global                 (T10)
                T7 and T10 to     route)
                global route
                (side folders)
R20   8a384d5,  make signoff,     +21.1 ps   0           +25.9 ps SS, 0         36    not read     r20_clock_trunk.rst
      c41e379,  clock trunk                              +2.15 ps FF
      35118dc   (clean checkout;
                ECO resumed
                twice; FAIL:
                DRC 36 width,
                routing 2
                spacing, on the
                trunk's rule)
R21T  14517ae   clock trunk       +4.6 ps    not read    +16.2 ps SS, 0         0     25,555 (T14, r21_release_1_3.rst
                mends: T12 to     (T14,                  +10.0 ps FF            (T14) global
                T14 to global     global                 (T14, global                 route)
                route; T14        route)                 route)
                routed, drc and
                routing sign-off
                PASS (side
                folders)
R21   14517ae   make signoff      +24.8 ps   0           +11.1 ps SS, 0         0     25,584       r21_release_1_3.rst
                (clean checkout,                         +3.95 ps FF                  (6_final)
                one uninter-
                rupted pass;
                SIGNOFF PASS;
                --release
                PASS)
R22T  cb9a07c   spares and trunk  +2.8 ps    not read    +18.1 ps SS, 0         0     not read     r22_release_1_4.rst
                trials T15 to     (T22,                  +10.0 ps FF            (T22)
                T22 to global     global                 (T22, global
                route; T22        route)                 route)
                routed: six
                sign-off checks
                and four DRC
                seeds PASS
                (side folders)
R22a  cb9a07c   make signoff      +20.4 ps   0           +12.0 ps SS, 0         0     25,852       r22_release_1_4.rst
                (clean checkout,                         +4.6 ps FF
                one pass;
                SIGNOFF FAIL:
                clocks, port
                skew 52.5 ps)
R22   f80e6f8   make signoff      +18.5 ps   0           +19.2 ps SS, 0         0     25,812       r22_release_1_4.rst
                (clean checkout,                         +3.89 ps FF
                one uninter-
                rupted pass;
                SIGNOFF PASS;
                --release
                PASS)
R23a  9d9566e   make signoff      +4.0 ps    0           +24.1 ps SS, 0         not   not read     r23_release_1_5.rst
                (clean checkout;  (global    (global     +10.0 ps FF            run
                stopped in        route)     route)      (global
                detailed route:                          route)
                two scan chain
                ends +47.1 ps
                over the port
                window at global
                route)
T23   fd818eb,  new stitch from   +6.1 ps    0           +23.8 ps SS, 0         not   not read     r23_release_1_5.rst
      71ae49b   R23a's spares to  (global    (global     +10.0 ps FF            run
                global route,     route)     route)      (global
                then the slew                            route)
                repair; routed,
                finished, ECO
                (side folder)
R23b  fd818eb   make signoff      not        not         not          not run   not   not read     r23_release_1_5.rst
                (clean checkout;  reached    reached     reached                  run
                stopped in
                global placement
                for T23's slew
                repair)
R23   71ae49b   make signoff      +20.0 ps   0           +17.1 ps SS, 0         0     25,768       r23_release_1_5.rst
                (clean checkout,                         +5.03 ps FF
                one uninter-
                rupted pass;
                SIGNOFF PASS;
                --release
                PASS)
T34   74c8305   flow of the mend  +6.1 ps    0           +9.0 ps FF   not run   not   not read     r25_release_1_6.rst
      (work     in a side folder, (tree      (tree       (tree stage)             run
      tree)     stopped at the    stage)     stage)
                clock tree when
                R24 started
R24   c5deae1   make signoff      +14.6 ps   0           +13.3 ps SS, 0         0     25,963       r25_release_1_6.rst
                (clean checkout,                         +4.13 ps FF
                one pass;
                SIGNOFF FAIL on
                the die area
                goal alone,
                48,075 um2)
R25   8536f55   make signoff      +20.8 ps   0           +23.7 ps SS, 0         0     26,005       r25_release_1_6.rst
                (clean checkout,                         +5.08 ps FF
                one uninter-
                rupted pass;
                SIGNOFF PASS;
                --release
                PASS)
===== ========= ================= ========== =========== ============ ========= ===== ============ =========================
