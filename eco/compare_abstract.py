# ===========================================================================
# compare_abstract.py: outline and pins of two block abstracts
# ===========================================================================
# Usage: python3 eco/compare_abstract.py RELEASED.lef NEW.lef
# Passes when the die size, every pin's name, direction, use, layers and
# shapes are equal. Obstructions may differ, and their count is printed.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_views import read_lef  # noqa: E402


def obstructions(path):
    count = 0
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            count += 1
    return count


released, new = sys.argv[1:3]
released_size, released_pins = read_lef(released)
new_size, new_pins = read_lef(new)

faults = []
if released_size != new_size:
    faults.append(f"size {released_size} against {new_size}")
for name in sorted(set(released_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append(f"pin {name} is missing")
    elif name not in released_pins:
        faults.append(f"pin {name} is new")
    elif released_pins[name] != new_pins[name]:
        faults.append(f"pin {name} differs: {released_pins[name]} against {new_pins[name]}")

print(f"abstract: {len(released_pins)} and {len(new_pins)} pins, size {released_size} and {new_size} um, "
      f"{obstructions(released)} and {obstructions(new)} obstruction shapes")
for fault in faults[:20]:
    print(f"abstract: {fault}")
if faults:
    print(f"ABSTRACT DIFFERS ({len(faults)} faults)")
    sys.exit(1)
print("ABSTRACT PINS AND OUTLINE EQUAL")
