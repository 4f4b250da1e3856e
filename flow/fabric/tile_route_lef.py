# ============================================================================
# tile_route_lef.py : tile abstract with pin slots for routing
# ============================================================================

import os
import re
import sys

source_lef = os.environ["TILE_LEF"]
route_lef = os.environ["ROUTE_LEF"]
slot_space = float(os.environ["SLOT_SPACE"])

# ----------------------------------------------------------------------------
# Read pins and obstructions
# ----------------------------------------------------------------------------

lines = open(source_lef).read().splitlines()
rect_pattern = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
layer_pattern = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")

width = height = None
pins = {}
obs_start = obs_end = None
section = None
layer = None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE" and width is None:
        width, height = float(words[1]), float(words[3])
    elif words[0] == "PIN":
        section = "pin"
    elif words[0] == "OBS":
        section = "obs"
        obs_start = number
    elif words[0] == "END" and section == "obs" and len(words) == 1:
        obs_end = number
        section = None
    elif layer_pattern.match(line):
        layer = layer_pattern.match(line).group(1)
    elif section == "pin" and rect_pattern.match(line):
        box = [float(value) for value in rect_pattern.match(line).groups()]
        pins.setdefault(layer, []).append(box)

if width is None or obs_start is None or obs_end is None or not pins:
    sys.exit("tile_route_lef: %s has no SIZE, OBS or pin shapes" % source_lef)

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# A slot spans the pin's width plus the wide-metal spacing on each side,
# because the obstruction pieces left beside it count as wide metal, and
# runs from the tile edge to the pin's inner end
edge = 1e-6
slots = {}
for pin_layer, boxes in pins.items():
    for x0, y0, x1, y1 in boxes:
        if y0 < edge or y1 > height - edge:
            slots.setdefault(pin_layer, []).append((x0 - slot_space, y0, x1 + slot_space, y1))
        elif x0 < edge or x1 > width - edge:
            slots.setdefault(pin_layer, []).append((x0, y0 - slot_space, x1, y1 + slot_space))


def subtract(box, cut):
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [box]
    pieces = []
    if cx0 > x0:
        pieces.append((x0, y0, cx0, y1))
    if cx1 < x1:
        pieces.append((cx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, cx0), min(x1, cx1)
    if cy0 > y0:
        pieces.append((middle_x0, y0, middle_x1, cy0))
    if cy1 < y1:
        pieces.append((middle_x0, cy1, middle_x1, y1))
    return pieces


# ----------------------------------------------------------------------------
# Cut obstructions
# ----------------------------------------------------------------------------

output = lines[:obs_start + 1]
cut_boxes = 0
layer = None
for line in lines[obs_start + 1:obs_end]:
    match = rect_pattern.match(line)
    if layer_pattern.match(line):
        layer = layer_pattern.match(line).group(1)
    if not match or layer not in slots:
        output.append(line)
        continue
    box = tuple(float(value) for value in match.groups())
    pieces = [box]
    for slot in slots[layer]:
        pieces = [piece for part in pieces for piece in subtract(part, slot)]
    if pieces != [box]:
        cut_boxes += 1
    for x0, y0, x1, y1 in pieces:
        output.append("     RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1))
output.extend(lines[obs_end:])

# The view is read next to the tile's own abstract, so it takes a name of
# its own; the tiles are swapped to it for detailed routing alone
macro = os.environ.get("ROUTE_MACRO")
if macro:
    output = [re.sub(r"^(MACRO|END)\s+cnoc_tile\s*$", r"\1 " + macro, line) for line in output]
    if sum(1 for line in output if line.split()[:2] in (["MACRO", macro], ["END", macro])) != 2:
        sys.exit("tile_route_lef: no MACRO cnoc_tile in %s" % source_lef)

with open(route_lef, "w") as handle:
    handle.write("\n".join(output) + "\n")
print("tile_route_lef: %d pin slots, %d obstructions cut, %s"
      % (sum(len(boxes) for boxes in slots.values()), cut_boxes, route_lef))
