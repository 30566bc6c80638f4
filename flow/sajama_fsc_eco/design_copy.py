#!/usr/bin/env python3
"""Design description of the patched copy."""

import json
import sys

# Read the copy's description and its folder
source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

# Point every file at the copy
# Sign-off reads paths from the project's root.
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["inc"] = [f"{folder}/{name}" for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{folder}/{name}" for name in bench[key]]
design["model"] = f"{folder}/{design['model']}"
for name in design["files"] + bench["files"] + [design["model"]]:
    open(name).close()

json.dump(design, sys.stdout, indent=2)
print()
