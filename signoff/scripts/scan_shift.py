#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

# Clock of each chain
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(16)}
CHAIN_CLOCKS.update({16 + lane: f"rx_clk{lane}" for lane in range(4)})
CHAIN_CLOCKS[20] = "mgmt_clk"

PERIOD_NS = 10
EXTRA_CYCLES = 256
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")
GATE_CELLS = re.compile(r"^ICG")
INVERTING_CELLS = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")
SCAN_ENABLE = "scan_en"


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    log(f"cannot run, {message}")
    log("FAIL")
    sys.exit(1)


# Chains as the flow lists them: a line "chain N ..." and then one register a line
def read_chain_list(path):
    chains = {}
    current = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"the chain list {path} can't be read ({error.strerror})")
    for line in lines:
        header = re.match(r"^\s*(?:scan:\s*)?chain\s+(\d+)\b(.*)$", line)
        if header:
            current = int(header.group(1))
            count = re.search(r"(\d+)\s+registers|\s(\d+)\s*$", header.group(2))
            length = int(count.group(1) or count.group(2)) if count else None
            chains[current] = {"length": length, "registers": []}
        elif line.strip() and current is not None:
            chains[current]["registers"].append(line.strip().replace("\\", ""))
    if not chains:
        fail(f"the chain list {path} lists no chain")
    return chains


