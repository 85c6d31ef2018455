r19: a diode pass and one more repair at the global route
==========================================================

r19 is ``make route``, then ``make eco``, from an empty build folder on
the flow of commit c0245b2, which adds to the global-route stage a
diode-only antenna pass on the repaired route, one more incremental
setup and hold repair and a last diode pass (``flow/route_global.tcl``).
Figures are the flow's own (both corners loaded, the flow's SDC) unless
a line names the sign-off.

Why: r18's detailed route left 354 nets over the antenna ratio, 341 of
them nets of the first global route that drive a buffer that the
repair on the guides had put in, which the first antenna repair (before
that repair) does not reach. The ECO after the detailed route then
routed 1,110 nets again, and its route left 657 markers after about
3 hours (``runs/r18.rst``). Antennas are to be prevented before the
detailed route, so that the round after it touches few nets (FP-3).

Stage times
-----------

Each stage at its pinned thread count (8, the detailed route 12), on 15
cores with nothing else running, from ``stage_times.csv``:

.. code-block:: text

   synthesis                     69 s
   floorplan                      8 s
   global placement              39 s
   scan                           1 s
   placement                    788 s
   clock tree                 1,733 s
   global route               2,107 s (third start, below)
   to the global route        4,745 s (79 min)
   detailed route             4,655 s (78 min: 70 min routing, 12 threads, then extraction)

The global route started three times on the same placement and tree.
The first start (the diode pass only, 1,661 s) ended at -1.982 ns; the
second stopped in the added repair (EST-0104, below); the third, with
the flow of commit c0245b2, is the one that the detailed route took.

Placement and clock tree
------------------------

The same as r18, cell for cell: 16,542 fanout buffers in 3,525 nets,
286 cells resized, worst setup +0.132 ns on placement estimates; tree
stage +0.884 ns, hold -3.149 ns before the global route's hold repair.
The flow repeats exactly at its pinned thread counts. SRAM clock advance
at slow, on placement estimates (``reports/cts_clock.txt``): banks 0 to
4 and 7, the line buffer and the sine table 1.098 to 1.157 ns; banks 5
and 6 0.625 and 0.772 ns. Registers of ``clk_core`` 3.115 to 3.729 ns.

Global route
------------

The first route and the repair on the guides are r18's: -4.256 ns
(TNS -337.2 ns, 21 failing groups) after the first route, 545 antenna
violations taken by 365 jumpers and 830 diodes and two more passes,
246 buffers in 402 nets and 527 hold buffers in the repair.

.. code-block:: text

                                   r18                       r19, first start        r19 (c0245b2)
   diode pass after the repair     none                      394 nets: 769+68+3 diodes, 2 left   the same
   end of the diode pass           -0.734 ns, TNS -1.674     -1.982 ns, TNS -10.094  the same
   incremental setup repair        none                      none                    11 buffers, 1 removed, 7 sized up, 5 pin swaps
   incremental hold repair         none                      none                    5 hold buffers (5 endpoints, -0.092 ns)
   last diode pass                 none                      none                    3 nets, 9 diodes
   end of the stage                -0.734 ns, hold -0.118    -1.982 ns, hold -0.092  +0.008 ns, TNS 0, hold +0.050 ns
   hold cells                      527                       527                     532
   overflow                        0                         0                       0

The first start's worst endpoints were 15 of ``u_lane.out_data`` at
-1.982 ns, the recovery checks of ``u_scanout`` (``disp_frame_start``
-0.524 ns, ``disp_line_start`` -0.227 ns, ``disp_valid`` -0.224 ns) and
``u_xbar.req_data`` at -0.059 ns. Its worst path ran from ``upd_stall``
through a fanout chain to ``c_covered[10]``, an ``sg13g2_nand2b_1`` on
0.327 pF (3.05 ns slew, loads spread over 500 um), and then through an
``sg13g2_nor3_2`` at (838, 1,429) um whose net to its one load at
(1,171, 1,293) um had 1,670 um of guides, west to x = 533 um and back:
the diode pass routes its nets again in the whole chip, and some come
back long. An incremental setup and hold repair on that database, in a
session of its own (not committed), took it from -1.748 ns (TNS
-16.256 ns) to +0.088 ns, TNS 0, hold +0.050 ns with 14 buffers, and a
diode pass after it found 5 nets. The flow took that repair.

The second start stopped at the repair with ``EST-0104``: the diodes
leave their nets marked changed in the parasitics estimator, and only
an estimate on placement clears the mark. The third start estimates on
placement, then on the global route, before the repair
(``flow/route_global.tcl``), and ran through.

Detailed route
--------------

