# ===========================================================================
# prepare.py: file list and probes of the OCC gate-level run
# ===========================================================================
# Usage: python3 tests/occ_sim/prepare.py NETLIST FOLDER [--timed]
# Writes FOLDER/files.f with the cell models, the macro models, the netlist,
# the DUT instance with its probes (occ_dut.svh) and the bench. --timed takes
# the kit's Verilog models, whose timing paths an SDF can annotate.

import glob
import os
import re
import subprocess
import sys

netlist, folder = sys.argv[1:3]
timed = sys.argv[3:] == ["--timed"]
os.makedirs(folder, exist_ok=True)

# ---------------------------------------------------------------------------
# Top ports and cells of the netlist
# ---------------------------------------------------------------------------

text = open(netlist).read()
top = re.search(r"module\s+copperhead_sch\b(.*?)endmodule", text, re.S)
if not top:
    sys.exit(f"occ sim: no module copperhead_sch in {netlist}")
body = top.group(1)
ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?\S+\s*\(", body, re.M))
if not ports or not masters:
    sys.exit(f"occ sim: {netlist} has no ports or no cells")

# ---------------------------------------------------------------------------
# Switch outputs and one flop clock pin behind each
# ---------------------------------------------------------------------------

instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
    name = match.group(2).lstrip("\\")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    instances[name] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})


def net_reference(net):
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


probes = []
for switch, reset in (("u_occ_core", "u_reset_core"), ("u_occ_mem", "u_reset_mem"),
                      ("u_fab_clock_switch", "u_reset_fab")):
    cell = instances.get(f"{switch}.u_switch.u_switch")
    if not cell or not re.match(r"AO22x\d+_ASAP7_75t_", cell[0]) or "Y" not in cell[1]:
        sys.exit(f"occ sim: no AO22 switch {switch}.u_switch.u_switch in {netlist}")
    leaf = instances.get(f"{reset}.u_first")
    if not leaf or "CLK" not in leaf[1]:
        sys.exit(f"occ sim: no flop {reset}.u_first in {netlist}")
    probes.append((switch, cell[1]["Y"], leaf[1]["CLK"]))

# ---------------------------------------------------------------------------
# Cell models from Liberty
# ---------------------------------------------------------------------------


def liberty_models():
    # The clock gate's Liberty has no function that Yosys reads, so every Vt
    # flavor and size of it takes the project's own model under its name.
    gate_model = open("tb/cells/ICGx1_ASAP7_75t_R.sv").read()
    own_models = {name for name in masters if re.match(r"ICGx\d+_ASAP7_75t_", name)}
    libraries = os.environ["SLOW_LIBS"].split()
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    written = os.path.join(folder, "liberty_models.v")
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {written}"],
                   check=True)

    kept = []
    found = set()
    for module in re.split(r"(?=^module )", open(written).read(), flags=re.M):
        match = re.match(r"module (\w+)\(", module)
        if match and match.group(1) in masters and match.group(1) not in own_models:
            kept.append(module.strip() + "\n")
            found.add(match.group(1))
    for name in sorted(own_models):
        kept.append(re.sub(r"module ICGx1_ASAP7_75t_R\b", f"module {name}", gate_model))
    return kept, found | own_models


# ---------------------------------------------------------------------------
# Cell models of the kit
# ---------------------------------------------------------------------------

# The kit models the RVT flavor alone. The LVT and SLVT cells take the RVT
# model under their own name, since the SDF gives every instance its delays.
def kit_models():
    models = {}
    primitives = {}
    pattern = os.path.join(os.environ["PLATFORM_DIR"], "verilog", "stdcell",
                           "asap7sc7p5t_*_RVT_TT_*.v")
    for path in sorted(glob.glob(pattern)):
        text = open(path).read()
        for match in re.finditer(r"^module (\w+)\s*\(.*?^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive (\w+)\s*\(.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    if not models:
        sys.exit(f"occ sim: no cell models in {pattern}")

    kept = list(primitives.values())
    found = set()
    for name in sorted(masters):
        model = models.get(re.sub(r"_(L|SL)$", "_R", name))
        if model:
            renamed = re.sub(r"^module \w+", f"module {name}", model)
            kept.append(f"`celldefine\n{renamed}\n`endcelldefine\n")
            found.add(name)
    return kept, found


kept, found = kit_models() if timed else liberty_models()

# Fill, decap and tap cells have no signal pins and no function
for name in sorted(masters - found):
    if not re.match(r"(FILLER|DECAP|TAPCELL)", name):
        sys.exit(f"occ sim: no model for {name}")
    kept.append(f"module {name};\nendmodule\n")

cell_models = os.path.join(folder, "cell_models.sv")
with open(cell_models, "w") as out:
    out.write("`timescale 1ns/1ps\n\n" + "\n".join(kept))

# ---------------------------------------------------------------------------
# DUT instance and probes
# ---------------------------------------------------------------------------

driven = {"clk_core", "clk_mem", "clk_fab", "clk_scan", "rst_core_n", "rst_mem_n",
          "rst_fab_n", "test_mode", "scan_en"}
lines = []
connections = []
for direction, width, name in ports:
    width = width.strip() if width else ""
    connections.append(f"    .{name}({name})")
    if name in driven:
        continue
    if direction == "input":
        lines.append(f"  logic {width} {name} = '0;")
    else:
        lines.append(f"  wire {width} {name};")
if not driven <= {name for _, _, name in ports}:
    sys.exit(f"occ sim: {netlist} lacks ports {sorted(driven - {n for _, _, n in ports})}")

lines += ["", "  copperhead_sch dut (", ",\n".join(connections), "  );", ""]
for switch, root, leaf in probes:
    short = {"u_occ_core": "CORE", "u_occ_mem": "MEM", "u_fab_clock_switch": "FAB"}[switch]
    lines.append(f"  `define {short}_ROOT {net_reference(root)}")
    lines.append(f"  `define {short}_LEAF {net_reference(leaf)}")

dut_include = os.path.join(folder, "occ_dut.svh")
with open(dut_include, "w") as out:
    out.write("\n".join(lines) + "\n")

files = [f"+incdir+{folder}", cell_models, "tb/macros/fakeram7_256x256.sv",
         "tb/macros/fakeregfile_128x64.sv", netlist, "tests/occ_sim/occ_tb.sv"]
with open(os.path.join(folder, "files.f"), "w") as out:
    out.write("\n".join(files) + "\n")
for switch, root, leaf in probes:
    print(f"occ sim: {switch:20s} switch output {root}, flop clock {leaf}")
print(f"occ sim: {len(masters)} cell types, bench include {dut_include}")
