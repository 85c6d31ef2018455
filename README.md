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

![layout of r26](runs/r26.png)

The picture is r26's final layout, drawn by `flow/image.py` from the DEF
that its ECO wrote: frame banks along the south edge and above the
bottom channel, banks 5 and 6 in the north-west arm with the channel
between them, line buffer and sine table on the west edge, the logic
(blue to red by density) in the channels, the empty north-east quarter,
and the pad ring.

## Targets and results

The design is not signed off. The figures are from r26
(`runs/r26.rst`): r25's routed database (the flow of main built in one
go from an empty build folder, in a clone at commit d2efe83;
`runs/r25.rst`) taken through the ECO of commit 9e03028, which routes
the whole chip again, then the GDS and picture; the flow files of every
earlier stage are the same at the head of main. Its sign-off ran from a
checkout of main at commit 761af41 with the lock compared,
`signoff run signoff/psc_chip.toml -D flow=FOLDER --record -j 14`.
The wedge time comes from the bench alone and is of the head of main.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func | 11.111 ns, setup 0.33 ns, 5% OCV | setup +0.430 ns, TNS 0; typical +2.109, fast +2.063 ns | r26, sign-off |
| Hold, every mode and corner | 0 ns | met: worst +0.077 ns at fast in both modes; +0.314 ns (func) and +0.138 ns (shift) at slow; removal and recovery met | r26, sign-off |
| Shift mode, 25 MHz | setup met | met: +3.220 ns at slow (to the `irq` port), typical +5.346, fast +6.224 ns, with `scan_en` free | r26, sign-off |
| Scan enable, shift mode | timed from the pin to every scan flop at 40 ns, setup and hold, at every corner | timed: `shift` holds only `test_mode` by case analysis, and the sign-off's slack items pass at every corner on r26; the enable's own worst slack, read on r23's views, is +3.558 ns of setup at slow and +0.274 ns of hold at fast | r26, sign-off; r23, `scripts/scan_en_slack.tcl` on its views |
| Slew and capacitance | no miss | slew on 63, 28 and 13 pins at slow, typical and fast in each mode (worst 4.149 ns against 2.507 ns, at the `a22oi` before `u_core.u_xbar.ret_data[32]`), capacitance on 5 pins at slow and 1 at typical (worst `u_core.u_bank[3].u_sram/A_DOUT[6]` 75.98 fF against the macro's 64 fF) and none at fast; fanout met | r26, sign-off |
| Antennas | none | 60 nets (worst `net30953` at `fanout30953/A` on Metal4, ratio 707.6 against 200) | r26, sign-off |
| Wedge time, worst fan | at most 3,690 core cycles | 3,077 (fans of 240 to 255 counts, polled; N_MIN 1,713 samples) | bench run test=workload at commit ab8ebff; the same in r26's sign-off |
| Planned size | 64,000 cells, 96,000 at most | size check PASS (68,157 cells by the check, buffers and ties aside; 74,254 from synthesis, 105,415 placed with fill) | r26, sign-off |
| Utilization of the core left by notch, macros, halos | 53% at the start | 70.0% routed | r26, `make check-layout` |
| Clock tree, registers | at most 4.0 ns at slow; 1st to 99th percentile within 0.25 ns at slow and fast | 3.081 to 3.457 ns at slow (1st to 99th percentile), spread 0.376 ns; 1.261 to 1.448 ns at fast, spread 0.187 ns | r26, `make clock-report` |
| Clock tree, SRAMs | 1.0 to 1.2 ns ahead of their registers at slow | banks 0 to 2, 4 and 7 1.101 to 1.197 ns; bank 3 1.205 ns; bank 5 0.672, bank 6 0.820, line buffer 1.394, sine table 1.791 ns; clocks check PASS | r26, `make clock-report` and sign-off |
| Routing | no marker, no overflow | overflow 0; 0 router markers after the ECO's route; routing check PASS (4 of 4 items: no rule marker, no short in the trace, no open, every wire inside the die) | r26, sign-off |
| Static IR drop | 3% per rail | 10.4 mV (0.86%) worst on VDD, 8.9 mV (0.74%) on VSS; ir and power checks PASS (105.5 mW at typical on the workload, by the power check) | r26, sign-off |
| DRC, LVS | clean | DRC PASS (591 rules of the main deck and the density deck, no marker); LVS PASS (26 of 26 items: no short, no open, 207,137 instances and 103,658 nets compared) | r26, sign-off |
| Per-bank table | positive slack on every bank | every path positive; worst read bank 3 +1.194 ns, longest return bank 6 10,041 um at +4.293 ns | r26, `make check-layout` |
| TopMetal2 spacing, pad list and pin map, scan flush | clean | PASS (64 of 64 pins at their pad, side, slot and bond pad; TopMetal2 spacing; 4 chains flushed) | r26, `make check-layout` |
| Hand-off views | written, read back, models against flat timing | r23's, written at commit a4e0a25: 13 files with a manifest; each read back; 93 arcs per `func` model and 107 per `shift` model, each within 0.005 ns of flat timing at slow and fast; the check fails on its two bad inputs; not yet written from r26 | r23, `make views check-views check-views-bad` |
| Four-state reset simulation | no control output unknown | PASS | r26, `make check-reset`; CI |
| Function checks | bench, coverage 90%, mutants at least 85% | bench 13 of 13, coverage (lines 99.8%, branches 99.5%), mutants (96.7%, control 90%), gate-level simulation on both netlists, equivalence, crossings, rtl and the planted fault PASS under the sign-off; mutant survivors 19, 106, 108 in `runs/mutants.rst`; `test=azimuth` ends with eight pixels one unit inside a fan's start edge and fails with `row_ep[0]` of `raster_lane` set to -1, which every other run passes | r26, sign-off |
| Die area | at most 15,454,334 um2 | 15,454,333 um2 (3,931.2 um square) | floorplan of every run since place-3 |

## Status

RTL is frozen at commit 662fb1c. Release 1.0 is commit 93004d0 (tag
`v1.0`, `doc/release_notes.rst`); its sign-off, r20, read SIGNOFF OPEN
with the rows of `signoff/pending` keyed on whole checks
(`runs/r20.rst`).

The latest sign-off is r26's, from a checkout of main at commit 761af41
with the rows of `signoff/pending` written for it (01:11:53 to 02:05:49 UTC on 2027-01-02):

    SIGNOFF OPEN psc_chip (not signed off): 28 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, record

Every row of `signoff/pending` names one item (antenna, and slew and
capacitance by mode and corner) with r26's figure; none takes a
routing, DRC or LVS item. Setup and hold pass in both modes at every
corner (worst slack of each, from the sign-off's timing of one mode and
corner a session; TNS 0 everywhere):

| Mode, corner | Setup WNS (ns) | Hold WNS (ns) |
|---|---|---|
| func, slow | +0.430 | +0.314 |
| func, typical | +2.109 | +0.150 |
| func, fast | +2.063 | +0.077 |
| shift, slow | +3.220 | +0.138 |
| shift, typical | +5.346 | +0.138 |
| shift, fast | +6.224 | +0.077 |

Stage times of r25 (15 cores, pinned thread counts): synthesis to
global placement and scan 100 s, placement 563 s, clock tree 1,306 s,
global route 1,356 s, detailed route 2,993 s; r26's ECO (one round, the
whole chip routed again) 4,347 s while it shared the machine with
other runs, GDS and picture 132 s; the sign-off took 54 min.

