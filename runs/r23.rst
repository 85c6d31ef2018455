r23: the flow at 4b2cdb8, global route with the adjustments of r19 again
=========================================================================

r23 is ``make signoff`` in the clean clone of r22, pulled to commit
4b2cdb8, on the same machine (15 cores at 2.0 GHz), started at 07:45
UTC on 2026-12-31. Commit 4b2cdb8 sets the global router's Metal2 and
Metal3 adjustments back to 0.5 and 0.35, since r22's detailed route on
the guides of 0.3 and 0.2 held 2,010 violations after pass 7 where
r19's held 179 (``runs/r22.rst``). The stage keys of synthesis to the
clock tree are unchanged from r22 (same sources, same constraint file),
so the run reuses r22's databases up to ``cts.odb`` (commit 3e554e2) and
runs from the global route on. The constraint change of 3e554e2 (the
``shift`` sign-off mode leaves ``scan_en`` free) touches no flow stage;
the sign-off reads it.

Round 1 of the ECO ran in that session; round 2 was resumed from round
1's saved database and extraction at commit 84ec48c, whose only change
to the ECO is the guide box for nets that the incremental router leaves
without guides (below). The GDS, the picture and the sign-off followed
in the same clone at commit 66a71b1 (the per-item rows of
``signoff/pending``).

Stage times
-----------

::

   synthesis to clock tree    r22's (3,944 s on this machine)
   global route               3,570 s  (r22: 2,046 s with 0.3 and 0.2)
   detailed route             7,898 s  (12 threads)
   ECO round 1                about 5,000 s (10:57 to 12:21 UTC, extraction included)
   ECO round 2                6,515 s (resumed; 15:51 to 17:40 UTC, extraction included)
   GDS with seal ring, fill     386 s
   picture                       39 s
   sign-off                   SIGNOFF_TIME

Global route
------------

The stage's first route reads -4.039 ns (TNS -98.9 ns) before the
repair; it ends with no overflow, 11.51 m of guides, setup +0.060 ns,
TNS 0, hold +0.051 ns (``reports/route_global_final.txt``), after
695 hold buffers on the first route, four diode passes (795, 93, 24
and 4 diodes) and a closing setup and hold repair (4 buffers, 11 sizes,
6 hold buffers). r21f, the same stage on r19's tree with these
adjustments on a copy, ended at +0.008 ns with 11.48 m; the closing
slew and capacitance report lists 452 pins (r21f: 352 slew and 83
capacitance).

Detailed route
--------------

``make route`` (``flow/route.tcl``, 12 threads, end iteration 20). The
router's violations by pass, against r19's::

   r23  76,149  29,293  27,994  2,187  924  724  573  366  252  166  53  24  19  19  8  5  4  4  3  2  2
   r19  75,891  29,151  27,918  2,166  773  528  272  179  147  115  37  20  20   9  7  7  4  5  5  2  2

It ends with 2 markers, both shorts: Metal5 at (1,957.8, 2,498.1) um
between ``net14302`` and ``net14517``, and TopMetal1 at (1,849.9,
1,977.2) um between ``net24958`` and ``net24961``. 9.11 m of wire
(Metal2 1.81 m, Metal3 2.60 m, Metal4 2.08 m, Metal5 2.39 m, TopMetal1
0.24 m; r19 9.13 m). Passes 0, 1 and 2 took 33, 25 and 23 minutes. On
its extraction (``reports/route_summary.txt``)::

   router markers 2
   antenna nets 74
   worst slack max 0.304
   worst slack min -2.143
   tns max 0.000

Setup is met with +0.304 ns (r19 +0.194 ns), 74 antenna nets (r19 76).
The hold figure is, as on r19, the display outputs read with both
corners loaded; the ECO's own reading (``eco_rounds.txt``) has 6
endpoints under 0 at -0.451 ns worst before its first round. The flow
counts 188 slew and 65 capacitance misses, output pads included (worst
slew 5.32 ns at the ``upd_valid[1]`` register's input gate, against
2.51 ns).

ECO
---

