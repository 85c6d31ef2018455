r14: the ECO routes only its own nets; the trunk's guides from the empty chip
=============================================================================

This record covers the runs after r11 (``runs/r11.rst``): r13g's
detailed route, which stopped; two ECO trials on r10's detailed route
(r11j, r11k); and r14, a global and detailed route of r10's clock tree
with the trunk's guides taken from the empty chip. Figures are the
flow's own unless a line names the sign-off. The flow's figures read the
extraction as the sign-off reads it (capacitance times 1.12 at slow and
0.88 at fast) with both corners loaded and the flow's SDC.

r13g's detailed route stopped, and its global-route figures are withdrawn
------------------------------------------------------------------------

r13g (commit 5bb2420) had routed the 35 trunk nets in detail inside the
global-route session, before the global route of the other nets. Its
detailed route (``flow/route.tcl``, same commit) stopped in the first
pass after 14 minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core.u_sample_window.slot_data\[6\]\[1\]$_DFFE_PP_/SCD does not have access point
   ...
   Error: route.tcl, 24 DRT-1231

75 pins had no access point: 34 scan inputs (``SCD``), 19 ``A1``, 11
``X`` (nine of them clock-tree leaf buffers) and 11 ``Y``. Seven of the
75 cells lie under a trunk guide; none of the 75 moved between the trunk's
route and the end of the stage, none is next to a diode, and none is on a
net with a jumper. The cause was not found.

Reading the stage's closing estimate showed why its figures cannot
stand: ``route_global_est_slow.spef`` holds 21,676 nets, where r10's
holds 103,153. With the detailed router run inside the global-route
session, the global router's closing routes covered only the nets of its
last incremental pass, and the rest were timed without wires. r13g's
closing setup of +0.594 ns and its trunk buffer of 0.090 ns
(``clkbuf_trunk_3_2``) were read on those partial wires and are
withdrawn. Commit abef092 takes the trunk's first detailed route out of
the stage again.

The trunk's guides from the empty chip (commit f0ed32d)
--------------------------------------------------------

The stage now ends by writing its database, laying the trunk's nets alone
on an otherwise empty copy of it in a session of its own
(``flow/trunk_guides.tcl``, as before), and replacing only the trunk
nets' guides in the database with those routes. The detailed router then
lays the trunk along them. The guide file is parsed strictly: a line that
is not a net name, a bracket or a box with a known layer stops the stage,
as does a trunk net left out (seen on a file with a four-field box line).
The stage's own estimates still read the trunk's first, congested routes.

r14 (commit f0ed32d, r10's clock tree from commit 58ed68a): the global
route took 38 minutes and ended as r10's did (setup -0.181 ns, TNS
-0.696 ns, estimate over 103,153 nets). ``clk_trunk_3_1`` now has guides
straight up Metal4 at x 1,073 um from y 1,649 to 2,181 um, with its
branch east on Metal5 and TopMetal1, where r10's guides took it round the
line buffer.

r14's detailed route (``flow/route.tcl`` of commit f0ed32d, 12 threads):
2 hours 26 minutes beside r11k's ECO, 15 minutes of it held back for
r11k; 20 passes, the violations falling as r10's did (75,434, 29,882,
29,310, 2,622, 949, ... 6), 6 router markers left (r10: 1), 419 antenna
nets (r10: 414). ``make clock-report`` on the route's extraction, against
r10's route at the same stage (both before any ECO; the report reads
``route.odb`` with ``route_max.spef`` and ``route_min.spef`` through
links named as the final files):

.. code-block:: text

                          r10 route              r14 route
   registers, slow        3.181 to 4.145 ns      3.068 to 3.498 ns     (1st to 99th percentile)
   spread, slow           0.963 ns               0.430 ns
   registers, fast        1.298 to 1.883 ns      1.286 to 1.446 ns
   spread, fast           0.584 ns               0.160 ns
   latest register, slow  4.162 ns               3.508 ns

The straight trunk takes the late tap's registers back to the others:
the spread at fast is inside the specification's 0.25 ns, at slow it is
0.430 ns against 0.25 ns. The SRAM advance at slow: banks 0, 1, 5 and 7
at 1.132 to 1.183 ns (inside 1.0 to 1.2 ns), banks 2, 3, 4 and 6 at
1.234 to 1.407 ns, the line buffer 1.399 ns and the sine table 1.682 ns.

