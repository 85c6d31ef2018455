r25: the whole chain from a clean clone at d2efe83
=================================================

r25 is the flow of main built from an empty build folder in one go,
then the sign-off. It ran on a new machine of the same kind (15 cores,
48 GB), in a clone at commit d2efe83 (``make route``, then ``make
picture``), from 15:55 to 18:55 UTC on 2027-01-01. The flow files are
the same at commits d2efe83 and 2c12a6d, where the sign-off ran. This
is the first run of record in which every stage, both ECO rounds
included, ran from the committed sources without a reused or resumed
database. r23 reused r22's databases to the clock tree and resumed its
second ECO round, and it used the ECO as it stood before commit
2d40c10.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis, floorplan, global placement, scan
     - 100
   * - placement
     - 563
   * - clock tree
     - 1,306
   * - global route
     - 1,356
   * - detailed route (12 threads)
     - 2,993
   * - ECO, two rounds with extraction (12 threads)
     - 4,262
   * - GDS and picture
     - 139

The stages ran about twice as fast as on the machine of r23, so the
whole chain to GDS took 3 h, and with the sign-off (1 h 1 min, see
below) a ``make signoff`` from a clean clone fits in one session here.

Flow
----

The detailed route's violations by pass are exactly r19's
(75,891, 29,151, 27,918, 2,166 and on to 2), so the stages to the
detailed route repeat across machines and sessions. The ECO's rounds,
from ``reports/eco_rounds.txt``::

   detailed route   setup 0.194 ns  hold 6 endpoints worst -0.336 ns  slew 181  cap 62  antenna nets 76  router markers 2
   round 1          setup 0.344 ns  hold 0 endpoints                  slew  99  cap 24  antenna nets 16  router markers 451
   round 2          setup 0.334 ns  hold 0 endpoints                  slew  99  cap 22  antenna nets 37  router markers 543

Round 2 routed 8,740 nets with guides, and no marker net lacked guides
on record (the ECO has recorded every net it routes since commit
2d40c10). It still ended with 543 router markers, more than r23's 233.

Sign-off
--------

From a checkout of main at commit 2c12a6d under the folder where the
specification's limits are found, so that the lock check compared
them: ``signoff run signoff/psc_chip.toml -D flow=CLONE/build/flow
--record -j 14 --out OWN_FOLDER``, from 18:57 UTC. The rows of
``signoff/pending`` were those written for r23 and for the run at
d2efe83 on other machines.

