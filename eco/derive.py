#!/usr/bin/env python3
"""Gate-level change for sdo_filter on the routed netlist"""

import argparse
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import MASK, WIDTH, Netlist, read_functions  # noqa: E402

UPPER = {"M6", "M7", "M8", "M9", "VIA56", "VIA67", "VIA78", "VIA89"}
CONTROL_ADDRESS = 0x008


def log(message):
    print(f"eco derive: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--reference", required=True, help="synthesis of the patched RTL, which names the new register")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed design
functions = read_functions(args.liberty)
design = Netlist(args.netlist, functions)
log(f"{len(design.cells)} instances in {args.netlist}")
if design.unknown:
    fail(f"no Liberty function for {', '.join(design.unknown[:5])}")

places = {}
layers = {}
current = None
section = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)) / 1000, int(found.group(3)) / 1000)
        elif section == "nets":
            found = re.match(r"\s+-\s+(\S+)", line)
            if found:
                current = found.group(1).replace("\\", "")
                layers[current] = set()
            elif current is not None:
                layers[current].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", line))
                layers[current].update(re.findall(r"\s(VIA\d\d)\b", line))
if not places or not layers:
    fail(f"{args.def_file} has no placed components or no nets")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver_place(net):
    driver = design.driver.get(net)
    return places.get(driver[0]) if driver else None


def upper(net):
    return bool(layers.get(net, set()) & UPPER)


def support(net):
    """Registers and ports that a net's value comes from"""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver is None:
            found.add("port:" + current)
            continue
        name, pin = driver
        if design.sequential(name) or design.cells[name].startswith(("TIELO", "TIEHI")):
            if not design.cells[name].startswith("TIE"):
                found.add(name)
            continue
        outputs = functions.get(design.cells[name], {})
        stack.extend(other for pin_name, other in design.pins[name] if pin_name not in outputs)
    return found


def proved(net, expected, names):
    """Net equals expected() over every value of its support, which must be names"""
    if support(net) != set(names):
        return False
    names = sorted(names)
    low = names[:12]
    high = names[12:]
    if len(high) > 8:
        return False
    count = 1 << len(low)
    mask = (1 << count) - 1
    saved = dict(design.state)
    try:
        for upper_value in range(1 << len(high)):
            for index, name in enumerate(low):
                pattern = 0
                for vector in range(count):
                    if vector >> index & 1:
                        pattern |= 1 << vector
                design.state[name] = pattern
            for index, name in enumerate(high):
                design.state[name] = mask if upper_value >> index & 1 else 0
            design.values = {}
            value = lambda name: design.state[name] & mask
            if design.value(net) & mask != expected(value) & mask:
                return False
    finally:
        design.state = saved
        design.values = {}
    return True


def choose(nets, near, what, expected=None, names=None):
    """Net of the given function with no wire above M5, nearest to a point,
    proved over every value of the registers and ports that it reads"""
    usable = sorted((net for net in nets if not upper(net) and driver_place(net)),
                    key=lambda net: distance(driver_place(net), near))
    for net in usable:
        if expected is None or proved(net, expected, names):
            log(f"{what}: {net} of {len(nets)} nets equal on the drawn vectors, proved over its "
                f"{len(names or [])} inputs, driven at {driver_place(net)}")
            return net
        log(f"{what}: {net} is equal on the drawn vectors only, not taken")
    fail(f"no net for {what} without wires above M5 that is proved (candidates {nets[:6]})")


# Registers of the change
edit_enable = design.register("u_regs.edit_enable")
read_bit = design.register("u_regs.reg_rdata[1]")
field_event = design.register("u_parse.u_ptp_parse.field_event")
request = design.register("u_mgmt_port.reg_req")
write = design.register("u_mgmt_port.reg_we")
write_data = design.register("u_mgmt_port.reg_wdata[1]")
address = [design.register(f"u_mgmt_port.reg_addr[{bit}]") for bit in range(12)]
reset = design.register("u_core_reset.rst_q[1]")
regs_place = places[edit_enable]

# Draw addresses near CONTROL, so that its decode is seen often
draw = random.Random(7)
bits = [0] * 12
for vector in range(WIDTH):
    value = CONTROL_ADDRESS
    roll = draw.random()
    if roll < 0.5:
        value ^= 1 << draw.randrange(12)
    elif roll < 0.6:
        value = draw.getrandbits(12)
    for bit in range(12):
        if value >> bit & 1:
            bits[bit] |= 1 << vector
