#!/usr/bin/env python3
# ===========================================================================
# pin_table.py: outline and pins by edge from the abstract
# ===========================================================================
"""Usage: pin_table.py ABSTRACT.lef [ROUTED.def]"""

import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "north", "east", "south"]


def read_lef(path):
    width = height = None
    pins = {}
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and width is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"use": "SIGNAL", "direction": None, "rects": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["rects"].append((layer, *map(float, words[1:5])))
            elif name and words[:2] == ["END", name]:
                name = None
    return width, height, pins


def core_of(path):
    """Core from the extent of the rows of a DEF, in um."""
    units = 1000.0
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                x0, y0 = min(x0, x), min(y0, y)
                x1 = max(x1, x + count * step)
                y1 = max(y1, y + 270)
            elif line.startswith("COMPONENTS"):
                break
    return x0 / units, y0 / units, x1 / units, y1 / units


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 <= 1e-3:
        return "west", (y0 + y1) / 2
    if x1 >= width - 1e-3:
        return "east", (y0 + y1) / 2
    if y0 <= 1e-3:
        return "south", (x0 + x1) / 2
    if y1 >= height - 1e-3:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def main(args):
    if not args:
        sys.exit(__doc__)
    width, height, pins = read_lef(args[0])
    print(f"die {width:.3f} x {height:.3f} um")
    if len(args) > 1:
        x0, y0, x1, y1 = core_of(args[1])
        print(f"core ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
              f"{x1 - x0:.3f} x {y1 - y0:.3f} um")

    # Ports grouped by bus, with the edge, layer and position of each bit
    groups = defaultdict(list)
    supplies = defaultdict(int)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[(name, pin["rects"][0][0])] += len(pin["rects"])
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        rect = pin["rects"][0]
        edge, position = edge_of(rect, width, height)
        groups[base].append((position, bit, edge, rect[0], pin["direction"]))

    rows = []
    for base, bits in groups.items():
        edges = sorted({bit[2] for bit in bits})
        layers = sorted({bit[3] for bit in bits})
        positions = sorted(bits)
        first, last = positions[0], positions[-1]
        numbers = [bit[1] for bit in positions]
        if first[1] is None:
            order = "--"
        elif numbers == sorted(numbers):
            order = "ascending"
        elif numbers == sorted(numbers, reverse=True):
            order = "descending"
        else:
            order = "mixed"
        rows.append((EDGE_ORDER.index(edges[0]) if edges[0] in EDGE_ORDER else 9, first[0],
                     base, "/".join(edges), "/".join(layers), len(bits), first[0], last[0],
                     order, bits[0][4].lower()))
    rows.sort()
    print(f"{'port':16} {'dir':6} {'edge':6} {'layer':5} {'bits':>4} {'from um':>9} {'to um':>9}  order")
    for _, _, base, edges, layers, count, start, end, order, direction in rows:
        print(f"{base:16} {direction:6} {edges:6} {layers:5} {count:4d} {start:9.3f} {end:9.3f}  {order}")
    for (name, layer), count in sorted(supplies.items()):
        print(f"{name:16} supply {'top':6} {layer:5} {count:4d} shapes")


if __name__ == "__main__":
    main(sys.argv[1:])
