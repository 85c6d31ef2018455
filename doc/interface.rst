Winnipeg-PSC interface specification
====================================

Winnipeg-PSC takes radar spokes on a source-synchronous video port, draws
each spoke's fan into a 512 x 512 frame of 4-bit pixels with a max-hold
blend, lets the frame decay, and scans it out to a display port. The host
sets it up over SPI. This page gives everything that can be seen at the
ports and in the registers, in enough detail to build a reference model and
a testbench from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_core``
     - in
     - (clock)
     - core clock, 90 MHz (11.111 ns)
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - ``vid_clk``
     - in
     - (clock)
     - forwarded video clock, 50 MHz, asynchronous to ``clk_core``
   * - ``vid_data[7:0]``
     - in
     - ``vid_clk`` rise
     - header byte or range sample
   * - ``vid_valid``
     - in
     - ``vid_clk`` rise
     - beat qualifier
   * - ``vid_spoke_start``
     - in
     - ``vid_clk`` rise
     - first header beat of a spoke (only with ``vid_valid``)
   * - ``disp_clk``
     - out
     - ``clk_core`` / 2
     - forwarded display clock, 45 MHz
   * - ``disp_data[7:0]``
     - out
     - ``disp_clk`` rise
     - two pixels: ``[3:0]`` pixel x, ``[7:4]`` pixel x + 1 (x even)
   * - ``disp_valid``
     - out
     - ``disp_clk`` rise
     - active pixel pair
   * - ``disp_line_start``
     - out
     - ``disp_clk`` rise
     - first pair of a line
   * - ``disp_frame_start``
     - out
     - ``disp_clk`` rise
     - first pair of line 0
   * - ``spi_sck``
     - in
     - (clock)
     - SPI clock, mode 0, at most 20 MHz, runs only inside frames
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - frame select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck`` rise
     - host data
   * - ``spi_miso``
     - out
     - ``spi_sck`` rise
     - read data, launched on the rising edge
   * - ``irq``
     - out
     - ``clk_core``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - ``clk_core``
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - selects ``clk_core`` for every clock tree, for scan
   * - ``scan_in[3:0]``
     - in
     - ``clk_core``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``clk_core``
     - scan chain outputs

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Frame geometry
--------------

The frame is 512 x 512 pixels, x to the right and y downwards, with pixel
(0, 0) at the top left. The radar sits at the frame centre. We use
half-pixel coordinates of a pixel's centre, relative to the centre, with y
pointing up (north)::

    X2 = 2x - 511        Y2 = 511 - 2y        (both odd, -511 .. 511)

An azimuth is a 13-bit count ``a`` (8,192 counts a turn), clockwise from
north. Code ``a`` stands for the angle (a + 1/2) x 360/8,192 degrees, so
that no code falls on an axis.

Sine table
----------

The sine table holds 2,048 unsigned 16-bit entries, loaded by the host::

    T[k] = round(65535 x sin((k + 1/2) x 90/2048 degrees)),   k = 0 .. 2047

The chip forms signed 17-bit sine and cosine of an azimuth ``a`` from it.
With quadrant ``q = a[12:11]`` and index ``i = a[10:0]``, ``~i`` being
``2047 - i``:

.. list-table::
   :header-rows: 1

   * - q
     - S(a)
   * - 0
     - T[i]
   * - 1
     - T[~i]
   * - 2
     - -T[i]
   * - 3
     - -T[~i]

and C(a) = S((a + 2048) mod 8192). Other table contents are drawn exactly
as the same formulas give, so a host may load any table.

Drawing a spoke
---------------

Each spoke that is accepted (see Video input) hands over its azimuth ``a``
and its sample count ``n`` (1 to 2,048). The chip then draws the fan from
the previous azimuth ``p`` to ``a``.

Azimuth step rule. The step is ``d = (a - p) mod 8192``. If ``d`` is 0, or
greater than ``MAX_STEP``, or the spoke is the first drawn after ``rst_n``,
after a rasterizer reset or after a discarded spoke, the chip uses
``p = (a - 1) mod 8192`` instead and counts the spoke in ``STEP_COUNT``.
``p`` then becomes ``a`` for the next spoke. A dropped or discarded spoke
never reaches this rule.

