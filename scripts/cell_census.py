#!/usr/bin/env python3
"""Cell census of a routed layout"""

import argparse
import csv
import gzip
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL_LEFS = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)
MACRO_LEFS = ("fakeram_256x128.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef")
LIBERTY_GROUPS = ("SEQ", "INVBUF", "AO", "OA", "SIMPLE")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Kinds in report order, with whether the layout added them
KINDS = (
    ("synthesis", "synthesis cells", False),
    ("synthesis_tie", "synthesis tie cells", False),
    ("tie_copy", "tie cell copies (design repair)", True),
    ("setup_buffer", "setup repair buffers and inverters", True),
    ("setup_remap", "setup repair rebuilt gates", True),
    ("setup_clone", "setup repair cloned gates", True),
    ("hold_delay", "hold delay cells", True),
    ("hold_buffer", "hold buffers", True),
    ("port_hold", "port hold cells (routed ECO)", True),
    ("clock_buffer", "clock tree buffers", True),
    ("memory_clock", "memory clock buffers", True),
    ("input_buffer", "input port buffers", True),
    ("input_delay", "input port delay cells", True),
    ("output_buffer", "output port buffers", True),
    ("scan_port", "scan port buffers", True),
    ("scan_enable", "scan enable tree", True),
    ("design_repair", "design repair buffers", True),
    ("spare", "spare cells and their ties", True),
    ("fill", "fill cells", True),
    ("decap", "decap cells", True),
    ("tap", "tap cells", True),
    ("endcap", "endcaps", True),
)
PHYSICAL = {"fill", "decap", "tap", "endcap"}
HOLD_ONLY = {"hold_delay", "hold_buffer", "input_delay", "port_hold"}

NAMED_KINDS = (
    (re.compile(r"rebuffer\d+$"), "setup_buffer"),
    (re.compile(r"split\d+$"), "setup_buffer"),
    (re.compile(r"remap\d+$"), "setup_remap"),
    (re.compile(r"clone\d+$"), "setup_clone"),
    (re.compile(r"port_hold\d+$"), "port_hold"),
    (re.compile(r"(clkbuf|clkload|clkinv)_?\w*$"), "clock_buffer"),
    (re.compile(r"memory_clock_buffer_\d+$"), "memory_clock"),
    (re.compile(r"output\d+$"), "output_buffer"),
    (re.compile(r"scan_(in|out)_buffer\d+$"), "scan_port"),
    (re.compile(r"scan_enable_chain\d+(_\d+)?$"), "scan_enable"),
    (re.compile(r"(wire|max_cap|max_length|fanout|load_slew)\d+$"), "design_repair"),
)
NUMBERED = re.compile(r"_\d+_$")
SPARE = re.compile(r"spare_(?P<tie>tie_)?(?P<region>[a-z_]+?)_(?P<cluster>\d+)(_\d+)?$")
SPARE_REGIONS = {
    "grid": "core grid",
    "ptp_parse": "dense over u_parse.u_ptp_parse",
    "ptp_edit": "dense over u_parse.u_ptp_edit",
    "mgmt_port": "dense over u_mgmt_port",
    "regs": "dense over u_regs",
    "deskew_control": "dense over u_deskew.u_control",
}

FIXED_GROUPS = (
    "pass-through west registers",
    "pass-through east registers",
    "deskew write holding registers",
    "scan shift inputs",
    "register file inputs",
    "payload memory inputs",
    "tag memory inputs",
    "lane receive registers",
    "lane align registers",
    "parse registers",
    "top-level registers (tod)",
    "line output registers",
)
LATE_GROUPS = ("clock gate enables", "logic gates", "output ports")
MEMORY_GROUPS = {
    "fakeregfile_128x64": "register file inputs",
    "fakeram_256x128": "payload memory inputs",
    "fakeram7_256x32": "tag memory inputs",
}
REGISTER_GROUPS = (
    (re.compile(r"u_passthru\.west_q"), "pass-through west registers"),
    (re.compile(r"u_passthru\.east_q"), "pass-through east registers"),
    (re.compile(r"u_deskew\.g_lane\[\d+\]\.u_write\.g_vl\[\d+\]\.held_(payload|time)\["), "deskew write holding registers"),
    (re.compile(r"g_lane\[\d+\]\.u_lane_rx\."), "lane receive registers"),
    (re.compile(r"g_lane\[\d+\]\.u_lane_align\."), "lane align registers"),
    (re.compile(r"u_parse\."), "parse registers"),
    (re.compile(r"u_line_out\."), "line output registers"),
)


