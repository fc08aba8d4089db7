import argparse
import re
import sys

# A broken copy for the checks: one flop reset to 0 becomes the kit's flop
# set to 1 by the same pin, so the reset loads a 1.
parser = argparse.ArgumentParser()
parser.add_argument("register")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()
text = open(args.netlist).read()

name = re.escape(args.register)
instance = re.compile(r"^(\s*)sky130_fd_sc_hd__(s?df)rtp_(\d)(\s+\\?" + name + r"(\$\S*)?\s*\()(.*?\);\n)", re.M | re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"{args.register}: {len(found)} flops reset to 0 in {args.netlist}, not exactly one")
flop = found[0]
pins = flop.group(6).replace(".RESET_B(", ".SET_B(")
if pins == flop.group(6):
    sys.exit(f"{args.register}: no RESET_B pin")
cell = f"{flop.group(1)}sky130_fd_sc_hd__{flop.group(2)}stp_{flop.group(3)}{flop.group(4)}{pins}"
open(args.output, "w").write(text[:flop.start()] + cell + text[flop.end():])
print(f"preset: {args.register} is set to 1 by the reset")
