r15 and r16: the estimates' wire load measured on a routed chip
================================================================

This record covers two runs after r14 (``runs/r14.rst``). r16 takes
r14's clock tree (r10's, from commit 58ed68a) through the global route
and the detailed route with the wire capacitance that r14's extraction
measured. r15 is a new chain at the present commit from synthesis through
the clock tree and the global route. Figures are the flow's own unless a
line names the sign-off; the flow reads the extraction as the sign-off
reads it (capacitance times 1.12 at slow and 0.88 at fast) with both
corners loaded and the flow's SDC.

Why r14's route lost 3 ns against its global route
--------------------------------------------------

r14's global route ended at -0.181 ns (TNS -0.696 ns); the extraction of
its detailed route read -3.357 ns (TNS -42.5 ns). The worst path ran
through ``u_core.u_xbar.req_data[391]$_DFF_P__D``, driven by an
``sg13g2_o21ai_1`` (4.373 ns) from (1,209, 1,191) um, south of bank 3,
to a buffer at (1,118, 1,538) um west of it. Its global-route guides
already went round by x = 576 um (1,210 um of them on Metal5), and the
detailed route followed them: 1,523 um of wire, 1,134 um on Metal5. The
global route's estimate gave the net 0.207 pF, the extraction 0.372 pF.

The per-layer figures come from r14's routed database (``route.odb``)
and its extraction (``route_max.spef``, ``route_min.spef``): each net's
wire per layer against its extracted capacitance, for the nets over
200 um with over 70% of their wire on one layer. Capacitance per um, in
fF:

.. code-block:: text

   layer       nets   slow p25  p50   p75    fast p25  p50   p75    estimate before (slow)
   Metal2        59     0.161  0.186 0.199      0.113  0.130 0.140   0.227
   Metal3       877     0.197  0.214 0.232      0.138  0.150 0.163   0.246
   Metal4       921     0.199  0.230 0.248      0.140  0.161 0.174   0.224
   Metal5     1,370     0.222  0.251 0.265      0.156  0.176 0.186   0.115
   TopMetal1     27     0.142  0.161 0.200      0.099  0.113 0.140   (LEF value)

The estimate took the platform's layer values times k = 1.2 and the
corner factor 1.12. They hold for Metal2 to Metal4 within 20%, but the
platform gives Metal5 0.086 fF/um: the long nets that the global router
lays east-west on Metal5 round the banks were estimated at under half
their load, so the repair on the guides left them behind small drivers.

Fix (commit 46a0228, ``flow/repair_guides.tcl``): the routed layers take
these measured values, the upper quartile at slow (setup and slew) and
the lower one at fast (hold). k now scales only the placement estimates.

The global route's hold repair
------------------------------

On r10, r13g and r14 the global route's hold repair put in no cell
(``RSZ-0064`` at once). With both corners loaded, the display outputs
read hold misses of over 3 ns that the sign-off, one corner at a time,
does not see. A trial on r14's globally routed database in a session of
its own: worst hold -3.460 ns at ``disp_data[1]``, the ten worst all
display outputs, the eleventh -0.279 ns; with those outputs' hold left
out, the repair found 51 endpoints, put in 51 hold buffers and ended at
+0.050 ns. Commit 746beb1 leaves them out in the repair on the guides as
the ECO already did, for the flow's session only. r16 ran before that
commit and put in 151 hold buffers before it stopped (``RSZ-0064``);
r15, after it, put in 10 and ended at +0.051 ns.

r16: global route
-----------------