def fail(message):
    print(f"census: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lef(path, macros):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read LEF {path}: {error.strerror}")
    macro = None
    pin = None
    found = 0
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO" and len(fields) > 1:
            macro = {"class": "", "width": None, "height": None, "pins": {}, "clock": False}
            macros[fields[1]] = macro
            found += 1
        elif macro is None:
            continue
        elif keyword == "PIN" and len(fields) > 1:
            pin = fields[1]
            macro["pins"][pin] = "INPUT"
        elif keyword == "END" and len(fields) > 1:
            if fields[1] == pin:
                pin = None
            elif fields[1] in macros and macros[fields[1]] is macro:
                macro = None
        elif keyword == "CLASS" and pin is None and not macro["class"]:
            macro["class"] = fields[1]
        elif keyword == "SIZE" and len(fields) >= 4:
            macro["width"] = float(fields[1])
            macro["height"] = float(fields[3])
        elif keyword == "DIRECTION" and pin is not None:
            macro["pins"][pin] = fields[1]
        elif keyword == "USE" and pin is not None and fields[1] == "CLOCK":
            macro["clock"] = True
    if found == 0:
        fail(f"LEF {path} holds no MACRO")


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


def read_components(handle, declared, macros, places):
    components = {}
    order = []
    unplaced = []
    for fields in statements(handle, "END COMPONENTS"):
        if fields[0] != "-" or len(fields) < 3:
            fail(f"unreadable component: {' '.join(fields[:6])}")
        name = fields[1]
        master = fields[2]
        if master not in macros:
            fail(f"master {master} of {name} is in none of the LEFs")
        status = {"PLACED", "FIXED", "COVER"} & set(fields)
        if not status:
            unplaced.append(name)
        else:
            status = status.pop()
            at = fields.index(status)
            places[name] = (status, " ".join(fields[at + 2:at + 4] + fields[at + 5:at + 6]))
        components[name] = master
        order.append(name)
    if len(order) != declared:
        fail(f"COMPONENTS declares {declared} cells and lists {len(order)}")
    if unplaced:
        fail(f"{len(unplaced)} cells are not placed: {', '.join(unplaced[:5])}")
    return components, order


def read_pins(handle):
    directions = {}
    for fields in statements(handle, "END PINS"):
        if fields[0] != "-" or len(fields) < 2:
            fail(f"unreadable pin: {' '.join(fields[:6])}")
        direction = "INPUT"
        if "DIRECTION" in fields:
            direction = fields[fields.index("DIRECTION") + 1]
        directions[fields[1]] = direction
    return directions


