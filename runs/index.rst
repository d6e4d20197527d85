Runs
====

Each row is a run of the flow that decided something.  Slack is at the
slow corner in func mode, with 5% derates and 0.3 ns of setup uncertainty,
and with wires estimated from placement.  Area is standard-cell area.  The
records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - cells
     - area mm2
   * - 01 first synthesis
     - 5daba8e
     - synthesis
     - not timed
     - not timed
     - not timed
     - none routed
     - none routed
     - 111,732
     - 1.734
   * - 02 area passes
     - b62fd1b
     - synthesis
     - not timed
     - not timed
     - not timed
     - none routed
     - none routed
     - 93,015
     - 1.63
   * - 03 ABC map, LANES = 5
     - 8ca63fa
     - synthesis
     - -0.24 (before wires)
     - not recorded
     - not timed
     - none routed
     - none routed
     - 82,640
     - 1.334
   * - 04 first placement
     - 280ea1e
     - placement
     - -9.11
     - -13,650
     - not timed
     - 0 (trial global route)
     - none routed
     - 105,000
     - 1.996
   * - 05 timing-driven placement
     - 8ca63fa
     - placement
     - -3.25
     - -460.7
     - not timed
     - not routed
     - none routed
     - 95,405 placed
     - 1.63
   * - 06 rebuffer chains
     - e59a5db
     - placement
     - -3.59
     - -324.0
     - not timed
     - not routed
     - none routed
     - 95,000 placed
     - 1.62
   * - 07 clock tree trials
     - bec7da1
     - clock tree, no repair
     - not judged
     - not judged
     - not judged
     - not routed
     - none routed
     - as run 04
     - as run 04
   * - 08 placement within the bar
     - 895d5f8
     - placement
     - -0.07
     - -0.70
     - not timed
     - not routed
     - none routed
     - 83,059 synthesized
     - 1.356 synthesized, 1.607 placed
   * - 09 placement of the current RTL
     - 000b1f9
     - placement
     - 0.00
     - 0.00
     - not timed
     - not routed
     - none routed
     - 82,866 synthesized, 88,455 placed
     - 1.352 synthesized, 1.600 placed
   * - 10 clock tree on run 09
     - 9e58004
     - clock tree and repair
     - -0.70
     - -39.29
     - -0.903
     - not routed
     - none routed
     - 96,426 placed
     - 1.62 placed
   * - 11 CI trial, ties per pin
     - 4c6e5f9
     - placement (global route of run 10 stopped)
     - -0.00
     - -0.00
     - not timed
     - not converged after 30 min (run 10's database)
     - none routed
     - 99,300 placed
     - 1.68 placed
   * - 12 tree and route trial
     - 43b2699
     - clock tree and repair; global route stopped
     - -0.56
     - -17.95
     - -0.902
     - not converged after 20 min
     - none routed
     - run 11's and the tree's, not counted
     - not measured
   * - 13 gate copies and balancing (trials)
     - 2d0a4a9
     - clock tree, no repair
     - not judged
     - not judged
     - not judged
     - not routed
     - none routed
     - as run 14
     - as run 14
   * - 14 east channel, tree and repair
     - 2d0a4a9
     - clock tree and repair
     - -2.27
     - -226.33
     - 0.05 (2,481 hold buffers)
     - 2,216 before the channel (stopped trials)
     - none routed
     - 1,490 + 124 gate copies, 2,713 delay cells
     - 2.12 (58% with macros)
   * - 15 first global route
     - 2d0a4a9
     - global route, antennas, fill
     - -6.16
     - -1,566
     - -0.72 (slow corner)
     - 0
     - none routed
     - 311,671 with fill
     - as run 14
   * - 16 padded placement
     - 11e8e46
     - global route, antennas, fill
     - -7.85 (-1.69 after the tree)
     - -1,796 (-150 after the tree)
     - -0.65 (slow corner)
     - 0
     - detailed route stopped
     - 114,189 (78,498 logic)
     - 2.13 (57.9% with macros)
   * - 17 first detailed route
     - 2d0a4a9
     - detailed route, first iteration
     - as run 15
     - as run 15
     - as run 15
     - 0
     - 71,676 router markers after the first iteration; no database saved
     - as run 15
     - as run 15
   * - 18 global-route settings
     - 3766858
     - global route, repair, antennas, fill
     - -8.43 (-4.50 before antennas)
     - -1,383 (-913 before antennas)
     - see run 19
     - 0
     - see run 19
     - as run 16
     - as run 16
   * - 19 first routed database
     - 3766858
     - detailed route, GDS, whole sign-off run
     - -13.37 (sign-off, slow corner)
     - -4,238 (sign-off)
     - -0.30 (fast corner)
     - 0
     - 0 router violations; 43 antenna nets
     - 114,778 (78,498 logic)
     - 2.13 (57.9% with macros)
   * - 20 refitted core
     - 4bf317b
     - detailed route and one antenna round; no database saved
     - -3.67 (global routes)
     - -252 (global routes)
     - not timed after routing
     - 0 (13 extra iterations)
     - 0 router violations; 53 antenna nets, then 4 after one round
     - not counted
     - 3.39 (52.5% with macros, global routes)
   * - 21 carry-save multipliers
     - aacf219
     - detailed route, GDS, sign-off subset
     - -0.574 (sign-off, slow corner; -1.10 on the global routes)
     - -11.89 (sign-off; -40 on the global routes)
     - -0.165 (sign-off, slow corner)
     - 0 (5 extra iterations)
     - 0 router violations; 53 antenna nets (no antenna round)
     - 116,487 (82,982 logic)
     - 1.98 (50.1% with macros)
   * - 22 loop shift, hold on the routes
     - 0173450
     - detailed route, GDS, sign-off subsets
     - -1.096 (sign-off, slow corner; -1.06 on the global routes)
     - -20.37 (sign-off; -32.95 on the global routes)
     - -0.077 (sign-off, fast corner)
     - 0 (5 extra iterations)
     - 0 router violations; 83 antenna nets (no antenna round)
     - 118,325 (83,209 logic)
     - 1.389 (synthesized)
   * - 23 Gardner loop shift
     - 334801c
     - global route
     - -1.42 (global routes)
     - -48.65 (global routes, 96 endpoints)
     - -0.07 (global routes, after repair)
     - 0 (6 extra iterations)
     - not routed
     - 88,093 synthesized
     - 1.391 (synthesized)
   * - 24 integrator select, one carry-save sum
     - f1729d2
     - detailed route, GDS, sign-off subsets
     - -1.886 (sign-off, slow corner; -0.80 on the global routes)
     - -116.7 (sign-off; -48.93 on the global routes)
     - -0.143 (sign-off, slow corner)
     - 0 (5 extra iterations)
     - 0 router violations; 54 antenna nets (no antenna round)
     - 119,103 (83,724 logic)
     - 1.398 (synthesized)
   * - 25 ECO with the router fix (run 24's routes)
     - 9dc2bce (ECO at 10% repair margins)
     - ECO, GDS, sign-off subset
     - -0.416 (sign-off, slow corner)
     - -6.148 (sign-off)
     - +0.077 (sign-off)
     - ECO only
     - 0 router violations; 3 antenna nets
     - not counted
     - not counted
   * - 26 ECO, repair limits at half (run 24's routes)
     - 9dc2bce (before the ECO's own antenna rounds)
     - stopped in its first antenna round (GRT-0232); no database saved
     - -0.287 (the ECO's STA after repair)
     - not recorded
     - +0.100 (the ECO's STA)
     - ECO only
     - 0 router violations before the antenna round
     - not saved
     - not saved
   * - 27 second ECO round (run 25's database)
     - 9dc2bce
     - ECO, GDS, whole sign-off
     - -0.222 (sign-off, slow corner)
     - -1.535 (sign-off, 9 endpoints)
     - +0.067 (sign-off)
     - ECO only
     - 0 router violations; 0 antenna nets; drc passes
     - 120,874 (83,724 logic)
     - 2.037 (sign-off's cell area)
   * - 28 third ECO round (run 27's database)
     - fa53890
     - ECO, GDS, whole sign-off
     - met (sign-off, every mode and corner)
     - 0
     - met (sign-off)
     - ECO only
     - 0 router violations; 0 antenna nets; drc passes
     - 121,011 (83,724 logic)
     - 2.039 (sign-off's cell area)
   * - 29 clock distribution by script (run 24's placement)
     - 5b35b62 to 36f7ecf (tree trials t1 to t7)
     - route; sign-off before the ECO
     - -2.470 (sign-off, slow corner, before the ECO)
     - -25.93 (sign-off, 48 endpoints)
     - met (sign-off)
     - 0
     - 0 router violations; antenna passes
     - 118,707 (86,564 logic)
     - not counted
   * - 30 per-stream gates and the clock distribution (new RTL)
     - c89b78b (tree stage), 4c18794 (global and detailed route)
     - route; whole sign-off before the ECO
     - -1.024 (sign-off, slow corner, before the ECO)
     - -114.9 (sign-off, 179 endpoints)
     - +0.070 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 119,288 (86,949 logic)
     - 2.027 (sign-off's cell area)
   * - 31 new ECO on run 30's placement (test bed)
     - 1dc9940 (tree), 7fb3cbd (ECO)
     - first ECO round's detailed route; stopped when the machine was
       replaced
     - +0.094 (the ECO's STA after repair)
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not counted
     - not counted
   * - 32 sized distribution and lane gates
     - 80c6297 (synthesis), 2f26596 (tree and global route)
     - detailed route; stopped when the machine was replaced
     - -0.83 (global route, flow's estimate)
     - -50 (global route)
     - not recorded
     - not recorded
     - not reached
     - not counted
     - not counted
   * - 33 make signoff on a clean clone (runs/r33_signoff.rst)
     - d67e648
     - first ECO round; the second round's extraction fails on 322 nets
       without wire or with partial wire
     - +0.124 (the ECO's STA after repair)
     - 0.0 (the ECO's STA)
     - +0.100 (the ECO's STA)
     - 0
     - 0 router violations; sign-off not reached
     - 89,015 synthesized
     - not counted
   * - 34 make signoff with the ECO's routing mended (runs/r34_signoff.rst)
     - 00e414a to the detailed route, b53bec8 for the ECO and sign-off
     - whole sign-off on ECO round 2; SIGNOFF PASS after the two stale pending rows were removed (run again with --record at e111107)
     - +0.185 (sign-off, func and mbist, slow corner); -0.03 by the flow's
       timing, which reads the kit's Liberty with its pin capacitance ranges
     - -0.05 (flow's extraction)
     - +0.063 (sign-off, shift, fast corner)
     - 0
     - 0 router violations; 0 markers from the kit's deck
     - 89,015 synthesized, 123,547 in the layout
     - not counted
   * - 35 the clock balance takes the late units down (runs/r35_signoff.rst)
     - 08d3044 for the ECO, 05e6554 for the sign-off and scripts
     - make signoff with --record: SIGNOFF PASS, every own target met
     - +0.046 (sign-off, func and mbist, slow corner); -0.17 by the flow's
       timing, which reads the kit's Liberty with its pin capacitance ranges
     - -0.50 (flow's extraction)
     - +0.063 (sign-off, shift, fast corner)
     - 0
     - 0 router violations; 0 markers from the kit's deck
     - 89,015 synthesized, 123,515 in the layout
     - not counted
   * - 36 clock power recovery (runs/r36_clock_power.rst)
     - 6075ec5 to the detailed route; 68f7218 and 617ed03 for the ECO
     - final database at 617ed03, whose sign-off was stopped
     - -1.62 after the detailed route, -1.83 after the first ECO round at
       68f7218 and -0.29 at 617ed03, with 0.85 ns of clock latency spread
       (flow's extraction)
     - -104, -74 and -3.5 (flow's extraction)
     - +0.100 (flow, after hold repair)
     - 0
     - 0 router violations; sign-off not reached
     - 89,015 synthesized
     - not counted
   * - 37 ECO balance: trunk, H-tree and misestimated nets left as routed (runs/r37_eco_balance.rst)
     - 5e87f63
     - second ECO round; stopped in its routing
     - -1.39 after the first ECO round (flow's extraction); clock latency
       spread 0.90 ns
     - -2.35 (flow's extraction)
     - not timed
     - 0
     - 0 router violations; sign-off not reached
     - 89,015 synthesized
     - not counted
   * - 38 ECO balance at a 0.60 ns budget (runs/r37_eco_balance.rst)
     - d2029be
     - final database; sign-off refused --release with --record
     - -0.37 after the first ECO round (flow's extraction); insertion
       delay 3.67 ns and skew 1.11 ns on the final database (make
       targets' script), both missed
     - -0.83 (flow's extraction)
     - not timed
     - 0
     - 0 router violations; sign-off not run
     - 89,015 synthesized
     - not counted
   * - 39 ECO balance: one round of delay cells a round (runs/r37_eco_balance.rst)
     - e696acd
     - final database; sign-off with --record: SIGNOFF PASS, setup
       +0.206 ns, hold +0.009 ns; the project's skew target missed
     - -0.44 after the first ECO round (flow's extraction); clock latency
       spread 0.82 ns; insertion delay 3.31 ns and skew 0.81 ns on the
       final database (make targets' script), skew missed
     - -5.71 (flow's extraction)
     - not timed
     - 0
     - 0 router violations; DRC and LVS pass in the sign-off
     - 89,063 synthesized
     - not counted
   * - 40 repairs of release 1.0 on release 1.0's distribution (runs/r40_repairs.rst)
     - e8261e9 (layout), 26e4b9d (sign-off)
     - final database; make signoff with --record: SIGNOFF FAIL, slack
       failed by one shift-mode hold endpoint (-0.003 ns at the fast
       corner)
     - -0.50 at the global route; +0.393 at sign-off (extracted);
       insertion delay 3.39 ns and skew 0.69 ns on the final database
     - -6.75 at the global route
     - -0.003 (shift, fast corner) at sign-off
     - 0
     - 0 router violations; DRC and LVS pass in the sign-off
     - 88,948 synthesized
     - 2.087
   * - 41 release 1.1: run 40's layout with the shift-hold ECO stage, from an empty build (runs/r41_release.rst)
     - 87dbaa7 (layout), ebeeb66 (sign-off)
     - final database; make signoff with --record: SIGNOFF PASS (29
       passed)
     - -0.50 at the global route; +0.393 at sign-off (extracted);
       insertion delay 3.39 ns and skew 0.68 ns on the final database
     - -6.75 at the global route
     - +0.077 (shift, fast corner) at sign-off
     - 0
     - 0 router violations; DRC and LVS pass in the sign-off
     - 88,948 synthesized
     - 2.088
   * - 42 release 1.2: the pairing grid, weight leak and lock reference, from an empty build (runs/r42_release.rst)
     - 318a01a (layout to the second ECO round), 9ae7019 (shift-hold stage and sign-off)
     - final database; make signoff with --record: SIGNOFF PASS (29
       passed), after a first sign-off that failed the slew of one SRAM
       input; make power-shares failed at the workload window
     - -0.78 at the global route; +0.275 at sign-off (extracted);
       insertion delay 3.25 ns and skew 0.68 ns on the final database
     - -58.5 at the global route
     - +0.081 (shift, func and mbist, fast corner) at sign-off
     - 0
     - 0 router violations; DRC and LVS pass in the sign-off
     - 91,226 synthesized
     - 2.102
   * - 43 release 1.2: the grid on the leading members and the leak that stops below a level of 5632, from an empty build (runs/r43_release.rst); seventh start after six stopped on their paths
     - b5fc1a4 (RTL of 1114bd9; layout to the second ECO round), 11ab258 (shift-hold stage with clock-pin buffers, and sign-off)
     - final database; make signoff with --record: SIGNOFF PASS (29
       passed), after a first sign-off that failed the clock slew of one
       JTAG synchronizer flop; make targets misses the skew (0.75 ns)
     - -0.73 at the global route; +0.022 at sign-off (extracted);
       insertion delay 3.31 ns and skew 0.75 ns on the final database
     - -59.5 at the global route
     - +0.109 (shift, fast corner) at sign-off
     - 0
     - 0 router violations; DRC and LVS pass in the sign-off
     - 92,757 synthesized
     - 2.139
   * - 44 release 1.2: the timing loop's gain, the weak antennas' leak and floor, and the replay only after an antenna fell, from an empty build (runs/r44_release.rst)
     - 501198c (layout to the GDS), 44defcd (sign-off and scripts); the setup stage of commit 2764e7a on a copy and in the build
     - final database; make signoff with --record: SIGNOFF FAIL (29
       passed, slack failed); make targets passes (skew 0.64 ns)
     - -0.80 at the global route; -0.074 at sign-off (extracted);
       +0.128 after the setup stage's trial; insertion delay 3.19 ns
       and skew 0.64 ns on the final database
     - -51.0 at the global route
     - +0.077 (shift, fast corner) at sign-off
     - 0
     - 0 router violations; DRC and LVS pass in the sign-off
     - 98,441 synthesized
     - 2.239
