# ===========================================================================
# mark_rtl.py: RTL copy with the changed signals kept as nets
# ===========================================================================
# Usage: python3 eco/mark_rtl.py RTL_FOLDER OUT_FOLDER [--release-1-1]
# Copies every .sv file and puts a keep attribute on the signals whose
# expressions release 1.1 changes. Synthesized, the copy of 1.0 shows which
# nets of 1.0's layout carry them, and the copy of 1.1 gives their new
# logic. In the copy of 1.1, the open of a row buffer is split into its 1.0
# part, kept as a net, and the term that 1.1 adds, so that the new logic
# reuses 1.0's net. The dropped flag of the arriving row's queue is a lookup
# of 512 flags that settles last in the cycle, so the queue to drop and the
# lines to discard are written as a choice between two values that do not
# depend on it, made by it at the end. The edited copy has the same
# function, which the netlist change proves. Each edit must be found exactly
# once.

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
     "  assign beat_reclaim   = beat_no_room && reclaim_found;\n",
     "  logic beat_intake;\n"
     "  logic beat_lost;\n"
     "  logic beat_reclaim_early;\n"
     "  assign beat_intake        = beat_start && beat_needed && !entry_discard[beat_tag];\n"
     "  assign beat_lost          = dropped[beat_queue];\n"
     "  assign beat_reclaim_early = beat_intake && !buffer_found && reclaim_found;\n"
     "  assign beat_reclaim       = beat_reclaim_early && !beat_lost;\n"),
    ("sch_fetch.sv",
     "  assign drop_queue = beat_reclaim ? reclaim_queue :\n"
     "                      (beat_no_room || beat_skip_drop) ? beat_queue : check_queue;\n",
     "  logic [8:0] drop_queue_lost;\n"
     "  logic [8:0] drop_queue_kept;\n"
     "  assign drop_queue_lost = beat_intake ? beat_queue : check_queue;\n"
     "  assign drop_queue_kept = (beat_intake && !buffer_found) ? (reclaim_found ? reclaim_queue : beat_queue)\n"
     "                                                          : check_queue;\n"
     "  assign drop_queue = beat_lost ? drop_queue_lost : drop_queue_kept;\n"),
    ("sch_fetch.sv",
     "    assign discard_set = (beat_here && ((beat_no_room && !reclaim_found) || beat_skip_drop)) ||\n"
     "                         (beat_reclaim && reclaim_tag == TW'(e));\n",
     "    assign discard_set = beat_lost ? (beat_here && beat_intake)\n"
     "                                   : (beat_intake && !buffer_found &&\n"
     "                                      (reclaim_found ? (reclaim_tag == TW'(e)) : beat_here));\n"),
    ("sch_fetch.sv",
     "    assign open    = beat_start && beat_want && ((buffer_found && (buffer_id == BW'(b))) || reopen);\n",
     "    (* keep *) logic open_before;\n"
     "    assign open_before = beat_start && beat_want && buffer_found && (buffer_id == BW'(b));\n"
     "    assign open    = open_before || (beat_start && beat_want && reopen);\n"),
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
