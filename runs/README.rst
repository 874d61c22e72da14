Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and the
setup uncertainty; before the clock tree the clocks are ideal. Each run has a
record in its folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Placed cells
     - WNS core / fab (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - SLOTS = 16
     - detailed placement
     - 85,254
     - -155 / 0
     - -337
     - not run
     - not run
     - not run
     - 12,010
   * - r02
     - SLOTS = 10
     - detailed placement
     - 61,443
     - +1.0 / +331
     - 0
     - not run
     - not run
     - not run
     - 9,250
   * - r03
     - SLOTS = 10, 4d39dca
     - detailed placement (CI)
     - 62,672
     - -5.6 / +301
     - -10.4
     - not run
     - not run
     - not run
     - 9,399
   * - r05
     - SLOTS = 10, 69e7a90
     - detailed route (timing at global route)
     - 68,342
     - -55.2 / +196
     - -449
     - +5.6 SS, +4.2 FF (estimated parasitics)
     - 0
     - 0
     - 10,094
   * - r06
     - SLOTS = 10, 69e7a90
     - GDS (extracted timing)
     - 68,342
     - -57.2 / +226
     - -725
     - -1.0 SS, -11.0 FF (150 endpoints)
     - 0
     - 0
     - 10,094
   * - r07
     - 69e7a90, flow c51bd99 less the last fix
     - global route (stopped in hold repair)
     - 68,723 after the tree
     - 0.0 / +252 after the tree
     - 0
     - +5.5 SS, +4.7 FF after the tree
     - 0
     - not run
     - 10,107
   * - r08
     - 69e7a90, flow c51bd99
     - GDS and a whole sign-off run (extracted timing)
     - 70,839
     - -33.4 / +281
     - -480
     - +5.7 SS, -6.4 FF (2 endpoints)
     - 0
     - 0 router, 0 deck (sign-off)
     - 10,291
   * - r09
     - 69e7a90, ECO of e6c1087 on r08
     - ECO with full reroute (extracted timing)
     - 70,903
     - -41.2 / +288
     - not reported
     - +5.4 SS, -4.5 FF
     - 0
     - 0 router
     - 10,297
   * - r10c
     - 834aa9f less the link change, r08 flow
     - clock tree and repair (tree estimate)
     - 56,785
     - +3.2 / +291
     - 0
     - +7.3 SS, -0.2 FF (1 endpoint)
     - not run
     - not run
     - 8,783
   * - r10e
     - 69e7a90, ECO stage of dc4514d on r08
     - ECO keeping untouched wires, GDS (extracted timing)
     - 70,909
     - +7.3 / +280
     - 0
     - +10.7 SS, +5.2 FF
     - 0
     - 0 router
     - 10,298
   * - r11a
     - a5bbae0, flow 5ec2314 with 12 and 4 chains
     - detailed route (timing at global route)
     - 57,633
     - +10.7 / +240
     - 0
     - +17.4 SS, +8.8 FF (estimated parasitics)
     - 0
     - 0 router
     - 8,864
   * - r12
     - 2278dcf, release 1.0 (flow inputs as de750f0), clean checkout, 12 threads
     - GDS, ECO and a whole sign-off run (extracted timing)
     - 58,480
     - +17.1 / +308
     - 0
     - +13.6 SS, +5.3 FF (sign-off)
     - 0
     - 0 router, 0 deck (sign-off)
     - 8,941
   * - r13
     - 0dc3b41, leaves re-tapped at the tree, output buffers at their pins, clean checkout, 12 threads
     - GDS and a whole sign-off run (extracted timing)
     - 58,511
     - +16.2 / +314
     - 0
     - +7.7 SS, +1.8 FF (sign-off)
     - 0
     - 0 router, 0 deck (sign-off)
     - 8,951
   * - r14
     - 0dc3b41 with a second leaf re-tap at global route, from r13's tree, 4 threads
     - global route (stopped with EST-0104)
     - 55,647 (after the tree)
     - not reached
     - not reached
     - not reached
     - 0 before repair
     - not run
     - not reached
   * - r15
     - d179ff5, release 1.1, early leaves delayed at global route, clean checkout, 12 threads
     - GDS and a whole sign-off run: SIGNOFF PASS (extracted timing)
     - 58,540
     - +15.5 / +315
     - 0
     - +10.6 SS, +1.8 FF (sign-off)
     - 0
     - 0 router, 0 deck (sign-off)
     - 8,953
   * - r16
     - 0149ac2 (flow inputs of release 1.1), the start of the 1.2 ECO, clean checkout, 12 threads
     - GDS and a timing sign-off run (extracted timing); equal to r15 through the tree
     - 58,537
     - +19.9 / +314
     - 0
     - +11.9 SS, +2.2 FF (sign-off)
     - 0
     - 0 router
     - 8,953
   * - r17
     - release 1.2 bench on the RTL of 1.1 and of 1.2 (eco/ patches)
     - bench, coverage and mutants only; the 1.1 RTL fails the timeout window
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r18
     - functional ECO of the 1.2 RTL on r15's final database, 4 threads
     - ECO, fill and trial checks (frozen, equivalence, scan shift)
     - 58,650
     - +15.5 / +314 (flow extraction)
     - 0
     - +10.6 SS, +3.8 FF (flow extraction)
     - 0
     - 0 router
     - 8,962
   * - r19
     - e069b9f, release 1.2: functional ECO on r16, clean checkout, 12 threads
     - GDS and a whole sign-off run: SIGNOFF PASS (extracted timing)
     - 58,648
     - +19.9 / +314
     - 0
     - +11.9 SS, +5.0 FF (sign-off)
     - 0
     - 0 router, 0 deck (sign-off)
     - 8,962
   * - r20
     - b738d58, release 1.2 from an empty build folder (start rebuilt, equal to r15), 12 threads
     - GDS and a whole sign-off run: SIGNOFF PASS (extracted timing)
     - 58,650
     - +15.5 / +314
     - 0
     - +10.6 SS, +3.8 FF (sign-off)
     - 0
     - 0 router, 0 deck (sign-off)
     - 8,962
   * - r21
     - the locked bench at 1.0 ns and 1.25 ns, with a reset offset monitor bound in
     - bench runs only: 1 of 8 drawn core reset offsets past the next edge at 1.0 ns, none at 1.25 ns
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r22
     - b7eaef6, 1.2 RTL, first 1,000 MHz layout (core 1.0 ns from here on), re-planned grid, 6 threads
     - global route (IR estimate 2.24% VDD, 1.90% VSS)
     - 57,670
     - -71.0 / +290.7
     - -1,066
     - +17.9 SS, +7.8 FF
     - 0
     - not run
     - 8,897
   * - r23
     - r22 with one-hot copies of the beat's stream for the fetch table, 6 threads
     - global route
     - 58,001
     - -98.6 / +281.8
     - -1,611
     - +21.1 SS, +1.9 FF
     - 0
     - not run
     - 8,901
   * - r24
     - r23 with the port inputs selecting at the end (003cd08), 6 threads
     - global route
     - 58,084
     - -85.8 / +270.5
     - -2,170
     - -19.9 SS, -42.6 FF
     - 0
     - not run
     - 8,929
   * - r26
     - r25 with the return queue selecting on dec_free_ready (0f1bdb6), 5 threads
     - clock tree; global route stopped (EST-0104 in the port register balance)
     - 56,461
     - -39.3 / not timed
     - -625
     - not run
     - not run
     - not run
     - not run
   * - r25
     - flow inputs of 50c99bb (r24's RTL), empty build folder, 6 threads; sign-off at both grades
     - GDS and a whole sign-off run at both grades: FAIL on slack (setup -66.6 ps at 1.0 ns; hold -5.6 ps at FF at both); timing ECO, route repair (49 nets, 0 router violations), return to RVT (5,829 cells)
     - 58,389
     - -66.7 / +268.4 (flow extraction, 1.0 ns)
     - -293
     - +1.3 SS, -5.6 FF (sign-off and flow extraction)
     - 0
     - 0 router
     - 8,952
   * - r27
     - r25's flow inputs again, empty build folder, 6 threads, beside r25
     - GDS; final netlist and DEF equal to r25's
     - 58,389
     - as r25
     - as r25
     - as r25
     - 0
     - 0 router
     - 8,952
   * - r28
     - late selects kept as modules (1241614), empty build folder, 8 threads; sign-off at both grades
     - GDS and SIGNOFF PASS at both grades, also under ``--release`` (setup +10.0 ps at 1.0 ns, +251.6 ps at 1.25 ns, hold +2.3 ps at FF); release 1.3
     - 57,998
     - +10.0 / +256.3 (flow extraction, 1.0 ns)
     - 0
     - +11.8 SS, +2.3 FF (flow extraction)
     - 0
     - 0 router
     - 8,917
   * - r29
     - r25's build folder with the route repair of 92e243e (hold top-up), 4 threads; sign-off at both grades
     - GDS; seven hold buffers; sign-off passed every hold item and failed only on pending rows and, at 1.0 ns, setup
     - 58,396
     - -66.8 / as r25
     - -293
     - +6.3 SS, +2.6 FF (flow extraction); +2.08 sign-off
     - 0
     - 0 router
     - 8,953
   * - r30
     - release 1.3 commit 86d401f twice, empty build folders, 8 threads, side by side; sign-off of one
     - GDS; final netlist, DEF and GDS equal to r28's in both; SIGNOFF PASS at both grades (29 checks, record included)
     - 57,998
     - as r28
     - as r28
     - as r28
     - 0
     - 0 router
     - 8,917
   * - r31
     - RTL of 5cd4a38 (one configuration per decision, size with the job, replay on the shown frame start), empty build folder, 8 threads
     - detailed route (0 violations); the ECO stopped with GRT-0013 in buffer removal; extracted by hand before it: -106.5 ps
     - 58,208
     - -84.8 / +290.6 (global route)
     - -3,901
     - +9.2 SS, -6.5 FF (global route)
     - 0
     - 0 router
     - 8,945
   * - r32
     - 7d183ec (clock wires at the platform's estimate, also for the tree builder), r31's build folder, 8 threads
     - stopped in setup repair at global route (-100.0 ps on 789 endpoints); after the tree -88.3 ps and -75.6 ps hold at FF
     - 63,875 (after the tree)
     - -88.3 / +251.0 (tree)
     - -3,357 (tree)
     - -4.8 SS, -75.6 FF (tree)
     - not run
     - not run
     - 9,346 (tree)
   * - r33
     - 7d183ec with the tree builder on M5's clock estimate (2ffc56b), r32's placement, 6 threads; ECO and route repair changed during the run (0caf955, c015109); sign-off at both grades
     - GDS; SIGNOFF FAIL at both grades (26 passed; slack, electrical, record failed): setup -40.9 ps at 1.0 ns, +209.1 ps at 1.25 ns, hold -6.9 ps at FF, one pin at 321.1 ps of slew
     - 61,637
     - -40.9 / +212.9 (flow extraction, 1.0 ns)
     - -327
     - +5.8 SS, -6.9 FF (flow extraction)
     - 0
     - 0 router
     - 9,191
   * - r34
     - 884683f (gate delays for gated registers' misses, RVT return under the slew limit, gate-buffer removal only with port registers), r33's build folder from the ECO on, 6 threads; sign-off at both grades stopped after ``slack`` failed
     - GDS; setup +4.4 ps at 1.0 ns and +213.9 ps at 1.25 ns by sign-off; hold -0.8 ps at FF on ``xbus_in[139]`` at both grades
     - 61,656
     - +4.4 / +215.0 (flow extraction, 1.0 ns)
     - 0
     - +15.8 SS, +1.2 FF (flow extraction)
     - 0
     - 0 router
     - 9,192
   * - r34e
     - 884683f from an empty build folder, ``make final THREADS=6`` in one command (restarted once before global route, when 884683f replaced d54a6ce)
     - GDS; differs from r34 from global route on (detailed router pin access); not signed off
     - 61,653
     - +4.9 / +217.0 (flow extraction, 1.0 ns)
     - 0
     - +5.5 SS, +2.1 FF (flow extraction)
     - 0
     - 0 router
     - 9,192
   * - r35
     - b939183 (hold fix stage after the route repair), r34's build folder, 6 threads; sign-off at both grades
     - GDS; SIGNOFF PASS at both grades (28 checks): setup +4.4 ps at 1.0 ns and +213.9 ps at 1.25 ns, hold +0.2 ps at FF
     - 61,658
     - +4.4 / +215.0 (flow extraction, 1.0 ns)
     - 0
     - +15.8 SS, +2.3 FF (flow extraction)
     - 0
     - 0 router
     - 9,192
   * - r36b
     - 2f4617d (hold fix to 4 ps, up to 6 ps) on a copy of r34e's build folder, 6 threads; sign-off at both grades on 4 threads each
     - GDS; SIGNOFF PASS at both grades (29 checks, record against r35's): setup +5.8 ps at 1.0 ns and +216.1 ps at 1.25 ns, hold +1.5 ps at FF
     - 61,677
     - +4.9 / +217.0 (flow extraction, 1.0 ns)
     - 0
     - +5.5 SS, +3.7 FF (flow extraction)
     - 0
     - 0 router
     - 9,194
   * - r36
     - 2f4617d, clean clone and empty build folder, ``make signoff THREADS=6 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record`` in one command; release 1.5
     - GDS; SIGNOFF PASS at both grades (28 checks): setup +4.5 ps at 1.0 ns and +213.8 ps at 1.25 ns, hold +2.1 ps at FF; stages up to the route repair as r35's
     - 61,697
     - +4.5 / +215.0 (flow extraction, 1.0 ns)
     - 0
     - +15.8 SS, +4.1 FF (flow extraction)
     - 0
     - 0 router
     - 9,195
