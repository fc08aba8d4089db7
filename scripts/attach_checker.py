import argparse
import re
import sys

# A checker instance is added inside a flat netlist's top, its ports tied to
# top-level nets (@name), to the Q nets of named registers or to the nets on
# instance pins (instance/pin), most significant bit first.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("checker")
parser.add_argument("ports", nargs="+", help="PORT=@net or PORT=item,item,... with items register or instance/pin")
args = parser.parse_args()
text = open(args.netlist).read()


def flop_q(register):
    name = re.escape(register)
    instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?" + name + r"(\$\S*)?\s*\((.*?)\);\n", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"{register}: {len(found)} flops in {args.netlist}, not exactly one")
    q_pin = re.search(r"\.Q\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", found[0].group(3))
    if q_pin is None:
        sys.exit(f"{register}: flop {found[0].group(1)} has no Q net")
    net = q_pin.group(1).strip()
    return net + " " if net.startswith("\\") else net


def pin_net(item):
    name, pin = item.rsplit("/", 1)
    instance = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);\n", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"{name}: {len(found)} instances in {args.netlist}, not exactly one")
    net = re.search(r"\." + re.escape(pin) + r"\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", found[0].group(1))
    if net is None:
        sys.exit(f"{name}: no net on pin {pin}")
    net = net.group(1).strip()
    return net + " " if net.startswith("\\") else net


connections = []
for port in args.ports:
    name, _, value = port.partition("=")
    if value.startswith("@"):
        nets = [value[1:]]
    else:
        nets = [pin_net(item) if "/" in item else flop_q(item) for item in value.split(",")]
    connections.append(f".{name}({{{', '.join(nets)}}})")

tail = text.rfind("endmodule")
if tail < 0:
    sys.exit(f"{args.netlist}: no endmodule")
instance = f" {args.checker} u_{args.checker} ({', '.join(connections)});\n"
open(args.output, "w").write(text[:tail] + instance + text[tail:])
print(f"checker: {args.checker} with {len(connections)} ports")
