#!/usr/bin/env python3
# ============================================================================
# layout_image.py              Density picture of placed cells and macros
# ============================================================================
# Usage: python3 scripts/layout_image.py BOXES IMAGE.png

import struct
import sys
import zlib

WIDTH = 1200
BIN = 6


def main():
    boxes, image = sys.argv[1], sys.argv[2]
    macros, cells = [], []
    die = None
    for line in open(boxes):
        kind, *values = line.split()
        values = [float(value) for value in values]
        if kind == "die":
            die = values
        elif kind == "macro":
            macros.append(values)
        else:
            cells.append(values)
    if die is None:
        raise SystemExit("no die outline in %s" % boxes)

    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    density = [[0.0] * WIDTH for _ in range(height)]

    # Cell area per pixel
    pixel_area = 1.0 / (scale * scale)
    for x0, y0, x1, y1 in cells:
        column = min(WIDTH - 1, int((x0 - die[0]) * scale))
        row = min(height - 1, int((die[3] - y1) * scale))
        density[row][column] += (x1 - x0) * (y1 - y0) / pixel_area

    # Cell density over bins of BIN x BIN pixels
    pixels = [[(250, 250, 250)] * WIDTH for _ in range(height)]
    for row in range(height):
        for column in range(WIDTH):
            top, left = row - row % BIN, column - column % BIN
            total = sum(density[r][c] for r in range(top, min(height, top + BIN))
                        for c in range(left, min(WIDTH, left + BIN)))
            level = min(1.0, total / (BIN * BIN) / 0.8)
            if level > 0:
                shade = int(230 - 200 * level)
                pixels[row][column] = (shade, shade, 255)
    for x0, y0, x1, y1 in macros:
        for row in range(int((die[3] - y1) * scale), min(height, int((die[3] - y0) * scale))):
            for column in range(int((x0 - die[0]) * scale), min(WIDTH, int((x1 - die[0]) * scale))):
                edge = (row in (int((die[3] - y1) * scale), int((die[3] - y0) * scale) - 1))
                pixels[row][column] = (90, 90, 90) if edge else (200, 170, 120)

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
    with open(image, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in ((b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)),
                          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
            out.write(struct.pack(">I", len(data)) + tag + data)
            out.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


if __name__ == "__main__":
    main()