for bit in range(12):
    design.force(address[bit], bits[bit])


def stored(name):
    return design.stored(name)


addr = [stored(name) for name in address]
req = stored(request)
we = stored(write)
aligned = ~(addr[0] | addr[1]) & MASK
word_control = addr[3] & ~addr[2] & MASK
for bit in range(4, 12):
    word_control &= ~addr[bit]
word_control &= MASK
rst = stored(reset)
log("evaluating every net of the netlist")
all_nets = list(design.driver)
for net in all_nets:
    design.value(net)

# Check the register cones against the RTL before using them
write_data0 = stored(design.register("u_mgmt_port.reg_wdata[0]"))
write_control = req & we & aligned & word_control
edit_next = (rst | (write_control & write_data0) | (~write_control & stored(edit_enable))) & MASK
if design.value(design.pin_net(edit_enable, "D")) != edit_next:
    fail("edit_enable's next state is not the one that the RTL gives: the cones below can't be trusted")
log("edit_enable's next state matches the RTL")

# Nets of the register side, found by their function
def word_function(value):
    result = value(address[3]) & ~value(address[2])
    for bit in range(4, 12):
        result &= ~value(address[bit])
    return result


same, _ = design.matches(word_control, all_nets)
net_word = choose(same, regs_place, "CONTROL word decode", word_function, address[2:])
same, _ = design.matches(req & we & aligned & MASK, all_nets)
net_write = choose(same, regs_place, "aligned write request",
                   lambda value: value(request) & value(write) & ~value(address[0]) & ~value(address[1]),
                   [request, write, address[0], address[1]])
same, _ = design.matches(req & ~we & aligned & MASK, all_nets)
net_read = choose(same, regs_place, "aligned read request",
                  lambda value: value(request) & ~value(write) & ~value(address[0]) & ~value(address[1]),
                  [request, write, address[0], address[1]])
same, complement = design.matches(rst, all_nets)
net_reset_n = choose(complement, regs_place, "core reset, inverted", lambda value: ~value(reset), [reset])
net_write_data = design.output(write_data, "QN")
if upper(net_write_data):
    fail(f"reg_wdata[1]'s output {net_write_data} has wires above M5")

# Read data bit 1: D = req ? !B1 : Q through one OAI22
read_gate, _ = design.driver[design.pin_net(read_bit, "D")]
if not design.cells[read_gate].startswith("OAI22"):
    fail(f"reg_rdata[1]'s D is driven by {design.cells[read_gate]}, not an OAI22")
read_pins = dict(design.pins[read_gate])
read_value = read_pins["B1"]
expected = (req & ~design.value(read_value)) | (~req & stored(read_bit))
if design.value(design.pin_net(read_bit, "D")) != expected & MASK:
    fail("reg_rdata[1]'s gate is not req ? !B1 : Q")
log(f"read data bit 1: {read_gate} pin B1 on {read_value}")

# Gate the read value where it has most room: at an AND factor of the gates
# that build it, the one with the fewest gates behind it, on a net without
# wires above M5. A pin is an AND factor where it appears in every product
# term of the gate's function.
def and_factors(name):
    function = functions[design.cells[name]].get("Y", "")
    terms = [re.findall(r"!?[A-Z]\w*", term) for term in function.split("+")]
    if not terms or not terms[0]:
        return []
    common = set(terms[0])
    for term in terms[1:]:
        common &= set(term)
    return sorted(literal for literal in common if not literal.startswith("!"))


candidates = [(read_gate, "B1", read_value)]
frontier = [read_value]
for level in range(3):
    following = []
    for net in frontier:
        driver = design.driver.get(net)
        if driver is None or design.sequential(driver[0]):
            continue
        # Go deeper only through nets that feed the read value alone
        if len(design.loads[net]) != 1:
            continue
        pins = dict(design.pins[driver[0]])
        for pin in and_factors(driver[0]):
            candidates.append((driver[0], pin, pins[pin]))
            following.append(pins[pin])
    frontier = following
usable = [item for item in candidates if not upper(item[2]) and design.driver.get(item[2])]
if not usable:
    fail("no AND factor of the read value without wires above M5")
levels = {item[2]: design.depth(item[2]) for item in usable}
read_target = min(usable, key=lambda item: (levels[item[2]], item[0], item[1]))
log(f"read value {read_value}: the term goes in at {read_target[0]} pin {read_target[1]} on {read_target[2]}, "
    f"{levels[read_target[2]]} gates deep, of {len(usable)} AND factors without wires above M5")