Pixel rule. For every pixel of the frame, with S_p = S(p), C_p = C(p),
S_a = S(a), C_a = C(a) and ``SPP`` the samples-per-pixel register::

    E_p = C_p * X2 - S_p * Y2
    E_a = C_a * X2 - S_a * Y2
    F   = SPP * (S_a * X2 + C_a * Y2)
    s   = F >>> 25                      (arithmetic shift, floor)

The pixel is covered when ``E_p > 0``, ``E_a <= 0`` and ``0 <= s < n``.
A covered pixel takes intensity ``L[s]``, sample ``s`` of the spoke, and
the frame pixel becomes ``max(frame, L[s])``. No other pixel changes.
(``E > 0`` means that the pixel lies clockwise of that spoke; the fan is
half open, so adjacent fans never share a pixel and never leave a gap.)

Every quantity above is an exact integer, and the chip computes it
incrementally without rounding, so the frame contents are fully determined
by the spokes and the registers.

Drawing off. While ``CTRL.raster_en`` is 0, or before the clear pass after
``rst_n`` has finished, every handed-over spoke that is not yet being drawn
is discarded. Its line buffer half is freed at once and nothing is drawn.
A discarded spoke is neither dropped nor counted in ``DROP_COUNT`` or
``STEP_COUNT``, and it does not change the previous azimuth, so the next
spoke that is drawn is treated as a first spoke. A fan that was already
being drawn when ``raster_en`` fell is finished. For example, with
``raster_en`` cleared after spoke 1000 and set again before spoke 1003, the
spokes 1001 and 1002 are discarded and 1003 is drawn as a one-count fan
and counted in ``STEP_COUNT``.

Frame order. Fans are drawn in the order their spokes were accepted. Pixel
updates and decay steps on one word take effect in the order the frame
bank accepts them, and the result equals that sequential order (a
maximum after a decay is not undone, and a decay after a maximum is not
lost). Updates alone commute.

Video input
-----------

A spoke is a beat with ``vid_valid`` and ``vid_spoke_start`` high (header
0), the next beat with ``vid_valid`` high (header 1), and then range
samples, one per beat with ``vid_valid`` high, until the next beat with
``vid_spoke_start``. Beats with ``vid_valid`` low are ignored.
``vid_spoke_start`` without ``vid_valid`` is ignored. A beat with
``vid_valid`` and ``vid_spoke_start`` high is always a header 0; the spoke
that it ends has ``n = 0``.

.. list-table::
   :header-rows: 1

   * - beat
     - ``vid_data``
   * - header 0
     - ``[4:0]`` azimuth bits 12:8, ``[7:5]`` ignored
   * - header 1
     - azimuth bits 7:0
   * - samples
     - 8-bit range sample, nearest range first

Each sample ``v`` maps to intensity ``L = #{k in 1..15 : v >= THRESH_k}``,
the number of thresholds that it reaches. Samples after the 2,048th of a
spoke are ignored. The spoke's sample count ``n`` is the number of samples
kept. A spoke with ``n = 0`` is not drawn and not counted.

Threshold changes. A write to ``THRESH_k`` applies to every sample that is
sampled on or after the sixth rising edge of ``vid_clk`` after the write
takes effect (see SPI), and to no sample that is sampled before the fourth
such edge. Samples on the fourth and fifth edges may use either value.
The write crosses two synchronizers on its way, and if one of them
resolves a cycle late the sixth edge becomes the seventh. For
example, if a write takes effect 50 ns before the last sample of a spoke is
sampled and the next spoke follows without a gap, the first spoke keeps the
old value throughout, the next spoke's header beats fall on the fourth and
fifth edges, and all of its samples use the new value.

Line buffer halves. The line buffer holds two spokes. A spoke is accepted
only if a half is free and granted to the video input when its header 0
arrives. Otherwise the whole spoke is dropped: none of its samples is
written, ``DROP_COUNT`` is incremented and ``IRQ_STATUS.drop`` is set. A
spoke ends at the next header 0 or, at the latest, with its 2,048th sample;
it is then handed to the core. A half is freed once the fan of its spoke
has read its last sample.

Shortest spoke. Full 2,048-sample spokes back to back at 50 MHz take
2,050 beats (41.0 us, 3,690 core cycles). Every fan finishes within W
core cycles, measured by the sustained workload, so spokes of at least
N_MIN samples are served without drops at any azimuth and range. Both
figures are given in the design specification, section Wedge time.

