Global placement: infeasible density and cells in the notch
===========================================================

The first global placement of the full design ran with a target density of
0.62 and one site of padding on each side of every cell. The placer
reported::

    [INFO GPL-1002] Placed Cell Area            2091147.1159
    [INFO GPL-1003] Available Free Area         2775723.5520
    [INFO GPL-1004] Minimum Feasible Density        0.7600 (cell_area / free_area)

With the padding (two 0.48 um sites on some 100,000 cells, about
0.36 mm2) the cells could not fit at the target, so the placer spread them
over the notch, the macro halos and the gap between core and pads. The
floorplan check then found 263 instances inside the notch. Detailed
placement had to move cells up to 1,477 um, and in the first ``make place``
it stopped on a bank controller cell::

    [ERROR DPL-0017] cannot place instance u_core.u_bank_ctrl\[7\].write_data\[3\]$_SDFF_PN0__D_sg13g2_o21ai_1_Y.

A second run legalized but spent over 30 minutes in detailed placement
and was stopped.

Fix. The padding was dropped and the target density raised to 0.70,
above the minimum feasible density. At the same time the synthesis moved
to the default ABC script (see the synthesis record), which took the cell
area from 1.46 to 1.35 mm2 after scan replacement, and the core side was
put on a 60.48 um grid so that its edges and the notch fall on whole rows
and sites (bank 7 had reached 0.16 um past the snapped core edge).

.. list-table::
   :header-rows: 1

   * - Run
     - Core side (um)
     - Placed cell area (mm2)
     - Minimum feasible density
     - Floorplan check at global placement
   * - first, padded, density 0.62
     - 3,092.04
     - 2.091
     - 0.76
     - FAIL: 263 instances in the notch, bank 7 outside the core
   * - no padding, density 0.70, default ABC, grid 60.48
     - 3,024.00
     - 1.421
     - 0.58
     - PASS, utilization 54.5%
