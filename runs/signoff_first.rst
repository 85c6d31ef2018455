Sign-off: first trial on a routed database
==========================================

r1's clock tree database was routed on with TopMetal1 (global route
without repair, detailed route to no marker, ``route.tcl`` of commit
ba7daa5), streamed to GDS with the own fill, and given to the whole
sign-off run (``signoff run signoff/psc_chip.toml -D flow=build/r1``).
r1 still had the supply-pad fault of the run record Routing: first
global route of the full design, so the grid and IR checks could not
pass on it. The run was a trial of every check on the full design.

What passed
-----------

lock, design, size (74,605 cells), bench (12 of 12), structure,
placement, crossings (9 of 9, after the reset change of D-5), coverage,
parasitics, corners, equiv (the routed netlist against synthesis,
scan held off), constrained, sdc, exceptions, macros, routing (no
marker, no open or short), gatesim (14 of 14, the bench on the
synthesized and the routed netlist) and power.

What failed, and what followed
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Check
     - The tool's line
     - Cause and fix
   * - antenna
     - ``137 nets break an antenna rule: u_core.bank_rd_data[145] on
       Metal5 ... (ratio 428.87, at most 200.00)``
     - Diodes went in at global route only. ``route.tcl`` now repairs
       after detailed routing and routes again.
   * - electrical
     - ``slew/func/slow: 2480 pins over; worst wire14402/A 13.57 ns``;
       ``fanout: clkbuf_0_u_core.u_vid_in.thresh_clk/X 32 (at most 8)``
     - Nets taken round bank 5 and the notch by the router, with no
       repair after global route: ``route_global.tcl`` now repairs slew,
       capacitance, setup and hold on the router's wires. Two clock
       roots that the tree builder left with 32 and 16 sinks are split.
   * - slack
     - ``setup/func/slow: -11.766 ns ... 994 of 26439 endpoints``;
       ``hold/func/fast: -1.206 ns ... u_core.u_bank_ctrl[6].request_data[1]
       to u_core.u_bank_ctrl[5].capture_data[34]/SCD``;
       ``output_setup/shift/slow: -3.1781 ns ... disp_data[3]``
     - Setup and hold as above. In shift the falling-edge display
       registers missed the 12 ns output budget; only ``scan_out`` is
       strobed while shifting, so the shift mode leaves the display pins
       out of setup, with their hold kept.
   * - clocks
     - ``port_skew/func/slow/clk_core: 1.0202 ns (at most 0.5),
       u_core.u_scanout.disp_line_start/CLK at 5.187, mean 4.167``;
       ``port_skew/shift/slow/clk_core: 1.9308 ns (at most 1.2),
       u_core.u_spi_if.command[0]/CLK at 2.197``; ``slew/func/typ: 2262.5
       ps (at most 150)`` on 90 pins of bank 5's controller
     - Each display register has an inverter of its own on the tree;
       those are now tapped earlier. In shift the video and SPI trees
       hang on ``clk_core`` behind the clock muxes and run 0.7 and 1.1 ns
       early; delay cells on the muxes' ``clk_core`` legs close that.
       The clock slew on bank 5's controller follows from the pocket
       between banks 5 and 6 (see Open below).
   * - grid, ir
     - ``fed/VDD: has no block pin (define_pdn_grid -pins) and no
       power.sources``
     - The supply-pad fault; fixed in the floorplan for r2.

The kit's DRC and Magic's LVS ran with the extra rules; their results
are in the run's folder and were not read before r2 started.

Open
----

Banks 5 and 6 face each other across a pocket that the notch closes to
the east, so both controllers and scan-out sit there, and every bank 5 and
6 request and return crosses bank 5 or goes round it. The per-bank table
on r1 shows it: bank 5's return path is 9,192 um of wire at -0.704 ns,
where the other banks' run 2,173 to 4,743 um. A floorplan that turns
bank 5 to face the hub, or moves the pocket's logic into the street,
is the fix; it is not made yet.
