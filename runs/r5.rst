r5: register tree balanced after the leaf move (to global route)
================================================================

r5 is r4's placement (``place.odb`` of r4, the same RTL and synthesis)
taken through ``flow/cts.tcl`` and ``flow/route_global.tcl`` at commit
ed7cd37, in a build folder of its own (``build/ctsy``), while r4's
detailed routing ran. It has no detailed route.

Why: the clock spread of r4's tree
----------------------------------

r4's worst path at the end of its global-route stage (-4.307 ns) ran
from ``u_bank_ctrl[5].written_word[3]`` to ``u_bank_ctrl[5].write_data[61]``
through 13 hold delay cells, with the capture clock 1.17 ns later than the
launch clock at the slow corner. The register clock arrivals of r4's tree
were read on placement estimates, with the tree stage's own steps stopped
after the leaf move (a scratch copy of ``cts.tcl`` on r4's ``place.odb``,
3 threads):

.. list-table::
   :header-rows: 1

   * - Point of the tree stage
     - Registers below the register tree's root, slow corner (ns)
   * - after ``clock_tree_synthesis``
     - spread shown for all sequential cells only: 5th to 95th
       percentile 4.413 to 4.873
   * - after the buffers are put on rows and legalized
     - 3.823 to 4.849 (same cells, same percentiles)
   * - after the leaf move, 12,435 registers of ``clk_core``
     - min 3.727, 1st percentile 3.820, median 4.175, 99th 4.870,
       max 4.932; fast corner 1.782, 1.795, 2.045, 2.609, 2.657

The spread is by region: the registers of the west arm arrive at about
3.85 to 3.95 ns, the channel south of banks 3 and 4 at about 4.2 to
4.3 ns, and the south-east end and the channel between banks 5 and 6 at
4.8 to 4.93 ns (means over 500 um squares). The tree builder balances
its tree on its own places for the buffers; putting them on rows and
legalizing changes the wires by region, and the early regions are those
whose buffers came nearer their loads.

The fix
-------

``balance_register_tree`` (``flow/clock_fix.tcl``), called in
``cts.tcl`` after the leaf move: the latest register arrival below each
tree buffer is found from the leaves up; from the root down, each buffer
whose subtree is early by more than 0.06 ns against the latest register
of the tree gets a chain of ``sg13g2_buf_2`` (and delay cells for larger
gaps) in front of its input, and what was put in above it counts for its
children. Arrivals are estimated again after each of six passes, and the
cell delays used for the next pass are scaled by what the chains added.

On r4's placement (``build/ctsy/logs/cts.log``):

.. list-table::
   :header-rows: 1

   * - Registers of ``clk_core``
     - min
     - 1st pct.
     - median
     - 99th pct.
     - max (ns)
   * - before, slow
     - 3.727
     - 3.820
     - 4.175
     - 4.870
     - 4.932
   * - after, slow
     - 4.658
     - 4.892
     - 4.968
     - 5.107
     - 5.114
   * - before, fast
     - 1.782
     - 1.795
     - 2.045
     - 2.609
     - 2.657
   * - after, fast
     - 2.117
     - 2.217
     - 2.329
     - 2.638
     - 2.686

897 cells in 6 passes (the earliest subtree 0.852 ns early before the
first pass, 0.107 ns before the last). The fast corner keeps 0.42 ns
between the 1st and 99th percentile: the late regions hang on long
wires, whose delay does not shrink with the cells' at the fast corner,
and a chain that lines a subtree up at the slow corner cannot line it up
at the fast one as well.

At the end of the tree stage (after the SRAM advance, the repair and its
hold cells) the report gives:

.. code-block:: text

   SRAM                             clock_ns registers_ns advance_ns
   u_core.u_bank\[0\].u_sram           4.104    5.200    1.096
   u_core.u_bank\[1\].u_sram           4.107    5.181    1.074
   u_core.u_bank\[2\].u_sram           3.880    5.016    1.136
   u_core.u_bank\[3\].u_sram           4.268    5.363    1.095
   u_core.u_bank\[4\].u_sram           3.978    5.050    1.073
   u_core.u_bank\[5\].u_sram           3.861    4.996    1.135
   u_core.u_bank\[6\].u_sram           3.941    5.044    1.103
   u_core.u_bank\[7\].u_sram           3.869    4.999    1.129
   u_core.u_line_buf.u_sram            3.914    5.042    1.128
   u_core.u_sine.u_sram                4.123    5.251    1.127
   clk_core          registers  12435 latency min 4.831 mean 5.125 max 5.640 ns

