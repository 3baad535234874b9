import os

import klayout.db as db
import klayout.lay as lay

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 1300)
