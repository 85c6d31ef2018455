# GDS of psc_chip from the final DEF, with seal ring and fill
# (klayout -n sg13g2 -zz -r flow/gds.py)
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill

out = os.environ["FLOW_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
design = "psc_chip"
source = os.path.join(out, "final.def")
streamed = os.path.join(out, "final_nofill.gds")
target = os.path.join(out, "final.gds")

# DEF reader. The LEF paths are given absolute, because the platform's
# technology file looks for them beside the DEF and drops every via
# without an error when they are not there.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)
assert top is not None, f"{source} has no cell {design}"

# Cell layouts replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
              os.path.join(pdk, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
              os.path.join(platform, "gds", "bondpad_70x70.gds")]
cell_files += [os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", f"{macro}.gds") for macro in macros]
for path in cell_files:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(design)
chip_top.copy_tree(top)

# The SRAM bit cells that the kit ships without shapes are the only empty
# cells allowed.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in chip.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
assert not empty, f"cells without layout: {' '.join(sorted(empty)[:20])}"
orphans = [cell.name for cell in chip.each_cell() if cell.name != design and cell.parent_cells() == 0]
assert not orphans, f"cells outside {design}: {' '.join(orphans[:20])}"

# Seal ring on the die edge, from the kit's parametric cell
die = chip_top.bbox()
library = pya.Library.library_by_name("SG13_dev")
assert library is not None, "the SG13_dev library is missing: run klayout with -n sg13g2"
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * chip.dbu - 2 * edge
height = die.height() * chip.dbu - 2 * edge
seal = chip.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
chip_top.insert(pya.CellInstArray(seal, pya.Trans(pya.Vector(die.left, die.bottom))))

save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(streamed, save)
print(f"streamed {streamed}: die {die.width() * chip.dbu:.2f} x {die.height() * chip.dbu:.2f} um")

# Fill. The kit's filler.py took 17 minutes and 14 GB on this die even
# without its Activ step, so the fill is our own (fill.py), worked in tiles
# on 4 threads. Metal1 fill runs at the row pitch from the rows'
# origin in the DEF.
units = 1000
rows = set()
with open(source) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("ROW "):
            rows.add(int(line.split()[4]))
rows = sorted(y / units for y in rows)
assert len(rows) > 1, f"{source} has no rows"
row_pitch = min(upper - lower for lower, upper in zip(rows, rows[1:]))
macro_cells = {cell.cell_index() for cell in chip.each_cell() if cell.name in macros}
fill.fill(chip, chip_top, chip.cell(seal), macro_cells, rows[0], row_pitch, threads=4)

chip.write(target, save)
print(f"wrote {target}")
