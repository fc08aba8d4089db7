import argparse
import re
import sys

# The K lanes' in-row code registers are read through a clamp to 16: bit 4
# passes, bits 0 to 3 are cleared while bit 4 is set. Every load of the Q net
# (the loop, the late change's cells, the scan chain) sees the clamped code.
parser = argparse.ArgumentParser()
parser.add_argument("--colorant", type=int, default=3)
parser.add_argument("--lanes", type=int, default=4)
parser.add_argument("netlist")
parser.add_argument("output")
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
    return found[0], q_pin


cells = []
wires = []
for lane in range(args.lanes):
    prefix = f"u_colorant_{args.colorant}.gen_four_rows.gen_lane[{lane}].u_lane.gen_slot[0].weight_active"
    raw = [f"k_code_raw_{lane}_{bit}" for bit in range(5)]
    for bit in range(5):
        flop, q_pin = flop_q(f"{prefix}[{bit}]")
        net = q_pin.group(1).strip()
        body = flop.group(0)
        start, end = flop.start(3) - flop.start() + q_pin.start(1), flop.start(3) - flop.start() + q_pin.end(1)
        text = text[:flop.start()] + body[:start] + raw[bit] + " " + body[end:] + text[flop.end():]
        wires.append(f" wire {raw[bit]};\n")
        if bit == 4:
            cells.append(f" sky130_fd_sc_hd__buf_1 k_code_clamp_{lane}_4 (.A({raw[4]}), .X({net} ));\n")
        else:
            cells.append(f" sky130_fd_sc_hd__and2b_1 k_code_clamp_{lane}_{bit} (.A_N({raw[4]}), .B({raw[bit]}), .X({net} ));\n")

top = re.search(r"^module\s+hpv_top\b.*?;\n", text, re.M | re.S)
tail = text.rfind("endmodule")
if top is None or tail < 0:
    sys.exit(f"{args.netlist}: no module hpv_top")
text = text[:top.end()] + "".join(wires) + text[top.end():tail] + "".join(cells) + text[tail:]
open(args.output, "w").write(text)
print(f"clamp: {len(cells)} code bits of colorant {args.colorant} read through the clamp to 16")
