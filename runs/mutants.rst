Mutant survivors
================

The sign-off's mutant check on the frozen RTL left six survivors: 19, 25
and 27 of the 30 mutants drawn over all modules, and 103, 106 and 108 of
the 20 drawn in control logic. Three of them (25, 27 and 103) change only
when a fan finishes, by one to eight core cycles, and draw the same frame.
The bench now has a run that times fans to the core cycle, ``test=fans``,
and it fails on all three. The other three change nothing that reaches a
port in legal use, and they are listed below with the reason. The design
is unchanged.

Fan time check
--------------

A fan drawn under the step rule sets ``IRQ_STATUS.step``, and ``irq``
follows a fixed number of core cycles after wedge setup takes the spoke.
A spoke that already waits in the line buffer is taken as soon as the
fan before it has finished. So if a chain of held spokes starts and ends
with a spoke under the step rule, and every spoke is handed over before
the fan ahead of it ends, the time between the two ``irq`` rises is a
whole number of core cycles that only the fans in between decide. The
bench clears the step status after each rise (one SPI write, about 110
core cycles), so the fans of a chain must take longer than that.

The interface specification bounds a fan only by W, the longest fan of
the design specification, so no specified figure is tight enough for a
timing change of one cycle. Each chain is therefore compared with the
count measured on the frozen RTL with ``test=fans`` (``FAN_CYCLES`` in
``tests/cases/gen_cases.py``). The counts have to be measured again if
the RTL changes. The run starts from ``rst_n`` released on a fixed
``vid_clk`` phase and uses no random delay, so the scan-out reads that
the fans meet fall on the same cycles in every run. We ran it with seeds
1, 7 and 9 on the RTL, and with two random starts
(``+verilator+rand+reset+2``) on the sign-off's mutant build with no
mutant switched on, and every count was the same. Those two runs also
saw ``spi_miso`` high in the first read after power-up, as ``test=window``
does on that build from a random start.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Chains
     - Core cycles
     - What they load
   * - 2 fans of 16 and 16 counts at 8 samples a pixel, across north
       (8185 to 9) and west, spokes of 2,048 samples
     - 4,054 and 4,154
     - the sample window, which must fetch a new target range in every
       row group
   * - 6 fans of 40 to 120 counts across east and west, started at lines
       8k + 4 of the display frame
     - 382 to 665
     - scan-out reads banks 4 to 7 in those lines, while lane 1 sends each
       of these banks a block every fourth step
   * - 16 strips from host table entries (T[0] = 341, T[2047] = 43,690),
       one-count fans at 4096 of x blocks 63 and 64, each followed by a
       spacer fan to 4110
     - 246 to 248
     - each lane sends two of every four steps to each of its banks
       (0 and 3, 4 and 7), and a scan-out read fills one of these queues
       to the stall level of 3

The queue fills were read with a temporary print of the ``xbar`` queue
counts in an RTL build of the bench, which is not kept: in the strips the
queues of banks 0, 3, 4 and 7 reached 3 and the lanes stalled up to two
cycles a fan, and in the east and west fans no queue passed 1. The run
also reads ``DROP_COUNT`` (0) and compares the whole frame with the
reference model. On all three failing mutants the frame still
matched, and only the fan times failed.

Results
-------

Each mutant was run with ``+signoff_mutant=N +test=fans`` on the
sign-off's mutant build (``mutated.v`` of the check on the frozen RTL,
built with the sign-off's logged Verilator command and this bench).

