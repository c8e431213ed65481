#!/usr/bin/env python3
# ===========================================================================
# check_views.py: hand-off views present, GDS read back, arcs compared
# ===========================================================================
"""Usage:
    check_views.py files VIEWS
    check_views.py gds VIEWS
    check_views.py wrapper LEF OUT.v
    check_views.py compare TOLERANCE_PS BLOCK.txt MODEL.txt [...]
    check_views.py timing PHYSICAL.txt BLOCK.txt NETLIST.txt [...]
"""

import os
import re
import sys

TOP = "copperhead_sch"

# Each view and a line that its format must hold
VIEWS = [
    (f"{TOP}.gds", None),
    (f"{TOP}.lef", rf"^MACRO {TOP}$"),
    (f"{TOP}.v", rf"^module {TOP}\b"),
    (f"{TOP}_physical.v", rf"^module {TOP}\b"),
    (f"{TOP}.spef", r"^\*SPEF "),
    (f"{TOP}_func.sdc", r"^create_clock "),
    (f"{TOP}_shift.sdc", r"^create_clock "),
    (f"{TOP}_capture.sdc", r"^create_clock "),
    (f"{TOP}_slow.lib", rf"^library \({TOP}_slow\)"),
    (f"{TOP}_fast.lib", rf"^library \({TOP}_fast\)"),
]

# GDS layer of each pin layer, as the kit's layer map gives it
PIN_LAYERS = {"M4": (40, 2), "M5": (50, 2), "M9": (90, 2)}


def fail(message):
    print(f"views check: {message}")
    print("VIEWS CHECK FAIL")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Every view present
# ---------------------------------------------------------------------------

def check_files(folder):
    missing = []
    for name, pattern in VIEWS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        if pattern is None:
            continue
        with open(path, errors="replace") as handle:
            head = [next(handle, "") for _ in range(200)]
        if not any(re.search(pattern, line) for line in head):
            missing.append(f"{name} (no line /{pattern}/ in its head)")
    if missing:
        fail("missing or empty: " + ", ".join(missing))
    print(f"views check: {len(VIEWS)} views present in {folder}")


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def read_lef(path):
    size = None
    pins = {}
    name = direction = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, direction = words[1], None
                pins[name] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["rects"].append((layer, *map(float, words[1:5])))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None or not pins:
        fail(f"{path}: no SIZE or no PIN")
    return size, pins


# ---------------------------------------------------------------------------
# GDS against the abstract
# ---------------------------------------------------------------------------

def check_gds(folder):
    import klayout.db as db

    size, pins = read_lef(os.path.join(folder, f"{TOP}.lef"))
    layout = db.Layout()
    layout.read(os.path.join(folder, f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"GDS top cells {tops}, wanted [{TOP}]")
    top = layout.top_cell()
    box = top.dbbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.width() - size[0]) > 1e-3 or \
            abs(box.height() - size[1]) > 1e-3:
        fail(f"GDS outline {box} differs from the LEF size {size[0]} x {size[1]}")

    labels = {}
    for layer_name, (number, datatype) in PIN_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((layer_name, text.x, text.y))

    wrong = []
    for name, pin in pins.items():
        found = labels.get(name, [])
        inside = [label for label in found for rect in pin["rects"]
                  if label[0] == rect[0] and rect[1] - 1e-3 <= label[1] <= rect[3] + 1e-3
                  and rect[2] - 1e-3 <= label[2] <= rect[4] + 1e-3]
        if not inside:
            wrong.append(name)
    extra = sorted(set(labels) - set(pins))
    if wrong or extra:
        fail(f"GDS pin labels: {len(wrong)} LEF pins without a label on their shape "
             f"({' '.join(wrong[:5])}), {len(extra)} labels without a LEF pin ({' '.join(extra[:5])})")
    print(f"views check: GDS top {TOP}, {box.width():.3f} x {box.height():.3f} um as the LEF, "
          f"{len(pins)} pins labelled on their LEF shapes, {layout.cells()} cells")


# ---------------------------------------------------------------------------
# Wrapper for the timer
# ---------------------------------------------------------------------------

