#!/usr/bin/env python3
# Design description of the ECO

import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN_JSON ECO_BUILD OUTPUT")
source, build, output = sys.argv[1:4]


# Point a path in rtl/ or tb/ at its patched copy
def moved(path):
    if path.split("/", 1)[0] not in ("rtl", "tb"):
        return path
    copy = os.path.join(build, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco: {copy} is missing, so {path} has no patched copy")
    return copy


with open(source) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
