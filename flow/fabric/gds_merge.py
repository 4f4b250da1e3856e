# ============================================================================
# gds_merge.py : stream the fabric DEF with cell and tile layouts
# ============================================================================

import glob
import os
import sys

import klayout.db as db

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
tile_lef = os.environ["MERGE_TILE_LEF"]
tile_gds = os.environ["MERGE_TILE_GDS"]

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# Every LEF is given by its full path, because the technology file names
# its LEF relative to the DEF's folder and the signal vias are otherwise
# lost with only a warning
technology = db.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = ([os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef")]
                    + sorted(glob.glob(os.path.join(kit_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + [tile_lef])
lefdef.macro_resolution_mode = 1
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
lefdef.produce_cell_outlines = False

# ----------------------------------------------------------------------------
# Design, cells and tiles
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for library in sorted(glob.glob(os.path.join(kit_dir, "gds", "asap7sc7p5t_28_[LRS]*_220121a.gds"))):
    if "SRAM" not in library:
        layout.read(library)

# The tile's own GDS holds the kit cells it uses as well; they are the same
# cells and merge by name
layout.read(tile_gds)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.parent_cells() > 0]
if missing:
    sys.exit("gds_merge: %d cells have no layout, first %s" % (len(missing), missing[0]))
tiles = [inst for inst in top.each_inst() if inst.cell.name == "cnoc_tile"]
if len(tiles) != 8:
    sys.exit("gds_merge: %d tile instances, expected 8" % len(tiles))

# ----------------------------------------------------------------------------
# Tile placement
# ----------------------------------------------------------------------------

# The DEF reader places a tile before its layout is read, with an empty
# outline, so a mirrored copy lands one tile height below its site. Each
# copy is moved so that its outline starts at the DEF's location, as DEF
# places a mirrored block.
def_places = []
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) > 9 and words[0] == "-" and words[2] == "cnoc_tile":
            def_places.append((int(words[6]), int(words[7]), words[9]))
def_units = None
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
            break
if def_units is None or len(def_places) != 8:
    sys.exit("gds_merge: the DEF gives %d tile places and units %s" % (len(def_places), def_units))
wanted = sorted((round(x / def_units / layout.dbu), round(y / def_units / layout.dbu)) for x, y, _ in def_places)

outline = layout.cell("cnoc_tile").bbox()
for inst in tiles:
    trans = inst.trans
    turned = outline.transformed(db.Trans(trans.rot, trans.is_mirror(), 0, 0))
    inst.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp.x - turned.left, trans.disp.y - turned.bottom)
placed = sorted((inst.bbox().left, inst.bbox().bottom) for inst in tiles)
if placed != wanted:
    sys.exit("gds_merge: tile outlines %s differ from the DEF places %s" % (placed[:3], wanted[:3]))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin shapes come out on datatype 251 alone; they are copied to the drawn
# metal, so that wires that end on a pin meet metal in the GDS
copied = 0
for metal in range(1, 10):
    pin_layer = layout.find_layer(metal * 10, 251)
    if pin_layer is None:
        continue
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(layout.layer(metal * 10, 0)).insert(shapes)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds_file, writer)
print("gds_merge: %s, top cell %s, %d instances, %d tiles at their DEF places, %d pin shapes copied"
      % (gds_file, top.name, sum(1 for _ in top.each_inst()), len(tiles), copied))
