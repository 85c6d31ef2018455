Integration notes
=================

Winnipeg-PSC is handed over as one flat hard block, ``psc_chip``, with its
pad ring, seal ring and fill: an LQFP-64 display processor on IHP SG13G2
that takes radar video at 50 MHz and drives a display at 45 MHz. The die
is 3,931.20 um square, from a core box of 3,084.48 um (see the design
specification, section Floorplan). The behaviour at the pins is in the
interface specification, and the design itself in the design
specification. Figures below name the run they come from.

Pins
----

The package has 16 pins a side, 40 of them signals and 24 supplies. Pin 1
is the top pin of the left side seen from the top, and the numbers run
counterclockwise, with the die's north edge towards the top of the
package. The Pad list document gives every pin with its pad cell, slot and
bond pad position, and a pin map. The layout is checked against that list.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Signals
     - Supplies
   * - west
     - 1 to 16
     - ``vid_spoke_start``, ``vid_valid``, ``vid_data[7:0]``, ``vid_clk``,
       ``clk_core``
     - one core pair, one I/O pair
   * - south
     - 17 to 32
     - ``scan_in[3:0]``, ``test_mode``, ``scan_en``, ``rst_n``, ``irq``,
       ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - one core pair, one I/O pair
   * - east
     - 33 to 48
     - ``disp_frame_start``, ``disp_line_start``, ``disp_valid``,
       ``disp_data[7:0]``, ``disp_clk``
     - one core pair, one I/O pair
   * - north
     - 49 to 64
     - ``scan_out[3:0]``
     - five core pairs, one I/O pair

Every signal pin is a 3.3 V CMOS pin. Inputs use ``sg13g2_IOPadIn``, and
every output (display port, ``spi_miso``, ``irq`` and ``scan_out``) uses
``sg13g2_IOPadOut30mA``, which drives the board's 10 pF in 4.1 to 4.7 ns
at the slow corner (design specification, section Clocks). No pin has a
pull-up or pull-down, so the board must drive every input, ``test_mode``
and ``scan_en`` included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - ``func``
     - ``shift``
   * - ``clk_core``
     - 12
     - board clock
     - 90 MHz (11.111 ns)
     - 25 MHz (40 ns), the shift clock
   * - ``vid_clk``
     - 7
     - radar video source, forwarded with the data, asynchronous to
       ``clk_core``
     - 50 MHz (20 ns)
     - not used, replaced by ``clk_core``
   * - ``spi_sck``
     - 29
     - host, runs only inside frames, mode 0
     - at most 20 MHz (50 ns)
     - not used, replaced by ``clk_core``
   * - ``disp_clk``
     - 40 (output)
     - ``clk_core`` / 2, a divider register in the chip, forwarded with the
       display data
     - 45 MHz (22.222 ns)
     - an output timed against ``clk_core``

The timing includes 0.33 ns of setup and 0.05 ns of hold uncertainty on
every clock for jitter and skew, and 5% on-chip variation. ``vid_clk`` and
``spi_sck`` enter through clock muxes that pass ``clk_core`` instead when
``test_mode`` is 1.

Resets
------

``rst_n`` (pin 27) is active low and asserted asynchronously. It is
released into each clock domain through a reset synchronizer, at the
second clock edge after it rises. The two register resets are written over
SPI and are described in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n`` low
     - 1 us
     - ``clk_core`` and ``vid_clk`` running. The SPI logic is cleared
       asynchronously and needs no ``spi_sck``.
   * - ``CTRL.vid_reset``
     - 1 us
     - held by the chip for at least 90 core cycles however briefly the host
       sets it
   * - ``CTRL.raster_reset``
     - 1 us
     - held in the same way

The first SPI frame and the first spoke must start at least 100 ns after
``rst_n`` rises. The chip then clears the frame (``STATUS.clear_done``),
and the host loads the sine table before it sets ``raster_en``.

Port timing
-----------