read_old = read_target[2]

# field_event: D = load & event & A3 | field_event & !load through one AO32
event_gate, _ = design.driver[design.pin_net(field_event, "D")]
event_pins = dict(design.pins[event_gate])
if not design.cells[event_gate].startswith("AO32") or event_pins["A2"] != event_pins["A3"]:
    fail(f"field_event's D gate {event_gate} is not an AO32 with A2 and A3 on one net")
event_net = event_pins["A2"]
if upper(event_net):
    fail(f"field_event's event net {event_net} has wires above M5")
log(f"field_event: {event_gate} pin A3 on {event_net}")

# Lane bits of messageType's high nibble and the rotation that selects each lane
lanes = []
view = {}
for lane in range(16):
    rotation = design.register(f"u_parse.u_ptp_parse.parse_rotation[{(lane - 8) & 15}]")
    nibble = [design.register(f"u_parse.u_write_queue.stage_payload[3][{8 * lane + bit}]") for bit in range(4, 8)]
    nets = [design.output(name, "QN") for name in nibble]
    rotation_net = design.output(rotation, "QN")
    if upper(rotation_net):
        fail(f"lane {lane}: rotation {rotation_net} has wires above M5")
    centre = [sum(places[name][axis] for name in nibble + [rotation]) / 5 for axis in range(2)]
    lanes.append({"lane": lane, "bits": nets, "rotation": rotation_net, "register": rotation, "centre": centre})
    value = 0
    for name in nibble:
        value |= stored(name)
    view[lane] = value & stored(rotation)

# Check that the event net is the low nibble test of the same lanes
event_expected = 0
for lane in range(16):
    rotation = design.register(f"u_parse.u_ptp_parse.parse_rotation[{(lane - 8) & 15}]")
    for bit in (2, 3):
        event_expected |= stored(design.register(f"u_parse.u_write_queue.stage_payload[3][{8 * lane + bit}]")) & stored(rotation)
if design.value(event_net) != (~event_expected & MASK):
    fail("the event net is not messageType[3:2] == 0 over the rotation: lanes are not where expected")
log("the event net matches messageType[3:2] == 0 over the 16 lanes")

# Scan: a link of a core_clk chain near the registers, and the scan enable
chains = {}
chain = None
for line in Path(args.chains).read_text().splitlines():
    header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)", line)
    if header:
        chain = int(header.group(1))
        chains[chain] = {"clock": header.group(2), "registers": []}
    elif line.strip() and chain is not None:
        chains[chain]["registers"].append(line.strip().replace("\\", ""))
shortest = min(len(chains[number]["registers"]) for number in chains if chains[number]["clock"] == "core_clk")
links = []
for number, entry in chains.items():
    if entry["clock"] != "core_clk" or len(entry["registers"]) != shortest:
        continue
    for first, second in zip(entry["registers"], entry["registers"][1:]):
        if first not in places or second not in places:
            continue
        out = design.output(first, "QN")
        if design.pin_net(second, "SI") != out or upper(out):
            continue
        links.append((distance(places[first], regs_place) + distance(places[second], regs_place), number, first, second, out))
if not links:
    fail("no direct link of a shortest core_clk chain")
_, chain_number, chain_before, chain_after, chain_net = min(links)
log(f"chain {chain_number}: new register between {chain_before} and {chain_after} (net {chain_net})")
scan_enable = design.pin_net(chain_after, "SE")
scan_value = design.value(scan_enable)
same, complement = design.matches(scan_value, all_nets)
scan_port = "port:scan_en"
net_scan = choose(same, places[chain_after], "scan enable", lambda value: value(scan_port), [scan_port])
net_scan_low = choose(complement, places[chain_after], "inverted scan enable", lambda value: ~value(scan_port),
                      [scan_port])

# The change, gate by gate, inputs before outputs. Each gate is a function of
# the spare kinds; the layout script may build it from another kind whose
# pins, tied together, give the same function.
gates = []


def gate(name, kind, pins, output, role, between=None, group=None, rename=None):
    gates.append({"name": name, "kind": kind, "pins": pins, "output": output, "role": role, "between": between,
                  "group": group, "rename": rename})


