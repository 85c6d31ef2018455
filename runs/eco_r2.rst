ECO on r2: far clock leaves, hold cells and a second route
==========================================================

The ECO stage (``flow/eco_place.tcl``, ``eco_route.tcl`` and
``eco_final.tcl``) ran on r2's routed database, at 12 threads, into
``build/r2f2``. It is now the step between detailed routing and the GDS
in ``flow/flow.mk``. The routing part ran as the first half of a single
script that was split after its antenna round crashed; the two halves
are unchanged.

Cause
-----

r2's worst setup path at the slow corner (-4.773 ns, sign-off) ran from
``u_blk_merge.upd_valid[0]`` into ``u_xbar.req_data[379]``. Its logic
arrived at 12.13 ns against a required time of 15.44 ns, so the logic
alone met setup. Four hold delay cells added another 8.1 ns, one of them
driving 567 fF. They were there because the capture clock came 1.16 ns
late through its leaf net:

.. code-block:: text

     8  983.2445    0.0794    0.1605   14.6869 ^ clkbuf_leaf_846_core_clk_core_regs/X
                    2.4222    1.1587   15.8456 ^ u_core.u_xbar.req_data[379]$_DFF_P_/CLK

That leaf buffer stood at (1,951, 1,319) um, in the channel south of
bank 4, while its eight registers sat at y = 2,692 to 2,719 um in the
channel between banks 5 and 6. In all, 147 leaves stood 157 um to
1,414 um from the centre of their registers, most of them at the
channel's west end.
The clock tree stage put every buffer that the tree builder left off the
rows on the row point that minimized its driver's distance plus its
farthest load's distance. On a straight path every point costs the same,
so the leaves landed next to their drivers. The antenna repair then hung
up to 36 diodes on such a leaf net. The same leaves gave the clock-pin
slew of 2.90 ns and the pulse-width misses at bank 5's controller.

Fix
---

In the ECO, on wires extracted in the flow (setup -3.845 ns and TNS
-205.7 ns, read with both corners in one session):

- 39 antenna diodes come off the clock nets
- the 147 leaves move to the centre of their registers, and the 43 of
  them that are then over 600 um from their driver are tapped on the
  nearest tree net with room for a load and an arrival at most 0.4 ns
  earlier or 0.1 ns later
- the two clock roots over the fanout limit are split (32 and 16 loads),
  the eleven falling-edge display registers' inverters are retapped
  earlier, and delay cells go on the test legs of the video and SPI
  clock muxes for the shift mode
- 144 hold delay cells on paths with less than 0.1 ns of setup slack are
  taken out
- ``repair_design`` (274 buffers, 36 cells resized), setup repair (one
  cell resized) and hold repair (276 hold buffers), and a delay cell at
  ``frame_active``'s reset pin for the removal check of ``spi_cs_n``

For the next full run, ``flow/cts.tcl`` counts the farthest load twice
in that cost, so that a buffer goes to its loads' side.

The clock edits and the choice of hold cells were made on the extracted
wires. The repair itself runs on estimated wires. A first try repaired
with the extracted wires still loaded, so every net that the repair made
had no parasitics at all. ``repair_design`` then left a ``sg13g2_buf_1``
on a long wire in front of ``wedge_setup``, and the global route of that
try read -5.284 ns (TNS -319.6 ns) through it:

.. code-block:: text

   2.295    7.365 ^ wire31428/X (sg13g2_buf_1)
   6.427   13.792 v u_core.u_wedge_setup.spoke_discard_sg13g2_nand2_1_Y/Y (sg13g2_nand2_1)

On estimated wires the repair read setup +0.009 ns before and +0.316 ns
after. The hold figure of -2.239 ns is at ``disp_data[1]`` against the
forwarded ``disp_clk``, which the flow judges with both corners in one
session; the sign-off's output hold on r2 was +3.98 ns.

Routing
-------

