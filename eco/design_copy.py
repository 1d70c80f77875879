#!/usr/bin/env python3
# ============================================================================
# design_copy.py : design description of a patched source copy
# ============================================================================
"""Print the copy's design.json with every source, bench and data path that
the copy holds pointed into the copy, so that the sign-off configuration
reads the patched files from the project's root, and each bench run given
the copy's folder of records."""

import json
import os
import sys

copy = sys.argv[1]
design = json.load(open(os.path.join(copy, "design.json")))


def moved(path):
    inside = os.path.join(copy, path)
    if not os.path.exists(inside):
        raise SystemExit(f"{path} is not in {copy}")
    return inside


design["files"] = [moved(p) for p in design["files"]]
bench = design["bench"]
# The bench runs from the project's root, so each run is told where the
# copy's records are.
bench["plusargs"] = [f"{args} +cases={moved('tests/cases')}/" for args in bench["plusargs"]]
for key in ("files", "inc", "data"):
    bench[key] = [moved(p) for p in bench.get(key, [])]
for key in ("spec", "model"):
    if key in design and os.path.exists(os.path.join(copy, design[key])):
        design[key] = moved(design[key])
json.dump(design, sys.stdout, indent=2)
print()
