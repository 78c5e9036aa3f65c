import re
import sys

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*;$", re.S)
NET = rf"{IDENTIFIER}(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+"
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NET}|\{{[^}}]*\}})?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+);$", re.S)
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER}(?:\[\d+\])?)\s*=\s*({IDENTIFIER}(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)\s*;$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


# OUTPUT PINS BY CELL
def output_pins(model_files):
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]+\]\s*)?([^;)]*)", line)
                if match and module:
                    names = (name.strip() for name in match.group(1).split(","))
                    outputs[module].update(name for name in names if re.fullmatch(r"\w+", name))
                if re.match(r"^\s*endmodule", line):
                    module = None
    return outputs


# FLAT NETLIST
class Netlist:

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = []
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        for match in STATEMENT.finditer(text):
            statement = match.group(0)
            head = statement.lstrip().split(None, 1)[0] if statement.strip() else ""
            if head in ("input", "output", "inout"):
                declared = DECLARATION.match(statement)
                if not declared:
                    sys.exit(f"{path}: cannot read {statement.strip()[:120]}")
                for name in declared.group(4).split(","):
                    name = name.strip()
                    if declared.group(2) is None:
                        self.ports[name] = (declared.group(1), None)
                    else:
                        self.ports[name] = (declared.group(1), (int(declared.group(2)), int(declared.group(3))))
                continue
            if head == "assign":
                assigned = ASSIGN.match(statement)
                if not assigned:
                    sys.exit(f"{path}: cannot read {statement.strip()[:120]}")
                self.aliases[assigned.group(1).strip()] = assigned.group(2).strip()
                continue
            if head in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                sys.exit(f"{path}: cannot read {statement.strip()[:120]}")
            pins = {}
            for pin, net in CONNECTION.findall(instance.group(3)):
                if net.startswith("{"):
                    pins[pin] = [bit.strip() for bit in re.findall(NET, net[1:-1])]
                elif net:
                    pins[pin] = net.strip()
            self.instances.append((instance.group(1).strip(), instance.group(2).strip(), pins))

    def port_bits(self, name):
        direction, bounds = self.ports[name]
        if bounds is None:
            return [name]
        high, low = bounds
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    # Input ports drive their own nets.
    def drivers(self, outputs):
        driven = {}
        for name, (direction, _) in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    driven[bit] = ("port", bit, None)
        for number, (cell, name, pins) in enumerate(self.instances):
            if cell not in outputs:
                sys.exit(f"{self.path}: no model for cell {cell} ({name})")
            for pin, nets in pins.items():
                if pin not in outputs[cell]:
                    continue
                for net in nets if isinstance(nets, list) else [nets]:
                    if net in driven:
                        sys.exit(f"{self.path}: net {net} has two drivers, {driven[net][1]} and {name}")
                    driven[net] = ("cell", number, pin)
        for target, source in self.aliases.items():
            driven[target] = ("alias", source, None)
        return driven
