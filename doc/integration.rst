Integration notes
=================

Winnipeg-PSC is handed over as one flat hard block, ``psc_chip``, with its
pad ring, seal ring and fill: an LQFP-64 display processor on IHP SG13G2
that takes radar video at 50 MHz and drives a display at 45 MHz. These
notes are for the chip integration team. The behaviour at the pins is in
the interface specification, and the design itself in the design
specification.

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the whole die with pad ring, seal ring and fill
   * - LEF
     - die outline, pads and blockages, for the package and board views
   * - Liberty
     - timing model of ``psc_chip`` at the slow and fast corners
   * - netlist
     - flat Verilog netlist after scan insertion and ECOs
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints of the modes ``func`` and ``shift``
   * - pad list
     - order, side and position of every pad (the Pad list document)
   * - per-bank table
     - routed length and slow-corner slack of each bank's request, write
       and return paths

None of these views has been built from a routed database yet. The flow
has been run through placement, and the clock tree, routing and the
hand-off targets are still to come. The die is 3,931.20 um square, from a
core box of 3,084.48 um (see the design specification, section Floorplan).

Pads
----

The package has 16 pads a side, 40 of them signals and 24 supplies. The pad
Pad list document gives the order and position of every pad, and the layout is
checked against it.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supplies
   * - west
     - ``clk_core``, ``vid_clk``, ``vid_data[7:0]``, ``vid_valid``,
       ``vid_spoke_start``
     - one ``VDD``/``VSS`` pair, one ``IOVDD``/``IOVSS`` pair
   * - east
     - ``disp_clk``, ``disp_data[7:0]``, ``disp_valid``,
       ``disp_line_start``, ``disp_frame_start`` (30 mA outputs)
     - one core pair, one I/O pair
   * - south
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - one core pair, one I/O pair
   * - north
     - ``scan_out[3:0]``
     - five core pairs, one I/O pair

The northeast quarter of the core is left empty for the video DAC and its
supplies in the next revision. Nothing is placed or routed there, and the
pads in front of it carry only scan outputs and supplies where possible.

Clocks and resets at the board
------------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Board requirement
   * - ``clk_core``
     - 90 MHz; the chip's timing includes 0.33 ns of setup and 0.05 ns of
       hold uncertainty for jitter and skew
   * - ``vid_clk``
     - 50 MHz, forwarded with the video data, asynchronous to
       ``clk_core``; data valid from 9 ns to 21 ns after the rising edge
       (input delay 1 ns minimum, 9 ns maximum)
   * - ``disp_clk``
     - output, ``clk_core`` / 2; data changes about 5.6 ns after its rising
       edge, for a receiver with 10 ns setup and 1 ns hold
   * - ``spi_sck``
     - at most 20 MHz, mode 0, running only inside frames; 20 ns input and
       output delay budgets on the host side
   * - ``rst_n``
     - Low for at least 1 us with ``clk_core`` and ``vid_clk`` running.
       The first SPI frame and the first spoke start at least 100 ns
       after release. The chip then clears the frame
       (``STATUS.clear_done``), and the host loads the sine table before
       setting ``raster_en``.

Every output drives up to 10 pF, and the inputs are timed as driven by a
buffer of about the strength of sg13g2_buf_4.

Power
-----

Eight ``VDD``/``VSS`` pairs feed the 1.2 V core (timed down to 1.08 V) and
four ``IOVDD``/``IOVSS`` pairs the 3.3 V pad ring. The core grid is sized
for at most 3% static drop per rail with the activity of the sustained
workload run, and the figure is in runs/. Every supply pad must be bonded,
because the grid relies on all eight core pairs.

Test mode
---------

``test_mode`` and ``scan_en`` must be held at 0 in functional operation.
For scan, ``test_mode`` = 1 puts ``clk_core`` in front of every clock tree,
and the four chains shift at up to 25 MHz from ``scan_in[3:0]`` to
``scan_out[3:0]`` while ``scan_en`` is 1. The SRAMs are not in the chains,
and their BIST inputs are tied inactive. The chain lengths are given by the
scan-inserted netlist and listed in runs/.

What is measured, estimated and open
------------------------------------

The SRAM timing is taken from the macros' Liberty models, and their layout
is an abstract until the GDS is merged, so every SRAM figure is an
estimate. The following are measured and given in the design
specification: the cell count after synthesis (74,642 cells with two
lanes, 2.3 times the early estimate), the starting utilization (54.4%) and
the longest fan of the sustained workload (2,341 of 3,690 core cycles),
from which the shortest spoke served without drops follows.

Still open:

- Timing beyond placement. At placement every clock meets setup at the
  slow corner (worst slack +0.115 ns, ``clk_core`` register paths
  +0.114 ns, ``disp_clk`` +0.274 ns), as given in the run record
  Placement timing: the stall network, adders and scan_en. Hold
  (-0.584 ns) is repaired after the clock tree, which is not built yet.
- The clock tree, routing, routed timing at both corners, the per-bank
  table, power and static IR drop.
- Placement regions that hold each bank controller in its channel. The
  legalizer could not place the controllers in them, so for now they are
  placed by connectivity.
- The four-state reset simulation and the scan flush simulation.

The README states whether the block is signed off.