def read_nets(handle, components, macros, ports):
    loads = []
    driven = defaultdict(list)
    names = []
    header = None
    routing = False

    def close(connections):
        index = len(names)
        net_loads = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in ports:
                    fail(f"net {header[0]} names port {pin} that PINS lacks")
                if ports[pin] == "OUTPUT":
                    net_loads.append((instance, pin))
                continue
            if instance == "*":
                continue
            master = components.get(instance)
            if master is None:
                fail(f"net {header[0]} names cell {instance} that COMPONENTS lacks")
            direction = macros[master]["pins"].get(pin)
            if direction is None:
                fail(f"net {header[0]} names pin {pin} that {master} lacks")
            if direction.startswith("OUTPUT"):
                driven[instance].append(index)
            else:
                net_loads.append((instance, pin))
        names.append(header[0])
        loads.append(net_loads)

    for line in handle:
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
            continue
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return names, loads, driven
        fields = stripped.split()
        if not fields:
            continue
        if header is None:
            if fields[0] != "-" or len(fields) < 2:
                fail(f"unreadable net: {stripped[:60]}")
            header = [fields[1], []]
            fields = fields[2:]
        position = 0
        finished = False
        while position < len(fields):
            token = fields[position]
            if token == "(" and position + 3 < len(fields):
                header[1].append((fields[position + 1], fields[position + 2]))
                if ")" not in fields[position:]:
                    fail(f"unreadable connection in net {header[0]}")
                position = fields.index(")", position)
            elif token in ("+", ";"):
                finished = True
                break
            position += 1
        if finished:
            close(header[1])
            routing = not stripped.endswith(";")
            header = None
    fail("DEF ends inside NETS, no END NETS")


class Renamed:
    """Lines of a DEF with cells that the ECO renamed given their spare names"""

    def __init__(self, handle, renames):
        self.handle = handle
        self.patterns = [(re.compile(rf"(?<=\s){re.escape(new)}(?=\s)"), old) for old, new in renames.items()]

    def __enter__(self):
        return self

    def __exit__(self, *details):
        self.handle.close()

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.handle)
        for pattern, old in self.patterns:
            line = pattern.sub(old, line)
        return line


def read_def(path, macros, places=None, renames=None):
    if places is None:
        places = {}
    try:
        handle = path.open()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    if renames:
        handle = Renamed(handle, renames)
    components = order = ports = None
    net_names = loads = driven = None
    ended = False
    with handle:
        try:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "COMPONENTS":
                    print(f"census: reading {fields[1]} components")
                    components, order = read_components(handle, int(fields[1]), macros, places)
                elif fields[0] == "PINS":
                    print(f"census: reading {fields[1]} pins")
                    ports = read_pins(handle)
                elif fields[0] == "NETS":
                    if components is None or ports is None:
                        fail("NETS comes before COMPONENTS or PINS")
                    print(f"census: reading {fields[1]} nets")
                    net_names, loads, driven = read_nets(handle, components, macros, ports)
                    if len(net_names) != int(fields[1]):
                        fail(f"NETS declares {fields[1]} nets and lists {len(net_names)}")
                elif fields[:2] == ["END", "DESIGN"]:
                    ended = True
        except UnicodeDecodeError:
            fail(f"DEF {path} is not text")
    for section, value in (("COMPONENTS", components), ("PINS", ports), ("NETS", net_names)):
        if value is None:
            fail(f"DEF {path} has no {section} section")
    if not ended:
        fail(f"DEF {path} has no END DESIGN")
    return components, order, ports, net_names, loads, driven


def classify(name, master, macros):
    cell = macros[master]
    if cell["class"] == "BLOCK":
        return "memory"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "endcap" if name.startswith("PHY_EDGE_ROW") else "tap"
    if name.startswith("spare_"):
        return "spare" if SPARE.match(name) else None
    if master.startswith("TIE"):
        return "synthesis_tie" if NUMBERED.match(name) else "tie_copy"
    if re.match(r"hold\d+$", name):
        if master.startswith("HB"):
            return "hold_delay"
        if master.startswith("BUF"):
            return "hold_buffer"
        return None
    if re.match(r"input\d+$", name):
        return "input_delay" if master.startswith("HB") else "input_buffer"
    for pattern, kind in NAMED_KINDS:
        if pattern.match(name):
            return kind
    if NUMBERED.match(name) or re.search(r"[.$]|\\\[", name):
        return "synthesis"
    return None


