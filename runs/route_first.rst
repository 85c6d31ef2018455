Routing: first global route of the full design
==============================================

Run r1 is ``make route`` at commit 662fb1c from a clean folder: the reset
change of D-5, ``scan_out`` gated by ``test_mode`` at the pad, the SRAM
clock retrim after repair, and global and detailed routing as separate
stages. It was stopped in global routing.

Placement and clock tree
------------------------

Synthesis gave 74,639 cells. Four chains of 3,200 to 3,202 flops with six
lockup latches. After placement setup was met (worst slack +0.126 ns,
``build/r1/reports/place_summary.txt``). With the functional path to
``scan_out`` gone, the tree stage needed setup repair on three endpoints
only::

    worst slack max 0.081
    tns max 0.000
    worst slack min -1.854

The one hold miss left is ``disp_data[1]`` against the forwarded
``disp_clk``. The flow times both corners in one session, so the clock
side of that check carries slow-corner delays (5.23 ns in the
``disp_clk`` pad), and the sign-off, one corner at a time, is the judge
of it. Register latency is 3.76 to 4.86 ns (mean 4.32 ns). Eight SRAM
clocks came out 1.04 to 1.17 ns ahead of their bank logic, bank 0 and the
line buffer 0.976 and 0.982 ns, with no delay cell left to shorten.

Global routing
--------------

With signals on Metal2 to Metal5 and adjustments of 0.65, 0.5, 0.15 and
0.15, the router was still in its extra rounds after 40 minutes (round
27 of 30, each 1.5 to 2.5 minutes), so the run was stopped. A probe on
the same database with three rounds and lighter adjustments (0.3, 0.2,
0.1, 0.1) showed where the overflow lies::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1068723        291245           27.25%             1 /  5 / 5176
    Metal3         1501248        389521           25.95%             6 /  1 / 2622
    Metal4         1397495        232011           16.60%             1 /  4 / 28059
    Metal5         1732287        213084           12.30%             2 /  0 / 65
    Total          5699753       1125861           19.75%            10 / 10 / 35922

Almost all of it (16,215 of the 16,340 units that the congestion report
lists) is in gcells of no capacity, over banks 3, 4 and 5 and across the notch. The SRAMs
block Metal1 to Metal4, so nothing crosses a bank vertically on Metal2 to
Metal5, and the pocket between banks 5 and 6, closed to the east by the
notch, reaches the hub only round bank 5.

Fix: TopMetal1, the vertical top metal, carries signals too (the chip uses
every layer). The same probe with TopMetal1 and adjustments of 0.5, 0.35,
0.1, 0.1 and 0.1::

    Metal2          752804        214214           28.46%             0 /  2 / 31
    Metal3         1255280        330086           26.30%             1 /  0 / 57
    Metal4         1397495        252289           18.05%             0 /  3 / 2459
    Metal5         2406776        269445           11.20%             1 /  1 / 74
    TopMetal1       363492         48047           13.22%             0 /  2 / 1230
    Total          6175847       1114081           18.04%             2 /  8 / 3851

What is left lies over bank 5, where TopMetal1 has one or two tracks a
gcell between the supply straps.

.. list-table::
   :header-rows: 1

   * - Probe (three rounds, r1's tree database)
     - Signal layers
     - Overflow
     - Time
   * - adjustments 0.3, 0.2, 0.1, 0.1
     - Metal2 to Metal5
     - 35,922
     - 54 s
   * - adjustments 0.5, 0.35, 0.1, 0.1, 0.1
     - Metal2 to TopMetal1
     - 3,851
     - 46 s

Supply pads
-----------

The pad list check on r1's database found every supply pad on a net of
the pad ring (``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and so on), not on
``VDD``, ``VSS``, ``IOVDD`` or ``IOVSS``. ``connect_by_abutment`` ran
before the supply nets were connected, so the core ring had no feed from
the pads. The floorplan now connects the pad supplies first (commit
ba7daa5), and the supply nets then get their block pins. r2 starts again
from the floorplan. r1's tree database is routed on with TopMetal1 as a
rehearsal of the later stages; its supply pads keep the fault.
