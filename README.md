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

![routed layout](runs/route_eco.png)

The picture is the routed database after the ECO on run r2 (made by
`flow/image.py` from its DEF; `runs/route.png` is r2 before it): banks
along the south edge and above the bottom channel, two banks in the
north-west arm, line buffer and sine table on the west edge, the logic in
the channels (yellow: routing), the empty north-east quarter, and the pad
ring.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the run table and a
record of each run that decided something. r2 is the first full pass:
floorplan to GDS, the whole sign-off and the project's own layout checks.
It ran its placement and clock tree at commit ba7daa5 and its routing at
d195b88 (see runs/route_r2.rst). The ECO on r2 ran `eco_place.tcl` and
the routing of commit 3a1798d, then `eco_final.tcl` of 05869b2 with
`ECO_ANTENNA_ROUNDS=0` (see runs/eco_r2.rst); its figures come from the
sign-off's timing and antenna groups on that result.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup -4.773 ns on 510 of 26,439 endpoints (TNS -490.5 ns); typical and fast corners met. After the ECO -7.252 ns on 681 endpoints | r2, sign-off; r2 ECO, sign-off timing groups |
| Hold, every mode and corner | 0 ns | func -0.146 (slow), -0.255 (typical), -0.336 ns (fast); shift -0.146 to -0.302 ns | r2, sign-off |
| Shift mode, 25 MHz | setup met | met | r2, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 2,341 | sign-off bench, test=workload |
| Planned size | 64,000 cells, 96,000 at most | size check PASS (74,605 synthesized cells) | r2, sign-off |
| Utilization of the core left by notch, macros, halos | 53% at the start | 54.4% at placement; 67.7% routed (1.86 mm2 of cells, no fill) | r2, floorplan check and `make check-layout` |
| Clock tree | SRAM clocks 1.0 to 1.2 ns early, 8 sinks a leaf | eight SRAMs 1.04 to 1.17 ns, bank 0 and the line buffer 0.976 and 0.982 ns; two roots with 32 and 16 sinks. After the ECO the clocks check passes (port skew, clock-pin slew) and so do the fanout items | r2, `cts_clock.txt`, sign-off; r2 ECO, sign-off timing groups |
| Routing | no marker, no overflow | 0 router markers, 0 overflow, 11.44 m of wire | r2 |
| Antennas | none | 11 nets; 384 after the ECO, whose antenna repair crashed | r2, sign-off; r2 ECO, sign-off antenna check |
| Static IR drop | 3% per rail | VDD 0.97% (11.6 mV), VSS 0.80% (9.6 mV), typical corner, at the workload's activity, fed at the eight pad pairs; ir check PASS | r2, sign-off |
| DRC, LVS | clean | DRC: 272 markers of one rule (Metal3 fill off the 5 nm grid at the pad-ring corners), 920 bond-pad markers not counted by the sign-off, extra rules left out; LVS: PASS, 26 of 26. The fill of commit d42174b leaves no off-grid marker on r2's DEF (kit deck, rule 3.1) | r2, sign-off |
| Per-bank table | positive slack on every bank | every path positive; worst bank 6 request +6.02 ns, longest bank 5 return 7,511 um at +2.30 ns (`runs/bank_table.rst`) | r2, `make check-layout` |
| TopMetal2 spacing, pad list, scan flush | clean | PASS | r2, `make check-layout` |
| Four-state reset simulation | no control output unknown | PASS | `make check-reset` |
| Function checks | bench, coverage 90%, mutants 26 of 30 | bench 12 of 12, coverage 99.85% lines and 99.49% branches, mutants 26 of 30 (control 17 of 20) | sign-off function runs, bench of commit cc93ee6 on the RTL of 662fb1c |

## Status

RTL is frozen at commit 662fb1c: no file under `rtl/` has changed since.
Coverage runs in CI from the freeze on. Synthesis changed after the
freeze (commit 50b1d59): arrays are mapped to one register per element
before `synth`, so that Yosys no longer widens them. On the new netlist,
linked but not placed, the sign-off's rtl check passes every item
(`runs/synth_rtl_match.rst`); no layout has been built from it yet.

The design is not signed off. The last whole sign-off is r2's
(`signoff run signoff/psc_chip.toml -D flow=build/r2 -j 12`, 88 minutes):
SIGNOFF FAIL, 23 checks passed (among them grid, ir, routing, lvs, equiv,
crossings, gatesim, power, sdc and constrained), and rtl, antenna, drc,
slack, clocks, electrical and record failed. Each check that still
fails stands in `signoff/pending` with its latest figure. Timing of r2
in detail:

