#!/bin/sh
# ===========================================================================
# equiv.sh: eqcheck job for the placed netlist against the RTL
# ===========================================================================
# Usage: tools/equiv.sh FOLDER NETLIST STAGES
# FOLDER/in/ref.v must hold the reference. eqcheck refuses paths through a
# link and inputs in its working folder, so it runs in the real folder with
# its inputs one level below.
set -eu

folder=$(realpath "$1")
netlist=$2
stages=$(realpath "$3")

# Functional copy of the netlist: the scan outputs become inner wires
python3 - "$netlist" "$folder/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\s*\)", ")", header)
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(header + ";" + body)
EDIT
cp -r "$stages" "$folder/in/stages"

libs=$(for lib in $SLOW_LIBS $MACRO_SLOW_LIBS; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_mem, clk_fab, clk_scan]
constants: {scan_en: 0}
control_rule: off
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: report.json
log_file: equiv.log
JOB

cd "$folder"
exec eqcheck --config job.yaml