# sdo_filter register. The spare flip-flop holds sdo_filter itself, as the
# RTL's register does, and takes the RTL register's name, so that the
# equivalence checks pair the two; its QN gives the inverse.
REGISTER = None
for name in re.findall(r"\n\s*\w+\s+\\?(u_regs\.sdo_filter(?:\$\S*)?)\s*\(", Path(args.reference).read_text()):
    if REGISTER is not None:
        fail(f"{args.reference} has more than one register u_regs.sdo_filter")
    REGISTER = name
if REGISTER is None:
    fail(f"{args.reference} has no register u_regs.sdo_filter")
log(f"the new register takes the name {REGISTER} from {args.reference}")
gate("sdo_write_n", "NAND2", {"A": net_word, "B": net_write}, "eco_sdo_write_n", "CONTROL write, inverted")
gate("sdo_write", "INV", {"A": "eco_sdo_write_n"}, "eco_sdo_write", "CONTROL write")
gate("sdo_hold", "AO22", {"A1": "eco_sdo_write", "A2": net_write_data, "B1": "eco_sdo_write_n", "B2": "eco_sdo_n"},
     "eco_sdo_next_n", "written or held value, inverted")
gate("sdo_reset", "NAND2", {"A": net_reset_n, "B": "eco_sdo_next_n"}, "eco_sdo_function", "next value, set by reset")
gate("sdo_scan", "AO22", {"A1": net_scan, "A2": chain_net, "B1": net_scan_low, "B2": "eco_sdo_function"},
     "eco_sdo_d", "scan multiplexer")
gate("sdo_filter", "DFFHQN", {"D": "eco_sdo_d", "CLK": "@core_clk_leaf"}, "eco_sdo_n", "sdo_filter register",
     rename=REGISTER)
gate("sdo_value", "INV", {"A": "eco_sdo_n"}, "eco_sdo", "sdo_filter")

# Read back of bit 1. The read value's path is already long, so the term
# joins it through one AND (an AO22 with its inputs paired).
gate("sdo_read_n", "NAND2", {"A": net_word, "B": net_read}, "eco_sdo_read_n", "CONTROL read, inverted")
gate("sdo_read", "INV", {"A": "eco_sdo_read_n"}, "eco_sdo_read", "CONTROL read")
gate("sdo_read_bit_n", "NAND2", {"A": "eco_sdo_read", "B": "eco_sdo"}, "eco_sdo_read_bit_n", "bit 1 read as 1, inverted")
gate("sdo_read_b1", "AO22", {"A1": read_old, "A2": "eco_sdo_read_bit_n", "B1": read_old, "B2": "eco_sdo_read_bit_n"},
     "eco_read_b1", "read value with bit 1", between=(design.driver[read_old][0], read_target[0], 0.5))

# Message high nibble over the lanes, two lanes a group
pending = list(range(16))
pairs = []
while pending:
    first = pending.pop(0)
    second = min(pending, key=lambda lane: distance(lanes[lane]["centre"], lanes[first]["centre"]))
    pending.remove(second)
    pairs.append((first, second))

# A bit whose net has wires above M5 is taken from its inverted copy through a
# spare inverter, so that the net keeps its wires
def tap(lane, bit):
    net = lanes[lane]["bits"][bit]
    if not upper(net):
        return net
    _, complement = design.matches(design.value(net), all_nets)
    register = design.driver[net][0]
    copy = choose(complement, lanes[lane]["centre"], f"inverted copy of lane {lane} bit {bit + 4}",
                  lambda value: value(register), [register])
    name = f"lane{lane}_bit{bit + 4}"
    gate(name, "INV", {"A": copy}, f"eco_{name}", f"lane {lane} bit {bit + 4}, inverted, beside a net with wires above M5")
    return f"eco_{name}"


for lane in range(16):
    lanes[lane]["bits"] = [tap(lane, bit) for bit in range(4)]

# Every net that carries a lane's inverted select: the register's output and
# the copies in its buffer tree
for lane in range(16):
    same, _ = design.matches(design.value(lanes[lane]["rotation"]), all_nets)
    register = lanes[lane]["register"]
    lanes[lane]["rotation_taps"] = sorted(net for net in same if not upper(net) and design.driver.get(net)
                                          and proved(net, lambda value: ~value(register), [register]))
    log(f"lane {lane}: {len(lanes[lane]['rotation_taps'])} proved copies of the select of {len(same)} equal nets")
