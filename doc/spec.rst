Winnipeg-PSC design specification
=================================

Winnipeg-PSC is a marine-radar PPI scan converter on IHP SG13G2. Radar
spokes arrive on a 50 MHz source-synchronous video port, are thresholded to
4-bit intensity and written into a two-port line buffer, which is also the
crossing into the 90 MHz core clock. For every spoke the core draws the fan
between it and the previous spoke into a 512 x 512 frame of 4-bit pixels.
Wedge setup reads sine and cosine from a quarter-wave table and forms two
edge functions and a range function. Two rasterizer lanes then walk the
fan's bounding box in 4 x 4 pixel blocks, one block per lane and cycle, and
send each covered block to one of eight frame banks, where a one-cycle
blend takes the nibble-wise maximum with the stored word.

The frame also serves a raster scan-out to the display port at 45 MHz, two
pixels per display clock, and a periodic decay pass that lowers every pixel
by a programmable step. All three share the eight single-port banks through
a crossbar at the hub, and every bank has the same pipeline depth whatever
its distance from the hub. The host loads the sine table and the registers
over SPI. The chip has 74,642 standard cells after synthesis, ten SRAM
macros and 64 pads, and it is implemented flat as ``psc_chip``. What is
seen at the ports and registers is defined in the interface specification. This page says how
it is built, with the floorplan and clocking, and derives the main sizes and
margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``psc_chip``
     - all
     - pads and ``psc_core``
   * - ``psc_core``
     - all
     - unit instances and their wiring, clock muxes, reset synchronizers
   * - ``vid_in``
     - vid
     - header parse, thresholds, packing, line buffer port A, half request
       and handover
   * - ``half_ctrl``
     - core
     - line buffer half ownership: grants to ``vid_in``, receives handovers,
       frees halves
   * - ``line_buf``
     - vid / core
     - wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist
   * - ``spi_if``
     - spi
     - SPI frames; write commit toggle; read shift
   * - ``csr``
     - core
     - register file, sine table load, interrupt
   * - ``sine_rom``
     - core
     - wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``wedge_setup``
     - core
     - step rule, sine and cosine lookups, edge and range coefficients,
       bounding box; one shared multiplier, sequenced
   * - ``sample_window``
     - core
     - 16-word direct-mapped window of the current spoke, filled from line
       buffer port B
   * - ``raster_lane`` x ``LANES``
     - core
     - one 4 x 4 block a cycle: coverage, sample pick, intensities
   * - ``raster_walk``
     - core
     - steps the lanes through the box in lock step
   * - ``blk_merge``
     - core
     - merge register: the blocks of one step, held while ``xbar`` stalls
       the lanes
   * - ``xbar``
     - core
     - per-bank update queues and schedulers at the hub, request buses to
       the banks, return bus to scan-out
   * - ``bank_ctrl`` x 8
     - core
     - request register, read capture, blend with forwarding, write register
   * - ``frame_bank`` x 8
     - core
     - wrapper of RM_IHPSG13_1P_2048x64_c2_bm_bist
   * - ``decay``
     - core
     - clear pass after reset and decay passes
   * - ``scanout``
     - core
     - display timing, block reads, output registers, ``disp_clk`` divider
   * - ``sync_bit``, ``reset_sync``, ``clk_mux``, ``clk_gate``
     - any
     - wrappers of synchronizer flops, reset synchronizers, clock muxes and
       clock gates

Data flow
---------

A spoke enters ``vid_in`` on ``vid_clk``. The two header beats give the
13-bit azimuth, and each sample is mapped to 4 bits by the 15 thresholds and
packed eight to a 32-bit word of the line buffer half that ``half_ctrl``
granted beforehand. At the end of the spoke the half is handed over with its
azimuth and sample count, and ``wedge_setup`` takes it once the previous fan
has finished. Setup reads four sine table entries, applies the step rule and
forms the coefficients and the bounding box. ``raster_walk`` then steps the
lanes through the box, ``sample_window`` keeps the samples that the current
step needs, and each lane registers a block of 16 intensities. The merge
register passes the blocks of one step to ``xbar``, which queues them per
bank and schedules each bank's single SRAM port between pixel updates,
scan-out reads and decay. The per-bank logic next to each macro holds the
request, the read capture, the blend and the write. Scan-out reads come back
over the return bus to ``scanout``, which sends two pixels per ``disp_clk``.

Frame addressing
----------------

Pixel (x, y) lies in block (bx, by) = (x / 4, y / 4). The block is held in
bank ``(bx mod 4) + 4 (by mod 2)`` at word ``32 (by / 2) + bx / 4``. Pixel
(x mod 4, y mod 4) is nibble ``4 (y mod 4) + (x mod 4)``, that is bits
``4 * nibble + 3 : 4 * nibble`` of the 64-bit word. The 128 x 128 blocks
thus fill 8 banks of 2,048 words each.

For example, pixel (397, 114) is in block (99, 28), so it is held in bank 3
at word 32 x 14 + 24 = 472, nibble 4 x 2 + 1 = 9 (bits 39:36). Along one
block row the bank cycles through four banks, and the next block row uses
the other four. Two lanes on adjacent block rows therefore never meet in one
bank in the same step, and a lane visits a given bank at most every fourth
step.

Line buffer
-----------

Half h (0 or 1) is words ``256 h`` to ``256 h + 255``. Sample i of a spoke
is nibble ``i mod 8`` (bits ``4 (i mod 8) + 3 : 4 (i mod 8)``) of word
``256 h + i / 8``. Port A (``vid_clk``) writes, port B (``clk_core``) reads.
Sample 1,132 of a spoke in half 1, for example, is nibble 4 of word 397.

``vid_in`` writes a word after its eighth sample, and at the end of a spoke
it also writes the last partial word. The nibbles beyond the sample count
keep whatever they held, because the pixel rule never reads a sample at or
above the count. The handover toggle changes no earlier than the edge after
that last write, and the core samples the handed-over fields only after the
toggle has passed ``sync_bit``, so every word of the spoke is written at
least two core cycles before port B can read it.