def register_group(name):
    bare = plain(name)
    for pattern, group in REGISTER_GROUPS:
        if pattern.match(bare):
            return group
    if "." not in bare:
        return "top-level registers (tod)" if bare.startswith("tod[") else "other registers, top level"
    return "other registers, " + re.sub(r"\[\d+\]$", "", bare.split(".")[0])


def endpoint_group(instance, pin, components, macros):
    if instance == "PIN":
        return "output ports"
    master = components[instance]
    cell = macros[master]
    if cell["class"] == "BLOCK":
        return MEMORY_GROUPS.get(master, "other memory inputs")
    if cell["clock"]:
        if master.startswith("ICG"):
            return "clock gate enables"
        if pin == "SI":
            return "scan shift inputs"
        return register_group(instance)
    return "logic gates"


def trace(hold_cells, kinds, components, loads, driven):
    memo = {}
    passed = Counter()

    def is_plain_stage(instance):
        master = components[instance]
        if not (master.startswith("BUF") or master.startswith("INV")):
            return False
        nets = driven.get(instance, [])
        return bool(nets) and all(
            load[0] != "PIN" and kinds[load[0]] in HOLD_ONLY for net in nets for load in loads[net])

    def endpoints(instance, path):
        if instance in memo:
            return memo[instance]
        if instance in path:
            fail(f"hold chain loops through {instance}")
        path.add(instance)
        found = []
        for net in driven.get(instance, []):
            for load in loads[net]:
                target = load[0]
                if target != "PIN" and (kinds[target] in HOLD_ONLY or is_plain_stage(target)):
                    if kinds[target] not in HOLD_ONLY:
                        passed[target] += 1
                    found.extend(endpoints(target, path))
                else:
                    found.append(load)
        path.discard(instance)
        unique = list(dict.fromkeys(found))
        if not unique:
            fail(f"hold chain from {instance} has no endpoint")
        memo[instance] = unique
        return unique

    first = {}
    several = 0
    for instance in hold_cells:
        reached = endpoints(instance, set())
        first[instance] = reached[0]
        if len(reached) > 1:
            several += 1
    return first, several, len(passed)


def read_power(path):
    power = {}
    try:
        with path.open() as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for row in reader:
                power[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the power table {path}: {error}")
    if not power:
        fail(f"power table {path} is empty")
    return power


def read_leakage(lib_dir, masters, macros):
    states = defaultdict(lambda: defaultdict(float))
    wanted = defaultdict(set)
    for master in masters:
        flavor = master.rsplit("_", 1)[-1]
        if flavor not in FLAVORS:
            fail(f"spare master {master} has no threshold voltage suffix")
        wanted[FLAVORS[flavor]].add(master)
    for flavor, names in sorted(wanted.items()):
        for group in LIBERTY_GROUPS:
            paths = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if not paths:
                fail(f"no SS Liberty of {group} {flavor} in {lib_dir}")
            opener = gzip.open if paths[0].suffix == ".gz" else open
            print(f"census: reading {paths[0]}")
            cell = None
            value = None
            with opener(paths[0], "rt") as handle:
                for line in handle:
                    found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    if cell not in names:
                        continue
                    found = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)", line)
                    if found:
                        value = float(found.group(1))
                        continue
                    found = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
                    if found and value is not None:
                        states[cell][found.group(1)] += value
                        value = None

    # Average the states in which every input is low, as the tie holds it.
    # A spare flip-flop's output may rest in either state.
    leakage = {}
    for master in masters:
        inputs = {pin for pin, direction in macros[master]["pins"].items() if direction == "INPUT"}
        tied = []
        for when, total in states[master].items():
            literals = re.findall(r"(!?)([A-Za-z0-9_]+)", when)
            if all(negated for negated, pin in literals if pin in inputs):
                tied.append(total)
        if not tied:
            fail(f"no SS leakage state of {master} with its inputs low")
        leakage[master] = sum(tied) / len(tied) * 1e-12
    return leakage


