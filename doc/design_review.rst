Design review
=============

The plan's review findings (DR-1 to DR-11) and a second set of cases
(R2-1 to R2-5) came before design work. Every finding was worked through
a concrete case, and the plan was fixed without easing any requirement.
Work on the design then found faults of its own in the bench runs, the
timing analysis, the first placement and the sign-off's crossing search
(D-1 to D-5).

The last column names the test or run that covers each row, and "open"
marks a check that has not been run yet. Bench tests are runs of the chip
testbench ``tb/psc_chip_tb.sv`` with the given ``test``. All seven bench
runs pass at commit 9d3a453.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A decay then an update on one word in consecutive cycles both read
       9; taking the maximum with the in-flight 7 writes 9 and undoes the
       decay. Two updates two edges apart: the first is written after the
       second has read, and the write register then holds another word,
       so the first is lost.
     - serious
     - The newest write made after the read replaces the read data, from
       the write register or the previous-write register, then maximum or
       decay applies.
     - ``tests/bank`` directed bench (both sequences and the latency,
       passes for every bank); ``make model``, with the
       write-register-only variant failing as expected
   * - DR-2
     - A rasterizer reset while a fan reads half 1 never frees it, so every
       second spoke drops; a video reset restarts at half 0 over unread
       samples; in-flight scan-out reads were dropped.
     - serious
     - Half ownership in the core; ``vid_in`` asks for a half after its
       reset; the rasterizer reset frees its half and leaves scan-out,
       decay and the bank pipelines running.
     - ``test=resets``
   * - DR-3
     - The first SPI frame after reset loses two edges to a reset
       synchronizer; ``spi_cs_n`` rising just after the last edge clears a
       write before the core has taken it.
     - serious
     - ``spi_cs_n`` high and ``rst_n`` clear the frame logic
       asynchronously; the write commit registers are cleared by
       ``rst_n`` only.
     - ``test=spi`` and ``test=resets`` (first frame exactly 100 ns after
       ``rst_n`` rises, ``spi_cs_n`` rising 1 ns after the last edge)
   * - DR-4
     - An azimuth step back by one count selects the opposite fan; a jump
       of 4,000 counts gives a 176 degree fan that overruns the spoke time.
     - serious
     - Step modulo 8,192; a step of 0, above ``MAX_STEP`` or the first after
       a reset draws one count and is counted; drops decided at header 0.
     - ``test=azimuth`` (wrap, repeat, step back, 4,097, above maximum)
   * - DR-5
     - A 45 degree fan has a 64 x 64 block box, 4,096 cycles for one lane
       against 3,690; a workload at 8 samples a pixel would not show it.
     - serious
     - ``LANES`` is 2 or 3; the workload runs full spokes at 45 degrees to
       the frame corner, in fans of one and two counts and of 240 to 255
       counts; the shortest spoke without drops is stated.
     - ``test=workload``: ``FIGURE wedge_cycles`` 3,077 of 3,690 (fans of
       240 to 255 counts; 2,370 on fans of one and two counts), N_MIN
       1,713 samples
   * - DR-6
     - A table of sin(k x 90/2,048) cannot hold sin 90, so the heading line
       and the other three axes draw empty or full boxes every turn.
     - serious
     - Entry k holds sin((k + 1/2) x 90/2,048 degrees); quadrants by
       inverting the index and the sign.
     - ``test=azimuth`` (codes 0, 2,048, 4,096, 6,144 and neighbours)
   * - DR-7
     - The first floorplan needed 1,503 um in a 1,475 um half and 3,053 um
       in 2,950 um.
     - serious
     - Compact L with the line buffer and sine table R90 on the west
       edge, derived from the macro outlines and sized from the
       synthesis (3.084 mm box, 283.84 um channels).
     - floorplan check (``scripts/check_floorplan.py``) passes at global
       placement in CI; run r2 routed it with no overflow and no router
       marker, and ``make check-layout`` passes on it (utilization, pad
       list and pin map); so does r3
   * - DR-8
     - The smallest L for the first layout left 2.6 mm2 for about
       0.77 mm2 of cells, 29% against 53%.
     - serious
     - Compact L, per-bank queues at the hub, only the pipeline registers
       in the channels; box sized from the synthesis.
     - starting utilization 54.4% against 53%; the 60.48 um step of the
       box moves it by 5 to 6 points, and the nearest step was taken.
       Routed (r2 and r3), cells take 67.7% of the same area
   * - DR-9
     - SRAM data hold of 0.9 to 1.1 ns against a clock only 0.3 ns early
       gives about -0.4 ns on 1,400 inputs; negative setup was read as
       positive.
     - minor
     - SRAM clocks 1.0 to 1.2 ns early, which also widens the read capture.
     - r2: eight SRAM clocks 1.04 to 1.17 ns ahead, bank 0 and the line
       buffer 0.976 and 0.982 ns; the sign-off's hold at SRAM inputs
       passes except three inputs of bank 7 at the fast corner (-0.09 ns,
       open); the per-bank table (``runs/bank_table.rst``) is positive on
       every path. After the ECO on r2, hold at bank 2's ``A_DIN[50]``
       reads -0.207 ns at slow (open); the advance was not measured
       there. r3: advance 1.05 to 1.20 ns at nine SRAMs and 1.22 ns at
       bank 2 (21 ps over the window, open) after the tree stage
       (placement estimates); the sign-off's hold passes at every SRAM
       input at every corner. r5 (the tree stage of commit ed7cd37, with
       the register tree balanced): every advance 1.073 to 1.136 ns,
       bank 2 1.136 ns, on placement estimates; not yet on a routed chip
   * - DR-10
     - After ``rst_n`` the banks hold power-up data that never resolves in
       four-state simulation; spokes before the table load use random
       sines.
     - minor
     - Clear pass by the decay unit while ``disp_valid`` is low; drawing
       enabled by the host after the load.
     - ``test=display`` (first frame after reset); ``make check-reset``,
       the four-state Icarus simulation in which every frame-bank word is
       unknown at release and zero after the clear pass, and no output is
       unknown after reset (passes; ``make check-reset-bad`` shows it fail
       on a ``disp_clk`` divider without reset)
   * - DR-11
     - In ``shift`` the video and SPI flops shift earlier than core flops,
       so a chain hop into a core flop fails hold at fast and is never
       repaired in ``func``.
     - minor
     - Lockup latch at each hop between clock trees.
     - r2: the scan flush passes through all four chains of the routed
       netlist; shift hold fails on 23 endpoints at fast (-0.302 ns). The
       worst paths that the report lists are inside the core tree (into
       bank 5's controller and the ``xbar``) and at bank 7's SRAM inputs,
       none at a hop between trees; the rest are open with the other
       hold misses. After the ECO on r2 the worst shift hold is -0.199 ns
       at fast, at a scan input inside bank 4's controller within one
       clock tree, again not at a hop between trees. r3: shift hold fails
       on 7 to 42 endpoints per corner (worst -0.498 ns at fast), all
       within the core tree, most in the channel between banks 5 and 6;
       none is at a hop between trees (open with the other hold misses)
   * - R2-1
     - A rasterizer reset in mid-line either waits for pipelines that
       scan-out keeps refilling, or clears a scan-out read or a decay
       access in flight.
     - serious
     - Already handled: the reset clears only the raster units and the
       merge register; ``xbar`` and ``bank_ctrl`` never see it, so scan-out
       and decay go on.
     - ``test=resets`` (rasterizer reset in mid-fan, scan-out checked
       unaffected)
   * - R2-2
     - At 8 samples a pixel near an axis, two lanes moving freely need
       samples about 1,280 apart, more than one 128-sample window; wide
       fans need the window to move inward at a new row group.
     - serious
     - Already handled: the lanes move in lock step, so one step spans
       at most 16 words; the window is direct-mapped with tags and fetches
       any missing word, inward too.
     - ``test=window``
   * - R2-3
     - ``rst_n`` rising in the middle of a read frame shifts the decode by a
       bit, and the rest of the frame can write filler to a wrong register.
     - serious
     - Already handled: the SPI port is armed only once the synchronized
       frame flag reads low after reset, and the flag stays set to the
       end of a frame that was running, so the rest of that frame is
       ignored.
     - ``test=spi`` and ``test=resets`` (a frame running across ``rst_n``
       is ignored)
   * - R2-4
     - A video input reset in mid-spoke leaves the half granted to
       ``vid_in`` listed as granted, so the buffer runs on one half and
       every second spoke drops.
     - serious
     - Already handled: ``half_ctrl`` takes back a granted half during
       ``vid_reset`` and both toggle pairs return to idle before release.
     - ``test=resets`` (both halves in use after a video reset in
       mid-spoke)
   * - R2-5
     - A spoke of 1,024 samples in a half that held 2,048 is drawn to the
       frame edge with the old spoke's samples.
     - serious
     - Already handled: the sample count is handed over with the azimuth,
       the last partial word is written, and pixels at or above the count
       are masked.
     - ``test=drop`` (short spokes, one after a full spoke in the same
       half with a count that is not a multiple of 8)
   * - D-1
     - A rasterizer reset in the cycle in which wedge setup claimed a
       spoke cleared the sample window before it owned the half, so that
       half was never freed and the line buffer ran on one half.
     - serious
     - Fixed: a rasterizer reset that meets a claim frees the claimed half.
     - ``test=resets`` (resets across the spoke handover)
   * - D-2
     - The ``spi_cs_n`` pin was synchronized into the core to arm the SPI
       port and freeze the read view. With its 20 ns input delay that path
       could not meet the 11.1 ns crossing bound.
     - serious
     - Fixed: a frame flag in the ``spi_sck`` domain, set on the first
       edge of a frame and cleared while ``spi_cs_n`` is high, crosses
       instead. It had 10.7 ns of slack before layout.
     - ``test=spi`` and ``test=resets``; the crossing bound at the routed
       timing run (open)
   * - D-3
     - Spokes handed over while drawing was off stayed in the line buffer
       and were drawn once drawing was enabled again, long after they
       arrived.
     - serious
     - Fixed: while drawing is off, wedge setup discards every spoke
       offered and frees its half, and the next drawn spoke takes the
       step rule as a first spoke.
     - ``test=resets`` (spokes before the clear pass has finished)
   * - D-4
     - The lane stall network failed setup by about 10 ns at placement.
     - serious
     - Fixed: ``upd_stall`` is a register in ``xbar``, the window advance
       is decided a cycle ahead and decay requests wait in a buffer at
       the hub (commit e6fe5bb). Later the wedge setup adder's operands
       were registered a step ahead and each lane's sample pick was split
       over two stages (commit 1f5ad2e).
     - timing at placement: worst slack from -9.92 to -4.36 ns after
       ``repair_design``, and with prefix adders and the ``scan_en``
       setup left to the shift mode, ``clk_core`` +0.380 ns after
       placement (commit 128ccba). With the registered operands and the
       two-stage pick, -1.07 ns on 18 endpoints after ``repair_design``
       and ``clk_core`` +0.114 ns after placement (commit 1f5ad2e). The
       flow's SDC then left the setup of ``scan_in`` at the functional
       period to the shift mode, as for ``scan_en``, and placement met
       setup everywhere: worst slack +0.115 ns (place-5).

   * - D-5
     - ``reset_sync`` gated its output with the raw ``rst_n`` as well as
       the last stage, so the pin reached about 1,400 flops directly and
       the sign-off's crossing search found no reset scheme for them.
     - serious
     - Fixed: outside test mode only the last stage drives a domain's
       reset (commit 662fb1c). A two-state simulation that starts with
       ``rst_n`` low now sees the reset from the first clock edge.
     - all bench runs pass after the change; the sign-off crossing check
       on the routed netlist

First full pass
---------------

The first full pass (r3) and the runs after it gave a second set of
findings. Each row names the run that shows it and the change that
answers it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FP-1
     - The registers' clock arrived at 4.83 to 5.64 ns (slow) on r5, from a
       tree that the tree builder spread over the banks and that balancing
       padded up to its latest branch.
     - serious
     - A trunk laid by script from the pad through a hub to one tap per
       register region, with the same five buffers on every branch; the
       tree builder makes only the local trees, and a region whose local
       tree comes out deep gets one by script. Budgets in the design
       specification, section Clocks.
     - r7 and r8 (``runs/r7.rst``): 3.228 to 3.716 ns at the tree stage's
       end; 1st to 99th percentile 2.958 to 3.128 ns slow and 1.215 to
       1.433 ns fast after balancing (r5 4.892 to 5.107 and 2.217 to
       2.638 ns). Routed (r10, ``runs/r10.rst``): 3.181 to 4.145 ns slow
       and 1.298 to 1.883 ns fast, so the insertion delay meets its budget
       but the skew does not. One trunk net of the bank 5/6 branch was
       routed with 3 mm of wire for a 526 um span. r11 (``runs/r11.rst``):
       with the tree's inner nets on Metal4 to TopMetal1 (r11g), or on
       TopMetal1 and TopMetal2 (r12g), the global router still sent
       ``clk_trunk_3_1`` round the line buffer, and routed again in the
       ECO it kept its 0.67 pF. On an empty chip the router takes it
       straight, so the detour comes from the other nets' demand. r13g
       routed the trunk in detail inside the global-route session; its
       detailed route then stopped on 75 pins without an access point, and
       its closing figures stood on wires for 21,676 of 103,153 nets, so
       they are withdrawn (``runs/r14.rst``). The stage now replaces only
       the trunk's guides with its empty-chip routes (commit f0ed32d); on
       r14 ``clk_trunk_3_1`` has guides straight up Metal4, and after the
       detailed route the registers' clock spans 3.068 to 3.498 ns at
       slow (spread 0.430 ns; r10's route 0.963 ns) and 1.286 to 1.446 ns
       at fast (0.160 ns; r10 0.584 ns), by ``make clock-report`` on the
       route's extraction. Still open: the spread at slow (at most
       0.25 ns), and r14 through the ECO and the sign-off. r16 after its second ECO round (``runs/r16.rst``, r10's tree):
       3.101 to 3.532 ns at slow, 1st to 99th percentile 0.411 ns; 1.307
       to 1.464 ns at fast, 0.141 ns; SRAM advance 1.092 to 1.723 ns at
       slow (banks 0, 1, 5 and 7 in the window). The spread at slow and
       the advance of banks 2, 3, 4, 6, the line buffer and the sine
       table stay open.
       r19, the present chain from an empty build folder (``runs/r19.rst``,
       ``make clock-report`` after its second ECO round): 3.082 to
       3.471 ns at slow, 1st to 99th percentile 0.361 ns; 1.266 to
       1.461 ns at fast, 0.181 ns; SRAM advance at slow 1.115 to 1.211 ns
       for banks 0 to 4 and 7 (3, 4 and 7 just over 1.2 ns), bank 5
       0.673 ns, bank 6 0.822 ns, line buffer 1.348 ns, sine table
       1.788 ns. The sign-off's clocks check passes (port skew, tree
       slew). Still open: the spread at slow and the advance of banks 3,
       4, 5, 6, 7, the line buffer and the sine table.
   * - FP-2
     - Hold cells from the tree stage, put in on placement estimates, sat
       on the worst setup paths at global route (r4 13, r5 8 of them).
     - serious
     - Hold is repaired once, on the router's wires, with a 0.1 ns setup
       margin. At its causes: the trunk cuts the skew, delay at the
       ``scan_en`` pad covers the scan enable pins (2,499 of the 2,772 hold
       misses on r9's first route), and a union-only path of the flow's
       SDC is left out.
     - r6: 9,356 hold endpoints at global route, repair unfinished after
       60 minutes. r9: 2,046, no hold cell on a failing group's worst path
       except the union-only SPI path (``runs/r9.rst``). r10: one delay
       cell at ``scan_en``, 493 endpoints, 15 left (11 of them the display
       outputs' two-corner reading), no hold cell on a failing path, setup
       -0.181 ns (``runs/r10.rst``). The global route's hold repair puts
       in no cell at all (r10, r13g and r14: ``RSZ-0064`` with 0 cells
       resized or added; the fall of hold TNS there comes from the
       estimate being taken again), so hold is in fact repaired only in
       the ECO, on the extraction (81 cells in r11k's round). r14's ECO
       round under the sign-off's slack check: hold met at every corner
       in both modes but one shift-mode input at fast (-0.020 ns,
       ``vid_data[1]``); still open. Signed off on r10 after the ECO:
       hold -0.180, -0.141 and -0.156 ns on 2, 3 and 11 endpoints (slow,
       typical, fast; r3 -0.47 to -0.51 ns on 7 to 42), still open.
       Cause of the global route's empty repair: the display outputs'
       two-corner hold reading (-3.460 ns at ``disp_data[1]`` on r14's
       global route). Left out for the flow's session (commit 746beb1),
       the repair put in 51 hold buffers on r14's database in a trial
       (+0.050 ns) and 10 on r15 (+0.051 ns). r16's route under the
       sign-off before its ECO: hold -2.947 ns in shift at
       ``vid_data[0]`` and -0.802 ns in func at ``scan_in[0]``; after
       its ECO round -0.508 ns on 2 endpoints in the flow's reading
       (``runs/r15.rst``); still open. Sign-off of r16 after its second ECO round
       (``runs/r16.rst``): hold -0.067 ns in func at fast (1 endpoint,
       ``scan_in[2]``) and -0.108 ns in shift at fast (2 endpoints,
       ``vid_data[0]``), met elsewhere; still open.
       r19 (``runs/r19.rst``): the global route ends with one more
       incremental hold repair on its own wires (5 hold buffers, hold
       +0.050 ns), and the ECO's rounds repair on the extraction. Sign-off
       after round 2: hold met in both modes at every corner, worst
       +0.080 ns at fast (``scan_in[0]``), so the slack check passes on
       every item. Fixed by r19 at commit c0245b2.
   * - FP-3
     - The antenna round after the detailed route (r4) put in 998 diodes
       and made the router take the whole chip again for over 2 hours.
     - serious
     - Diodes and jumpers on the first global route, before the timing
       repair; one detailed route; what is left goes to the ECO, which
       routes only the nets it changes.
     - r6: 655 nets on the first route, 12 left over the 30% margin after
       three rounds; r9: 619, 2 left; r10: 614, 1 left. On r10's detailed
       route the check found 414 nets, and the ECO's two rounds left 10
       (sign-off: 10 nets, worst ratio 377 against 200). r11g: diodes
       only on the guides (1,400), tried together with the clock layer
       change, ended the global route 1.9 ns worse than r10, and both were
       taken back. r11e: the ECO's first round, with a
       30% margin on the routed wires, took 414 nets to 131. Still open:
       the repair on the guides does not foresee the router's layers. r16: 378 nets after its detailed route, 37 after ECO round 1,
       7 after round 2 at the sign-off (worst ratio 220.9 against 200),
       3 after round 3 in the flow's reading (``runs/r16.rst``); still
       open.
       r19 (commit c0245b2, ``runs/r19.rst``): a diode-only pass on the
       repaired global route and a last one after the incremental repair
       take r18's 354 nets after the detailed route to 76; ECO round 1
       left 16, round 2 26 (nets it routed again), and the sign-off reads
       26 (worst cumulative ratio 384.1 against 200, ``net25649``). A
       third round on a copy left 13. Still open.
   * - FP-4
     - The chain to the verdict had never run in one go, and the make
       rules went by file dates.
     - serious
     - Stages keyed on their sources' content (``scripts/stage_key.py``),
       one detailed route, the incremental ECO as the ``eco`` stage, stage
       times in ``stage_times.csv``.
     - The keys were tried on synthesis to global placement: a new clone
       and a touch of every file redo nothing, a changed source redoes its
       stage and those after. r10 ran the route, ECO and GDS stages in
       turn (route 1 h 59 min, ECO 2 h 21 min, GDS 6 min, sign-off about
       85 min). r11e: the ECO's route of 911 nets took 1 h 44 min, as long
       as the route of the whole chip. The cause was in the ECO: every net
       kept its global-route guides, so the router laid the whole chip
       again (r11i: 1,087,919 guides). Since commit 9661e25 only the nets
       that lost their wires have guides (r11k: 1,964 nets, 80,907
       guides), but the route's passes take as long, as its first pass
       checks every wire of the chip (``runs/r14.rst``). ``make signoff`` from a clean clone: open, and the
       chain does not yet fit in 5.5 hours. r16's ECO rounds stopped when nets in the last route's
       markers got no guides from the incremental router; they now take
       the guides they were last routed on (commits 6ec8a2b and
       41453fe), and a round's route runs to end iteration 16 (commit 076b9f7).
       Stage times of the present chain, r15 and r17 (``runs/r17.rst``):
       synthesis 149 s, placement 488 to 1,378 s, tree 2,840 to
       2,910 s, global route 2,997 to 4,542 s; r16's detailed route
       2 h 50 min and ECO rounds 43 to 69 min; the sign-off over 2 hours.
       The chain does not fit in 5.5 hours; still open. r18
       (``runs/r18.rst``), the chain run by ``make`` from an empty build
       folder: synthesis to global route 68 minutes, detailed route
       65 minutes (clean after 16 passes); the ECO's first round took
       over 2 hours, its late passes over 20 minutes each.
       r19 (``runs/r19.rst``), from an empty build folder at commit
       c0245b2: synthesis to global route 79 minutes, detailed route
       78 minutes (2 markers after 20 passes), ECO rounds of 10 passes 42
       and 43 minutes, GDS 2 minutes, sign-off 80 minutes at ``-j 4``,
       about 5.4 hours in all, but run stage by stage, with the global
       route started three times and the ECO rounds set by
       ``ECO_ROUNDS``. The ECO now defaults to those two rounds of 10
       passes. r20 (``runs/r20.rst``): ``make signoff`` from a clean
       clone of 93004d0 ran in one go, about 6 hours (flow 3 h 56 min,
       ECO 93 min of it, sign-off about 93 min), exit 0, SIGNOFF OPEN, and
       repeated r19 exactly up to the ECO's first round. The chain runs
       from a clean clone (fixed by r20); its length, over 5.5 hours,
       stays open.
   * - FP-5
     - Buses from the hub ran round the banks: on r6 a net into the bank
       5/6 channel had 10 mm of guides for a 1.5 mm span, and
       ``u_xbar.req_word`` led the first route at -6.410 ns.
     - serious
     - TopMetal1, the only vertical layer over the banks, at full capacity
       in the global router, the worst tenth of the nets by slack kept out
       of the congestion passes, and buffers dropped on a bank put on the
       row nearest their path. Turning banks 5 and 6 to face the west
       street does not fit: turned, the two need 1,569 um of height, and
       1,537 um lie between the row of banks 3, 4 and 7 and the core's top.
     - r8 against r9, one placement and one tree: first route -4.934 and
       -4.305 ns, TNS -206.8 and -58.2 ns, 12.02 and 11.29 m, 30 and 10
       minutes; ``req_word`` -3.800 and -0.555 ns. Signed off on r10
       after the ECO: setup -1.693 ns at slow on 41 endpoints (TNS
       -26.3 ns; r3 -5.610 ns on 485, TNS -376 ns), typical and fast met.
       Still open: the worst paths run through the ECO's new buffers.
       r16 (``runs/r15.rst``): the estimate on the guides gave Metal5
       0.086 fF/um where r14's extraction measured 0.25, so detoured
       Metal5 nets stayed behind small drivers; with each layer's
       capacitance as measured (commit 46a0228), r16's route under the
       sign-off read -0.257 ns on 3 endpoints (TNS -0.421 ns; r14's
       route -3.357 ns). About 400 nets between the bottom channel and
       the bank 5/6 channel still go round by the west street
       (``scripts/route_detours.py``), while TopMetal1 over banks 3 and
       5 carries 32 to 46 nets of about 290 tracks; cause open. On
       r18's global route 206 nets run between the two channels, 9 of
       them over banks 3 and 5 on TopMetal1 and 98 by the west street,
       while TopMetal1 over the banks holds at most three guides a gcell
       column; r18's worst path at the global route (-0.734 ns) ends
       through one of them (1,361 um span, 7.7 mm of guides). Sign-off of r16 after its second ECO round: setup met in both
       modes at every corner (func slow +0.429 ns). r16 stands on r10's
       tree; the present chain (r17, placement repair on the routed wire
       load, commit 933ad9f) ends its global route at -1.934 ns (TNS
       -9.10 ns; r15 -2.202 ns, TNS -29.44 ns), so setup is met on one
       layout but not yet by the present chain (``runs/r17.rst``).
       r19 (commit c0245b2, ``runs/r19.rst``): the present chain from
       an empty build folder ends its global route at +0.008 ns (TNS 0)
       and the sign-off after ECO round 2 reads +0.331 ns at slow in func,
       setup met in both modes at every corner. Setup fixed by r19. The
       west-street detours stay: the slew misses of FP-6 sit on them
       (``net14502`` 5,268 um, ``net24985`` 5,410 um for about 1.4 mm
       spans); cause open. r21 (``runs/r21.rst``, trials at global
       route on copies of r19's): the cause is the street's and channels'
       room, not a refused crossing: the global router's gcell grid shows
       Metal2, Metal4 and TopMetal1 across the west street at 12 to 15 of
       15, 12 to 15 of 15 and up to 3 of 3 tracks, Metal3 in the bottom
       channel at 13 to 17 of 17, and 1,799 nets with pins on both sides
       of y = 1,800 um, 1,452 of them wholly in the street; the detours
       take the gap between core and pad ring. Repeaters put along the
       nets' own routes took the estimate's slew misses from 410 to 132
       where they went in, but the closing incremental route laid the
       new bank-crossing nets round the street again (-5.074 ns at the
       stage's end); not taken. r21e: with the global router's
       Metal2 and Metal3 adjustments at 0.3 and 0.2 (were 0.5 and 0.35)
       the same tree routes with no overflow, 69 detoured nets against
       379 (103 against 692 mm) and +0.074 ns at the stage's end; in the
       flow from commit c77d9d2 to 4b2cdb8. r22 (``runs/r22.rst``, the flow at
       3e554e2 from an empty build folder) repeats r21e at the global
       route; its detailed route, not finished, left more violations
       pass by pass than r19's (97,921, 54,063, 51,501, 7,760, 3,596,
       2,725, 2,292 and 2,010 against 75,891, 29,151, 27,918, 2,166, 773,
       528, 272 and 179), two thirds of them on Metal4 and Metal5, with
       8.63 m of wire after pass 5 against r19's 9.13 m. Commit 4b2cdb8
       set 0.5 and 0.35 again; r23 (``runs/r23.rst``) routes with them
       to 2 markers after 20 passes, 9.11 m, with the detours of r19.
       Still open.
   * - FP-6
     - 1,236 slew and 461 capacitance misses on r3, and the ECO on the
       extraction had never reached the sign-off.
     - serious
     - The incremental ECO (``flow/eco_incr.tcl``) is the chain's ``eco``
       stage, repairing on the extraction as the sign-off reads it.
     - r10: the ECO on the extraction took the flow's count from 409 slew
       and 196 capacitance misses to 208 and 75, and the sign-off found
       190 and 57 at slow (r3 1,236 and 461). Still open: the repair's
       new buffers, sized on placement estimates, were routed long. r11:
       the ECO now repairs in rounds, each on the last round's extraction,
       with no buffer under ``sg13g2_buf_4``; its first round (r11e) used
       delay cells as fanout buffers (-7.979 ns) and was fixed, and the
       second stopped on the router's misreading of wires that the
       in-session extraction had rewritten (fixed, ``runs/r11.rst``).
       r14's ECO round, whose route ended at 1,759 markers after its
       eight passes: 372 slew and 81 capacitance misses at slow under the
       sign-off (``runs/r14.rst``); still open. r16's route under the
       sign-off: 202 slew and 72 capacitance misses at slow; its ECO
       round: 102 and 39 in the flow's reading, with 777 router markers
       left (``runs/r15.rst``); still open. Sign-off of r16 after its second ECO round: 61, 31 and 12 slew
       misses at slow, typical and fast (worst 3.95 ns on one net), 11
       and 2 capacitance misses at slow and typical, none at fast
       (``runs/r16.rst``); still open.
       Sign-off of r19 after its second ECO round (``runs/r19.rst``): 86,
       44 and 26 slew misses at slow, typical and fast (worst
       ``wire14502/A`` 4.872 ns), 5 capacitance misses at slow (worst
       645.6 fF). Most are nets routed 3 to 5.4 mm round the west street
       for a 1.4 mm span, which a buffer put in by the ECO does not
       shorten (FP-5); still open. r20 (release 1.0, clean clone): 92,
       46 and 28 slew misses, 4 capacitance misses at slow. r21's
       repeaters along the routes (FP-5) did not hold through the
       closing route. r21e (FP-5): 82 slew and 43 capacitance misses at
       the global route's end against 352 and 83, on the estimate, not
       yet routed; still open.
   * - FP-7
     - Removal at ``spi_cs_n`` -0.30 to -0.44 ns on r3.
     - minor
     - Delay on the clear path, put in by the hold repair on the router's
       wires for the shift mode's removal check (three delay cells on r9),
       not a constraint.
     - r10 sign-off: no removal miss in either mode at any corner
       (closed)
   * - FP-8
     - The README's picture was r3's and covered by pad and filler names.
     - minor
     - ``flow/image.py`` draws no instance names and labels the SRAMs by
       role; ``make picture`` runs after the GDS in the chain.
     - ``make picture`` on r10's final layout, in the README (closed)
   * - FP-9
     - ``scan_en`` was timed in no sign-off mode: ``func`` held it at 0 and
       ``shift`` at 1 by case analysis, so no report checked the enable
       tree to the scan flops, and the flow checked only its hold.
     - serious
     - ``shift`` leaves ``scan_en`` free and holds only ``test_mode``, so
       the enable is timed at 40 ns for setup and hold at every corner,
       and the flops' functional inputs (a capture cycle) are timed at
       40 ns as well.
     - ``constraints/psc_chip_shift.sdc`` from commit 3e554e2. r23's
       sign-off (``runs/r23.rst``) times it: every setup and hold item of
       ``shift`` passes at slow, typical and fast; the enable's own worst
       slack, read by ``scripts/scan_en_slack.tcl`` on the sign-off's
       views, is +3.558 ns of setup at slow and +0.274 ns of hold at fast.
       With ``scan_en`` free, ``rst_n`` reaches every flop directly in
       ``shift``; the crossings check lists that bypass under a
       ``shift`` entry of its own (closed)
   * - FP-10
     - W and N_MIN came from fans of one and two counts; fans of 240 to 255
       counts across a diagonal take longer (the window stalls grow with
       the covered area), so spokes of N_MIN samples could be dropped.
     - serious
     - The workload draws fans of 240 to 255 counts across each diagonal
       at ``SPP`` 0x5A8 and 0x6A0, and W and N_MIN are taken from it.
     - ``test=workload`` at commit ab8ebff: W 3,077 cycles, N_MIN 1,713
       samples; ``tests/cases/wedge_sweep.py`` over ``SPP`` 0x480 to 0x7F0:
       longest 3,076 (closed)
   * - FP-11
     - The open rows of ``signoff/pending`` for routing, antenna, DRC, LVS
       and electrical were keyed on whole checks, so a new failing item
       of one of them would read as open and not fail.
     - minor
     - Each row keyed on the item that fails, with the figure of the run
       signed off; no row takes an item by a pattern wider than what
       fails.
     - from commit 66a71b1 each row names one item, with r23's figure.
       From r25 until commit 313d100 the rows ``rules/*`` (routing),
       ``rule/*M*`` (DRC) and ``capacitance/*`` took every item of their
       kind, the density, seal-ring, filler, slot, width, area,
       enclosure, MIM and contact rules among them; a GDS without its
       metal fill read those items as open (``runs/r26.rst``, fill
       test). Commit 313d100 keyed the rows on r25's items again, and the
       same test then failed on every density item. The rows of r26
       (commit 761af41) each name one item, and none is a routing, DRC
       or LVS item (closed)
   * - FP-12
     - The ECO wrote to its guide record only the nets that lost their
       wires, never the nets that its repair made, and let a marker net
       with no guides on record keep its wires; so a short on such a net
       outlived every later round (r24's third round: 32 such marker
       nets, one of them in 36 of 102 markers, shorted to the supply
       straps on Metal4).
     - serious
     - Each round records the guides of every net it routes, and routes
       the whole chip again on its guides (FP-13).
     - commit 2d40c10 recorded every routed net's guides; r25's rounds
       still ended with 451 and 543 router markers. Since commit 9e03028
       a round routes every net again, so no net keeps wires from an
       earlier route: r26's round ended with 0 router markers (closed)
   * - FP-13
     - The items that the ECO's routes leave change between runs of the
       same sources, so rows of ``signoff/pending`` written item by item
       from one run fail another. A ``make signoff`` at commit d2efe83 on
       two other machines failed on Metal3 shorts and on DRC M4.b and
       M4.e inside bank 5's outline, which r23 had not; r25, the same
       sources here, had none of those DRC markers, and eleven rows
       written for r23 and for that run had nothing under them.
     - serious
     - The ECO routes the whole chip again on its guides, as the first
       detailed route does, and stops when no violation is left or after
       20 passes, so that it leaves no marker to move.
     - the ECO of e19c5ff, run again here on r25's routed database,
       repeated r25's round 1 byte for byte (guide record, placed
       database, marker report); what differed on the other machines was
       not found. r26 (``runs/r26.rst``), the ECO of commit 9e03028 on
       r25's routed database: 0 router markers after 20 passes; its
       sign-off's routing, drc and lvs checks pass (SIGNOFF OPEN, 28
       passed; open antenna, electrical). Whether a run on another
       machine repeats r26 has not been tried (open)

Reset tests
-----------

The chip has three resets: the pin ``rst_n`` and the control bits
``CTRL.vid_reset`` and ``CTRL.raster_reset`` (interface specification,
section Resets). The table names the test that covers each reset case.
A quoted text is the step of that bench run, as it prints it. The sweeps
time the reset against a held 16-sample spoke whose last beat is sampled
on a known ``vid_clk`` edge, and a control reset is set by one write and
cleared by another that takes effect exactly 1 us later, the
specification's minimum length. The offsets are those of the write, or of
``rst_n``, from that edge.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Case
     - ``rst_n``
     - ``CTRL.vid_reset``
     - ``CTRL.raster_reset``
   * - Alone
     - the first reset of every bench run; ``make check-reset``
     - ``test=resets``, "a spoke as soon as vid_idle shows the video reset
       finished"
     - ``test=resets``, "the first spoke after a rasterizer reset takes
       the step rule"
   * - In mid-traffic
     - ``test=resets``, "rst_n in mid-spoke, mid-fan and mid-scan-out";
       ``test=spi``, "a frame running when rst_n rises"
     - ``test=resets``, "video reset in mid-spoke, then both halves"
     - ``test=resets``, "rasterizer reset in mid-fan" and "two spokes
       wait in the line buffer across a rasterizer reset"
   * - Access in the first cycle after the reset ends
     - ``test=spi``, first frame exactly 100 ns after ``rst_n`` rises;
       ``test=resets``, "rst_n again, then a frame and a spoke 100 ns
       after it rises"; ``test=drop``, "rst_n rising in each phase of
       vid_clk, then two spokes from 5 to 100 ns after"
     - ``test=resets``, "header 0 exactly 50 vid_clk cycles after the
       write that ends a video reset" (the first cycle the specification
       allows) and "a spoke in the first cycles after a video reset" (0 to
       5 cycles after that write)
     - ``test=resets``, "two spokes wait in the line buffer across a
       rasterizer reset", and every point of the rasterizer sweep below
       whose second spoke waits through the reset. Such a spoke is claimed
       in the first cycle after the reset ends.
   * - At the minimum length
     - every ``rst_n`` pulse of the bench is 1,000 ns;
       ``make check-reset`` holds it 1,000.7 ns
     - the sweeps below (1 us)
     - the sweep below (1 us)
   * - Together at the minimum length
     - ``test=resets``, "all resets together" (both control bits set,
       then ``rst_n`` low for 1 us)
     - ``test=resets``, "both control resets of 1 us together around a
       spoke handover" (-60 to +180 ns, 40 ns steps)
     - as for ``CTRL.vid_reset``
   * - From a random start state
     - ``make check-reset``, in which every flop and SRAM word starts
       unknown; ``make check-reset-random``, which runs ``test=resets``
       and ``test=drop`` from random flop and memory contents (seeds 3,
       7 and 11)
     - ``make check-reset-random``: every video reset of those two runs,
       after a random start. The state that a control reset meets is
       the one the run leaves, because ``rst_n`` clears the control bits.
     - as for ``CTRL.vid_reset``
   * - In each cycle of a transfer between clocks
     - ``test=drop``, "rst_n of 1 us in each cycle around a spoke
       handover" (-60 to +160 ns, 10 ns steps) and "rst_n rising in each
       phase of vid_clk" (the first grant after reset, 0 to 18 ns after
       the edge in 2 ns steps)
     - ``test=resets``, "video reset of 1 us in each cycle of a spoke
       handover" (handover and take toggles, -100 to +150 ns, 5 ns
       steps) and "in each cycle of the grant after a discarded spoke"
       (0 to 240 ns, 8 ns steps); ``test=drop``, "video reset of 1 us in
       each cycle of a dropped spoke's drop toggle" (364 to 476 ns, 4 ns
       steps); ``test=resets``, "threshold write while a video reset is
       held"
     - ``test=resets``, "rasterizer reset of 1 us in each cycle of a
       spoke handover" (handover, take of the next spoke, claim and the
       first table reads, -80 to +220 ns, 6 ns steps) and "in each cycle
       of a fan's end" (the fan frees its half and the half is granted,
       1,090 to 1,310 ns, 6 ns steps)

Each sweep point ends with the same spoke sent again, and the next point
needs both line buffer halves, so a half lost to the reset shows as a
drop. The fans are one count wide and reach the frame edge. In the
handover sweeps each point draws its own azimuth, so the frame check that
follows holds every fan.

Two cases are not covered. An ``rst_n`` that meets an SPI write on its
way into the core is not swept, because ``rst_n`` clears both ends of
that crossing and every register the write could reach, so nothing at
the ports depends on the cycle. The threshold copy cannot meet the edge
of a video reset at all: it loads within about 140 ns of a write, and
the next write, the one that could set or clear ``vid_reset``, takes
effect at least 1.2 us later.

The new tests were seen to fail on broken copies of the RTL. The ``rst_n``
handover sweep, the grant sweep and the threshold step were not, for lack
of a broken copy that shows at the ports there.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Run
     - Result
   * - a rasterizer reset that meets a claim no longer frees the claimed
       half (D-1)
     - ``test=resets``
     - both rasterizer sweeps fail (``DROP_COUNT`` up by 78 after the
       first); the older step "resets across the spoke handover" passes
   * - a half taken by the video input is kept through a video reset
       (R2-4)
     - ``test=resets``
     - the video reset handover sweep fails, as do the older video reset
       steps
   * - the drop toggle cleared by the video reset as well
     - ``test=drop``
     - the drop toggle sweep fails (``DROP_COUNT`` up by 2 at a point)
   * - ``running`` in ``vid_in`` without reset
     - ``test=drop``
     - the ``rst_n`` release sweep fails (``DROP_COUNT`` reads 1)
   * - the scan-out row counter without reset
     - ``make check-reset-random-bad``
     - ``test=resets`` and ``test=drop`` fail from seeds 3 and 11, whose
       frames differ from the model, and pass from seed 7

Model check
-----------

``make model`` runs the two Murphi models of the bank pipeline described
in the design specification, section Model checking of the bank pipeline,
which also lists what they leave out.

.. list-table::
   :header-rows: 1

   * - Model
     - Expected
     - Result
   * - pipeline
     - no error
     - no error, 473,040 states, about 5 s on 4 threads
   * - pipeline with forwarding from the write register only
     - invariant fails
     - fails on the sequential result, two read-modify-writes on one word two edges
       apart (DR-1 case B)
   * - schedule
     - no error
     - no error, 1,193 states, under 1 s
