Placement timing: the stall network, adders and scan_en
========================================================

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV, 0.33 ns
setup uncertainty, ideal clocks and wires estimated from placement.

Stall network. The first placement that legalized (commit 45d9a3c)
started ``repair_timing`` at::

    0* | ... | -9.915 | -722.3 | -21065.8 | 5051 | u_core.u_raster_walk.lane_f\[19\]$_DFFE_PP_/D

A timing run after ``repair_design`` and legalization gave 5,031 violating
endpoints (xbar 2,803, lanes 1,440). The worst path ran from the merge
register through the xbar's queue-fill compare to ``upd_stall``, then to
the window's ``advance`` and every lane and walk register enable::

    u_core.u_blk_merge.upd_bank[5] -> u_core.u_xbar.queue_count ... (7.3 ns)
    -> u_core.u_sample_window.upd_stall (12.4 ns)
    -> u_core.u_raster_walk.advance (16.4 ns) -> lane_f[19]/D (20.3 ns)

Before buffering the same net had 2,015 loads and a 134 ns slew.

Fix (commit e6fe5bb). ``upd_stall`` leaves xbar as a register, set when any
bank queue held three or more blocks; the step already on its way always
fits, because two lanes never share a bank in one step and the queues are
four deep. ``advance`` is decided a cycle ahead, decay requests wait in a
two-entry buffer at the hub, and the walk keeps its next increment in a
register. The bench's wedge time stayed at 2,341 cycles.

Adders. What remained was mostly wide adders that the default carry chain
mapped as near-ripple chains (about 7 ns for 38 bits). Synthesis now maps
them as Kogge-Stone prefix trees (commit 128ccba): a lone 38-bit adder went
from 6.99 to 3.41 ns.

scan_en. With both fixes the repair started at -4.925 ns on
``u_core.u_scanout.disp_data\[6\]$_DFFE_NN0P_/SCE``: the flow SDC timed the
11,000-load scan enable tree at the functional period, into falling-edge
flops that leave it 2.2 ns after the port budget. The scan enable changes
only with the 40 ns shift clock, where the shift mode times it, and the
sign-off's functional mode holds it at 0. The flow SDC now leaves its setup
out and keeps its hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
   * - after repair_design, before the fix
     - 45d9a3c
     - -9.915
     - -21,065.8
     - 5,031
   * - after repair_design, stall registered
     - e6fe5bb
     - -4.363
     - -795.7
     - 546
   * - after repair_timing, prefix adders, scan_en setup still timed
     - 128ccba
     - -1.540
     - -46.2
     - 255
   * - the same database, scan_en setup left out
     - 128ccba
     - -0.941
     - -0.941
     - 1
   * - after repair_design, wedge setup operands registered, two-stage pick
     - 1f5ad2e
     - -1.07
     - -8.7
     - 18
   * - place-4, after repair_timing
     - 1f5ad2e
     - -1.193
     - -1.193
     - 1
   * - place-5, scan_in setup left to shift
     - f6f8b7f
     - +0.115
     - 0
     - 0

In the last row the ``clk_core`` register paths have +0.380 ns,
``disp_clk`` +0.131 ns, ``vid_clk`` +16.35 ns and ``spi_sck`` +23.73 ns.
The one endpoint left is the ``rst_n`` pin's 11.1 ns bound into a
scan-out register's reset, through ``reset_sync``'s output gate and its
buffer tree (9.8 ns of buffers). Hold before the clock tree reads
-0.595 ns; it is repaired after the tree.

Second round (commit 1f5ad2e). With the prefix adders, the paths left
after ``repair_design`` were the wedge setup's shared adder behind its step
decode, the lanes' sample pick and the window's fill and prefetch tests
(-2.35 ns, 413 endpoints). The adder's operands are now selected and
registered a step ahead, each lane picks over two stages, and the window
decides prefetch and fill a cycle ahead. After ``repair_design`` 18
endpoints failed (-1.07 ns), none of them in logic depth; synthesis grew
from 70,157 to 74,642 cells.

After ``repair_timing`` (place-4) the ``clk_core`` register paths have
+0.114 ns, ``disp_clk`` +0.274 ns, ``vid_clk`` +16.35 ns and ``spi_sck``
+23.88 ns. The one endpoint left ran from ``scan_in[3]`` into the scan
input of ``u_core.u_scanout.disp_line_start``, the falling-edge display
register at the head of chain 3, which leaves the port half a functional
cycle after its 3.33 ns input delay::

    final | 0 | 12 | 3 | 0 | 3 | +0.0% | -1.193 | -1.2 | -1.2 | 1 | u_core.u_scanout.disp_line_start$_DFFE_NN0P

Like ``scan_en``, ``scan_in`` is used only in shift at 40 ns, where the
shift mode times it, so the flow SDC leaves its setup at the functional
period out and keeps its hold. Placement then met setup everywhere
(place-5)::

    worst slack max 0.115
    tns max 0.000
    worst slack min -0.584

The register paths lost 0.27 ns against place-3 after repair, though they
started 1.3 ns better; the larger design placed at 54.4% against 50.4%.
