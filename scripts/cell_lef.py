"""Run-time copy of the kit's cell LEF with contacts that its layouts hold
and its abstracts leave out.

The set flops (sdfstp_1, _2 and _4) have a contact under the li1 port of
SET_B that the LEF does not show. The router can then drop its own contact
beside it, and the two merge into one longer than the contact rule allows.
Each such contact is added to the cell's obstructions.

    python3 scripts/cell_lef.py KIT.lef OUT.lef
"""
import re
import sys

source, target = sys.argv[1:]
hidden = {
    f"sky130_fd_sc_hd__sdfstp_{size}": ["6.640000 1.445000 6.810000 1.615000"] for size in (1, 2, 4)
}

text = open(source).read()
for cell, rects in hidden.items():
    found = re.search(rf"^MACRO {cell}\n.*?^END {cell}\n", text, re.M | re.S)
    if not found:
        sys.exit(f"cell-lef: FAIL no macro {cell}")
    body = found.group(0)
    obstruction = re.search(r"^  OBS\n.*?^    LAYER mcon ;\n", body, re.M | re.S)
    if not obstruction:
        sys.exit(f"cell-lef: FAIL no contact obstruction in {cell}")
    added = "".join(f"      RECT {rect} ;\n" for rect in rects)
    body = body[:obstruction.end()] + added + body[obstruction.end():]
    text = text[:found.start()] + body + text[found.end():]
    print(f"cell-lef: {cell} gains {len(rects)} contact obstruction")
open(target, "w").write(text)
