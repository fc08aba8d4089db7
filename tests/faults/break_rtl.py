#!/usr/bin/env python3
"""Write a broken copy of the RTL: break_rtl.py CASES NAME SOURCE_DIR OUT_DIR."""
import json
import shutil
import sys
from pathlib import Path

# one lane instance alone carries a lane fault, picked by parameters added to the copy
LANE_PLUMBING = [
    ("hpv_ed_lane.v",
     "module hpv_ed_lane #(parameter ROWS = 1, parameter IN_ROW_CARRY = 0)",
     "module hpv_ed_lane #(parameter ROWS = 1, parameter IN_ROW_CARRY = 0, parameter BROKEN = 0)"),
    ("hpv_ed_colorant.v",
     "module hpv_ed_colorant #(parameter ROWS_IN_FLIGHT = 4, parameter IN_ROW_CARRY = 0)",
     "module hpv_ed_colorant #(parameter ROWS_IN_FLIGHT = 4, parameter IN_ROW_CARRY = 0, parameter BROKEN_LANE = -1)"),
    ("hpv_ed_colorant.v",
     "hpv_ed_lane #(.IN_ROW_CARRY(IN_ROW_CARRY)) u_lane (",
     "hpv_ed_lane #(.IN_ROW_CARRY(IN_ROW_CARRY), .BROKEN(r == BROKEN_LANE)) u_lane ("),
]


def replace_once(path, find, replace):
    text = path.read_text()
    count = text.count(find)
    if count != 1:
        sys.exit(f"break_rtl: {path.name}: the text to change occurs {count} times: {find!r}")
    path.write_text(text.replace(find, replace))


def main():
    cases, name, source, out = sys.argv[1], sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
    case = next((c for c in json.load(open(cases)) if c["name"] == name), None)
    if case is None:
        sys.exit(f"break_rtl: no case named {name}")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)
    edits = [(e["file"], e["find"], e["replace"]) for e in case["edits"]]
    if "lane" in case:
        colorant, lane = case["lane"]
        edits = LANE_PLUMBING + [
            ("hpv_top.v", f"  ) u_colorant_{colorant} (", f"    , .BROKEN_LANE ({lane})\n  ) u_colorant_{colorant} ("),
        ] + edits
    for file, find, replace in edits:
        replace_once(out / file, find, replace)
    print(f"{name}: {case['mutant']}")


main()
