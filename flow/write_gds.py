# ===========================================================================
# write_gds.py: routed DEF and cell layouts merged into one GDS
# ===========================================================================
# Usage: $PYTHON_EXE flow/write_gds.py ROUTED.def OUT.gds

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
routed, out = sys.argv[1:3]

# LEF views for the DEF, GDS views for the cells
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeregfile_128x64.lef",
)]
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
                             for flavor in ("R", "L", "SL")]
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(routed, options)

# The two macros have no drawn view and stay empty cells
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"write_gds: {layout.cells()} cells, {len(empty)} empty: {' '.join(sorted(empty)[:8])}")

layout.write(out)
print(f"write_gds: wrote {out}")