Every SRAM advance now lies in the 1.0 to 1.2 ns window; bank 2 took
1.221 ns on r3 and r4. The stage ended at -0.011 ns of setup (TNS
-0.069 ns; r4 -0.021 ns, TNS -0.151 ns).

What it did not change: the hold repair of the tree stage found 9,145
endpoints under its 0.1 ns margin and put in 846 delay cells, then 252
and 212 (r4: 7,547 and 750, then 187 and 171). Counted by what each
delay cell drives, 495 feed logic (r4: 455), 291 a register's data pin
(263) and 272 only scan inputs (202). Hold at the fast corner, where the
spread stays 0.42 ns, still needs as many cells as before.

Global route
------------

``route_global.tcl`` from the tree, not restarted:

.. list-table::
   :header-rows: 1

   * - Point
     - r4 (try 7 where it differs)
     - r5
   * - first global route, on its wires
     - -7.563 ns, TNS -334.9 ns, 293 failing endpoints
     - -5.923 ns, TNS -1,009.9 ns, 690 failing endpoints
   * - overflow of the first route
     - 8 edges
     - 7 edges (Metal3 1, Metal5 6), 12.24 m
   * - setup repair on the router's wires
     - -2.286 ns, TNS -37.7 ns (try 7)
     - -1.023 ns, TNS -12.5 ns, 4 endpoints
   * - end of the stage
     - -4.307 ns, TNS -69.1 ns (try 7)
     - -3.602 ns, TNS -84.4 ns, on the router's wires
   * - hold delay cells of the stage
     - 226 (try 7)
     - 86
   * - overflow after the stage
     - 5 edges (try 7)
     - 7 edges (Metal3 1, Metal5 6)

On the first route the failing endpoints group as follows (worst slack
and count; a STA session on ``route_global_first.odb`` with the SPEF that
the stage wrote from the router's wires):

.. code-block:: text

   r4                                    r5
   -7.449  17 u_xbar.req_word[*]         -5.794   2 g_lane[*].out_data[34]
   -6.157   2 u_xbar.req_op[*]           -5.278  29 u_xbar.req_word[*]
   -5.410   1 u_scanout.so_valid         -4.816  16 u_sample_window.tag[*][2]
   -4.766   2 g_lane[*].out_data[34]     -4.520 141 u_xbar.req_data[*]
   -2.603  36 u_xbar.req_data[*]         -4.3 to -4.1, 16 each: the other
                                                u_sample_window tags

Balancing moved the clock of every early register later, up to the
latest. A path that starts at a register that was early and ends at one
that was already late now launches up to about 1 ns later with the same
capture, so it loses the skew that had helped it; a path the other way
gains as much. The first route's failing endpoints doubled (293 to 690)
while its worst slack improved; where each group's registers stood in the
old tree was not read.

The worst path at the end of the stage is again inside bank 5's
controller, ``written_word[2]`` to ``write_data[57]``, through 8 hold
delay cells (``hold32014`` to ``hold32019`` from the tree stage,
``hold33422`` and ``hold33546`` from this one), with the capture clock
0.65 ns earlier than the launch at the slow corner. The tree stage's hold
repair, on placement estimates, put delay on paths that the router's
wires then made long; the hold repair at global route keeps what is
there. Taking out the hold cells on paths that miss setup after the
first route, before the hold repair of that stage, is what
``eco_incr.tcl`` and ``eco_place.tcl`` do on the routed database; the
global-route stage does not do it yet.

Judged at global route, the balanced tree gives a better worst slack
(-3.602 against -4.307 ns), fewer hold cells (86 against 226) and a
worse total (-84.4 against -69.1 ns). It is kept in the flow because it
puts every SRAM advance in its window and makes the tree's skew a figure
that the flow controls rather than one that legalization leaves; its
effect on the routed chip is not known.

Not run on r5: detailed routing, extraction, GDS and the sign-off.
