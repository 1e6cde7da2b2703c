#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# placement_picture.py : PNG of a placed netlist, coloured by unit
# -----------------------------------------------------------------------------

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS, ROWS = 126, 96
SCALE = 6
LEGEND_WIDTH = 150
SIZE_LIMIT = 200 * 1024

EBR_ROWS = (22, 46, 70, 82)
DSP_ROWS = (10, 34, 58)

# Units in match order, by the name prefix that synthesis gave each cell.
UNITS = [
    ("hash banks",      (230, 75, 60),   lambda n: n.startswith("engine.bank[")),
    ("insertion lanes", (245, 170, 40),  lambda n: n.startswith("engine.lane[")),
    ("crossbar",        (250, 235, 90),  lambda n: n.startswith("engine.crossbar.")),
    ("engine other",    (170, 120, 80),  lambda n: n.startswith("engine.")),
    ("remap and lanes", (80, 200, 230),  lambda n: n.startswith("sequencer.") and ".g_lane[" in n),
    ("sequencer",       (70, 120, 230),  lambda n: n.startswith("sequencer.")),
    ("port 0",          (90, 200, 90),   lambda n: n.startswith("port[0].")),
    ("port 1",          (40, 140, 70),   lambda n: n.startswith("port[1].")),
    ("host",            (200, 110, 220), lambda n: n.startswith("host.")),
    ("counters",        (230, 120, 160), lambda n: n.startswith("counters.")),
    ("top",             (200, 200, 200), lambda n: True),
]

BACKGROUND = (24, 24, 28)
BLOCK_ROW = (48, 48, 58)
OUTLINE = (255, 255, 255)

BEL = re.compile(r"^X(\d+)/Y(\d+)/")

# 3 x 5 glyphs, one row of three bits per character of each string
FONT = {
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011",
    "d": "110101101101110", "e": "111100110100111", "f": "111100110100100",
    "g": "011100101101011", "h": "101101111101101", "i": "111010010010111",
    "j": "001001001101010", "k": "101101110101101", "l": "100100100100111",
    "m": "101111111101101", "n": "110101101101101", "o": "010101101101010",
    "p": "110101110100100", "q": "010101101110011", "r": "110101110101101",
    "s": "011100010001110", "t": "111010010010010", "u": "101101101101111",
    "v": "101101101101010", "w": "101101111111101", "x": "101101010101101",
    "y": "101101010010010", "z": "111001010100111", " ": "000000000000000",
    "0": "111101101101111", "1": "010110010010111", "2": "110001010100111",
    "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111",
    "9": "111101111001110", "%": "101001010100101", ".": "000000000000010",
}


class PictureError(Exception):
    pass


# =============================================================================
# Placement
# =============================================================================
def unit_of(name):
    for index, (_, _, match) in enumerate(UNITS):
        if match(name):
            return index
    return len(UNITS) - 1


def placed_cells(path):
    try:
        netlist = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise PictureError(f"cannot read {path}: {error}") from None
    modules = netlist.get("modules", {})
    if not modules:
        raise PictureError(f"{path} holds no modules")
    top = next((m for m in modules.values() if m.get("attributes", {}).get("top")),
               next(iter(modules.values())))

    tiles = defaultdict(Counter)
    placed = 0
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = BEL.match(bel)
        if not match:
            raise PictureError(f"unparsed BEL {bel} of cell {name}")
        tiles[(int(match[1]), int(match[2]))][unit_of(name)] += 1
        placed += 1
    if placed == 0:
        raise PictureError(f"{path} has no placed cells (no NEXTPNR_BEL attributes)")
    return tiles, placed


# =============================================================================
# Drawing
# =============================================================================
def draw(tiles):
    width = COLUMNS * SCALE + LEGEND_WIDTH
    height = ROWS * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(height, y1)):
            row = pixels[y]
            for x in range(max(0, x0), min(width, x1)):
                row[x] = colour

    for row in EBR_ROWS + DSP_ROWS:
        fill(0, row * SCALE, COLUMNS * SCALE, (row + 1) * SCALE, BLOCK_ROW)

    totals = Counter()
    for (x, y), units in tiles.items():
        unit, _ = units.most_common(1)[0]
        totals.update(units)
        fill(x * SCALE, y * SCALE, (x + 1) * SCALE - 1, (y + 1) * SCALE - 1, UNITS[unit][1])

    def outline(x0, y0, x1, y1):
        fill(x0 * SCALE, y0 * SCALE, x1 * SCALE, y0 * SCALE + 1, OUTLINE)
        fill(x0 * SCALE, y1 * SCALE - 1, x1 * SCALE, y1 * SCALE, OUTLINE)
        fill(x0 * SCALE, y0 * SCALE, x0 * SCALE + 1, y1 * SCALE, OUTLINE)
        fill(x1 * SCALE - 1, y0 * SCALE, x1 * SCALE, y1 * SCALE, OUTLINE)

    # lane band and hash bank rows of the floorplan
    outline(0, DSP_ROWS[1], COLUMNS, EBR_ROWS[3] + 1)
    outline(0, EBR_ROWS[1], COLUMNS, EBR_ROWS[2] + 1)

    def text(x, y, string, colour):
        for character in string.lower():
            glyph = FONT.get(character, FONT[" "])
            for bit, value in enumerate(glyph):
                if value == "1":
                    gx, gy = x + (bit % 3) * 2, y + (bit // 3) * 2
                    fill(gx, gy, gx + 2, gy + 2, colour)
            x += 8

    total = sum(totals.values())
    left = COLUMNS * SCALE + 8
    for index, (name, colour, _) in enumerate(UNITS):
        top = 8 + index * 28
        fill(left, top, left + 10, top + 10, colour)
        share = 100.0 * totals[index] / total if total else 0.0
        text(left + 16, top, name, colour)
        text(left + 16, top + 12, f"{share:.1f}%", (160, 160, 160))
    return pixels


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) \
        + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    if len(png) > SIZE_LIMIT:
        raise PictureError(f"picture is {len(png)} bytes, over the {SIZE_LIMIT} byte limit")
    Path(path).write_bytes(png)
    return len(png)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed nextpnr netlist by unit.")
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("output", help="PNG file")
    args = parser.parse_args()
    try:
        tiles, placed = placed_cells(args.netlist)
        size = write_png(args.output, draw(tiles))
    except PictureError as error:
        print(f"placement_picture: error: {error}", file=sys.stderr)
        return 1
    print(f"{placed} placed cells in {len(tiles)} tiles, {size} bytes to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