def write_wrapper(lef, out):
    _, pins = read_lef(lef)
    ports = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module views_top ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(ports)))
    lines.append(");")
    for name in sorted(ports):
        entry = ports[name]
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(entry["direction"])
        if kind is None:
            fail(f"LEF pin {name} has direction {entry['direction']}")
        width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        lines.append(f"  {kind} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines.append(f"  {TOP} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views check: wrapper of {len(ports)} ports written to {out}")


# ---------------------------------------------------------------------------
# Port arcs, block against model
# ---------------------------------------------------------------------------

def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("view arcs:"):
                continue
            words = line.split()
            if len(words) != 8:
                fail(f"{path}: unparsed line: {line.strip()}")
            _, _, side, corner, port, check, slack, endpoint = words
            if slack == "none":
                fail(f"{path}: {side} {corner} {port} {check}: no path")
            arcs[(corner, port, check)] = (float(slack), endpoint)
    if not arcs:
        fail(f"{path}: no arc")
    return arcs


def compare(tolerance, files):
    tolerance = float(tolerance)
    if len(files) % 2:
        fail("compare takes pairs of block and model files")
    worst = 0.0
    count = 0
    failed = 0
    for block_file, model_file in zip(files[::2], files[1::2]):
        block = read_arcs(block_file)
        model = read_arcs(model_file)
        if set(block) != set(model):
            fail(f"{block_file} and {model_file} hold different arcs: "
                 f"{sorted(set(block) ^ set(model))[:4]}")
        for key in sorted(block):
            corner, port, check = key
            difference = model[key][0] - block[key][0]
            verdict = "pass" if abs(difference) <= tolerance else "FAIL"
            failed += verdict == "FAIL"
            count += 1
            worst = max(worst, abs(difference))
            print(f"views check: {corner:5} {port:22} {check:7} block {block[key][0]:9.2f} ps  "
                  f"model {model[key][0]:9.2f} ps  difference {difference:+7.2f} ps  {verdict}")
    print(f"views check: {count} arcs, largest difference {worst:.2f} ps, tolerance {tolerance:.1f} ps, "
          f"{failed} beyond")
    if failed:
        print("VIEWS CHECK FAIL")
        sys.exit(1)


# ---------------------------------------------------------------------------
# Netlists, parasitics and constraints, against the layout
# ---------------------------------------------------------------------------

def read_timing(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("view timing:"):
                continue
            words = line.split()[2:]
            if len(words) == 3 and words[1] in ("instances", "unannotated"):
                figures[(words[0], words[1])] = int(words[2])
            elif len(words) == 6:
                side, mode, clock, check, slack, period = words
                figures[(mode, clock, check)] = (None if slack == "none" else float(slack),
                                                 float(period))
            else:
                fail(f"{path}: unparsed line: {line.strip()}")
    if not figures:
        fail(f"{path}: no figure")
    return figures


# Both sides are timed by one timer on the same parasitics, so a slack may
# differ only by rounding
SLACK_TOLERANCE_PS = 1.0


def compare_timing(physical_file, pairs):
    physical = read_timing(physical_file)
    failed = 0
    for block_file, netlist_file in zip(pairs[::2], pairs[1::2]):
        block = read_timing(block_file)
        netlist = read_timing(netlist_file)
        counts = [
            ("physical netlist instances", physical.get(("physical", "instances")),
             block.get(("block", "instances"))),
            ("logical netlist instances", netlist.get(("netlist", "instances")),
             block.get(("logical", "instances"))),
            ("drivers without parasitics", netlist.get(("netlist", "unannotated")),
             block.get(("block", "unannotated"))),
        ]
        for name, seen, wanted in counts:
            verdict = "pass" if seen is not None and seen == wanted else "FAIL"
            failed += verdict == "FAIL"
            print(f"views check: {name:28} netlist {seen}  layout {wanted}  {verdict}")
        keys = sorted(key for key in block if len(key) == 3)
        if not keys or keys != sorted(key for key in netlist if len(key) == 3):
            fail(f"{block_file} and {netlist_file} hold different clocks or modes")
        for key in keys:
            (block_slack, _), (netlist_slack, _) = block[key], netlist[key]
            if block_slack is None or netlist_slack is None:
                verdict = "pass" if block_slack == netlist_slack else "FAIL"
                difference = "none"
            else:
                delta = netlist_slack - block_slack
                verdict = "pass" if abs(delta) <= SLACK_TOLERANCE_PS else "FAIL"
                difference = f"{delta:+7.2f} ps"
            failed += verdict == "FAIL"
            print(f"views check: {key[0]:8} {key[1]:9} {key[2]:5} layout {block_slack} ps  "
                  f"netlist {netlist_slack} ps  difference {difference}  {verdict}")
    if failed:
        print(f"views check: {failed} netlist figures beyond")
        print("VIEWS CHECK FAIL")
        sys.exit(1)
    print("views check: netlists, parasitics and constraints agree with the layout")


def main(args):
    if len(args) == 2 and args[0] == "files":
        check_files(args[1])
    elif len(args) == 2 and args[0] == "gds":
        check_gds(args[1])
    elif len(args) == 3 and args[0] == "wrapper":
        write_wrapper(args[1], args[2])
    elif len(args) >= 4 and args[0] == "compare":
        compare(args[1], args[2:])
    elif len(args) >= 4 and args[0] == "timing":
        compare_timing(args[1], args[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