def compare_spares(placed_path, macros, spares, components, places):
    placed_places = {}
    placed_components = read_def(placed_path, macros, placed_places)[0]
    before = sorted(name for name in placed_components if SPARE.match(name))
    if not before:
        fail(f"no spare cells in {placed_path}")
    changed = []
    for name in before:
        if name not in components:
            changed.append(f"{name} removed")
        elif components[name] != placed_components[name]:
            changed.append(f"{name} {placed_components[name]} became {components[name]}")
        elif places[name][1] != placed_places[name][1]:
            changed.append(f"{name} moved from {placed_places[name][1]} to {places[name][1]}")
        elif places[name][0] != "FIXED":
            changed.append(f"{name} is {places[name][0]}, not fixed")
    added = sorted(set(spares) - set(before))
    changed += [f"{name} added" for name in added]
    if changed:
        fail(f"{len(changed)} spare cells changed since {placed_path}: {', '.join(changed[:5])}")
    print(f"census: {len(before)} spare cells kept their cell and place since {placed_path}")
    return len(before)


def read_renames(path):
    """Spares that the ECO renamed as registers of the RTL, spare name first"""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the change list {path}: {error.strerror}")
    renames = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0] == "rename":
            if len(fields) != 3:
                fail(f"unreadable rename on line {number} of {path}")
            renames[fields[1]] = fields[2]
    for old, new in renames.items():
        print(f"census: {old} is read under its spare name, the ECO named it {new}")
    return renames


