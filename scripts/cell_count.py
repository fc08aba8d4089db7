import re
import sys

netlist, liberty, *macros = sys.argv[1:]

areas = {}
name = None
for line in open(liberty):
    found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
    if found:
        name = found.group(1)
    found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
    if found and name and name not in areas:
        areas[name] = float(found.group(1))

# buffers and ties only drive, and placement builds them anew
drivers = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|conb|dlygate|clkdlybuf)")
physical = re.compile(r"sky130_fd_sc_hd__(tap|fill|decap|diode)")
registers = re.compile(r"sky130_fd_sc_hd__s?e?df")
total = logic = flops = macro_count = 0
area = macro_area = 0.0
for line in open(netlist):
    found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)", line)
    if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    cell = found.group(1)
    if cell in macros:
        macro_count += 1
        continue
    if cell not in areas or physical.match(cell):
        continue
    total += 1
    area += areas[cell]
    logic += not drivers.match(cell)
    flops += bool(registers.match(cell))
print(f"cells {total}")
print(f"logic_cells {logic}")
print(f"registers {flops}")
print(f"cell_area_um2 {area:.0f}")
print(f"macros {macro_count}")