Half handshake (``vid_in`` and ``half_ctrl``). Three toggles and one level
cross between the two units, each through ``sync_bit``, and the fields that
go with a toggle are held from the toggle on and sampled only after it has
been synchronized (qualified crossing).

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``grant_toggle``, ``grant_half``
     - ``half_ctrl`` to ``vid_in``
     - a free half is granted ahead of time
   * - ``take_toggle``
     - ``vid_in`` to ``half_ctrl``
     - a spoke has started in the granted half
   * - ``handover_toggle``, ``handover_half``, ``handover_azimuth``,
       ``handover_count``
     - ``vid_in`` to ``half_ctrl``
     - the spoke is written, fields held for at least three beats
   * - ``running``
     - ``vid_in`` to ``half_ctrl``
     - the video input has left its reset

A half is free, granted, taken, handed over or drawing. ``half_ctrl``
grants one half at a time, so it grants the next only once the take of the
last grant has arrived. At header 0, ``vid_in`` takes the grant if it has
one, else drops the spoke, and a spoke that kept no sample leaves its half
with ``vid_in`` for the next one. At the end of the spoke the half is handed
over with its azimuth and count. ``half_ctrl`` offers the handed-over
spokes to ``wedge_setup`` in handover order, and ``wedge_setup`` either
accepts a spoke (``spoke_ready``) or discards it (``spoke_discard``).
While drawing is off (``CTRL.raster_en`` low or the clear pass not yet
finished), every spoke offered is discarded at once and its half freed, and
the next spoke drawn takes the step rule as a first spoke, so no stale spoke
is drawn when drawing is enabled again.

After every reset of the video input, by ``rst_n`` or ``CTRL.vid_reset``,
``vid_in`` ignores every beat until the first grant has arrived and then
sets ``running``. ``STATUS.vid_idle`` reads 1 only once ``running`` has
been synchronized and no take or handover is in flight. While ``vid_reset``
is held, ``half_ctrl`` takes back a granted or taken half that was not
handed over, and every toggle returns to 0 before the reset is released.

``half_ctrl`` accepts a take or a handover only in a cycle in which
``vid_reset`` is 0. A toggle that reaches the core while the reset is held
is ignored and its half taken back, so the held fields are never sampled
while ``vid_in`` is in reset. Both halves are therefore free or drawn after
every video input reset, whatever cycle of the handshake it hit.

Rasterizer
----------

``wedge_setup`` takes a handed-over spoke (half, a, n), applies the step
rule, reads S and C of p and a from the sine table (four reads), and forms
the coefficients of the interface specification's pixel rule::

    E_p(x, y) = E_p0 + x * dEpx + y * dEpy     dEpx = 2 C_p, dEpy = 2 S_p
    E_a(x, y) likewise
    F(x, y)   = F0 + x * dFx + y * dFy        dFx = 2 SPP S_a, dFy = -2 SPP C_a

with E_p0 = E_p(0, 0) and so on. The factor 2 comes from the half-pixel
coordinates (X2 = 2x - 511, Y2 = 511 - 2y). Every step is an exact integer
addition, so the lanes reproduce the pixel rule bit for bit.

Setup shares one multiplier and one 38-bit adder over a fixed schedule of
26 steps. The adder's operands are selected and registered a step before
the add, to keep the step decode off the carry chain, and the walk is
started in the last step.

Bounding box. The box is the pixel box of the origin and of the points
384 (S, C) for p, a and each axis direction inside the fan, widened by one
pixel, clipped to the frame and rounded out to blocks. The step rule keeps
the fan below ``MAX_STEP`` (at most 255 counts, about 11 degrees), so the
fan's sector is convex, and the axis-aligned box of a sector is the box of
its apex, its two end points and the points where its arc crosses an axis.
Every pixel of the frame lies within 256 sqrt(2) = 362 pixels of the centre,
so radius 384 is beyond every pixel that can be covered, whatever ``SPP``
and ``n`` are. The extra pixel absorbs the half-pixel offset of the pixel
centres and the rounding of the table. The box is conservative, and pixels
in it that fail the pixel rule are simply not written.

``raster_walk`` steps the lanes through the box in lock step. A step covers
block column bx of the LANES block rows ``by0 + k`` of a row group; the
next step moves bx by one across the box, and the next row group starts
at ``by0 + LANES``. Lane k always takes row ``by0 + k``, so in one step
the lanes address different words (and, with LANES = 2, different banks).

``sample_window`` holds 16 words of the spoke, each in slot ``word mod
16`` with a tag. A step needs the words of its lowest and highest covered
sample, at most 16 apart (SPP < 8), and stalls until they are present,
fetching missing words from port B one a cycle. It frees the half once the
fan has finished.

The walk and every lane register move on ``advance``, a register of the
window that is decided a cycle ahead. The window forms the words that the
pick stage will need next (those of the step in the lanes' first stage if
it advances now, else the same step again) and counts a slot as present
only if this cycle's read cannot overwrite it, that is if the slot is
neither a demand miss nor a prefetch candidate. The rule may hold a step
for one cycle that could have gone, but it never passes a step whose words
are not all in the window, which an assertion checks.

Because the lanes move in lock step, the samples of one step come from a
patch of 4 x 4 LANES pixels, whose diagonal is under 13 pixels for
LANES = 3, or about 100 samples at the largest ``SPP``. One window therefore
serves every lane. A missing word is fetched whether it lies further out or
further in than the words held, so a new row group that starts nearer the
centre than the previous one ended simply reloads inward.

``raster_lane`` forms E_p, E_a and F at its block's 16 pixels, the coverage
and the sample index of each, picks the intensities from the window, and
registers the block with its 16 nibbles (0 where not covered). A block
whose nibbles are all 0 is not sent. A pixel whose sample index is at or
above the spoke's count ``n`` is not covered, so a short spoke never draws
samples left in the half by an earlier, longer spoke.

The pick takes two stages. The window word of each pixel is registered at
the advance, and its nibble is selected into the output register, and both
registers hold during a stall. Wedge setup takes the next spoke only once
no block of the fan is left in a pick stage or in the merge register.

Worked example. Take p = 1023 and a = 1024, one count either side of 45
degrees, with ``SPP`` = 0x05A9 (5.66 samples per pixel, so that sample 2,047
falls at the frame corner). The table gives S_p = 46,322, C_p = 46,358,
S_a = 46,358 and C_a = 46,322. For pixel (397, 114), X2 = Y2 = 283::

    E_p = 46,358 x 283 - 46,322 x 283 =  10,188    > 0
    E_a = 46,322 x 283 - 46,358 x 283 = -10,188    <= 0
    F   = 1,449 x (46,358 + 46,322) x 283 = 38,005,009,560
    s   = F >>> 25 = 1,132

