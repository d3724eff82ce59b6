#!/usr/bin/env python3
"""Patched copy of the design"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def log(message):
    print(f"source: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/src")
parser.add_argument("--patch", action="append", default=[])
parser.add_argument("--design-patch", action="append", default=[])
args = parser.parse_args()

out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copy the frozen sources
for folder in ("rtl", "tb"):
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

# Apply the release's patches
for patch in args.patch + args.design_patch:
    if not Path(patch).exists():
        sys.exit(f"source: no patch {patch}")
    log(f"applying {patch}")
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout.lower() or "fuzz" in result.stdout.lower():
        print(result.stderr, end="")
        sys.exit(f"source: {patch} does not apply cleanly")

# Point the design description at the copy
design = json.loads((out / "design.json").read_text())
prefix = out.as_posix()
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
log(f"wrote {out}/design.json with {len(design['files'])} design files and {len(design['bench']['files'])} bench files")
