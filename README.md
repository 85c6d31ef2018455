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

![placed layout](runs/place.png)

The picture is the placed database of the run `place-5` (commit f6f8b7f):
banks along the south edge and above the bottom channel, two banks in the
north-west arm, line buffer and sine table on the west edge, the empty
north-east quarter, and the pad ring.

## Targets and results

Figures are from the runs named; `runs/README.rst` has the run table and a
record of each run that decided something.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | WNS +0.115 ns, TNS 0 after placement (estimated wires, ideal clocks); clk_core register paths +0.114 ns | place-5 |
| Video, SPI, display clocks | 20, 50, 22.222 ns | met after placement; disp_clk +0.274 ns | place-5 |
| Wedge time, worst fan | at most 3,690 core cycles | 2,341 | sign-off bench, test=workload |
| Shortest spoke without drops | (derived) | 1,304 samples | from the wedge time, design specification |
| Planned size | 64,000 cells, 96,000 at most | 74,642 cells; size check PASS (74,608 synthesized cells, limit 96,000 buffers and ties aside) | synthesis of place-5 |
| Starting utilization | 53% of the core left by notch, macros, halos | 54.4% (core box 3.084 mm, die 3.931 mm; the 60.48 um grid step nearest 53%) | floorplan of place-5 |
| Clock tree | SRAM clocks 1.0 to 1.2 ns early, 8 sinks a leaf | latency 3.73 to 4.84 ns; SRAM taps 1.04 to 1.14 ns, three below 1.0 after repair; setup -4.20 ns, hold -1.67 ns | cts-2 |
| Static IR drop | 3% per rail | not measured yet | |
| Sign-off on the flat chip | SIGNOFF PASS | not run: no routed database yet | |
| Per-bank table | positive slack on every bank | not made yet: needs routing | |
| Pad list and pin map against layout | match | PASS at global placement | floorplan check in CI |
| Function checks | bench, coverage 90%, mutants 26 of 30 | bench 12 of 12, coverage 99.8% lines and 99.5% branches, mutants 24 of 30 (control 15 of 20) | sign-off function runs |

## Status

Figures above are from commit f6f8b7f unless the run column says otherwise. RTL is not frozen.

Closed:
- full-size RTL of every unit, the reference model and the chip bench;
  all seven bench runs pass under the sign-off command
- constraints by mode (`func`, `shift`, and the flow's own with the scan
  enable free), passing the sign-off's early check on the placed database
- floorplan, pad ring, macro placement, power grid, scan replacement and
  stitching (four chains), global and detailed placement

Open (each also in `signoff/pending` or `tb/pending` where the sign-off
command judges it):
- hold (-0.584 ns at placement) waits for the clock tree and its repair
- mutants: 24 of 30 caught against a bar of 26 of 30 (control logic 15 of 20, bar 14)
- bank controller placement regions: the legalizer could not place them,
  so the controllers are placed by connectivity
- clock tree: in the second trial (cts-2) the register tree spreads from
  3.73 to 4.84 ns and the SRAM clocks are tapped 1.04 to 1.14 ns ahead of
  their banks, but three drift below 1.0 ns during repair; after repair
  setup reads -4.20 ns (TNS -9.1 ns) and hold -1.67 ns. The worst setup
  path is `scan_out[3]`, timed in the functional mode over 3.3 mm from its
  chain end
- routing, GDS with seal ring and fill, and the whole sign-off run; the
  per-bank table, IR drop and the four-state reset simulation (the scripts
  for routing, GDS, scan flush, TopMetal2 spacing and the per-bank table
  exist but have not run on the full design)
- the design is 2.3 times the planned 32,000 cells, so the die is 3.93 mm
  rather than about 3.6 mm

The design is not signed off.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through global placement, the sign-off's early check of the placed
database, and the floorplan and scan check (which must also fail on the bad
settings in `tests/cases/floorplan_bad.cfg`).

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place_global`, `scan`, `place` | flow stages, each saving a database under `build/flow/` |
| `make cts`, `route`, `final` | clock tree, routing and the GDS (not yet run to the end on the full design) |
| `make check-function` | sign-off lock, design, bench and mutants |
| `make check-early`, `check-floorplan` | sign-off early check and the floorplan check on the placed database |
| `make model` | Murphi models of the frame-bank pipeline (needs the Debian package `rumur`) |
| `make cases` | the bench's expected data, from the reference model |
| `tb/run.sh [test ...]` | the chip bench in Verilator, outside the sign-off command |
| `tests/bank/run.sh` | the directed forwarding bench of the frame banks |

Tools the project needs: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow's platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`, which the flow reads in place.

## Documents

- `doc/spec.rst`: design specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, for verification
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/pads.rst` and `doc/pad_list.csv`: the pad list, read by the floorplan
- `runs/`: the run table and the run records
