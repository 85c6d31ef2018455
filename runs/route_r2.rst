Routing and sign-off: r2, the first full pass
=============================================

r2 starts again from the floorplan with the supply pads on the chip's
nets (commit ba7daa5), reuses r1's synthesis (same RTL and script), and
runs placement and the clock tree at ba7daa5. Global and detailed routing
ran with ``route_global.tcl`` and ``route.tcl`` of commit d195b88. The GDS
has the own fill of commit baad13b. The whole sign-off ran on it
(``signoff run signoff/psc_chip.toml -D flow=build/r2 -j 12``), followed
by ``make check-layout FLOW_OUT=build/r2``.

Global routing
--------------

With TopMetal1 for signals the first global route ended with no
overflow (11.56 m of wire). The router's wires then read -7.19 ns, from
nets taken round bank 5 and the notch behind small drivers, so the stage
repaired on them. Two things went wrong on the way, each seen and fixed
in the script:

- In the router's incremental mode, ``repair_design`` legalizes its own
  buffers within 240 um, and two that it dropped far inside the notch
  could not be placed (``DPL-0036``). The repair now runs outside that
  mode, and the 49 cells left off the rows are put on the nearest row
  before a wider legalization and a second global route.
- Hold repair on the router's wires outside the incremental mode made no
  progress in 20 minutes; inside it, setup and hold repair took minutes.

After the repair the router saw -0.276 ns (``disp_data[7]``) and hold
-1.057 ns (``disp_data[1]``), both against the forwarded ``disp_clk``,
which the flow judges with both corners in one session. Overflow stayed
0 and the wire came to 11.44 m.

Detailed routing
----------------

The router started from 66,221 markers and reached none after 37 rounds
(about 80 minutes on 8 threads). ``check_antennas`` then found 156 nets,
``repair_antennas`` put in 226 diodes and 11 jumpers, and a second route
reached no marker again; 11 nets still broke the ratio.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result on r2
   * - verdict
     - SIGNOFF FAIL, 23 passed, 7 failed, 88 minutes with ``-j 12``
   * - passed
     - lock, design, size, bench, placement, structure, grid, coverage,
       crossings, equiv, parasitics, corners, constrained, sdc,
       exceptions, macros, routing, gatesim, power (105.5 mW), ir (VDD
       0.97%, VSS 0.80%), mutants, lvs (26 of 26), goals
   * - drc
     - 272 markers of ``metal3_filler_Offgrid`` where the fill meets the
       seal ring's slanted corner; the density rules pass. A second GDS
       of the same database with the fill of commit d472529 gives the
       same 272 markers
   * - rtl
     - 1,754 of 12,494 registers and 10 line buffer inputs only partly
       matched to the RTL, around the raster lanes' sample registers that
       synthesis merges and renames
   * - record
     - ``runs/signoff.csv`` has no row; the run was made without
       ``--record``
   * - antenna
     - 11 nets, ratios up to 362 against 200
   * - electrical
     - slew 1,628 pins over at slow (worst 6.74 ns at an ``xbar`` queue
       gate, 2.507 ns allowed); capacitance 432 pins; fanout 32 and 16 at
       the roots of the gated threshold clock and the SPI clock mux
   * - slack
     - func setup at slow -4.773 ns, 510 of 26,439 endpoints, TNS
       -490.5 ns; hold -0.146 (slow), -0.255 (typical), -0.336 ns (fast)
       on 1, 9 and 26 endpoints; removal of ``spi_cs_n`` at
       ``frame_active`` -0.10 to -0.16 ns; pulse width -0.67 ns at 8 clock
       pins of bank 5's controller. Shift setup passes; shift hold
       -0.146 to -0.302 ns on 1 to 23 endpoints.
   * - clocks
     - port skew in func 0.814 ns (slow) and 0.579 ns (typical) against
       0.5 ns at the falling-edge display registers; in shift 1.650 ns
       against 1.2 ns at the SPI registers; clock-pin slew at typical
       2.90 ns against 150 ps on 80 pins of bank 5's controller

The worst setup path runs from ``u_blk_merge.upd_valid[0]`` through the
``xbar`` queue control into ``req_data[379]`` and spends 6.6 ns in four
hold delay cells that the repair at global route put on it, one of them
driving 567 fF of wire. The flow's own report after extraction read
+0.186 ns on the same database, so that repair was steered by wrong
figures. The reports now read the SPEF into both corners, as the per-bank
table does.

Own checks
----------

``make check-layout FLOW_OUT=build/r2``: utilization 67.7% of the core
left by the notch, macros and halos (1,862,387 um2 of cells in
2,752,169 um2; 75% allowed), pad list and pin map, TopMetal2 spacing,
per-bank table (every path positive, see Per-bank paths) and scan flush
through the four chains all pass.

Next
----

The ECO stage (then ``flow/eco.tcl`` with ``flow/clock_fix.tcl``, since
split into ``eco_place.tcl`` and ``eco_route.tcl``; see the record of
the ECO on r2) had run on
r1 up to its detailed routing, where the trial was stopped to free the
machine: it split the two clock roots, retapped the eleven display
register inverters, and put one and three delay cells on the video and
SPI mux legs. It had not run on r2 then. The hold buffers on setup-critical
wires need removing or moving, and the pocket between banks 5 and 6 is
the floorplan change behind the clock slew on bank 5's controller.
