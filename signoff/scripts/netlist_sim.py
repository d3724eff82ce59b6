"""Netlist reading and cell models for simulation"""

import os
import re
from pathlib import Path

FLAVORS = ("R", "L", "SL")
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MEMORIES = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")

TOKEN = re.compile(
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>\S)",
    re.S,
)


class NetlistError(Exception):
    pass


def platform_dir():
    if "FLOW_HOME" not in os.environ:
        raise NetlistError("FLOW_HOME is not set")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        if kind == "escaped":
            yield "name", match.group("escaped")
        else:
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(number):
    match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.+)", number)
    if match is None:
        return [f"1'b{int(number) & 1}"]
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Parser:
    """Structural Verilog as netlist writers produce it"""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("the netlist ends early")
        if value is not None and item[1] != value:
            raise NetlistError(f"expected '{value}' and found '{item[1]}'")
        self.position += 1
        return item[1]

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expand(self, module, name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    # Bits of a connection, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind != "name":
            return []
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.expand(module, name)

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.take() != "module":
                continue
            module = Module(self.take())
            modules[module.name] = module
            if self.peek()[1] == "(":
                self.take()
                while self.peek()[1] != ")":
                    item = self.take()
                    if item != ",":
                        module.ports.append(item)
                self.take(")")
            self.take(";")
            self.body(module)
        return modules

    def body(self, module):
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
                continue
            if keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
                continue
            self.instance(module, keyword)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                item = self.take()
                depth += item == "("
                depth -= item == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"{path} can't be read ({error.strerror})")
    return Parser(text).parse()


# Port directions of the kit's cells, from their models
def model_directions(files):
    directions = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


def kit_models(work_dir, delayed_outputs):
    """Copies of the kit's models for each flavor, in the work folder.

    The kit ships models of its RVT cells only, and the other flavors share
    their function, so each copy renames the modules. With delayed_outputs the
    registers' outputs change 10 ps after the clock, so that a clock tree that
    the models pass in zero time cannot race the data."""
    source = platform_dir() / "verilog" / "stdcell"
    models = Path(work_dir) / "models"
    models.mkdir(parents=True, exist_ok=True)
    files = []
    for group in KIT_GROUPS + ("empty",):
        found = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")) if group != "empty" else [source / "empty.v"]
        if len(found) != 1 or not found[0].is_file():
            raise NetlistError(f"the kit's model of the {group} cells is missing in {source}")
        text = found[0].read_text()
        if group == "SEQ" and delayed_outputs:
            text = re.sub(r"^(\s*buf)\s+\((QN?,)", r"\1 #0.01 (\2", text, flags=re.M)
        for flavor in FLAVORS:
            copy = models / f"{group}_{flavor}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            files.append(copy)
    return files


def memory_stubs(work_dir, memories=MEMORIES):
    """Models of the memories with their LEF's pins and outputs held at 0"""
    stub = Path(work_dir) / "models" / "memory_stubs.v"
    stub.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    for memory in memories:
        lef = platform_dir() / "lef" / f"{memory}.lef"
        if not lef.is_file():
            raise NetlistError(f"{lef} is missing")
        widths = {}
        directions = {}
        order = []
        for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", lef.read_text(), re.M):
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            if base not in widths:
                order.append(base)
                widths[base] = None
            if bit is not None:
                widths[base] = max(widths[base] or 0, bit)
            directions[base] = direction.lower()
        lines.append(f"module {memory} ({', '.join(order)});")
        for base in order:
            span = f"[{widths[base]}:0] " if widths[base] is not None else ""
            lines.append(f"  {directions[base]} {span}{base};")
            if directions[base] == "output":
                lines.append(f"  assign {base} = '0;")
        lines.append("endmodule")
        lines.append("")
    stub.write_text("\n".join(lines))
    return stub
