r26: the ECO that routes the whole chip again
=============================================

r26 is r25's routed database (``route.odb``, from the clone at commit
d2efe83, ``runs/r25.rst``) taken through the ECO stage of commit
9e03028, then the GDS, the picture and the sign-off. The flow files of
every stage before the ECO are the same at d2efe83 and 9e03028, and the
stages are keyed on their sources' content, so ``make`` at 9e03028 on
r25's build folder runs the same three stages. The ECO ran with the
stage's own command (``openroad -no_init -exit flow/eco_incr.tcl``,
``FLOW_OUT`` set as the flow sets it) in a folder that held links to
r25's detailed-route outputs; the GDS and picture ran by the commands
of ``flow/flow.mk``. Same machine as r25 (15 cores, 48 GB).

Why the ECO changed
-------------------

r25's sign-off with rows written item by item for r23 and for a ``make
signoff`` at d2efe83 on two other machines read FAIL: the ECO had left
markers on other nets, layers and rules in each of those runs. The rows
were then widened to whole kinds (``rules/*`` of the routing check,
``rule/*M*`` of the DRC check, ``capacitance/*``), which took every
router rule and every DRC rule whose name holds a capital M, whether a
run breaks it or not.

Two runs here narrowed the cause.

- The ECO of commit e19c5ff (now ``flow/retired/eco_incr_e19c5ff.tcl``)
  run again on this machine from r25's ``route.odb``, round 1 only
  (``ECO_ROUNDS=1``, 21:55 to 22:39 UTC on 2027-01-01): the guide record
  ``eco_guides_1.txt`` and the database ``eco_placed_1.odb`` written
  before its detailed route were byte for byte those of r25, its passes
  gave r25's violation counts (26,877, 2,973, 2,355, ... 512, 451), its
  marker report ``eco_drc_1.rpt`` was byte for byte r25's, and its
  state line was r25's (setup +0.344 ns, slew 99, capacitance 24, 16
  antenna nets, 451 router markers). On one machine the old ECO
  repeats; what differed between r25 and the run at d2efe83 elsewhere
  was not found (round 2 was not run again, and no log of the other
  machines' run is here).
- The old rounds routed only the changed nets (996 in round 1) and, in
  round 2, the 8,155 nets in or within a gcell of round 1's markers,
  around the wires of every other net, in 10 passes. Round 1 fell from
  26,877 violations to 451 and round 2 from 83,643 to 543, each still
  falling when it stopped, while the first detailed route, on the same
  guides with every net free, ends with 2 (``flow/route.tcl``).

So the ECO now routes the whole chip again in each round. Every net
loses its wires and keeps its guides: the detailed route's, which
``route.odb``'s nets still carry, or the incremental global route's for
the nets that the repair made or changed. A net that had no wires and
kept its pins (the line buffer's 32 unused read outputs) stays unrouted.
The route runs up to 20 passes, as the first detailed route does, and
the stage runs one round unless ``ECO_ROUNDS`` is set, since a round
now takes as long as the first detailed route.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start and end (UTC)
     - Seconds
   * - ECO, one round with extraction (12 threads)
     - 22:05:43 to 23:18:10, 2027-01-01
     - 4,347
   * - GDS
     - 01:04:13 to 01:06:12, 2027-01-02
     - 119
   * - picture
     - 01:06:12 to 01:06:25
     - 13

The ECO shared the machine until 22:39 with the rerun of the old ECO
(12 threads) and until 23:29 with the two DRC runs below, so its
detailed route (1 h 2 min) is slower than it would be alone; r25's
first detailed route took 45 min.

ECO
---

From ``reports/eco_rounds.txt``::

   detailed route   setup 0.194 ns  hold 6 endpoints worst -0.336 ns  slew 181  cap 62  antenna nets 76  router markers 2
   round 1          setup 0.429 ns  hold 0 endpoints                  slew  81  cap 23  antenna nets 60  router markers 0

The round's repair was r25's round 1 exactly (549 cells new, moved or
changed, the same legalization counts); then 103,582 nets lost their
wires and were routed on 1,089,847 guides. The violations by pass:
80,893, 29,731, 28,162, 2,563, 1,010, 715, 562, 449, 342, 255, 41, 17,
16, 16, 3, 3, 1, 1, 1 and 0, where the router stopped. The antenna
diodes went onto the nets over the ratio on the detailed route's wires;
the new wires break the ratio on 60 nets (16 after r25's round 1, 37
after its round 2).

Fill test of the pending rows
-----------------------------

The GDS without fill that the flow writes beside the final one
(``final_nofill.gds``, r25's) was judged by the DRC check alone, in a
folder that held r25's files with ``final.gds`` replaced by it:
``signoff run signoff/psc_chip.toml --only drc -D flow=FOLDER -j 2``,
once from a checkout at e19c5ff (rows ``rules/*``, ``rule/*M*``,
``capacitance/*``) and once from a checkout at 313d100 (the same rows
keyed on r25's items), both from 21:56 to 23:29 UTC.

Both read ``SIGNOFF FAIL`` with the same 16 failing items: the global
densities AFil.g, GFil.g, M1.j to M5.j and TM2.c, the windowed
coverages AFil.g2 and M1Fil.h to M5Fil.h, and r25's own M2.b and M4.b.
At e19c5ff the run failed only on AFil.g, AFil.g2 and GFil.g; it
printed every metal density and coverage item, M1.j to M5.j, M1Fil.h
to M5Fil.h and TM2.c, as ``[open: ...]`` under ``rule/*M*``. So a GDS
that lost only its metal fill would have read SIGNOFF OPEN under those
rows. At 313d100 each of those items failed with no row over it, and
only M2.b and M4.b were open. The rows of 761af41, written for r26,
hold no DRC row at all.

Sign-off
--------

From a checkout of main at commit 761af41 under the folder where the
specification's limits are found, so that the lock check compared
them: ``signoff run signoff/psc_chip.toml -D flow=FOLDER --record -j 14
--out OWN_FOLDER``, 01:11:53 to 02:05:49 UTC on 2027-01-02 (54 min).
Its rows of ``signoff/pending`` were written from a run of the antenna
and electrical checks alone on the same files (01:07 to 01:11 UTC),
one row for each failing item, and none for routing, DRC or LVS.

The checks, as the run printed them (indented detail left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  bench        13 of 13 items passed, 22 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         11 of 11 items passed, 92 s
   OPEN  antenna      0 of 1 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  crossings    12 of 12 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 207 s
   OPEN  electrical   9 of 19 items passed, 209 s
   PASS  corners      12 of 12 items passed, 211 s
   PASS  slack        39 of 39 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  macros       15 of 15 items passed, 222 s
   PASS  sdc          24 of 24 items passed, 304 s
   PASS  constrained  19 of 19 items passed, 304 s
   PASS  clocks       16 of 16 items passed, 305 s
   PASS  exceptions   3 of 3 items passed, 305 s
   PASS  gatesim      16 of 16 items passed, 647 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  power        5 of 5 items passed, 1301 s
   PASS  routing      4 of 4 items passed, 1449 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  rtl          7 of 7 items passed, 1700 s
   PASS  lvs          26 of 26 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 3222 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 13 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN psc_chip (not signed off): 28 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, record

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
     - +0.430
     - +0.314
   * - func
     - typ_1p20V_25C
     - +2.109
     - +0.150
   * - func
     - fast_1p32V_m40C
     - +2.063
     - +0.077
   * - shift
     - slow_1p08V_125C
     - +3.220 (to the ``irq`` port)
     - +0.138
   * - shift
     - typ_1p20V_25C
     - +5.346
     - +0.138
   * - shift
     - fast_1p32V_m40C
     - +6.224
     - +0.077

Items, against r25's sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - r26
     - r25
   * - Router markers (ECO)
     - 0
     - 543
   * - Routing check
     - PASS: 0 rule markers, 0 shorts, 0 of 103,654 signal nets open
     - 91 rule markers, 70 shorts
   * - DRC
     - PASS: 591 rules and the density deck, 0 markers
     - M2.b 4, M4.b 2
   * - LVS
     - PASS: 26 of 26 items, 0 shorts, 0 opens
     - 46 shorts
   * - Antenna nets
     - 60 (worst ``net30953`` at ``fanout30953/A`` on Metal4, 707.60)
     - 37 (worst 269.09)
   * - Slew at slow, typical, fast
     - 63, 28, 13 (worst 4.149 ns)
     - 81, 45, 28 (worst 4.797 ns)
   * - Capacitance at slow, typical, fast
     - 5, 1, 0 (worst ``u_core.u_bank[3].u_sram/A_DOUT[6]`` 75.98 fF against 64 fF)
     - 4, 0, 0
   * - IR drop, power
     - 10.4 mV (0.86%) on VDD, 8.9 mV on VSS; 105.5 mW
     - 10.4 mV (0.86%); 105.5 mW
   * - Wire
     - 9.23 m, 897,495 vias
     - 9.22 m

Layout checks
-------------

From a checkout at commit 9e03028, ``make
FLOW_OUT=FOLDER check-layout check-layout-bad check-reset
check-reset-bad clock-report`` (the checks that ``make signoff`` runs
after the sign-off command), 01:12 to 01:18 UTC: check-layout 5 passed
(utilization 70.0% of the free core, the pad list, TopMetal2 spacing,
the per-bank table with every slack positive, the flush of 4 chains),
check-layout-bad 7 passed (each check failing on its bad input), reset
12 passed and its bad case failing as it should. The clock report at
slow: register latency 3.081 to 3.457 ns from the 1st to the 99th
percentile, 0.376 ns (limit 0.25 ns); SRAM advance 1.101 to 1.205 ns
for banks 0 to 4 and 7 (bank 3 1.205 ns), 0.672 ns for bank 5, 0.820
ns for bank 6, 1.394 ns for the line buffer and 1.791 ns for the sine
table. At fast, 0.187 ns from the 1st to the 99th percentile. The
per-bank table is ``runs/bank_table.rst``: worst read bank 3 +1.194 ns,
longest return bank 6, 10,041 um at +4.293 ns.

Not run
-------

r26's ECO has not been run on another machine, so whether it repeats
there is not known. The hand-off views were not written from r26, and
the views of record remain r23's. The sign-off's ``--release`` run was
not made.
