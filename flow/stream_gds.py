# GDS stream-out
import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
level_dir = os.path.join(os.environ["FLOW_DIR"], level)
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file, gds_file = sys.argv[1], sys.argv[2]
macro_lefs = sys.argv[3].split() if len(sys.argv) > 3 else []
macro_gds = sys.argv[4].split() if len(sys.argv) > 4 else []

# Read the DEF with the kit's layer map; LEF paths are absolute, so no via is lost
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
# Read the LEFs named here alone: by default the reader also takes every LEF in
# the DEF's folder, where the partition's hand-off LEF defines the partition
# itself as a macro and stopped its stream-out ("Duplicate MACRO name")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + macro_lefs
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
print(f"stream: read {def_file}")

# Empty the cells that the LEFs gave, keeping the DEF's vias, then merge the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A partition's GDS holds the kit's cells again, so a later copy of a cell replaces
# the earlier one rather than adding its shapes twice
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in [os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + macro_gds:
    layout.read(gds, merge_options)
    print(f"stream: merged {gds}")

# Copy the design's own tree, which drops the libraries' unused cells
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)

# Stop on a cell without layout. The SRAMs' empty bit-cell placeholders are no error.
placeholders = ("RM_IHPSG13_1P_BITKIT_", "RM_IHPSG13_2P_BITKIT_")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith(placeholders)]
orphans = [cell.name for cell in result.each_cell() if cell.name != level and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: cells without layout {empty}, orphan cells {orphans}")
    sys.exit(1)
result.write(gds_file)
print(f"stream: wrote {gds_file} with {result.cells()} cells")
