#!/usr/bin/env python3
"""Picture of a global route's congestion report, overflow by gcell."""
import argparse
import re
import struct
import sys
import zlib

import numpy

ENTRY = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--lines", nargs="*", type=float, default=[], help="heights in um drawn as grey lines")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = ENTRY.findall(text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"congestion_map: read {len(entries)} of {text.count('violation type:')} entries in {args.report}")

    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for line in args.lines:
        pixels[height - 1 - int(line * args.scale), :, :] = 160
    channel = {"Horizontal": 0, "Vertical": 2}
    for direction, amount, x1, y1, x2, y2 in entries:
        left, right = int(float(x1) * args.scale), int(float(x2) * args.scale) + 1
        top, bottom = height - 1 - int(float(y2) * args.scale), height - int(float(y1) * args.scale)
        shade = max(0, 200 - 25 * int(amount))
        colour = [shade, shade, shade]
        colour[channel[direction]] = 255
        pixels[top:bottom, left:right, :] = colour
    write_png(args.out, pixels)
    total = sum(int(entry[1]) for entry in entries)
    print(f"congestion_map: {args.out}, {width} x {height} pixels, {len(entries)} gcells, overflow {total} "
          "(red horizontal, blue vertical, darker for more)")


if __name__ == "__main__":
    main()
