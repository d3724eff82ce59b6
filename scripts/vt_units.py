#!/usr/bin/env python3
"""Threshold voltage mix and leakage by unit"""

import argparse
import csv
import gzip
import os
import re
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

CELL_LEFS = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)
MEMORIES = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOR = re.compile(r"_ASAP7_75t_([A-Za-z]+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NUMBERED = re.compile(r"^_\d+_$")
POWER_UNITS = {"fW": 1e-12, "pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0, "W": 1e3}

# Units in report order, as the layout picture draws them
UNITS = (
    ("lane_rx", "lane receive", re.compile(r"^(g_lane\[\d+\]\.u_lane_rx)\.")),
    ("lane_align", "lane align", re.compile(r"^(g_lane\[\d+\]\.u_lane_align)\.")),
    ("deskew", "deskew", re.compile(r"^(u_deskew)\.")),
    ("parse", "parse", re.compile(r"^(u_parse)\.")),
    ("staging", "staging", re.compile(r"^(u_staging)\.")),
    ("line_out", "line out", re.compile(r"^(u_line_out)\.")),
    ("passthru", "pass-through", re.compile(r"^(u_passthru)\.")),
    ("management", "management", re.compile(r"^(u_mgmt_port|u_regs)\.")),
)
TOP_LEVEL = "top level"
UNREACHED = "unreached"
CLOCK_TREE = "clock tree"
TIES = "tie cells"
SPARES = "spare cells"
MEMORY_ROW = "memories"


def fail(message):
    print(f"vt_units: cannot run, {message}")
    print("vt_units: FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")


# Class, pin directions and clock pins of every macro
def read_lef(path, macros):
    macro = None
    pin = None
    found = 0
    with open_text(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO" and len(fields) > 1:
                macro = {"name": fields[1], "class": None, "outputs": set(), "clocks": set()}
                macros[fields[1]] = macro
                found += 1
            elif macro is None:
                continue
            elif keyword == "PIN" and len(fields) > 1:
                pin = fields[1]
            elif keyword == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro["name"]:
                    macro = None
            elif keyword == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = fields[1]
            elif keyword == "DIRECTION" and pin is not None and fields[1].startswith("OUTPUT"):
                macro["outputs"].add(pin)
            elif keyword == "USE" and pin is not None and fields[1] == "CLOCK":
                macro["clocks"].add(pin)
    if found == 0:
        fail(f"LEF {path} holds no MACRO")


# Leakage of every cell in mW, from cell_leakage_power or else the default state.
# The kit's cells carry no cell_leakage_power, so the leakage_power groups
# without a when condition are summed, which in ASAP7 hold the mean over states.
def read_liberty(path, leakage):
    scale = None
    cell = None
    depth = 0
    cell_depth = None
    group = None
    stated = {}
    default = defaultdict(float)
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if scale is None:
                found = re.match(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([a-zA-Z]+)"?', text)
                if found:
                    if found.group(2) not in POWER_UNITS:
                        fail(f"{path} has leakage unit {found.group(2)}")
                    scale = float(found.group(1)) * POWER_UNITS[found.group(2)]
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if found and cell is None:
                cell = found.group(1)
                cell_depth = depth
            elif cell is not None and depth == cell_depth + 1:
                if text.startswith("leakage_power"):
                    group = {"value": None, "when": False}
                found = re.match(r"cell_leakage_power\s*:\s*([-+\deE.]+)", text)
                if found:
                    stated[cell] = float(found.group(1))
            elif group is not None and depth == cell_depth + 2:
                found = re.match(r"value\s*:\s*([-+\deE.]+)", text)
                if found:
                    group["value"] = float(found.group(1))
                elif text.startswith("when"):
                    group["when"] = True
            depth += text.count("{") - text.count("}")
            if group is not None and depth == cell_depth + 1:
                if group["value"] is None:
                    fail(f"a leakage_power group of {cell} in {path} has no value")
                if not group["when"]:
                    default[cell] += group["value"]
                group = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if scale is None:
        fail(f"{path} has no leakage_power_unit")
    for name in set(stated) | set(default):
        value = stated.get(name, default.get(name)) * scale
        if name in leakage and abs(leakage[name][0] - value) > 1e-12:
            fail(f"{name} has leakage in both {leakage[name][1]} and {path}, and they differ")
        leakage[name] = (value, path)


def statements(handle, end):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                fail(f"statement cut short before {end}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text).split()
            text = []
    fail(f"DEF ends inside its section, no {end}")


def read_components(handle, declared):
    components = []
    for fields in statements(handle, "END COMPONENTS"):
        if fields[0] != "-" or len(fields) < 3:
            fail(f"unreadable component: {' '.join(fields[:6])}")
        components.append((plain(fields[1]), fields[2]))
    if len(components) != declared:
        fail(f"COMPONENTS declares {declared} cells and lists {len(components)}")
    return components


# Connections and use of every net, skipping the routing
def read_nets(handle):
    nets = []
    name = None
    pins = []
    use = "SIGNAL"
    header = False
    for line in handle:
        stripped = line.strip()
        if name is None:
            if stripped.startswith("END NETS"):
                return nets
            fields = stripped.split()
            if not fields:
                continue
            if fields[0] != "-" or len(fields) < 2:
                fail(f"unreadable net: {stripped[:60]}")
            name = fields[1]
            pins = []
            use = "SIGNAL"
            header = True
            fields = fields[2:]
        elif header:
            fields = stripped.split()
        elif " USE " in stripped or stripped.startswith("+ USE"):
            fields = stripped.split()
        else:
            fields = None
        if fields:
            position = 0
            while position < len(fields):
                token = fields[position]
                if header and token == "(":
                    if position + 3 >= len(fields) or fields[position + 3] != ")":
                        fail(f"unreadable connection in net {name}")
                    pins.append((fields[position + 1], fields[position + 2]))
                    position += 4
                    continue
                if token in ("+", ";"):
                    header = False
                if token == "USE" and position + 1 < len(fields):
                    use = fields[position + 1]
                position += 1
        if stripped.endswith(";"):
            nets.append((name, pins, use))
            name = None
    fail("DEF ends inside NETS, no END NETS")


def read_def(path):
    components = None
    nets = None
    ended = False
    with open_text(path) as handle:
        try:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    fields = line.split()
                    print(f"vt_units: reading {fields[1]} components")
                    components = read_components(handle, int(fields[1]))
                elif line.startswith("NETS"):
                    fields = line.split()
                    print(f"vt_units: reading {fields[1]} nets")
                    nets = read_nets(handle)
                    if len(nets) != int(fields[1]):
                        fail(f"NETS declares {fields[1]} nets and lists {len(nets)}")
                elif line.startswith("END DESIGN"):
                    ended = True
        except UnicodeDecodeError:
            fail(f"DEF {path} is not text")
        except (ValueError, IndexError):
            fail(f"DEF {path} has an unreadable section count")
    for section, value in (("COMPONENTS", components), ("NETS", nets)):
        if value is None:
            fail(f"DEF {path} has no {section} section")
    if not ended:
        fail(f"DEF {path} has no END DESIGN")
    return components, nets


# Row of a named cell, its unit or a level further down
def unit_row(name, depth):
    for index, (unit, legend, pattern) in enumerate(UNITS):
        found = pattern.match(name)
        if not found:
            continue
        if depth <= 1:
            return index, legend
        prefix = re.sub(r"\[\d+\]", "[*]", found.group(1))
        levels = [re.sub(r"\[\d+\]", "[*]", level) for level in name[found.end():].split(".")[:-1]]
        if not levels:
            return index, f"{prefix} (own)"
        return index, ".".join([prefix] + levels[:depth - 1])
    return None


def main():
    started = time.monotonic()
    flow_home = os.environ.get("FLOW_HOME")
    parser = argparse.ArgumentParser(description="SLVT and LVT cells and SS leakage by unit")
    parser.add_argument("--def", dest="def_file", default="build/ctx_top_1100/pnr/final.def")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels per unit, 1 for the units alone")
    parser.add_argument("--fanout", type=int, default=24, help="largest net, in cell pins, that passes a unit on")
    parser.add_argument("--platform", help="the ASAP7 platform directory, by default $FLOW_HOME/platforms/asap7")
    parser.add_argument("--liberty-dir", help="directory of the SS Liberty, by default the platform's lib/NLDM")
    parser.add_argument("--out", help="TSV of the table")
    args = parser.parse_args()
    if args.depth < 1:
        fail("--depth must be 1 or more")

    if args.platform:
        platform = Path(args.platform)
    elif flow_home:
        platform = Path(flow_home) / "platforms" / "asap7"
    else:
        fail("FLOW_HOME is not set and no --platform was given")
    liberty_dir = Path(args.liberty_dir) if args.liberty_dir else platform / "lib" / "NLDM"

    # Read the cell and memory views
    macros = {}
    for lef in [platform / "lef" / name for name in CELL_LEFS] + [platform / "lef" / f"{memory}.lef" for memory in MEMORIES]:
        print(f"vt_units: reading {lef}")
        read_lef(lef, macros)
    leakage = {}
    libraries = []
    for flavor in FLAVORS.values():
        found = sorted(liberty_dir.glob(f"asap7sc7p5t_*_{flavor}_SS_*.lib")) + sorted(liberty_dir.glob(f"asap7sc7p5t_*_{flavor}_SS_*.lib.gz"))
        if not found:
            fail(f"no {flavor} SS Liberty in {liberty_dir}")
        libraries += found
    libraries += [liberty_dir / f"{memory}.lib" for memory in MEMORIES]
    for library in libraries:
        print(f"vt_units: reading {library}")
        read_liberty(library, leakage)

    # Read the layout
    print(f"vt_units: reading {args.def_file}")
    components, nets = read_def(args.def_file)

    # Sort the cells into kinds
    index_of = {}
    kind = []
    flavor_of = []
    memory_cells = []
    left_out = defaultdict(int)
    for index, (name, master) in enumerate(components):
        index_of[name] = index
        cell = macros.get(master)
        if cell is None:
            fail(f"instance {name} is a {master}, which no LEF holds")
        if cell["class"] == "BLOCK":
            if master not in MEMORIES:
                fail(f"instance {name} is a {master}, which is no memory of the design")
            kind.append("memory")
            flavor_of.append(None)
            memory_cells.append(index)
            continue
        physical = PHYSICAL.match(master)
        if physical:
            kind.append("physical")
            flavor_of.append(None)
            left_out[physical.group(1)] += 1
            continue
        flavor = FLAVOR.search(master)
        if flavor is None or flavor.group(1) not in FLAVORS:
            fail(f"instance {name} is a {master}, which has no known flavor (R, L or SL)")
        flavor_of.append(FLAVORS[flavor.group(1)])
        if name.startswith("spare_"):
            kind.append("spare")
        elif master.startswith("TIE"):
            kind.append("tie")
        elif unit_row(name, 1) is not None:
            kind.append("unit")
        elif "." in name or "$" in name:
            kind.append("top")
        else:
            kind.append("unnamed")
    for index, (name, master) in enumerate(components):
        if kind[index] != "physical" and master not in leakage:
            fail(f"instance {name} is a {master}, which has no leakage in the SS Liberty of {liberty_dir}")

    # Connect cells and nets
    cell_nets = [[] for _ in components]
    clock_nets = set()
    drivers = defaultdict(list)
    for net, (net_name, pins, use) in enumerate(nets):
        for instance, pin in pins:
            if instance in ("PIN", "*"):
                continue
            index = index_of.get(plain(instance))
            if index is None:
                fail(f"net {net_name} names cell {instance}, which COMPONENTS lacks")
            cell = macros[components[index][1]]
            cell_nets[index].append(net)
            if pin in cell["outputs"]:
                drivers[net].append(index)
            elif pin in cell["clocks"]:
                clock_nets.add(net)
        if use == "CLOCK":
            clock_nets.add(net)
    print(f"vt_units: {len(clock_nets)} nets reach clock pins or are clock nets")

    # Take the drivers of clock nets out as the clock tree
    clock_named = 0
    for net in clock_nets:
        for index in drivers[net]:
            if kind[index] == "unnamed":
                kind[index] = "clock"
                if re.match(r"(clkbuf|clkload|clkinv|memory_clock_buffer)_", components[index][0]):
                    clock_named += 1
    clock_cells = kind.count("clock")
    print(f"vt_units: {clock_cells} clock tree cells, {clock_named} of them named as clock buffers")

    # Seed every row with its named cells
    row_of = {}
    rank = {}
    queue = deque()
    for index, (name, master) in enumerate(components):
        if kind[index] == "unit":
            order, row = unit_row(name, args.depth)
        elif kind[index] == "top":
            order, row = len(UNITS), TOP_LEVEL
        else:
            continue
        row_of[index] = row
        rank[row] = min(rank.get(row, order), order)
        queue.append(index)
    print(f"vt_units: {len(queue)} named cells seed {len(rank)} rows")

    # Spread each row to the unnamed cells across small signal nets.
    # Repair, hold and port cells carry no unit in their names, so they
    # take the row of the nearest named cell, as synthesis's cells do.
    seen = set()
    while queue:
        index = queue.popleft()
        row = row_of[index]
        for net in cell_nets[index]:
            if net in seen:
                continue
            seen.add(net)
            if net in clock_nets or nets[net][2] != "SIGNAL":
                continue
            members = [index_of[plain(instance)] for instance, pin in nets[net][1] if instance not in ("PIN", "*")]
            if len(members) > args.fanout:
                continue
            for other in members:
                if kind[other] == "unnamed" and other not in row_of:
                    row_of[other] = row
                    queue.append(other)
    unreached = sum(1 for index in range(len(components)) if kind[index] == "unnamed" and index not in row_of)
    print(f"vt_units: {len(row_of)} cells given a row, {unreached} unnamed cells reached by none")

    # Sum each row
    other_rows = {"unnamed": UNREACHED, "clock": CLOCK_TREE, "tie": TIES, "spare": SPARES}
    for offset, row in enumerate((UNREACHED, CLOCK_TREE, TIES, SPARES)):
        rank[row] = len(UNITS) + 1 + offset
    totals = defaultdict(lambda: {"cells": 0, "SLVT": 0, "LVT": 0, "RVT": 0, "leakage": 0.0})
    for index, (name, master) in enumerate(components):
        if kind[index] in ("physical", "memory"):
            continue
        row = row_of.get(index, other_rows.get(kind[index]))
        totals[row]["cells"] += 1
        totals[row][flavor_of[index]] += 1
        totals[row]["leakage"] += leakage[master][0]
    memory_leakage = sum(leakage[components[index][1]][0] for index in memory_cells)
    all_cells = sum(total["cells"] for total in totals.values())
    all_slvt = sum(total["SLVT"] for total in totals.values())
    all_lvt = sum(total["LVT"] for total in totals.values())
    all_rvt = sum(total["RVT"] for total in totals.values())
    cell_leakage = sum(total["leakage"] for total in totals.values())
    if all_cells == 0:
        fail(f"{args.def_file} holds no standard cell")

    # Build the table
    header = ("unit", "cells", "SLVT", "SLVT % of unit", "% of all SLVT", "LVT", "RVT", "leakage mW")
    table = []
    for row in sorted(totals, key=lambda row: (rank[row], row)):
        total = totals[row]
        table.append((row, total["cells"], total["SLVT"], 100.0 * total["SLVT"] / total["cells"],
                      100.0 * total["SLVT"] / all_slvt if all_slvt else 0.0, total["LVT"], total["RVT"], total["leakage"]))
    table.append(("standard cells", all_cells, all_slvt, 100.0 * all_slvt / all_cells,
                  100.0 if all_slvt else 0.0, all_lvt, all_rvt, cell_leakage))
    table.append((MEMORY_ROW, len(memory_cells), "", "", "", "", "", memory_leakage))
    table.append(("total", all_cells + len(memory_cells), all_slvt, "", "", all_lvt, all_rvt, cell_leakage + memory_leakage))

    # Print the table
    width = max(len(str(line[0])) for line in table) + 2
    print(f"vt_units: {left_out['FILLER']} fill, {left_out['TAPCELL']} tap and endcap, {left_out['DECAP']} decap cells left out")
    print(f"vt_units: {'unit':{width}s}{'cells':>8s}{'SLVT':>8s}{'% unit':>8s}{'% SLVT':>8s}{'LVT':>8s}{'RVT':>8s}{'leak mW':>10s}")
    for line in table:
        text = f"vt_units: {line[0]:{width}s}{line[1]:8d}"
        if line[2] == "":
            text += f"{'':40s}"
        else:
            text += f"{line[2]:8d}"
            text += f"{line[3]:8.2f}" if line[3] != "" else f"{'':8s}"
            text += f"{line[4]:8.2f}" if line[4] != "" else f"{'':8s}"
            text += f"{line[5]:8d}{line[6]:8d}"
        text += f"{line[7]:10.4f}"
        print(text)
    print(f"vt_units: SLVT share {100.0 * all_slvt / all_cells:.2f} % of {all_cells} standard cells")
    print(f"vt_units: leakage at SS {cell_leakage + memory_leakage:.4f} mW, {memory_leakage:.4f} mW of it in {len(memory_cells)} memories")

    # Write the table
    if args.out:
        try:
            with open(args.out, "w", newline="") as handle:
                writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
                writer.writerow(("unit", "cells", "slvt", "slvt_pct_of_unit", "pct_of_all_slvt", "lvt", "rvt", "leakage_mw"))
                for line in table:
                    writer.writerow([line[0], line[1]] + [f"{value:.3f}" if isinstance(value, float) else value for value in line[2:7]] + [f"{line[7]:.6f}"])
        except OSError as error:
            fail(f"{args.out} can't be written ({error.strerror})")
        print(f"vt_units: wrote {args.out}")
    print(f"vt_units: done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