for index, (first, second) in enumerate(pairs):
    a = lanes[first]
    b = lanes[second]
    prefix = f"eco_nibble{index}"
    gate(f"nibble{index}_a45", "NAND2", {"A": a["bits"][0], "B": a["bits"][1]}, f"{prefix}_a45", f"lane {first} bits 4-5", group=f"nibble{index}")
    gate(f"nibble{index}_a67", "NAND2", {"A": a["bits"][2], "B": a["bits"][3]}, f"{prefix}_a67", f"lane {first} bits 6-7", group=f"nibble{index}")
    # The rotation registers drive long paths of the parser. Each select is
    # read from whichever copy in the register's buffer tree has a pin nearest
    # to the gate, so that no copy gains a long wire.
    a_rotation = "|".join(a["rotation_taps"])
    b_rotation = "|".join(b["rotation_taps"])
    gate(f"nibble{index}_arot", "INV", {"A": a_rotation}, f"{prefix}_arot", f"lane {first} select",
         group=f"nibble{index}")
    gate(f"nibble{index}_a", "OAI21", {"A1": f"{prefix}_a45", "A2": f"{prefix}_a67", "B": f"{prefix}_arot"},
         f"{prefix}_a_n", f"lane {first} selected and not zero, inverted", group=f"nibble{index}")
    gate(f"nibble{index}_b45", "AOI21", {"A1": b["bits"][0], "A2": b["bits"][1], "B": b_rotation},
         f"{prefix}_b45", f"lane {second} bits 4-5 selected", group=f"nibble{index}")
    gate(f"nibble{index}_b67", "AOI21", {"A1": b["bits"][2], "A2": b["bits"][3], "B": b_rotation},
         f"{prefix}_b67", f"lane {second} bits 6-7 selected", group=f"nibble{index}")
    gate(f"nibble{index}_b", "NOR2", {"A": f"{prefix}_b45", "B": f"{prefix}_b67"}, f"{prefix}_b_n",
         f"lane {second} selected and not zero, inverted", group=f"nibble{index}")
    gate(f"nibble{index}", "NAND2", {"A": f"{prefix}_a_n", "B": f"{prefix}_b_n"}, f"{prefix}", f"lanes {first} and {second}", group=f"nibble{index}")
for index in range(4):
    gate(f"nibble_quad{index}", "NOR2", {"A": f"eco_nibble{2 * index}", "B": f"eco_nibble{2 * index + 1}"},
         f"eco_nibble_quad{index}_n", f"four lanes, inverted", group="edit")
gate("nibble_half0", "NAND2", {"A": "eco_nibble_quad0_n", "B": "eco_nibble_quad1_n"}, "eco_nibble_half0", "eight lanes",
     group="edit")
gate("nibble_half1", "NAND2", {"A": "eco_nibble_quad2_n", "B": "eco_nibble_quad3_n"}, "eco_nibble_half1", "eight lanes",
     group="edit")
gate("sdo_keep", "OAI21", {"A1": "eco_nibble_half0", "A2": "eco_nibble_half1", "B": "eco_sdo_far"}, "eco_keep",
     "edit allowed: sdo_filter clear or majorSdoId zero", group="edit")

# Repeat the long net from the register to the parser. The repeaters are
# placed after both ends: the first beside the register, so that the
# register's inverter drives only short nets, and the others at even steps
# along the way.
REPEATERS = 4
source = "eco_sdo"
for index in range(REPEATERS):
    target = "eco_sdo_far" if index == REPEATERS - 1 else f"eco_sdo_repeat{index}"
    gate(f"sdo_repeat{index}", "BUF", {"A": source}, target, f"sdo_filter repeater {index + 1} of {REPEATERS}",
         between=("sdo_filter", "sdo_keep", index / REPEATERS))
    source = target

rewires = [
    {"instance": event_gate, "pin": "A3", "old": event_net, "new": "eco_keep", "role": "field_event load term"},
    {"instance": read_target[0], "pin": read_target[1], "old": read_old, "new": "eco_read_b1", "role": "reg_rdata[1] read value"},
    {"instance": chain_after, "pin": "SI", "old": chain_net, "new": "eco_sdo_n", "role": f"scan chain {chain_number}"},
]

# Check the new logic on the same vectors before it goes into the layout
values = {}


def net_value(net):
    if net in values:
        return values[net]
    return design.value(net)