| Mode, corner | Setup WNS (ns) | Hold WNS (ns) |
|---|---|---|
| func, slow | -4.773 (TNS -490.5, 510 endpoints) | -0.146 |
| func, typical | +1.657 | -0.255 |
| func, fast | +3.097 | -0.336 |
| shift, slow | +1.457 | -0.146 |
| shift, typical | +5.422 | -0.255 |
| shift, fast | +7.076 | -0.302 |

Power at the workload 105.5 mW (clock 47.3 mW), clock latency up to
4.10 ns, 0 router markers, 9.03 m of signal wire.

The cause of r2's setup and clock misses was found and an ECO stage now
repairs them on the routed database (`runs/eco_r2.rst`). 147 clock
leaves had been put next to their drivers, up to 1.4 mm from their
registers, and hold repair had then strung delay cells on paths that
needed them only because of those leaves. The ECO moves the leaves to
their registers, takes out the hold cells on setup-critical paths,
splits the two clock roots over the fanout limit, retaps the display
registers' clock inverters and delays the clock muxes' test legs, then
repairs and routes the whole chip again. On r2 the clock part worked:
the sign-off's timing groups on the result (`--only timing,antenna`)
pass the clocks check in full (port skew, clock-pin slew) and the
fanout and pulse-width items. The setup part did not: taking out a hold
cell left its driver, often a small gate, on the whole of a long wire,
and the repair on estimated wires did not buffer it. Setup at slow went
from -4.773 to -7.252 ns (681 endpoints), slew misses from 1,628 to
1,112 pins, and `repair_antennas` crashed on the result, so 384 nets
break the antenna ratio. The whole sign-off has not run on it.

Closed:
- full-size RTL of every unit, the reference model and the chip bench;
  bench, coverage and mutants pass under the sign-off command
- constraints by mode (`func`, `shift`, and the flow's own), passing the
  sign-off's sdc, constrained and exceptions checks on the routed chip
- floorplan, pad ring (supply pads on the chip's nets), macro placement,
  power grid (the sign-off's grid check passes), scan replacement and
  stitching with lockup latches (scan flush passes on the routed netlist)
- clock tree with the SRAM clock advance, global and detailed routing with
  no overflow and no marker, own fill, seal ring, GDS
- crossings (every crossing listed and checked), equivalence of the routed
  netlist with synthesis, the bench on both netlists (gatesim)
- clock tree: on the ECO's result the sign-off's clocks check passes
  (port skew at every corner and mode, clock-pin slew), and so do the
  fanout and pulse-width items
- the fill's off-grid Metal3 at the pad-ring corners: with the fill of
  commit d42174b the kit's off-grid rule finds no marker on a GDS of r2's
  DEF, against 272, and density is unchanged (the sign-off's drc check
  has not run on it)

Open:
- setup at slow on the ECO's result (-7.252 ns, 681 endpoints), through
  gates left driving the wires of removed hold cells; hold on 27 to 119
  endpoints per corner (-0.21 to -0.30 ns), removal of `spi_cs_n` at
  two SPI flops (-0.027 ns) and recovery of `rst_n` in shift (-0.030 ns)
- slew on 1,112 pins and capacitance on 392 at the slow corner
- antennas: `repair_antennas` crashed on the ECO's database (signal 11
  in its diode placement), so the ECO's result has 384 nets over the
  ratio; `flow/eco_final.tcl` runs two rounds unless
  `ECO_ANTENNA_ROUNDS` says otherwise, and the result above was made
  with 0
- rtl: the layout is still r2's, from the synthesis before commit 50b1d59
- drc, lvs, power, ir and the other layout checks have not run on the
  ECO's result, which has no GDS yet; `runs/signoff.csv` has no row
  until a whole run with `--record`
- `make signoff` has not yet run in one go from a clean checkout; the ECO
  was made stage by stage on r2, whose placement and tree are from commit
  ba7daa5 and whose routing is from d195b88
- the clock tree stage now puts its off-row buffers on their loads' side
  (`flow/cts.tcl`); this has not run from a placement yet, so the ECO's
  leaf move is still needed
- banks 5 and 6 face each other across a pocket closed by the notch, so
  their controllers' traffic goes round bank 5 (bank 5's return path is
  7.5 mm of wire on r2)
- bank controller placement regions (the legalizer could not place them)
- SRAM clock advance of bank 0 and the line buffer, 18 to 24 ps under
  1.0 ns on r2, not measured after the ECO
- the design is 2.3 times the planned 32,000 cells, so the die is 3.93 mm
  rather than about 3.6 mm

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
sign-off command, with `--record`. A whole run takes about six hours:
clock tree 25 minutes and global routing with its repair 40 on 8
threads, detailed routing with the antenna round 105, the ECO's repair
10 and its second route 60 on 12 threads, the GDS 5, and the sign-off
about 90 minutes.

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