Routing only the 5,655 touched nets did not work on this database. The
incremental global router was stopped after 40 minutes of maze routing.
A global route of the nets without wires took 9 minutes, but the
detailed router then stopped on its own wires at SRAM pins, which it
cannot read back (``DRT-1010``, non-orthogonal wire). With the 3,015 nets
at SRAM pins cleared as well, it reported the same error at a pad pin and
390,307 markers a fifth of the way through its first pass. The stage now
routes every signal net again (``eco_route.tcl``). Its global route
read -1.372 ns (TNS -2.67 ns) with no overflow and 11.55 m of wire, and
the detailed router reached no marker after about 50 minutes on 12
threads.

``repair_antennas`` crashed on this database twice, in its diode
placement (signal 11 in ``RepairAntennas::setDiodeLoc``): once on the
new guides after putting in 438 jumpers, once after detailed routing
with 384 nets to repair. ``eco_final.tcl`` therefore ran with
``ECO_ANTENNA_ROUNDS=0`` and wrote the final database, netlist and
parasitics without an antenna round.

Result
------

Figures from the flow's own extraction, read into both corners in one
session:

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 routed
     - after the ECO
   * - worst setup slack, slow (ns)
     - -3.845
     - -5.763
   * - setup TNS (ns)
     - -205.7
     - -185.0
   * - pins over a slew or capacitance limit (``report_check_types``)
     - 1,396
     - 947 (680 slew, 267 capacitance)
   * - router markers
     - 0
     - 0
   * - nets over the antenna ratio (check_antennas)
     - 11
     - 384

The clock part worked as meant, and the setup part did not. The new worst
path runs from ``xbar.upd_stall`` into ``xbar.req_data[398]``, whose
flop sits in the channel between banks 5 and 6 while the gate in front
of it sits at the hub:

.. code-block:: text

   5.453   17.079 ^ u_core.u_xbar.req_data[398]$_DFF_P__D_sg13g2_o21ai_1_Y/Y (sg13g2_o21ai_1)
   1.929   19.007 ^ wire14450/X (sg13g2_buf_8)

On r2 a hold delay cell drove that wire. Taking it out left the
``sg13g2_o21ai_1`` driving the whole wire, and the repair on estimated
wires saw no need to buffer it. The same happened on the two next paths
(``req_data[404]`` and ``req_data[338]``, -5.24 and -4.30 ns).

Sign-off
--------

``signoff run signoff/psc_chip.toml -D flow=build/r2f2 --only
timing,antenna -j 12`` on the result:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - r2 (whole run)
     - after the ECO
   * - clocks
     - fail: port skew 0.81 ns (func) and 1.65 ns (shift), clock-pin
       slew 2.90 ns on 80 pins
     - every item passes
   * - slack
     - setup -4.773 ns on 510 endpoints; hold -0.146 to -0.336 ns;
       removal -0.10 to -0.16 ns; pulse width -0.67 ns on 8 pins
     - setup -7.252 ns on 681 endpoints (TNS -566.4 ns); hold -0.207 to
       -0.301 ns on 27 to 119 endpoints; removal -0.027 ns on 2 SPI
       flops at fast; recovery of ``rst_n`` -0.030 ns in shift; pulse
       width passes
   * - electrical
     - slew 1,628 pins, capacitance 432, fanout 2 roots
     - slew 1,112 pins (worst 8.11 ns at ``wire14440/A``), capacitance
       392, fanout passes
   * - antenna
     - 11 nets
     - 384 nets (no antenna round)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass

Next
----

- Buffer the driver of each removed hold cell before the repair, or
  repair once more on the extracted wires of this result.
- Find why ``repair_antennas`` crashes on this database. It did not on
  r2's. On the routed ECO database ``-diode_only`` crashes the same way,
  and ``-jumper_only`` finds the 384 nets and changes none.
- The lasting fix is upstream: with ``cts.tcl`` putting the leaves on
  their registers' side, hold repair has no late leaves to answer, and
  the ECO should then have little left to do. That needs a run from the
  placement.

