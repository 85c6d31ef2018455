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

![layout of r20](runs/r20.png)

The picture is r20's final layout, drawn by `flow/image.py` from the DEF
that its second ECO round wrote: frame banks along the south edge and
above the bottom channel, banks 5 and 6 in the north-west arm with the
channel between them, line buffer and sine table on the west edge, the
logic (blue to red by density) in the channels, the empty north-east
quarter, and the pad ring.

## Targets and results

The design is not signed off. The figures are from r20 (`runs/r20.rst`),
`make signoff` run from a clean clone of commit 93004d0 (release 1.0)
into an empty build folder: flow 3 h 56 min, sign-off and checks about
2 h, exit 0, verdict SIGNOFF OPEN. The hand-off views are r19's
(`runs/r19.rst`, the same flow files; r20 repeats r19 exactly up to
its ECO's second round). Since r20 the global-route stage has gained a
trial step (repeaters along the routes, off unless `ROUTE_REP_MIN` is
set) and a closing slew and capacitance report; with the step off the
stage does what r20's did (r21f ended the stage exactly where r19's
did). Between commits c77d9d2 and 4b2cdb8 the flow held back less of Metal2 and Metal3 in
the global route (r21e, r22); 4b2cdb8 sets r19's values again, and r23
has taken the flow at the head of main to the detailed route and its
ECO but not yet to sign-off, so no sign-off figure below comes from
it. From commit 3e554e2 the
`shift` sign-off mode leaves `scan_en` free, so that the enable is timed
to every scan flop; r20's sign-off held it at 1 by case analysis, so its
`shift` figures below hold no path from `scan_en`, and its functional
inputs were not timed in `shift` either. The layout run that will be
signed off with these constraints, r23, has not reached sign-off (see
Status). The wedge time comes from the bench alone and is of the head
of main.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup +0.218 ns, TNS 0; typical +2.137, fast +2.080 ns | r20, sign-off |
| Hold, every mode and corner | 0 ns | met: worst +0.078 ns at fast in both modes; +0.317 and +0.192 ns at slow in func and shift; removal and recovery met | r20, sign-off |
| Shift mode, 25 MHz | setup met | met (+3.371 ns at slow, a recovery check), with `scan_en` held at 1 | r20, sign-off |
| Scan enable, shift mode | timed from the pin to every scan flop at 40 ns, setup and hold, at every corner | not yet timed in any sign-off: the constraint is in from commit 3e554e2, r23 has not reached sign-off | none yet |
| Slew and capacitance | no miss | slew on 92, 46 and 28 pins at slow, typical and fast (worst `wire14502/A` 4.598 ns against 2.507 ns), capacitance on 4 pins at slow (worst 646.4 fF against 600 fF), none at typical and fast; fanout met | r20, sign-off |
| Antennas | none | 25 nets (worst cumulative ratio 408.4 against 200) | r20, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 3,077 (fans of 240 to 255 counts, polled; N_MIN 1,713 samples) | bench run test=workload at commit ab8ebff |
| Planned size | 64,000 cells, 96,000 at most | size check PASS | r20, sign-off |
| Utilization of the core left by notch, macros, halos | 53% at the start | 70.0% routed | r20, `make check-layout` |
| Clock tree, registers | at most 4.0 ns at slow; 1st to 99th percentile within 0.25 ns at slow and fast | 3.084 to 3.473 ns at slow, spread 0.361 ns; 1.266 to 1.462 ns at fast, spread 0.181 ns | r20, `make clock-report` |
| Clock tree, SRAMs | 1.0 to 1.2 ns ahead of their registers at slow | banks 0, 1, 2 1.116 to 1.191 ns; banks 3, 4, 7 1.204 to 1.212 ns; bank 5 0.673, bank 6 0.823, line buffer 1.350, sine table 1.790 ns; clocks check PASS | r20, `make clock-report` and sign-off |
| Routing | no marker, no overflow | overflow 0; 91 shorts (Metal2 15, Metal3 1, Metal4 3, Metal5 101, TopMetal1 1 short markers) and 13 spacing markers, 6 of them VDD with one net, 2 of 11 items pass, left by the ECO's routes (587 router markers after round 2) | r20, sign-off |
| Static IR drop | 3% per rail | VDD 9.9 mV (0.82%), VSS 8.7 mV (0.72%); ir and power checks PASS (100.5 mW, typical, workload) | r20, sign-off |
| DRC, LVS | clean | LVS 25 of 26 items: 47 shorts, VDD to signal among them, from the routing shorts; DRC 3 of 5 items: 7 spacing markers (4 M2.b, 3 M5.b) at the same places | r20, sign-off |
| Per-bank table | positive slack on every bank | every path positive; worst read bank 3 +0.873 ns, longest return bank 5 8,884 um at +4.191 ns (`runs/bank_table.rst`) | r20, `make check-layout` |
| TopMetal2 spacing, pad list and pin map, scan flush | clean | PASS (64 of 64 pins at their pad, side, slot and bond pad; TopMetal2 spacing; 4 chains flushed) | r20, `make check-layout` |
| Hand-off views | written, read back, models against flat timing | 13 files with a manifest; each read back (GDS by KLayout, LEF by OpenROAD, netlists, SPEF and Liberty by OpenSTA); 93 and 99 arcs per model (func, shift) within 0.005 ns of flat timing at slow and fast; the check fails on its two bad inputs | r19, `make views check-views check-views-bad` |
| Four-state reset simulation | no control output unknown | PASS | r20, `make check-reset`; CI |
| Function checks | bench, coverage 90%, mutants at least 85% | bench 13 of 13, coverage, mutants, gate-level simulation, equivalence and rtl checks PASS under the sign-off; mutant survivors 19, 106, 108 in `runs/mutants.rst` | r20, sign-off |
| Die area | at most 15,454,334 um2 | 15,454,333 um2 (3,931.2 um square) | floorplan of every run since place-3 |