class Connectivity:
    """Drivers and loads of every net of a flat netlist"""

    def __init__(self, module, directions):
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if directions.get(cell, {}).get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for port in module.ports:
            for bit in ([f"{port}[{b}]" for b in range(max(module.ranges[port]), min(module.ranges[port]) - 1, -1)]
                        if port in module.ranges else [port]):
                self.ports.setdefault(self.find(bit), []).append(bit)
        self.directions = directions
        self.enable_nets = self.fanout(self.find(SCAN_ENABLE))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_net(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None

    # Nets that a net reaches through buffers and inverters, with their inversions
    def fanout(self, net):
        reached = {}
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop(0)
            if net in reached:
                continue
            reached[net] = inversions
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if PASS_CELLS.match(cell) and pin == "A":
                    output = self.pin_net(name, "Y")
                    if output is not None:
                        queue.append((output, inversions + cell.startswith("INV")))
        return reached

    def outputs(self, name):
        cell, pins = self.cells[name]
        return [pin for pin in pins if self.directions.get(cell, {}).get(pin) == "output"]

    # Next scan register, or the output port, that a net reaches through
    # buffers and inverters, with the inversions on the way
    def successors(self, net, output_port):
        found = []
        reached = self.fanout(net)
        for net, inversions in reached.items():
            if output_port in self.ports.get(net, []):
                found.append(("port", output_port, inversions))
            for name, pin in self.loads.get(net, []):
                if pin == "SI":
                    found.append(("register", name, inversions))
        if not found:
            found = self.multiplexed(reached)
        return found

    # Register without a scan pin behind a gate that scan enable selects, as
    # an ECO inserts it: the gate's other input is on the scan enable tree and
    # its output reaches the register's D pin
    def multiplexed(self, reached):
        found = []
        for net, inversions in reached.items():
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if PASS_CELLS.match(cell) or "CLK" in pins or len(self.outputs(name)) != 1:
                    continue
                selects = [other for other in pins if other != pin and self.pin_net(name, other) in self.enable_nets]
                if not selects:
                    continue
                after = self.fanout(self.pin_net(name, self.outputs(name)[0]))
                for target, more in after.items():
                    for register, register_pin in self.loads.get(target, []):
                        register_pins = self.cells[register][1]
                        if register_pin == "D" and "CLK" in register_pins and "SI" not in register_pins:
                            total = inversions + bool(INVERTING_CELLS.match(cell)) + more
                            if ("register", register, total) not in found:
                                found.append(("register", register, total))
        return found

    # Clock port that reaches a register, through buffers, inverters and gates
    def clock_port(self, name):
        net = self.pin_net(name, "CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in self.ports:
                return self.ports[net][0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell = self.cells[driver[0]][0]
            if PASS_CELLS.match(cell):
                net = self.pin_net(driver[0], "A")
            elif GATE_CELLS.match(cell):
                net = self.pin_net(driver[0], "CLK")
            else:
                return None
        return None


def trace_chain(connectivity, chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    nets = [net for net, bits in connectivity.ports.items() if scan_in in bits]
    if not nets:
        return None, 0, f"{scan_in} is not in the netlist"
    registers = []
    inversions = 0
    net = nets[0]
    while True:
        found = connectivity.successors(net, scan_out)
        if len(found) != 1:
            where = registers[-1] if registers else scan_in
            return registers, inversions, f"after {where} the shift path reaches {len(found)} places, not one"
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            return registers, inversions, None
        if name in registers:
            return registers, inversions, f"the shift path loops at {name}"
        registers.append(name)
        cell = connectivity.cells[name][0]
        output = "QN" if "QN" in connectivity.cells[name][1] else "Q"
        inversions += output == "QN"
        net = connectivity.pin_net(name, output)
        if net is None:
            return registers, inversions, f"{name} ({cell}) has no {output} net"


# Netlist of a layout, written by OpenROAD from its DEF
def netlist_from_def(def_file, work):
    lefs = [netlist_sim.platform_dir() / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [netlist_sim.platform_dir() / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in netlist_sim.FLAVORS]
    lefs += [netlist_sim.platform_dir() / "lef" / f"{memory}.lef" for memory in netlist_sim.MEMORIES]
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs) + f"read_def {Path(def_file).resolve()}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-exit", str(script)], capture_output=True, text=True)
    if run.returncode != 0 or not netlist.is_file():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail(f"no netlist could be written from {def_file}")
    return netlist


def testbench(module, chains, cycles, seed):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    clocks = sorted(set(CHAIN_CLOCKS.values()))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    # Ports
    for port in inputs + outputs:
        kind = "reg" if port in inputs else "wire"
        span = "[{}:{}] ".format(*module.ranges[port]) if port in module.ranges else ""
        lines.append(f"  {kind} {span}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in inputs + outputs)
    lines += ["", f"  {module.name} dut (", connections, "  );", ""]

    # Patterns and expected outputs
    random.seed(seed)
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:20];")
    lines.append("  integer mismatches [0:20];")
    lines.append("  integer unknown [0:20];")
    lines.append("  integer checked [0:20];")
    lines.append("  integer cycle;")
    lines.append("  integer first [0:20];")
    lines.append("  reg expected;")
    lines.append("")
    lines.append("  initial begin")
    for port in inputs:
        lines.append(f"    {port} = '0;")
    for port in inputs:
        if "rst" in port:
            lines.append(f"    {port} = '1;")
    lines.append("    scan_en = 1'b1;")
    for chain in sorted(chains):
        bits = "".join(random.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
        lines.append(f"    mismatches[{chain}] = 0;")
        lines.append(f"    unknown[{chain}] = 0;")
        lines.append(f"    checked[{chain}] = 0;")
        lines.append(f"    first[{chain}] = -1;")
    lines.append("")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = pattern[{chain}][cycle];")
    lines.append(f"      #{PERIOD_NS / 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{PERIOD_NS / 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    for chain, info in sorted(chains.items()):
        length = info["length"]
        lines.append(f"      if (cycle >= {length - 1}) begin")
        lines.append(f"        expected = pattern[{chain}][cycle - {length - 1}] ^ 1'b{info['inversions'] % 2};")
        lines.append(f"        checked[{chain}] = checked[{chain}] + 1;")
        lines.append(f"        if (scan_out[{chain}] !== expected) begin")
        lines.append(f"          if (scan_out[{chain}] !== 1'b0 && scan_out[{chain}] !== 1'b1) unknown[{chain}] = unknown[{chain}] + 1;")
        lines.append(f"          mismatches[{chain}] = mismatches[{chain}] + 1;")
        lines.append(f"          if (first[{chain}] < 0) first[{chain}] = cycle;")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append("")
    for chain in sorted(chains):
        lines.append(f'    $display("chain %0d checked %0d mismatches %0d unknown %0d first %0d", {chain}, checked[{chain}], mismatches[{chain}], unknown[{chain}], first[{chain}]);')
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", help="a flat Verilog netlist, in place of the layout's")
    parser.add_argument("--def", dest="def_file", default="build/ctx_top/pnr/final.def",
                        help="the layout whose netlist OpenROAD writes")
    parser.add_argument("--chains", default="build/ctx_top/pnr/scan_chains.txt")
    parser.add_argument("--top", default="ctx_top")
    parser.add_argument("--work", default="build/ctx_top/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Read the netlist and the chain list
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist is None:
            if not Path(args.def_file).is_file():
                fail(f"the layout {args.def_file} is missing")
            log(f"writing the netlist of {args.def_file}")
            args.netlist = str(netlist_from_def(args.def_file, work))
        log(f"reading {args.netlist}")
        modules = netlist_sim.read_netlist(args.netlist)
        models = netlist_sim.kit_models(work, delayed_outputs=True)
        stubs = netlist_sim.memory_stubs(work)
        directions = netlist_sim.model_directions(models + [stubs])
    except netlist_sim.NetlistError as error:
        fail(str(error))
    if args.top not in modules:
        fail(f"the netlist has no module {args.top}")
    module = modules[args.top]
    unknown_cells = sorted({cell for cell, _, _ in module.instances if cell not in directions and cell not in modules})
    if unknown_cells:
        fail(f"no model for {', '.join(unknown_cells[:5])}")
    if any(cell in modules for cell, _, _ in module.instances):
        fail(f"{args.top} is not flat")
    log(f"{len(module.instances)} instances")
    listed = read_chain_list(args.chains)
    log(f"chain list {args.chains}: {len(listed)} chains")

    # Trace each chain in the netlist and hold it to the list
    connectivity = Connectivity(module, directions)
    chains = {}
    misses = []
    for chain in sorted(CHAIN_CLOCKS):
        if chain not in listed:
            misses.append(f"chain {chain} is not in the chain list")
            continue
        registers, inversions, error = trace_chain(connectivity, chain)
        if error:
            misses.append(f"chain {chain}: {error}")
            continue
        expected = listed[chain]
        if expected["length"] is not None and expected["length"] != len(registers):
            misses.append(f"chain {chain}: the list gives {expected['length']} registers and the netlist has {len(registers)}")
        if expected["registers"] and expected["registers"] != registers:
            at = next((index for index, pair in enumerate(zip(expected["registers"], registers)) if pair[0] != pair[1]),
                      min(len(registers), len(expected["registers"])))
            misses.append(f"chain {chain}: the netlist's order leaves the list at register {at}")
        clocks = {connectivity.clock_port(name) for name in registers}
        if clocks != {CHAIN_CLOCKS[chain]}:
            misses.append(f"chain {chain}: registers clocked by {sorted(str(clock) for clock in clocks)}, not {CHAIN_CLOCKS[chain]} alone")
        if not registers:
            misses.append(f"chain {chain} holds no register")
            continue
        chains[chain] = {"length": len(registers), "inversions": inversions}
        log(f"chain {chain:2d} on {CHAIN_CLOCKS[chain]:8s} {len(registers):5d} registers, {inversions} inversions")
    if misses:
        for miss in misses:
            log(f"MISS {miss}")
        log("FAIL")
        sys.exit(1)

    # Simulate the shift with scan_en held at 1
    cycles = max(info["length"] for info in chains.values()) + EXTRA_CYCLES
    bench = work / "scan_shift_tb.v"
    bench.write_text(testbench(module, chains, cycles, args.seed))
    files = [str(path) for path in models] + [str(stubs), str(Path(args.netlist).resolve()), str(bench)]
    log(f"compiling {len(files)} files for {cycles} shift cycles")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"] + files,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stderr[-4000:])
        fail("the simulator could not compile the netlist")
    log("shifting")
    run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
    (work / "scan_shift.log").write_text(run.stdout + run.stderr)
    results = {int(match.group(1)): [int(value) for value in match.groups()[1:]]
               for match in re.finditer(r"^chain (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)", run.stdout, re.M)}
    if run.returncode != 0 or "shift done" not in run.stdout or set(results) != set(chains):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail("the simulation did not finish")

    # Report each chain
    log("chain  clock     registers  inversions  checked  mismatches  unknown")
    for chain in sorted(chains):
        checked, mismatched, unknown, first = results[chain]
        log(f"{chain:5d}  {CHAIN_CLOCKS[chain]:8s}  {chains[chain]['length']:9d}  {chains[chain]['inversions']:10d}  {checked:7d}  {mismatched:10d}  {unknown:7d}")
        if checked == 0:
            misses.append(f"chain {chain}: nothing was checked")
        if mismatched:
            misses.append(f"chain {chain}: {mismatched} of {checked} bits at scan_out[{chain}] differ from scan_in[{chain}], first at cycle {first}")
    for miss in misses:
        log(f"MISS {miss}")
    if misses:
        log("FAIL")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