sdo = design.random.getrandbits(WIDTH)
values["eco_sdo_n"] = ~sdo & MASK
evaluate = {
    "NAND2": lambda p: ~(p["A"] & p["B"]),
    "NOR2": lambda p: ~(p["A"] | p["B"]),
    "INV": lambda p: ~p["A"],
    "BUF": lambda p: p["A"],
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "AOI22": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "OAI22": lambda p: ~((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
    "AOI21": lambda p: ~((p["A1"] & p["A2"]) | p["B"]),
    "AND2": lambda p: p["A"] & p["B"],
    "OAI21": lambda p: ~((p["A1"] | p["A2"]) & p["B"]),
}
waiting = [item for item in gates if item["kind"] != "DFFHQN"]
while waiting:
    ready = [item for item in waiting
             if all(net in values or not net.startswith("eco_") for net in item["pins"].values())]
    if not ready:
        fail("the new logic has a loop without a register")
    for item in ready:
        pins = {pin: net_value(net) for pin, net in item["pins"].items()}
        values[item["output"]] = evaluate[item["kind"]](pins) & MASK
        waiting.remove(item)
scan_on = design.value(net_scan)
next_sdo = (rst | (write_control & stored(write_data)) | (~write_control & sdo)) & MASK
want_d = (scan_on & design.value(chain_net)) | (~scan_on & next_sdo)
# Evaluate the read value again with the gated pin in place
gated = values["eco_read_b1"]


def value_with(net, memo):
    if net in memo:
        return memo[net]
    driver = design.driver.get(net)
    if driver is None or design.sequential(driver[0]):
        return design.value(net)
    name, pin = driver
    nets = dict(design.pins[name])
    function = functions[design.cells[name]][pin]
    symbols = set(re.findall(r"[A-Za-z_]\w*", function))
    scope = {}
    for symbol in symbols:
        if name == read_target[0] and symbol == read_target[1]:
            scope[symbol] = gated
        else:
            scope[symbol] = value_with(nets[symbol], memo)
    result = eval(function.replace("!", " ~").replace("*", "&").replace("+", "|"), {}, scope) & MASK
    memo[net] = result
    return result


read_new = value_with(read_value, {}) if read_target[0] != read_gate else gated
checks = {
    "register D": (values["eco_sdo_d"], want_d & MASK),
    "read data": ((req & ~read_new) | (~req & stored(read_bit)),
                  (req & ~(design.value(read_value) & ~(word_control & aligned & ~we & sdo))) | (~req & stored(read_bit))),
}
nibble_any = 0
for lane in range(16):
    nibble_any |= view[lane]
checks["edit allowed"] = (values["eco_keep"], ~(sdo & nibble_any))
for name, (got, want) in checks.items():
    if got & MASK != want & MASK:
        fail(f"the new logic's {name} does not match the RTL")
    log(f"new logic's {name} matches the RTL on {WIDTH} vectors")

# Write the change for the layout script
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
change = {"gates": gates, "rewires": rewires,
          "chain": {"number": chain_number, "before": chain_before, "after": chain_after}}
out.with_suffix(".json").write_text(json.dumps(change, indent=1) + "\n")


def tcl(text):
    return "{" + text + "}"


lines = ["# Generated by eco/derive.py from the routed netlist; do not edit", "set eco_gates {"]
for item in gates:
    pins = " ".join(f"{pin} {tcl(net)}" for pin, net in item["pins"].items())
    between = " ".join(str(value) for value in item["between"]) if item["between"] else ""
    lines.append(f"  {{{item['name']} {item['kind']} {{{pins}}} {tcl(item['output'])} {tcl(item['role'])} {tcl(between)}"
                 f" {tcl(item['group'] or '')} {tcl(item['rename'] or '')}}}")
lines.append("}")
lines.append("set eco_rewires {")
for item in rewires:
    lines.append(f"  {{{tcl(item['instance'])} {item['pin']} {tcl(item['old'])} {tcl(item['new'])} {tcl(item['role'])}}}")
lines.append("}")
lines.append(f"set eco_chain {{{chain_number} {tcl(chain_before)} {tcl(chain_after)}}}")

# Nets with wires above M5, which the layout script must not route again
upper_nets = sorted(net for net in layers if upper(net))
lines.append("set eco_upper_nets {")
lines.extend(f"  {tcl(net)}" for net in upper_nets)
lines.append("}")
log(f"{len(upper_nets)} nets have wires above M5")
out.write_text("\n".join(lines) + "\n")
log(f"wrote {len(gates)} gates and {len(rewires)} rewired pins to {out}")
