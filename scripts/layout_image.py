# =============================================================================
# layout_image.py : small PNG of a placed or routed DEF for the run records
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 5):
    sys.exit("usage: layout_image.py DEF PNG LEF_LIST_FILE [LAYER,...]")
def_path, png_path, lef_list = sys.argv[1:4]

# Cell and macro outlines and the keep-out by default. A routed design,
# whose fill covers every row, shows its wiring layers instead.
shown = ("OUTLINE", "PLACEMENT_BLK")
if len(sys.argv) == 5:
    shown = tuple(sys.argv[4].split(","))

# LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [line.strip() for line in open(lef_list) if line.strip()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = False
config.produce_pins = False
config.produce_via_geometry = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("text-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = any(word in node.source for word in shown)
    layers.current().assign(node)
    layers.next()
view.zoom_fit()

# Image about 800 pixels wide, keeping the outline's aspect
box = view.cellview(0).cell.dbbox()
width = 800
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"layout_image: wrote {png_path} ({width} x {height})")
