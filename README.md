# Winnipeg-PSC

Winnipeg-PSC is a marine-radar PPI scan converter, sold as a standalone
display-processor chip. Radar spokes arrive on a 50 MHz source-synchronous
video port, are thresholded to 4-bit intensity and held in a two-port line
buffer. For each spoke, two rasterizer lanes draw the fan between it and the
previous spoke into a 512 x 512 frame held in eight 2048 x 64 frame banks,
with a max-hold blend, a periodic decay and a raster scan-out to a 45 MHz
display port. The host loads the registers and the sine table over SPI. The
chip is built flat as `psc_chip` on IHP SG13G2 at 90 MHz, with ten SRAM
macros and 64 pads in an LQFP-64, and an L-shaped core whose north-east
quarter is kept free.

![layout of r23](runs/r23.png)

The picture is r23's final layout, drawn by `flow/image.py` from the DEF
that its second ECO round wrote: frame banks along the south edge and
above the bottom channel, banks 5 and 6 in the north-west arm with the
channel between them, line buffer and sine table on the west edge, the
logic (blue to red by density) in the channels, the empty north-east
quarter, and the pad ring.

## Targets and results

The design is not signed off. The figures are from r23 (`runs/r23.rst`),
the flow files as they stood from commit 84ec48c to commit df33289
taken from the global route to GDS in a clean clone, and from its
sign-off at commit a4e0a25 (rows of `signoff/pending` as they stood
there, lock compared) with
`signoff run signoff/psc_chip.toml -D flow=CLONE/build/flow --record -j 12`:
verdict SIGNOFF OPEN, every failing item on its own row of
`signoff/pending`. r23 reused the databases of r22 up to the clock
tree (same sources), ran its ECO's first round in one session and its
second resumed from the saved first round with commit 84ec48c, so no
single `make signoff` from a clean clone made it. Since then the ECO
has changed (commit 2d40c10), so the flow at the head of main does not
make r23. A `make signoff` from a clean checkout at commit d2efe83, run
on two other machines, failed on three items that r23 does not have: 2
Metal3 short markers in the routing check, and 3 Metal4 space markers
(M4.b) and 1 Metal4 wide-line space marker (M4.e) in the DRC, inside
bank 5 at the west edge of its VSS strap. These now stand on rows of
their own in `signoff/pending` with those figures. The other rows give
r23's figures; that run's figures for them are not known here, and no
such run has been made on this machine. The wedge time comes from the
bench alone and is of the head of main.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup +0.320 ns, TNS 0; typical +2.069, fast +2.032 ns | r23, sign-off |
| Hold, every mode and corner | 0 ns | met: worst +0.092 ns at fast in both modes; +0.310 ns at slow in both; removal and recovery met | r23, sign-off |
| Shift mode, 25 MHz | setup met | met: +3.558 ns at slow (the scan enable), typical +5.281, fast +6.188 ns, with `scan_en` free | r23, sign-off |
| Scan enable, shift mode | timed from the pin to every scan flop at 40 ns, setup and hold, at every corner | timed: `shift` holds only `test_mode` by case analysis and the sign-off's slack items pass at every corner; the enable's own worst slack is +3.558 ns of setup at slow (+5.281 typical, +6.188 fast) and +0.274 ns of hold at fast (+1.058 slow, +0.547 typical) | r23, sign-off; `scripts/scan_en_slack.tcl` on its views |
| Slew and capacitance | no miss | slew on 115, 53 and 29 pins at slow, typical and fast in each mode (worst `fanout27879/A` 5.445 ns against 2.507 ns), capacitance on 7, 2 and 2 pins (worst `u_bank[1]` SRAM `A_DOUT[4]` 88.4 fF against the macro's 64 fF); fanout met | r23, sign-off |
| Antennas | none | 18 nets (worst `u_core.block_data[99]` on Metal4, ratio 214.0 against 200) | r23, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 3,077 (fans of 240 to 255 counts, polled; N_MIN 1,713 samples) | bench run test=workload at commit ab8ebff |
| Planned size | 64,000 cells, 96,000 at most | size check PASS | r23, sign-off |
| Utilization of the core left by notch, macros, halos | 53% at the start | 70.2% routed | r23, `make check-layout` |
| Clock tree, registers | at most 4.0 ns at slow; 1st to 99th percentile within 0.25 ns at slow and fast | 3.056 to 3.462 ns at slow, spread 0.352 ns; 1.263 to 1.441 ns at fast, spread 0.165 ns | r23, `make clock-report` |
| Clock tree, SRAMs | 1.0 to 1.2 ns ahead of their registers at slow | banks 0 to 4 1.113 to 1.194 ns; bank 7 1.204 ns; bank 5 0.672, bank 6 0.824, line buffer 1.376, sine table 1.664 ns; clocks check PASS | r23, `make clock-report` and sign-off |
| Routing | no marker, no overflow | overflow 0; 201 short markers (Metal2 50, Metal4 62, Metal5 88, TopMetal1 1), 18 spacing markers (Metal2 7, Metal4 3, Metal5 7, TopMetal1 1), 2 Via4 cut spacing, and 117 shorts in the trace; 2 of 12 items pass; left by the ECO (233 router markers after round 2). At d2efe83 from a clean checkout, also 2 Metal3 short markers | r23, sign-off; clean checkout at d2efe83 on two other machines |
| Static IR drop | 3% per rail | VDD 10.4 mV (0.86%), VSS 8.9 mV (0.74%); ir and power checks PASS (105.6 mW at typical on the workload, by the power check) | r23, sign-off |
| DRC, LVS | clean | LVS 25 of 26 items: 55 shorts, one of them joining VDD and VSS through a signal net, from the routing shorts; DRC: 16 markers (7 M2.b, 7 M5.b, 2 TM1.b) at the same places. At d2efe83 from a clean checkout, also 3 M4.b and 1 M4.e markers inside bank 5 | r23, sign-off; clean checkout at d2efe83 on two other machines |
| Per-bank table | positive slack on every bank | every path positive; worst read bank 3 +1.048 ns, longest return bank 6 7,646 um at +5.091 ns (`runs/bank_table.rst`) | r23, `make check-layout` |
| TopMetal2 spacing, pad list and pin map, scan flush | clean | PASS (64 of 64 pins at their pad, side, slot and bond pad; TopMetal2 spacing; 4 chains of 3,202, 3,202, 3,202 and 3,200 flushed) | r23, `make check-layout` |
| Hand-off views | written, read back, models against flat timing | r23's, written at commit a4e0a25: 13 files with a manifest; each read back; 93 arcs per `func` model and 107 per `shift` model (with the setup and hold arcs of `scan_en`), each within 0.005 ns of flat timing at slow and fast; the check fails on its two bad inputs | r23, `make views check-views check-views-bad` |
| Four-state reset simulation | no control output unknown | PASS | r23, `make check-reset`; CI |
| Function checks | bench, coverage 90%, mutants at least 85% | bench 13 of 13, coverage, mutants, gate-level simulation, equivalence, crossings, rtl PASS under the sign-off; mutant survivors 19, 106, 108 in `runs/mutants.rst`; `test=azimuth` now ends with eight pixels one unit inside a fan's start edge and fails with `row_ep[0]` of `raster_lane` set to -1, which every other run passes | r23, sign-off; head of main, `tb/run.sh` |
| Die area | at most 15,454,334 um2 | 15,454,333 um2 (3,931.2 um square) | floorplan of every run since place-3 |

## Status

RTL is frozen at commit 662fb1c. Release 1.0 is commit 93004d0 (tag
`v1.0`, `doc/release_notes.rst`); its sign-off, r20, read SIGNOFF OPEN
with the rows of `signoff/pending` keyed on whole checks
(`runs/r20.rst`). The latest
sign-off is r23's, at commit a4e0a25 in a checkout of main beside the
clean clone whose final files it read, from 21:56 UTC on 2026-12-31
(to 00:27 UTC on 2027-01-01, 2 h 30 min, beside an ECO run):

    SIGNOFF OPEN psc_chip (not signed off): 24 passed; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record

Each open item of that run stood on its own row of `signoff/pending`:
routing (10 items), antenna, LVS shorts, DRC M2.b, M5.b and TM1.b, and
slew and capacitance at every corner in both modes; no row was without a
failing item. The three rows added since, for the clean checkout at
d2efe83 (routing `rules/Short/Metal3`, DRC `rule/M4.b` and `rule/M4.e`),
have nothing under them on r23, so the same sign-off of r23's files with
the rows as they stand now would fail on those three rows. The lock check compared the specification's limits (PASS). Every
figure (slack, electrical, antenna, routing, DRC, LVS, power and IR) is
the same as in r23's first sign-off at commit df33289 (18:55 to
21:03 UTC), whose verdict was FAIL on one item alone, the row
`rule/M4.b` under which nothing failed (removed at commit 4635a15).
Setup and hold pass in both modes at every corner (worst
slack of each, from the sign-off's timing of one mode and corner a
session; TNS 0 everywhere):