.. list-table::
   :header-rows: 1
   :widths: 8 30 16 46

   * - Mutant
     - Change
     - ``test=fans``
     - First chain that differs, or why none can
   * - 25
     - the prefetch search in ``sample_window`` may pick a window slot
       that the pick stage needs
     - fails, 9 chains
     - 8185 to 9 at 8 samples a pixel, 4,062 cycles against 4,054. In
       the RTL a candidate's slot does not count as present for the next
       step, so a candidate on a needed slot, though dropped at issue,
       holds a step.
   * - 27
     - ``xbar`` counts a block of lane 1 for bank 6 twice
     - fails, 10 chains
     - 2000 to 2100 under scan-out reads, 605 cycles against 600. The
       second copy doubles bank 6's read-modify-writes, up to the bank's
       rate, and the lanes wait for its queue.
   * - 103
     - bank 7's queue never raises the lane stall
     - fails, 8 chains
     - the second strip, 247 cycles against 248. There the RTL stalls
       the lanes for bank 7's queue alone, and the mutant goes on without
       the stall.
   * - 19
     - ``u_vid_chip_rst_sync`` passes the raw ``rst_n`` on, as in test
       mode, instead of its last stage
     - passes
     - Only the threshold copy in ``vid_in``, its synchronizer and the
       drop toggle leave reset two ``vid_clk`` edges early. Assertion is
       asynchronous either way, and in those two edges their inputs hold
       reset values: the threshold toggle and values come from ``csr``,
       which ``rst_n`` has just cleared, no threshold write can take
       effect within 1.2 us of the release, and the drop toggle moves only
       on a sample of a dropped spoke, while the rest of ``vid_in`` is
       still held by ``u_vid_rst_sync``.
   * - 106
     - ``sample_window`` takes the row group flag inverted into its first
       stage
     - passes, all 24 counts equal
     - The flag is a toggle, and the window only compares it with the
       copy that it took at the last step. Inverting both leaves every
       comparison as it was, except the first step of a fan, which meets
       the copy's reset value, and there every use of the comparison is
       masked by ``group_seen``, which is 0 until that step has passed.
       We found no input for which the mutant differs.
   * - 108
     - ``half_free`` in ``sample_window`` has no reset
     - passes, all 24 counts equal
     - ``half_free`` keeps its last value from ``rst_n`` falling to the
       next ``clk_core`` edge, at which it clears, because the half it
       would free and the rasterizer state are cleared. Its readers,
       ``half_ctrl`` and ``wedge_setup``, are held by the core reset
       synchronizer, which is asserted with ``rst_n`` and releases two
       edges after it rises, so no port can see the difference.

The sign-off's rules for the bench keep it out of the design's hierarchy,
and the gate-level check runs the same bench on netlists, where the names
of these registers do not exist. So 19 and 108 are not checked at the
register, and no port check can reach them.

Function checks
---------------

``signoff run signoff/psc_chip.toml --only bench,coverage,mutants -j 3``,
at commit a6e690f:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (reset tests, commit 1332611)
     - With ``test=fans``
   * - bench
     - 12 of 12 items, 7 runs, 39.3 s of runs
     - 13 of 13 items, 8 runs, 48.4 s of runs
   * - coverage, lines and branches
     - 99.85%, 99.49%
     - 99.85%, 99.49%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - ``FIGURE wedge_cycles``
     - 2,341
     - 2,341

The check caught 25, 27 and 103 in ``test=fans``, and 19, 106 and 108
survived. The run took 24 minutes on three cores, on a machine that was
also running a layout job. ``test=fans`` took 3.4 s of the 48.4 s, and
the seven older runs 45.0 s against 39.3 s before, so most of the rise
comes from the load. The sign-off notes that runs over 40 s in all slow
its gate-level and mutant checks. Gate-level simulation, the other
sign-off checks and ``make ci`` were not run.

Start edge of a fan
-------------------

Every run of the bench but the last step of ``test=azimuth`` passes
with this change to ``raster_lane``::

    assign row_ep[0] = '1;        // was '0

The lanes receive the edge values minus one and cover a pixel when
``a_ep[j] + column_ep[i]`` is not negative, where ``a_ep[j]`` is the
block's value plus ``row_ep[j]``. With ``row_ep[0]`` at -1, a pixel in the
first row of its block (y mod 4 = 0) is covered only for E_p >= 2, while
the interface specification, section Drawing a spoke, covers it for
E_p > 0. Every other pixel and the block tests of the walk are unchanged.
The frame therefore differs only at a pixel of such a row whose centre
lies exactly one unit inside the start edge of a fan, and only if no other
fan draws that pixel as bright. No frame of the other runs has such a
pixel.