so the pixel is covered by sample 1,132, which is word 141 of the half,
nibble 4, and it is written to bank 3, word 472, nibble 9. This fan covers
256 pixels in 64 blocks along the diagonal, yet its box is the whole
northeast quadrant plus one block row and column (bx 63 to 127, by 0 to 64,
65 x 65 blocks), because the box of a thin diagonal sector is a square.
Near 45 degrees nearly all blocks are rejected, and the wedge time is set by
the walk, not by the pixels drawn.

Frame bank pipeline
-------------------

Cycle 0 is the edge at which a request leaves its unit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pixel update
     - Scan-out read
   * - 0
     - lane output register
     - scan-out request register
   * - 1
     - merge register (``blk_merge``)
     - request bus register (``xbar``)
   * - 2
     - request bus register (``xbar``)
     - bank request register, drives the SRAM
   * - 3
     - bank request register, drives the SRAM
     - SRAM samples the address
   * - 4
     - SRAM samples the read address
     - read capture register at the SRAM pins
   * - 5
     - read capture register
     - return bus register (``xbar``)
   * - 6
     - write register (blend result), drives the SRAM
     - data in ``scanout``
   * - 7
     - SRAM samples the write
     -

Scheduling. ``xbar`` keeps, for each bank, a queue of 4 pixel updates fed
from the merge register, and picks one request a cycle for that bank's
request bus: scan-out read first, then the queue head (or the merge
register's block directly when the queue is empty), then decay. A
read-modify-write (pixel update, decay, clear) loaded into the bus register
at edge t has its write sampled by the SRAM at edge t + 5, so the
scheduler loads nothing into that bank's bus register at edge t + 3. The
bank therefore never sees a request while its write register is full and
needs no stall logic.

The lane stall ``upd_stall`` is a register in ``xbar``. It is raised when
any bank's queue held 3 or more blocks in the cycle before, and the merge
register, the lane output registers and the walk hold while it is high. A
step enters the queues in cycle c only if every queue held at most 2
blocks in cycle c - 1, and the steps of cycles c - 1 and c add at most one
block to a bank each (two lanes never share a bank in one step), so a
queue never holds more than 4. The sample window registers its advance
from ``upd_stall_next``, the value ``upd_stall`` takes at the next edge,
so no queue fill reaches the lane register enables within a cycle.

Decay requests wait in a two-entry buffer at the hub, and ``dec_ready`` is
high while the buffer has room. The decay unit is far from the hub, and the
buffer keeps the scheduler out of that handshake. A pass still takes one
word a cycle, and the last clear of the pass leaves the buffer within a few
edges, long before wedge setup can send the first update.

A read-modify-write thus takes two SRAM slots. A bank can take at most
three of them in a row, and their writes then fill the next three slots.
While a scan-out read
waits, nothing else is loaded, so it waits at most three edges and returns
within 9 cycles under any contention. Scan-out issues its reads 16 to 64
cycles ahead of the display, so it cannot underrun. With the planned rates
(a lane sends a bank at most one block every fourth step, scan-out at most
one read every fourth cycle) a pixel update waits at most 5 edges from the
merge register to the bus register, a decay request at most 18 edges from
the head of its buffer, and a bank's queue never holds more than 2 blocks.
These bounds come from the schedule model (see Model checking below).

Blend. The read data is replaced by the newest write to the same word that
the SRAM sampled after the read: first the write register (sampled at the
end of the blend cycle), then the register of the word written at the
previous edge, else the captured read data. Then the operation applies:
nibble-wise maximum with the update, nibble-wise subtraction of the decay
step with a floor of 0, or 0 for the clear pass.

For a read sampled at edge t + 2, the only writes between it and its own
write at t + 5 are those sampled at t + 3 and t + 4, which are exactly the
previous-write register and the write register during the blend cycle, so
the two sources are enough. The replacement is what keeps decay and updates
in accept order. Take a decay (step 2) on a word holding 9 loaded at t and
an update of 5 loaded at t + 1. Both reads return 9. The decay writes 7, and
the update must start from that 7 and write 7, where a maximum with the
in-flight 7 would write 9 and undo the decay. Take instead an update U1 at
t, another word at t + 1 and an update U3 to U1's word at t + 2. U1 is
written at t + 5, when U3 has already read, and during U3's blend the write
register holds the other word, so only the previous-write register still
carries U1.

Scan-out reads return the captured read data without forwarding.

Wedge time
----------

Full 2,048-sample spokes back to back take 2,050 beats of 20 ns, which is
41.0 us or 3,690 core cycles, and every fan must be drawn in that time. The
worst fans lie near 45 degrees, where the box is a whole quadrant whatever
the fan's width. That quadrant is 64 x 64 = 4,096 blocks, so one lane would
need at least 4,096 cycles and cannot meet the spoke time, and with the
one-block widening it is 65 x 65. Two lanes walk it in 33 row groups of 65
steps, 2,145 steps in all. On top of that come the setup (four table reads
and the sequenced multiplies), the window stalls of the covered blocks, and
the 7-cycle pipeline tail. Only the window stalls depend on the data. They
are largest when the fan is covered from the centre to the corner, because
each row group must then fetch the words of its covered blocks anew.

W is the longest fan, counted from the edge at which the chip samples the
last beat of a spoke to the fan's last block written. It must stay below
3,690 core cycles. The sustained workload run of the testbench draws full
spokes back to back across the four diagonals: fans of one and two counts
at ``SPP`` 0x5A8, then fans of 240 to 255 counts (``MAX_STEP`` 255) at
``SPP`` 0x5A8, at which the 2,048 samples just reach the frame corner at
45 degrees, and at 0x6A0. It prints ``FIGURE wedge_cycles``, the
longest fan by polling: from the spoke's last beat to the end of the command
byte of the first ``STATUS`` read that shows ``raster_idle``. The chip copies
``STATUS`` at the read's first ``spi_sck`` edge, 36 core cycles before that
byte ends. When ``raster_idle`` rises, the fan's last block has left the
merge register and waits at most for four queued updates and the 7-cycle
bank pipeline, under 36 cycles with the display and decay off, as in this
run. The polled figure therefore lies above W, by up to one ``STATUS`` read
(about 112 core cycles). The wide fans take longer than the narrow ones
because the sample window stalls grow with the covered area, while the
45 degree box is the same for every width. A sweep of ``SPP`` from 0x480
to 0x7F0 in steps of 0x10 (``tests/cases/wedge_sweep.py``, the wide part
of the workload alone) gave its longest polled fan, 3,076 cycles, at 0x6A0
and 0x6C0, and fans of one count up to 2,383 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - W, fans of up to 255 counts, polled (``FIGURE wedge_cycles``)
     - 3,077 core cycles, bench run ``test=workload`` at commit ab8ebff
   * - N_MIN, shortest spoke served without drops at any fan width
     - 1,713 samples, from W by the rule below
   * - longest fan of one or two counts, polled
     - 2,383 core cycles (the sweep; 2,370 in the workload run), which
       gives 1,327 samples by the same rule

W leaves 613 cycles of the spoke time unused.

Shortest spoke. A spoke of n samples lasts n + 2 beats, or 1.8 (n + 2)
core cycles. A short spoke ends at the next header 0, and that header 0
starts the n + 2 beats of the next spoke. Before the header 0 after that,
the first half must be drawn, freed and granted to ``vid_in`` again. W
already holds the handover, since the handover toggle moves three
``vid_clk`` cycles after the beat that ends a spoke, whether that is the
2,048th sample or the next header 0. What W leaves out is the way back:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - ``half_free`` to the half free, and the grant toggle
     - 2
   * - grant toggle wire to ``vid_in`` (crossing bound 11.1 ns)
     - 1
   * - ``u_grant_sync`` in ``vid_in``: two ``vid_clk`` stages and one more
       edge for a first sample lost to metastability (60 ns)
     - 5.4
   * - total, rounded up
     - 9

The grant must be through the synchronizer by the edge at which the
header 0 beat is sampled, because the take is decided in the next cycle.
The take toggle of the spoke in between reaches ``half_ctrl`` about 7 core
cycles after its header 0, long before the fan ends, so it adds nothing.
Since the box does not shrink with n, a spoke is served without drops at
every azimuth and range when::

    1.8 (n + 2) >= W + 9,      that is      N_MIN = ceil((W + 9) / 1.8) - 2

With W = 3,077 this gives ceil(1,714.4) - 2 = 1,713 samples. For full
spokes the rule reads W + 9 <= 3,690.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk_core``
     - pad
     - 11.111 ns, 40 ns in ``shift``
   * - ``vid_clk``
     - pad, through ``clk_mux`` (``clk_core`` when ``test_mode``)
     - 20 ns
   * - ``spi_sck``
     - pad, through ``clk_mux`` (``clk_core`` when ``test_mode``)
     - 50 ns
   * - ``disp_clk``
     - ``clk_core`` / 2, register in ``scanout``, forwarded
     - 22.222 ns

``clk_core`` enters on the west side next to the hub. Its tree is balanced
to the registers, except that the clock pins of the ten SRAMs are tapped
1.0 to 1.2 ns earlier (see Timing budgets).

The top of the ``clk_core`` tree is laid by the flow's own script, and the
tree builder makes only the local trees. A root buffer at the pad drives a
hub in the bottom channel, and from the hub one branch runs to the tap of
each of eight register regions (the south-east pocket, two in the bottom
channel, the hub's corner, three along the west street and the channel
between banks 5 and 6). Every branch has the same five buffers on
``sg13g2_buf_16``, spaced evenly along an L-shaped path through the
channels, so the branches differ only in wire length, and delay cells at
the branch heads take up what remains. The SRAM clocks are tapped from
the trunk or the local trees within 600 um of their pins. The budgets,
read on placement estimates at the tree stage's end and on extracted
wires at sign-off, are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
   * - register clock arrival, slow corner
     - at most 4.0 ns, every register
   * - register skew, 1st to 99th percentile, slow and fast corners
     - at most 0.25 ns
   * - SRAM clock advance over the registers that talk to it
     - 1.0 to 1.2 ns
   * - sinks of a clock buffer
     - at most 8

At 5% derate, each nanosecond of tree that two registers do not share
costs about 0.1 ns of setup and of hold, which is why the insertion delay
is bounded as well as the skew. The r8 tree met the first two after
balancing (2.730 to 3.134 ns, 0.17 ns slow and 0.22 ns fast), and its SRAM
advances ran from 1.058 to 1.291 ns, over the window at banks 1 to 4.

``vid_clk`` has a short tree of
its own next to the west pads, and ``spi_sck`` a small one in the southeast
pocket. No leaf drives more than 8 sinks. In ``shift`` the two clock muxes
put ``clk_core`` in front of the ``vid_clk`` and ``spi_sck`` trees, so every
flop shifts on one clock.

Display output phase. ``disp_clk`` is the output of a divider flop on the
rising edge of ``clk_core``, and the display output registers load on the
falling edge of ``clk_core`` that follows a rising edge of ``disp_clk``,
every second core cycle. With disp_clk rising at 0 ns, the data changes at
5.556 ns and then stays for a full display period until 27.778 ns. The
receiver samples at the next rising edge, 22.222 ns, with 10 ns of setup and
1 ns of hold::

    setup margin = (22.222 - 10) - 5.556  = 6.67 ns
    hold margin  = 27.778 - (22.222 + 1)  = 4.56 ns

Both margins are taken between the internal edges, before pad skew. The
clock and the data leave through the same 30 mA pad type into the same
10 pF, so only the mismatch between the pads and between the two on-chip
paths comes off these margins. A launch on the core rising edge that
raises ``disp_clk`` would leave -1 ns of hold, and one on the rising edge
between two ``disp_clk`` rises only 1.1 ns of setup, so the falling edge is
the one that centres the data in the receiver window. The SDC relates
the falling-edge launch to the following ``disp_clk`` rise (16.667 ns) with
a multicycle on the display output paths only, and the testbench checks
that the output registers change only in that phase.

SPI output. The host samples ``spi_miso`` on the rising edge of ``spi_sck``,
and we launch it on the rising edge before, a full 50 ns earlier. Against
the 20 ns output delay that leaves 30 ns for the ``spi_sck`` pad, the clock
mux and tree, the flop and the output pad. A falling-edge launch, as
common in mode 0 designs, leaves 25 - 20 = 5 ns for the same chain, and the
output pad into 10 pF alone takes 4.1 to 4.7 ns at the slow corner, so it
does not close. The rising-edge launch costs one bit time in a read frame,
which is the turnaround bit of the interface specification. It also gives
the read mux a full SPI period after the last address bit.

Crossings. Every crossing is a toggle or a bit through ``sync_bit`` with
any data held stable until the toggle has been synchronized, or the line
buffer, whose ports are ordered by the half handshake. The SDC gives each
crossing a ``set_max_delay`` of one core period (11.1 ns) with
``set_false_path -hold``, so the held data arrives before the toggle that
qualifies it.

Resets
------

``rst_n`` is released through ``reset_sync`` in the ``clk_core`` and
``vid_clk`` domains at the second clock edge after it rises. Outside test
mode only the last synchronizer stage drives a domain's reset, so the raw
pin reaches no flop of those domains but the synchronizer chains. A
two-state simulation that starts with ``rst_n`` low therefore sees each
domain in reset from its first clock edge. In ``shift`` the pin drives the
domains directly. ``vid_in`` has two resets. Its threshold copy
and drop toggle are cleared by ``rst_n`` alone, and the rest by a second
``reset_sync`` that is also asserted by ``CTRL.vid_reset``. ``csr`` holds
``vid_reset`` and ``raster_rst`` for at least 90 core cycles (1 us),
however briefly the host sets the bit.

SPI. The frame logic is cleared asynchronously while ``spi_cs_n`` is high
or ``rst_n`` is low, so every frame counts from its first ``spi_sck`` edge.
The write commit toggle and its held address and data are cleared by
``rst_n`` only. A frame flag (``frame_active``) is set at the first rising
``spi_sck`` edge of a frame and cleared asynchronously while ``spi_cs_n``
is high, never by ``rst_n``. It crosses to ``csr`` through
``u_active_sync``, and ``csr`` freezes its read view while the synchronized
flag is high. The flag replaced a synchronizer on the ``spi_cs_n`` pin,
whose 20 ns input delay could not meet the 11.1 ns crossing bound. ``csr``
arms the SPI port (``spi_armed``) once the synchronized flag reads low on a
sample taken after reset. A two-bit settle register, cleared by the core
reset, marks when the synchronizer holds such a sample, because it comes out
of reset showing no frame.

When ``rst_n`` rises in the middle of a frame that has clocked a bit, the
frame logic leaves reset on an edge unrelated to ``spi_sck`` and may count
wrongly, but the frame flag stays set to the end of that frame, so the port
is not armed, nothing of the frame is written and ``spi_miso`` stays 0. A
frame whose ``spi_cs_n`` fell before the rise but whose first ``spi_sck``
edge comes after it counts from that edge, since the frame logic has left
reset by then, and sets the flag there. It is ignored whole if that edge
comes before the port is armed, and decoded whole if it comes after. After ``rst_n`` rises the
core reset is released within 22.2 ns, the flag synchronizer takes its
first sample after reset by 33.3 ns, and the port is armed by 55.6 ns,
inside the 100 ns that the interface specification allows before the first
frame.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Leaves running
     - Minimum length and what sets it
   * - ``rst_n`` low
     - every flop except the SPI frame flag, through ``reset_sync`` in the
       core and video domains and asynchronously in the SPI frame logic,
       then the clear pass
     - nothing
     - 1 us with all clocks running, well above the reset synchronizers
       (two edges of ``vid_clk``, 40 ns) and the slowest clock period
       (``spi_sck``, 50 ns)
   * - ``CTRL.vid_reset``
     - ``vid_in`` except its threshold copy and drop toggle, through
       ``reset_sync`` in the ``vid_clk`` domain. ``half_ctrl`` takes back a
       half that was not handed over and ignores the take and handover
       toggles.
     - fans already handed over, everything else
     - 1 us: the three toggles and ``running`` settle after about three
       core and three video cycles each, under 0.2 us
   * - ``CTRL.raster_reset``
     - ``wedge_setup``, ``raster_walk``, the lanes, ``sample_window`` and
       the merge register. It frees the half in use, or the half of a spoke
       claimed in the same cycle, and the next spoke takes the step rule as
       a first spoke.
     - ``xbar`` queues, request buses and return bus, ``bank_ctrl``,
       scan-out and decay
     - 1 us: the queued updates (at most 4 per bank) and the 7-cycle bank
       pipelines drain in well under 100 core cycles

The rasterizer reset stops the walk at once and clears the units listed,
including the blocks in the lane output and merge registers. Updates that
have reached a per-bank queue in ``xbar`` count as accepted by the frame
banks and are written as usual. ``xbar`` and ``bank_ctrl`` never see the
rasterizer reset, so a scan-out read or a decay access in flight is never
cut short. ``STATUS.raster_idle`` rises once the merge register is empty,
while blocks in the ``xbar`` queues may still wait to be written.
After ``rst_n`` the decay unit runs one clear pass over all 16,384 words
while ``disp_valid`` stays low, because the banks power up with unknown
data, and the host enables drawing once it has loaded the sine table.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Area (mm2)
     - Clocks
   * - ``u_line_buf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 0.151
     - A ``vid_clk`` write, B ``clk_core`` read
   * - ``u_sine``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 0.150
     - ``clk_core``
   * - ``u_bank[0..7]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 784.48 x 626.70
     - 0.492 each, 3.933 in all
     - ``clk_core``

The macros take 4.23 mm2. Every macro has all its pins on one long edge,
with the data bits sliced at about 11 um a bit and the address and clock in
the middle, and blocks Metal1 to Metal4. The wrappers tie the BIST inputs
inactive and A_DLY or B_DLY to 1. The sine table holds four 16-bit
entries a word, and the host writes it through ``csr``, which owns its
port.

Timing budgets
--------------

All figures are for the slow corner (1.08 V, 125 C) with 5% OCV, 0.33 ns
of setup and 0.05 ns of hold uncertainty. The SRAM figures are read from
the macros' Liberty models and remain estimates until the routed sign-off
run.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - frame bank read
     - Clock to DOUT is 9.0 to 9.3 ns, 9.45 to 9.77 ns with derate.
       11.111 - 0.33 - 9.77 less the flop setup leaves about 1 ns with
       balanced clocks, so the read capture flops sit within about 50 um
       of their DOUT pins with no logic between. The early SRAM clock adds
       1.0 to 1.2 ns to this, and the SRAM clock pin must never arrive
       later than the capture flops' clock.
   * - sine table and line buffer read
     - 6.4 to 6.9 ns clock to output, capture register at the pins, no logic
   * - SRAM inputs, setup
     - Address and data setup is negative (-1.27 to -0.07 ns), and only
       WEN, REN and MEN need up to 0.97 ns. With the SRAM clock 1.2 ns early
       the request and write registers still have about 8.6 ns to the
       control pins and 9.6 ns to the others.
   * - SRAM inputs, hold
     - Hold is 0.8 to 1.4 ns at slow and up to 0.64 ns at fast. Clocking the
       SRAMs 1.0 to 1.2 ns before their bank logic covers it with the
       flops' own clock-to-output, without about 1,400 delay cells. Checked
       at both corners after the clock tree.
   * - broadcast register to bank request register
     - About 2.6 mm of buffered wire in one cycle, from the hub to the
       pins of the farthest bank (B7) in the 3.084 mm box. The
       same holds for the return path from the farthest read capture
       register to the return bus register.
   * - display outputs
     - See Clocks. 30 mA pads into 10 pF take about 4.1 ns.
   * - video inputs
     - 20 - 9 = 11 ns of setup. The 1 ns minimum input delay is held
       against the ``vid_clk`` insertion delay, so the capture flops sit at
       the pads on a short tree.
   * - SPI
     - 20 ns input and output delay, see Clocks.
   * - crossings
     - ``set_max_delay`` 11.1 ns, ``set_false_path -hold``
   * - other ports (scan, ``scan_en``, ``irq``)
     - 30% of their clock's period outside the chip, minimum 0
   * - board
     - 10 pF on every output, inputs driven as by sg13g2_buf_4

The per-bank table of the exit criteria lists, for each bank, the routed
length and slow-corner slack of its request path (broadcast register to
bank request register), its write path (write register to the SRAM pins)
and its return path (read capture register to return bus register).

Floorplan
---------

The core is an L in a square box of side S = 3,084.48 um whose northeast
quarter (x and y above 1,542.24 um) stays empty for the video DAC and supplies
of the next revision: no cells, macros, straps or signal routes enter it.
The banks stand in rows along the core edges with their pin edges facing
logic channels, the line buffer and sine table stand rotated (R90) along the
west edge, and the hub sits in the south street at the west mouth of the
bottom channel. Coordinates are in mm from the core's southwest corner::

    3.084 +---------+---------------+
          | SIN     | B6  pins v    |
          |         +-- NW channel -+      northeast quarter, empty
          | LB      | B5  pins ^    |
          | west    |               |
    1.542 | street  +---------------+-------------+-------------+
          | south   | B3  pins v    | B4  pins v  | B7  pins v  |
          | street  |               |             |             |
          | (hub)   +---------------+-------------+-------------+
          |                  bottom channel                     |
          +--------------+-------------+-------------+----------+
          | B0  pins ^   | B1  pins ^  | B2  pins ^  | SE pocket|
    0     +--------------+-------------+-------------+----------+
          0             0.79          1.59          2.37     3.084

Each macro has a 10 um halo in which no cells are placed, and adjacent
macros stand 10 um apart. The box follows from the macro outlines and the
cell area.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Made of
     - um
   * - core side S
     - the 60.48 um step nearest 53% utilization (see below)
     - 3,084.48
   * - arm height S / 2
     - bank row 626.70 + channel + bank row 626.70 + half the 10 um gap
       to the next arm's row
     - 1,542.24
   * - channel
     - S / 2 - 2 x 626.70 - 5, between macro edges (263.84 between the
       halos)
     - 283.84
   * - south street
     - S - 3 x 784.48 - 2 x 10, west of B3, B4 and B7
     - 711.04
   * - SE pocket
     - the same width east of B0, B1 and B2, by the bank height
     - 711.04 x 626.70
   * - west street
     - S / 2 - 784.48, west of B5 and B6, holding the line buffer
       (219.77) and the sine table (191.34) along the west edge
     - 757.76
   * - die
     - S + 2 x 423.36 for the core ring, pads, bond pads and seal ring
       (see the Pad list)
     - 3,931.20

Size. Synthesis with the default ABC script at the core period, wide
adders mapped as Kogge-Stone prefix trees and ``LANES`` = 2 gives 74,642
cells and 1.35 mm2 (see the run records Synthesis: ABC script and the size
limit, and Placement timing: the stall network, adders and scan_en). With
the ABC buffers removed and the flops replaced by scan flops the
standard-cell area is 1.497 mm2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Cells in all
   * - ``raster_lane``
     - 2
     - 17,140
     - 34,280
   * - ``xbar``
     - 1
     - 12,592
     - 12,592
   * - ``bank_ctrl``
     - 8
     - 1,431
     - 11,448
   * - ``wedge_setup``
     - 1
     - 5,396
     - 5,396
   * - ``sample_window``
     - 1
     - 4,282
     - 4,282
   * - ``raster_walk``
     - 1
     - 2,649
     - 2,649
   * - ``csr``
     - 1
     - 1,357
     - 1,357
   * - ``vid_in``
     - 1
     - 979
     - 979
   * - ``scanout``
     - 1
     - 602
     - 602
   * - ``blk_merge``
     - 1
     - 384
     - 384
   * - ``half_ctrl``
     - 1
     - 214
     - 214
   * - ``spi_if``
     - 1
     - 185
     - 185
   * - ``decay``
     - 1
     - 132
     - 132
   * - wrappers and ``psc_core``
     -
     -
     - 142
   * - total
     -
     -
     - 74,642

The design is 2.3 times the 32,000 cells that the plan estimated. Most of
the difference lies in the two lanes, which form three exact functions at
16 pixels and pick 16 samples each out of the window over two stages, and
in the per-bank queues of the hub in ``xbar``. The core box therefore grew from the 2.85 mm
of the first sketch to 3.084 mm, and the die from about 3.6 mm to 3.93 mm.

Utilization. The L covers 0.75 S^2 = 7.136 mm2. Less 4.234 mm2 of macros
and 0.149 mm2 of halos, 2.753 mm2 are left for cells, and 1.497 mm2 of
cells fill 54.4% of it. This is the starting utilization in the flow's
floorplan report, and the floorplan check reads the same 54.4% after
global placement. The side moves in steps of 60.48 um (16 rows of 3.78 um,
126 sites of 0.48 um), so that the core edges and the notch at S / 2 lie
on whole rows and sites. One step moves the utilization by 5 to 6 points
(60.5% at 3,024.00 um, 49.3% at 3,144.96 um), and 3,084.48 um is the side
nearest 53%.

.. list-table::
   :header-rows: 1

   * - Region
     - Area outside macros and halos (mm2)
     - Units
     - Cell area at synthesis (mm2)
   * - south street (hub)
     - 0.443
     - ``vid_in``, ``half_ctrl``, ``blk_merge``, ``xbar``, ``sample_window``
     - 0.376
   * - west street (with the line buffer and sine table)
     - 0.836
     - ``raster_lane`` x 2, ``raster_walk``, ``wedge_setup``
     - 0.671
   * - bottom channel
     - 0.828
     - ``bank_ctrl`` 0, 1, 2, 3, 4, 7 and the buses
     - 0.191
   * - NW channel
     - 0.207
     - ``bank_ctrl`` 5, 6
     - 0.064
   * - SE pocket
     - 0.439
     - ``scanout``, ``spi_if``, ``csr``, ``decay``
     - 0.053

The cell areas are taken before scan replacement, which adds about 10%.
The hub no longer fits its street, where ``xbar`` alone takes 0.26 mm2, so
it must spread into the west end of the bottom channel, which has room to
spare. The lanes, walk and wedge setup fill 80% of the west street before
scan replacement and about 88% after it, so that street is nearly full as
well. The pocket holds scan-out, the display output
registers, SPI and the registers close to the east and south pads. Pads
whose signals land behind a bank reach the street or the pocket through
the gap between the core and the pad ring, never through the northeast
quarter.

Bank controllers. The plan holds each ``bank_ctrl`` (1,431 cells of
pipeline registers, forwarding and blend) in front of its bank's pins with a
placement region, so that the request, write and return paths of every bank
cross the channel the same way. A region one bank wide needs 83.16 um of
depth at 60% density, so two facing ones fit in the 263.84 um between the
halos, and the request and return buses run along the channel on Metal3 and
Metal5 with over 500 tracks a layer. With the regions, the legalizer could
not place the controllers' cells, although every region was filled to only
61% (see the run record Placement: bank controller regions and the
legalizer). For now the controllers are placed by connectivity alone, and
holding them in their channels is open. The per-bank table after routing
will show how much the paths of the eight banks differ without the
regions.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2 around the L and is fed by the
eight core pad pairs (``VDD``/``VSS``). TopMetal1 and TopMetal2 straps cover
the whole L except the northeast quarter, Metal1 followpins run along the
rows, and a Metal5 grid across each SRAM ties the macro's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` stripes to the TopMetal1 straps above. Pads that
face the empty quarter reach the ring along the pad ring, since no strap
crosses that quarter. Strap width and pitch are sized from the static power
run for 3% drop per rail at 1.08 V (32 mV on ``VDD`` and 32 mV on ``VSS``),
with the activity of the sustained workload. The chip is flat, so the whole
3% belongs to this one level. TopMetal2 lines wider than 5 um keep 5 um
apart where they run side by side for more than 50 um, the ring included.

Routing
-------

Signals and clocks run on Metal2 to TopMetal1. The SRAMs block Metal1 to
Metal4, so TopMetal1, the vertical top metal, is what lets a net cross a
bank upright, for example between the pocket above bank 5 and the hub.
Without it the first global route overflowed by about 36,000 over banks
3 to 5 and the notch (run record Routing: first global route of the full
design). The notch is blocked on every routing layer, since it is kept
for the analog group's blocks. The global router runs below the capacity
of Metal2 (0.5) and Metal3 (0.35), which hold the cells' pin access, and
at 0.1 on the layers above.

Scan
----

All flops are scan flops on four chains of about equal length, stitched in
placement order. ``scan_en`` is timed in the ``shift`` sign-off mode, at
40 ns for setup and hold at every corner, from the pad through its buffer
tree to the enable pin of every scan flop; there only ``test_mode`` is held
by case analysis, so the flops' functional inputs are timed at 40 ns as
well. The ``func`` mode holds ``scan_en`` at 0. The flow times its hold
only, since its setup at 11.1 ns would build the enable tree for 90 MHz.
In ``shift`` (25 MHz) ``test_mode``
selects ``clk_core`` in front of the ``vid_clk`` and ``spi_sck`` trees.
Those trees are shorter than the core tree, so their flops shift earlier,
and a hop from them into a core flop would fail hold at the fast corner.
It is never repaired in ``func``, where it is a crossing, so a lockup latch
sits at each hop between two clock trees. The chains are ordered so that
each crosses between trees as rarely as possible. Each chain's end reaches
its ``scan_out`` pad through an AND with ``test_mode``. The pad then stays
low outside test, as in the RTL, and the last flop of a chain, which
toggles in functional use, has no path to a pin at 90 MHz.

The falling-edge display output flops sit at the head of a chain, right
after its scan input. The only mixed-edge hop is then from a falling-edge
flop to a rising-edge one, which takes half a cycle and keeps one bit per
flop. No scan output is taken from the first stage of a synchronizer. The
chain lengths come from the scan-inserted netlist (see runs/).

Model checking of the bank pipeline
-----------------------------------

Two Murphi models, run by ``make model``, check the bank pipeline cycle by
cycle before its RTL. The pipeline model holds the request bus register,
the bank request register, the SRAM with its sampled request, the read
capture register, the write register and the previous-write register of
one bank, with the write-slot rule and the blend and forwarding exactly as
stated above, at 2 words of one 2-bit pixel. Each edge the scheduler may
load a scan-out read, an update (maximum with 1 to 3) or a decay (step 1 to
3) on either word. A ghost memory applies every read-modify-write in the
order the bank accepts it. The model checks that every write is the
sequential result, that a word equals the ghost once its operations are
written, that a scan-out read returns the word as stored at its sampling
edge, and that no request meets a full write register. The schedule model
holds one bank's scheduler with its queue of 4, scan-out and decay holding
their requests until taken, and checks the waits and the queue fill given
under Scheduling.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
   * - pipeline
     - no error, 473,040 states, about 5 s on 4 threads
   * - pipeline, forwarding from the write register only
     - fails as expected on the sequential result: two read-modify-writes
       on one word loaded two edges apart, where the second blends after
       the first was written and overwrites it (the review's DR-1 case B)
   * - schedule
     - no error, 1,193 states, under 1 s

What the models found or settled:

- The previous-write register may simply keep the last write when no write
  was sampled. A stale entry can only match a word whose newest write the
  read already saw, and the model passes with that variant too.
- Forwarding from the write register alone loses a write whenever two
  read-modify-writes on one word are loaded two edges apart. A maximum with
  the in-flight data instead of a replacement loses a decay.
- A scan-out read waits at most three edges, so its worst latency under
  contention is 9 cycles.

What the models leave out:

- More than one pixel a word, and pixel values and decay steps above 2
  bits. The blend works on each nibble alone, so a word of 16 nibbles
  behaves as 16 copies of the modelled one.
- More than two words, and the other seven banks, which share nothing with
  this one below the hub.
- The clear operation, which writes 0 whatever it reads.
- The pipeline model lets the scheduler load any request on any free edge
  instead of holding requests, which covers every order the real
  requesters can produce. The queue, priorities and waits are checked
  separately in the schedule model, which carries no data.
- The lanes, the merge of same-step blocks, the return bus and the timing
  of the SRAM pins.

Unit connections
----------------

Signals between units, all in ``clk_core`` unless noted. A ``*_valid`` /
``*_ready`` pair transfers when both are high at a rising edge.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``vid_in`` (vid)
     - ``half_ctrl`` (core)
     - ``take_toggle``, ``handover_toggle`` with ``handover_half``,
       ``handover_azimuth[12:0]`` and ``handover_count[11:0]`` held, and
       ``running``, each through ``sync_bit``; ``grant_toggle`` and
       ``grant_half`` back, through ``sync_bit`` in ``vid_in``
   * - ``half_ctrl``
     - ``wedge_setup``
     - ``spoke_valid``, ``spoke_ready``, ``spoke_half``, ``spoke_azimuth[12:0]``,
       ``spoke_count[11:0]`` (1 .. 2048); ``spoke_discard`` back (drawing
       is off, so the spoke offered is dropped and its half freed)
   * - ``sample_window``
     - ``half_ctrl``
     - ``half_free`` (one-cycle pulse), ``half_free_id``
   * - ``sample_window``
     - ``line_buf`` port B
     - ``lb_rd_en``, ``lb_rd_addr[8:0]``; ``lb_rd_data[31:0]`` is the macro's
       output, captured in ``sample_window`` at the second edge after the
       address edge
   * - ``wedge_setup``
     - ``csr``
     - ``sine_rd_req``, ``sine_rd_addr[10:0]`` (table index), ``sine_rd_gnt``;
       ``sine_rd_data[15:0]`` valid two cycles after the granting edge
       (``csr`` owns the ``sine_rom`` port and its capture register; a host
       write wins the port)
   * - ``csr``
     - raster units
     - ``raster_en``, ``raster_rst`` (the rasterizer reset request),
       ``spp[10:0]``, ``max_step[7:0]``, ``clear_done``
   * - raster units
     - ``csr``
     - ``step_rule_pulse``, ``raster_idle``
   * - ``blk_merge``
     - ``xbar``
     - per lane k: ``upd_valid[k]``, ``upd_bank[k][2:0]``, ``upd_word[k][10:0]``,
       ``upd_data[k][63:0]``; ``upd_stall`` back (registered from the queue
       fills, holds the merge register, the lane outputs and the walk)
   * - ``xbar``
     - ``sample_window``
     - ``upd_stall_next`` (the next value of ``upd_stall``, from the
       registered queue fills)
   * - ``decay``
     - ``xbar``
     - ``dec_valid``, ``dec_bank[2:0]``, ``dec_word[10:0]``, ``dec_op`` (0 decay,
       1 clear), ``dec_step[3:0]``, ``dec_ready`` (registered, room in the
       decay buffer)
   * - ``scanout``
     - ``xbar``
     - ``so_valid``, ``so_bank[2:0]``, ``so_word[10:0]``, ``so_ready``;
       ``ret_valid``, ``ret_data[63:0]`` from the return bus register
   * - ``xbar``
     - ``bank_ctrl`` b
     - ``req_valid``, ``req_op[1:0]`` (0 read, 1 max, 2 decay, 3 clear),
       ``req_word[10:0]``, ``req_data[63:0]`` (update nibbles, or decay step
       in bits 3:0); ``rd_data[63:0]`` and ``rd_valid`` back from the read
       capture register of a scan-out read
   * - ``bank_ctrl`` b
     - ``frame_bank`` b
     - ``mem_en``, ``mem_we``, ``mem_addr[10:0]``, ``mem_din[63:0]``,
       ``mem_dout[63:0]``
   * - ``csr``
     - ``decay``, ``scanout``
     - ``decay_period[7:0]``, ``decay_step[3:0]``, ``disp_en``,
       ``h_blank[9:0]``, ``v_blank[7:0]``; ``frame_pulse`` back from
       ``scanout``, ``clear_done`` from ``decay``
   * - ``vid_in`` (vid)
     - ``csr`` (core)
     - ``drop_toggle`` (through ``sync_bit``); ``thresh[15:1]`` and
       ``thresh_toggle`` back, with the copy loaded after the toggle has
       passed ``sync_bit``
   * - ``csr``
     - ``half_ctrl``, ``vid_in``
     - ``vid_reset``, to ``half_ctrl`` directly and to ``vid_in`` through
       ``reset_sync`` in the ``vid_clk`` domain; ``vid_idle`` back from
       ``half_ctrl``
   * - ``spi_if`` (spi)
     - ``csr`` (core)
     - ``wr_toggle`` (through ``sync_bit``), ``wr_addr[6:0]``,
       ``wr_data[15:0]`` held; ``frame_active`` through ``u_active_sync``
       (``csr`` freezes its read view while it is high); ``rd_addr[6:0]`` to
       ``csr`` and ``rd_data[15:0]`` back; ``spi_armed`` back, set once the
       synchronized ``frame_active`` reads low on a sample taken after
       reset
