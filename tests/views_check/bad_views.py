# ===========================================================================
# bad_views.py: view folders on which the views check must fail
# ===========================================================================
# Usage: python3 tests/views_check/bad_views.py VIEWS FOLDER
# Writes FOLDER/arc, with one setup arc of the SS model 5 ps longer,
# FOLDER/missing, without the FF model, and FOLDER/netlist, whose logical
# netlist has lost the input buffer of ahb_hsize[0]. The other views are links.

import os
import re
import shutil
import sys

views, folder = sys.argv[1:3]
views = os.path.abspath(views)
model = "copperhead_sch_slow.lib"


def linked(name, skip):
    target = os.path.join(folder, name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for view in sorted(os.listdir(views)):
        if view not in skip and not view.endswith(".log"):
            os.symlink(os.path.join(views, view), os.path.join(target, view))
    return target


# Setup of enq_valid against clk_core, every table entry 5 ps longer
target = linked("arc", {model})
text = open(os.path.join(views, model)).read()
start = text.index('\n    pin("enq_valid")')
setup = text.index("timing_type : setup_rising;", start)
end = text.index("\n      }\n", setup)


def longer(match):
    numbers = [float(value) + 5.0 for value in match.group(1).split(",")]
    return '"' + ",".join(f"{value:g}" for value in numbers) + '"'


table = re.sub(r'"([-0-9.,]+)"', longer, text[setup:end])
if table == text[setup:end]:
    sys.exit("bad views: no setup table of enq_valid")
with open(os.path.join(target, model), "w") as out:
    out.write(text[:setup] + table + text[end:])

# FF model left out
linked("missing", {"copperhead_sch_fast.lib"})

# Input buffer of ahb_hsize[0] left out of the logical netlist
netlist = "copperhead_sch.v"
target = linked("netlist", {netlist})
text = open(os.path.join(views, netlist)).read()
text, count = re.subn(r"\n *BUFx2_ASAP7_75t_R input\d+ \(\.A\(ahb_hsize\[0\]\),[^;]*;", "", text)
if count != 1:
    sys.exit("bad views: no input buffer of ahb_hsize[0]")
with open(os.path.join(target, netlist), "w") as out:
    out.write(text)
print(f"bad views: {folder}/arc, {folder}/missing and {folder}/netlist written")
