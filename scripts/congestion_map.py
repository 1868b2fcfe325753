#!/usr/bin/env python3
"""Congestion map of a global route, drawn from the router's guides.

usage: congestion_map.py ROUTE.guide DESIGN.def PARTITION.lef OUTPUT.png

Each guide box uses one track in every routing cell it covers, in its layer's direction. The map
shows, for each cell, the larger of the horizontal and vertical use over the capacity that the
router is given (tracks on the cell grid less the top's layer adjustments).
Over a hardened partition Metal1 to Metal5 have no capacity, so any use there shows as overflow.
The summary lines give the use in the west column and the south band of the top.
"""
import re
import struct
import sys
import zlib

# track pitch (um) across the layer's direction, and the share the top's router may use
# (flow/common/fastroute.tcl with the top's own adjustments in flow/corr_top/pre_global_route.tcl)
LAYERS = {
    "Metal2": ("v", 0.48, 0.90),
    "Metal3": ("h", 0.42, 0.60),
    "Metal4": ("v", 0.48, 0.95),
    "Metal5": ("h", 0.42, 0.85),
    "TopMetal1": ("v", 2.28, 0.95),
}
PARTITION_LAYERS = {"TopMetal1"}


def fail(message):
    print(f"congestion_map: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    partitions = []
    for x, y in re.findall(r"- \S+ corr_part .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        partitions.append((int(x), int(y)))
    return scale, [int(v) for v in die.groups()], partitions


def read_guides(path):
    boxes = []
    net = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 5:
            try:
                x1, y1, x2, y2 = (int(w) for w in words[:4])
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            boxes.append((x1, y1, x2, y2, words[4], net))
        elif len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) != 1:
            fail(f"{path}:{number}: unparsed line")
    if not boxes:
        fail(f"{path}: no guides")
    return boxes


def main():
    if len(sys.argv) != 5:
        fail("usage: congestion_map.py ROUTE.guide DESIGN.def PARTITION.lef OUTPUT.png")
    guide_path, def_path, lef_path, output = sys.argv[1:]
    size = re.search(r"MACRO corr_part\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(), re.S)
    if not size:
        fail(f"{lef_path}: no SIZE for corr_part")
    scale, die, partitions = read_def(def_path)
    boxes = read_guides(guide_path)

    cell = min(x2 - x1 for x1, y1, x2, y2, layer, net in boxes if layer != "Metal1")
    columns = (die[2] - die[0] + cell - 1) // cell
    rows = (die[3] - die[1] + cell - 1) // cell
    use = {"h": [[0.0] * columns for _ in range(rows)], "v": [[0.0] * columns for _ in range(rows)]}
    # a net takes one track of a layer in a cell however many of its boxes cover it; a box of one
    # cell is a via landing or pin access and takes none
    taken = set()
    for x1, y1, x2, y2, layer, net in boxes:
        if layer == "Metal1":
            continue
        if layer not in LAYERS:
            fail(f"unknown layer {layer}")
        if x2 - x1 <= cell and y2 - y1 <= cell:
            continue
        direction = LAYERS[layer][0]
        for row in range((y1 - die[1]) // cell, (y2 - die[1] - 1) // cell + 1):
            for column in range((x1 - die[0]) // cell, (x2 - die[0] - 1) // cell + 1):
                if (net, layer, row, column) in taken:
                    continue
                taken.add((net, layer, row, column))
                use[direction][row][column] += 1

    # capacity per cell and direction, with the partitions' obstructions
    width = cell / scale
    free = {d: sum(width / pitch * share for dd, pitch, share in LAYERS.values() if dd == d) for d in "hv"}
    over = {d: sum(width / pitch * share for name, (dd, pitch, share) in LAYERS.items()
                   if dd == d and name in PARTITION_LAYERS) for d in "hv"}
    partition_size = (float(size.group(1)) * scale, float(size.group(2)) * scale)

    def capacity(row, column, direction):
        x = die[0] + (column + 0.5) * cell
        y = die[1] + (row + 0.5) * cell
        for px, py in partitions:
            if px <= x <= px + partition_size[0] and py <= y <= py + partition_size[1]:
                return over[direction]
        return free[direction]

    ratio = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            ratio[row][column] = max(use[d][row][column] / capacity(row, column, d) if capacity(row, column, d) else
                                     (9.9 if use[d][row][column] else 0.0) for d in "hv")

    # regions of the top: the column west of the partitions and the band south of them
    if partitions:
        west = min(px for px, py in partitions)
        south = min(py for px, py in partitions)
        regions = {"column": lambda x, y: x < west and y >= south, "band": lambda x, y: y < south}
        for name, inside in regions.items():
            values = [ratio[r][c] for r in range(rows) for c in range(columns)
                      if inside(die[0] + (c + 0.5) * cell, die[1] + (r + 0.5) * cell)]
            if values:
                print(f"{name}: {len(values)} cells, mean use {sum(values) / len(values):.0%}, "
                      f"highest {max(values):.0%}, over capacity {sum(v > 1.0 for v in values)}")
    print(f"whole die: highest use {max(max(r) for r in ratio):.0%}, "
          f"cells over capacity {sum(v > 1.0 for r in ratio for v in r)}")

    # picture: blue (idle) through green and yellow to red (full), magenta over capacity
    def colour(value):
        if value > 1.0:
            return (200, 0, 200)
        stops = [(0.0, (20, 20, 120)), (0.4, (0, 160, 0)), (0.7, (230, 210, 0)), (1.0, (220, 0, 0))]
        for (a, ca), (b, cb) in zip(stops, stops[1:]):
            if value <= b:
                t = (value - a) / (b - a)
                return tuple(int(p + (q - p) * t) for p, q in zip(ca, cb))
        return stops[-1][1]

    # two pixels a routing cell
    raw = b""
    for row in reversed(range(rows)):
        line = b"\x00" + b"".join(bytes(colour(ratio[row][c])) * 2 for c in range(columns))
        raw += line * 2
    png = b"\x89PNG\r\n\x1a\n"
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", 2 * columns, 2 * rows, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        png += struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    open(output, "wb").write(png)


if __name__ == "__main__":
    main()