The route's timing on its extraction (flow SDC, both corners):

.. code-block:: text

   r10 route   setup -2.405 ns  tns -39.005 ns  hold 6 endpoints worst -0.256 ns  slew 409  cap 196
   r14 route   setup -3.357 ns  tns -42.528 ns  hold 9 endpoints worst -0.275 ns  slew 408  cap 196

Setup is worse at this stage, mostly for a reason that is not the clock: r14's
worst path (``u_blk_merge.upd_valid[0]`` to ``u_xbar.req_data[391]``,
-3.357 ns) spends 4.373 ns in one ``sg13g2_o21ai_1`` that drives a long
routed wire, an electrical miss of the kind that the ECO repairs. Its
launch clock arrives at 3.317 ns and its capture clock at 2.904 ns, so
0.413 ns of the miss is skew between tap 2 and tap 3's local tree.

The global route's hold repair puts in no cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r14's log, as r10's and r13g's:

.. code-block:: text

   [INFO RSZ-0046] Found 493 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.509 | -138.080 | u_core.u_vid_in.beat_data[6]$_DFF_P_/D
       final |       0 |       0 |            0 |    +0.1% |  -3.025 |  -31.497 | disp_data[1]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

No cell is resized or added; the change of hold TNS comes from the
estimate being taken again, not from a repair. r11's record read the same
lines as a repair that stopped early; that reading was wrong. Hold is
repaired in the ECO on the extraction, where the same command puts cells
in (81 in r11k's round). Why it adds nothing on the global route's
estimates was not found.

The ECO routed the whole chip (commit 9661e25)
-----------------------------------------------

r11i's ECO route read 1,087,919 guides (``DRT-0157``), and a scratch
session on its database showed why: after the incremental global route,
103,764 nets had guides, 101,824 of them nets that had kept their wires.
The detailed router routes every net with guides, so the ECO laid the
whole chip's tracks again (track assignment of 339,728 vertical wires, 1
hour 44 minutes), on wires that its repair had not judged. The ECO now
clears the guides of every net that keeps its wires before its route, and
stops if fewer nets have guides than lost their wires.