The constraints define two modes. ``func`` holds ``test_mode`` and
``scan_en`` at 0. ``shift`` holds ``test_mode`` at 1, runs only
``clk_core``, at 40 ns, and leaves ``scan_en`` free, so that the enable is
timed to every scan flop and the flops' functional inputs are timed at
40 ns as well. Delays are outside the chip, against the rising edge of the
reference clock, with the minimum first. Every input is driven as by a
``sg13g2_buf_4`` and every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - ``func``
     - ``shift``
   * - ``vid_data[7:0]``, ``vid_valid``, ``vid_spoke_start``
     - input delay 1 to 9 ns against ``vid_clk``
     - input delay 0 to 12 ns against ``clk_core``
   * - ``disp_data[7:0]``, ``disp_valid``, ``disp_line_start``,
       ``disp_frame_start``
     - output delay -1 to 10 ns against ``disp_clk`` (receiver setup 10 ns,
       hold 1 ns)
     - hold only (0 ns against ``clk_core``)
   * - ``disp_clk``
     - the generated clock itself
     - output delay 0 to 12 ns against ``clk_core``
   * - ``spi_mosi``, ``spi_cs_n``
     - input delay 0 to 20 ns against ``spi_sck``
     - input delay 0 to 12 ns against ``clk_core``
   * - ``spi_miso``
     - output delay 0 to 20 ns against ``spi_sck``
     - output delay 0 to 12 ns against ``clk_core``
   * - ``scan_in[3:0]``
     - input delay 0 to 3.333 ns against ``clk_core``
     - input delay 0 to 12 ns against ``clk_core``
   * - ``scan_out[3:0]``
     - output delay 0 to 3.333 ns against ``clk_core``, held low by
       ``test_mode``
     - output delay 0 to 12 ns against ``clk_core``
   * - ``test_mode``
     - constant 0
     - constant 1
   * - ``scan_en``
     - constant 0
     - input delay 0 to 12 ns against ``clk_core``, to the enable pin of
       every scan flop
   * - ``rst_n``
     - at most 11.1 ns from the pin to the reset synchronizers, no hold or
       removal check
     - the same
   * - ``irq``
     - at most 11.1 ns from its register to the pin, no hold check (a level
       read without a clock)
     - the same

The display outputs change on the falling edge of ``clk_core`` that
follows a rising edge of ``disp_clk``, about 5.6 ns after that edge, and
the receiver samples them on the next rising edge. Between the internal
edges this leaves 6.67 ns of setup and 4.56 ns of hold to the receiver
window, less the mismatch between the display pads (design specification,
section Clocks). ``spi_miso`` is
launched on the rising edge of ``spi_sck`` and sampled by the host on the
next one.

Supplies
--------

Eight ``VDD``/``VSS`` pairs feed the 1.2 V core (timed down to 1.08 V)
and four ``IOVDD``/``IOVSS`` pairs the 3.3 V pad drivers. Each supply runs
round the die as a rail through all pad, filler and corner cells, and the
core ring on TopMetal1 and TopMetal2 is joined to the core supply pads.
Every supply pin must be bonded and connected, because the grid's IR
figures assume all eight core pairs.

The sign-off of r19 gives 100.5 mW at the sustained workload (typical
corner, 1.20 V, ``func`` at 90 MHz) for the whole netlist, pad cells
included (r16: 100.8 mW), and its record does not split that figure by
rail. We therefore
take all of it on ``VDD`` as an upper bound for the core pins, shared
evenly between the eight pads. The I/O current is derived from the board
load, because the display port is what switches it: ``disp_clk`` draws
10 pF x 3.3 V x 45 MHz = 1.5 mA, and each display data pin at most half of
that, so the port draws at most about 7.5 mA.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pins
     - Average current per pin
     - Source
   * - ``VDD``, core 1.2 V
     - 13, 26, 46, 49, 51, 53, 55, 63
     - at most 10.5 mA (83.7 mA in all)
     - r19 sign-off power, upper bound
   * - ``VSS``, core ground
     - 14, 25, 45, 50, 52, 54, 56, 64
     - the same as ``VDD``
     - r19 sign-off power, upper bound
   * - ``IOVDD``, I/O 3.3 V
     - 15, 18, 48, 57
     - about 1.9 mA (7.5 mA in all)
     - estimate from the 10 pF loads, not measured
   * - ``IOVSS``, I/O ground
     - 16, 17, 47, 58
     - the same as ``IOVDD``
     - estimate from the 10 pF loads, not measured