What is open:

- Antennas: 60 nets. The ECO puts diodes on the nets over the ratio on
  the detailed route's wires and then routes every net again, so the
  new wires break the ratio on other nets (r25's incremental rounds
  left 37).
- Slew and capacitance: 63 slew misses at slow (28 at typical, 13 at
  fast), and 5 capacitance misses at slow and 1 at typical, the same
  pins in both modes; bank 3's read output `A_DOUT[6]` drives 75.98 fF
  against its 64 fF limit. On r23 most slew misses were nets that the
  global route lays 3 to 5.4 mm round the west street for a 1.4 mm
  span, after the stage's only slew and capacitance repair. The west
  street and the channels are full on every layer in the global
  router's gcell grid. Repeaters along the nets' own routes (r21, a
  trial step off in the flow) and holding back less of Metal2 and
  Metal3 (0.3 and 0.2, r21e and r22) each cut the detours at global
  route, but the first laid new bank-crossing nets round the street
  again and the second left the detailed route with ten times the
  violations, so neither is in the flow (FP-5, FP-6). r26's slew pins
  have not been sorted by cause.
- Runs on other machines: the ECO of e19c5ff repeated r25's first round
  exactly on this machine, but a `make signoff` at d2efe83 on two other machines
  left other markers (Metal3 shorts on other nets, M4.b and M4.e inside
  bank 5). Whether r26's ECO repeats on another machine has not been
  tried. Its route ends with no violation, so there is no marker to
  move, but a sign-off of a layout built elsewhere can differ from
  r26's figures, and one that fails an item without a row reads FAIL
  (FP-13).
- The registers' clock spread at slow (0.376 ns against 0.25 ns), and
  the SRAM advance of bank 3 (1.205 ns), banks 5 and 6, the line buffer
  and the sine table.
- The hand-off views are r23's; they have not been written from r26.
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
  lockup latches; the pad list checked against r26's layout (and seen to
  fail on a list with two pins exchanged)
- setup and hold in both modes at every corner, on r26
- routing, DRC and LVS on r26: no router marker, and the sign-off's
  routing, drc and lvs checks pass
- per-bank table on r26, every slack positive
- one `make signoff` chain from a clean clone (r25), and its routed
  database through the present ECO (r26)
- removal at `spi_cs_n` (FP-7) and the layout picture (FP-8)

`flow/route_repeaters.tcl` (repeaters along the global route's nets,
off unless `ROUTE_REP_MIN` is set) is a trial step that r26 does not
use. `flow/retired/eco_incr_e19c5ff.tcl` is the ECO stage that made
r25, kept outside the flow and CI; it runs at commit e19c5ff, with that
commit's flow.

The history of the runs, r1 to r26, is in `runs/README.rst` and the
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
| `make eco`, `final`, `picture` | the ECO on the extracted routed chip (repair, then the whole chip routed again on its guides), the GDS with seal ring and fill, and the layout picture |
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
