Clock tree: first trial on the full design
===========================================

``flow/cts.tcl`` ran once on place-5's database (commit 16ec155, the flow
SDC of f6f8b7f) to see where the clock tree stands. It is not a finished
stage: the routing stage was not started.

The SRAM clock pins are taken off the register tree and hung on taps that
run ahead of the registers of their bank. That part works
(``build/flow/reports/cts_clock.txt``)::

    SRAM                             clock_ns registers_ns advance_ns
    u_core.u_bank\[0\].u_sram           3.900    4.995    1.095
    u_core.u_bank\[1\].u_sram           5.472    6.504    1.032
    ...
    u_core.u_line_buf.u_sram            3.116    4.016    0.900
    u_core.u_sine.u_sram                3.007    4.075    1.068

Nine of the ten SRAMs run 1.03 to 1.13 ns ahead; the line buffer is
0.1 ns short of the 1.0 ns that its input hold needs.

The register tree is not balanced. Its 12,435 sinks see latencies from
3.68 to 7.83 ns (mean 4.87 ns)::

    clk_core          registers  12435 latency min 3.682 mean 4.868 max 7.831 ns
    clk_core inverted registers     11 latency min 11.170 mean 11.283 max 11.337 ns

and the setup skew to bank 5 reads 4.70 ns. After the tree and repair at
both corners::

    worst slack max -5.155
    tns max -789.633
    worst slack min -3.883

Hold repair started at -5.627 ns on 9,843 endpoints, mostly scan inputs
(SCD) where the chain hops between branches of different latency, and
inserted 7,167 cells before it stopped at -3.479 ns. Setup repair was left
at -4.356 ns on ``scan_out[3]``: chain 3 ends about 3.3 mm from its pad,
and in the functional mode the chain's last flop drives the port directly.

What follows for the next trial:

- balance the register tree before any repair: the buffers that
  legalization moved far (up to 1.5 mm in the earlier trials) and the
  unequal depths of the branches are the first suspects;
- end each chain next to its ``scan_out`` pad, or keep ``scan_out`` constant
  outside shift, so that the functional mode does not time a 3 mm path;
- give the line buffer's tap 0.1 ns more.

Second trial (cts-2)
--------------------

The late branch came from the legalizer, not from the tree's depth
(almost every sink sits at depth 20). The tree builder placed branch
points over the SRAMs and the notch, which left buffers in the 10 um gap
between banks 4 and 5 and on the top edge above bank 6, where there are
no rows. Held to 300 um vertically, the legalizer slid them up to 1.5 mm
sideways::

    clkbuf_1_1_2  1158720 1988280  arr 2.039   (moved 1521 um)
    clkbuf_2_3_0  1158720 1980720  arr 4.483   (moved 1400 um)
    clkbuf_leaf_844 1112160 1961820 arr 7.415  (moved 823 um)
    u_core.u_bank_ctrl\[5\].access_data\[45\]  7.843

``flow/cts.tcl`` now walks the tree from the root before legalizing and
puts each buffer that is off the rows on the row point with the shortest
path from its driver to its farthest load (58 buffers, 8 s). The SRAM tap
search tries eight points instead of four.

.. list-table::
   :header-rows: 1

   * - clk_core registers (12,435)
     - cts-1
     - cts-2
   * - latency min / mean / max (ns)
     - 3.682 / 4.868 / 7.831
     - 3.728 / 4.265 / 4.835
   * - setup skew (ns)
     - 4.70
     - 2.81
   * - worst setup slack after repair (ns)
     - -5.155
     - -4.195
   * - setup TNS (ns)
     - -789.6
     - -9.1
   * - worst hold slack after repair (ns)
     - -3.883
     - -1.666
   * - hold cells inserted
     - 7,167
     - 596

The skew now comes from a lockup latch against an SPI register, and the
worst setup path is still ``scan_out[3]``; the worst hold miss is the
output port ``disp_data[1]``. Still open: three SRAM clocks drift below
1.0 ns of advance after repair (bank 0 0.852, bank 2 0.947, line buffer
0.918, against 1.04 to 1.14 ns when tapped), so the taps need a trim after
repair; one branch is still about 1.2 ns late because the relocated
repeaters gather near x = 1.15 mm. cts-2 ran on a copy of place-5's
database; its script is the committed ``flow/cts.tcl``.