The same sign-off found a static drop of 0.83% (9.9 mV) on ``VDD`` and
0.72% (8.7 mV) on ``VSS``, fed at the eight core pairs, against the
specification's 3% per rail. The current through each single pad was not
recorded. When the ten display outputs switch on one edge, their 30 mA
drivers draw a peak far above these averages from the I/O pairs, so the
board should decouple ``IOVDD`` at pins 47 and 48, the I/O pair beside the
display port.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` must be held at 0 in functional operation.
``test_mode`` is a strap, set before the clocks start. With
``test_mode`` at 1 the clock muxes put ``clk_core`` in front of every clock
tree, ``rst_n`` drives every domain directly instead of through its
synchronizer, and the ``scan_out`` pins follow the chain ends (they stay
low while ``test_mode`` is 0).

Every flop is a scan flop on one of four chains, from ``scan_in[k]`` to
``scan_out[k]``, of about 3,200 flops each (3,200 to 3,202 flops with eight
lockup latches in place-5). A chain shifts one bit per ``clk_core`` cycle
while ``scan_en`` is 1, at up to 25 MHz, so one load takes about
3,202 x 40 ns = 128 us. A lockup latch sits at each hop between clock
trees, and the falling-edge display registers stand at the head of a
chain. The SRAMs are not in the chains, and their BIST inputs are tied
inactive. With ``test_mode`` at 1, ``rst_n`` resets every flop directly,
with no synchronizer, so the tester holds it high through shift and
capture and takes it low only as a test reset with ``clk_core`` stopped.
``scan_en`` may change 0 to 12 ns after a ``clk_core`` edge; the
``shift`` mode times it from the pin through its buffer tree to every
scan flop's enable for setup and hold at 40 ns, and with it free also
times the functional inputs of every flop at 40 ns with ``clk_core`` on
every tree, which is the timing of a capture cycle at 25 MHz.

Northeast quarter
-----------------

The northeast quarter of the core box, from (1,965.60, 1,965.60) to
(3,507.84, 3,507.84) um in die coordinates, is kept for the video DAC and
its supplies, which the analog group adds in the next revision. Nothing of
the digital design enters it. It has no rows, cells, macros, power straps
or signal wires, because the floorplan puts a placement blockage over it
and a routing obstruction on every layer from Metal1 to TopMetal2, and the
floorplan check fails on any instance, row, supply wire or route inside
it. Only the density fill of the GDS covers it, and that fill must be
removed where the analog blocks go.

Supplies can reach the quarter in two ways. The core ring runs round the
whole core box, so its north and east sides (``VSS`` 5 to 15 um and
``VDD`` 20 to 30 um outside the core edge, on TopMetal2 along the north
and TopMetal1 along the east) pass between the quarter and the pads, and a
block in the quarter can tap them across its edge. The pads in front of
the quarter are north pins 49 to 56, all core supply pairs, and east pins
41 to 48, with ``disp_data[7:4]`` on 41 to 44 and a core and an I/O pair
on 45 to 48. The DAC's own supplies can therefore take over supply pads
there without moving a signal pin, at the cost of core pairs that the IR
figure of r3 counts on. The signals of the east
pads run south in the gap between the core and the pad ring, never
through the quarter.

Views
-----

``make views`` writes the views from the final database into
``$(FLOW_OUT)/views`` (``build/flow/views`` by default) once the GDS is
built. Its ``manifest.txt`` names the commit, the run folder and the
SHA-256 of every file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``psc_chip.gds``
     - the final GDS with seal ring and fill
   * - ``psc_chip.lef``
     - abstract with the 3,931.2 um die, the 40 signal and 4 supply pins on
       the bond pads (TopMetal2), and each layer that the chip uses blocked
       over the whole die
   * - ``psc_chip.v``, ``psc_chip_pg.v``
     - flat netlist without core or pad ring fill, and the same netlist with
       supply pins
   * - ``psc_chip_slow.spef``, ``psc_chip_fast.spef``
     - the extraction as the sign-off reads it, with capacitance times 1.12
       at the slow corner and 0.88 at the fast one
   * - ``constraints/``
     - the ``func`` and ``shift`` mode files as signed off, and the common
       file that both source
   * - ``psc_chip_func_slow.lib`` and the other three
     - timing models of ``func`` and ``shift`` at the slow and fast corners

The timing models are written by OpenROAD's ``write_timing_model``, in one
run for each mode and corner with only that corner loaded, from the final
database and the SPEF above. The top-level constraints have to make up for
the ways in which they differ from the flat timing that is signed off:

- The models hold no on-chip variation, because ``write_timing_model``
  sets the derates aside. The 5% derate is applied at the top.
- They are written without ``set_driving_cell``, since the tool would
  count the drive of a clock input into every arc from that clock. The
  board's drive is set at the top.
- An output has one clock-to-output delay, the latest, as a table over its
  load. Setup and hold of an input are single values.
- ``disp_clk`` is an output with a rising-edge arc from ``clk_core``
  (divider and pad), and the display outputs have falling-edge arcs from
  ``clk_core``. The top defines ``disp_clk`` on the model's pin, as our
  constraints do on the port, and keeps their multicycle, so that the
  display outputs are timed against ``disp_clk`` at the boundary
  (``u_psc`` is the chip's instance):

  .. code-block:: tcl

     create_generated_clock -name disp_clk -source [get_ports clk_core] \
       -divide_by 2 [get_pins u_psc/disp_clk]
     set_multicycle_path -setup 2 -start -fall_from [get_clocks clk_core] -to $display_outputs
     set_multicycle_path -hold 1 -start -fall_from [get_clocks clk_core] -to $display_outputs

- The supply ports appear as plain inputs without arcs, and the clock
  inputs carry their insertion delay as clock tree arcs.

Each view is read back as it is written. OpenROAD reads the LEF on the
kit's technology LEF. OpenSTA links the netlist without supply pins at the
slow corner and the one with them at the fast corner, reads the ``func``
or ``shift`` constraints from the views folder and the corner's SPEF, and
reads the four models, whose pins must be the netlist's ports. A SPEF name
that the netlist lacks fails the stage. KLayout reads the GDS, whose only
top cell must be ``psc_chip``.

``make check-views`` compares every arc of the four models with flat
timing of the same ports (OpenSTA on the views' netlist and SPEF with the
models' constraints) within 5 ps. An arc that refers to a pin other than a
clock input, a missing or unreadable file, or a comparison without any arc
fails. ``make check-views-bad`` runs the check on a model with one setup
value raised by 0.2 ns and on a flat table with one unreadable figure, and
passes only if both fail.

The views were built from r23's final files, after its second ECO round
(``runs/r23.rst``; 13 files, each read back by the tool that uses it),
at commit a4e0a25, with the constraints of this document: ``shift``
holds only ``test_mode`` by case analysis, so its models carry the
setup and hold arcs of ``scan_en``. The four models agree with flat
timing of the same ports on every arc (93 in ``func``, 107 in
``shift``) within 0.005 ns. r23 is not signed off (see Status), so
these views describe a layout with open routing, LVS, DRC, antenna and
slew items. An earlier build on a globally routed database of r5
gave, with the slow ``func`` model at a top and ``disp_clk`` defined on
its pin, both without derates, 7.734 ns of setup and 2.715 ns of hold
slack at ``disp_data[0]``, where flat timing gave 7.722 and 2.702 ns:
the model is 12 to 13 ps optimistic there, because its single delay is
the latest.

Status
------

The README states whether the block is signed off and gives the figures
of the latest runs. r20 (release 1.0) went through the sign-off (verdict OPEN) with the
enable held at 1 in ``shift``. r26 (``runs/r26.rst``, not signed off) is the
latest layout with a whole sign-off (SIGNOFF OPEN, 28 passed; open antenna, electrical): r25's
routed database, the first built from a clean clone in one go, taken
through the ECO that routes the whole chip again. It meets setup and
hold in both modes at every corner (``func`` at slow +0.430 ns, hold
+0.077 ns at fast), with ``scan_en`` timed in ``shift`` (worst setup of
that mode +3.220 ns at slow). Its route left no marker, and the
routing, DRC and LVS checks pass. It misses the slew limit on 63 pins at
slow, the capacitance limit on 5 pins at slow and 1 at typical (bank
3's read output ``A_DOUT[6]``, 75.98 fF against the macro's 64 fF), and
the antenna ratio on 60 nets. The hand-off views above are still
r23's. The
SRAM timing is taken from the macros' Liberty models and their layout is
an abstract until the GDS is merged, so every SRAM figure is an
estimate.