``make route`` (``flow/route.tcl``, 12 threads) on the third start's
global route. The router's violations by pass: 75,891, 29,151, 27,918,
2,166, 773, 528, 272, 179, 147, 115, 37, 20, 20, 9, 7, 7, 4, 5, 5, 2
and 2 after the guide-tiles pass; it stopped at its end iteration with
2 markers, both shorts on Metal5 at (510, 2,200) um between a select
net of ``g_lane[0]`` and ``net14652`` and ``net27501``. 9.13 m of wire
(Metal2 1.81 m, Metal3 2.61 m, Metal4 2.07 m, Metal5 2.42 m, TopMetal1
0.22 m), 893,919 vias. On its extraction
(``reports/route_summary.txt``)::

   router markers 2
   antenna nets 76
   worst slack max 0.194
   worst slack min -2.200
   tns max 0.000

Setup is met with +0.194 ns (r18: -0.045 ns), and the antenna nets
fell from 354 to 76. The hold figure of -2.200 ns is the display
outputs' hold read with both corners loaded, which takes the slow
corner's latency for the generated display clock (``runs/r10.rst``;
the sign-off times one corner at a time and the ECO leaves these
outputs out). On the register inputs the worst hold is -0.150 ns at
``u_spi_if.command[0]`` from ``spi_mosi``. The flow counts 163 slew and
44 capacitance misses besides the output pads' own limits (worst slew
4.32 ns at the ``so_valid`` register's input gate, against 2.51 ns).

Where the slew misses are
-------------------------

Of the 52 nets behind the slew misses that a probe script (not
committed) could find by pin name in ``route.odb`` (68 pin names it
could not look up), 36 carry an antenna diode, and most are driven by
the long-wire repeaters of the placement's repair (``wireN``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``). The worst run between the
bottom channel (y about 1,300 um) and the bank 5/6 channel (y about
2,630 um) and are routed 3.1 to 5.4 mm long for a span of about
1.4 mm: ``net24985`` (``wire24986`` at (1,680, 2,630) um to an
``sg13g2_a22oi_1`` of ``u_xbar.ret_data[32]`` at (1,778, 1,300) um)
has 5,410 um of wire, ``net15606`` (into the ``so_valid`` register's
input gate, 4.32 ns) 4,870 um, ``net14502`` 5,268 um. These are the
nets that go round by the west street (``runs/r18.rst``, FP-5).
``scripts/route_detours.py`` counts 379 detoured nets in the guides of
``route_global.odb`` (692 mm over their half perimeters; ``net14502``
5,710 um of guides) and 370 in the wires of ``route.odb`` (633 mm;
``net14502`` 5,268 um): the detours are laid by the global route, and
the detailed route follows them.

The estimate that the global-route stage writes at its end
(``route_global_est_slow.spef`` and ``_fast.spef``), read back on
``route_global.odb`` with the flow's SDC by a probe script (not
committed), already has 350 slew misses (256 of them not at a diode)
and 81 capacitance misses, worst ``wire14502/A`` at 5.12 ns; for
``net14502`` it gives 1.41 pF and 4.5 kOhm, where the extraction after
the detailed route gives 1.08 pF and 4.6 kOhm. So the estimate is, if
anything, pessimistic on these nets, and the stage leaves the misses
in place: its only slew and capacitance repair (``repair_design`` in
``repair_on_guides``) runs before its second full global route, which
lays the detours, and every repair after that route is a timing repair.
An earlier reading, in a probe that took the estimate again from the
stored guides, had found 11 slew misses at this point; that reading was
wrong, and the figures above replace it.

ECO, first round
----------------

``ECO_ROUNDS=1 ECO_DR_ITERS=10 make eco`` at commit c0245b2, 2,522 s
(42 min). The round put 108 diodes on the 76 antenna nets, then
``repair_design`` (20% margins) put in 243 buffers in 332 nets and
sized 45 cells, the setup repair 1 buffer and 3 sizes, and after the
first legalization 9 buffers more and 10 hold buffers. 549 cells new,
moved or changed; 522 nets lost their wires and 17 more were in the
route's 2 markers; 996 nets with guides were routed, 102,586 kept their
wires. The route's violations by pass: 26,877, 2,973, 2,355, 955, 738,
630, 591, 565, 541, 512 and 451 (31 min, 12 threads). ``eco_rounds.txt``::

   detailed route  setup 0.194 ns  tns 0.000 ns  hold 6 endpoints worst -0.336 ns  slew 181  cap 62  antenna nets 76  router markers 2
   round 1         setup 0.344 ns  tns 0.000 ns  hold 0 endpoints worst  0.000 ns  slew  99  cap 24  antenna nets 16  router markers 451

