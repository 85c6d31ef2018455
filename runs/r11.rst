r11: the ECO in rounds, on r10's detailed route
================================================

r11 takes r10's routed database (the route stage of commit 558d185, one
router marker) through a new ECO stage, and tries two changes to the
global route that aim at the clock trunk's detour. No r11 database has
reached the sign-off yet; every figure below is the flow's own, on the
extraction read as the sign-off reads it (capacitance times 1.12 at slow
and 0.88 at fast, both corners loaded, the flow's SDC). The last sign-off
remains r10's (``runs/r10.rst``).

The ECO in rounds
-----------------

r10's ECO repaired once, on placement estimates for the nets it changed,
and then routed twice; its routes made some of the new nets long and it
ended at -1.693 ns with 190 slew misses, 10 antenna nets and 458 router
markers. ``flow/eco_incr.tcl`` now works in rounds (commit 4a08e13). Each
round puts diodes on the antenna nets of the present wires (ratio margin
30%), repairs slew, capacitance, setup and hold on the latest extraction
with margins (20% on slew and capacitance, 0.1 ns on setup and hold), bars
buffers under ``sg13g2_buf_4`` from the repair, legalizes only the new and
changed cells, routes only the nets whose pins or cells changed (with the
nets in the last route's markers), extracts, and writes one line to
``reports/eco_rounds.txt``. The rounds stop when nothing is left or after
three. The incremental global route holds no capacity back, and the first
round routes the clock trunk's nets again on Metal4 to TopMetal1.
``ECO_ROUNDS`` caps the rounds and ``ECO_RESUME=N`` goes on from round N's
database (commit 2e7b64c).

r11e: first round (commit 4a08e13, 12 threads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   detailed route  setup -2.405 ns  tns  -39.005 ns  hold 6 endpoints worst -0.256 ns  slew 409  cap 196  antenna nets 414  router markers  1
   round 1         setup -7.979 ns  tns -603.954 ns  hold 7 endpoints worst -0.184 ns  slew 475  cap 125  antenna nets 131  router markers 23

The round put 714 diodes on the 414 antenna nets, 532 buffers in 647
nets and 81 hold cells, and resized 124 cells. 645 buffers that the repair
had dropped over banks went onto rows first, and the legalizer then moved
the new cells by 100,401 um in all, at most 725 um (r10's ECO: 5,905 um,
at most 102 um). 1,486 cells were new, moved or changed, and 911 nets
lost their wires. The route's first pass ended at 57,652 violations
(r10's ECO: 32,008); at the fifth pass 977 of 1,080 were shorts, most of
them between x 1,750 and 2,000 um and y 1,250 and 2,250 um, over the east
of bank 3, the 10 um gap between banks 3 and 4 and the south-east corner
of bank 5. The twentieth pass left 23. The round took 2 hours 27
minutes: 39 minutes to the route, which included the first check of the
routed database, and 1 hour 44 minutes of routing, as long as r10's
detailed route of the whole chip (1 hour 48 minutes). The router's passes
cover the whole chip whatever the number of nets without wires, so
routing only the changed nets saves no time here.

The setup figure is the repair's fault. With only ``sg13g2_buf_1`` and
``sg13g2_buf_2`` barred, ``repair_design`` took the delay cell
``sg13g2_dlygate4sd3_1`` as a fanout buffer in 60 places, one of them
5.45 ns on the worst path (``g_lane[1].b_sample[3][6]`` to
``c_word[3][20]``). The delay cells are now kept out of the repair until
its hold step, and a delay cell that is not a hold, skew, scan-enable or
removal cell becomes an ``sg13g2_buf_4`` at the start of a round (commit
c12e061).

The trunk's nets routed again on Metal4 to TopMetal1 did not lose their
detour where it mattered: ``clk_trunk_3_1`` kept 0.669 pF (0.666 pF before),
while ``clk_trunk_0_1`` went from 0.929 to 0.563 pF.

r11h: second round, resumed from r11e's first (commit c12e061)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round found 131 antenna nets (399 diodes), made 60 stray delay cells
``sg13g2_buf_4``, repaired 213 slew, 114 capacitance and 36 fanout misses
with 137 buffers, and took setup from -4.209 ns to -0.445 ns on placement
estimates for the changed nets. The hold repair found 64 endpoints, began
with ``disp_data[1]`` at -2.986 ns (the display outputs' false reading
with both corners loaded, ``runs/r10.rst``) and stopped (``RSZ-0064``)
with hold TNS at -31.4 ns from -32.2 ns; the display outputs are now left
out of the ECO session's hold repair (commit 90c5684). 732 cells and 383 nets changed. The detailed route then stopped
while reading the database:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2438.315, 1049.93) end=(2440.32, 1050.42), layer Metal2 on net net324
   Error: eco_incr.tcl, 402 DRT-1010

63 such wires on 62 nets, all at SRAM pin edges (the top edge of banks 0
to 2, the bottom edge of banks 3, 4 and 7, the line buffer's east edge).
Each ends in a short jog and a stub into the pin. In r10's ``route.odb``,
which the route stage writes before its extraction and which r11e read
without error, ``net324`` is stored as three two-point paths; in r11e's
``eco_round_1.odb``, written after the round's extraction in the same
session, as one continuous path, and the router joins its points across
the jog. The only step between the route and that database which rewrites
wires is the extraction (the wires are reordered for it), so each round's
extraction now runs in a session of its own on the database that the round
has written (``flow/eco_extract.tcl``, commit 52e5cf6). On r10's route it
gives the route stage's SPEF to the last digit (1,954.117 pF over 103,153
nets) and the same figures. r11e's first-round database cannot be resumed.

r11i: first round with the fixes (commit 90c5684)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From r10's routed database with ``ECO_ROUNDS=1`` (12 threads, 1 hour 58
minutes, beside r13g's global route). The five SRAM clock delay cells
(``clk_sram_delay_*``) were taken for stray delay cells and made
``sg13g2_buf_4`` in this run; that is fixed since (commit 52e5cf6). The
repair put 503 buffers in 644 nets and 81 hold cells (hold +0.102 ns on
its estimates), setup ended at -0.198 ns on one endpoint on its
estimates, 613 buffers went from banks onto rows, and the legalizer moved
the changed cells by 88,317 um in all, at most 690 um. 1,457 cells and 910
nets changed; the route's twentieth pass left 58 markers.

.. code-block:: text

   detailed route  setup -2.405 ns  tns  -39.005 ns  hold 6 endpoints worst -0.256 ns  slew 409  cap 196  antenna nets 414  router markers  1
   round 1         setup -4.145 ns  tns -192.078 ns  hold 5 endpoints worst -0.186 ns  slew 353  cap 110  antenna nets 130  router markers 58

The sign-off's timing, electrical, antenna and clock checks on it
(``signoff run ... --only slack,electrical,antenna,clocks -j 6``, 475 s;
no sign-off):

.. code-block:: text

   OPEN  slack       setup func slow -4.145 ns, 124 endpoints (TNS -110.2 ns); recovery func slow
                     -1.577 ns (20 endpoints), shift slow -2.183 ns (151, from rst_n); hold func
                     -0.186, -0.145, -0.137 ns (slow, typical, fast; 2, 2 and 6 endpoints)
   OPEN  electrical  slew 335, 148, 57 and capacitance 92, 75, 55 pins (slow, typical, fast);
                     worst fanout26932/A 9.107 ns, fanout27054/X 1,124 fF
   OPEN  antenna     130 nets (worst ratio 323)
   OPEN  clocks      port skew shift slow clk_core 1.580 ns at spi_miso (at most 1.2)

   slow  clk_core registers 12435  latency p1 3.198  median 3.457  p99 4.168 ns

One round of this ECO leaves the layout worse than r10's single repair
(sign-off -1.693 ns, 190 slew misses, 10 antenna nets), and it adds
recovery misses on the reset tree. The repair's new nets come out long
after routing (1,124 fF behind an ECO fanout buffer), as in r10's ECO;
with fifteen times the legalizer's displacement of r10's ECO, the buffers put
onto rows from over the banks are the first suspect. r10 stays the best
layout signed off.

Global-route trials on the clock trunk
--------------------------------------

On r10's routed wires the trunk net ``clk_trunk_3_1`` (from
``clkbuf_trunk_3_1`` at 1,072 / 1,652 um to ``clkbuf_trunk_3_2`` at
1,078 / 2,179 um and an SRAM clock buffer at 1,567 / 2,621 um) has 3.0 mm
of wire: west at y 1,650 to 1,760 um to x 388 um, past the line buffer's
west side, north on Metal2 and Metal4 to y 2,326 um, east on Metal5 over
the line buffer, and north again at x 1,080 um. The straight way is the
channel between the line buffer and banks 3 and 5. On r10's routed wires
that channel (x 1,030 to 1,120 um) is not full: at y 1,680 to 2,150 um
123 to 136 of its 187 Metal4 tracks, 59 to 90 Metal2 wires and 7 to 12 of
its 39 TopMetal1 tracks are taken. Two trials on r10's clock tree
(``cts.odb``), global route only:

.. list-table::
   :header-rows: 1

   * - Build, commit
     - Change
     - First route
     - Stage end
     - ``clk_trunk_3_1``
   * - r10, 58ed68a
     - 
     - -2.574 ns, TNS -65.2 ns
     - -0.181 ns, TNS -0.7 ns
     - round the line buffer
   * - r11g, 28076b3
     - clock tree's inner nets on Metal4 to TopMetal1; antenna repair by
       diodes only
     - -2.485 ns, TNS -68.8 ns
     - -2.117 ns, TNS -5.5 ns (4 groups, ``req_data`` worst), 52 minutes
     - round the line buffer; ``clkbuf_trunk_3_2`` 0.793 ns
   * - r12g, c49862f
     - clock tree's inner nets on TopMetal1 and TopMetal2
     - -1.804 ns, TNS -39.8 ns
     - stopped in the hold repair to free the machine
     - guides round the line buffer, with long Metal4 and Metal5 stretches

The layer range does not keep the net on its straight way, and r11g's
antenna repair by diodes only (614, 85 and 9 nets in three passes; 1,400
diodes) ended worse than r10's. Both changes were taken back (commits
a848590 and 645cb98).

Three scratch sessions on r10's ``cts.odb`` then settled the cause and a
cure:

- With every net but the 35 trunk nets taken out, the global router
  routes ``clk_trunk_3_1`` straight up Metal2 at x 1,073 um. The detour
  comes from the other nets' demand in the congestion passes, not from a
  blockage.
- After those 35 nets were routed in detail, a second ``global_route``
  found no net to route (total wire length 0) and wrote guides from the
  wires: the global router passes over nets that have wires.
- With guides read for the 35 trunk nets only, and three signal nets
  kept without guides, ``detailed_route`` routed the 35 and left the
  three without wires, with no error.

So the global-route stage now routes the trunk first (commit 5bb2420):
a session of its own (``flow/trunk_guides.tcl``) takes the stage's
database, drops every other net and writes the global router's guides
for the trunk; the stage reads them, routes the 35 nets in detail, and
then routes everything else around them. The ECO no longer routes the
trunk again.

r13g: the trunk routed first (commit 5bb2420)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Withdrawn figures.* The global route's estimates below covered only
21,676 of the chip's 103,153 nets, and the stage's hold repair put in no
cell; the detailed route of this database stopped (DRT-1231). See
``runs/r14.rst``. The text below is kept as it was written.

Global route on r10's ``cts.odb`` at commit 5bb2420 (8 threads, 47
minutes, beside r11i's ECO). The trunk's own route took 10 passes to 0
violations. ``clkbuf_trunk_3_2``, the buffer after ``clk_trunk_3_1``,
switches in 0.090 ns at slow on the first route's wires (r10 1.030 ns
after the detailed route, r11g 0.793 ns at global route):

