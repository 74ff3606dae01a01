"""Congestion map of a global route as a PNG, from its guides and the DEF's tracks.

Each gcell is coloured by the routing guides that cross it over the tracks that
it offers, summed over the routing layers: black is empty, blue to red is 0 to
100 %, and white is over capacity.
usage: congestion_map.py GUIDES DEF PNG LOWEST_LAYER HIGHEST_LAYER
"""
import re
import struct
import sys
import zlib
from collections import defaultdict

guide_file, def_file, png_file, lowest, highest = sys.argv[1:6]
HORIZONTAL = {"M2", "M4", "M6", "M8"}
layer_number = lambda name: int(name[1:])
layers = [f"M{i}" for i in range(layer_number(lowest), layer_number(highest) + 1)]

definition = open(def_file).read()
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition).groups())
steps = {}
for axis, step, layer in re.findall(r"TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", definition):
    wanted = "Y" if layer in HORIZONTAL else "X"
    if axis == wanted and layer in layers:
        steps[layer] = int(step)

# Guides: the gcell is the smallest side of any guide box. A net counts once
# in each gcell and layer, however many of its boxes overlap there.
nets = []
gcell = None
with open(guide_file) as handle:
    for line in handle:
        parts = line.split()
        if len(parts) == 1 and parts[0] == "(":
            nets.append([])
        elif len(parts) == 5 and parts[4] in steps:
            box = tuple(map(int, parts[:4]))
            nets[-1].append((box, parts[4]))
            side = min(box[2] - box[0], box[3] - box[1])
            gcell = side if gcell is None else min(gcell, side)
if gcell is None:
    sys.exit("congestion_map: no guides on %s to %s in %s" % (lowest, highest, guide_file))

columns = (x1 - x0 + gcell - 1) // gcell
rows = (y1 - y0 + gcell - 1) // gcell
demand = defaultdict(float)
for boxes in nets:
    used = set()
    for (bx0, by0, bx1, by1), layer in boxes:
        for column in range((bx0 - x0) // gcell, min(columns, (bx1 - x0 + gcell - 1) // gcell)):
            for row in range((by0 - y0) // gcell, min(rows, (by1 - y0 + gcell - 1) // gcell)):
                used.add((column, row, layer))
    for column, row, layer in used:
        demand[column, row] += 1
capacity = sum(gcell / step for step in steps.values())

def colour(share):
    if share <= 0:
        return (0, 0, 0)
    if share > 1:
        return (255, 255, 255)
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = share * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    t = position - low
    return tuple(int(a + (b - a) * t) for a, b in zip(stops[low], stops[low + 1]))

scale = max(1, 1600 // max(columns, rows))
raw = bytearray()
for row in reversed(range(rows)):
    line = bytearray([0])
    for column in range(columns):
        line += bytes(colour(demand.get((column, row), 0) / capacity)) * scale
    raw += bytes(line) * scale

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 6)))
    out.write(chunk(b"IEND", b""))
worst = max(demand.values()) / capacity
print("congestion_map: %d x %d gcells of %.2f um, worst %.0f %% of the tracks" % (columns, rows, gcell / 1000, 100 * worst))
