# ===========================================================================
# design_json.py: design description of the patched copy
# ===========================================================================
# Usage: python3 eco/design_json.py COPY > FILE
# Prints the copy's design.json with its RTL, bench and data paths taken
# from the repository root, so that sign-off runs the patched design there.

import json
import os
import sys

copy = sys.argv[1].rstrip("/")
design = json.load(open(os.path.join(copy, "design.json")))


def moved(path):
    full = os.path.join(copy, path)
    if not os.path.exists(full):
        sys.exit(f"design_json: {full} is missing")
    return full


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
print(json.dumps(design, indent=2))