The checks, as the run printed them (18:57 to 19:58 UTC, indented
detail left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        13 of 13 items passed, 24 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  grid         11 of 11 items passed, 127 s
   PASS  structure    7 of 7 items passed, 137 s
   OPEN  antenna      0 of 1 items passed, 138 s
   PASS  crossings    12 of 12 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 217 s
   FAIL  electrical   11 of 23 items passed, 217 s
   PASS  corners      12 of 12 items passed, 220 s
   PASS  slack        39 of 39 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  macros       15 of 15 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 298 s
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  sdc          24 of 24 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 300 s
   PASS  gatesim      16 of 16 items passed, 672 s
   PASS  power        5 of 5 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1317 s
   FAIL  routing      2 of 13 items passed, 1460 s
   PASS  ir           2 of 2 items passed, 1465 s
   PASS  rtl          7 of 7 items passed, 1709 s
   FAIL  drc          3 of 8 items passed, 3250 s
   OPEN  lvs          25 of 26 items passed, 3591 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL psc_chip (not signed off): 25 passed; failed: routing, drc, electrical; open: antenna, lvs; not applicable: frozen, rebuilt, levels, record

Timing, one mode and corner a session, worst slack from the run's
``timing/MODE/CORNER/sta.tsv`` (TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow_1p08V_125C
     - +0.334
     - +0.317
   * - func
     - typ_1p20V_25C
     - +2.135
     - +0.154
   * - func
     - fast_1p32V_m40C
     - +2.082
     - +0.078
   * - shift
     - slow_1p08V_125C
     - +3.380
     - +0.249
   * - shift
     - typ_1p20V_25C
     - +5.333
     - +0.154
   * - shift
     - fast_1p32V_m40C
     - +6.216
     - +0.078

Failing items, against r23's sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - r25
     - r23
   * - Routing rule markers
     - 91: shorts on Metal2 15, Metal3 2, Metal4 3, Metal5 66; spacing on Metal2 3, Metal4 2
     - 221: shorts on Metal2 50, Metal4 62, Metal5 88, TopMetal1 1; spacing on Metal2 7, Metal4 3, Metal5 7, TopMetal1 1; 2 Via4 cut spacing
   * - Shorts in the trace
     - 70, one of them VDD to ``net28045`` on Metal2
     - 117
   * - Antenna nets
     - 37 (worst ``u_core.bank_rd_data[159]``, 269.09)
     - 18 (worst 213.97)
   * - Slew at slow, typical, fast
     - 81, 45, 28 (worst ``wire14502/A`` 4.797 ns)
     - 115, 53, 29
   * - Capacitance at slow, typical, fast
     - 4, 0, 0 (worst ``fanout26922/X`` 645.1 fF against 600 fF)
     - 7, 2, 2
   * - DRC
     - M2.b 4, M4.b 2
     - M2.b 7, M5.b 7, TM1.b 2
   * - LVS
     - 46 shorts, one of them VDD with ``net28045`` beside bank 0
     - 55 shorts

The rows that the run found with nothing under them were
``rules/Short/TopMetal1``, ``rules/Metal_Spacing/Metal5``,
``rules/Metal_Spacing/TopMetal1`` and ``rules/Cut_Spacing/Via4`` of the
routing check, ``capacitance`` at typical and fast in both modes, and
DRC ``rule/M4.e``, ``rule/M5.b`` and ``rule/TM1.b``. The Metal3 shorts
of the run at d2efe83 on two other machines lay at other places and on
other nets (``net22065`` and ``net25812`` there, ``net26089`` here), and
its M4.b markers inside bank 5's outline are not in r25, where the two
M4.b markers lie at (646.1, 2032.2) um. So the ECO's leftovers move
between runs of the same sources, while the detailed route before it
repeats. The cause has not been found.

Pending rows
------------

The rows of ``signoff/pending`` now give r25's figures. Those for
routing rules, DRC and capacitance cover every item of their kind
(``rules/*``, ``rule/*M*``, ``capacitance/*``), with the figures of
r23 and of the run on other machines in their reasons, since a row
with nothing under it fails and the items that fail differ between
runs. Slew, antenna, the trace's shorts and LVS keep rows of their own
item, which every run so far has failed. A failing item of any other
check, or a DRC rule outside the metal layers, still fails the
sign-off. A run of the electrical check alone with a probe row showed
that ``*`` in a row's item also stands for ``/``, and that brackets are
taken literally.

Correction: the sentence on DRC rules above does not hold. ``rule/*M*``
takes every DRC item whose rule name holds a capital M: the density,
seal-ring, filler, slot, width, area and enclosure rules of the metals,
TM2.bR, MIM and Cnt.c.SRAM among them, which no run breaks; and
``rules/*`` takes every router rule on every layer. The fill test in
``runs/r26.rst`` showed it: under these rows a GDS without fill read
its metal density and coverage items as open. Commit 313d100 keyed the
rows on r25's own items again.

The whole sign-off again on the same files, from the same checkout
with these rows, 19:58 to 21:09 UTC::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        13 of 13 items passed, 17 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         11 of 11 items passed, 131 s
   OPEN  antenna      0 of 1 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  crossings    12 of 12 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 259 s
   OPEN  electrical   11 of 19 items passed, 262 s
   PASS  corners      12 of 12 items passed, 271 s
   PASS  slack        39 of 39 items passed, 271 s
   PASS  macros       15 of 15 items passed, 360 s
   PASS  constrained  19 of 19 items passed, 366 s
   PASS  sdc          24 of 24 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 367 s
   PASS  clocks       16 of 16 items passed, 367 s
   PASS  gatesim      16 of 16 items passed, 682 s
   PASS  power        5 of 5 items passed, 1328 s
   PASS  mutants      2 of 2 items passed, 1330 s
   OPEN  routing      2 of 9 items passed, 1474 s
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  rtl          7 of 7 items passed, 1766 s
   OPEN  drc          3 of 5 items passed, 3357 s
   OPEN  lvs          25 of 26 items passed, 4211 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN psc_chip (not signed off): 25 passed; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, record

Layout checks
-------------

In the clone, ``make check-layout check-layout-bad check-reset
check-reset-bad clock-report`` (the checks that ``make signoff`` runs
after the sign-off command) all passed: utilization 70.0% of the free
core, the pad list, TopMetal2 spacing, the per-bank table with every
slack positive, and the flush of 4 chains (3,202, 3,202, 3,202 and
3,200), each also failing on its bad input. The clock report at slow:
register latency 3.079 to 3.476 ns, 1st to 99th percentile 0.364 ns
(limit 0.25 ns); SRAM advance 1.116 to 1.215 ns for banks 0 to 4 and 7,
0.672 ns for bank 5, 0.818 ns for bank 6, 1.352 ns for the line buffer
and 1.792 ns for the sine table. At fast, 0.181 ns from the 1st to the
99th percentile.

Not run
-------

The hand-off views were not written from r25, and the views of record
remain r23's. The sign-off's ``--release`` run was not made.