SPI
---

Mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``,
``spi_miso`` changes on the rising edge and is sampled by the host on the
next rising edge. A frame starts when ``spi_cs_n`` falls and ends when it
rises. Bits are sent most significant first.

.. list-table::
   :header-rows: 1

   * - frame
     - bits
   * - write
     - command byte (bit 7 = 0, bits 6:0 address), then 16 data bits; more
       groups of 16 bits repeat the write to the same address
   * - read
     - command byte (bit 7 = 1, bits 6:0 address), one turnaround bit,
       then 16 data bits on ``spi_miso``

``spi_miso`` is 0 outside the data bits of a read. A write takes effect
when its 16th data bit has been sampled, even if ``spi_cs_n`` rises right
after that edge (at least 1 ns later). Bits after the last complete group
are ignored. A frame that clocked a bit before ``rst_n`` rose is ignored
to its end. A frame whose ``spi_cs_n`` fell earlier but whose first
``spi_sck`` edge comes after the rise is decoded or ignored whole. Read
data is the register's value when the command byte completes, except that counters and status are copied within 33.3 ns
of the frame's first ``spi_sck`` edge and held to the end of the frame.

Registers
---------

All registers are 16 bits. Unlisted addresses read 0 and ignore writes.
Bits outside the fields read 0 and ignore writes. ``SINE_DATA`` reads 0.

A fan takes ``SPP`` and ``MAX_STEP`` when wedge setup takes its spoke, and
reads its four sine table entries within about 10 core cycles after that.
The host writes the sine table only while ``raster_en`` is 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x5053
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``raster_en``: draw spokes; bit 1 ``vid_reset``: hold the
       video input in reset; bit 2 ``raster_reset``: hold the rasterizer in
       reset; bit 3 ``disp_en``: scan out the frame
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - bit 0 ``clear_done``: the clear pass after ``rst_n`` has finished;
       bit 1 ``raster_idle``: no fan is being set up or drawn and no
       block waits in the merge register; bit 2 ``vid_idle``: the video
       input has left its reset and has no spoke in progress
   * - 0x03
     - ``IRQ_STATUS``
     - R, W1C
     - 0x0000
     - bit 0 ``drop``: a spoke was dropped; bit 1 ``step``: the step rule
       was applied; bit 2 ``frame``: a display frame started; bit 3
       ``clear``: the clear pass finished
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - ``irq`` = OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - 0x05
     - ``SPP``
     - RW
     - 0x0400
     - samples per pixel, unsigned, 3 integer and 8 fraction bits
       (bits 10:0), from 1/256 to 7.996; the reset value is 4.0
   * - 0x06
     - ``MAX_STEP``
     - RW
     - 0x0010
     - bits 7:0, largest azimuth step drawn as a fan
   * - 0x07
     - ``DECAY``
     - RW
     - 0x0000
     - bits 7:0 period in display frames (0 = off), bits 11:8 step
   * - 0x08
     - ``DROP_COUNT``
     - R
     - 0x0000
     - spokes dropped, saturating
   * - 0x09
     - ``STEP_COUNT``
     - R
     - 0x0000
     - spokes drawn under the step rule, saturating
   * - 0x0A
     - ``SINE_ADDR``
     - RW
     - 0x0000
     - bits 10:0, table index for the next ``SINE_DATA`` write
   * - 0x0B
     - ``SINE_DATA``
     - W
     - 
     - writes T[``SINE_ADDR``] and increments ``SINE_ADDR`` (mod 2,048)
   * - 0x0C
     - ``H_BLANK``
     - RW
     - 0x0040
     - bits 9:0, horizontal blanking in ``disp_clk`` cycles, at least 16
   * - 0x0D
     - ``V_BLANK``
     - RW
     - 0x0008
     - bits 7:0, vertical blanking in lines, at least 1
   * - 0x10 + k
     - ``THRESH_k``
     - RW
     - 16 x k
     - bits 7:0, threshold k, k = 1 .. 15 (0x11 .. 0x1F)

Display output
--------------

