#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1
HELD_LOW = {"scan_en", "scan_mode"}


# LIBERTY
def read_liberty(paths):
    """Output functions of the combinational cells, and the pins of flops and clock gates."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"outputs": {}, "kind": "logic"}
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            elif re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
                cell["next"] = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body).group(1)
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                if re.search(r"direction\s*:\s*output", pin_body):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = {}
    for direction, body in re.findall(r"\b(input|output)\s+(?:wire\s+)?([^;]+);", text):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
        names = (width.group(3) if width else body).replace(",", " ").split()
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", text))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text[text.index(";"):]):
        if master in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(item) for item in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return module, ports, {clean(key): clean(value) for key, value in assigns.items()}, instances


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def pattern_of(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERN_BITS // 8)
    return int.from_bytes(digest, "little")


# EVALUATION
class Design:
    def __init__(self, path, library):
        self.module, self.ports, self.assigns, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net and re.sub(r"\[\d+\]$", "", pin) in cell["outputs"]:
                    self.driver[net] = (name, pin)
        self.values = {}

    def apply_patch(self, path):
        """Gates in terms of this netlist's nets, and the pins and sinks that they take over."""
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 4:
                name, master = words[1], words[2]
                cell = self.library.get(master)
                if cell is None or cell["kind"] != "logic":
                    sys.exit(f"{path}:{number}: {master} is no combinational cell")
                pins = dict(word.split("=", 1) for word in words[3:])
                output = next(iter(cell["outputs"]))
                pins[output] = name
                self.instances[f"eco_{name}"] = (master, pins)
                self.driver[name] = (f"eco_{name}", output)
            elif words[0] == "sinks" and len(words) == 3:
                old, new = words[1], words[2]
                moved = 0
                for instance, (master, pins) in self.instances.items():
                    outputs = self.library.get(master, {"outputs": {}})["outputs"]
                    for pin, net in pins.items():
                        if net == old and pin not in outputs and not instance.startswith("eco_"):
                            pins[pin] = new
                            moved += 1
                if moved == 0:
                    sys.exit(f"{path}:{number}: net {old} has no sinks")
            elif words[0] == "pin" and len(words) == 4:
                instance, pin, net = words[1], words[2], words[3]
                if instance not in self.instances or pin not in self.instances[instance][1]:
                    sys.exit(f"{path}:{number}: no pin {instance}/{pin}")
                self.instances[instance][1][pin] = net
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source is None:
                stack.pop()
                continue
            missing = [item for item in source if item not in self.values]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"loop through {current}")
                stack.extend(missing)
                continue
            self.values[current] = self.compute(current)
            stack.pop()
        return self.values[net]

    def source(self, net):
        """Nets that the value of this one needs, or None once it is set."""
        if net in ("1'b0", "1'b1") or net == "":
            self.values[net] = MASK if net == "1'b1" else 0
            return None
        if net in self.assigns:
            return [self.assigns[net]]
        if net in self.driver:
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            cell = self.library[master]
            if cell["kind"] == "logic":
                return [pins[name] for name in re.findall(r"\b([A-Za-z_]\w*)\b", cell["outputs"][pin]) if name in pins]
            self.values[net] = self.state_output(instance, master, pin)
            return None
        base = re.sub(r"\[\d+\]$", "", net)
        if self.ports.get(net) == "input" or self.ports.get(base) == "input":
            self.values[net] = 0 if base in HELD_LOW else pattern_of(f"port:{net}")
            return None
        if net in self.ports or any(net == right for right in self.assigns.values()):
            self.values[net] = pattern_of(f"port:{net}")
            return None
        sys.exit(f"net {net} has no driver")

    def compute(self, net):
        if net in self.assigns:
            return self.values[self.assigns[net]]
        instance, pin = self.driver[net]
        master, pins = self.instances[instance]
        function = self.library[master]["outputs"][pin]
        values = {name: self.values[pins[name]] for name in re.findall(r"\b([A-Za-z_]\w*)\b", function) if name in pins}
        return eval(python_expression(function), {}, {"pins": values}) & MASK

    def state_output(self, instance, master, pin):
        cell = self.library[master]
        if cell["kind"] == "flop":
            state = pattern_of(f"reg:{register_name(instance)}")
            return state if "N" not in pin[1:] else ~state & MASK
        if cell["kind"] == "gate":
            return 0
        return pattern_of(f"macro:{instance}/{pin}")

    def enable_of(self, clock_net, depth=0):
        """Product of the clock gates' enables between a clock pin and the clock port."""
        if depth > 20 or clock_net not in self.driver:
            return MASK
        instance, pin = self.driver[clock_net]
        master, pins = self.instances[instance]
        cell = self.library[master]
        if cell["kind"] == "gate":
            enable = self.value(pins["ENA"]) | self.value(pins.get("SE", "1'b0"))
            return enable & self.enable_of(pins["CLK"], depth + 1)
        if cell["kind"] == "logic" and len(pins) == 2:
            source = next(net for name, net in pins.items() if name != pin)
            return self.enable_of(source, depth + 1)
        return MASK

    def points(self):
        """Next state of every register, the inputs of every macro, and every output port."""
        points = {}
        for name, (master, pins) in sorted(self.instances.items()):
            cell = self.library.get(master)
            if cell is None or name.startswith("spare_"):
                continue
            if cell["kind"] == "flop":
                state = pattern_of(f"reg:{register_name(name)}")
                data = self.value(pins["D"])
                enable = self.enable_of(pins["CLK"])
                points[f"register {register_name(name)}"] = (data & enable) | (state & ~enable & MASK)
            elif cell["kind"] == "macro":
                for pin, net in pins.items():
                    if re.sub(r"\[\d+\]$", "", pin) not in cell["outputs"]:
                        points[f"macro input {name}/{pin}"] = self.value(net)
        for port, direction in self.ports.items():
            if direction == "output":
                points[f"output {port}"] = self.value(port)
        return points


def main():
    parser = argparse.ArgumentParser(
        description="Compares the next-state functions of two netlists on random patterns, by register name.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", nargs="+", default=[], help="logic patches applied in turn to the base before the comparison")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    for name, cell in library.items():
        if cell["kind"] == "logic" and any(function is None for function in cell["outputs"].values()):
            cell["kind"] = "macro"
    base = Design(arguments.base, library)
    changed = Design(arguments.changed, library)
    for patch in arguments.patch:
        base.apply_patch(patch)

    base_points = base.points()
    changed_points = changed.points()
    only_base = sorted(set(base_points) - set(changed_points))
    only_changed = sorted(set(changed_points) - set(base_points))
    different = sorted(point for point in set(base_points) & set(changed_points)
                       if base_points[point] != changed_points[point])

    lines = [f"base {arguments.base}", f"changed {arguments.changed}"]
    lines += [f"patch {patch}" for patch in arguments.patch]
    lines.append(f"{len(base_points)} points in the base, {len(changed_points)} in the changed netlist, "
                 f"{PATTERN_BITS} random patterns")
    lines += [f"only in the base: {point}" for point in only_base]
    lines += [f"only in the changed netlist: {point}" for point in only_changed]
    lines += [f"differs: {point}" for point in different]
    failed = only_base or only_changed or different
    lines.append(f"eco-cones: {'DIFFERENT' if failed else 'EQUAL'}, {len(different)} points differ, "
                 f"{len(only_base) + len(only_changed)} unmatched")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
