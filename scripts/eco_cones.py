#!/usr/bin/env python3
"""Edits that carry changed registers' fan-in cones from a patched synthesized
netlist into a routed netlist, written as Tcl for the change script."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="synthesized netlist of the patched RTL")
parser.add_argument("base", help="routed netlist of the base")
parser.add_argument("cones", help="changed end points, one 'INSTANCE PIN [new ANCHOR]' or 'INSTANCE removed' a line")
parser.add_argument("liberty", nargs="+", help="cell and macro views, for pin directions")
parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
parser.add_argument("--removed", action="append", default=[], help="register pattern the patch removes")
args = parser.parse_args()


def fail(message):
    print(f"cones: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# pin directions and kinds of every cell
directions = defaultdict(dict)
sequential = set()
for path in args.liberty:
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
            sequential.add(name)
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
            directions[name][pin.group(1)] = pin.group(2)
        for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', body):
            directions[name][bus.group(1)] = bus.group(2)
if not directions:
    fail("no cells in the views")


def glob(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def plain(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.masters = {}
        self.pins = {}
        self.ports = set()
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("module", "endmodule", "wire", "reg"):
                continue
            if word in ("input", "output", "inout"):
                body = statement.split(None, 1)[1]
                body = re.sub(r"\[\d+:\d+\]", "", body)
                for name in body.split(","):
                    self.ports.add(plain(name))
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[plain(left)] = plain(right)
                continue
            if statement.startswith("endmodule"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, body = match.groups()
            name = plain(name)
            self.masters[name] = master
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                net = plain(pin.group(2))
                if net:
                    connections[pin.group(1)] = net
            self.pins[name] = connections
        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            master = self.masters[name]
            if master not in directions:
                if connections:
                    fail(f"no view of {master} ({name})")
                continue
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def family(self, name):
        family = re.sub(r"_\d+$", "", self.masters[name])
        return {"sky130_fd_sc_hd__clkinv": "sky130_fd_sc_hd__inv", "sky130_fd_sc_hd__clkinvlp": "sky130_fd_sc_hd__inv"}.get(family, family)

    def is_buffer(self, name):
        return re.search(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", self.masters[name]) is not None

    def is_sequential(self, name):
        master = self.masters[name]
        return master in sequential or not master.startswith("sky130_fd_sc_hd__")

    def output(self, name):
        outs = [net for pin, net in self.pins[name].items() if directions[self.masters[name]].get(pin) == "output"]
        return outs


patched = Netlist(args.patched)
base = Netlist(args.base)

# register names on both sides
patched_registers = defaultdict(list)
for name in patched.masters:
    if patched.is_sequential(name):
        patched_registers[register_name(name)].append(name)
base_registers = defaultdict(list)
for name in base.masters:
    if base.is_sequential(name):
        base_registers[register_name(name)].append(name)


def base_register(name):
    found = base_registers.get(register_name(name), [])
    if len(found) != 1:
        return None
    return found[0]


# a base net is named by its driver, or by its port; buffers are looked through
def base_root(net):
    seen = 0
    while True:
        net = base.alias.get(net, net)
        driver = base.driver.get(net)
        if driver is None:
            if net in base.ports or re.sub(r"\[\d+\]$", "", net) in base.ports:
                return ("port", net)
            return None
        instance, pin = driver
        if base.is_buffer(instance):
            inputs = [n for p, n in base.pins[instance].items() if directions[base.masters[instance]].get(p) == "input"]
            net = inputs[0]
            seen += 1
            if seen > 100:
                fail(f"buffer loop at {net}")
            continue
        return ("pin", instance, pin)


def root_net(reference):
    if reference[0] == "port":
        return reference[1]
    instance, pin = reference[1], reference[2]
    return base.pins[instance][pin]


# the base's gates by function and inputs, for reuse
index = {}
for name in base.masters:
    if base.is_sequential(name) or base.is_buffer(name):
        continue
    master = base.masters[name]
    inputs = []
    outputs = []
    for pin, net in sorted(base.pins[name].items()):
        direction = directions[master].get(pin)
        if direction == "input":
            root = base_root(net)
            if root is None:
                break
            inputs.append((pin, root))
        elif direction == "output":
            outputs.append(pin)
    else:
        if len(outputs) == 1 and inputs:
            index.setdefault((base.family(name), tuple(inputs)), ("pin", name, outputs[0]))

# changed end points
entries = []
for line in open(args.cones):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    words = line.split()
    pattern, pin = words[0], words[1]
    if pin == "removed":
        args.removed.append(pattern)
        continue
    anchor = None
    if len(words) > 2:
        if words[2] != "new" or len(words) != 4:
            fail(f"cones line not understood: {line}")
        anchor = words[3]
    matched = sorted(name for name in patched.masters if glob(register_name(name), pattern))
    if not matched:
        fail(f"no patched instance matches {pattern}")
    for name in matched:
        entries.append((name, pin, anchor))

lines = []
mapped = {}
created = {}
counts = defaultdict(int)


def tcl_reference(reference):
    if reference[0] == "port":
        return f"{{port {{{reference[1]}}}}}"
    if reference[0] == "new":
        return f"{{new {{{reference[1]}}}}}"
    return f"{{pin {{{reference[1]}}} {reference[2]}}}"


def map_net(net, depth=0):
    """The base or new net that carries what the patched net carries."""
    net = patched.alias.get(net, net)
    if net in mapped:
        return mapped[net]
    if depth > 400:
        fail(f"cone too deep at {net}")
    if net in ("1'b0", "1'b1") or re.match(r"\d+'[bh]", net):
        fail(f"constant {net} in a cone")
    driver = patched.driver.get(net)
    if driver is None:
        if net in patched.ports or re.sub(r"\[\d+\]$", "", net) in patched.ports:
            result = ("port", net)
            mapped[net] = result
            return result
        fail(f"patched net {net} has no driver")
    instance, pin = driver
    if patched.is_sequential(instance):
        other = base_register(instance)
        if other is None:
            if instance in [entry[0] for entry in entries]:
                result = ("new", register_name(instance))
                created[net] = result
                mapped[net] = result
                return result
            fail(f"register {instance} is not in the base")
        if pin not in base.pins[other]:
            fail(f"base register {other} has no {pin}")
        result = base_root(base.pins[other][pin])
        if result is None:
            fail(f"base register {other} drives no net on {pin}")
        mapped[net] = result
        return result
    if patched.is_buffer(instance):
        inputs = [n for p, n in patched.pins[instance].items() if directions[patched.masters[instance]].get(p) == "input"]
        result = map_net(inputs[0], depth + 1)
        mapped[net] = result
        return result
    master = patched.masters[instance]
    inputs = []
    for input_pin, input_net in sorted(patched.pins[instance].items()):
        if directions[master].get(input_pin) == "input":
            inputs.append((input_pin, map_net(input_net, depth + 1)))
    key = (patched.family(instance), tuple(inputs))
    if key in index and len(patched.output(instance)) == 1:
        counts["reused"] += 1
        result = index[key]
        mapped[net] = result
        return result
    counts["added"] += 1
    number = counts["added"]
    new_net = f"{args.prefix}_n{number}"
    pins = " ".join(f"{p} {tcl_reference(r)}" for p, r in inputs)
    lines.append(f"cone_cell {master} {args.prefix}_g{number} {pin} {new_net} {{{pins}}}")
    result = ("new", new_net)
    mapped[net] = result
    if len(patched.output(instance)) != 1:
        fail(f"{instance} has more than one output")
    key_new = (patched.family(instance), tuple(inputs))
    index[key_new] = result
    return result


for name, pin, anchor in entries:
    net = patched.pins[name].get(pin)
    if net is None:
        fail(f"{name} has no net on {pin}")
    source = map_net(net)
    if anchor is None:
        other = base_register(name) if patched.is_sequential(name) else (name if name in base.masters else None)
        if other is None:
            fail(f"{name} is not in the base")
        lines.append(f"cone_end {{{other}}} {pin} {tcl_reference(source)}")
        counts["end points"] += 1
    else:
        if base_register(name) is not None:
            fail(f"{name} is marked new but the base has it")
        q_pin = [p for p, n in patched.pins[name].items() if directions[patched.masters[name]].get(p) == "output"][0]
        q_net = patched.pins[name][q_pin]
        target = mapped.get(q_net)
        if target is None:
            target = ("new", register_name(name))
            created[q_net] = target
            mapped[q_net] = target
        other = base_register(anchor)
        if other is None:
            fail(f"anchor {anchor} is not one base register")
        lines.append(f"cone_flop {patched.masters[name]} {{{name}}} {pin} {tcl_reference(source)} "
                     f"{q_pin} {{{target[1]}}} {{{other}}}")
        counts["new registers"] += 1

# registers that only the base has must be the ones the patch removes
only_base = sorted(set(base_registers) - set(patched_registers))
expected = [name for name in only_base if any(glob(name, pattern) for pattern in args.removed)]
if only_base != expected:
    fail(f"registers gone that no --removed names: {[n for n in only_base if n not in expected][:10]}")
for name in only_base:
    for instance in base_registers[name]:
        lines.append(f"cone_remove {{{instance}}}")
        counts["removed registers"] += 1
only_patched = sorted(set(patched_registers) - set(base_registers))
new_names = sorted(register_name(name) for name, pin, anchor in entries if anchor is not None)
if only_patched != new_names:
    fail(f"new registers {only_patched} against those marked new {new_names}")

for name, value in sorted(counts.items()):
    print(f"cones: {name} {value}", file=sys.stderr)
print("\n".join(lines))
