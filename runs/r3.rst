r3: the first layout from the per-element synthesis
=====================================================

r3 is the flow from synthesis to detailed routing, made with
``make FLOW_OUT=build/r3 route``: synthesis with arrays mapped per element
(commit 50b1d59), the clock tree stage with the far-leaf move (commit
c3a155e), and global routing with r2's layer adjustments and the repair
of ``flow/repair_guides.tcl``. Placement and clock tree ran at 8 threads,
detailed routing at 12.

Clock tree
----------

The first try of the tree stage on r3 ran with the row-point cost that
counts the farthest load twice (``flow/cts.tcl``). It did not cure the
far leaves: 151 leaf buffers still stood over 150 um from the centre of
their registers (r2: 164), 134 of them piled at the west end of the
channel between banks 5 and 6, 600 to 780 um from their registers. The
stage now moves each leaf to its registers right after the tree is built,
with ``relocate_far_leaves`` from ``flow/clock_fix.tcl``, before the SRAM
advance is set on the tree. In the second try it moved 132 leaves (up
to 781 um) and retapped 35 of them; afterwards two buffers near the root
stand over 150 um from their loads, and no leaf.

Figures of the tree stage (``build/r3/reports/cts_clock.txt`` and
``cts_summary.txt``, placement estimates):

.. code-block:: text

   SRAM                             clock_ns registers_ns advance_ns
   u_core.u_bank\[0\].u_sram           3.060    4.167    1.107
   u_core.u_bank\[1\].u_sram           3.182    4.270    1.088
   u_core.u_bank\[2\].u_sram           3.631    4.852    1.221
   u_core.u_bank\[3\].u_sram           3.151    4.259    1.108
   u_core.u_bank\[4\].u_sram           3.460    4.656    1.196
   u_core.u_bank\[5\].u_sram           3.323    4.401    1.078
   u_core.u_bank\[6\].u_sram           3.407    4.460    1.052
   u_core.u_bank\[7\].u_sram           3.876    4.995    1.119
   u_core.u_line_buf.u_sram            2.981    4.097    1.116
   u_core.u_sine.u_sram                3.045    4.138    1.093
   clk_core          registers  12435 latency min 3.952 mean 4.415 max 5.107 ns
   worst slack max -0.021, tns max -0.151

Every SRAM advance lies in the 1.0 to 1.2 ns window except bank 2
(1.221 ns). The hold figure of that report (-3.599 ns) is the display
outputs in the flow's mode, where one session with both corners gives the
forwarded display clock the slow corner's latency; the sign-off times
those outputs one corner at a time.

A weakness that stays: the tree builder spans the core's box and ignores
the banks, so some buffers above the leaves stand far from their loads.
After the tree, 17 clock drivers stand over 400 um from the centre of
their loads. The worst for timing is ``clkbuf_8_255_0`` at (1,938,
1,317) um, in the channel south of bank 4, driving six leaves at
y = 2,617 to 2,727 um in the channel between banks 5 and 6, across banks
4 and 5.

Global routing
--------------

Two tries with higher layer adjustments were stopped at the first
global route, and the stage now keeps r2's adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4 and Metal5)
     - First global route
     - Overflow
     - Wire
   * - 0.65, 0.5, 0.15, 0.15
     - 31 min
     - 867 (Metal3 662, Metal4 6, Metal5 199)
     - 13.11 m
   * - 0.65, 0.35, 0.1, 0.1
     - 24 min
     - 33 (Metal3 7, Metal4 2, Metal5 23, TopMetal1 1)
     - 12.55 m
   * - 0.5, 0.35, 0.1, 0.1 (r2's)
     - 13 min
     - 2 (Metal3 1, Metal5 1)
     - 11.93 m

In the first try most overflowed edges lay west of the core (x under
400 um), where nets went round the crowded west column through the pad
ring's area. With r2's adjustments the global route after
``repair_design`` had no overflow (11.69 m, 7 min). The repair on the
router's wires then took setup from -2.059 to +0.089 ns on 68 endpoints.
Hold repair inserted 3 buffers and stopped (RSZ-0064) with the display
outputs at -3.9 ns, the flow-mode figure explained above.

On the router's wires, hold at ``u_xbar.req_data[376]`` read -0.667 ns at
the fast corner: its leaf ``clkbuf_leaf_851`` added 1.863 ns behind the
1,330 um net from ``clkbuf_8_255_0``. On placement estimates the same
endpoints pass hold (clk_core worst +0.010 ns), so that figure comes from
the router's path for the clock net.
