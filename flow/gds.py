# GDS of psc_chip from the final DEF, with seal ring and metal fill
# (klayout -n sg13g2 -zz -r flow/gds.py)
import os
import re
import subprocess
import sys

import pya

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

# Metal and top-metal fill by the kit's script. Its Activ and poly step runs
# for far too long on a die of this size, so Activ fill is left out.
filler = os.path.join(pdk, "libs.tech", "klayout", "tech", "scripts", "filler.py")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(pdk, "libs.tech", "klayout"))
result = subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", filler, "-rd", f"output_file={target}",
                         "-rd", "no_activ", streamed], env=environment, timeout=3600)
if result.returncode != 0 or not os.path.exists(target) or os.path.getmtime(target) < os.path.getmtime(streamed):
    sys.exit(f"fill failed with code {result.returncode}")
print(f"wrote {target}")
