#!/usr/bin/env python3
"""SLVT share and utilization"""

import argparse
import os
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MEMORIES = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")


def fail(message):
    print(f"vt_share: cannot run, {message}")
    print("vt_share: FAIL")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")


# Class and area of every macro, and the height of every site
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if size is None or kind is None:
                fail(f"{match.group(1)} in {path} has no SIZE or CLASS")
            masters[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    return masters, sites


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, and utilization")
    parser.add_argument("def_file", nargs="?", default="build/ctx_top/pnr/final.def")
    parser.add_argument("--lef", action="append", help="a LEF file, in place of the kit's cells and the three memories")
    args = parser.parse_args()

    lefs = args.lef or [
        platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")
    ] + [platform / "lef" / f"{memory}.lef" for memory in MEMORIES]
    masters, sites = read_lefs(lefs)

    # Read the layout
    print(f"vt_share: reading {args.def_file}")
    text = read_text(args.def_file)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        fail(f"{args.def_file} has no UNITS line")
    micron = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        fail(f"{args.def_file} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{args.def_file} declares {section.group(1)} components and lists {len(components)}")

    # Core box from the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        fail(f"{args.def_file} has no rows, so the core is unknown")
    for row in rows:
        if row[0] not in sites:
            fail(f"site {row[0]} is in no LEF")
        if int(row[4]) != 1:
            fail("a row of more than one site in height is not handled")
    left = min(int(row[1]) for row in rows) / micron
    bottom = min(int(row[2]) for row in rows) / micron
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / micron
    top = max(int(row[2]) / micron + sites[row[0]] for row in rows)
    core_area = (right - left) * (top - bottom)

    # Count the standard cells by flavor
    cells = 0
    slvt = 0
    cell_area = 0.0
    macros = 0
    macro_area = 0.0
    physical = 0
    flavors = {}
    for name, master in components:
        if master not in masters:
            fail(f"instance {name} is a {master}, which no LEF holds")
        kind, area = masters[master]
        if kind == "BLOCK":
            macros += 1
            macro_area += area
            continue
        if PHYSICAL_CELLS.match(master):
            physical += 1
            continue
        flavor = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if flavor is None:
            fail(f"instance {name} is a {master}, which has no flavor in its name")
        flavors[flavor.group(1)] = flavors.get(flavor.group(1), 0) + 1
        cells += 1
        cell_area += area
        if master.endswith("_SL"):
            slvt += 1
    if cells == 0:
        fail(f"{args.def_file} holds no standard cell")

    # Report
    share = 100.0 * slvt / cells
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"vt_share: {cells} standard cells, {physical} fill, tap and decap cells left out, {macros} macros")
    print("vt_share:   flavor    cells   share")
    for flavor in sorted(flavors):
        print(f"vt_share:   {flavor:6s} {flavors[flavor]:8d} {100.0 * flavors[flavor] / cells:6.2f} %")
    print(f"vt_share: core {right - left:.2f} x {top - bottom:.2f} um, {core_area:.1f} um2")
    print(f"vt_share: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {utilization:.1f} % (for information)")
    print(f"vt_share: SLVT share {share:.2f} % of standard cells (limit {SLVT_LIMIT_PCT:.0f} %)")
    if share > SLVT_LIMIT_PCT:
        print(f"vt_share: MISS SLVT share {share:.2f} %, over the {SLVT_LIMIT_PCT:.0f} % limit")
        print("vt_share: FAIL")
        sys.exit(1)
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
