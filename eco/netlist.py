"""Flat gate-level netlist with bit-parallel evaluation"""

import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL|ICG|fake)")
PHYSICAL = re.compile(r"^(TAP|FILLER|DECAP|TIE)")


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[cell.group(1)] = outputs
    return functions


class Netlist:
    def __init__(self, path, functions, seed=1):
        text = Path(path).read_text()
        self.functions = functions
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            name = name.replace("\\", "")
            pins = [(pin, net.strip().replace("\\", "")) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
            self.cells[name] = cell
            self.pins[name] = pins
            outputs = functions.get(cell, {})
            for pin, net in pins:
                if pin in outputs or pin in ("Q", "QN"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.unknown = sorted({self.cells[name] for name in self.cells
                               if self.cells[name] not in functions and not self.sequential(name)
                               and not PHYSICAL.match(self.cells[name])})
        self.random = random.Random(seed)
        self.state = {}
        self.values = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def register(self, name):
        """Instance of an RTL register, by its name without the cell suffix"""
        found = [inst for inst in self.cells if inst == name or inst.startswith(name + "$")]
        if len(found) != 1:
            sys.exit(f"netlist: register {name} matches {len(found)} instances")
        return found[0]

    def output(self, name, pin="QN"):
        for pin_name, net in self.pins[name]:
            if pin_name == pin:
                return net
        sys.exit(f"netlist: {name} has no pin {pin}")

    def pin_net(self, name, pin):
        return self.output(name, pin)

    def stored(self, name):
        if name not in self.state:
            self.state[name] = self.random.getrandbits(WIDTH)
        return self.state[name]

    def force(self, name, value):
        self.state[name] = value
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.stored("port:" + current)
                stack.pop()
                continue
            name, pin = driver
            cell = self.cells[name]
            if self.sequential(name):
                stored = self.stored(name)
                self.values[current] = (~stored & MASK) if pin == "QN" else stored
                stack.pop()
                continue
            if cell.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            if cell.startswith("TIEHI"):
                self.values[current] = MASK
                stack.pop()
                continue
            function = self.functions[cell][pin]
            nets = dict(self.pins[name])
            names = set(re.findall(r"[A-Za-z_]\w*", function))
            missing = [nets[symbol] for symbol in names if nets[symbol] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
            scope = {symbol: self.values[nets[symbol]] for symbol in names}
            self.values[current] = eval(expression, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def matches(self, target, nets=None):
        """Nets equal to target, and nets equal to its complement"""
        same, complement = [], []
        for net in nets if nets is not None else list(self.driver):
            value = self.value(net)
            if value == target:
                same.append(net)
            elif value == (~target & MASK):
                complement.append(net)
        return same, complement

    def depth(self, net, memo=None):
        """Gates between a net and the registers or ports behind it, at most"""
        memo = {} if memo is None else memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.sequential(driver[0]):
                memo[current] = 0
                stack.pop()
                continue
            name, pin = driver
            outputs = self.functions.get(self.cells[name], {})
            inputs = [net_name for pin_name, net_name in self.pins[name] if pin_name not in outputs]
            missing = [net_name for net_name in inputs if net_name not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = 1 + max((memo[net_name] for net_name in inputs), default=0)
            stack.pop()
        return memo[net]

