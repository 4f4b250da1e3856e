# ============================================================================
# gds_merge.py : stream a final DEF with the kit's cell layouts
# ============================================================================

import glob
import os
import sys

import klayout.db as db

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given here by its full path. Without that the signal vias are lost
# with only a warning.
technology = db.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(kit_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefdef.macro_resolution_mode = 1
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
lefdef.produce_cell_outlines = False

# ----------------------------------------------------------------------------
# Design and cells
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Reading the cell libraries into the same layout fills the empty cells
# that the DEF left for every master
for library in sorted(glob.glob(os.path.join(kit_dir, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds"))):
    if "SRAM" not in library:
        layout.read(library)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.parent_cells() > 0]
if missing:
    sys.exit("gds_merge: %d cells have no layout, first %s" % (len(missing), missing[0]))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin shapes come out on datatype 251 alone. They are copied to the drawn
# metal, so that wires of the top that end on a pin meet metal in the GDS.
copied = 0
for metal in range(1, 10):
    pin_layer = layout.find_layer(metal * 10, 251)
    if pin_layer is None:
        continue
    drawn = layout.layer(metal * 10, 0)
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

cells = sum(1 for _ in top.each_inst())
writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_file, writer)
print("gds_merge: %s, top cell %s, %d instances, %d pin shapes copied" % (gds_file, top.name, cells, copied))
