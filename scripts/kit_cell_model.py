import argparse
import re
import sys

# functional models of kit cells, copied out of the kit's Verilog at run time
parser = argparse.ArgumentParser()
parser.add_argument("kit_verilog")
parser.add_argument("output")
parser.add_argument("cells", nargs="+")
args = parser.parse_args()
text = open(args.kit_verilog).read()

models = []
for cell in args.cells:
    guard = f"SKY130_FD_SC_HD__{cell.upper()}_FUNCTIONAL_V"
    block = re.search(r"`ifndef " + guard + r"\n(.*?)`endif\s*//\s*" + guard, text, re.S)
    if block is None:
        sys.exit(f"{cell}: no functional model in {args.kit_verilog}")
    module = re.search(r"^module sky130_fd_sc_hd__" + cell + r"\b.*?^endmodule\n", block.group(1), re.M | re.S)
    if module is None:
        sys.exit(f"{cell}: functional block holds no module")
    models.append(module.group(0))
open(args.output, "w").write("\n".join(models))
print(f"kit models: {' '.join(args.cells)}")