``test=azimuth`` ends with eight one-count fans from host table
entries. For each fan we chose a pixel with y mod 4 = 0 and loaded
T[a - 1] and T[2048 - a], the sine and cosine of p = a - 1, with an
integer solution of C_p X2 - S_p Y2 = 1 whose length is within 1.1 of
65,535, so that the wedge setup still forms a bounding box for the fan and
does not walk the whole frame. The azimuth a keeps its own entries and is
the first code clockwise of the pixel, and the spoke's seed puts a sample
of at least 240 under the pixel, which is then drawn at 15. Together the
pixels give each x mod 4 in block rows of both lanes. ``CTRL.raster_en``
is 0 while the entries are written, as the interface specification
requires. The older step for the other edge writes its entries with
``raster_en`` at 1 while the lanes are idle, which the specification
does not allow; it is left as it stands and listed here as a weakness of
that step.

.. list-table::
   :header-rows: 1

   * - Pixel (x, y)
     - x mod 4
     - Lane
     - a
     - T[a - 1]
     - T[2048 - a]
     - Sample
   * - (348, 176)
     - 0
     - 0
     - 1122
     - 49,701
     - 42,716
     - 121
   * - (364, 180)
     - 0
     - 1
     - 1255
     - 53,793
     - 37,432
     - 132
   * - (341, 112)
     - 1
     - 0
     - 701
     - 33,544
     - 56,299
     - 167
   * - (317, 108)
     - 1
     - 1
     - 515
     - 25,220
     - 60,487
     - 159
   * - (446, 136)
     - 2
     - 0
     - 1318
     - 55,516
     - 34,825
     - 224
   * - (358, 200)
     - 2
     - 1
     - 1401
     - 57,629
     - 31,204
     - 116
   * - (391, 148)
     - 3
     - 0
     - 1174
     - 51,340
     - 40,731
     - 172
   * - (327, 164)
     - 3
     - 1
     - 865
     - 40,351
     - 51,638
     - 116

The lane column is worked out from the block rows of the box that the
wedge setup forms for the fan; the run does not report which lane drew
each pixel. The step comes last in the
run because every header that ends a spoke takes its seed from the run's
random sequence, so a step placed earlier would change the samples of all
later spokes. As placed, the program before it is unchanged, and the
expected frame changes only inside the eight fans, whose 166 pixels no
other fan of the run reaches.

We ran ``tb/run.sh`` on the RTL as written and on a copy of the checkout
with the one line changed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Result
   * - as written
     - ``tb/run.sh azimuth``, with the new step
     - BENCH PASS, 2.8 s
   * - with the fault
     - ``tb/run.sh``, all eight runs before the new step
     - BENCH PASS in every run, ``test=azimuth`` 2.4 s
   * - with the fault
     - ``tb/run.sh azimuth``, with the new step
     - BENCH FAIL, 2.7 s

With the fault the run fails at the frame check of the new step, on
exactly the eight pixels::

    ERROR (azimuth, step 5): frame 1: 8 pixels differ from the model
        pixel (317, 108): expected f, seen 0
        pixel (341, 112): expected f, seen 0
        ...
        pixel (358, 200): expected f, seen 0

The change is kept as a planted fault, ``tests/faults/row_ep_start_edge.patch``,
under ``[[fault]]`` in ``signoff/psc_chip.toml`` with
``fails = "bench:run/test=azimuth"``, so the sign-off's fault check
(``make check-faults``, part of ``make ci``) applies it to a copy of the
project and requires that run to go from pass to fail. It passed::

    PASS  faults       1 of 1 items passed, 33 s

``signoff run signoff/psc_chip.toml --only bench -j 4`` on the RTL as
written passed 13 of 13 items, with 22.1 s of runs in all and 2.6 s for
``test=azimuth``. Its verdict is SIGNOFF PARTIAL, because only the bench
group was run. With the new step, ``signoff run signoff/psc_chip.toml
--only lock,design,bench,coverage,mutants -j 3`` passed all five checks
(bench 13 of 13; the mutant survivors are 19, 106 and 108, as before).
The sign-off's gate-level simulation with the new step
(``--only gatesim -j 3``) passed all eight runs on the synthesized
netlist, from three random starts and from all ones (590 s), and in r25's
sign-off it passed on both netlists (16 of 16 items, ``runs/r25.rst``),
as did the fault check (1 of 1).
