import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--value", type=int, choices=(0, 1), default=0)
parser.add_argument("register")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()
register, source, target = args.register, args.netlist, args.output
text = open(source).read()

# the flop instance, named after the register with synthesis's type suffix
name = re.escape(register)
instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?" + name + r"(\$\S*)?\s*\((.*?)\);\n", re.M | re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"{register}: {len(found)} flops in {source}, not exactly one")
flop = found[0]
q_pin = re.search(r"\.Q\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", flop.group(3))
if q_pin is None:
    sys.exit(f"{register}: flop {flop.group(1)} has no Q net")
net = q_pin.group(1).strip()

# the Q net keeps its loads, driven from a tie cell
tie_name = "tie_" + re.sub(r"\W", "_", register)
tie_pin = "HI" if args.value else "LO"
tie = f" sky130_fd_sc_hd__conb_1 {tie_name} (.{tie_pin}({net} ));\n"
text = text[:flop.start()] + tie + text[flop.end():]
open(target, "w").write(text)
print(f"tie: {register} ({flop.group(1)}) removed, {net} tied to {args.value}")
