#!/usr/bin/env python3
"""Setup ends by class"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from crosstalk_report import class_lines

parser = argparse.ArgumentParser()
parser.add_argument("ends", type=Path)
parser.add_argument("--limit", type=float, default=100.0)
parser.add_argument("--top", type=int, default=25)
args = parser.parse_args()

lines = class_lines(args.ends, args.limit)
print("\n".join(lines[:args.top + 2]))
