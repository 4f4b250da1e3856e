# ============================================================================
# check_abstract.py : tile abstract against the tile's final GDS
# ============================================================================

# Run with $PYTHON_EXE, with
#   CHECK_LEF     tile abstract
#   CHECK_GDS     final GDS of the tile
#   CHECK_BAND    depth of the pin-access band, um
#   CHECK_DETAIL  depth within which the abstract holds real shapes, um
#   CHECK_PIN_GAP gap between a pin's inner end and the obstructions, um

import os
import re
import sys

import klayout.db as db


def stop(text):
    print("check_abstract: FAIL: %s" % text)
    sys.exit(1)


for variable in ("CHECK_LEF", "CHECK_GDS", "CHECK_BAND", "CHECK_DETAIL", "CHECK_PIN_GAP"):
    if not os.environ.get(variable):
        stop("%s is not set" % variable)
for variable in ("CHECK_LEF", "CHECK_GDS"):
    if not os.path.isfile(os.environ[variable]):
        stop("%s does not name a file" % variable)
band_depth = float(os.environ["CHECK_BAND"])
detail_depth = float(os.environ["CHECK_DETAIL"])
pin_gap = float(os.environ["CHECK_PIN_GAP"])

# GDS layer and datatype of the kit's drawn layers
layers = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0),
          "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(os.environ["CHECK_GDS"])
top = layout.cell("cnoc_tile")
if top is None:
    stop("the GDS has no cell cnoc_tile")
dbu = layout.dbu

size = None
pins = {}
obstructions = {}
section = None
layer = None
for number, line in enumerate(open(os.environ["CHECK_LEF"]), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section = "pin"
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        if len(words) != 5 or section is None:
            stop("unparsed line %d of the abstract: %s" % (number, line.strip()))
        box = db.Box(*[int(round(float(value) / dbu)) for value in words[1:]])
        target = pins if section == "pin" else obstructions
        target.setdefault(layer, db.Region()).insert(box)
    elif words[0] == "END" and section == "obs":
        section = None
if size is None or not pins or not obstructions:
    stop("the abstract has no SIZE, pins or obstructions")

die = db.Box(0, 0, int(round(size[0] / dbu)), int(round(size[1] / dbu)))
if top.bbox() != die:
    stop("the GDS spans %s, the abstract %s" % (top.bbox(), die))


def frame(depth):
    inset = int(round(depth / dbu))
    region = db.Region(die)
    region -= db.Region(die.enlarged(-inset, -inset))
    return region


band = frame(band_depth)
ring = frame(detail_depth)

# The gap beyond each pin's inner end, where the pin's own wire goes on
gap = int(round(pin_gap / dbu))
gaps = {}
for name, region in pins.items():
    for box in region.each():
        box = box.bbox()
        if box.bottom == die.bottom:
            zone = db.Box(box.left, box.top, box.right, box.top + gap)
        elif box.top == die.top:
            zone = db.Box(box.left, box.bottom - gap, box.right, box.bottom)
        elif box.left == die.left:
            zone = db.Box(box.right, box.bottom, box.right + gap, box.top)
        elif box.right == die.right:
            zone = db.Box(box.left - gap, box.bottom, box.left, box.top)
        else:
            continue
        gaps.setdefault(name, db.Region()).insert(zone)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Every shape of the layout is covered but the pins' own wires in their
# gaps, the abstract draws no metal within the detail depth that the layout
# lacks, M6 is real over the whole tile, and no obstruction touches a pin or
# reaches into a gap
failures = []
for name, (layer_number, datatype) in layers.items():
    index = layout.find_layer(layer_number, datatype)
    drawn = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    pin = pins.get(name, db.Region()).merged()
    obstruction = obstructions.get(name, db.Region()).merged()
    stated = (pin + obstruction).merged()

    gap_zone = gaps.get(name, db.Region()).merged()
    uncovered = drawn - stated - gap_zone
    in_gaps = (drawn & gap_zone) - stated
    where = db.Region(die) if name == "M6" else ring
    invented = (stated & where) - drawn
    in_band = (obstruction & band)
    touching = obstruction & (pin.sized(1) + gap_zone)
    for label, region in (("not covered", uncovered), ("not in the layout", invented),
                          ("of obstruction touching a pin or in its gap", touching)):
        if not region.is_empty():
            box = region.bbox()
            failures.append("%s: %.6f um2 %s, within (%.3f %.3f) (%.3f %.3f)" % (
                name, region.area() * dbu * dbu, label, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    print("check_abstract: %-3s %7d layout shapes, %6d pin and %6d obstruction rectangles, %6d in the band, "
          "%.4f um2 of pin wire in the gaps"
          % (name, drawn.count(), pins.get(name, db.Region()).count(), obstructions.get(name, db.Region()).count(),
             in_band.count(), in_gaps.area() * dbu * dbu))

for failure in failures:
    print("  " + failure)
if failures:
    stop("%d faults between the abstract and the layout" % len(failures))
print("check_abstract: ok: the abstract covers the layout and is real within %.3f um of the edge" % detail_depth)
