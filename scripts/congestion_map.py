#!/usr/bin/env python3
"""Draws the global router's overflow over the macro outlines as a PNG."""
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    places = re.findall(r"- (\S+) (RM_\w+) \+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\w+)", text)
    return units, die, [(name, master, int(x) / units, int(y) / units) for name, master, x, y, _ in places]


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    cells = []
    text = open(path).read()
    for congestion, box in re.findall(r"congestion:(\d+)\s+bbox = (\([^)]*\) - \([^)]*\))", text):
        x0, y0, x1, y1 = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", box)]
        cells.append((x0, y0, x1, y1, int(congestion)))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    def_path, report_path, out_path = sys.argv[1:4]
    lefs = sys.argv[4:]
    _, die, macros = read_def(def_path)
    sizes = macro_sizes(lefs)
    cells = read_congestion(report_path)
    width = 1000
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(x0, y0, x1, y1, color):
        for py in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for px in range(max(0, int((x0 - die[0]) * scale)), min(width, int((x1 - die[0]) * scale) + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(color)

    for _, master, x, y in macros:
        w, h = sizes[master]
        fill(x, y, x + w, y + h, (90, 90, 110))
    worst = max([c[4] for c in cells] or [1])
    for x0, y0, x1, y1, congestion in cells:
        share = congestion / worst
        fill(x0, y0, x1, y1, (255, int(220 * (1 - share)), 0))
    write_png(out_path, width, height, pixels)
    print(f"{len(cells)} overflowing gcells, worst {worst} tracks over")


if __name__ == "__main__":
    main()
