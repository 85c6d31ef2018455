Synthesis: ABC script and the size limit
=========================================

The first full synthesis mapped with the OpenROAD platform's area script
(``strash; dch; map -B 0.9; buffer -c; upsize -c; dnsize -c``) at the core
period. It gave 114,734 cells and 1.457 mm2, of which 16,772 were ABC
buffers that the floorplan removes again.

The sign-off size check (``signoff run signoff/psc_chip.toml --only size``)
then failed::

    FAIL  size         1 of 2 items passed, 26 s
            fail cells: 97745 cells (at most 96000), buffers and ties aside; 64000 planned

The design's planned size is 64,000 cells and a synthesized netlist may
hold 1.5 times that. The raster lanes alone came to 30,475 cells each with
this script, against 13,899 with Yosys's default ABC script.

We synthesized the same RTL again with the default ABC script at the same
delay target (``abc -liberty ... -D 11111``) and kept it for the flow.

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells (synthesis)
     - Area (mm2)
     - Cells after buffer removal and scan
   * - platform area script
     - 114,734
     - 1.457
     - about 98,000
   * - default, ``-D 11111``
     - 67,363
     - 1.225
     - 67,363 (1.348 mm2 with scan flops)

The closing notes of the sign-off tool report that the area script gave
faster logic on one design here. Whether the default script costs slack on
this design is read at placement (see the placement records); the size
limit is a sign-off check, so it decides.

Cells by unit with the default script (``build/flow/reports/synth_cells.txt``, commit 66fd4dd):

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Planned
   * - ``raster_lane``
     - 2
     - 13,899
     - 6,500
   * - ``xbar``
     - 1
     - 12,447
     - 2,000
   * - ``bank_ctrl``
     - 8
     - 1,461
     - 1,200
   * - ``wedge_setup``
     - 1
     - 5,219
     - 2,500
   * - ``sample_window``
     - 1
     - 3,934
     - 1,500
   * - ``raster_walk``
     - 1
     - 2,265
     - (in the lanes)
   * - ``csr``, ``spi_if``
     - 1
     - 1,569
     - 2,000
   * - ``vid_in``, ``half_ctrl``, ``blk_merge``, ``scanout``, ``decay``, wrappers
     - 
     - 2,400
     - 2,600

``LANES`` stays at 2. One lane cannot draw a 45 degree fan in a spoke time
(4,225 steps against 3,690 cycles), and with two lanes the chip came to
67,000 cells, nearer the planned 32,000 than three lanes would be. With
the wide adders later mapped as prefix trees it has 70,157 cells (see the
record Placement timing: the stall network, adders and scan_en). The unit
estimates were low: each lane forms three exact functions at 16 pixels and
picks 16 samples out of a 128-sample window, and the per-bank queues at the
hub hold 2,400 flops.
