#!/usr/bin/env python3
"""Design description of the 1.1 GHz grade"""

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--source", default="build/src/design.json")
parser.add_argument("--out", default="build/ctx_top_1100/design.json")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--period", type=float, default=0.909)
parser.add_argument("--timescale", default="1ns/100fs")
parser.add_argument("--sdc", default="constraints/func_1100.sdc")
args = parser.parse_args()

# Start from the source's description
design = json.loads(Path(args.source).read_text())

# Set the core clock's period and target
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"grade design: {args.clock} is not among the clocks of {args.source}")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

# Name the grade's functional constraints as the flow's
design["flow"]["sdc"] = [args.sdc]

# Resolve half the period, which the bench's clock toggles on
design["bench"]["timescale"] = args.timescale

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"grade design: {args.out} with {args.clock} at {args.period} ns, bench at {args.timescale}, constraints {args.sdc}")
