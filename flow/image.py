# Layout picture of a DEF (klayout -zz -r flow/image.py -rd layout=... -rd picture=...)
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef")))
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("cell-box-text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1600)