While ``disp_en`` is 1 and the clear pass has finished, the chip sends
frames continuously. A line is 256 ``disp_clk`` cycles of pixel pairs with
``disp_valid`` high, followed by ``H_BLANK`` cycles with ``disp_valid``
low. A frame is 512 such lines, from y = 0, followed by ``V_BLANK`` blank
lines. ``disp_line_start`` is high with the first pair of every line, and
``disp_frame_start`` also with the first pair of line 0. Outside active
pixels ``disp_data`` is 0. When ``disp_en`` falls the current frame is
finished; when it rises a new frame starts after at most one line time.
With ``disp_en`` at 1, the first frame starts within one line time after
the clear pass ends. A write to ``H_BLANK`` or ``V_BLANK`` applies at once:
the blanking interval in which it lands lasts between the old and the new
length.

Each pixel shows the frame contents as they stand when its word is read,
about 16 to 64 core cycles before it appears. A read that meets a write to
the same word returns the word as the frame bank held it when it sampled
the read: a write that the bank samples later is not seen.

The output registers change on the falling edge of ``clk_core`` that
follows a rising edge of ``disp_clk``, so the receiver sees the data about
5.6 ns after ``disp_clk`` rises and samples it on the next rising edge.

Decay
-----

When ``DECAY`` has a non-zero period P, a decay pass starts at every P-th
display frame start. The pass visits every word of the frame once and
sets each pixel to ``max(pixel - step, 0)``. A pass takes at least 16,384
core cycles, less than one frame. A frame start during a pass does not
start another.

The first pass starts at the P-th display frame start after the write
that makes the period non-zero. A write that changes one non-zero period
to another keeps the frame count, so the next pass starts within P frame
starts. A write to ``DECAY`` during a pass applies from the next pass: the
running pass keeps its step and finishes, also when the period is written
0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_n`` low
     - 1 us (all clocks running)
     - everything; then runs the clear pass (all pixels 0)
     - 
   * - ``CTRL.vid_reset`` = 1
     - 1 us
     - the video input; the core takes back a half granted to it but not
       handed over
     - fans already handed over, the rest of the chip
   * - ``CTRL.raster_reset`` = 1
     - 1 us
     - wedge setup, lanes and the sample window, after the blocks
       already accepted by the frame banks are written; frees its half;
       the next spoke uses the step rule as a first spoke
     - scan-out, decay, the frame banks and their pipelines, the video
       input

While a reset is held, the port behind it accepts nothing: the video
port ignores every beat, SPI frames are ignored while ``rst_n`` is low,
and the display shows no valid pixels while ``rst_n`` is low or until the
clear pass has finished. After ``rst_n`` or ``vid_reset`` ends, the video
input ignores every beat up to the next header 0, so a spoke cut by the
reset is neither drawn nor counted as dropped. ``STATUS.raster_idle`` and
``STATUS.vid_idle`` show when a unit has finished its reset.

By its definition in Registers, ``STATUS.raster_idle`` also reads 1 for
one core cycle between two fans, for up to about 12 core cycles after a spoke's last beat
before its handover reaches the rasterizer, and while ``CTRL.raster_reset``
is held once the rasterizer has stopped.

The chip comes out of reset at most 100 ns after ``rst_n`` rises. Until
then it may still act as in reset: an SPI frame whose ``spi_cs_n`` falls
earlier can be ignored to its end, video beats are ignored, and nothing is
shown. A host therefore starts its first SPI frame, and the radar its first
spoke, at least 100 ns after ``rst_n`` rises. On the SPI side the bound
covers the core reset synchronizer and the synchronizer of the SPI frame
flag, which takes its first sample after reset by 33.3 ns and arms the SPI
port by 55.6 ns after ``rst_n`` rises. On the video side it covers the
reset synchronizer and the first line buffer grant (about 80 ns at
50 MHz).

After ``rst_n`` or a video reset, the video input ignores every beat until
the core has granted it its first line buffer half, so no spoke is dropped
or counted in that time. A spoke whose header 0 arrives at least 50
``vid_clk`` cycles (1 us) after the write that clears ``CTRL.vid_reset``
takes effect is received as usual, provided a half is free then. If both
halves still hold spokes handed over before the video reset, the video
input leaves its reset once one of them is freed. ``STATUS.vid_idle`` reads
1 only after the video input has left its reset.

Latency
-------

Without contention, a scan-out read returns 6 core cycles after it is
issued, and a pixel update is written 7 core cycles after it leaves the
rasterizer, for every bank.