``make eco`` (``flow/eco_incr.tcl``, two rounds of up to 10 passes).
Round 1 changed 583 cells and routed 502 nets again, with the 24 nets
of the route's 2 markers; its route's violations by pass: 31,642,
3,063, 2,384, 943, 833, 718, 652, 618, 567, 512 and 437 at the end
(r19's round 1: 26,877 ... 451). ``eco_rounds.txt``::

   detailed route  setup  0.304 ns  tns  0.000 ns  hold 6 endpoints worst -0.451 ns  slew 188  cap 65  antenna nets 74  router markers 2
   round 1         setup -1.218 ns  tns -4.200 ns  hold 0 endpoints worst  0.000 ns  slew 226  cap 45  antenna nets 36  router markers 437

Where r19's round 1 ended at +0.344 ns, this one misses setup on 7
endpoints. A probe (OpenSTA in OpenROAD on ``eco_round_1.odb`` with the
round's extraction, not committed) shows the worst path: from
``u_xbar.upd_stall`` through seven fanout buffers to an
``sg13g2_nand2b_1`` of ``g_lane[1]`` (``c_covered[9]``) that drives
0.517 pF with a slew of 4.83 ns (3.51 ns of delay), then a ``nor3_1``
(3.08 ns) into ``g_lane[1].u_lane.out_data[39]``, -1.218 ns. The next
are ``out_data[43]`` (-0.992 ns) and ``out_data[38]`` (-0.843 ns) of
the same lane and four ``c_word[4]`` registers of ``g_lane[0]`` (-0.404
to -0.133 ns). So the round's new routes left one weak gate on a long
net; why that net grew is not yet read.

Round 2, first try: in the session of round 1 it took 7,842 nets to
route again (8,145 nets lie in or within a gcell of round 1's 437
markers; r19's second round took 7,992 near its 451 markers and routed
8,064), and its first pass ended with 83,965 violations after 24
minutes; the session ended during its second pass.

Round 2, resumed (``ECO_RESUME=1``, ``ECO_ROUNDS=2``, ``ECO_DR_ITERS=10``
through ``scripts/run_stage.sh eco`` on ``eco_round_1.odb``): 134
diodes on round 1's 36 antenna nets; ``repair_design`` sized 15 cells
and put 49 buffers in 190 nets (149 slew, 57 capacitance, 10 fanout
misses on round 1's extraction); the setup repair put in 2 buffers
(+0.091 to +0.298 ns on the estimate); after the first legalization 8
buffers in 152 nets, and 2 hold buffers. The round took 8,084 nets
within a gcell of round 1's markers and 8,105 nets lost their wires.
Its first try at commit 4b2cdb8 stopped at the guide restore: 5 nets
that had lost their wires had no guides from the incremental router and
none on record; a second try, with the box below for nets within three
gcells only (not committed), stopped on the other 4 (``c_covered[9]`` of ``g_lane[1]``, the net of round 1's
worst path, among them). Commit 84ec48c gives such a net one box over
its pins' gcells on Metal1 to Metal4 (the five boxes span 2 by 2 to
4 by 45 gcells); the round then routed 8,202 nets. The route's
violations by pass: 80,660, 9,042, 6,648, 1,740, 1,060, 832, 702, 553,
395, 334 and 233. ``eco_rounds.txt``::

   resumed after round 1  setup -1.218 ns  tns -4.200 ns  hold 0 endpoints worst 0.000 ns  slew 226  cap 45  antenna nets 36  router markers 437
   round 2                setup  0.320 ns  tns  0.000 ns  hold 0 endpoints worst 0.000 ns  slew 133  cap 25  antenna nets 18  router markers 233

So round 2 took round 1's -1.218 ns to +0.320 ns (the repair on round
1's extraction buffered and sized the 0.517 pF net), left 233 router
markers (r19's resumed round 2: 109; r20's: 587) and 18 antenna nets
(r19: 26, r20: 25). Of the 233 markers 77 name VDD or VSS. The
resumed round routed 8,105 nets where the first try in round 1's
session routed 7,842; as in r20, the cause of that difference has not
been looked into.

Sign-off
--------

SIGNOFF_SECTION