r11j (commit 9661e25, three threads, a scratch copy of the stage) showed
the effect: 1,896 nets with guides (866 that lost their wires and 1,030
that had guides and no wires after r10's route), 79,805 guides. It was
stopped in its route to give its cores to r11k and r14.

The repair again where its buffers stand (commit 6c679f8)
----------------------------------------------------------

r11i's repair judged its buffers where ``repair_design`` dropped them;
613 were then put from over the banks onto rows and the legalizer moved
the new cells by 88,317 um in all (690 um at most). The ECO now
legalizes after the first setup repair, estimates again the nets of
every cell that moved, repairs slew, capacitance and setup once more, and
only then repairs hold and legalizes again.

r11k (commit 6c679f8, 12 threads, on r10's detailed route): the first
legalization put 508 buffers on rows and moved 634 cells (86,092 um in
all, 690 um at most); on the nets estimated again the second repair found
89 slew and 83 capacitance misses and put in 49 more buffers; the second
legalization moved 303 cells (16,318 um). 1,507 cells were new, moved or
changed, 877 nets lost their wires, and 1,964 nets were routed with
80,907 guides.

The route's first pass still reported 65,627 violations over the whole
chip's 9.48 m of wire (r11i: 56,053), 46,520 of them shorts, and its
passes took as long as r11i's (17, 10 and 8 minutes for the first three).
So the time of the ECO's route does not come from the number of nets it
routes; the router's first pass checks every wire of the chip.

r11k's route did not converge in time. Its violations after each pass:

.. code-block:: text

   65,627  8,672  7,196  3,171  2,484  2,122  1,909  1,739  1,687  1,559  1,300  1,124

(r11i, whose route could rip up any net: 56,053, 8,528, 6,789, 1,900,
1,400, 1,224 after its first six passes, 58 after twenty.) The later
passes grew longer, not shorter: 8, 16 and 20 minutes for passes 9 to
11, partly beside r14's route. It was stopped by hand in its twelfth
pass, two hours after its route began, so r11k has no extraction and no
sign-off figure. The report after pass 10 (1,300 markers: 1,103 shorts,
185 metal spacing, 11 cut spacing, 1 cut short) puts them where r10's and r11e's ECO
routes left theirs: 442 of them between x 1,750 and 2,000 um and y 1,250
and 2,500 um (the east of bank 3, the 10 um gap between banks 3 and 4,
the south-east corner of bank 5), 227 of them against ``VDD`` and
``VSS``. With the nets around them fixed, the new nets cannot be fitted
there, and the router goes on trying.

What this leaves: with every net re-routable the ECO changes wires that
its repair judged (r11i); with only the changed nets re-routable it cannot
finish its route in the crowded channel (r11k). Neither is an ECO that
repairs a few hundred nets in minutes.

r14's ECO (commit d7e881e, one round, 12 threads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r14's detailed route: 753 diodes on the 419 antenna nets; the first
repair found 287 slew, 420 capacitance and 46 fanout misses and put in 508
buffers in 643 nets; the first legalization put 511 buffers on rows and
moved 641 cells (88,322 um in all, 652 um at most); on the nets estimated
again the second repair found 92 slew and 77 capacitance misses and put
in 47 buffers; the hold repair started from 127 endpoints under its
0.1 ns margin (worst -0.275 ns, TNS -0.609 ns) and ended at +0.100 ns
with 2 delay cells; the second legalization moved 256 cells (16,386 um).
1,539 cells were new, moved or changed, 864 nets lost their wires, and
1,942 nets went to the route. The round took 2 hours (05:27 to 07:27
UTC), the route 1 h 15 min of it; its eight passes left 64,824, 8,814,
7,167, 3,250, 2,573, 2,233, 2,032, 1,884 and 1,759 violations.

.. code-block:: text

   detailed route  setup -3.357 ns  tns -42.528 ns  hold 9 endpoints worst -0.275 ns  slew 408  cap 196  antenna nets 419  router markers    6
   round 1         setup -7.447 ns  tns -73.768 ns  hold 2 endpoints worst -0.026 ns  slew 390  cap  99  antenna nets  95  router markers 1759

Hold, capacitance and antennas came down; setup went the wrong way. The
worst path (``u_xbar.upd_stall`` to ``g_lane[1].u_lane.out_data[26]``,
-7.447 ns) spends 8.119 ns in one ``sg13g2_nor3_2``, whose net is among
those that the unfinished route left long. With 1,759 markers the round
is not a layout to sign off; the next round would take the nets in them.
The sign-off's checks were not run on it.

Next
----

- The ECO's route: let each round route at most about eight passes and
  give the next round the nets in the last route's markers (their wires
  go, their guides come back), so that the fixed nets in the crowded
  channel can move; or keep the repair's new cells out of the channel
  between x 1,750 and 2,000 um, where every ECO route so far has left its
  markers.
- r14's detailed route (the trunk on its empty-chip guides) through the
  ECO, and its clock report against r10's at the same stage.
- The global route's hold repair, which puts in no cell.
- The chain's time: the clock tree stage (61 minutes on r10) and the
  ECO's route are the stages to cut for a clean-clone ``make signoff`` in
  5.5 hours.

The sign-off's slack, electrical, antenna, clocks and placement checks on
the round's database (``signoff run signoff/psc_chip.toml -D
flow=build/r14 --only slack,electrical,antenna,clocks,routing,placement
-j 8``, commit d7e881e; the routing check had not finished when this was
written):

.. code-block:: text

   OPEN  slack        37 of 39 items passed
         fail setup/func/slow_1p08V_125C: -7.447 ns ... 74 of 26447 endpoints miss, by 73.77 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.019881 ns ... vid_data[1] to u_core.u_vid_in.beat_data[1]$_DFF_P_/D; 1 of 26436 endpoints miss
   OPEN  electrical   7 of 19 items passed
         slew 372, 148 and 68 pins over at slow, typical and fast; capacitance 81, 67 and 55
   OPEN  antenna      95 nets
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row psc_chip:clocks: remove the row
   PASS  placement    3 of 3 items passed

Against r10's sign-off: hold is met everywhere but one shift-mode input
at fast (r10: 2 to 12 endpoints a corner, to -0.180 ns), and every clock
item passes, the shift mode's port skew at ``spi_miso`` among them (r10:
1.579 ns against 1.2 ns), so the pending row for the clocks check is
removed. Setup, slew and capacitance are worse than r10's, on the nets
that the unfinished route left long.

``runs/r14.png`` is r14's layout after its ECO round, drawn by
``flow/image.py`` from the ECO stage's ``final.def`` (generated; not a
signed-off layout).
