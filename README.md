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

![layout of r25](runs/r25.png)

The picture is r25's final layout, drawn by `flow/image.py` from the DEF
that its second ECO round wrote: frame banks along the south edge and
above the bottom channel, banks 5 and 6 in the north-west arm with the
channel between them, line buffer and sine table on the west edge, the
logic (blue to red by density) in the channels, the empty north-east
quarter, and the pad ring.

## Targets and results

The design is not signed off. The figures are from r25
(`runs/r25.rst`): the flow of main built in one go from an empty build
folder, in a clone at commit d2efe83 (the flow files are the same at
the head of main), and its sign-off from a checkout of main with the
lock compared, `signoff run signoff/psc_chip.toml -D flow=CLONE/build/flow --record -j 14`.
The wedge time comes from the bench alone and is of the head of main.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup +0.334 ns, TNS 0; typical +2.135, fast +2.082 ns | r25, sign-off |
| Hold, every mode and corner | 0 ns | met: worst +0.078 ns at fast in both modes; +0.317 ns (func) and +0.249 ns (shift) at slow; removal and recovery met | r25, sign-off |
| Shift mode, 25 MHz | setup met | met: +3.380 ns at slow (from `rst_n`), typical +5.333, fast +6.216 ns, with `scan_en` free | r25, sign-off |
| Scan enable, shift mode | timed from the pin to every scan flop at 40 ns, setup and hold, at every corner | timed: `shift` holds only `test_mode` by case analysis, and the sign-off's slack items pass at every corner on r25; the enable's own worst slack, read on r23's views, is +3.558 ns of setup at slow and +0.274 ns of hold at fast | r25, sign-off; r23, `scripts/scan_en_slack.tcl` on its views |
| Slew and capacitance | no miss | slew on 81, 45 and 28 pins at slow, typical and fast in each mode (worst `wire14502/A` 4.797 ns against 2.507 ns), capacitance on 4 pins at slow (worst `fanout26922/X` 645.1 fF against 600 fF) and none at typical or fast; fanout met | r25, sign-off |
| Antennas | none | 37 nets (worst `u_core.bank_rd_data[159]` on Metal5, ratio 269.1 against 200) | r25, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 3,077 (fans of 240 to 255 counts, polled; N_MIN 1,713 samples) | bench run test=workload at commit ab8ebff; the same in r25's sign-off |
| Planned size | 64,000 cells, 96,000 at most | size check PASS (74,254 cells from synthesis, 105,500 placed with fill) | r25, sign-off |
| Utilization of the core left by notch, macros, halos | 53% at the start | 70.0% routed | r25, `make check-layout` |
| Clock tree, registers | at most 4.0 ns at slow; 1st to 99th percentile within 0.25 ns at slow and fast | 3.079 to 3.476 ns at slow, spread 0.364 ns; 1.265 to 1.461 ns at fast, spread 0.181 ns | r25, `make clock-report` |
| Clock tree, SRAMs | 1.0 to 1.2 ns ahead of their registers at slow | banks 0 to 3 1.116 to 1.205 ns; bank 4 1.215, bank 7 1.210 ns; bank 5 0.672, bank 6 0.818, line buffer 1.352, sine table 1.792 ns; clocks check PASS | r25, `make clock-report` and sign-off |
| Routing | no marker, no overflow | overflow 0; 86 short markers (Metal2 15, Metal3 2, Metal4 3, Metal5 66), 5 spacing markers (Metal2 3, Metal4 2) and 70 shorts in the trace, one of them VDD to a signal net; 2 of 13 items pass; left by the ECO (543 router markers after round 2) | r25, sign-off |
| Static IR drop | 3% per rail | 10.4 mV (0.86%) worst; ir and power checks PASS (105.5 mW at typical on the workload, by the power check) | r25, sign-off |
| DRC, LVS | clean | LVS 25 of 26 items: 46 shorts, one of them joining VDD and a signal net, from the routing shorts; DRC: 6 markers (4 M2.b, 2 M4.b) at the routing spacing markers | r25, sign-off |
| Per-bank table | positive slack on every bank | every path positive; worst read bank 3 +0.869 ns, longest return bank 5 8,817 um at +4.112 ns | r25, `make check-layout` |
| TopMetal2 spacing, pad list and pin map, scan flush | clean | PASS (64 of 64 pins at their pad, side, slot and bond pad; TopMetal2 spacing; 4 chains of 3,202, 3,202, 3,202 and 3,200 flushed) | r25, `make check-layout` |
| Hand-off views | written, read back, models against flat timing | r23's, written at commit a4e0a25: 13 files with a manifest; each read back; 93 arcs per `func` model and 107 per `shift` model, each within 0.005 ns of flat timing at slow and fast; the check fails on its two bad inputs; not yet written from r25 | r23, `make views check-views check-views-bad` |
| Four-state reset simulation | no control output unknown | PASS | r25, `make check-reset`; CI |
| Function checks | bench, coverage 90%, mutants at least 85% | bench 13 of 13, coverage (lines 99.8%, branches 99.5%), mutants (96.7%, control 90%), gate-level simulation on both netlists, equivalence, crossings, rtl and the planted fault PASS under the sign-off; mutant survivors 19, 106, 108 in `runs/mutants.rst`; `test=azimuth` ends with eight pixels one unit inside a fan's start edge and fails with `row_ep[0]` of `raster_lane` set to -1, which every other run passes | r25, sign-off |
| Die area | at most 15,454,334 um2 | 15,454,333 um2 (3,931.2 um square) | floorplan of every run since place-3 |