(The slew and capacitance counts here are the flow's, output pads
included.) Against r18's first round (1,110 nets routed, 657 markers
after about 3 hours), the round routed 996 nets, left 451 markers and
took 42 minutes. The markers are spread over the channels: in pass 8's
report (541), 354 Metal2 shorts and 122 Metal5 shorts; 327 of them
pair one of the 522 nets whose guides the round took from the record
(``eco_guides_1.txt``) with a net outside that list, most of which kept
their wires without guides (counted by a probe script, not committed); the
next round gives the nets in and near the markers guides, so that the
router can move them.

ECO, second round
-----------------

``ECO_ROUNDS=2 ECO_RESUME=1 ECO_DR_ITERS=10`` through
``scripts/run_stage.sh eco`` on round 1's database, 2,580 s (43 min).
48 diodes on the 16 antenna nets, 27 buffers in 148 nets from
``repair_design``, then 6 buffers and 2 hold buffers after the first
legalization. The round took the nets within a gcell of round 1's 451
markers as well (7,992 nets, with guides from the record) and routed
8,064 nets. The route's violations by pass: 78,335, 8,482, 6,623,
1,416, 887, 586, 463, 395, 329, 234 and 109::

   round 2         setup 0.331 ns  tns 0.000 ns  hold 0 endpoints worst  0.000 ns  slew 104  cap 23  antenna nets 26  router markers 109

The round cut the markers from 451 to 109; the antenna nets went from 16
to 26, nets that the round routed again without a diode of their own,
and slew and capacitance did not move (the west-street nets above keep
their length). ``make gds`` (143 s) and ``make picture`` (14 s) followed;
the picture is ``runs/r19.png``.

A third round, tried on a copy
------------------------------

On a copy of the build folder, ``ECO_ROUNDS=3 ECO_RESUME=2
ECO_DR_ITERS=16`` (3,001 s, beside the sign-off below): 41 diodes on the
26 nets, 18 buffers in 155 nets, 6 buffers and 3 hold buffers; 1,982
nets routed; violations by pass 42,955, 4,718, 3,676, 1,226, 737, 593,
467, 393, 345, 253, 89, 54, 54, 35, 35, 35 and 30::

   round 3         setup 0.305 ns  tns 0.000 ns  hold 0 endpoints worst  0.000 ns  slew 106  cap 22  antenna nets 13  router markers 30

The copy was not signed off. It halves the antenna nets and takes the
markers to 30, and leaves slew and capacitance where they were. The
flow's default stays at two rounds of 10 passes (``flow/eco_incr.tcl``),
which is what r19 ran, so that a clean ``make signoff`` stays near five
and a half hours.

Sign-off
--------

``signoff run signoff/psc_chip.toml -D flow=build/flow --record -j 4``
on r19 after round 2 (4,786 s; the flow at c0245b2, the pending list of
that commit)::

   SIGNOFF FAIL psc_chip (not signed off): 23 passed; failed: slack; open: routing, antenna, drc, lvs, electrical

``slack`` failed only on its pending row: all 39 timing items pass, and
the tool asks for the row to go (``nothing fails under the pending row
psc_chip:slack: remove the row``); the row left ``signoff/pending`` in
the next commit. Timing, one corner at a time, with extracted
parasitics::

   mode   corner               setup WNS    hold WNS
   func   slow_1p08V_125C      +0.331 ns    +0.312 ns   (setup: upd_stall to g_lane[0].out_data[53])
   func   typ_1p20V_25C        +2.135 ns    +0.157 ns
   func   fast_1p32V_m40C      +2.080 ns    +0.080 ns   (hold: scan_in[0] to bank_ctrl[0].write_data[30] SCD)
   shift  slow_1p08V_125C      +3.401 ns    +0.203 ns   (setup: recovery at rst_n to csr.max_step[5])
   shift  typ_1p20V_25C        +6.244 ns    +0.157 ns
   shift  fast_1p32V_m40C      +7.858 ns    +0.080 ns

The setup column is the tool's figure, the worse of setup and recovery.

No endpoint fails, so TNS is 0 in every mode and corner. Recovery,
removal, output budgets and pulse width pass (worst recovery +0.784 ns,
removal +0.385 ns at fast).

What stays open, by class:

