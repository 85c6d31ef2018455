Placement: bank controller regions and the legalizer
=====================================================

The floorplan gave each ``bank_ctrl`` an inclusive placement region in
front of its bank's pins, one bank wide and deep enough for the
controller's cells at 60% density (79 um). Global placement misreads a
region inside a core with cut rows (it counts every row gap of the die as
fixed area in the region and diverges), so ``place_global.tcl`` took the
regions out for global placement, made them again afterwards and pulled
each controller's cells into its box.

The legalizer then could not place them. On the global placement of
commit 123c01f, ``detailed_placement`` with its default window failed at
once::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0017] cannot place instance u_core.u_bank_ctrl\[4\].written_data\[11\]$_DFF_P_.

With exclusive regions it failed on the same cell. With a window of
1,500 x 300 um it ran for over 15 minutes and was stopped. The regions
were not overfull: a script summing cell area over the row area inside
each box read 61% for all eight (38,093 um2 of cells in 62,259 um2 of
rows, 1,404 cells).

Without the regions the same database legalized in 34 s::

    legalized HPWL        4815674.2 u
    delta HPWL                   22 %
    DPL no regions: 34 s

Decision. The regions are left out for now and the controllers are placed
by connectivity; each controller's registers connect to its bank's pins,
so the placer draws them toward the bank. The floorplan report still gives
the depth a region would need. Holding the controllers in their channels
remains open; the per-bank paths are judged at placement and, after
routing, by the per-bank table.
