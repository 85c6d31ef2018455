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

## Targets and results

FIGURES

## Status

STATUS

## Using the repository

The README's test command, run by CI on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through global placement, the sign-off's early check of the placed
database, and the floorplan and scan check (which is also run once on a bad
settings file and must fail there).

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/flow/` |
| `make check-function` | sign-off lock, design, bench and mutants |
| `make model` | the Murphi models of the frame-bank pipeline (needs the Debian package `rumur`) |
| `make cases` | the expected data of the bench, from the reference model |
| `tb/run.sh [test ...]` | the chip bench in Verilator, outside the sign-off command |
| `tests/bank/run.sh` | the directed forwarding bench of the frame banks |

Tools the project needs: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow's platform files at
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Documents

- `doc/spec.rst`: design specification, floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/pads.rst` and `doc/pad_list.csv`: the pad list
- `runs/`: the run table and a record of each run that decided something
