r21: full channels, and repeaters along the router's own routes
================================================================

r21 asks why r19's and r20's global route lays 379 nets 3 to 5.7 mm
long for a 1 to 1.4 mm span (FP-5), the nets that carry the slew and
capacitance misses (FP-6), and tries two fixes at global route, on
copies. Repeaters along the routes did not hold (r21a to r21d) and stay
a trial step, off unless ``ROUTE_REP_MIN`` is set. Less Metal2 and
Metal3 held back in the global router (r21e) took the detours and most
of the slew misses away, and is in the flow from commit c77d9d2. None
of it has been routed in detail or signed off.

Where the room is
-----------------

A probe (not committed) read the capacity and usage that the global
router stores in the gcell grid of r19's ``route_global.odb`` (the same
as r20's: r20 repeats r19 exactly through that stage). Usage against
capacity per 7.2 um gcell, sampled every 30 um across the west street
(x = 340 to 1,180 um; the core's west edge is at 423 um) and every
22 um across the bottom channel:

.. code-block:: text

   west street, y = 1,800 um   Metal2      12 to 15 of 15 (8 of 15 at x = 340, outside the core)
                               Metal4      12 to 15 of 15 (2 of 15 at x = 340)
                               TopMetal1    1 to 4 of 3 or 4 (0 of 3 at x = 340 and 370)
   bottom channel, x = 1,600    Metal3      13 to 17 of 17 (18 of 18 in one gcell)
                               Metal5      13 to 15 of 17 and 18
   over bank 3, y = 1,800       TopMetal1    0 to 2 of 3 or 4 (the one vertical layer there)
   over bank 3, y = 1,700       Metal5       7 or 15 of 17 (15 where the bank's supply stripes run)

Whether the stored usage counts the adjustments' reserve on Metal2 and
Metal3 was not looked up; the figures are read as the database holds
them. Demand across the same line, by pins: 1,799 nets have pins both
above and below y = 1,800 um, 1,452 of them with every pin in the street
(x < 1,134 um); 1,685 at y = 1,500 um and 1,136 at y = 2,300 um.

So the street and the channels are full on every layer that they have,
and the router finds room for the last nets in the gap between the core
and the pad ring and over the banks. Two of the nets, as their guides run:

- ``net14502`` (``wire14503/X`` at (2,144, 1,316) um in the bottom
  channel to ``wire14502/A`` at (1,895, 2,652) um in the bank 5/6
  channel): a staircase of short TopMetal1 and long Metal5 pieces over
  banks 3 and 5, west to x = 1,116 um and back; 5,710 um of guides.
- ``u_lane.b_sample[15][5]`` of lane 1 (driver at (972, 2,235) um, loads
  at x = 961 to 980 um from y = 1,276 to 2,243 um, a straight drop down
  the street): west on Metal5 to x = 382 um, down Metal4 at x = 367 um,
  outside the core, to y = 1,454 um, and back east; 2,563 um for a
  986 um span.

The layer totals (TopMetal1 5.8% used, ``runs/r19.rst``) hide this: the
rooms that are full are the ones that the logic stands in. A detour is
the router's answer to a full channel, not a refused crossing.

The fix tried: repeaters along the routes
-----------------------------------------

``repair_design`` buffers a net along its Steiner tree, so on a detoured
net its buffers fall on the banks or away from the wire, and the wire
stays long (r19d). ``route_repeaters`` (``flow/route_repeaters.tcl``)
instead walks each long net's own guides as a tree from its driver and
puts an ``sg13g2_buf_4`` on a row wherever SPAN um of the net's route lie
below a point, driving the loads below it. Trial r21c also puts one at
each end of a stretch that leaves the rows (a bank crossing). It runs at
the start of the stage's last incremental session, before the setup and
hold repair there; the estimate is then taken again from placement and
the routes (EST-0104 otherwise, the first start of r21a).

Each trial is the global-route stage resumed from r19's first global
route (``ROUTE_GLOBAL_RESUME=1``, 8 threads, a copy of the build
folder), about 25 minutes, beside one other. The resumed stage does not
end where r19's whole stage did (+0.008 ns): r21c, started as a trial
of bank-edge buffers, read the flow file after its default had been set
to off and so ran the stage without repeaters, and it is the baseline
here. Figures are the stage's own, both corners loaded, output pads
included in the capacitance count; detours by
``scripts/route_detours.py`` on each copy's ``route_global.odb``.

.. code-block:: text

   trial            MIN / SPAN um   repeaters (nets)   after the buffers went in     end of the stage
                                                       slew/cap   worst setup
   r21c, baseline   -               -                  -          -                  -2.590 ns, TNS -7.537, hold +0.051; slew 427, cap 77;
                                                                                     351 detoured nets, 678 mm over their spans
   r21a             1,500 / 900     1,144 (607)        132 / 80   -0.307             -5.074 ns, TNS -33.201, hold +0.047; slew 222, cap 63;
                                                                                     177 detoured nets, 246 mm
   r21b             1,000 / 700     2,211 (1,204)      123 / 80   -0.426             stopped: 270 antenna violations, 365 diodes, then EST-0005 in the
                                                                                     estimate after the last diode pass
   r21d             1,500 / 900     1,668 (610), with  128 / 80   -0.307             stopped: the closing route ended with congestion (GRT-0115),
                    and bank edges  buffers at the                                   then 249 antenna violations, 306 diodes, EST-0005 in the estimate
                                    bank edges                                       after them

Before the buffers, each trial read 410 slew and 80 capacitance misses
at that point of the stage. In r21a the repeaters took the slew misses
to 132 and the worst setup on the estimate to -0.307 ns (-0.052 after
the session's setup repair). The session's closing route then laid the
new nets, with 330 diodes after it (230 antenna violations), and the
detours came back on the nets that cross the banks: the worst detoured
nets are now repeater nets of 1.45 to 1.65 mm span routed 4.5 to 5.9 mm
(``route_rep_net_88``, 5,933 um for 1,531 um). At the stage's end the
slew misses are half the baseline's (222 against 427) and the detoured
wire a third (246 against 678 mm), but setup is 2.5 ns worse. The worst
path in both r21a and the baseline is the core reset's fanout tree into
``u_scanout.disp_frame_start``, a falling-edge register (half a cycle):
in r21a through ``route_rep_360`` and five fanout buffers of 0.48 to
0.76 ns each. The request buses to the banks come next
(``u_xbar.req_word``: -3.171 ns on 14 endpoints in r21a, -2.020 ns on 4
in the baseline).

What this shows
---------------

- The slew misses are a wire-length problem on nets that run round full
  channels, and repeaters on the route, not on the Steiner tree, take
  most of them away at the point where they are put in.
- The incremental route that follows reroutes every new net at once in
  the same full channels, and the nets that cross the banks go round
  again. Repeaters do not add routing room; in a full street the
  router's choice of which nets go round only moves.
- The room itself has to grow or the demand fall: the Metal2 and
  Metal3 adjustments that keep pin access free (0.5 and 0.35) hold back
  a third of the channels' lower tracks, the bank supply stripes take
  15 of 17 Metal5 tracks in their rows over the banks, and the core-pad
  gap is the only free street. FP-5's remaining fix, banks 5 and 6
  turned to face the street, does not fit inside the outline (turned,
  the two need 1,569 um of height where 1,537 um are free), and would
  move the 5/6 channel's logic into the street, the fullest room of
  all.

r21d, with a buffer at each end of a bank crossing as well, made the
crossings nets of their own; its closing route then did not fit
(GRT-0115, congestion) and the stage stopped. More nets in the same
rooms is the wrong way.

Not taken into the flow.

More of the channels' lower tracks: r21e
----------------------------------------

The global router holds back half of Metal2 and 35% of Metal3 for the
detailed router's pin access (r2's values). In full channels that
reserve is what sends nets round the core-pad gap. r21e runs the whole
stage from r19's tree (``cts.odb``, identical to r20's) with 0.3 on
Metal2 and 0.2 on Metal3, the other layers unchanged; r21f runs the
same stage with the old values beside it, 8 threads each, and ends
exactly where r19's stage did, so it is the baseline.

.. code-block:: text

                                          r21f (0.5 / 0.35, = r19)   r21e (0.3 / 0.2)
   first route, worst setup / TNS          -4.256 / -337.2 ns          -2.666 / -39.7 ns
   after the diode pass                     -1.982 / -10.09 ns          -0.120 / -0.59 ns
   end of the stage, setup / TNS            +0.008 / 0 ns               +0.074 / 0 ns
   end of the stage, hold                   +0.050 ns                   +0.051 ns
   hold buffers in the stage                532                         409
   slew / capacitance misses at the end     352 / 83                    82 / 43 (36 of them the output pads' board load)
   overflow                                 0                           0
   guides (router's total)                  11.48 m                     10.70 m
   Metal2 / Metal3 / Metal5 used            30.7 / 28.0 / 14.4%         27.4 / 25.2 / 10.1%
   detoured nets, over their spans          379, 692 mm                 69, 103 mm
   stage time (beside each other)           34 min                      27 min

The change is in ``flow/route_global.tcl``. What it costs the detailed
route is not known yet: the reserve was there for pin access, and
``signoff help closing`` reports the opposite change (more held back)
as halving a detailed route's time on another design. The next run is
the chain from a clean clone, which routes it.
