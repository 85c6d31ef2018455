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

![layout of r19](runs/r19.png)

The picture is r19's final layout, drawn by `flow/image.py` from the DEF
that its second ECO round wrote: frame banks along the south edge and
above the bottom channel, banks 5 and 6 in the north-west arm with the
channel between them, line buffer and sine table on the west edge, the
logic (blue to red by density) in the channels, the empty north-east
quarter, and the pad ring.

## Targets and results

The design is not signed off. The figures are from r19 (`runs/r19.rst`):
the flow of commit c0245b2 run stage by stage from an empty build folder
(`make route`, then the ECO's two rounds of 10 passes set by
`ECO_ROUNDS` and `ECO_DR_ITERS`, `make final picture`), and the
sign-off on it at commit c0245b2 (`signoff run signoff/psc_chip.toml
-D flow=build/flow --record -j 4`), which wrote its row to
`runs/signoff.csv`; the layout checks, clock report and views ran on
the same final database. Commit 93004d0 takes the slack row out of
`signoff/pending` and makes r19's two rounds of 10 passes the ECO's
default; it changes no other flow file. r19 is not a `make signoff` from
a clean clone (see Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup +0.331 ns, TNS 0; typical +2.135, fast +2.080 ns | r19, sign-off |
| Hold, every mode and corner | 0 ns | met: worst +0.080 ns at fast in both modes (`scan_in[0]`); +0.312 and +0.203 ns at slow in func and shift; removal and recovery met | r19, sign-off |
| Shift mode, 25 MHz | setup met | met (+3.401 ns at slow, a recovery check) | r19, sign-off |
| Slew and capacitance | no miss | slew on 86, 44 and 26 pins at slow, typical and fast (worst `wire14502/A` 4.872 ns against 2.507 ns), capacitance on 5 pins at slow (worst 645.6 fF against 600 fF), none at typical and fast; fanout met | r19, sign-off |
| Antennas | none | 26 nets (worst cumulative ratio 384.1 against 200) | r19, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 2,341 | sign-off bench, test=workload |
| Planned size | 64,000 cells, 96,000 at most | size check PASS | r19, sign-off |
| Utilization of the core left by notch, macros, halos | 53% at the start | 70.0% routed (105,500 cells) | r19, `make check-layout` |
| Clock tree, registers | at most 4.0 ns at slow; 1st to 99th percentile within 0.25 ns at slow and fast | 3.082 to 3.471 ns at slow, spread 0.361 ns; 1.266 to 1.461 ns at fast, spread 0.181 ns | r19, `make clock-report` |
| Clock tree, SRAMs | 1.0 to 1.2 ns ahead of their registers at slow | banks 0, 1, 2 1.115 to 1.190 ns; banks 3, 4, 7 1.206 to 1.211 ns; bank 5 0.673, bank 6 0.822, line buffer 1.348, sine table 1.788 ns; clocks check PASS | r19, `make clock-report` and sign-off |
| Routing | no marker, no overflow | overflow 0; 87 shorts (Metal2 14, Metal3 4, Metal5 84 short markers) and 8 spacing markers, 2 of 8 items pass, left by the ECO's routes (109 router markers after round 2) | r19, sign-off |
| Static IR drop | 3% per rail | VDD 9.9 mV (0.83%), VSS 8.7 mV (0.72%); ir and power checks PASS (100.5 mW, typical, workload) | r19, sign-off |
| DRC, LVS | clean | LVS 25 of 26 items: 49 shorts, 2 of them signal to VSS, from the routing shorts; DRC 3 of 5 items: 7 spacing markers (6 M2.b, 1 TM1.b) at the same places | r19, sign-off |
| Per-bank table | positive slack on every bank | every path positive; worst read bank 3 +0.861 ns, longest return bank 5 8,789 um at +4.213 ns (`runs/bank_table.rst`) | r19, `make check-layout` |
| TopMetal2 spacing, pad list and pin map, scan flush | clean | PASS (64 of 64 pins at their pad, side, slot and bond pad; 0 of 420 TopMetal2 polygons; 4 chains flushed) | r19, `make check-layout` |
| Hand-off views | written, read back, models against flat timing | 13 files with a manifest; each read back (GDS by KLayout, LEF by OpenROAD, netlists, SPEF and Liberty by OpenSTA); 93 and 99 arcs per model (func, shift) within 0.005 ns of flat timing at slow and fast; the check fails on its two bad inputs | r19, `make views check-views check-views-bad` |
| Four-state reset simulation | no control output unknown | PASS | r19, `make check-reset`; CI |
| Function checks | bench, coverage 90%, mutants at least 85% | bench 13 of 13, coverage, mutants, gate-level simulation, equivalence and rtl checks PASS under the sign-off; mutant survivors 19, 106, 108 in `runs/mutants.rst` | r19, sign-off |
| Die area | at most 15,454,334 um2 | 15,454,333 um2 (3,931.2 um square) | floorplan of every run since place-3 |

## Status

RTL is frozen at commit 662fb1c: no file under `rtl/` has changed since.
r19 is the present chain from an empty build folder, and the first
layout in the project's records on which every item of the sign-off's
slack check passes: setup and hold in both modes at every corner,
removal, recovery, output budgets and pulse width. Its verdict (commit
c0245b2, 80 minutes at `-j 4`):

    SIGNOFF FAIL psc_chip (not signed off): 23 passed; failed: slack; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record

The slack check failed only on its pending row, which had nothing left
under it (`nothing fails under the pending row psc_chip:slack: remove
the row`); the row is gone at 93004d0. The other five classes stand in
`signoff/pending` with r19's figures.

Timing of r19 under the sign-off (the tool's worst slack; setup includes
recovery):

| Mode, corner | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) |
|---|---|---|---|
| func, slow | +0.331 | 0 | +0.312 |
| func, typical | +2.135 | 0 | +0.157 |
| func, fast | +2.080 | 0 | +0.080 |
| shift, slow | +3.401 | 0 | +0.203 |
| shift, typical | +6.244 | 0 | +0.157 |
| shift, fast | +7.858 | 0 | +0.080 |

