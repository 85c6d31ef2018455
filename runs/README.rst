Runs
====

One row for each run that reached a stage worth recording. Times are
slow-corner figures with 5% OCV and 0.33 ns setup uncertainty, from the
flow's own reports (``build/flow/reports/``) unless a row says otherwise.
Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - synth-1, platform area script
     - 803ae6e
     - synthesis; size check FAIL (97,745 of at most 96,000 cells)
     - 
     - 
     - 
     - 
     - 
     - 1.457
   * - place-1, padded, density 0.62
     - 803ae6e
     - detailed placement, failed (DPL-0017)
     - 
     - 
     - 
     - 
     - 
     - 2.091 placed
   * - place-2, default ABC, no regions
     - 45d9a3c
     - setup repair, stopped at -9.915 ns
     - -9.915
     - -21,066
     - 
     - not run
     - not run
     - 1.42 placed
   * - place-3, stall registered, prefix adders, scan stitched
     - 128ccba
     - detailed placement with timing repair
     - -0.941 (clk_core +0.380)
     - -0.941
     - -0.595 (before the clock tree)
     - not run
     - not run
     - 1.604
   * - place-4, wedge setup operands registered, two-stage pick
     - 1f5ad2e
     - detailed placement with timing repair
     - -1.193 (clk_core +0.114)
     - -1.193
     - -0.584 (before the clock tree)
     - not run
     - not run
     - 1.73
   * - place-5, scan_in setup left to shift
     - f6f8b7f
     - detailed placement with timing repair
     - +0.115 (clk_core +0.114)
     - 0
     - -0.584 (before the clock tree)
     - not run
     - not run
     - 1.73
   * - cts-1, first clock tree trial
     - 16ec155
     - clock tree with setup and hold repair (not finished)
     - -5.155
     - -789.6
     - -3.883
     - not run
     - not run
     - 1.95
   * - cts-2, tree buffers put on rows before legalizing
     - 4f8095f
     - clock tree with setup and hold repair
     - -4.195
     - -9.1
     - -1.666
     - not run
     - not run
     - 
   * - r1, reset from the last stage, scan_out gated, stages split
     - 662fb1c
     - clock tree; global route stopped in its extra rounds
     - +0.081
     - 0
     - -1.854 (disp_data, both corners in one session)
     - 35,922 after three rounds (probe)
     - not run
     - 
   * - r1 routed, sign-off trial
     - ba7daa5
     - detailed route (no marker), GDS, whole sign-off run
     - -11.766 (sign-off, func, slow)
     - -1,515 (994 endpoints)
     - -1.206 (sign-off, func, fast)
     - 0 (TopMetal1 for signals)
     - 0 router markers
     - 
   * - r2, supply pads fixed, repair at global route, antennas after routing
     - ba7daa5 (to the tree), d195b88 (routing)
     - GDS with seal ring and fill, whole sign-off (FAIL, 23 of 30 checks pass)
     - -4.773 (sign-off, func, slow)
     - -490.5 (510 endpoints)
     - -0.336 (sign-off, func, fast)
     - 0
     - 0 router markers; 272 DRC markers (one fill rule)
     - 1.862

   * - r2 ECO: clock leaves moved, hold cells out, repair on estimated wires, routed again
     - the ECO scripts as committed with this row, on r2's routed database
     - detailed route, no antenna round (repair_antennas crashed); no GDS; sign-off timing and antenna groups only
     - -5.763 (flow's extraction, both corners)
     - -185.0
     - -1.374 (flow's view, both corners in one session)
     - 0 at global route
     - 0 router markers
     - 
   * - r3: per-element synthesis, far leaves moved in the tree stage, repair on the router's wires
     - f63e576 (the sign-off at 763a63c, with ``--record``)
     - detailed route, GDS from ``final.def``; whole sign-off; no ECO
     - -5.610 (sign-off); -4.145 (flow's nominal extraction)
     - -376 (sign-off)
     - -0.498 (sign-off, fast)
     - 2 at the first global route, 0 after repair
     - 0 router markers
     - 
   * - r4: TopMetal1 and corner factors in the estimates, repair before the first route, SRAM output diodes
     - ae742e1 (global route restarted from the first route); ``make route`` at c88f791
     - detailed route clean (0 violations); the second after the antenna diodes unfinished
     - -4.307 (router's wires, end of global route)
     - -69.1
     - -0.475 (fast, before the last legalization)
     - 5 after repair (the restart's second route)
     - 0 after the first route; 347 after the ninth pass of the second
     - 
   * - r5: r4's placement, register tree balanced after the leaf move
     - ed7cd37
     - global route
     - -3.602 (router's wires)
     - -84.4
     - -0.533 (fast, clk_core; stage report)
     - 7 after repair
     - not run
     - 
   * - r6: no hold repair at the tree stage, antennas at global route
     - 2d0f4a9
     - global route, stopped in its hold repair (9,356 endpoints, first
       pass unfinished after 60 minutes)
     - -6.410 (first global route)
     - -648.7
     - -5.127 (before the hold repair)
     - 0 (first route)
     - not run
     - 
   * - r7: clock trunk, local trees by the tree builder
     - 23c57b6
     - tree stage
     - +0.051 (placement estimates)
     - 0
     - -4.515 (no hold repair at this stage)
     - not run
     - not run
     - 
   * - r8: clock trunk, bank 5/6 channel tree by script
     - a28300c
     - global route, stopped in its hold repair after 110 minutes to free
       the machine (first route -4.934 ns, TNS -206.8 ns, 1 overflowed
       edge)
     - -4.934 (first global route)
     - -206.8
     - -3.847 (before the hold repair)
     - 1 (first route)
     - not run
     - 
   * - r9: r8's tree, TopMetal1 at full capacity, critical nets kept
       short
     - 199fca5
     - global route; detailed route stopped at 23 violations after 13
       passes (2 h 47 min)
     - -0.775 (router's wires; -0.084 apart from one union-only path)
     - -15.0
     - -3.120 (flow SDC, after 94 hold cells)
     - 0
     - not yet
     - 
   * - r10: hold at its causes (scan_en delay, union-only path out of the
       flow's SDC), clock nets split before balancing
     - 58ed68a
     - global route
     - -0.181 (router's wires, 12 endpoints)
     - -0.7
     - -3.025 (display outputs, flow SDC with both corners; 15 endpoints
       in all)
     - 0
     - not run
     - 
   * - r10 routed: detailed route (20 passes), first ECO, GDS, sign-off
     - 558d185 (route), 0400f52 (ECO, GDS, sign-off)
     - sign-off; LVS fails (5 shorts), DRC and gate-level simulation unfinished when recorded
     - -1.693 (sign-off, 41 endpoints); -2.405 after the detailed route
     - -26.26 (sign-off); -39.0 after the detailed route
     - -0.180 (sign-off; 2 to 12 endpoints a corner)
     - 0
     - 1 router marker after the detailed route, 458 after the ECO; sign-off routing check 63 shorts
     - 1.874 (68.1% of the free core)
   * - r11g: r10's tree, clock tree's inner nets on Metal4 to
       TopMetal1, antenna diodes only (trial, taken back)
     - 28076b3
     - global route (52 minutes)
     - -2.117 (router's wires, 4 groups)
     - -5.5
     - 
     - 0
     - not run
     - 
   * - r12g: r10's tree, clock tree's inner nets on TopMetal1 and
       TopMetal2 (trial, taken back)
     - c49862f
     - first global route; stopped in the hold repair
     - -1.804 (first route)
     - -39.8
     - 
     - 
     - not run
     - 
   * - r11e: ECO in rounds on r10's detailed route, first round
     - 4a08e13
     - ECO round 1 (2 h 27 min); stopped in round 2
     - -7.979 (extraction; delay cells used as fanout buffers)
     - -604.0
     - -0.184 (7 endpoints)
     - 
     - 23 router markers; 131 antenna nets
     - 
   * - r13g: r10's tree, the clock trunk routed first on its empty-chip
       guides
     - 5bb2420
     - global route (47 minutes); its closing figures withdrawn (estimate
       over 21,676 of 103,153 nets); detailed route stopped in its first
       pass (DRT-1231, 75 pins without an access point)
     - +0.594 withdrawn (first route -2.501)
     - withdrawn (first route -45.2)
     - withdrawn
     - 0
     - not reached
     - 
   * - r11i: ECO round 1 on r10's route with the delay-cell fix
     - 90c5684
     - ECO round 1 (1 h 58 min); the sign-off's slack, electrical,
       antenna and clocks checks only
     - -4.145 (sign-off checks, 124 endpoints)
     - -110.2 (sign-off checks)
     - -0.186 (2 to 6 endpoints a corner); recovery -2.183 (shift)
     - 
     - 58 router markers; 130 antenna nets
     - 
   * - r11j: ECO on r10's route, only the nets without wires routed
       (a scratch copy at three threads)
     - 9661e25
     - ECO route (1,896 nets, 79,805 guides), stopped by hand
     - 
     - 
     - 
     - 
     - not reached
     - 
   * - r14: r10's tree, the trunk's guides from the empty chip
     - f0ed32d
     - global route (38 minutes, -0.181 ns, TNS -0.696 ns); detailed
       route (2 h 26 min beside r11k); register clock spread 0.430 ns
       slow, 0.160 ns fast
     - -3.357 (route's extraction)
     - -42.5
     - -0.275 (9 endpoints)
     - 0
     - 6 router markers; 419 antenna nets
     - 
   * - r14 ECO, round 1 (eight passes)
     - d7e881e
     - ECO round 1 (2 h); not signed off
     - -7.447 (flow, round's extraction)
     - -73.8
     - -0.026 (2 endpoints)
     - 
     - 1,759 router markers; 95 antenna nets; 390 slew, 99 capacitance
     - 
   * - r16: r14's tree, wire load per layer measured on r14's route
     - 46a0228
     - global route (56 min, -1.099 ns, TNS -2.941 ns); detailed route
       (2 h 50 min, 21 passes); sign-off's slack, electrical, antenna
       and clocks checks on the route stage
     - -0.257 (sign-off, 3 endpoints)
     - -0.421 (sign-off)
     - -2.947 (shift, vid_data[0]); not yet repaired
     - 0
     - 1 router marker; 378 antenna nets; 202 slew, 72 capacitance
     - 
   * - r16 ECO, round 1 (eight passes)
     - 46a0228
     - ECO round 1 (1 h 09 min)
     - +0.145 (flow, round's extraction)
     - 0
     - -0.508 (2 endpoints)
     - 
     - 777 router markers; 37 antenna nets; 102 slew, 39 capacitance
     - 
   * - r15: new chain at the present flow, to the global route
     - a40d9db (to the tree), 746beb1
     - global route (76 min beside r16's route): -2.202 ns, TNS
       -29.44 ns, 91 removal delay cells; not routed
     - -2.202 (global route)
     - -29.44
     - +0.051 at the repair
     - 0
     - not reached
     - 
   * - r16 ECO, round 2, and the sign-off
     - 46a0228 (ECO stage of 6ec8a2b); sign-off f0c20eb
     - ECO round 2 (43 min), GDS, sign-off (2 h 27 min; SIGNOFF FAIL, 22 passed; drc failed; routing, antenna, lvs, slack, electrical open)
     - +0.429 (sign-off)
     - 0 (sign-off)
     - -0.108 (shift, fast, 2 endpoints); func -0.067 (1)
     - 
     - 304 router markers; routing check 173 shorts and spacing; LVS 54 shorts; 7 antenna nets; 61 slew, 11 capacitance at slow
     - 1.890 (105,531 cells)
   * - r16b: r16's ECO rounds 3 and 4 (a copy of r16's folder)
     - 46a0228 (ECO stage of 41453fe; round 4 of 076b9f7)
     - ECO round 3 (48 min, end iteration 8), rounds 4 and 5 (44 and 37 min, end iteration 16); not signed off
     - +0.433 after round 3 (flow); +0.424 after round 4
     - 0
     - -0.123 after round 3 (flow); -0.127 after round 4
     - 
     - 272 router markers after round 3; 70 after round 4, 1 antenna net, 76 slew, 24 capacitance; 54 after round 5, no antenna net, 76 slew, 22 capacitance, no hold miss, setup +0.280 (flow)
     - 
   * - r15b: r15's global route resumed, repair again on the closing routes
     - f0c20eb with a local change, not committed
     - stopped in the second incremental window (GRT-0228)
     - -0.665 (closing routes)
     - -11.48
     - 
     - 0
     - not reached
     - 
   * - r17: placement repair on the routed wire load, no sg13g2_buf_1 fanout buffers
     - a40d9db (to scan), 933ad9f
     - global route (50 min): -1.934 ns, TNS -9.10 ns; 465 hold buffers; not routed
     - -1.934 (global route)
     - -9.10
     - -0.098
     - 0
     - not reached
     - 
   * - r18: the present chain from an empty build folder on a new machine
     - 82cf58d (ECO stage ee761e7)
     - synthesis to global route 68 min, detailed route 65 min (0 markers after 16 passes), ECO round 1 (about 3 h: setup +0.530, no hold miss, 657 router markers; round 2 stopped); not signed off
     - -0.045 (detailed route, extracted); -0.734 at global route
     - -0.045
     - -0.269 (flow, 8 endpoints)
     - 0
     - 0 router markers after the detailed route; 354 antenna nets, 181 slew, 65 capacitance (flow, output pads included)
     - 
   * - r18b: r18 with a 1.0 ns slew ceiling for the placement's repair
     - 82cf58d with local changes, not committed
     - placement 7,254 s (19,285 buffers, +0.131 ns; the first start stopped on DPL-0036 until buffers off the rows were put on them), tree +0.752 ns; global route stopped after 80 min to free the machine
     - +0.131 (placement)
     - 0
     - 
     - 
     - not reached
     - 
   * - r25: the whole chain from an empty build folder in a clone at d2efe83, one session, new machine
     - d2efe83 (flow), 2c12a6d (sign-off)
     - sign-off: SIGNOFF OPEN (25 passed; open routing, antenna, drc, lvs, electrical), every failing item under a row and no row without one; first sign-off with r23's rows FAIL on eleven rows with nothing under them; ECO round 1 +0.344 ns, 451 router markers; round 2 +0.334 ns, 543 router markers, 37 antenna nets
     - +0.334 (sign-off, func slow); +3.380 shift slow
     - 0
     - +0.078 (sign-off, fast, both modes)
     - 0
     - 86 short, 5 spacing markers, 70 shorts (routing check); 46 LVS shorts (VDD to a signal net among them); DRC M2.b 4, M4.b 2; 37 antenna nets; slew 81, capacitance 4 at slow; 9.22 m
     - 1.927
   * - r26: the ECO that routes the whole chip again, on r25's routed database
     - 9e03028 (ECO), 761af41 (sign-off)
     - sign-off: SIGNOFF OPEN (28 passed; open antenna, electrical), every failing item under a row of its own; ECO one round, 20 passes to 0 violations, +0.429 ns in the flow, 60 antenna nets
     - +0.430 (sign-off, func slow); +3.220 shift slow
     - 0
     - +0.077 (sign-off, fast, both modes)
     - 0
     - 0 router markers; routing check PASS; DRC and LVS PASS; 60 antenna nets; slew 63, capacitance 5 at slow and 1 at typical
     - 1.925
   * - r24: ECO rounds 3 and 4 on a copy of r23's round 2 (trial, ECO_ROUNDS 3 and 4, 16 passes)
     - ce45b31 (round 3), 2d40c10 (round 4)
     - routing, antenna, electrical and slack checks only, after each round (no sign-off)
     - +0.175 (round 3), +0.149 (round 4), sign-off's slack check
     - 0
     - +0.098 (rounds 3 and 4, fast)
     - 0
     - round 3: 102 router markers; 87 short, 8 spacing markers, 45 shorts (routing check); 8 antenna nets; slew 118, capacitance 8 at slow; round 4: 97 router markers, none with a supply; 106 short, 2 spacing markers, 17 shorts (routing check); 2 antenna nets; slew 126, capacitance 6 at slow
     - 
   * - r23: r22's clone at 4b2cdb8 (adjustments 0.5 and 0.35 again, scan_en free in shift), from r22's tree; ECO round 2 resumed at 84ec48c; sign-off at df33289 and again at a4e0a25
     - 4b2cdb8, 84ec48c, df33289, a4e0a25 (stages to the tree: 3e554e2, the same sources)
     - sign-off at a4e0a25: SIGNOFF OPEN (open: routing, antenna, drc, lvs, electrical; each item on its own row); at df33289 FAIL on the pending row rule/M4.b alone, removed at 4635a15; ECO round 1 -1.218 ns, 437 router markers; round 2 +0.320 ns, 233 router markers, 18 antenna nets
     - +0.320 (sign-off, func slow); +3.558 shift slow (scan_en)
     - 0
     - +0.092 (sign-off, fast, both modes)
     - 0
     - 201 short, 18 spacing, 2 cut-spacing markers, 117 shorts (routing check); 55 LVS shorts (VDD to VSS among them); DRC M2.b 7, M5.b 7, TM1.b 2; 18 antenna nets; slew 115, capacitance 7 at slow; 9.29 m
     - 
   * - r22: make signoff from a clean clone of 3e554e2 (adjustments 0.3 and 0.2, scan_en free in shift)
     - 3e554e2
     - detailed route, stopped in its pass 8 by the session's end; not signed off
     - +0.075 (global route)
     - 0
     - +0.050
     - 0
     - router 2,010 after pass 7 (r19: 179); 8.63 m after pass 5
     - 
   * - r21e: global route with Metal2 and Metal3 adjustments 0.3 and 0.2, from r19's tree
     - 2838d88 with Metal2 0.3 and Metal3 0.2, the values of c77d9d2 (a copy, 8 threads)
     - global route (27 min); not routed
     - +0.074 (global route)
     - 0
     - +0.051
     - 0
     - not reached; slew 82, cap 43 on the estimate (r21f 352, 83); 69 detoured nets, 103 mm (r21f 379, 692 mm); 10.70 m
     - 
   * - r21f: the same stage with the old adjustments, beside r21e (the baseline; ends where r19's did)
     - 2838d88 (a copy, 8 threads)
     - global route (34 min); not routed
     - +0.008 (global route)
     - 0
     - +0.050
     - 0
     - not reached; slew 352, cap 83 on the estimate; 379 detoured nets, 692 mm; 11.48 m
     - 
   * - r21a: r19's first global route resumed, repeaters along the routes (1,500 / 900 um)
     - f20c86d with ROUTE_REP_MIN=1500 (a copy, 8 threads)
     - global route (about 25 min); not routed
     - -5.074 (global route; -0.307 where the buffers went in)
     - -33.201
     - +0.047
     - 0
     - not reached; 1,144 repeaters; slew 222, cap 63 on the estimate (baseline r21c 427, 77); 177 detoured nets (r21c 351)
     - 
   * - r21b: as r21a, 1,000 / 700 um
     - f20c86d with ROUTE_REP_MIN=1000 ROUTE_REP_SPAN=700 (a copy)
     - stopped at the stage's end (EST-0005 after the last diode pass)
     - -0.426 where the buffers went in
     - 
     - 
     - 
     - not reached; 2,211 repeaters
     - 
   * - r21c: r19's first global route resumed, no repeaters (the baseline of r21a to r21d)
     - f20c86d (a copy, 8 threads)
     - global route (about 25 min); not routed
     - -2.590 (global route)
     - -7.537
     - +0.051
     - 0
     - not reached; slew 427, cap 77 on the estimate; 351 detoured nets, 678 mm over their spans
     - 
   * - r21d: as r21a, with a repeater at each end of a bank crossing
     - f20c86d with ROUTE_REP_MIN=1500 (a copy)
     - stopped: closing route with congestion (GRT-0115), EST-0005 after the diode pass
     - -0.307 where the buffers went in
     - 
     - 
     - congestion
     - not reached; 1,668 repeaters
     - 
   * - r20: make signoff from a clean clone of 93004d0 (release 1.0)
     - 93004d0
     - flow 3 h 56 min (ECO two rounds 93 min), sign-off and checks about 2 h; SIGNOFF OPEN, 23 passed; routing, antenna, drc, lvs, electrical open; make exit 0
     - +0.218 (sign-off)
     - 0 (sign-off)
     - +0.078 (func and shift, fast)
     - 0
     - 587 router markers after round 2; routing check 91 shorts; LVS 47 shorts; DRC 7; 25 antenna nets; 92 slew, 4 capacitance at slow
     - 1.927
   * - r19: a diode pass and one more setup and hold repair at the global route, from an empty build folder
     - c0245b2 (ECO rounds 1 and 2 by ECO_ROUNDS, ECO_DR_ITERS=10); sign-off of c0245b2
     - to global route 79 min, detailed route 78 min (2 markers after 20 passes), ECO rounds 1 and 2 (42 and 43 min), GDS, sign-off (80 min at -j 4; SIGNOFF FAIL, 23 passed; slack failed on its pending row alone; routing, antenna, drc, lvs, electrical open)
     - +0.331 (sign-off); +0.008 at global route, +0.194 after the detailed route
     - 0 (sign-off)
     - +0.080 (func and shift, fast)
     - 0
     - 451 router markers after round 1, 109 after round 2 (30 after a third round on a copy); routing check 87 shorts; LVS 49 shorts; DRC 7; 26 antenna nets; 86 slew, 5 capacitance at slow
     - 1.927 (105,500 cells)
   * - r19d: r19's first global route with a slew repair in the stage's last incremental session (a copy, 4 threads)
     - 240afaf with local changes, not committed
     - global route (28 min); not routed
     - -2.425 (global route)
     - -139.834
     - +0.050
     - 0
     - not reached; 312 slew (197 not at a diode) and 41 capacitance misses on the estimate (r19: 350 and 81), worst slew 7.20 ns
     - 
   * - r11k: ECO on r10's route, only the nets without wires routed,
       repair again after legalizing
     - 6c679f8
     - ECO route stopped in its twelfth pass (1,124 violations after 11)
     - 
     - 
     - 
     - 
     - not reached
     - 
   * - r11h: r11e's round 1, second round
     - c12e061
     - ECO round 2, stopped when the router read the database (DRT-1010)
     - -0.445 (repair on estimates)
     - 
     - 
     - 
     - not reached
     - 

Records:

- Synthesis: ABC script and the size limit (synth-1; the choice of two lanes)
- Global placement: infeasible density and cells in the notch (place-1)
- Placement: bank controller regions and the legalizer (place-2)
- Placement timing: the stall network, adders and scan_en (place-2 to place-5)
- Clock tree: first trial on the full design (cts-1, cts-2)
- Routing: first global route of the full design (r1)
- Sign-off: first trial on a routed database (r1)
- Routing and sign-off: r2, the first full pass
- ECO on r2: far clock leaves, hold cells and a second route
- Synthesis: array registers keep their RTL names
- r3: the first layout from the per-element synthesis
- r4: wire load at global route
- r5: the register tree balanced after the leaf move (to global route)
- r6: hold left to global routing, antennas before the detailed route
- r7 and r8: the clock trunk (tree stage)
- r9: trunk tree, TopMetal1 at full capacity, critical nets kept short
- r10: hold at its causes, the detailed route, the first ECO and the sign-off
- r11: the ECO in rounds, on r10's detailed route; trials on the clock trunk's route
- r14: the ECO routes only its own nets; the trunk's guides from the empty chip
- r15 and r16: the estimates' wire load measured on a routed chip
- r16: the second ECO round and the whole sign-off
- r15b and r17: the global route's closing routes, and placement sized for routed wires
- r18: the chain from synthesis on a new machine, to the detailed route and a first ECO round
- r19: a diode pass and one more repair at the global route
- r20: make signoff from a clean clone, the release run
- r21: full channels, and repeaters along the router's own routes
- r22: the flow with the new global-route adjustments and the shift mode's scan_en
- r23: the global route with r19's adjustments again, the ECO, and the first sign-off that times scan_en in shift
- r24: two more ECO rounds on r23, and guides for the nets that a round's repair makes
- r25: the whole chain from a clean clone in one session, and rows of the pending list that hold across runs
- r26: the ECO routes the whole chip again, and the pending rows keyed on its own items

place-5 is ``make place`` at commit f6f8b7f: 74,642 cells from
synthesis, core box 3,084.48 um at 54.4% starting utilization, four scan
chains of 3,200 to 3,202 flops with eight lockup latches, setup met at
the slow corner. place-4 (commit 1f5ad2e) differed only in the flow SDC:
its one failing endpoint ran from ``scan_in[3]`` into the falling-edge
display register at the head of chain 3.

place-3 was ``make place`` at commit 128ccba: 70,157 cells from synthesis,
core box 3,084.48 um at 50.4% starting utilization (the 60.48 um step
nearest 53%; 3,024 um would give about 56%), die 3,931.2 um, four scan
chains of 2,863 to 2,865 flops with six lockup latches. Its worst slack is
a reset path bounded by the ``rst_n`` pin's 11.1 ns maximum delay; the
``clk_core`` register paths have +0.380 ns, ``disp_clk`` +0.131 ns.