## Status

RTL is frozen at commit 662fb1c. Release 1.0 is commit 93004d0 (tag
`v1.0`, `doc/release_notes.rst`). Its `make signoff` from a clean clone
(r20, 14:32 to 20:35 UTC on 2026-12-29, exit 0) gave:

    SIGNOFF OPEN psc_chip (not signed off): 23 passed; open: routing, antenna, drc, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every failing check stands on a row of `signoff/pending`. Setup and hold
pass in both modes at every corner:

| Mode, corner | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) |
|---|---|---|---|
| func, slow | +0.218 | 0 | +0.317 |
| func, typical | +2.137 | 0 | +0.154 |
| func, fast | +2.080 | 0 | +0.078 |
| shift, slow | +3.371 | 0 | +0.192 |
| shift, typical | +6.233 | 0 | +0.154 |
| shift, fast | +7.858 | 0 | +0.078 |

Stage times of r20 (15 cores, pinned thread counts): synthesis 64 s,
floorplan 8 s, global placement 39 s, scan 2 s, placement 12 min, clock
tree 27 min, global route 31 min, detailed route 68 min, ECO (two
rounds) 93 min, GDS 3 min, picture 15 s: the flow 3 h 56 min; then the
sign-off about 93 min and the layout checks and clock report. `signoff
run --release` ran beside it and was stopped unfinished, with antenna
already failed under the release bars (`runs/r20.rst`).

r20 repeats r19 (`runs/r19.rst`) exactly up to the ECO's first round;
its second round, run in one session, left 587 router markers where
r19's, resumed from a saved round, left 109.

