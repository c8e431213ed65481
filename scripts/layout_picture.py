#!/usr/bin/env python3
# ===========================================================================
# layout_picture.py: placement picture of a DEF, coloured by unit
# ===========================================================================
"""Usage: layout_picture.py [--mark CHANGE] DEF PNG [LEF ...]

With --mark, the cells that a netlist change list adds (its cell and flop
lines) are drawn over the rest as white squares."""

import re
import struct
import sys
import zlib

import numpy as np

# Unit colours
UNITS = [
    ("u_pass_through", (150, 150, 150)),
    ("u_core.u_fetch", (230, 120, 30)),
    ("u_core.u_enqueue", (200, 60, 160)),
    ("u_core.u_shaper", (60, 160, 230)),
    ("u_core.u_class_stage", (40, 90, 220)),
    ("u_core.u_queue_stage", (120, 80, 220)),
    ("u_core.u_queue_state", (90, 200, 200)),
    ("u_core.u_head_cache", (240, 200, 40)),
    ("u_core.u_credits", (0, 180, 120)),
    ("u_core.u_grant_output", (150, 220, 60)),
    ("u_core", (220, 60, 60)),
    ("u_cxl_port", (140, 100, 60)),
    ("u_request_fifo", (180, 140, 90)),
    ("u_response_fifo", (180, 140, 90)),
    ("u_registers", (250, 130, 180)),
    ("u_register_bridge", (250, 130, 180)),
    ("u_ahb_slave", (250, 130, 180)),
]
OTHER = (90, 90, 90)
MACRO = (255, 255, 255)
MARK = (255, 255, 255)
WIDTH = 900


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\-?\d+) (\-?\d+) \) \( (\-?\d+) (\-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\-?\d+) (\-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return rgb
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_marked(path):
    marked = set()
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] in ("cell", "flop"):
            marked.add(words[1].replace("\\", ""))
    if not marked:
        sys.exit("no added cell in " + path)
    return marked


def main():
    marked = set()
    if sys.argv[1:2] == ["--mark"]:
        marked = read_marked(sys.argv[2])
        del sys.argv[1:3]
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    die, cells = read_def(sys.argv[1])
    sizes = read_sizes(sys.argv[3:])
    if not cells:
        sys.exit("no placed components in " + sys.argv[1])
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height, WIDTH, 3), 20, dtype=np.uint8)

    # Standard cells first, macros on top
    macros = []
    for name, master, x, y, orient in cells:
        if master.startswith("fake"):
            macros.append((name, master, x, y, orient))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, cell_height = sizes.get(master, (0.2, 0.27))
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1] + cell_height / 2) * scale)
        right = max(column + 1, int((x - die[0] + width) * scale))
        image[max(row, 0), column:min(right, WIDTH)] = colour(name)
    for name, master, x, y, orient in macros:
        width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, macro_height = macro_height, width
        left = int((x - die[0]) * scale)
        top = height - int((y - die[1] + macro_height) * scale)
        image[max(top, 0):height - int((y - die[1]) * scale), left:int((x - die[0] + width) * scale)] = MACRO
    # Added cells on top, white squares edged in black
    found = 0
    for name, master, x, y, orient in cells:
        if name in marked:
            column = int((x - die[0]) * scale)
            row = height - 1 - int((y - die[1]) * scale)
            image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (0, 0, 0)
            found += 1
    for name, master, x, y, orient in cells:
        if name in marked:
            column = int((x - die[0]) * scale)
            row = height - 1 - int((y - die[1]) * scale)
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = MARK
    if len(marked) != found:
        sys.exit(f"{len(marked) - found} of the {len(marked)} added cells are not in " + sys.argv[1])
    write_png(sys.argv[2], image)
    if marked:
        print(f"{found} added cells marked")
    print(f"{len(cells)} components, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, picture {WIDTH} x {height}")


if __name__ == "__main__":
    main()
