# ===========================================================================
# mark_rtl.py: RTL copy with the changed signals kept as nets
# ===========================================================================
# Usage: python3 eco/mark_rtl.py RTL_FOLDER OUT_FOLDER [--release-1-1]
# Copies every .sv file and puts a keep attribute on the signals whose
# expressions release 1.1 changes. Synthesized, the copy of 1.0 shows which
# nets of 1.0's layout carry them, and the copy of 1.1 gives their new
# logic. In the copy of 1.1, each changed expression is also split into its
# 1.0 part, kept as a net, and the term that 1.1 adds, so that the new logic
# reuses 1.0's net and adds one gate level to it, and the pick of the row to
# give up is written as a one-hot select, which is shallower than a binary
# index and a multiplexer. The edited copy has the same function, which the
# netlist change proves. Each edit must be found exactly once.

import os
import shutil
import sys

MARKS = [
    ("sch_fetch.sv", "    logic open;\n"),
    ("sch_fetch.sv", "    logic [1:0] done_set;\n"),
    ("sch_fetch.sv", "    logic discard_set;\n"),
    ("sch_core.sv", "  logic [8:0]   drop_queue;\n"),
]

SPLITS = [
    ("sch_fetch.sv",
     "  always_comb begin\n"
     "    reclaim_found  = 1'b0;\n"
     "    reclaim_buffer = '0;\n"
     "    for (int i = ROW_BUFFERS - 1; i >= 0; i--) begin\n"
     "      if (reclaim_candidates[i]) begin\n"
     "        reclaim_found  = 1'b1;\n"
     "        reclaim_buffer = BW'(i);\n"
     "      end\n"
     "    end\n"
     "  end\n"
     "\n"
     "  assign reclaim_tag   = buffer_tag[reclaim_buffer];\n"
     "  assign reclaim_row   = buffer_row[reclaim_buffer];\n"
     "  assign reclaim_queue = buffer_queue[reclaim_buffer];\n",
     "  logic [ROW_BUFFERS-1:0] reclaim_lowest;\n"
     "  always_comb begin\n"
     "    reclaim_found  = |reclaim_candidates;\n"
     "    reclaim_buffer = '0;\n"
     "    reclaim_tag    = '0;\n"
     "    reclaim_row    = 1'b0;\n"
     "    reclaim_queue  = '0;\n"
     "    for (int i = 0; i < ROW_BUFFERS; i++) begin\n"
     "      reclaim_lowest[i] = reclaim_candidates[i] && !(|(reclaim_candidates & ((ROW_BUFFERS)'(1) << i) - 1'b1));\n"
     "      reclaim_buffer    = reclaim_buffer | (reclaim_lowest[i] ? BW'(i) : '0);\n"
     "      reclaim_tag       = reclaim_tag | (reclaim_lowest[i] ? buffer_tag[i] : '0);\n"
     "      reclaim_row       = reclaim_row | (reclaim_lowest[i] && buffer_row[i]);\n"
     "      reclaim_queue     = reclaim_queue | (reclaim_lowest[i] ? buffer_queue[i] : '0);\n"
     "    end\n"
     "  end\n"),
    ("sch_fetch.sv",
     "  assign drop_queue = beat_reclaim ? reclaim_queue :\n"
     "                      (beat_no_room || beat_skip_drop) ? beat_queue : check_queue;\n",
     "  (* keep *) logic [8:0] drop_queue_before;\n"
     "  assign drop_queue_before = (beat_no_room || beat_skip_drop) ? beat_queue : check_queue;\n"
     "  assign drop_queue = beat_reclaim ? reclaim_queue : drop_queue_before;\n"),
    ("sch_fetch.sv",
     "    assign open    = beat_start && beat_want && ((buffer_found && (buffer_id == BW'(b))) || reopen);\n",
     "    (* keep *) logic open_before;\n"
     "    assign open_before = beat_start && beat_want && buffer_found && (buffer_id == BW'(b));\n"
     "    assign open    = open_before || (beat_start && beat_want && reopen);\n"),
    ("sch_fetch.sv",
     "    assign reopen  = beat_reclaim && (reclaim_buffer == BW'(b));\n",
     "    assign reopen  = beat_reclaim && reclaim_lowest[b];\n"),
]

source, target = sys.argv[1:3]
release_1_1 = sys.argv[3:] == ["--release-1-1"]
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

for name, before, after in SPLITS if release_1_1 else []:
    path = os.path.join(target, name)
    text = open(path).read()
    count = text.count(before)
    if count != 1:
        sys.exit(f"mark_rtl: '{before.strip()}' found {count} times in {path}")
    open(path, "w").write(text.replace(before, after))
    print(f"mark_rtl: {name}: {before.strip().splitlines()[0]} split")
