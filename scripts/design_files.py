#!/usr/bin/env python3
"""File lists from design.json"""

import json
import os
import sys
from pathlib import Path

design = json.loads(Path(os.environ.get("DESIGN") or "design.json").read_text())
kind = sys.argv[1] if len(sys.argv) > 1 else "files"

if kind == "files":
    names = design["files"]
elif kind == "bench":
    names = design["bench"]["files"]
else:
    sys.exit(f"design_files.py: unknown list {kind}")

print(" ".join(names))
