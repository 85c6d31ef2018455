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
   sign-off                   7,270 s (18:55 to 21:03 UTC)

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

``signoff run signoff/psc_chip.toml -D flow=build/flow --record`` in
the clone at commit df33289, from 18:55 UTC (18:55 to 21:03 UTC, 2 h 8 min). A first
start at commit 66a71b1 (18:41) was stopped after its crossings check
failed: with ``scan_en`` free in ``shift``, the check found 915
crossings from ``rst_n`` there (the test-mode reset bypass, which
drives every domain's reset directly) with no entry. Commit df33289
adds a ``shift`` entry for ``rst_n`` (scheme other); a run of the
crossings check alone on the same files then passed (12 of 12 items),
and the whole sign-off was started again. Before it, a partial run of
the routing, antenna, slack and electrical checks on the same final
files (17:43 to 18:05 UTC, its own output folder) gave the items from
which the rows of ``signoff/pending`` were written at 66a71b1; the
DRC rows were taken from the router's spacing markers (Metal2, Metal4,
Metal5, TopMetal1), as no DRC had run. The checks, as the run printed
them (indented detail left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 34 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  grid         11 of 11 items passed, 145 s
   OPEN  antenna      0 of 1 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 549 s
   OPEN  electrical   7 of 19 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 567 s
   PASS  slack        39 of 39 items passed, 568 s
   PASS  corners      12 of 12 items passed, 568 s
   PASS  crossings    12 of 12 items passed, 572 s
   PASS  macros       15 of 15 items passed, 623 s
   PASS  equiv        6 of 6 items passed, 637 s
   PASS  constrained  19 of 19 items passed, 793 s
   PASS  exceptions   3 of 3 items passed, 794 s
   PASS  clocks       16 of 16 items passed, 794 s
   PASS  sdc          24 of 24 items passed, 798 s
   PASS  gatesim      16 of 16 items passed, 1654 s
   PASS  mutants      2 of 2 items passed, 3133 s
   PASS  power        5 of 5 items passed, 3312 s
   OPEN  routing      2 of 12 items passed, 3496 s
   PASS  ir           2 of 2 items passed, 3627 s
   PASS  rtl          7 of 7 items passed, 4168 s
   OPEN  lvs          25 of 26 items passed, 6937 s
   FAIL  drc          3 of 7 items passed, 7270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL psc_chip (not signed off): 23 passed; failed: drc; open: routing, antenna, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Timing, one mode and corner a session, worst slack from the run's
``timing/MODE/CORNER/sta.tsv`` (TNS 0 everywhere)::

   mode   corner            setup (ns)  hold (ns)
   func   slow_1p08V_125C     +0.320     +0.310
   func   typ_1p20V_25C       +2.069     +0.175
   func   fast_1p32V_m40C     +2.032     +0.092
   shift  slow_1p08V_125C     +3.558     +0.310
   shift  typ_1p20V_25C       +5.281     +0.169
   shift  fast_1p32V_m40C     +6.188     +0.092

The scan enable, by ``scripts/scan_en_slack.tcl`` on the run's own
views of ``shift`` (the same Liberty, database, SPEF and SDC)::

   scan_en shift slow_1p08V_125C setup slack 3.558 ns at u_core.u_scanout.disp_data[5]$_DFFE_NN0P_/SCE
   scan_en shift slow_1p08V_125C hold slack 1.058 ns at u_core.u_bank_ctrl[2].read_data[16]$_DFF_P_/SCE
   scan_en shift typ_1p20V_25C setup slack 5.281 ns at u_core.u_scanout.disp_data[5]$_DFFE_NN0P_/SCE
   scan_en shift typ_1p20V_25C hold slack 0.547 ns at u_core.u_bank_ctrl[2].read_data[16]$_DFF_P_/SCE
   scan_en shift fast_1p32V_m40C setup slack 6.188 ns at u_core.u_scanout.disp_data[5]$_DFFE_NN0P_/SCE
   scan_en shift fast_1p32V_m40C hold slack 0.274 ns at u_core.u_bank_ctrl[2].read_data[16]$_DFF_P_/SCE

So the enable is the worst setup path of ``shift`` at every corner, with
3.558 ns to spare at slow, and its hold holds 0.274 ns at fast. The
script stops when no path starts at ``scan_en``; run on ``func``, where
the port is held at 0, it did (exit 1), as it should.

Electrical (the same pins in both modes): slew over 2.507 ns on 115,
53 and 29 pins at slow, typical and fast (worst ``fanout27879/A``
5.445 ns); capacitance over the limit on 7, 2 and 2 pins (worst
``u_core.u_bank[1].u_sram/A_DOUT[4]`` 88.42 fF against the macro's 64
fF, and ``fanout30811/X`` 316.6 fF against 300 fF); fanout met. Antenna:
18 nets (worst ``u_core.block_data[99]`` on Metal4, ratio 213.97
against 200). Routing: overflow 0; 2 of 12 items pass; short markers on
Metal2 (50), Metal4 (62), Metal5 (88) and TopMetal1 (1), spacing
markers on Metal2 (7), Metal4 (3, ``net14343`` against bank 5's SRAM),
Metal5 (7, VDD against signal nets) and TopMetal1 (1), 2 Via4
cut-spacing markers, and 117 shorts in the trace of wires and vias;
9.29 m of wire. Static IR drop: VDD 10.4 mV (0.86%), VSS 8.9 mV
(0.74%); 105.6 mW at typical on the workload (the power check);
power and ir PASS.

DRC (the kit's main rules; its extra rules are left out, as
configured): 7 M2.b, 7 M5.b and 2 TM1.b markers; the 920
Pad.fR markers of the kit's bond pad against its I/O cell are noted and
not counted. The rows of ``signoff/pending`` at df33289 also held
``rule/M4.b``, taken from the router's three Metal4 spacing markers
against bank 5's SRAM; the deck finds no M4.b there, so that row came
out as a failing item of its own. Commit 4635a15 removes it (a run of the drc check alone with those
rows was stopped unfinished; the sign-off below read them).
LVS: 25 of 26 items pass; 55 shorts, one of them joining VDD and VSS
through ``net27999`` near bank 0, the others between signal nets or a
supply and a signal net, at the routing shorts.

Sign-off again at a4e0a25
-------------------------

The whole sign-off again on the same final files, from a checkout of
main at commit a4e0a25 (the rows of ``signoff/pending`` without
``rule/M4.b``) placed where the specification's limits are found, so
that the lock check compared them:
``signoff run signoff/psc_chip.toml -D flow=CLONE/build/flow --record
-j 12 --out OWN_FOLDER``, from 21:56 UTC on 2026-12-31 to 00:27 UTC on
2027-01-01 (2 h 30 min, beside r24's ECO round, which slowed both)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        13 of 13 items passed, 32 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  grid         11 of 11 items passed, 227 s
   OPEN  antenna      0 of 1 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  crossings    12 of 12 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  parasitics   3 of 3 items passed, 498 s
   OPEN  electrical   7 of 19 items passed, 498 s
   PASS  slack        39 of 39 items passed, 506 s
   PASS  corners      12 of 12 items passed, 507 s
   PASS  macros       15 of 15 items passed, 532 s
   PASS  exceptions   3 of 3 items passed, 904 s
   PASS  constrained  19 of 19 items passed, 905 s
   PASS  clocks       16 of 16 items passed, 905 s
   PASS  sdc          24 of 24 items passed, 906 s
   PASS  gatesim      16 of 16 items passed, 2134 s
   PASS  power        5 of 5 items passed, 4210 s
   PASS  mutants      2 of 2 items passed, 4329 s
   OPEN  routing      2 of 12 items passed, 4457 s
   PASS  ir           2 of 2 items passed, 4606 s
   PASS  rtl          7 of 7 items passed, 5156 s
   OPEN  lvs          25 of 26 items passed, 7722 s
   OPEN  drc          3 of 6 items passed, 8977 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN psc_chip (not signed off): 24 passed; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing item was listed on its own row, and no row was without a
failing item. The figures equal those of the first sign-off above: worst
slack per mode and corner from ``timing/MODE/CORNER/sta.tsv`` (func
+0.3196/+0.3097, +2.0686/+0.1749, +2.0317/+0.0922; shift +3.5583/+0.3097,
+5.2806/+0.1688, +6.1877/+0.0922 ns, setup/hold at slow, typical,
fast), the same slew, capacitance, antenna, routing, LVS and DRC counts,
and the same 15 figures in ``runs/signoff.csv`` (the file did not
change).

Hand-off views
--------------

``make views check-views check-views-bad`` in the clone at commit
a4e0a25, on the final files (21:57 to 22:04 UTC on 2026-12-31): 13 files
with a manifest, each read back (LEF by OpenROAD, netlists, SDC, SPEF
and models by OpenSTA, GDS by KLayout). The models have 93 arcs on 31
ports in ``func`` and 107 on 35 ports in ``shift``, where ``scan_en``
now has setup and hold arcs to ``clk_core``; each arc agrees with flat
timing of the same ports within 0.005 ns at slow and fast (largest
difference under 0.0001 ns). ``check-views-bad`` fails on both bad
inputs (a setup value 0.2 ns off, an unreadable figure), as it should.

Layout checks and clock report
------------------------------

``make check-layout check-layout-bad check-reset check-reset-bad
clock-report`` in the clone beside the sign-off (18:42 to 19:19 UTC):
utilization 70.2% of the free core (PASS, at most 75%); pad list and
pin map PASS (64 of 64 pins); TopMetal2 spacing PASS (420 polygons,
0 violations); per-bank table PASS, every path positive (worst read
bank 3 +1.048 ns, longest return bank 6 7,646 um at +5.091 ns,
``runs/bank_table.rst``); scan flush PASS (chains of 3,202, 3,202,
3,202 and 3,200 flops); each check fails on its bad input (7 of 7);
the four-state reset simulation PASS and its bad case fails. Clock
report::

   slow  clk_core registers 12435  latency min 3.056  p1 3.079  median 3.301  p99 3.431  max 3.462 ns  (p1 to p99 0.352 ns)
   fast  clk_core registers 12435  latency min 1.263  p1 1.270  median 1.370  p99 1.435  max 1.441 ns  (p1 to p99 0.165 ns)

   SRAM advance at slow (ns): banks 0 to 4 1.169, 1.159, 1.113, 1.178, 1.194; bank 5 0.672; bank 6 0.824;
   bank 7 1.204; line buffer 1.376; sine table 1.664

What is open
------------

- Routing, LVS and DRC at the ECO routes' markers (233 after round 2,
  77 of them with a supply net); 18 antenna nets; slew and capacitance
  as above, from the detours round the west street (FP-5, FP-6).
- The registers' clock spread at slow (0.352 ns against 0.25 ns) and
  the SRAM advance of bank 7, banks 5 and 6, the line buffer and the
  sine table.
- Why a round 2 resumed from the saved round 1 routes a different number
  of nets from one run in round 1's session.
