"""GDS merge of the routed design."""

import os
import sys

import klayout.db as db

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]
def_file, gds_file = sys.argv[1:3]

# Read the DEF over the kit's LEF, and take every cell's layout from the kit's GDS in place of its abstract
lef_files = [
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
cell_layouts = [os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(pdk, "sg13g2_sram", "gds", macro + ".gds") for macro in macros
]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Check that every instance found its layout: an abstract left in place would pass for a cell in the GDS
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

# Keep the top's pin shapes on the kit's pin datatype 2 and their labels on datatype 25, as the
# LVS deck reads them; the map puts each pin on the drawing datatype 0 as well
pins = 0
labels = 0
for info in layout.layer_infos():
    if info.datatype == 2:
        pins += top.shapes(layout.layer(info)).size()
    if info.datatype == 25:
        labels += top.shapes(layout.layer(info)).size()
print(f"gds: top cell {top.name}, {pins} pin shapes, {labels} pin labels")
if pins == 0 or labels == 0:
    sys.exit("gds: the top cell has no pin shapes or no labels")

# Write no timestamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")