| Mode, corner | Setup WNS (ns) | Hold WNS (ns) |
|---|---|---|
| func, slow | +0.320 | +0.310 |
| func, typical | +2.069 | +0.175 |
| func, fast | +2.032 | +0.092 |
| shift, slow | +3.558 | +0.310 |
| shift, typical | +5.281 | +0.169 |
| shift, fast | +6.188 | +0.092 |

In `shift` the worst setup path at every corner is the scan enable's,
from `scan_en` to the SCE pin of a falling-edge display register
(`u_scanout.disp_data[5]`).

Stage times of r23 (15 cores at 2.0 GHz, pinned thread counts):
synthesis to clock tree r22's (3,944 s, the same sources), global route
3,570 s, detailed route 7,898 s, ECO round 1 about 5,000 s, round 2
6,515 s (resumed), GDS 386 s, picture 39 s; then the sign-off
(18:55 to 21:03 UTC, 2 h 8 min), and the layout checks and clock report beside it.
On this machine the stages take 1.5 to 2 times as long as on r20's, so
the chain from a clean clone would take ten hours or more here (an
estimate from the stages run).

What is open:

- Routing: the ECO's second round left 233 router markers (77 of them
  with VDD or VSS) where r19's resumed round left 109; the routing
  check reads 201 short markers, 18 spacing and 2 cut-spacing markers and 117 shorts in its trace of wires and vias. LVS and DRC fail at the same places
  (55 LVS shorts, one joining VDD and VSS through a signal net; 7 M2.b, 7 M5.b and 2 TM1.b DRC markers). A round 2 run in round 1's session and one resumed
  from the saved round 1 route different numbers of nets (r20 8,513
  against r19's 8,064; r23's first try 7,842 against 8,105); why has
  not been looked into. r24 (`runs/r24.rst`, a trial on a copy of
  r23's build, no whole sign-off) ran a third round: 102 router
  markers, and in the routing check 87 short markers, 8 spacing markers
  and 45 traced shorts (r23: 201, 18 and 117), 8 antenna nets, setup
  +0.175 ns; 36 of its markers stood on one net that an earlier
  round's repair made, which the ECO could not route again because it
  recorded no guides for such nets (FP-12, mended at commit 2d40c10).
  A fourth round with that commit routed those nets again: 97
  markers, none of them with a supply net any more, 72 of them on three
  such nets guided by one box over their pins' gcells, which crosses
  banks where only Metal5 is free; by the sign-off's routing, antenna,
  electrical and slack checks alone, 106 short and 2 spacing markers and 17 traced shorts (r23: 117), 2 antenna nets, slew on
  126 pins and capacitance on 6 at slow, setup +0.149 ns and hold
  +0.098 ns.
- Antennas: 18 nets, which the ECO's second round routed again without
  a diode of their own.
- Slew and capacitance: 115 slew and 7 capacitance misses at slow (53
  and 2 at typical, 29 and 2 at fast), the same pins in both modes.
  Most slew misses are nets that the global route lays 3 to 5.4 mm
  round the west street for a 1.4 mm span, after the stage's only slew
  and capacitance repair; a buffer from the ECO does not shorten them.
  The west street and the channels are full on every layer in the
  global router's gcell grid, and the router finds room for the last
  nets in the gap between core and pad ring. Repeaters along the nets'
  own routes (r21, a trial step off in the flow) and holding back less
  of Metal2 and Metal3 (0.3 and 0.2, r21e and r22) each cut the detours
  at global route, but the first laid new bank-crossing nets round the
  street again and the second left the detailed route with ten times
  the violations, so neither is in the flow (FP-5, FP-6). The
  capacitance misses are SRAM read outputs (`A_DOUT[4]` of banks 1 and
  3, over the macro's 64 fF) and fanout buffers on long routes.
- The registers' clock spread at slow (0.352 ns against 0.25 ns), and
  the SRAM advance of bank 7 (1.204 ns), banks 5 and 6, the line buffer
  and the sine table.
- r23 is not one `make signoff` from a clean clone: it reused r22's
  databases to the clock tree and resumed its ECO's second round from
  the first. Such a run would take ten hours or more on this machine,
  over the 5.5-hour aim. The one made at d2efe83 on two other machines
  gave the Metal3 shorts and the Metal4 spacing inside bank 5 (M4.b 3,
  M4.e 1) that r23 does not have; their cause has not been looked into,
  since that run's database was not rebuilt here.
- The release run of the sign-off (`--release`) has not run to its end;
  with open items it fails by rule.
- Mutant survivors 19, 106 and 108 (`runs/mutants.rst`), which no port
  shows in legal use.
- Banks 5 and 6 cannot be turned to face the west street inside the
  outline (turned, the two need 1,569 um of height where 1,537 um are
  free).
- The design is 2.3 times the planned 32,000 cells, so the die is
  3.93 mm rather than about 3.6 mm.

Closed:
- full-size RTL of every unit, the reference model and the chip bench;
  bench, coverage and mutants pass under the sign-off command
- reset tests by name (`doc/design_review.rst`, Reset tests)
- constraints by mode, passing the sign-off's sdc, constrained,
  exceptions, clocks and crossings checks
- `scan_en` timed to every scan flop in `shift` at every corner (FP-9)
- rows of `signoff/pending` keyed on the failing items (FP-11)
- floorplan, pad ring, macro placement, power grid and IR drop, scan with
  lockup latches; the pad list checked against r23's layout (and seen to
  fail on a list with two pins exchanged)
- setup and hold in both modes at every corner, on r23
- per-bank table on r23, every slack positive
- hand-off views written from r23 and read back
- removal at `spi_cs_n` (FP-7) and the layout picture (FP-8)

`flow/route_repeaters.tcl` (repeaters along the global route's nets,
off unless `ROUTE_REP_MIN` is set) is a trial step that r23 does not
use; it stays in the flow and runs, when the variable is set, at
commit a4e0a25, the commit of r23's latest sign-off.

The history of the runs, r1 to r23, is in `runs/README.rst` and the
records it lists.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, its fault check (each fault listed under `[[fault]]` in
`signoff/psc_chip.toml` is planted in a copy and must fail the bench
run it names), the flow through global placement, the sign-off's early check of
the placed database, the floorplan and scan check (which must also fail
on the bad settings in `tests/cases/floorplan_bad.cfg`), and the
four-state reset simulation with its failing case.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place_global`, `scan`, `place` | flow stages, each saving a database under `build/flow/` |
| `make cts`, `route_global`, `route` | clock tree, global route with antennas and hold repair, one detailed route |
| `make eco`, `final`, `picture` | the incremental ECO on the extracted routed chip (only changed nets routed again), the GDS with seal ring and fill, and the layout picture |
| `make signoff` | the whole flow to the picture, `signoff run signoff/psc_chip.toml`, then `check-layout`, `check-layout-bad`, `check-reset`, `check-reset-bad` and `clock-report`, and the stage times |
| `make views`, `check-views`, `check-views-bad` | hand-off views (GDS, netlists, LEF, SPEF, SDC, Liberty per mode and corner) with a manifest, each read back; the models against flat timing, and the check on bad inputs |
| `make stage-times`, `adopt-keys` | the latest time of each stage; records for a build folder made before the stage keys |
| `make check-layout`, `check-layout-bad` | utilization, pad list and pin map, TopMetal2 spacing, per-bank table, scan flush on the final files, and each on a bad input |
| `make clock-report` | register clock latency, skew and SRAM advance of the final layout at slow and fast, one corner a run |
| `make check-reset`, `check-reset-bad` | four-state reset simulation in Icarus, and its failing case |
| `make check-function` | sign-off lock, design, bench, coverage and mutants |
| `make check-faults` | sign-off fault check: each planted fault of `tests/faults/` must fail its bench run |
| `make check-early`, `check-floorplan` | sign-off early check and the floorplan check on the placed database |
| `make model` | Murphi models of the frame-bank pipeline (needs the Debian package `rumur`) |
| `make cases` | the bench's expected data, from the reference model |
| `tb/run.sh [test ...]` | the chip bench in Verilator, outside the sign-off command |
| `tests/bank/run.sh` | the directed forwarding bench of the frame banks |

`FLOW_OUT=...` moves the flow's folder; `make signoff` passes it to the
sign-off command, with `--record`. A stage runs again when the content of
one of its sources or the output of the stage before changes, not when a
checkout gives the files new dates (`scripts/stage_key.py`). Stage times
on this machine (15 cores) are in the Status section. `make check-reset-random`
runs the reset tests from random start states (outside CI).

Tools the project needs: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy,
the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow's
platform files at `$FLOW_HOME/platforms/ihp-sg13g2`, which the flow
reads in place.

## Documents

- `doc/spec.rst`: design specification, floorplan, routing and clocking
- `doc/interface.rst`: ports, registers and behaviour, for verification
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/pads.rst` and `doc/pad_list.csv`: the pad list, read by the floorplan
- `runs/`: the run table, the run records and the per-bank table