Against r16, the last layout signed off before it (on an older tree),
setup at slow went from +0.429 to +0.331 ns, hold from -0.108 ns on 2
endpoints to +0.080 ns, routing shorts from 173 to 87, LVS shorts from
54 to 49, DRC markers from 24 to 7; slew misses at slow rose from 61 to
86 and antenna nets from 7 to 26.

Stage times of r19 (15 cores, each stage at its pinned thread count):

| Stage | Time | Note |
|---|---|---|
| synthesis, floorplan, global placement, scan | 117 s | |
| placement | 788 s | |
| clock tree | 1,733 s | |
| global route, antennas, repair | 2,107 s | third start; the first two, on earlier flow files, are in `runs/r19.rst` |
| detailed route and extraction | 4,655 s | 20 passes, 12 threads, 2 markers |
| ECO rounds 1 and 2 | 2,522 and 2,580 s | 10 passes each |
| GDS with seal ring and fill, picture | 157 s | |
| sign-off | 4,786 s | `-j 4`, beside a trial ECO round on a copy |
| layout checks, clock report | 13 min | |

What is open:

- Slew and capacitance (86 and 5 pins at slow). Most of the nets run
  between the bottom channel and the bank 5/6 channel and are routed 3 to
  5.4 mm round the west street for a 1.4 mm span (`net14502` 5,268 um,
  `net24985` 5,410 um). The global route lays these detours in its
  second full route, after the stage's only slew and capacitance repair,
  so its closing estimate already shows 350 slew and 81 capacitance
  misses, and a buffer from the ECO does not shorten the wire. Why the
  router goes round is open (FP-5, FP-6).
- The ECO's routes leave markers: 451 after round 1, 109 after round 2,
  and the routing check's 87 shorts, LVS's 49 shorts and DRC's 7 markers
  sit at them. A third round on a copy of r19 left 30 markers and 13
  antenna nets (not signed off).
- Antennas: 26 nets, from nets that the ECO routed again; r19's diode
  pass at the global route took the nets after the detailed route from
  354 (r18) to 76.
- The registers' clock spread at slow (0.361 ns against 0.25 ns), and
  the SRAM advance of banks 3, 4, 5, 6, 7, the line buffer and the sine
  table.
- `make signoff` has not yet run in one go from a clean clone, and
  release 1.0 waits for it. r19's stages add up to about 5.4 hours, but
  it ran stage by stage, with the global route started three times.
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
  lockup latches; the pad list checked against r19's layout (and seen to
  fail on a list with two pins exchanged)
- setup and hold in both modes at every corner, on r19, by the present
  chain from an empty build folder
- per-bank table on r19, every slack positive
- hand-off views written from r19 and read back
- removal at `spi_cs_n` (FP-7) and the layout picture (FP-8)

The history of the runs, r1 to r19, is in `runs/README.rst` and the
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
