#!/usr/bin/env python3
# ==========================================================================
# density_map.py : standard-cell density picture of a layout
# ==========================================================================

import argparse
import re
import struct
import sys
import zlib

BIN_UM = 20.0

# Utilization of each bin by logic cells, from blue (empty) to red (full).
# SRAMs are drawn grey, the keep-out and other blockages dark red.
COLOURS = [(0.0, (20, 20, 60)), (0.3, (40, 90, 200)), (0.55, (60, 190, 90)),
           (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]


def colour(value):
    value = max(0.0, min(1.0, value))
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def lef_sizes(files):
    sizes = {}
    classes = {}
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = words[1]
    return sizes, classes


def read_def(name, sizes, classes):
    text = open(name).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    macros = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        master = match.group(2)
        if master not in sizes:
            sys.exit("density_map: no LEF size for %s" % master)
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(match.group(3)) / units
        y = float(match.group(4)) / units
        if classes.get(master) == "BLOCK":
            macros.append((x, y, width, height))
        elif not re.match(r"sg13g2_(fill|decap|antenna)", master):
            cells.append((x, y, width, height))
    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        for match in re.finditer(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", found.group(1)):
            x0, y0, x1, y1 = (float(v) / units for v in match.groups())
            if (x1 - x0) * (y1 - y0) > 10000.0:
                blockages.append((x0, y0, x1 - x0, y1 - y0))
    if not cells:
        sys.exit("density_map: no placed cell in %s" % name)
    return die, cells, macros, blockages


def spread(grid, columns, rows, box):
    x, y, width, height = box
    for column in range(int(x // BIN_UM), min(columns, int((x + width) // BIN_UM) + 1)):
        for row in range(int(y // BIN_UM), min(rows, int((y + height) // BIN_UM) + 1)):
            left = max(x, column * BIN_UM)
            right = min(x + width, (column + 1) * BIN_UM)
            bottom = max(y, row * BIN_UM)
            top = min(y + height, (row + 1) * BIN_UM)
            if right > left and top > bottom:
                grid[row][column] += (right - left) * (top - bottom)


def write_png(name, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(name, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    options = parser.parse_args()

    sizes, classes = lef_sizes(options.lef)
    die, cells, macros, blockages = read_def(options.def_file, sizes, classes)
    columns = int(die[2] // BIN_UM) + 1
    rows = int(die[3] // BIN_UM) + 1

    density = [[0.0] * columns for _ in range(rows)]
    for box in cells:
        spread(density, columns, rows, box)
    covered = [[0.0] * columns for _ in range(rows)]
    for box in macros:
        spread(covered, columns, rows, box)
    blocked = [[0.0] * columns for _ in range(rows)]
    for box in blockages:
        spread(blocked, columns, rows, box)

    area = BIN_UM * BIN_UM
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if covered[row][column] > 0.5 * area:
                rgb = (150, 150, 150)
            elif blocked[row][column] > 0.5 * area:
                rgb = (90, 20, 20)
            else:
                free = max(area - covered[row][column], 0.25 * area)
                rgb = colour(density[row][column] / free)
            line.extend([rgb] * options.scale)
        pixels.extend([line] * options.scale)
    write_png(options.png_file, pixels, columns * options.scale, rows * options.scale)

    used = sum(map(sum, density))
    print("density_map: %d cells, %.0f um2 in %d x %d bins of %.0f um, written to %s"
          % (len(cells), used, columns, rows, BIN_UM, options.png_file))


if __name__ == "__main__":
    main()
