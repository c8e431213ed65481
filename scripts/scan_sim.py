# ===========================================================================
# scan_sim.py: scan flush bench for the routed netlist
# ===========================================================================
# Usage: python3 scripts/scan_sim.py NETLIST PLACE_LOG FOLDER
# Writes FOLDER/files.f with cell models, macro models, the netlist and a
# bench that shifts a pattern through all 16 chains at once.

import os
import re
import subprocess
import sys

netlist, place_log, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)

# ---------------------------------------------------------------------------
# Chains as the stitch left them
# ---------------------------------------------------------------------------

lengths = {}
for line in open(place_log):
    match = re.match(r"scan stitch: chain\s+(\d+)\s+(\w+)\s+(\d+) flops", line)
    if match:
        lengths[int(match.group(1))] = int(match.group(3))
if sorted(lengths) != list(range(16)):
    sys.exit(f"scan sim: {place_log} reports chains {sorted(lengths)}, not 0 to 15")

# ---------------------------------------------------------------------------
# Top ports and cells of the netlist
# ---------------------------------------------------------------------------

text = open(netlist).read()
top = re.search(r"module\s+copperhead_sch\b(.*?)endmodule", text, re.S)
if not top:
    sys.exit(f"scan sim: no module copperhead_sch in {netlist}")
ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", top.group(1), re.M)
masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?\S+\s*\(", top.group(1), re.M))
if not ports or not masters:
    sys.exit(f"scan sim: {netlist} has no ports or no cells")

# ---------------------------------------------------------------------------
# Cell models from Liberty
# ---------------------------------------------------------------------------

# The clock gate's Liberty has no function that Yosys reads, so every Vt
# flavor of it takes the project's own model under its name.
gate_model = open("tb/cells/ICGx1_ASAP7_75t_R.sv").read()
own_models = {name for name in masters if re.match(r"ICGx\d+_ASAP7_75t_", name)}
libraries = os.environ["SLOW_LIBS"].split()
reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
liberty_models = os.path.join(folder, "liberty_models.v")
subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {liberty_models}"],
               check=True)

modules = re.split(r"(?=^module )", open(liberty_models).read(), flags=re.M)
kept = []
found = set()
for module in modules:
    match = re.match(r"module (\w+)\(", module)
    if match and match.group(1) in masters and match.group(1) not in own_models:
        kept.append(module.strip() + "\n")
        found.add(match.group(1))

# Fill, decap and tap cells have no signal pins and no function
missing = masters - found - set(own_models)
for name in sorted(missing):
    if not re.match(r"(FILLER|DECAP|TAPCELL)", name):
        sys.exit(f"scan sim: no model for {name}")
    kept.append(f"module {name};\nendmodule\n")

for name in sorted(own_models):
    kept.append(re.sub(r"module ICGx1_ASAP7_75t_R\b", f"module {name}", gate_model))

cell_models = os.path.join(folder, "cell_models.sv")
with open(cell_models, "w") as out:
    out.write("`timescale 1ns/1ps\n\n" + "\n".join(kept))

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

declarations = []
connections = []
for direction, width, name in ports:
    width = width.strip() if width else ""
    if name.startswith("clk_") or name in ("test_mode", "scan_en", "scan_in", "scan_out") \
            or name.startswith("rst_"):
        connections.append(f"    .{name}({name})")
        continue
    if direction == "input":
        declarations.append(f"  logic {width} {name} = '0;")
    else:
        declarations.append(f"  wire {width} {name};")
    connections.append(f"    .{name}({name})")

chain_lengths = ", ".join(str(lengths[chain]) for chain in range(16))
bench = f"""// ===========================================================================
// scan_flush_tb.sv: flush of all 16 scan chains
// ===========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int LENGTH [CHAINS] = '{{{chain_lengths}}};
  localparam int EXTRA = 256;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_mem_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
{chr(10).join(declarations)}

  copperhead_sch dut (
{("," + chr(10)).join(connections)}
  );

  // Source clocks run throughout, so that the OCCs and the fab switch
  // settle on clk_scan
  always #0.5555 clk_core = ~clk_core;
  always #0.5    clk_mem = ~clk_mem;
  always #1.25   clk_fab = ~clk_fab;

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    cycles = longest + EXTRA;

    // One pseudo-random stream a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[7];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Test mode and shift enable reach the switch selects
    #100;

    // Scan in changes while clk_scan is low, scan out is read before the
    // next rising edge. Every SDFH stage inverts, so a bit leaves a chain of
    // N flops inverted when N is odd.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 clk_scan = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - LENGTH[chain] + 1;
        if (source < 0) continue;
        expected = pattern[chain][source] ^ LENGTH[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("scan sim: chain %0d shift %0d: scan_out %b, expected %b",
                     chain, cycle + 1, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
      #1 clk_scan = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan sim: chain %2d  %5d flops  %5d bits compared  %5d mismatches",
               chain, LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan sim: %0d chains failed the flush", failed);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
"""
bench_file = os.path.join(folder, "scan_flush_tb.sv")
with open(bench_file, "w") as out:
    out.write(bench)

files = [cell_models, "tb/macros/fakeram7_256x256.sv", "tb/macros/fakeregfile_128x64.sv",
         netlist, bench_file]
with open(os.path.join(folder, "files.f"), "w") as out:
    out.write("\n".join(files) + "\n")
print(f"scan sim: {len(masters)} cell types, chains of {min(lengths.values())} to "
      f"{max(lengths.values())} flops, bench in {bench_file}")
