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

![routed layout](runs/route_r3.png)

The picture is r3's routed database (made by `flow/image.py` from its
DEF): banks along the south edge and above the bottom channel, two banks
in the north-west arm with the channel between them, line buffer and
sine table on the west edge, the logic in the channels (yellow:
routing), the empty north-east quarter, and the pad ring.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the run table and
a record of each run that decided something. r3 is the latest full pass:
the layout is the flow of commit f63e576 from synthesis to detailed
routing and the GDS, with no ECO; the sign-off ran on it at commit
763a63c (`signoff run signoff/psc_chip.toml -D flow=build/r3 --record
-j 12`, 82 minutes) and wrote its row to `runs/signoff.csv`. See
`runs/r3.rst`. r4, the next layout, has not reached the sign-off (see
Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup -5.610 ns on 485 of 26,440 endpoints (TNS -376 ns); typical -0.401 ns on one endpoint; fast met | r3, sign-off |
| Hold, every mode and corner | 0 ns | -0.472 (slow), -0.513 (typical), -0.498 ns (fast) on 7, 18 and 42 endpoints, the same in shift; removal of `spi_cs_n` -0.30 to -0.44 ns | r3, sign-off |
| Shift mode, 25 MHz | setup met | met | r3, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 2,341 | sign-off bench, test=workload |
| Planned size | 64,000 cells, 96,000 at most | size check PASS (68,157 cells without buffers and ties) | r3, sign-off |
| Utilization of the core left by notch, macros, halos | 53% at the start | 54.4% at placement; 67.7% routed | place-5, floorplan check; r3, `make check-layout` |
| Clock tree | SRAM clocks 1.0 to 1.2 ns early, 8 sinks a leaf | clocks check PASS (port skew, clock-pin slew, every mode and corner); advance 1.05 to 1.20 ns at nine SRAMs, bank 2 1.221 ns | r3, sign-off; `cts_clock.txt` |
| Routing | no marker, no overflow | 0 router markers, 0 overflow after repair, 9.31 m of wire | r3 |
| Antennas | none | 12 nets (worst ratio 281.6 against 200) | r3, sign-off |
| Static IR drop | 3% per rail | VDD 0.86% (10.3 mV), VSS 0.76% (9.2 mV), typical corner, at the workload's activity, fed at the eight pad pairs; ir check PASS | r3, sign-off |
| DRC, LVS | clean | DRC PASS (920 bond-pad markers inside the kit's pad cells are not counted by the sign-off, and the kit's extra rules are not run above 10,000 cells); LVS PASS, 26 of 26 | r3, sign-off |
| Per-bank table | positive slack on every bank | every path positive; worst bank 6 read +1.39 ns, longest bank 6 return 7,029 um at +4.74 ns (`runs/bank_table.rst`) | r3, `make check-layout` |
| TopMetal2 spacing, pad list, scan flush | clean | PASS | r3, `make check-layout` |
| Four-state reset simulation | no control output unknown | PASS | `make check-reset` |
| Function checks | bench, coverage 90%, mutants at least 85% | bench 12 of 12, coverage and mutants PASS (26 of 30, control 17 of 20; survivors listed in `runs/r3.rst`); with the bench of 01e66fe: bench 12 of 12, coverage 99.85% of lines and 99.49% of branches, mutants 27 of 30, control 17 of 20 | r3, sign-off, bench of commit cc93ee6 on the RTL of 662fb1c; `signoff run ... --only bench,coverage,mutants -j 4` at 01e66fe (`runs/r4.rst`) |

## Status

RTL is frozen at commit 662fb1c: no file under `rtl/` has changed since.
The design is not signed off. r3's sign-off gave SIGNOFF FAIL, with 24
checks passed (among them clocks, drc, lvs, ir, power, routing, rtl,
equiv, crossings, gatesim, coverage and mutants) and antenna, slack and
electrical open. The rtl, drc and record checks failed only because
their rows still stood in `signoff/pending` with nothing failing under
them, and those rows are now removed. Every check that fails stands in
`signoff/pending` with its latest figure. Timing of r3:

| Mode, corner | Setup WNS (ns) | Hold WNS (ns) |
|---|---|---|
| func, slow | -5.610 (TNS -376, 485 endpoints) | -0.472 |
| func, typical | -0.401 (one endpoint) | -0.513 |
| func, fast | met | -0.498 |
| shift, slow | met | -0.472 |
| shift, typical | met | -0.513 |
| shift, fast | met | -0.498 |

Power at the workload 101.9 mW (typical corner), 9.31 m of signal wire,
74,254 cells from synthesis (68,157 without buffers and ties), cell area
1.86 mm2.

r4 (`runs/r4.rst`) is the next layout: the same RTL, synthesis,
placement and clock tree as r3 (the same figures), with the global-route
stage changed (commits fa36f1d to ae742e1). TopMetal1, which carries the
routes across the banks, now has its wire resistance and capacitance in
the estimates (the platform's layer values leave it at zero), layer
capacitance is taken times 1.2 and the sign-off's corner factors, the
repair starts on placement estimates before the first route, a diode
stands beside each gate that an SRAM drives (608), the antenna round on
the router's wires is gone, and the incremental repair is legalized
before the router takes its nets. The stage ended at -4.307 ns on the
router's wires (try 7, restarted from the first route with 5 edges of
overflow left). Its detailed routing (12 threads, `make route` at commit
c88f791) ended with 0 violations after 2 hours 21 minutes (9.71 m of
wire); the antenna round then put in 1,000 diodes and the detailed
router took the whole chip again: 56,556 violations after its first
pass and 347 after its ninth, about 15 minutes a pass, unfinished when
this state was committed. The stage writes its database only at its
end, so r4 has no routed database, extraction, GDS or sign-off.

r5 (`runs/r5.rst`) is r4's placement through the clock tree of commit
ed7cd37, which balances the register tree after the leaf move, and
through global routing: the registers' clock arrives within 4.892 to
5.107 ns at the slow corner (1st to 99th percentile; r4 3.820 to
4.870 ns), every SRAM advance lies in the 1.0 to 1.2 ns window, and the
global-route stage ended at -3.602 ns (TNS -84.4 ns) on the router's
wires against r4's -4.307 ns (TNS -69.1 ns). r5 has no detailed route.

What r3 settled:
- The clock tree stage moves far leaves to their registers as soon as
  the tree is built, and the sign-off's clocks check passes straight from
  the flow, with no ECO.
- The per-element synthesis (commit 50b1d59) gives a layout whose rtl
  check passes every item.
- `repair_antennas` crashed on r2's ECO database because the ECO had
  removed diodes and the repair then reused a diode name. The ECO now
  renames the diodes it keeps.
- The flow now reads its extraction as the sign-off does (capacitance
  times 1.12 at slow, 0.88 at fast): on r3 it then gives -5.610 ns, TNS
  -380.1 ns, 1,254 slew and 483 capacitance misses, against the
  sign-off's -5.610 ns, -376 ns, 1,236 and 461. The nominal extraction
  read -4.145 ns.

Closed:
- full-size RTL of every unit, the reference model and the chip bench;
  bench, coverage and mutants pass under the sign-off command
- constraints by mode (`func`, `shift`, and the flow's own), passing the
  sign-off's sdc, constrained and exceptions checks on the routed chip
- floorplan, pad ring (supply pads on the chip's nets), macro placement,
  power grid (grid check PASS), scan replacement and stitching with
  lockup latches
- clock tree: clocks check PASS on r3 (port skew at every corner and
  mode, clock-pin slew), fanout and pulse width pass
- global and detailed routing with no overflow and no marker, own fill,
  seal ring, GDS; routing check PASS
- crossings, equivalence of the routed netlist with synthesis, rtl check
  of the routed netlist against the RTL, the bench on both netlists
  (gatesim), power, IR drop
- DRC (with the fill of commit d42174b) and LVS on r3's GDS
- the project's layout checks on r3 (`make check-layout`, 5 of 5):
  utilization, pad list, TopMetal2 spacing, per-bank table, scan flush;
  `make check-layout-bad` on r3's files shows each of them fail on its
  bad input (7 of 7)

Open:
- setup at slow (-5.610 ns, 485 endpoints). The worst paths end in small
  gates that drive wires the detailed router made longer than the global
  route foresaw (a `sg13g2_nor2_1` on 171 fF, 4.9 ns). The ECO's repair on
  the extracted wires is meant for them; its first part ran on r3 and
  reached -0.580 ns before rerouting (figures without the new nets'
  wires). The reroute and the sign-off of its result have not run.
- slew on 1,236 pins and capacitance on 461 at the slow corner, from the
  same wires
- hold: scan hops in the channel between banks 5 and 6 (-0.47 to
  -0.51 ns). Their leaf buffers hang on 1.3 mm nets from level-8 buffers
  south of bank 4, because the tree builder spans the core's box and
  ignores the banks; 17 tree buffers stand over 400 um from their loads.
  The ECO's hold repair on extracted wires has not run on r3.
- removal of `spi_cs_n` at the SPI frame registers (-0.30 to -0.44 ns)
- antennas: 12 nets, where the flow's own check read none after its
  round
- mutant survivors 19, 25, 27, 103, 106 and 108 (listed with what was
  found for each in `runs/r4.rst`); the bars are met, but no test
  catches them yet. Mutant 20 is caught since commit 01e66fe
- r4 (`runs/r4.rst`): the first detailed route ended clean, the second
  after the antenna diodes was unfinished (347 violations after its
  ninth pass); no routed database, extraction, GDS or sign-off
- the antenna round after detailed routing (`route.tcl`) makes the
  detailed router take the whole chip again: on r4 it assigned tracks for
  all 1,078,255 guides and its first pass found 56,556 violations, so the
  stage took about twice the first route's 2 hours 21 minutes
- hold delay cells put in by the tree stage on placement estimates sit on
  paths that the router's wires make long: the worst path at the end of
  global routing, on r4 (-4.307 ns) and on r5 (-3.602 ns), runs inside
  bank 5's controller through 13 and 8 of them. The ECO scripts take such
  cells out on the routed database; the global-route stage does not
- the global-route stage restarted from its first route
  (`ROUTE_GLOBAL_RESUME=1`) left 5 overflowed edges after its second
  route where the runs from the tree left none, and its hold repair then
  took 38 minutes instead of 8; a restart saves time only where that
  route comes out clean
- the incremental ECO (`flow/eco_incr.tcl`: repair on the extraction,
  only new and changed cells legalized, only their nets routed again)
  has not run and is not a make target yet; `make eco` is
  still the full-route ECO. Its detailed route after the edits may take
  the whole chip again, as the antenna round's did on r4
- `make signoff` has not run in one go from a clean checkout; r3 ran
  `make route`, then the GDS step and the sign-off by hand, without the
  ECO. With the route stage as it stands (two whole detailed routes,
  over 4 hours on r4) one such run would take 7 to 8 hours
- banks 5 and 6 face each other across a channel that the notch closes
  on the east, so their traffic and their clock come round bank 5. On
  r4's first global route the worst paths (-7.563 ns) ran from the
  channel south of banks 3 and 4 into that channel, up to 1.4 mm round
  the banks; buffers that the repair drops over a bank land on the
  nearest row, south of it, and drive the whole way round. A floorplan
  that opens the channel to the south or east, or moves the traffic's
  source beside it, has not been tried
- bank controller placement regions (the legalizer could not place them)
- SRAM clock advance of bank 2 on r3 and r4, 1.221 ns after the tree
  stage; with the balanced tree of commit ed7cd37 every advance lies in
  the window (bank 2 1.136 ns, r5), not yet on a routed chip
- r5 (`runs/r5.rst`) has no detailed route; the balanced tree's effect on
  the routed chip is not known
- the design is 2.3 times the planned 32,000 cells, so the die is
  3.93 mm rather than about 3.6 mm

The SDC sets no `set_max_transition -clock_path`, so no own clock-path
slew script is needed; the sign-off's clock-pin slew check covers the
tree.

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
| `make cts`, `route_global`, `route` | clock tree, global and detailed routing |
| `make eco`, `final` | the ECO on the routed database (repair, then the whole chip routed again), and the GDS with seal ring and fill |
| `make signoff` | the whole flow to GDS, `signoff run signoff/psc_chip.toml`, then `check-layout`, `check-layout-bad`, `check-reset` and `check-reset-bad` |
| `make check-layout`, `check-layout-bad` | utilization, pad list and pin map, TopMetal2 spacing, per-bank table, scan flush on the final files, and each on a bad input |
| `make check-reset`, `check-reset-bad` | four-state reset simulation in Icarus, and its failing case |
| `make check-function` | sign-off lock, design, bench, coverage and mutants |
| `make check-early`, `check-floorplan` | sign-off early check and the floorplan check on the placed database |
| `make model` | Murphi models of the frame-bank pipeline (needs the Debian package `rumur`) |
| `make cases` | the bench's expected data, from the reference model |
| `tb/run.sh [test ...]` | the chip bench in Verilator, outside the sign-off command |
| `tests/bank/run.sh` | the directed forwarding bench of the frame banks |

`FLOW_OUT=...` moves the flow's folder; `make signoff` passes it to the
sign-off command, with `--record`. On r3, synthesis to placement took
about 10 minutes, the clock tree 15 and global routing with its repair
55 on 8 threads, and detailed routing with its antenna round 83 on 12
threads; the ECO's first part took 14 minutes on 12 threads, the GDS 3
and the sign-off 82. The ECO's reroute took about 60 minutes on r2 and
has not run on r3. On r4's machine (15 cores), synthesis to placement
took 12 minutes, the tree 20, and the global-route stage 65 up to the
fill cells, 36 of them to the end of the first route;
`ROUTE_GLOBAL_RESUME=1 make route_global` restarts that stage from its
first route (`route_global_first.odb` and the SPEF of its wires).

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
