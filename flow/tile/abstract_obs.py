# ============================================================================
# abstract_obs.py : tile abstract obstructions from the final GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db

raw_lef = os.environ["ABSTRACT_RAW_LEF"]
gds_file = os.environ["ABSTRACT_GDS"]
out_lef = os.environ["ABSTRACT_LEF"]
detail_depth = float(os.environ["ABSTRACT_DETAIL"])
pin_gap = float(os.environ["ABSTRACT_PIN_GAP"])

# GDS layer and datatype of the kit's drawn layers
metals = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0)}
cuts = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}
covered = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5"]


def fail(text):
    sys.exit("abstract_obs: FAIL: " + text)


# ----------------------------------------------------------------------------
# Pins of the raw abstract
# ----------------------------------------------------------------------------

lines = open(raw_lef).read().splitlines()
rect_pattern = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
size = None
pins = []
supply_rects = {}
obs_start = obs_end = None
pin_name = pin_use = layer = None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE" and size is None:
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin_name, pin_use = words[1], "SIGNAL"
    elif words[0] == "USE" and pin_name:
        pin_use = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "END" and len(words) == 2 and words[1] == pin_name:
        pin_name = None
    elif words[0] == "OBS":
        obs_start = number
    elif words[0] == "END" and len(words) == 1 and obs_start is not None and obs_end is None:
        obs_end = number
    elif pin_name and rect_pattern.match(line):
        box = [float(value) for value in rect_pattern.match(line).groups()]
        if pin_use in ("POWER", "GROUND"):
            supply_rects.setdefault(layer, []).append(box)
        else:
            pins.append((number, pin_name, layer, box))

if size is None or obs_start is None or obs_end is None or not pins:
    fail("%s has no SIZE, OBS or signal pins" % raw_lef)
width, height = size

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_file)
top = layout.cell("cnoc_tile")
if top is None:
    fail("%s has no cell cnoc_tile" % gds_file)
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def box_of(values):
    return db.Box(*[to_dbu(value) for value in values])


die = db.Box(0, 0, to_dbu(width), to_dbu(height))
if not top.bbox().inside(die):
    fail("the layout %s reaches outside the abstract's %.3f x %.3f um" % (top.bbox(), width, height))


# Four strips of the given depth along the edges
def frame(depth):
    inset = to_dbu(depth)
    return [db.Box(die.left, die.bottom, die.right, die.bottom + inset),
            db.Box(die.left, die.top - inset, die.right, die.top),
            db.Box(die.left, die.bottom, die.left + inset, die.top),
            db.Box(die.right - inset, die.bottom, die.right, die.top)]


ring = frame(detail_depth)
inner = die.enlarged(-to_dbu(detail_depth), -to_dbu(detail_depth))


# Merged shapes of one layer within some boxes, clipped to them
def shapes(name, boxes):
    layer_number, datatype = metals.get(name) or cuts[name]
    index = layout.find_layer(layer_number, datatype)
    region = db.Region()
    if index is None:
        return region
    for box in boxes:
        region += db.Region(top.begin_shapes_rec_overlapping(index, box))
    within = db.Region()
    for box in boxes:
        within.insert(box)
    return (region & within).merged()


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail("a shape of %s is not made of rectangles" % region)
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right))


def rect_line(box):
    return "     RECT  %.3f %.3f %.3f %.3f ;" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# ----------------------------------------------------------------------------
# Pins and their gaps
# ----------------------------------------------------------------------------

# The wire that reaches a pin from inside continues the pin on its track. An
# obstruction that touches the pin would meet the end of every wire of the
# top that joins the pin, so the obstruction starts a gap beyond the pin's
# inner end. The gap is too short for any shape of another net, and the
# metal in it is the pin's own.
gap = to_dbu(pin_gap)
pin_regions = {}
for number, name, pin_layer, values in pins:
    box = box_of(values)
    if box.bottom == die.bottom:
        box = db.Box(box.left, box.bottom, box.right, box.top + gap)
    elif box.top == die.top:
        box = db.Box(box.left, box.bottom - gap, box.right, box.top)
    elif box.left == die.left:
        box = db.Box(box.left, box.bottom, box.right + gap, box.top)
    elif box.right == die.right:
        box = db.Box(box.left - gap, box.bottom, box.right, box.top)
    else:
        fail("pin %s does not touch the tile edge" % name)
    pin_regions.setdefault(pin_layer, db.Region()).insert(box)

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Below M6 the real shapes and cuts are kept within the detail depth, where
# no cell stands, and the rest of the layer is covered. M6 keeps its real
# shapes over the whole tile, less the supply pins, so that the top's vias
# onto those pins land beside the obstructions and not in them.
obs_lines = ["  OBS"]
counts = {}
for name in list(metals) + list(cuts):
    if name in covered:
        region = shapes(name, ring)
    else:
        region = shapes(name, [die])
        for values in supply_rects.get(name, []):
            region -= db.Region(box_of(values))
    region -= pin_regions.get(name, db.Region())
    boxes = rectangles(region)
    if name in covered:
        boxes.append(inner)
    counts[name] = len(boxes)
    if boxes:
        obs_lines.append("    LAYER %s ;" % name)
        obs_lines.extend(rect_line(box) for box in boxes)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

output = lines[:obs_start] + obs_lines
output.extend(lines[obs_end:])
with open(out_lef, "w") as handle:
    handle.write("\n".join(output) + "\n")
print("abstract_obs: %s, %d signal pins, obstruction rectangles %s"
      % (out_lef, len(pins), " ".join("%s:%d" % item for item in counts.items())))
