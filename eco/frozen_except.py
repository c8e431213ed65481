# ===========================================================================
# frozen_except.py: removed cells of the change in the frozen table
# ===========================================================================
# Usage: python3 eco/frozen_except.py CHANGE CONFIG [--write]
# The cells that the change list removes are the only start cells that the
# frozen table may excuse. Without --write, fails when the except list of
# CONFIG differs from them; with it, writes them into CONFIG.

import re
import sys

change, config = sys.argv[1:3]
write = sys.argv[3:] == ["--write"]

removed = sorted(line.split()[1] for line in open(change) if line.startswith("remove "))
if not removed:
    sys.exit(f"frozen_except: {change} removes no cell")

text = open(config).read()
match = re.search(r"^except = \[(.*?)\]\n", text, re.S | re.M)
if not match:
    sys.exit(f"frozen_except: no except list in {config}")
listed = re.findall(r'"([^"]+)"', match.group(1))

if write:
    rows = [", ".join(f'"{name}"' for name in removed[i:i + 6]) for i in range(0, len(removed), 6)]
    block = "except = [\n" + ",\n".join("    " + row for row in rows) + ",\n]\n"
    text = text[:match.start()] + block + text[match.end():]
    open(config, "w").write(text)
    print(f"frozen_except: {len(removed)} removed cells written to {config}")
elif listed != removed:
    extra = sorted(set(listed) - set(removed))
    missing = sorted(set(removed) - set(listed))
    sys.exit(f"frozen_except: {config} excuses {len(listed)} cells, the change removes {len(removed)} "
             f"({len(missing)} not listed, {len(extra)} listed but kept)")
else:
    print(f"frozen_except: the {len(removed)} removed cells are those that {config} excuses")
