# ============================================================================
# image.py: layout picture drawn by KLayout
# ============================================================================

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ["IMAGE_WIDTH"]), int(os.environ["IMAGE_HEIGHT"]))
