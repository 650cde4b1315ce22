Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup
at SS in func mode, and hold is the worst hold slack of the corners the run
loaded. Records of the decisive runs are in the numbered files beside this
one. Timing rests on the fakeram models, which have a typical view only, so
every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, commit 014d419
     - line_pair
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,803 (10,279 cells)
     - 01
   * - b644f06, 106.38 um
     - line_pair
     - detailed placement
     - 0
     - 0
     - -5.2 before the tree
     - 0 (trial)
     - -
     - 1,915
     - 02
   * - trial tree, b644f06
     - line_pair
     - clock tree
     - -52.7 (SE pins of the clock gates)
     - -
     - +10
     - -
     - -
     - 1,934
     - 02
   * - 27ee523, 108.54 um, scan
     - line_pair
     - global route
     - -6.6
     - -11.6
     - +10
     - 0
     - -
     - 2,700
     - 03
   * - 27ee523, 8 threads
     - line_pair
     - final (GDS)
     - 0 (worst +3.33)
     - 0
     - no violation
     - 0
     - 0 router markers
     - 8,383 with macros
     - 05
   * - stand-in view, 2c20902
     - txenc
     - detailed placement
     - -25.0
     - -32.8
     - +21.7
     - 0 (trial)
     - -
     - top logic only
     - 04
   * - partition views from 4_cts, 2c20902
     - txenc
     - detailed placement
     - -37.6
     - -71.2
     - +21.9
     - 0 (trial)
     - -
     - 20,981 cells, top logic only
     - 04
   * - partition views from 6_final, d9e13ed
     - txenc
     - clock tree (trial)
     - -95.4 (scan inputs of the south partitions)
     - -212.4
     - +6.7
     - -
     - -
     - top logic only
     - 07
   * - denser M5 straps, bffec48
     - line_pair
     - final (GDS), full sign-off
     - -9.3 (sign-off)
     - -25.9
     - +3.3 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,701.5
     - 08
   * - top scan and tree, e736b07
     - txenc
     - clock tree
     - +6.2
     - 0
     - +6.1 (SS)
     - 0 (trial)
     - -
     - 18,299 cells, 2,921 um2, top logic only
     - 09
   * - timing ECO, 62f0176
     - line_pair
     - ECO reroute, four attempts stopped
     - -5.0 before repair (flow's extraction)
     - -
     - +3.3 before repair
     - -
     - 504 to 2,359 router violations
     - up to 53 hold buffers added
     - 10
   * - routed top, e736b07 and 9d54e53
     - txenc
     - final (GDS), full sign-off
     - -21.8 (sign-off; flat -21.8)
     - -21.8
     - -3.1 (sign-off, FF; flat -13.9)
     - 0
     - 0 router violations, drc pass
     - 2,950.3, top logic only
     - 11
   * - third route, margins and port registers, c843450
     - line_pair
     - final (GDS), sign-off of the base variant
     - +2.4 (sign-off)
     - 0
     - +4.8 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,687.8
     - 12
   * - ECO stage with full reroute, 4f5fdc0
     - line_pair
     - ECO (flow variant eco), full sign-off
     - +19.5 (sign-off)
     - 0
     - +7.0 (sign-off, FF)
     - -
     - 0 router violations, drc pass
     - 2,688.7
     - 12
   * - ECO splitting fanout above 32, 65bae7a
     - line_pair
     - ECO (flow variant eco2), not kept
     - -28.7 (flow)
     - -
     - -
     - -
     - 0 router violations
     - 294 buffers added
     - 12
   * - every port register at its pin, c843450
     - txenc
     - global route (trial), stopped
     - -
     - -
     - -
     - not converged after 23 extra iterations
     - -
     - top logic only
     - 13
   * - rebuilt on the ECO's views, 65bae7a
     - txenc
     - final (GDS), full sign-off
     - +16.6 (sign-off; flat +16.6)
     - 0
     - +2.4 (sign-off, FF; flat -0.1)
     - 0
     - 0 router violations, drc pass
     - 3,080.2, top logic only
     - 13
   * - fanout limit 32 at placement repair, 4b06ae3 (variant fo)
     - line_pair
     - global route (trial)
     - +15.7
     - 0
     - +10.0
     - 0
     - -
     - 2,770.3
     - 14
   * - CTS_CLUSTER_DIAMETER 50 (variant cd)
     - txenc
     - clock tree (trial), not kept
     - -
     - -
     - -
     - -
     - -
     - clk_up leaf still 112.5 um wide
     - 14
   * - clk_up leaves split at 25 um (variant sl)
     - txenc
     - final (GDS), sign-off of clocks, slack, electrical
     - +35.3 (sign-off)
     - 0
     - +2.5 (sign-off, FF)
     - 0
     - 0 router violations
     - electrical failed: 328.3 ps at SS on 2 pins
     - 14
   * - closing run, 4b06ae3
     - line_pair
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +3.9 (sign-off)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,715.6
     - 14
   * - closing run, first top, 7ad863b
     - txenc
     - detailed route, stopped
     - +20.9 (global route)
     - 0
     - +9.5 (global route)
     - 0
     - -
     - 334 ps of slew at 16 clock-gate pins
     - 14
   * - closing run, top, 25b5155
     - txenc
     - final (GDS), full sign-off, SIGNOFF FAIL
     - -22.2 (sign-off, up_out[201])
     - -22.2
     - -0.96 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,065.4, top logic only
     - 14
   * - first top of record 15, c1aea7d
     - txenc
     - final (GDS), full sign-off without --record, SIGNOFF FAIL
     - +24.3 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,286.3; slew 330 ps on a channel net, clock slew 78.6 ps
     - 15
   * - trial fd, 7df794a
     - txenc
     - final (GDS), full sign-off without --record, 28 passed, record failed
     - +30.9 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,391.8
     - 15
   * - closing run, ee47bc1
     - line_pair
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +3.9 (sign-off)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,715.6
     - 15
   * - closing run, top, 7df794a
     - txenc
     - final (GDS), full sign-off, SIGNOFF PASS
     - +30.9 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,391.8
     - 15
   * - trial t4, 1.1 placement
     - line_pair
     - global route
     - +14.6
     - 0
     - +10.3
     - 0
     - -
     - 2,562.4 (flow); clock slew 27.2 ps at TT (estimate); 383 hold buffers on SI
     - 16
   * - trial t6, from the floorplan
     - line_pair
     - global route
     - +1.8
     - 0
     - +5.4
     - 0
     - -
     - 2,637.5 (flow); 417 hold buffers on SI, 234 spares
     - 16
   * - trial t5, from the floorplan
     - txenc
     - global route
     - +22.4
     - 0
     - +13.1
     - 0
     - -
     - 3,386.3 (flow); 261 hold buffers on SI, 274 spares
     - 16
   * - trial t7, from the floorplan
     - txenc
     - global route
     - +17.8
     - 0
     - +12.9
     - 0
     - -
     - 3,438.1 (flow); 80-ps partition inputs; 265 hold buffers on SI
     - 16
   * - closing run, 6f73537, ECO round 1
     - line_pair
     - ECO (flow variant eco), full sign-off, SIGNOFF FAIL (slack)
     - -34.0 (sign-off)
     - -144.5 (11 endpoints)
     - +10.1 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,575.7
     - 16
   * - second clone, 77877f8, ECO round 2
     - line_pair
     - ECO round 2 (threshold-voltage swaps), full sign-off, SIGNOFF PASS
     - +14.4 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,575.7; clock slew 28.5 ps at TT
     - 16
   * - closing run, top built at 6f73537, signed off at 77877f8
     - txenc
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +35.1 (sign-off)
     - 0
     - +8.5 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,256.8; 281 hold buffers on SI
     - 16
   * - trial p1, clock buffers BUFx4f, BUFx8, BUFx12f, from record 16's placement
     - line_pair
     - global route
     - +15.0
     - 0
     - +10.2
     - 0
     - -
     - 2,502 (flow); clock network 1.555 mW; 17 hold buffers at global route
     - 17
   * - trial p2, BUFx4f, BUFx6f, BUFx8, root BUFx12f
     - line_pair
     - global route
     - +13.6
     - 0
     - +10.1
     - 0
     - -
     - clock network 1.710 mW; skew 113.2 ps at TT
     - 17
   * - trial p3, BUFx8 only
     - line_pair
     - global route
     - +15.0
     - 0
     - +10.0
     - 0
     - -
     - clock network 1.568 mW; skew 87.1 ps at TT
     - 17
   * - trial p4, p1 and delay-cell downsizing
     - line_pair
     - global route
     - +7.8
     - 0
     - -
     - 0
     - -
     - 404 delay cells on scan links, 174 of them HB4xp67
     - 17
   * - trial q1, clock buffers BUFx4f, BUFx8, BUFx12f
     - txenc
     - global route
     - +20.1
     - 0
     - +14.8
     - 0
     - -
     - clock network 3.545 mW (4.307 mW with BUFx24)
     - 17
   * - trial q2, q1 and delay-cell downsizing
     - txenc
     - global route
     - -
     - -
     - -
     - -
     - -
     - 224 of 284 delay cells on scan links made smaller
     - 17
   * - closing run, 865e083, ECO round 1
     - line_pair
     - ECO round 1 (flow variant eco1), every net routed again
     - +13.1 (flow, before routing)
     - 0
     - +11.0 (flow, before routing)
     - 0
     - 0 router violations
     - 9 threshold-voltage swaps, 12 hold buffers
     - 17
   * - closing run, 865e083, ECO round 2
     - line_pair
     - ECO round 2 (6 threshold-voltage swaps), full sign-off, SIGNOFF PASS
     - +9.2 (sign-off)
     - 0
     - +13.2 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,431.0; 408 hold buffers on SI; clock slew 32.5 ps at TT; 50.917 mW
     - 17
   * - closing run, 865e083
     - txenc
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +43.4 (sign-off)
     - 0
     - +12.2 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,165.2; 358 hold buffers on SI; 250.028 mW
     - 17
   * - release 1.3 partition, e497457 and later
     - line_pair
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +10.5 (sign-off)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,419.3; 420 hold buffers on SI; 50.811 mW
     - 18
   * - top, 12 um channels, output stage at 100 um
     - txenc
     - global route, failed (GRT-0116)
     - -
     - -
     - -
     - 228
     - -
     - -
     - 18
   * - top, 12 um channels, output stage spread 60 to 100 um
     - txenc
     - global route, failed (GRT-0116)
     - -
     - -
     - -
     - 480
     - -
     - -
     - 18
   * - top, 12 um channels, output stage at 80 um
     - txenc
     - global route, stopped
     - -
     - -
     - -
     - over 2,000
     - -
     - -
     - 18
   * - release 1.3 top, 14 um channels
     - txenc
     - ECO (flow variant eco), full sign-off, SIGNOFF FAIL (rtl)
     - +40.3 (sign-off)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,130.6; 348 hold buffers on SI; 249.592 mW
     - 18
   * - top trial, 12 um channels, ae95e7c RTL
     - txenc
     - detailed route
     - +19.6 (global route)
     - 0
     - +20.0 (global route)
     - 0 (6 extra iterations)
     - 0 router violations
     - -
     - 19
   * - make signoff, 3063ac5
     - line_pair
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +10.5 (sign-off)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,419.3; 420 hold buffers on SI; 50.811 mW
     - 19
   * - make signoff, 3063ac5, 12 um channels
     - txenc
     - ECO (flow variant eco), full sign-off, SIGNOFF FAIL (gatesim)
     - +5.8 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,130.4; 325 hold buffers on SI; 249.671 mW
     - 19
   * - make signoff, 97cd44f (arming change, not landed)
     - line_pair
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +14.6 (sign-off)
     - 0
     - +11.1 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,448.2; 50.858 mW
     - 19
   * - make signoff, 97cd44f (arming change, not landed)
     - txenc
     - global route, failed (GRT-0116)
     - -
     - -
     - -
     - 5,623
     - -
     - -
     - 19
   * - synthesis of eight arming variants, then bd1f57a
     - line_pair, txenc
     - synthesis; bd1f57a's netlists equal to record 19's
     - -
     - -
     - -
     - -
     - -
     - 2,419.3 and 3,130.4 at sign-off, as record 19
     - 20
   * - make signoff, 11b000d
     - line_pair
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +10.5 (sign-off)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 2,419.3; 420 hold buffers on SI; 50.811 mW
     - 20
   * - make signoff, 11b000d, assertion arming
     - txenc
     - ECO (flow variant eco), full sign-off, SIGNOFF PASS
     - +5.8 (sign-off)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 3,130.4; 325 hold buffers on SI; 249.671 mW
     - 20
