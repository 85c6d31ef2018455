Release notes, 1.0
==================

Release 1.0 is commit 93004d0 (tag ``v1.0``). Its ``make signoff``, run
from a clean clone of that commit into an empty build folder, is run r20
(``runs/r20.rst``), and its figures are the README's. The design is not
signed off: the release goes out with the items of Open items, each
listed in ``signoff/pending`` and the README.

What the release holds
----------------------

- ``psc_chip``, the flat chip with its 64-pad ring, seal ring and fill,
  on IHP SG13G2 at 90 MHz (``clk_core``), 50 MHz (``vid_clk``) and
  45 MHz (``disp_clk``), in the ``func`` and ``shift`` modes.
- The full-size RTL of every unit, frozen at commit 662fb1c, the
  reference model, the chip bench and its expected data.
- The constraints of both modes, the flow from synthesis to the GDS with
  seal ring and fill, and the ECO stage, all rebuilt by ``make signoff``.
- The hand-off views (``make views``): GDS, the netlist with and without
  supply pins, SDC of both modes, SPEF per corner, the chip's LEF
  abstract, and Liberty models of each mode at slow and fast, with a
  manifest naming the run and commit; each view read back by the tool
  that uses it.
- The pad list and pin map (the Pad list document), checked against the
  layout by ``make check-layout``.
- The per-bank table (``runs/bank_table.rst``), the integration notes,
  the interface and design specifications and the design review table.

Verdict
-------

``make signoff`` from a clean clone of 93004d0 (r20, 14:32 to 20:35
UTC on 2026-12-29, exit 0; stage times in ``runs/r20.rst``)::

   SIGNOFF OPEN psc_chip (not signed off): 23 passed; open: routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup and hold met in both modes at every corner (``func`` at slow
+0.218 ns, TNS 0; hold +0.078 ns at fast); power 100.5 mW; IR drop
0.82% on VDD and 0.72% on VSS; die 15,454,333 um2; utilization 70.0% of
the free core. The per-bank table has every slack positive (worst read
path bank 3 +0.873 ns). The pad list and pin map check passes on r20's
layout and fails on a list with two pins exchanged. The reset
simulation and the scan flush pass.

``signoff run signoff/psc_chip.toml --release`` ran beside the sign-off
and was stopped unfinished; it had already failed ``antenna``, as an open
item fails under the release bars. The hand-off views were written from
r19, whose flow files are the release's (``runs/r19.rst``): 13 files,
each read back, the models within 0.005 ns of flat timing.

Open items
----------

Each stands in ``signoff/pending`` with its figure, and in the README:

- electrical: slew on 92 pins at slow (worst 4.598 ns against
  2.507 ns), capacitance on 4; nets that the global route lays round the
  west street for a 1.4 mm span (FP-5, FP-6).
- antenna: 25 nets, from nets that the ECO routed again.
- routing, LVS, DRC: 91 shorts, 47 LVS shorts (VDD to signal among
  them), 7 DRC markers, at the ECO routes' 587 markers.
- The registers' clock spread at slow (0.361 ns against 0.25 ns) and the
  SRAM advance of seven SRAMs.
- ``make signoff`` from a clean clone takes about 6 hours.
- Mutants 19, 106 and 108 survive the bench (``runs/mutants.rst``).
- The design holds 2.3 times the planned 32,000 cells, so the die is
  3.93 mm rather than about 3.6 mm.
- ``scan_en`` is timed in no sign-off mode of this release: ``func``
  holds it at 0 and ``shift`` at 1 by case analysis, so neither checks the
  enable from the pin through its buffer tree to the scan flops, and
  ``shift`` does not time the flops' functional inputs (a capture
  cycle).
- The rows of ``signoff/pending`` are keyed on whole checks (routing,
  antenna, drc, lvs, electrical), so a new failing item of one of those
  checks would read as open rather than fail.

Since 1.0
---------

Changes on main after the release, not yet in a release. The layout
r26 (``runs/r26.rst``), r25's routed database taken through the ECO
that routes the whole chip again, carries them to a sign-off, which
read SIGNOFF OPEN (28 passed; open antenna, electrical), with routing,
DRC and LVS passing; it is not signed off.

- The ECO's round routes the whole chip again on its guides (the
  detailed route's, and the incremental global route's for the nets
  that its repair made or changed), in up to 20 passes, one round by
  default. On r25's routed database it ended with no router marker,
  where the rounds that routed only the changed nets around the others'
  wires left 451 and 543; the old stage is kept outside the flow
  (``flow/retired/eco_incr_e19c5ff.tcl``, which runs at commit e19c5ff).
  r26 has 60 antenna nets (r25: 37).
- The ``shift`` mode leaves ``scan_en`` free (only ``test_mode`` is held
  by case analysis), so the enable is timed to every scan flop at 40 ns
  and the functional inputs are timed at 40 ns as well. On r23 every
  ``shift`` setup and hold item passes; the enable's worst slack is
  +3.558 ns of setup at slow and +0.274 ns of hold at fast.
- In ``shift``, where ``rst_n`` resets every flop directly, the
  crossings check lists it under an entry of its own (scheme other);
  the tester holds ``rst_n`` high through shift and capture.
- The rows of ``signoff/pending`` each name one failing item with its
  figure (antenna, and slew and capacitance by mode and corner, on
  r26), so a failing item of any other check, or any DRC, routing or
  LVS item, fails the sign-off. A sign-off of a layout built on another
  machine can differ from r26's items: the ECO up to e19c5ff left
  different markers in each run (r23: 221 router rule markers, DRC M2.b 7, M5.b 7
  and TM1.b 2; r25: 91 markers, M2.b 4 and M4.b 2; a ``make signoff``
  at d2efe83 on two other machines: Metal3 shorts on other nets, M4.b 3
  and M4.e 1 inside bank 5), and r26's ECO has not been run on another
  machine. Such a run reads FAIL on what it finds without a row; that
  is a listed miss, not a pass.
- The ``azimuth`` run of the bench ends with eight pixels one unit inside
  the start edge of a fan, in the first row of their blocks, and the
  sign-off's fault check plants the fault that only this step catches.
- The hand-off views are written from r23 (not yet from r26): the
  ``shift`` models carry the setup and hold arcs of ``scan_en`` (107
  arcs, against 99 in 1.0).
- The ECO gives a net that lost its wires, and got no guides from the
  incremental router and has none on record, one guide box over its
  pins' gcells (a round resumed from a saved one stopped on five such
  nets).
- The workload run of the bench draws fans of 240 to 255 counts across
  each diagonal: W is 3,077 core cycles and N_MIN 1,713 samples (2,341
  and 1,304 in 1.0, from fans of one and two counts).
- The interface specification states the behaviour of ``raster_idle``, of
  SPI frames across the rise of ``rst_n``, of writes to ``DECAY``,
  ``H_BLANK`` and ``V_BLANK``, of a header 0 where header 1 is due, of the
  table and fan registers, and of unused register bits.

