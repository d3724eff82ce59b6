#!/usr/bin/env python3
"""Change list of the ECO, with the nets that the router moved"""

import argparse
import re
import sys
from pathlib import Path


def log(message):
    print(f"eco nets: {message}", flush=True)


def read_nets(path):
    nets = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s+-\s+(\S+)", line)
            if start:
                current = start.group(1).replace("\\", "")
                nets[current] = []
                line = line.split("+", 1)[1] if "+" in line else ""
            nets[current].append(line.strip())
    if not nets:
        sys.exit(f"eco nets: no NETS section in {path}")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--connect", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Compare each net's pins and wires before and after
start = read_nets(args.start)
eco = read_nets(args.eco)
changed = sorted(name for name in set(start) | set(eco) if start.get(name) != eco.get(name))
listed = set()
for line in Path(args.connect).read_text().splitlines():
    if line.startswith("net "):
        listed.add(line.split()[2])
moved = [name for name in changed if name not in listed]
unchanged = sorted(listed - set(changed))
log(f"{len(changed)} nets differ from the start, {len(listed)} routed by the ECO, {len(moved)} moved by the router")

# The connect step's list, then the nets that the router moved to make way
lines = Path(args.connect).read_text().splitlines()
lines.append(f"# nets that the router moved to make way: {len(moved)}")
lines += [f"net moved {name}" for name in moved]
lines.append(f"# nets that differ from the start database: {len(changed)}")
if unchanged:
    lines.append(f"# listed nets that came out as before: {len(unchanged)}")
    lines += [f"net same {name}" for name in unchanged]
Path(args.out).write_text("\n".join(lines) + "\n")
log(f"wrote {args.out}")
