# ===========================================================================
# mark_rtl.py: RTL copy with the changed signals kept as nets
# ===========================================================================
# Usage: python3 eco/mark_rtl.py RTL_FOLDER OUT_FOLDER
# Copies every .sv file and puts a keep attribute on the signals whose
# expressions release 1.1 changes. Synthesized, the copy of 1.0 shows which
# nets of 1.0's layout carry them, and the copy of 1.1 gives their new
# logic. Each marked declaration must be found exactly once.

import os
import shutil
import sys

MARKS = [
    ("sch_fetch.sv", "    logic open;\n"),
    ("sch_fetch.sv", "    logic [1:0] done_set;\n"),
    ("sch_fetch.sv", "    logic discard_set;\n"),
    ("sch_core.sv", "  logic [8:0]   drop_queue;\n"),
]

source, target = sys.argv[1:3]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
for name in sorted(os.listdir(source)):
    if name.endswith(".sv"):
        shutil.copy(os.path.join(source, name), os.path.join(target, name))

for name, line in MARKS:
    path = os.path.join(target, name)
    text = open(path).read()
    count = text.count(line)
    if count != 1:
        sys.exit(f"mark_rtl: '{line.strip()}' found {count} times in {path}")
    indent = line[:len(line) - len(line.lstrip())]
    text = text.replace(line, indent + "(* keep *) " + line.lstrip())
    open(path, "w").write(text)
    print(f"mark_rtl: {name}: {line.strip()}")