## Status

RTL is frozen at commit 662fb1c. Release 1.0 is commit 93004d0 (tag
`v1.0`, `doc/release_notes.rst`); its sign-off, r20, read SIGNOFF OPEN
with the rows of `signoff/pending` keyed on whole checks
(`runs/r20.rst`).

The latest sign-off is r25's second, on the rows of `signoff/pending`
as they stand, from a checkout of main at commit 2c12a6d with those rows
(19:58 to 21:09 UTC on 2027-01-01, 1 h 11 min):

    SIGNOFF OPEN psc_chip (not signed off): 25 passed; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, record

Its first sign-off, with the rows written for r23 and for the run at
d2efe83 elsewhere, read FAIL: eleven of those rows had nothing under
them, since the items that the ECO's routes leave differ between runs
(see below). Setup and hold pass in both modes at every corner (worst
slack of each, from the sign-off's timing of one mode and corner a
session; TNS 0 everywhere):

| Mode, corner | Setup WNS (ns) | Hold WNS (ns) |
|---|---|---|
| func, slow | +0.334 | +0.317 |
| func, typical | +2.135 | +0.154 |
| func, fast | +2.082 | +0.078 |
| shift, slow | +3.380 | +0.249 |
| shift, typical | +5.333 | +0.154 |
| shift, fast | +6.216 | +0.078 |

Stage times of r25 (15 cores, pinned thread counts): synthesis to
global placement and scan 100 s, placement 563 s, clock tree 1,306 s,
global route 1,356 s, detailed route 2,993 s, ECO (two rounds) 4,262 s,
GDS and picture 139 s, 3 h in all; the sign-off took 1 h 1 min.

What is open:

- Routing: the ECO's second round left 543 router markers; the routing
  check reads 86 short markers, 5 spacing markers and 70 shorts in its
  trace of wires and vias. LVS (46 shorts, one joining VDD and a signal
  net) and DRC (4 M2.b, 2 M4.b) fail at the same places. r24
  (`runs/r24.rst`, a trial of two more rounds on r23's build, no
  sign-off) took the traced shorts from 117 to 17; further rounds are
  not in the flow.
- The ECO's leftovers change between runs of the same sources. The
  detailed route repeats exactly (r25's passes equal r19's), but a
  `make signoff` at d2efe83 on two other machines had Metal3 shorts on
  other nets and M4.b and M4.e markers inside bank 5's outline, which r25
  does not have, and r25 has none of r23's TopMetal1, Via4 and M5.b
  markers. So the rows of `signoff/pending` for routing rules, DRC and
  capacitance take every item of their kind (`rules/*`, `rule/*M*`,
  `capacitance/*`), with the figures of each run in their reasons. The
  cause has not been found.
- Antennas: 37 nets after the ECO's second round (16 after its first).
- Slew and capacitance: 81 slew misses at slow (45 at typical, 28 at
  fast) and 4 capacitance misses at slow, the same pins in both modes.
  On r23 most slew misses were nets that the global route lays 3 to 5.4
  mm round the west street for a 1.4 mm span, after the stage's only
  slew and capacitance repair. The west street and the channels are
  full on every layer in the global router's gcell grid. Repeaters
  along the nets' own routes (r21, a trial step off in the flow) and
  holding back less of Metal2 and Metal3 (0.3 and 0.2, r21e and r22)
  each cut the detours at global route, but the first laid new
  bank-crossing nets round the street again and the second left the
  detailed route with ten times the violations, so neither is in the
  flow (FP-5, FP-6). r25's slew pins have not been sorted by cause.
- The registers' clock spread at slow (0.364 ns against 0.25 ns), and
  the SRAM advance of banks 3, 4 and 7 (1.205, 1.215 and 1.210 ns),
  banks 5 and 6, the line buffer and the sine table.
- The hand-off views are r23's; they have not been written from r25.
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
  bench, coverage, mutants and the planted fault pass under the sign-off
  command
- reset tests by name (`doc/design_review.rst`, Reset tests)
- constraints by mode, passing the sign-off's sdc, constrained,
  exceptions, clocks and crossings checks
- `scan_en` timed to every scan flop in `shift` at every corner (FP-9)
- floorplan, pad ring, macro placement, power grid and IR drop, scan with
  lockup latches; the pad list checked against r25's layout (and seen to
  fail on a list with two pins exchanged)
- setup and hold in both modes at every corner, on r25
- per-bank table on r25, every slack positive
- one `make signoff` chain from a clean clone (r25)
- removal at `spi_cs_n` (FP-7) and the layout picture (FP-8)

`flow/route_repeaters.tcl` (repeaters along the global route's nets,
off unless `ROUTE_REP_MIN` is set) is a trial step that r25 does not
use.

The history of the runs, r1 to r25, is in `runs/README.rst` and the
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
