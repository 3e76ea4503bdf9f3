#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy



def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, scale=1.0):
    boxes = {"cell": [], "macro": [], "blockage": [], "mark": []}
    for line in open(boxes_path):
        kind, *values = line.split()
        if kind == "die":
            die = [float(v) for v in values]
        else:
            boxes[kind].append([float(v) for v in values])
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    density = numpy.zeros((height, width))
    for x0, y0, x1, y1 in boxes["cell"]:
        column, row = int((x0 + x1) / 2 / scale), int((y0 + y1) / 2 / scale)
        density[min(row, height - 1), min(column, width - 1)] += (x1 - x0) * (y1 - y0)
    # Density over 10 um windows, as a share of the window's area.
    window = int(10 / scale)
    summed = numpy.add.reduceat(numpy.add.reduceat(density, range(0, height, window), 0),
                                range(0, width, window), 1) / (window * scale) ** 2
    tiles = numpy.kron(summed, numpy.ones((window, window)))[:height, :width]
    grey = (255 * (1 - numpy.clip(tiles, 0, 1))).astype(numpy.uint8)
    pixels = numpy.stack([grey, grey, grey], axis=2)
    for kind, color in (("blockage", (230, 150, 150)), ("macro", (90, 120, 200))):
        for x0, y0, x1, y1 in boxes[kind]:
            c0, c1 = max(int(x0 / scale), 0), min(int(x1 / scale), width)
            r0, r1 = max(int(y0 / scale), 0), min(int(y1 / scale), height)
            if kind == "blockage":
                pixels[r0:r1, c0:c1] = numpy.minimum(pixels[r0:r1, c0:c1], color)
            else:
                pixels[r0:r1, c0:c1] = color
    # Marked cells, such as an ECO's, as red squares of at least 9 pixels.
    for x0, y0, x1, y1 in boxes["mark"]:
        column, row = int((x0 + x1) / 2 / scale), int((y0 + y1) / 2 / scale)
        pixels[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = (220, 30, 30)
    write_png(png_path, numpy.ascontiguousarray(pixels[::-1]))


if __name__ == "__main__":
    # An optional third argument gives microns per pixel (1 by default).
    main(sys.argv[1], sys.argv[2], *[float(value) for value in sys.argv[3:4]])
