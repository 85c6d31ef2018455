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

![layout of r10](runs/r10.png)

The picture is r10's final layout, drawn by `make picture` (`flow/image.py`)
from the DEF that the ECO stage writes: frame banks along the south edge
and above the bottom channel, banks 5 and 6 in the north-west arm with the
channel between them, line buffer and sine table on the west edge, the
logic (blue to red by density) in the channels, the empty north-east
quarter, and the pad ring.

## Targets and results

The design is not signed off. The figures are from r10 unless a row says
otherwise: the flow of commit 58ed68a from r4's placement through the
clock tree and global route, the detailed route of commit 558d185, and the
ECO, GDS and picture of commit 0400f52. The sign-off ran on it at commit
0400f52 (`signoff run signoff/psc_chip.toml -D flow=build/r10 --record
-j 12`) and wrote its row to `runs/signoff.csv`. Its size and equivalence
checks stopped because the run's folder had no `synth.v` (r10 starts from
r4's placement), and passed in a second run with the synthesis of that
placement linked in (`--only size,equiv`, commit 1169185). See
`runs/r10.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup -1.693 ns on 41 of 26,446 endpoints (TNS -26.26 ns); typical and fast met | r10, sign-off |
| Hold, every mode and corner | 0 ns | func -0.180 (slow), -0.141 (typical), -0.156 ns (fast) on 2, 3 and 11 endpoints; shift the same with 12 at fast; removal met everywhere | r10, sign-off |
| Shift mode, 25 MHz | setup met | met | r10, sign-off |
| Slew and capacitance | no miss | 190 slew and 57 capacitance misses at slow (worst 8.73 ns against 2.507 ns), 49 and 33 typical, 30 and 16 fast; fanout met | r10, sign-off |
| Antennas | none | 10 nets (worst ratio 377 against 200) | r10, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 2,341 | sign-off bench, test=workload |
| Planned size | 64,000 cells, 96,000 at most | size check PASS (68,157 cells without buffers and ties) | r10, sign-off (`--only size,equiv`) |
| Utilization of the core left by notch, macros, halos | 53% at the start | 54.4% at placement; 68.1% routed (`make check-layout`) | place-5; r10 |
| Clock tree, registers | at most 4.0 ns at slow; 1st to 99th percentile within 0.25 ns at slow and fast | 3.175 to 4.140 ns at slow (median 3.407), spread 0.965 ns; 1.297 to 1.880 ns at fast, spread 0.582 ns. With the trunk on its empty-chip guides, after the detailed route and before the ECO: 3.068 to 3.498 ns at slow, spread 0.430 ns; 1.286 to 1.446 ns at fast, spread 0.160 ns (r10's route at the same stage: 0.963 and 0.584 ns) | r10, `make clock-report`; r14 route stage (commit f0ed32d), `make clock-report` on the route's extraction |
| Clock tree, SRAMs | 1.0 to 1.2 ns ahead of their registers at slow, 8 sinks a leaf | banks 0, 1 and 7 1.117 to 1.174 ns; banks 5, 2, 3 and 4 1.205 to 1.353 ns; bank 6 2.292 ns; line buffer 1.574 and sine table 1.912 ns; port skew in shift mode 1.579 ns at `spi_miso` (at most 1.2) | r10, `make clock-report` and sign-off clocks check |
| Routing | no marker, no overflow | 63 shorts (190 short markers on Metal4, Metal5 and TopMetal1), mostly to the supply straps, and 25 spacing markers over bank 5, left by the ECO's route (the detailed route before it: 1 router marker); 8.99 m of wire | r10, sign-off |
| Static IR drop | 3% per rail | ir check PASS (VDD and VSS, fed at the eight pad pairs); power check PASS | r10, sign-off |
| DRC, LVS | clean | LVS FAIL, 25 of 26 items: 5 shorts, among them VDD to VSS through the signal shorts over bank 5; DRC not finished when this was written | r10, sign-off |
| Per-bank table | positive slack on every bank | every path positive; worst read bank 1 +0.954 ns, longest return bank 5 7,079 um at +3.042 ns (`runs/bank_table.rst`) | r10, `make check-layout` |
| TopMetal2 spacing, pad list and pin map, scan flush | clean | PASS (64 of 64 pins at their pad, side, slot and bond pad; 4 chains flushed) | r10, `make check-layout` |
| Hand-off views | written, read back, models against flat timing | 13 files with a manifest; LEF, netlists, SPEF, SDC, GDS and the four Liberty models read back; 93 and 99 arcs per model within 0.005 ns of flat timing | r10, `make views check-views check-views-bad` |
| Four-state reset simulation | no control output unknown | PASS | `make check-reset` |
| Function checks | bench, coverage 90%, mutants at least 85% | bench 13 of 13, coverage 99.85% of lines and 99.49% of branches, mutants 29 of 30, control 18 of 20 (survivors in `runs/mutants.rst`) | `signoff run signoff/psc_chip.toml --only bench,coverage,mutants -j 3` with the bench of commit a6e690f on the RTL of 662fb1c; CI at 0400f52 |
| Die area | at most 15,454,334 um2 | 15,454,333 um2 (3,931.2 um square) | floorplan of every run since place-3 |

## Status

RTL is frozen at commit 662fb1c: no file under `rtl/` has changed since.
r10 is the first layout since r3 to be routed in detail, run through the
ECO and judged by the sign-off command. Its DRC and gate-level
simulation checks were still running after 2 hours when this was
written, so the run has no verdict line here. LVS fails on five shorts
(VDD to VSS among them) that come from the ECO route's shorts over bank
5. Every check that failed stands in `signoff/pending` with r10's
figure, so the verdict cannot be a pass. Timing of r10:

| Mode, corner | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) |
|---|---|---|---|
| func, slow | -1.693 (41 endpoints) | -26.26 | -0.180 (2 endpoints) |
| func, typical | met | 0 | -0.141 (3) |
| func, fast | met | 0 | -0.156 (11) |
| shift, slow | met | 0 | -0.180 (2) |
| shift, typical | met | 0 | -0.141 (3) |
| shift, fast | met | 0 | -0.156 (12) |

Against r3, the last sign-off, setup at slow went from -5.610 ns on 485
endpoints to -1.693 ns on 41, hold from about -0.5 ns on up to 42
endpoints to under -0.2 ns on up to 12, slew and capacitance misses from
1,236 and 461 to 190 and 57, and the removal misses at `spi_cs_n` are
gone. Antennas went from 12 nets to 10, with a worse worst ratio (377
against 281.6).

Stage times of r10, 15 cores, each stage at its pinned thread count:

| Stage | Time | Note |
|---|---|---|
| clock tree | 61 min | beside other runs |
| global route, antennas, hold | 58 min | beside other runs |
| detailed route and extraction | 1 h 59 min | 20 passes, 12 threads |
| ECO | 2 h 21 min | two routes of 13 passes each |
| GDS with seal ring and fill | 6 min | |
| picture | 1 min | |
| sign-off | over 2 h | `-j 12`, beside the layout checks and views; LVS took 114 min, DRC and gate-level simulation unfinished at the time of writing |

What r10 showed, and what is open:

- The ECO does not converge in one round. Each of its two routes went
  over the whole chip again (an hour each) and left 458 router markers
  over bank 5. The repair works on placement estimates for the nets it
  changes, and the route then made some of them long: the worst setup
  path runs through the ECO's new fanout buffers, and the worst slew
  (the input of `fanout27201`) went from 2.80 ns after the detailed
  route to 8.73 ns. This is the next work, together with FP-4's 5.5-hour chain.
- On r10 one trunk net of the bank 5/6 branch took 3 mm of wire for a
  526 um span, and the registers' spread is 0.965 ns at slow, against the
  specification's 0.25 ns. The trunk's guides now come from the empty
  chip (r14); not yet carried through the ECO.
- The antenna repair on the global route's guides left 414 nets for the
  detailed route's wires, and the ECO left 10.
- The SRAM advance is over its window at banks 2 to 6, the line
  buffer and the sine table. Bank 6's clock pin moved 1 ns earlier in
  the ECO, which has not been traced.
- The shift mode's port skew at `spi_miso` (1.579 ns, at most 1.2 ns).
- `make signoff` has not run in one go from a clean checkout, and no
  release has been made.

r11 (`runs/r11.rst`) reworked the ECO on r10's detailed route; no r11
layout has reached the sign-off yet, so the figures above stay r10's.
The ECO now repairs in rounds, each on the extraction of the round before
(`reports/eco_rounds.txt`), with margins, with no buffer under
`sg13g2_buf_4`, and with the extraction in a session of its own. Its
first trial round used delay cells as fanout buffers (-7.979 ns, fixed),
and the second stopped because the router misread wires that the
in-session extraction had rewritten (fixed). The ECO's route of 911 nets
took as long as the route of the whole chip (1 h 44 min). With both
fixed, one round on r10's route (r11i) ended worse than r10's ECO under
the sign-off's timing, electrical and antenna checks (setup -4.145 ns on
124 endpoints, 335 slew misses, 130 antenna nets, new recovery misses on
the reset tree): the repair's new nets still come out long after routing,
and that is the next work. Two
global-route trials with the clock tree's inner nets on upper layers did
not cure the trunk net's detour, and were taken back. On an empty chip
the global router routes that net straight. r13g routed the 35 trunk nets
in detail inside the global-route session; its detailed route stopped on
75 pins without an access point, and its global-route figures stood on
wires for only 21,676 of 103,153 nets, so they are withdrawn
(`runs/r14.rst`). The stage now replaces only the trunk's guides with
their empty-chip routes (r14).

r14 (`runs/r14.rst`) found that the ECO's route had laid the whole chip
again, since every net kept its global-route guides; the ECO now routes
only the nets that lost their wires, and repairs once more after
legalizing its buffers where they stand. On r10's route that ECO (r11k)
did not finish: with the other nets fixed, its route was still at 1,124
violations after 11 passes and two hours, nearly all of them in the
channel between banks 3, 4 and 5 where every ECO route so far has left
its markers, and it was stopped, so r11k has no sign-off figure. The ECO
now routes at most 8 passes a round and gives the next round the nets in
the markers. The global route's hold repair puts in no cell; hold is
repaired in the ECO. r14's detailed route, with the trunk on its
empty-chip guides, halves the registers' clock spread (0.430 ns at slow
and 0.160 ns at fast, against r10's route 0.963 and 0.584 ns). Its ECO
round (8 passes) took capacitance misses from 196 to 99, antenna nets
from 419 to 95 and hold to -0.026 ns on 2 endpoints, but left 1,759
router markers in the crowded channel and setup at -7.447 ns on a net
left long. The sign-off's slack, electrical, antenna, clocks and
placement checks on it (`runs/r14.rst`): setup -7.447 ns on 74
endpoints at slow; hold met everywhere but one shift-mode input at fast
(-0.020 ns); 372 slew and 81 capacitance misses at slow; 95 antenna
nets; every clock item passes, the shift mode's port skew among them, so
the pending row for the clocks check is removed; placement passes.
r14 has no whole sign-off run, so r10 stays the last signed-off layout
in the table above.

r16 (`runs/r15.rst`, commit 46a0228) found why r14's route lost 3 ns
against its global route: the estimate on the global router's wires
gave Metal5 under half the capacitance that r14's extraction measured
(0.086 against 0.25 fF/um), so long Metal5 detours stayed behind small
drivers. With each layer's capacitance as measured, r16's global route
read -1.099 ns (TNS -2.941 ns) and its detailed route, under the
sign-off's slack check, -0.257 ns on 3 endpoints (TNS -0.421 ns), against
r14's route -3.357 ns and r10's signed-off -1.693 ns; 202 slew and 72
capacitance misses at slow, 378 antenna nets and the hold misses before
the ECO (worst -2.947 ns in shift at `vid_data[0]`); every clock item
passes. Its ECO round took setup to +0.145 ns in the flow's reading,
hold to -0.508 ns on 2 endpoints, antenna nets to 37 and slew misses to
102, but left 777 router markers after eight passes: not yet a layout
to sign off. The sign-off's slack, electrical and antenna checks on that
round, read on the wires with their markers: setup met in both modes at
every corner; hold -0.062 ns on 1 func endpoint at fast and -0.508 ns
in shift at `vid_data[0]`; 84 slew and 21 capacitance misses at slow;
37 antenna nets. The global route's hold repair now runs (the display
outputs' two-corner reading stopped it; commit 746beb1). r15, a new
chain from synthesis at the present flow, had every SRAM's clock advance
inside 1.0 to 1.2 ns at the tree stage, but ended its global route at
-2.202 ns with 91 removal delay cells at the SPI reset pins and was not
routed. About 400 nets still run round by the west street between the
bottom channel and the bank 5/6 channel while TopMetal1 over banks 3 and
5 carries 32 to 46 (`scripts/route_detours.py`); the cause is open.

Closed:
- full-size RTL of every unit, the reference model and the chip bench;
  bench, coverage and mutants pass under the sign-off command (bench 13
  of 13, coverage 99.85% of lines and 99.49% of branches, mutants 29 of
  30, control 18 of 20)
- reset tests by name (`doc/design_review.rst`, Reset tests): each reset
  alone, in mid-traffic, first access after release, at minimum length,
  together, from random starts and across clock-crossing transfers
- constraints by mode, passing the sign-off's sdc, constrained and
  exceptions checks (r10 and CI)
- floorplan, pad ring, macro placement, power grid, scan with lockup
  latches; the pad list with pin numbers, directions, drives and
  bond-pad centres, checked against r10's layout (and seen to fail on a
  list with two pins exchanged)
- on r10: placement, structure, grid, macros, crossings, parasitics,
  corners, equivalence, size, sdc, constrained, exceptions, rtl, bench,
  coverage, mutants, power and IR drop
- per-bank table on r10, every slack positive
- hand-off views written from r10 and read back, the models within
  0.005 ns of flat timing, and the model check seen to fail on a bad
  model and on an unreadable flat figure
- removal at `spi_cs_n` (FP-7) and the layout picture (FP-8)

Open:
- setup, hold, slew and capacitance, antennas, clock skew and the SRAM
  advance, the routing check's shorts and LVS (table above and
  `signoff/pending`), and DRC and gate-level simulation on r10, which had
  not finished
- the ECO's convergence and time, and `make signoff` from a clean
  checkout within 5.5 hours
- the first-pass findings FP-1 to FP-6 in `doc/design_review.rst`,
  each with its r10 figures
- mutant survivors 19, 106 and 108 (`runs/mutants.rst`), which no port
  shows in legal use
- banks 5 and 6 cannot be turned to face the west street inside the
  outline (turned, the two need 1,569 um of height where 1,537 um are
  free); their channel is reached from the west only
- the design is 2.3 times the planned 32,000 cells, so the die is
  3.93 mm rather than about 3.6 mm
- release 1.0 waits for a clean-clone `make signoff`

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
on this machine (15 cores): synthesis to placement about 12 minutes, and
r10's times for the rest in the Status section. `make check-reset-random`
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
