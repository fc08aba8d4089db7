#!/usr/bin/env python3
"""Write a copy of the RTL with every fault of tests/cases/bench_faults_switched.json built in, each switched on at run
time by +fault=NAME, and list the faults with the run that must catch each."""
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
out = Path(sys.argv[1])
faults = json.loads((root / "tests/cases/bench_faults_switched.json").read_text())

# the faults are built into the fixed RTL, the frozen RTL with the counter patch
shutil.rmtree(out / "rtl", ignore_errors=True)
shutil.copytree(root / "rtl", out / "rtl")
subprocess.run(["patch", "-s", "-p1", "-d", str(out)], stdin=open(root / "eco/counts.patch"), check=True)
declared = {}
for fault in faults:
    signal = "fault_" + fault["name"]
    for change in fault["changes"]:
        path = out / change["file"]
        text = path.read_text()
        old = change["old"]
        new = change["new"].replace("FAULTY", "\0").replace("FAULT", signal).replace("\0", "FAULTY")
        if text.count(old) != 1:
            if text.count(new) == 1 and "FAULTY" in new:
                continue
            sys.exit(f"faults: {fault['name']}: the text to change occurs {text.count(old)} times in {change['file']}")
        text = text.replace(old, new)
        if signal in new:
            declared.setdefault(change["file"], set()).add(signal)
        path.write_text(text)

# each switch is read from the plusargs in the module that uses it, and FAULTY marks the one instance to break
for name, signals in declared.items():
    path = out / name
    text = path.read_text()
    match = re.search(r"module \w+\s*(#\((?:.|\n)*?\))?\s*\((?:.|\n)*?\);\n", text)
    lines = "".join(f"  reg {s};\n  initial {s} = $test$plusargs(\"fault={s[6:]}\");\n" for s in sorted(signals))
    text = text[:match.end()] + lines + text[match.end():]
    if "FAULTY" in text and "parameter FAULTY" not in text:
        if match.group(1):
            text = text.replace(match.group(1), "#(\n  parameter FAULTY = 0," + match.group(1)[2:], 1)
        else:
            text = re.sub(r"module (\w+) \(", r"module \1 #(parameter FAULTY = 0) (", text, count=1)
    path.write_text(text)

for fault in faults:
    print(fault["name"], fault["run"])
