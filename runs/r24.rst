r24: ECO rounds 3 and 4 on r23's second round
==============================================

r24 takes r23's final database (``eco_round_2.odb`` with its
extraction, ``runs/r23.rst``) on through more rounds of the ECO
(``flow/eco_incr.tcl``), in a clone of main with a copy of r23's build
folder, on the same machine (15 cores at 2.0 GHz, 12 router threads).
It is a trial of further rounds, not a sign-off: the flow's default is
two rounds, and no whole sign-off has read r24's files. When it ran,
the sign-off of record was r23's (SIGNOFF OPEN at commit a4e0a25); it
is now r25's (``runs/r25.rst``).

Round 3
-------

Commit ce45b31 (the ECO as in r23), through ``scripts/run_stage.sh
eco`` with ``ECO_RESUME=2``, ``ECO_ROUNDS=3`` and ``ECO_DR_ITERS=16``,
from 22:04 UTC on 2026-12-31 to 00:52 UTC on 2027-01-01 (10,125 s,
beside r23's second sign-off and its views, which slowed both). The
round put 31 diodes on r23's 18 antenna nets; ``repair_design`` sized
3 cells and put 23 buffers in 166 nets (123 slew, 57 capacitance and 3
fanout misses on round 2's extraction), after the first legalization 7
buffers in 151 nets, and 7 hold buffers. 2,733 nets pass within a gcell
of round 2's 233 markers; 2,756 nets lost their wires, and 32 marker
nets kept them, since no guides of theirs were on record; 2,811 nets
were routed. The route's violations by pass::

   48,203  5,615  4,288  1,295  888  711  559  459  388  268  205  159  134  108  103  102  102

``eco_rounds.txt``::

   resumed after round 2  setup    0.320 ns  tns     0.000 ns  hold   0 endpoints worst   0.000 ns  slew  133  cap   25  antenna nets   18  router markers 233
   round 3                setup    0.175 ns  tns     0.000 ns  hold   0 endpoints worst   0.000 ns  slew  136  cap   26  antenna nets    8  router markers 102

Of the 102 markers, 93 are shorts and 9 Metal2 spacing; 36 are one net,
``net32189``, a repeater net of 1.6 mm (from ``wire24418`` to
``wire32190``) that an earlier round's repair made, shorted on Metal4
to the supply straps at x = 1,926 to 1,932 um, y = 2,419 to 2,466 um. It was one of the 32 marker nets
that kept their wires: the ECO wrote to its guide record only the nets
that lost their wires, never the nets that its repair made, so a
marker on such a net could not be routed again in a later round
(commit 2d40c10 mends both, below). 11 more markers name two other
nets that no guide record holds (``net32232`` 6, ``net32172`` 5).

The GDS of round 3 (``flow/gds.py``, 303 s, on a copy of the build
folder), then ``signoff run signoff/psc_chip.toml --only
routing,antenna,electrical,slack -j 3`` with its own output folder
(01:03 to 01:34 UTC, so no sign-off; it read the rows of
``signoff/pending`` written for r23):

- slack: 39 of 39 items pass; worst setup/hold (ns) func +0.175/+0.312
  slow, +2.068/+0.181 typical, +2.031/+0.098 fast; shift +3.568/+0.312,
  +5.286/+0.172, +6.191/+0.098.
- routing: short markers on Metal2 22, Metal3 1, Metal4 39 and Metal5
  25 (r23: 50, 0, 62, 88, and TopMetal1 1), 8 Metal2 spacing markers
  (r23: 7, and 11 on other layers), no cut-spacing marker (r23: 2), 45
  shorts in the trace (r23: 117); 9.28 m of wire. The rows of r23's
  TopMetal1 short, Metal4, Metal5 and TopMetal1 spacing and Via4 cut
  spacing have nothing under them, and a Metal3 short is new.
- antenna: 8 nets (r23: 18), worst ``u_core.block_data[14]`` on Metal4,
  ratio 203.22 against 200.
- electrical: slew on 118, 58 and 35 pins at slow, typical and fast
  (r23: 115, 53, 29; worst ``fanout27879/A`` 5.463 ns), capacitance on
  8 pins at slow and none at typical or fast (r23: 7, 2, 2): the
  SRAM read outputs ``A_DOUT[4]`` of banks 1 and 3 are no longer over
  the macro's 64 fF, and the worst is now ``fanout27583/X`` at 658.8 fF
  against 600 fF.

Round 4
-------

Commit 2d40c10 changes the ECO in two ways: each round writes to its
guide record every net that its router is to route, the nets that its
repair made among them; and a marker net with no guides on record loses
its wires as well, and is guided by one box over its pins' gcells on
Metal1 to Metal5 (until then Metal1 to Metal4, for the nets that the
incremental router leaves without guides). Round 4 ran at that commit
with ``ECO_RESUME=3``, ``ECO_ROUNDS=4`` and ``ECO_DR_ITERS=16``, from
00:54 to 02:52 UTC (7,078 s, alone on the machine after 01:34). Since
rounds 1 to 3 ran before it, the nets that their repairs made still had
no record.

The round put 13 diodes on round 3's 8 antenna nets; ``repair_design``
sized 1 cell and put 12 buffers in 159 nets, and after the first
legalization 5 buffers in 152 nets (31 cells new, moved or changed in
all); 1,700 nets pass within a gcell of round 3's
102 markers, 1,729 nets lost their wires, 16 of them marker nets with
no guides on record, and 13 nets got the box over their pins' gcells
(``net32189`` among them, a box of 52 by 223 gcells); 1,754 nets were
routed. The route's violations by pass::

   35,467  3,802  2,946  937  641  551  452  368  314  272  222  184  157  136  126  101  97

``eco_rounds.txt`` (the ECO's own reading, output pads included)::

   resumed after round 3  setup    0.175 ns  tns     0.000 ns  hold   0 endpoints worst   0.000 ns  slew  136  cap   26  antenna nets    8  router markers 102
   round 4                setup    0.149 ns  tns     0.000 ns  hold   0 endpoints worst   0.000 ns  slew  144  cap   24  antenna nets    2  router markers 97

Of the 97 markers none names VDD or VSS any more (round 3: 38 Metal4
and Metal5 shorts with a supply); 95 are shorts (Metal2 41, Metal3 25,
Metal4 12, Metal5 17) and 2 spacing. 72 of them name one of three nets
that got the box over their pins' gcells (``net32172`` 25, ``net32189``
24, ``net32200`` 23), against a macro's obstruction: the boxes span
banks, and over a bank only Metal5 is free, so a box on Metal1 to
Metal5 guides these nets through the SRAMs' obstructions. Guides taken
from the gcells of the nets' old wires, or a box on Metal5 alone where
it crosses a bank, are not yet written or tried.

The GDS of round 4 (02:54 to 03:01 UTC), then ``signoff run
signoff/psc_chip.toml --only routing,antenna,electrical,slack -j 4``
with its own output folder (from 03:01 UTC; no sign-off):

- slack: 39 of 39 items pass; worst setup/hold (ns) func +0.149/+0.307
  slow, +2.068/+0.179 typical, +2.031/+0.098 fast; shift +3.569/+0.307,
  +5.286/+0.173, +6.191/+0.098.
- antenna: 2 nets, worst ``u_core.bank_rd_data[283]`` on Metal3, ratio
  224.86 against 200.
- electrical: slew on 126, 65 and 34 pins at slow, typical and fast
  (worst ``fanout27879/A`` 5.454 ns); capacitance on 6, 2 and 1 pins,
  now with bank 3's ``A_DOUT[16]`` (81.6 fF at slow against 64 fF) and
  ``fanout30887/X`` (1,230 fF against 1,200 fF). So the rounds' new
  routes of SRAM outputs move the capacitance misses from one bank
  output to another rather than end them.
- routing (03:01 to 03:23 UTC): short markers on Metal2 44, Metal3
  28, Metal4 16 and Metal5 18, spacing markers on Metal2 1 and
  TopMetal1 1, 17 shorts in the trace (round 3: 45; r23: 117), none of
  them with a supply; the Metal3 and Metal4 short markers are mostly
  ``net32172`` against a macro's obstruction. 9.28 m of wire.

What is open
------------

- A whole sign-off of r24; the rows of ``signoff/pending`` would change
  with it (round 3 cleared five routing items and the capacitance
  misses at typical and fast, and added a Metal3 short; round 4 has
  capacitance misses at every corner again).
- Guides for marker nets without a record that do not cross the banks'
  obstructions (above).
- Slew stays as in r23 (the detours round the west street, FP-5, FP-6).