.. code-block:: text

   first route   worst slack max -2.501   tns max -45.206
   stage end     worst slack max +0.594   tns max  0.000   worst slack min -1.811

against r10's -2.574 / -65.2 ns at the first route and -0.181 / -0.7 ns at
the stage's end. No setup endpoint fails at the stage's end. Antennas on
the first route: 659, 61 and 2 nets in three passes, then 3 and 0, with
1,269 diodes and 87 jumpers. The hold repair found 373 endpoints and ended
at -1.811 ns (``RSZ-0064``), led by the video input registers
(``u_vid_in.beat_start``, ``beat_valid``), where r10's ended at -3.025 ns
on the display outputs' two-corner reading. Read one corner at a time on
the stage's global-route estimates (a scratch STA session per corner), with
the flow's SDC 117 endpoints miss hold at fast (worst -0.751 ns) and 93 at
slow (worst -1.801 ns). With the sign-off's ``func`` SDC 19 miss at fast
(worst -0.636 ns; 9 of them the line buffer's ``A_DIN``) and 9 at slow
(worst -1.339 ns; 6 ``A_DIN``), the rest single bits of ``xbar``,
``bank_ctrl`` and lane registers. With its ``shift`` SDC 108 miss at fast
and 87 at slow (worst -0.751 and -1.801 ns), most of them video input
registers (``u_vid_in.level_thresh``, 77 at fast, and ``beat_data``),
which in shift run on ``clk_core`` from pins with 0 ns of hold allowance.
The stage's hold repair (both corners loaded) took hold TNS from -123.5
to -50.2 ns and stopped (``RSZ-0064``), as r10's did at the same point
(-138.1 to -31.5 ns). These misses are real and go to the ECO's hold
repair. r13g is
the candidate for the next detailed route.

Next
----

- Take r13g through the detailed route and the ECO.
- The global route's hold repair stops early (``RSZ-0064``) on r10 and
  r13g alike, with the video input registers' shift-mode misses left.
- Why the ECO's new nets route long: measure each new net's routed
  length against its estimate, and the buffers moved from banks onto
  rows; until then the ECO does more harm than good in one round.
- The legalizer's displacement of the repair's buffers (up to 725 um):
  the repair needs room near the nets it buffers, or fewer buffers over
  banks. The reset tree's recovery misses that r11i added.