r22 (`runs/r22.rst`) is `make signoff` in a clean clone of commit
3e554e2: the global-route adjustments of c77d9d2 and the `shift` mode
that times `scan_en`. Its detailed route was stopped by the session's
end during pass 8, with 2,010 violations after pass 7 (r19: 179),
mostly Metal4 and Metal5 shorts that fall slowly, and 8.63 m of wire
(r19: 9.13 m). Commit 4b2cdb8 sets the adjustments back to r19's, and
r23 (`runs/r23.rst`, the same clone at 4b2cdb8, from r22's clock tree)
ran the global route (+0.060 ns, TNS 0, hold +0.051 ns, no overflow,
11.51 m) and the detailed route (2 markers after 20 passes, as r19's;
+0.304 ns extracted, 74 antenna nets, 9.11 m in 7,898 s). Its ECO's
first round ended at -1.218 ns (TNS -4.200 ns, 7 endpoints in the two
lanes behind a `nand2b_1` that drives 0.517 pF), 437 router markers and
36 antenna nets, where r19's ended at +0.344 ns; its second round,
which took 7,842 nets to route again, was stopped by the session's end.
Round 2 (from the saved round 1), the GDS and the sign-off follow. On this
machine (15 cores at 2.0 GHz) the stages take 1.5 to 2 times as long as
on r20's (placement 21 min, clock tree 41 min, global route 34 min), so
the chain from a clean clone would take ten hours or more here (an
estimate from the stages run). Its global
route repeated r21e (+0.075 ns, no overflow). A probe on its global
route's database with the placement estimate gave the enable +3.77 ns
of setup at slow and +0.11 ns of hold at fast in `shift`, and no hold
miss that the old constraints did not also show.

What is open:

- `scan_en` has not yet been timed by a sign-off: the `shift` mode that
  times it (commit 3e554e2) waits for r23's sign-off (FP-9).
- The rows of `signoff/pending` are still keyed on whole checks; they
  are to be keyed on the failing items from r23's sign-off (FP-11).
- Slew and capacitance (92 and 4 pins at slow on r20). Most of the nets
  run between the bottom channel and the bank 5/6 channel and are routed
  3 to 5.4 mm for a 1.4 mm span (`net14502` 5,268 um). The global route
  lays these detours after the stage's only slew and capacitance repair,
  and a buffer from the ECO does not shorten the wire. Why: the west
  street and the channels are full on every layer in the global router's
  gcell grid (Metal2, Metal4 and TopMetal1 at 12 to 15 of 15, 12 to 15
  of 15 and up to 3 of 3 tracks across the street; 1,799 nets cross
  y = 1,800 um), and the router finds room for the last nets in the gap
  between core and pad ring. Repeaters along the nets' own routes,
  tried at global route on copies (r21, `runs/r21.rst`), halved the
  stage's slew misses (222 against 427 on the same resumed start) but
  the closing route laid the new bank-crossing nets round the street
  again and setup fell 2.5 ns; they are a trial step, off in the flow.
  Holding back less of Metal2 and Metal3 in the global router (0.3 and
  0.2 in place of 0.5 and 0.35, r21e) took the same stage from 379
  detoured nets to 69 and from 352 slew misses to 82 at +0.074 ns, with
  no overflow. That change was in the flow from commit c77d9d2 to
  4b2cdb8, but r22's detailed route on it left 2,010 violations after
  pass 7, against 179 for r19's at that pass, so r19's values stand
  again and the detours with them (FP-5, FP-6).
- The ECO's routes leave markers: 451 after round 1, 587 after round 2
  on r20 (109 on r19), and the routing check's 91 shorts, LVS's 47
  shorts and DRC's 7 markers sit at them. A third round on a copy of r19 left 30 markers and 13
  antenna nets (not signed off).
- Antennas: 25 nets, from nets that the ECO routed again; r19's diode
  pass at the global route took the nets after the detailed route from
  354 (r18) to 76.
- The registers' clock spread at slow (0.361 ns against 0.25 ns), and
  the SRAM advance of banks 3, 4, 5, 6, 7, the line buffer and the sine
  table.
- `make signoff` from a clean clone takes about 6 hours (r20), over the
  5.5-hour aim; the ECO's two rounds take 93 minutes of it.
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
  exceptions and clocks checks
- floorplan, pad ring, macro placement, power grid and IR drop, scan with
  lockup latches; the pad list checked against r20's layout (and seen to
  fail on a list with two pins exchanged)
- setup and hold in both modes at every corner, on r20, by `make
  signoff` from a clean clone
- per-bank table on r20, every slack positive
- hand-off views written from r19 and read back
- removal at `spi_cs_n` (FP-7) and the layout picture (FP-8)

The history of the runs, r1 to r20, is in `runs/README.rst` and the
records it lists.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement, the sign-off's early check of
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
