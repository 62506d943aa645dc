#!/usr/bin/env python3
# ============================================================================
# root_design.py
# Late revision's design file, seen from the project root
# ============================================================================
"""Write the patched copy's design.json with its paths from the project root.

The sign-off command reads a design file from the project's root, where the
frozen sources stand. The late revision's sources, tests and cases stand in
the patched copy, so every path of its design file is given through that
folder, and each bench run is told where its cases are.
"""

import json
import sys
from pathlib import Path

source, target, folder = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3].rstrip("/")
design = json.loads(source.read_text())

def moved(path):
    return f"{folder}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{args} +cases={folder}/tests/cases" for args in bench["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])

target.write_text(json.dumps(design, indent=2) + "\n")
print(f"root design: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs from {folder}")