r16 (commit 46a0228, r14's ``cts.odb``), 56 minutes beside r15's tree
stage:

.. code-block:: text

                                   r14 (old estimate)     r16 (measured)
   first route                     -2.574 ns, TNS -65.2   -4.909 ns, TNS -561.6
   end of the stage                -0.181 ns, TNS -0.696  -1.099 ns, TNS -2.941
   failing groups at the end       7                      8
   buffers from repair_design      135                    351
   hold buffers                    0                      151 (RSZ-0064)
   antenna repair, three rounds    455 jumpers, 780 diodes 461 jumpers, 881 diodes

The first route now reads as the detailed route later did on r14. Its
worst path at the end (``u_scanout.so_valid``, -1.099 ns) still runs
through long nets behind small drivers (``fanout30990`` 2.129 ns, an
``sg13g2_a22oi_1`` 1.451 ns, an ``sg13g2_o21ai_1`` 2.087 ns): the
incremental route at the end of the repair routes the moved cells' nets
again, after the last timing repair.

Detours at the global route
---------------------------

``scripts/route_detours.py`` counts the nets whose route is over twice
their pins' half perimeter plus 100 um (and over 300 um). On r14's
guides: 401 nets, 0.734 m over their half perimeter; on its detailed
route's wires 397 nets, 0.686 m, so the detailed router follows the
global router's detours and adds few of its own. r16's guides: 402
nets, 0.687 m; r15's: 361 nets, 0.618 m. Nearly all run between the
bottom channel south of banks 3 and 4 (y 1,200 to 1,330 um, x 1,600 to
2,300 um) and the channel between banks 5 and 6 (y 2,600 to 2,750 um),
by the west street: about 4.5 mm of route for 1.4 to 1.7 mm of half
perimeter. 226 nets have pins in both channels (123 of them
``u_xbar``'s, most others its buffers).

The straight way crosses banks 3 and 5 on TopMetal1, the only vertical
layer that the SRAMs leave free (their obstructions cover Metal1 to
Metal4). Over bank 5 (x 1,181 to 1,965 um) the supply straps take 104 um
of the 785 um, which leaves room for about 290 tracks at the 2.28 um
pitch; r16's guides put 46 nets on TopMetal1 at y = 1,650 um (over bank 3)
and 32 at y = 2,300 um (over bank 5), one a gcell. So the crossing is not
short of TopMetal1 tracks; the cause lies at its ends (the via stacks
down to the cells in two channels full of the banks' pins) or in the
router's costs, and has not been found.

r15: a new chain to the global route
------------------------------------

r15 (``make route_global`` at commit a40d9db for synthesis to the tree
stage, commit 746beb1 for the global route; the tree stage's sources are
the same at both): synthesis 149 s, floorplan 22 s, global placement
72 s, scan 4 s, placement 488 s, clock tree 2,840 s, global route
4,542 s (beside r16's detailed route). At the tree stage's end, on
placement estimates, every SRAM's clock is within the specification's
1.0 to 1.2 ns advance (1.053 to 1.132 ns; on r10's tree bank 2 stood at
1.233 ns), and the registers' clock spans 3.228 to 3.716 ns.

Global route: first route -5.675 ns (TNS -645.6 ns); the repair reached
-0.319 ns on 1 endpoint; 10 hold buffers (+0.051 ns); but 91 removal
delay cells at ``u_spi_if`` reset pins (r16: none), and the stage ended at
-2.202 ns, TNS -29.44 ns, in 9 groups (worst ``g_lane[*].u_lane.c_word``,
16 endpoints, through an ``sg13g2_inv_1`` at 1.790 ns and an
``sg13g2_buf_1`` at 2.747 ns). Judged at the global route, r15 is not
ready for the detailed route (setup more than 0.3 ns short), and it was
not routed. Its loss between the repair's end and the stage's end
(-0.319 to -2.202 ns) and the 91 removal cells are open.

r16: detailed route
-------------------

r16's detailed route (``flow/route.tcl`` of commit 46a0228, 12 threads,
2 h 50 min, beside r15's global route for its first hour): 21 passes
(76,593, 30,576, 29,421, 2,433, 852, ... 2, 1, 1, 1), 1 router marker,
378 antenna nets. The route's extraction as the flow reads it: setup
-0.257 ns, TNS -0.421 ns; r14's route at the same stage read -3.357 ns,
TNS -42.5 ns.

The sign-off's slack, electrical, antenna and clocks checks on the
route stage (``signoff run signoff/psc_chip.toml -D flow=build/r16r
--only slack,electrical,antenna,clocks -j 3``, a folder whose
``final.odb`` is a link to r16's ``route.odb``; 14 minutes):

.. code-block:: text

   setup func slow    -0.257 ns, 3 of 26,441 endpoints, TNS -0.421 ns
                      (upd_valid[0] to u_xbar.req_data[407])
   setup, other       typical and fast met in both modes; shift slow met
   hold func          -0.802 / -0.548 / -0.392 ns (slow / typical / fast),
                      2 or 3 endpoints, scan_in[0] to bank_ctrl[0] SCD
   hold shift         -2.947 / -1.919 / -1.327 ns, 11 to 13 endpoints,
                      vid_data[0] to u_vid_in.beat_data[0]
   slew               202 pins at slow (worst 4.168 ns against 2.507 ns),
                      40 typical, 5 fast
   capacitance        72 pins at slow (worst 629.9 fF against 300 fF),
                      47 typical, 21 fast
   antenna            378 nets (before the ECO's diodes)
   clocks             16 of 16 items pass

Against r10 after its ECO, as signed off (-1.693 ns on 41 endpoints, TNS
-26.26 ns), r16's route alone has a sixth of the setup miss. Hold is not
yet repaired at this stage (the ECO repairs it on the extraction).

r16: ECO, one round
-------------------

``flow/eco_incr.tcl`` of commit 46a0228 with ECO_ROUNDS=1, 1 h 09 min:
378 antenna nets got diodes; 1,166 cells new, moved or changed; 492 nets
lost their wires and 1,310 nets had guides to route; eight passes. Its
state, from ``reports/eco_rounds.txt``:

.. code-block:: text

   detailed route  setup -0.257 ns  tns -0.421 ns  hold 14 endpoints worst -2.947 ns  slew 220  cap 91  antenna nets 378  router markers 1
   round 1         setup  0.145 ns  tns  0.000 ns  hold  2 endpoints worst -0.508 ns  slew 102  cap 39  antenna nets  37  router markers 777

Setup is met after the round in the flow's reading; the route left 777
markers after its eight passes, so the round's wires are not final.

The sign-off's slack, electrical and antenna checks on the round's
result (``signoff run signoff/psc_chip.toml -D flow=build/r16 --only
slack,electrical,antenna -j 4``, 9 minutes), read on wires that still
hold the route's 777 markers:

.. code-block:: text

   setup              met in both modes at every corner
   hold func          fast -0.062 ns on 1 endpoint (scan_in[2]); slow and typical met
   hold shift         -0.508 / -0.453 / -0.420 ns (slow / typical / fast),
                      1 or 2 endpoints, vid_data[0] to u_vid_in.beat_data[0]
   slew               84 pins at slow (worst 3.756 ns at two of the
                      round's diodes, against 2.507 ns), 42 typical, 20 fast
   capacitance        21 pins at slow (worst 416.5 fF against 300 fF), 6
                      typical, 4 fast
   antenna            37 nets (worst ratio 419.8 against 200, Metal5)

35 of the 39 slack items pass, against 32 on the route stage and on r10
after its ECO.

Open
----

- r16's ECO route: 777 markers after eight passes; a second round, the
  GDS and the whole sign-off have not run on r16.
- Hold in shift mode at ``vid_data[0]`` (-2.947 ns at slow on the route
  stage) and func hold at ``scan_in[0]``: the ECO round left 2 endpoints
  at -0.508 ns in the flow's reading.

- The global route's closing incremental route undoes part of its
  repair (r16 -0.857 to -1.099 ns, r15 -0.319 to -2.202 ns).
- The crossing between the bottom channel and the bank 5/6 channel: 361
  to 402 nets go round by the west street while TopMetal1 over the banks
  carries 32 to 46.
- r15's 91 removal delay cells at the SPI reset pins.
