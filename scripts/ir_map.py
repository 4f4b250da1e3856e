#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop map per rail as PNG
# ============================================================================

import argparse
import pathlib
import re
import struct
import subprocess
import sys
import zlib

import numpy


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def fail(text):
    print(f"ir_map: FAIL: {text}")
    sys.exit(1)


# Columns: Instance,Terminal,Layer,X location,Y location,Voltage
def read_voltages(path):
    if not path.is_file():
        fail(f"no voltage table {path}")
    with path.open() as table:
        header = [name.strip().lower() for name in table.readline().split(",")]
        try:
            x_column = header.index("x location")
            y_column = header.index("y location")
            v_column = header.index("voltage")
        except ValueError:
            fail(f"unexpected header in {path}: {','.join(header)}")
        points = []
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                points.append((float(fields[x_column]), float(fields[y_column]), float(fields[v_column])))
            except (IndexError, ValueError):
                fail(f"unparsed line {number} of {path}: {line.strip()}")
    if not points:
        fail(f"no points in {path}")
    return numpy.array(points)


def read_die(path):
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not area:
        fail(f"no DIEAREA or UNITS in {path}")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    scale = float(units.group(1))
    xs = [x / scale for x, _ in corners]
    ys = [y / scale for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------------
# Raster and colours
# ----------------------------------------------------------------------------

# Dark blue through green and yellow to dark red
ANCHORS = numpy.array([
    [0.00,  48,  18,  59],
    [0.15,  70, 107, 227],
    [0.35,  27, 208, 213],
    [0.50,  97, 252, 108],
    [0.65, 210, 233,  53],
    [0.80, 254, 155,  45],
    [0.92, 217,  56,   6],
    [1.00, 122,   4,   3],
])


def colours(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, ANCHORS[:, 0], ANCHORS[:, column]) for column in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


# Worst drop of the points in each pixel; pixels without a point take the
# worst of their neighbours within four pixels, so that rows of taps and
# cells leave no gaps, and stay empty beyond that
def raster(x, y, values, die, width, height):
    x0, y0, x1, y1 = die
    columns = numpy.clip(((x - x0) / (x1 - x0) * width).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - y) / (y1 - y0) * height).astype(int), 0, height - 1)
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (rows, columns), values)
    filled = grid.copy()
    for _ in range(4):
        padded = numpy.pad(filled, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        filled = numpy.where(filled < 0, neighbours, filled)
    return filled


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# One rail
# ----------------------------------------------------------------------------

def draw_rail(rail, points, die, arguments, output):
    supply_mv = arguments.supply * 1000.0
    drop = supply_mv - points[:, 2] * 1000.0 if rail == "VDD" else points[:, 2] * 1000.0
    worst = int(numpy.argmax(drop))
    worst_mv = float(drop[worst])
    limit_mv = arguments.share_pct / 100.0 * supply_mv
    top_mv = max(worst_mv, limit_mv) * 1.05

    # Map, scaled to 600 pixels on the longer side
    x0, y0, x1, y1 = die
    scale = 600.0 / max(x1 - x0, y1 - y0)
    width = max(1, round((x1 - x0) * scale))
    height = max(1, round((y1 - y0) * scale))
    grid = raster(points[:, 0], points[:, 1], drop, die, width, height)
    empty = grid < 0

    # Canvas: margins for the title and the axis, colour bar on the right
    left, top, gap, bar_width, right, bottom = 60, 50, 30, 24, 110, 50
    canvas = numpy.full((top + height + bottom, left + width + gap + bar_width + right, 3), 255, numpy.uint8)
    view = canvas[top:top + height, left:left + width]
    view[:] = colours(grid / top_mv)
    view[empty] = (225, 225, 225)

    # Limit contour: pixels at or over the limit that touch one below it
    over = (grid >= limit_mv) & ~empty
    padded = numpy.pad(over, 1, constant_values=False)
    inner = numpy.min([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                       for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    view[over & ~inner] = (255, 255, 255)

    # Worst point
    column = min(width - 1, int((points[worst, 0] - x0) * scale))
    row = min(height - 1, int((y1 - points[worst, 1]) * scale))
    for offset in range(-6, 7):
        for r, c in ((row + offset, column), (row, column + offset)):
            if 0 <= r < height and 0 <= c < width:
                view[r, c] = (0, 0, 0)

    # Outline
    canvas[top - 1, left - 1:left + width + 1] = 0
    canvas[top + height, left - 1:left + width + 1] = 0
    canvas[top - 1:top + height + 1, left - 1] = 0
    canvas[top - 1:top + height + 1, left + width] = 0

    # Colour bar, 0 at the bottom, with a black line at the limit
    bar_left = left + width + gap
    levels = (1.0 - (numpy.arange(height) + 0.5) / height)[:, None].repeat(bar_width, axis=1)
    canvas[top:top + height, bar_left:bar_left + bar_width] = colours(levels)
    limit_row = top + int(round((1.0 - limit_mv / top_mv) * (height - 1)))
    canvas[limit_row - 1:limit_row + 2, bar_left - 6:bar_left + bar_width + 6] = 0

    base = output / f"{arguments.name}_{rail}_ir.base.png"
    target = output / f"{arguments.name}_{rail}_ir.png"
    write_png(base, canvas)

    # Labels
    labels = []
    step = nice_step(top_mv)
    level = 0.0
    while level <= top_mv + 1e-9:
        tick_row = top + int(round((1.0 - level / top_mv) * (height - 1)))
        if abs(tick_row - limit_row) > 10:
            labels.append((bar_left + bar_width + 6, tick_row + 5, f"{level:g}"))
        level += step
    labels.append((bar_left + bar_width + 10, limit_row + 5, f"limit {limit_mv:.1f}"))
    labels.append((bar_left - 4, top - 10, "drop (mV)"))
    labels.append((left, 30, f"{arguments.name} {rail} static drop, worst {worst_mv:.2f} mV "
                             f"({100.0 * worst_mv / supply_mv:.3f}%) at ({points[worst, 0]:.1f}, "
                             f"{points[worst, 1]:.1f}) um"))
    labels.append((left, top + height + 20, f"{x0:g}, {y0:g} um"))
    labels.append((left + width - 90, top + height + 20, f"{x1:g}, {y1:g} um"))
    labels.append((left, top + height + 40, f"white line: limit of {arguments.share_pct:g}% "
                                            f"({limit_mv:.1f} mV); cross: worst point; {arguments.run}"))
    command = ["magick", str(base), "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text.replace("%", "%%")]
    command.append(str(target))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        fail(f"magick could not label {target}: {result.stderr.strip()}")
    base.unlink()
    print(f"ir_map: {target}: worst {rail} drop {worst_mv:.2f} mV at ({points[worst, 0]:.3f}, "
          f"{points[worst, 1]:.3f}), limit {limit_mv:.2f} mV")


def nice_step(span):
    for step in (0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 25.0, 50.0):
        if span / step <= 8:
            return step
    return 100.0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop map per rail")
    parser.add_argument("ir_folder", type=pathlib.Path, help="sign-off ir folder with VDD and VSS voltage tables")
    parser.add_argument("output", type=pathlib.Path, help="folder for the pictures")
    parser.add_argument("--name", required=True, help="level name for titles and files")
    parser.add_argument("--share-pct", type=float, required=True, help="this level's share of the drop in %%")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--run", default="", help="run named in the caption")
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    tables = {rail: read_voltages(arguments.ir_folder / f"{rail}.voltage.csv") for rail in ("VDD", "VSS")}
    if arguments.def_file:
        die = read_die(arguments.def_file)
    else:
        every = numpy.vstack(list(tables.values()))
        die = (float(every[:, 0].min()), float(every[:, 1].min()), float(every[:, 0].max()), float(every[:, 1].max()))
    for rail, points in tables.items():
        draw_rail(rail, points, die, arguments, arguments.output)


if __name__ == "__main__":
    main()
