Runs
====

One row for each run that reached a stage worth recording. Times are
slow-corner figures with 5% OCV and 0.33 ns setup uncertainty, from the
flow's own reports (``build/flow/reports/``) unless a row says otherwise.
Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - synth-1, platform area script
     - 803ae6e
     - synthesis, global placement
     - 
     - 
     - 
     - 
     - 
     - 1.457
   * - place-1, padded, density 0.62
     - 803ae6e
     - detailed placement (failed, DPL-0017)
     - 
     - 
     - 
     - 
     - 
     - 2.091 placed
   * - place-2, default ABC, density 0.70
     - 123c01f
     - PLACE2_STAGE
     - PLACE2_WNS
     - PLACE2_TNS
     - PLACE2_HOLD
     - not run
     - not run
     - PLACE2_AREA

Records:

- ``synth_abc_script.rst``: the ABC script against the size limit, and
  the choice of two lanes
- ``place_density.rst``: infeasible placement density, cells in the
  notch, and the core side on the placement grid
