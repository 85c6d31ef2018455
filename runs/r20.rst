r20: make signoff from a clean clone, the release run
=====================================================

r20 is ``make signoff`` in a clean clone of commit 93004d0 into an empty
build folder, on this machine (15 cores, 47 GB), with nothing else
running beside it but a probe of r19's files (one or two threads) and a
trial global route on a copy (4 threads, r19d in ``runs/r19.rst``)
during its clock-tree and global-route stages, and the sign-off's
release run (``-j 4``) beside its own sign-off. It is the release run of
1.0: its figures are the README's.

Commit 93004d0 is r19's flow (c0245b2) with the ECO's default set to
r19's two rounds of 10 passes and the slack row taken out of
``signoff/pending``; no other flow file differs.

Stage times
-----------

From ``stage_times.csv`` of the clean clone and the run's log:

.. code-block:: text

   synthesis                     64 s
   floorplan                      8 s
   global placement              39 s
   scan                           2 s
   placement                    728 s
   clock tree                 1,610 s
   global route               1,842 s
   detailed route             4,069 s (2 markers after 20 passes)
   ECO, two rounds            5,605 s
   GDS with seal ring, fill     159 s
   picture                       15 s
   flow in all               14,141 s (3 h 56 min)
   sign-off                   5,565 s (default cores; from 18:27 to 20:00 UTC)
   layout checks, clock report, stage times: about 35 min after the sign-off
   make signoff in all       about 6 h (14:32 to 20:35 UTC), exit 0

Against r19
-----------

Every stage up to the ECO repeats r19 exactly, at the same pinned
thread counts: the global route ends at +0.008 ns, TNS 0, hold
+0.050 ns; the detailed route's violations by pass are r19's (75,891,
29,151, 27,918, 2,166, ... 2 and 2), with 2 markers, +0.194 ns and 76
antenna nets on its extraction. ECO round 1 is r19's too (108 diodes,
243 buffers in 332 nets, 996 nets routed, 451 markers, +0.344 ns).
Round 2 differs: run in one session after round 1, it routed 8,513
nets, where r19's round 2, resumed from round 1's database, routed
8,064 (first pass 80,280 violations against 78,335).
ECO round 2: 8,513 nets routed; violations by pass 80,280, 9,424,
7,407, 2,053, 1,337, 1,080, 968, 905, 860, 784 and 587::

   round 2         setup 0.218 ns  tns 0.000 ns  hold 0 endpoints worst  0.000 ns  slew 110  cap 22  antenna nets 25  router markers 587

So the one-session round left 587 markers where r19's resumed round left
109; the cause of the difference (the nets given guides when the round
starts from a saved database) has not been looked into.

Sign-off
--------

``make signoff`` runs ``signoff run signoff/psc_chip.toml -D
flow=build/flow --record``::

   SIGNOFF OPEN psc_chip (not signed off): 23 passed; open: routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(The tool gave ``lock`` as not applicable in the clone; its reason
was not read.) Every check that fails stands on a pending row. Timing, one
corner at a time, with extracted parasitics (setup is the tool's figure,
the worse of setup and recovery)::

   mode   corner               setup WNS    hold WNS
   func   slow_1p08V_125C      +0.218 ns    +0.317 ns
   func   typ_1p20V_25C        +2.137 ns    +0.154 ns
   func   fast_1p32V_m40C      +2.080 ns    +0.078 ns
   shift  slow_1p08V_125C      +3.371 ns    +0.192 ns
   shift  typ_1p20V_25C        +6.233 ns    +0.154 ns
   shift  fast_1p32V_m40C      +7.858 ns    +0.078 ns

TNS is 0 in every mode and corner. What stays open, by class:

.. code-block:: text

   electrical  slew 92 / 46 / 28 pins at slow / typical / fast (worst wire14502/A 4.598 ns, limit 2.507),
               capacitance 4 pins at slow (worst fanout26922/X 646.4 fF, limit 600); same in shift
   antenna     25 nets (worst g_lane[0].u_lane.b_sample[11][0], cumulative ratio 408.4 against 200)
   routing     91 shorts; markers: Metal2 short 15, Metal3 1, Metal4 3, Metal5 101, TopMetal1 1,
               Metal2 spacing 6, Metal5 spacing 6, Via4 cut spacing 1; 6 of them VDD with net31978
   lvs         47 shorts (VDD with signal nets among them); 25 other items pass
   drc         7 markers: M2.b 4, M5.b 3; 591 rules ran

Power 100.5 mW; static IR drop 9.9 mV on VDD (0.82%) and 8.7 mV on VSS
(0.72%); die 15,454,333 um²; placement utilization 64.8% (the tool's
figure), 70.0% of the free core (the project's check).

Project checks
--------------

``check-layout``, ``check-layout-bad``, ``check-reset``,
``check-reset-bad`` and ``clock-report`` all passed (make's exit 0):
utilization 70.0%, pads 64 of 64 at their pad, side, slot and bond pad,
TopMetal2 spacing, per-bank table with every slack positive
(``runs/bank_table.rst``: worst read bank 3 +0.873 ns, longest return
bank 5 8,884 um at +4.191 ns), scan flush through 4 chains; each bad
case failed as it should; reset simulation PASS. Clock report:
``clk_core`` registers 3.084 to 3.473 ns at slow (1st to 99th
percentile 0.361 ns), 1.266 to 1.462 ns at fast (0.181 ns); SRAM
advance at slow: banks 0, 1, 2 1.116 to 1.191 ns, banks 3, 4, 7 1.204
to 1.212 ns, bank 5 0.673 ns, bank 6 0.823 ns, line buffer 1.350 ns,
sine table 1.790 ns.

Release run
-----------

``signoff run signoff/psc_chip.toml -D flow=build/flow --release --out
build/signoff/release -j 4`` started beside the sign-off at 18:27 UTC.
It had failed ``antenna`` (an open item fails under the release bars)
and passed design, size, placement, bench, structure, crossings,
coverage, grid and equiv when it was stopped at 20:37 UTC, unfinished,
to land the work. With five classes open, it cannot pass.

The hand-off views were not written again from r20; those of r19
(``runs/r19.rst``) stand.