def read_change_list(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the change list {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] != "spare":
            continue
        try:
            x, y = float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            fail(f"unreadable spare on line {number} of {path}")
        if fields[2] in used:
            fail(f"change list {path} names {fields[2]} twice")
        used[fields[2]] = (fields[3], x, y)
    if not used:
        fail(f"change list {path} names no spare")
    print(f"census: change list {path} names {len(used)} spares")
    return used


def cell_center(master, place, macros):
    x, y, orient = place.split()
    width, height = macros[master]["width"], macros[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return int(x) / 1000 + width / 2, int(y) / 1000 + height / 2


def check_used_spares(changes_path, used, spares, components, places, macros, tied, driven, loads):
    # Listed spares against the layout
    wrong = []
    for name, (master, x, y) in sorted(used.items()):
        match = SPARE.match(name)
        if name not in components or not match or match.group("tie"):
            wrong.append(f"{name} is no spare gate of the layout")
        elif components[name] != master:
            wrong.append(f"{name} listed as {master}, the layout has {components[name]}")
        else:
            center = cell_center(master, places[name][1], macros)
            if abs(center[0] - x) > 0.01 or abs(center[1] - y) > 0.01:
                wrong.append(f"{name} listed at ({x:.2f}, {y:.2f}), the layout has it at ({center[0]:.2f}, {center[1]:.2f})")
    if wrong:
        fail(f"{len(wrong)} spares of {changes_path} differ from the layout: {', '.join(wrong[:5])}")

    # Spare ties hold spare pins alone
    borrowed = []
    for name in spares:
        if SPARE.match(name).group("tie"):
            for net in driven.get(name, []):
                borrowed += [f"{cell}.{pin}" for cell, pin in loads[net] if not SPARE.match(cell)]
    if borrowed:
        fail(f"{len(borrowed)} pins outside the spares hang on spare ties: {', '.join(borrowed[:5])}")

    # Inputs and outputs of every spare gate
    unlisted = []
    still_tied = []
    idle = []
    for name in spares:
        if SPARE.match(name).group("tie"):
            continue
        pins = macros[components[name]]["pins"]
        inputs = [pin for pin, direction in sorted(pins.items()) if direction == "INPUT"]
        free = [pin for pin in inputs if (name, pin) not in tied]
        drives = any(loads[net] for net in driven.get(name, []))
        if name in used:
            still_tied += [f"{name}.{pin}" for pin in inputs if pin not in free]
            if not drives:
                idle.append(name)
        elif free or drives:
            state = [f"{' '.join(free)} untied"] if free else []
            state += ["output wired"] if drives else []
            unlisted.append(f"{name} ({', '.join(state)})")
    if unlisted:
        fail(f"{len(unlisted)} spares in use that {changes_path} does not name: {', '.join(unlisted[:5])}")
    if still_tied:
        fail(f"{len(still_tied)} inputs of spares in {changes_path} are still tied: {', '.join(still_tied[:5])}")
    if idle:
        fail(f"{len(idle)} spares in {changes_path} drive nothing: {', '.join(idle[:5])}")
    print(f"census: {len(used)} spares in use, each named in {changes_path}, untied and driving;"
          f" every other spare is tied and idle")


def md5(path):
    digest = hashlib.md5()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the layout adds, by kind and hold endpoint")
    parser.add_argument("--def", dest="def_path", default="build/ctx_top/pnr/final.def")
    parser.add_argument("--lef-dir", default=None)
    parser.add_argument("--out", default="build/ctx_top/census")
    parser.add_argument("--power", default=None, help="instance power table (TSV) to sum by kind")
    parser.add_argument("--placed", default=None, help="placed DEF whose spare cells the DEF must keep unchanged")
    parser.add_argument("--changes", default=None,
                        help="ECO change list whose spares are in use; needs --placed")
    parser.add_argument("--lib-dir", default=None)
    args = parser.parse_args()
    if args.changes and not args.placed:
        fail("--changes needs --placed, the layout whose spares the ECO must keep in place")

    # Find the LEFs
    if args.lef_dir:
        lef_dir = Path(args.lef_dir)
    elif os.environ.get("FLOW_HOME"):
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    else:
        fail("FLOW_HOME is not set and no --lef-dir was given")
    macros = {}
    for name in CELL_LEFS + MACRO_LEFS:
        print(f"census: reading {lef_dir / name}")
        read_lef(lef_dir / name, macros)

    # Read the layout
    def_path = Path(args.def_path)
    if not def_path.is_file():
        fail(f"no DEF at {def_path}")
    print(f"census: reading {def_path}")
    places = {}
    renames = read_renames(Path(args.changes)) if args.changes else {}
    components, order, ports, net_names, loads, driven = read_def(def_path, macros, places, renames)
    checksum = md5(def_path)

    # Classify every cell
    kinds = {}
    unknown = []
    for name in order:
        kind = classify(name, components[name], macros)
        if kind is None:
            unknown.append(f"{name} ({components[name]})")
        kinds[name] = kind
    if unknown:
        fail(f"{len(unknown)} cells fit no kind: {', '.join(unknown[:5])}")
    count = Counter()
    area = Counter()
    for name in order:
        cell = macros[components[name]]
        count[kinds[name]] += 1
        area[kinds[name]] += cell["width"] * cell["height"]

    # Count the spares by cell and by region, with their leakage at SS
    spares = [name for name in order if kinds[name] == "spare"]
    spare_masters = Counter()
    spare_master_area = Counter()
    spare_regions = Counter()
    spare_region_area = Counter()
    spare_region_leakage = Counter()
    spare_clusters = defaultdict(set)
    leakage = {}
    if spares:
        if args.lib_dir:
            lib_dir = Path(args.lib_dir)
        else:
            lib_dir = lef_dir.parent / "lib" / "NLDM"
        leakage = read_leakage(lib_dir, sorted({components[name] for name in spares}), macros)
    for name in spares:
        master = components[name]
        region = SPARE.match(name).group("region")
        cell_area = macros[master]["width"] * macros[master]["height"]
        spare_masters[master] += 1
        spare_master_area[master] += cell_area
        spare_regions[region] += 1
        spare_region_area[region] += cell_area
        spare_region_leakage[region] += leakage[master]
        spare_clusters[region].add(SPARE.match(name).group("cluster"))
    # Every input of a spare must hang on a tie cell
    tie_nets = set()
    for instance, nets in driven.items():
        if components[instance].startswith("TIE"):
            tie_nets.update(nets)
    tied = {load for net in tie_nets for load in loads[net]}
    used = {}
    unchanged = None
    if args.changes:
        used = read_change_list(Path(args.changes))
        unchanged = compare_spares(Path(args.placed), macros, spares, components, places)
        check_used_spares(args.changes, used, spares, components, places, macros, tied, driven, loads)
    else:
        untied = []
        for name in spares:
            for pin, direction in sorted(macros[components[name]]["pins"].items()):
                if direction == "INPUT" and (name, pin) not in tied:
                    untied.append(f"{name}.{pin}")
        if untied:
            fail(f"{len(untied)} spare inputs are not tied: {', '.join(untied[:5])}")
    if args.placed and unchanged is None:
        unchanged = compare_spares(Path(args.placed), macros, spares, components, places)

    # Trace each hold-only cell to what it pads
    hold_cells = [name for name in order if kinds[name] in HOLD_ONLY]
    print(f"census: tracing {len(hold_cells)} hold-only cells")
    first, several, passed = trace(hold_cells, kinds, components, loads, driven)
    groups = Counter()
    hold_groups = Counter()
    padded = defaultdict(set)
    gate_kinds = Counter()
    for instance in hold_cells:
        load = first[instance]
        group = endpoint_group(load[0], load[1], components, macros)
        groups[group] += 1
        if kinds[instance] in ("hold_delay", "hold_buffer"):
            hold_groups[group] += 1
        padded[group].add(load)
        if group == "logic gates":
            gate_kinds[kinds[load[0]]] += 1
    other_groups = sorted(group for group in groups if group not in FIXED_GROUPS + LATE_GROUPS)
    group_order = list(FIXED_GROUPS) + other_groups + list(LATE_GROUPS)

    # Sum the power table by kind
    power = None
    if args.power:
        table = read_power(Path(args.power))
        power = Counter()
        missing = [name for name in order if plain(name) not in table]
        if missing:
            fail(f"{len(missing)} cells are not in the power table: {', '.join(missing[:5])}")
        for name in order:
            power[kinds[name]] += table[plain(name)]

    # Build the report
    labels = {key: label for key, label, _ in KINDS}
    labels["memory"] = "memories"
    logic = [key for key, _, _ in KINDS if key not in PHYSICAL]
    added = [key for key, _, is_added in KINDS if is_added and key not in PHYSICAL]
    hold_only = sum(count[key] for key in HOLD_ONLY)
    lines = [
        "Cell census (generated by scripts/cell_census.py)",
        f"DEF {def_path} md5 {checksum}",
        "",
        f"{'kind':<40} {'count':>8} {'area_um2':>12}" + (f" {'power_mw':>10}" if power else ""),
    ]
    for key, label, _ in KINDS + (("memory", "memories", False),):
        row = f"{label:<40} {count[key]:>8} {area[key]:>12.3f}"
        if power:
            row += f" {power[key] * 1e3:>10.3f}"
        lines.append(row)
    lines += [
        "",
        f"placed standard cells {sum(count[key] for key in logic)} ({sum(area[key] for key in logic):.3f} um2)",
        f"added by the layout {sum(count[key] for key in added)} ({sum(area[key] for key in added):.3f} um2)",
        f"physical cells {sum(count[key] for key in PHYSICAL)}",
        f"hold-only cells {hold_only}",
        f"hold-only area_um2 {sum(area[key] for key in HOLD_ONLY):.3f}",
    ]
    if power:
        lines.append(f"hold-only power_mw {sum(power[key] for key in HOLD_ONLY) * 1e3:.3f}")
    lines += [
        f"hold-only cells reaching several endpoints {several}",
        f"plain buffers and inverters passed on hold chains {passed}",
        "",
        f"{'endpoint group':<44} {'hold-only':>9} {'hold':>9} {'endpoints':>9}",
    ]
    for group in group_order:
        lines.append(f"{group:<44} {groups[group]:>9} {hold_groups[group]:>9} {len(padded[group]):>9}")
    if gate_kinds:
        lines.append("")
        lines.append("logic gates padded, by kind of gate")
        for key, number in gate_kinds.most_common():
            lines.append(f"  {labels[key]:<42} {number:>9}")
    lines += [
        "",
        f"spare cells {len(spares)} ({sum(spare_master_area.values()):.3f} um2,"
        f" {sum(spare_region_leakage.values()) * 1e3:.6f} mW leakage at SS)",
    ]
    if unchanged is not None:
        lines.append(f"spare cells unchanged since {args.placed} {unchanged}")
    else:
        lines.append("spare cells not compared with a placed DEF (no --placed)")
    if spares:
        lines += ["", f"{'spare cell':<28} {'count':>8} {'area_um2':>10} {'leakage_mw':>12}"]
        for master in sorted(spare_masters):
            lines.append(f"{master:<28} {spare_masters[master]:>8} {spare_master_area[master]:>10.3f}"
                         f" {spare_masters[master] * leakage[master] * 1e3:>12.6f}")
        lines += ["", f"{'spare region':<36} {'clusters':>8} {'cells':>8} {'area_um2':>10} {'leakage_mw':>12}"]
        for region in sorted(spare_regions, key=lambda key: (key != "grid", key)):
            label = SPARE_REGIONS.get(region, region)
            lines.append(f"{label:<36} {len(spare_clusters[region]):>8} {spare_regions[region]:>8}"
                         f" {spare_region_area[region]:>10.3f} {spare_region_leakage[region] * 1e3:>12.6f}")
    if used:
        gates = [name for name in spares if not SPARE.match(name).group("tie")]
        used_masters = Counter(components[name] for name in used)
        used_regions = Counter(SPARE.match(name).group("region") for name in used)
        gate_masters = Counter(components[name] for name in gates)
        gate_regions = Counter(SPARE.match(name).group("region") for name in gates)
        lines += [
            "",
            f"spares in use by {args.changes} {len(used)} of {len(gates)} spare gates and flip-flops",
            "",
            f"{'spare cell':<28} {'in use':>8} {'left':>8}",
        ]
        for master in sorted(gate_masters):
            lines.append(f"{master:<28} {used_masters[master]:>8} {gate_masters[master] - used_masters[master]:>8}")
        lines += ["", f"{'spare region':<36} {'in use':>8} {'left':>8}"]
        for region in sorted(gate_regions, key=lambda key: (key != "grid", key)):
            label = SPARE_REGIONS.get(region, region)
            lines.append(f"{label:<36} {used_regions[region]:>8} {gate_regions[region] - used_regions[region]:>8}")
    report = "\n".join(lines) + "\n"

    # Write the outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "census.rpt").write_text(report)
    with (out / "census_kinds.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "count", "area_um2"])
        for key, label, _ in KINDS + (("memory", "memories", False),):
            writer.writerow([label, count[key], f"{area[key]:.3f}"])
    with (out / "census_endpoints.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "count"])
        for group in group_order:
            writer.writerow([group, groups[group]])
    print(report, end="")
    with (out / "census_spares.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "cell", "count", "area_um2", "leakage_mw"])
        rows = Counter()
        for name in spares:
            rows[(SPARE.match(name).group("region"), components[name])] += 1
        for (region, master), number in sorted(rows.items()):
            cell_area = macros[master]["width"] * macros[master]["height"]
            writer.writerow([region, master, number, f"{number * cell_area:.3f}",
                             f"{number * leakage[master] * 1e3:.6f}"])
    print(report, end="")
    print(f"census: wrote {out / 'census.rpt'}, {out / 'census_kinds.csv'}, {out / 'census_endpoints.csv'},"
          f" {out / 'census_spares.csv'}")


if __name__ == "__main__":
    main()