.. code-block:: text

   electrical  slew 86 / 44 / 26 pins at slow / typical / fast (worst wire14502/A 4.872 ns, limit 2.507),
               capacitance 5 pins at slow (worst fanout26922/X 645.6 fF, limit 600); same in shift
   antenna     26 nets (worst net25649 on Metal4, cumulative ratio 384.1 against 200)
   routing     87 shorts; markers: Metal2 short 14, Metal3 short 4, Metal5 short 84, Metal2 spacing 7, TopMetal1 spacing 1
   lvs         49 shorts (2 of them signal to VSS); 25 other items pass
   drc         7 markers: M2.b 6, TM1.b 1; 591 rules ran

Against r16 (f0c20eb, the last sign-off): hold goes from -0.108 ns to
+0.080 ns, routing shorts from 173 to 87, LVS shorts from 54 to 49, DRC
markers from 24 to 7; slew grows from 61 to 86 pins and the antenna nets
from 7 to 26. Power 100.5 mW (typical, workload run); static IR drop
9.9 mV on VDD (0.83%) and 8.7 mV on VSS (0.72%); die 15,454,333 um²,
placement utilization 64.8% (the tool's figure over the core with the
macros).

Project checks
--------------

``make check-layout check-layout-bad check-reset check-reset-bad
clock-report`` on r19's final database: utilization 70.0% of the free
core, pads 64 of 64, no TopMetal2 places closer than 5 um, the per-bank
table with every path positive (``runs/bank_table.rst``), the scan flush
through all four chains; each bad case fails as it should. The reset
simulation passes. Per-bank table at slow, func: request slack 8.671 to
9.896 ns, write 6.033 to 8.368 ns, read 0.861 ns (bank 3) to 1.847 ns,
return 4.213 ns (bank 5, 8,789 um of wire) to 5.718 ns.

Clock report: ``clk_core`` register latency 3.082 to 3.471 ns at slow,
1st to 99th percentile spread 0.361 ns (the budget is 0.25 ns; open),
1.266 to 1.461 ns at fast (spread 0.181 ns). SRAM clock advance at slow:
banks 0 to 4 and 7 1.115 to 1.211 ns (banks 3, 4 and 7 just over
1.2 ns), bank 5 0.673 ns, bank 6 0.822 ns, line buffer 1.348 ns, sine
table 1.788 ns.

Hand-off views
--------------

``make views check-views check-views-bad`` on r19's final database
(the flow files of 93004d0, whose ECO default is r19's two rounds): 13
files with a manifest, each read back; the four timing models (func and
shift, slow and fast, each written in its own run) have 93 and 99 arcs,
all within 0.005 ns of flat timing of the same ports; the check fails on
a model with one arc moved by 0.2 ns and on an unreadable flat report.

What next
---------

The slew and capacitance misses sit on nets that the global route took
round the west street (FP-5), and the global-route stage repairs slew
and capacitance only before the route that lays those detours. The ECO's
buffers do not shorten them either. The next step is a slew and
capacitance repair in the stage's last incremental session, on the
router's wires, was tried on a copy (r19d, below) and made setup worse. The ECO rounds trade markers for antenna nets: a third round on
a copy gave 30 markers and 13 antenna nets.

r19d: slew repair after the detours, tried on a copy
----------------------------------------------------

On a copy of r19's first global route (``ROUTE_GLOBAL_RESUME=1``), the
stage of commit 240afaf with two local changes, not committed: a
``repair_design -slew_margin 10 -cap_margin 10`` and ``cells_onto_rows``
at the start of the last incremental session, and 4 threads in place of
8 (so the run does not repeat r19 exactly: its diode pass ended at
-1.995 ns, r19's at -1.982 ns). 28 minutes. The repair found 187 slew,
95 capacitance and 88 fanout misses and put in 431 buffers in 340 nets::

                         slew misses (not at a diode)   capacitance   setup WNS / TNS          hold
   before the repair     410 (283)                      80            -1.995 / -5.103 ns
   end of the stage      312 (197)                      41            -2.425 / -139.834 ns     +0.050 ns
   r19, end of stage     350 (256)                      81            +0.008 / 0 ns            +0.050 ns

The worst slew grew to 7.20 ns (``wire14542/A``; r19 5.12 ns), and
setup fell by 2.4 ns: the incremental route lays the new buffers' nets
round the same streets, so the repeaters end up on long wires of their
own. Repair after the detours does not close slew; the detours
themselves have to go. The copy was not routed further and nothing of
it is in the flow.

The global router's own report for the copy shows no overflow on any
layer and TopMetal1, the one vertical layer over the banks, at 5.8% of
its resource (Metal5 14.7%, Metal2 31.0%), so the detours are not forced
by the layers' totals. Where the crossing over banks 3, 4 and 5 is
refused (the gcell columns near the pins, the climb from the channels to
TopMetal1, or the cost of the via stack) has not been measured; that is
the next question for FP-5.
