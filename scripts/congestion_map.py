#!/usr/bin/env python3
"""Draw the global route's demand on each horizontal layer as a heat map, from its route guides.

Usage: congestion_map.py GUIDES DEF PNG X0 Y0 X1 Y1 [LEF...]

For every gcell in the window (um), each layer's demand is the number of nets whose guide runs along
that layer through the gcell (a guide that spans more than one gcell in the layer's direction), and
its share is that demand over the layer's tracks in the gcell. The map shows M2, M4 and M6, the
horizontal layers that carry the strip's crossing, one band each from top to bottom, with the macros'
outlines from the DEF (sizes from the LEFs) drawn over them. Tracks under macros and power straps are
counted as free, so a share is a lower bound of the router's own. It prints the crossing at the
window's middle: the nets that run along each layer through the gcell column there.

The picture is a plain PNG written with zlib, so nothing beyond Python is needed.
"""
import re
import struct
import sys
import zlib
from pathlib import Path

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
LAYERS = ("M2", "M4", "M6")
SCALE = 2  # pixels per gcell


def read_guides(path, window, dbu):
    x0, y0, x1, y1 = (round(v * dbu) for v in window)
    spans = []
    gcell = None
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                name = words[0]
            elif len(words) == 5 and words[4] in PITCH:
                a, b, c, d = (int(v) for v in words[:4])
                if gcell is None or (d - b) < gcell:
                    gcell = d - b if d > b else gcell
                if c <= x0 or a >= x1 or d <= y0 or b >= y1:
                    continue
                spans.append((words[4], a, b, c, d, name))
    if not spans or not gcell:
        raise SystemExit("congestion_map: no guides on M2, M4 or M6 in the window")
    return spans, gcell


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_macros(def_path, sizes):
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + w, int(y) / dbu + h))
    return dbu, boxes


def colour(share):
    # blue (idle) through green and yellow to red (full) and white (over)
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 80)), (0.4, (30, 160, 60)), (0.7, (230, 210, 30)), (1.0, (220, 30, 30))]
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main(args):
    if len(args) < 7:
        raise SystemExit(__doc__)
    guides, def_path, png = args[0], args[1], args[2]
    window = [float(v) for v in args[3:7]]
    dbu, boxes = read_macros(def_path, read_sizes(args[7:]))
    spans, gcell = read_guides(guides, window, dbu)
    gx0 = int(window[0] * dbu // gcell)
    gy0 = int(window[1] * dbu // gcell)
    columns = int(window[2] * dbu // gcell) - gx0 + 1
    rows = int(window[3] * dbu // gcell) - gy0 + 1
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    middle = int(((window[0] + window[2]) / 2) * dbu // gcell) - gx0
    crossing = {layer: set() for layer in LAYERS}
    for layer, a, b, c, d, name in spans:
        if c - a <= gcell:
            continue
        for gx in range(max(a // gcell - gx0, 0), min((c - 1) // gcell - gx0, columns - 1) + 1):
            for gy in range(max(b // gcell - gy0, 0), min((d - 1) // gcell - gy0, rows - 1) + 1):
                demand[layer][gy][gx] += 1
                if gx == middle:
                    crossing[layer].add(name)
    tracks = {layer: gcell / dbu / PITCH[layer] for layer in LAYERS}
    gap = 6
    height = len(LAYERS) * rows * SCALE + (len(LAYERS) - 1) * gap
    width = columns * SCALE
    image = [[0] * (width * 3) for _ in range(height)]

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            image[py][px * 3:px * 3 + 3] = rgb

    for band, layer in enumerate(LAYERS):
        top = band * (rows * SCALE + gap)
        for gy in range(rows):
            for gx in range(columns):
                rgb = colour(demand[layer][gy][gx] / tracks[layer])
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        put(gx * SCALE + dx, top + (rows - 1 - gy) * SCALE + dy, list(rgb))
        for x0, y0, x1, y1 in boxes:
            px0 = round((x0 * dbu / gcell - gx0) * SCALE)
            px1 = round((x1 * dbu / gcell - gx0) * SCALE)
            py0 = top + round((rows - (y1 * dbu / gcell - gy0)) * SCALE)
            py1 = top + round((rows - (y0 * dbu / gcell - gy0)) * SCALE)
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                for py in (py0, py1):
                    if top <= py < top + rows * SCALE:
                        put(px, py, [200, 200, 200])
            for py in range(max(py0, top), min(py1, top + rows * SCALE - 1) + 1):
                for px in (px0, px1):
                    put(px, py, [200, 200, 200])
        # the middle column
        for py in range(top, top + rows * SCALE):
            put(middle * SCALE, py, [255, 0, 255])
    write_png(png, width, height, image)
    print(f"congestion_map: {columns} x {rows} gcells of {gcell / dbu:.2f} um, bands {' '.join(LAYERS)} from the top")
    for layer in LAYERS:
        peak = max(max(row) for row in demand[layer]) / tracks[layer]
        print(f"congestion_map: {layer} {len(crossing[layer])} nets cross x = {(window[0] + window[2]) / 2:.1f} um, "
              f"peak share {peak:.2f} of {tracks[layer]:.1f} tracks a gcell")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
