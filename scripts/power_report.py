"""Break a sign-off run's power into groups.

Reads the run's per-instance power table (power/instances.tsv), the
workload's activity (activity/activity.tcl) and the routed netlist, and
prints the power of the clock network by cell and level, the clock gates,
the flip-flops by gated group with each group's enable duty and data
activity, the combinational logic by unit, and the SRAMs with their port
activity.

    python3 scripts/power_report.py SIGNOFF_DIR NETLIST [CLOCK_PORT ...]

It stops with an error on a line it cannot read, a missing file or
section, or an instance of the netlist that the power table does not have.
"""
import collections
import json
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: power_report.py SIGNOFF_DIR NETLIST [CLOCK_PORT ...]")
run, netlist_file = sys.argv[1], sys.argv[2]
clock_ports = sys.argv[3:] or ["clk", "ahb_hclk"]
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PREFIX = "sky130_fd_sc_hd__"


def fail(text):
    sys.exit(f"power-report: FAIL {text}")


# power table of every instance, in watts
power = {}
with open(f"{run}/power/instances.tsv") as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"power table header {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"power table line {number}: {line.strip()}")
        try:
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"power table line {number}: {line.strip()}")
if not power:
    fail("power table is empty")

# workload activity: toggles a second and share of time high, per pin
activity = {}
pattern = re.compile(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$')
with open(f"{run}/activity/activity.tcl") as annotate:
    # the table ends in the loop that applies it, five lines
    for number, line in enumerate(annotate, 1):
        if line.startswith("foreach {objects setter}"):
            rest = annotate.read().split("\n")
            if len([r for r in rest if r.strip()]) != 5 or rest[-2].strip() != "}":
                fail(f"activity line {number}: unexpected end of the table")
            break
        found = pattern.match(line.strip())
        if not found:
            fail(f"activity line {number}: {line.strip()}")
        key = re.sub(r"\\(.)", r"\1", found.group(1))
        activity[key] = (float(found.group(2)), float(found.group(3)))
if not activity:
    fail("activity is empty")

# the routed netlist: cell and pin-to-net map of each instance
instances = {}
name = None
with open(netlist_file) as text:
    body = text.read()
for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
    cell, inst, pins = found.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"):
        continue
    inst = inst.lstrip("\\")
    connections = {}
    for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
        connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
    instances[inst] = (cell, connections)
if not instances:
    fail(f"no instances read from {netlist_file}")

missing = [i for i, (cell, _) in instances.items() if i not in power and not re.search(r"(tap|fill|decap)", cell)]
if missing:
    fail(f"{len(missing)} instances without power, such as {missing[0]}")

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
loads = collections.defaultdict(list)
for inst, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if cell == SRAM:
            if pin.startswith("dout"):
                continue
        elif pin in OUTPUTS:
            continue
        loads[net].append((inst, pin))

# walk the clock network from each clock port: buffers and inverters carry
# the clock on; a clock gate starts a gated group; flip-flop and SRAM clock
# pins end it
def is_repeater(cell):
    return re.match(PREFIX + r"(clk)?(buf|inv|dlygate|clkdlybuf)", cell)


network = {}  # instance -> (kind, level, clock, group)
sinks = {}  # instance -> (clock, group, level)
for port in clock_ports:
    if port not in loads:
        fail(f"clock port {port} drives nothing in the netlist")
    stack = [(port, 0, "ungated")]
    while stack:
        net, level, group = stack.pop()
        for inst, pin in loads.get(net, []):
            cell, pins = instances[inst]
            if cell == SRAM or (pin == "CLK" and re.match(PREFIX + r"s?e?df|" + PREFIX + r"dl[xr]", cell) and "GCLK" not in pins):
                sinks[inst] = (port, group, level)
            elif "GCLK" in pins and pin == "CLK":
                network[inst] = ("gate", level + 1, port, group)
                stack.append((pins["GCLK"], level + 1, inst))
            elif is_repeater(cell):
                network[inst] = ("tree", level + 1, port, group)
                out = pins.get("X", pins.get("Y"))
                stack.append((out, level + 1, group))
            else:
                fail(f"clock net {net} reaches {inst} ({cell}) pin {pin}, which the walk does not know")


def mw(values):
    return 1000 * sum(values)


total = mw(p[4] for p in power.values())
lines = []
out = lines.append
out(f"power-report: written by scripts/power_report.py (make power-report) from {run} and {netlist_file}")
try:
    figures = json.load(open(f"{run}/report.json"))["figures"]
    signed = figures["power_mw"]
except (OSError, KeyError, ValueError) as error:
    fail(f"no power_mw in {run}/report.json ({error})")
sram_count = sum(1 for values in power.values() if values[0] == SRAM)
out(f"sign-off power {signed:.2f} mW: the table's {total:.2f} mW and {signed - total:.2f} mW added for {sram_count} SRAMs")

# groups of the whole
def group_of(inst):
    cell = power[inst][0]
    if cell == SRAM:
        return "SRAMs"
    if inst in network:
        return "clock gates" if network[inst][0] == "gate" else "clock tree"
    if re.match(PREFIX + r"s?e?df|" + PREFIX + r"dl[xr]", cell):
        return "flip-flops"
    if re.search(r"__(tap|fill|decap|diode)", cell):
        return "physical cells"
    return "other logic"


groups = collections.defaultdict(float)
for inst, values in power.items():
    groups[group_of(inst)] += values[4]
out("")
out("group                mW   share")
for key in ("SRAMs", "flip-flops", "clock tree", "clock gates", "other logic", "physical cells"):
    out(f"{key:<16} {1000 * groups[key]:8.2f} {100 * groups[key] / (total / 1000):6.1f}%")
if abs(sum(groups.values()) * 1000 - total) > 1e-6:
    fail("groups do not add up to the total")

# clock tree by cell and by level, internal and switching apart
out("")
out("clock tree by cell           count  internal  switching  total mW")
by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
by_level = collections.defaultdict(lambda: [0, 0.0])
for inst, (kind, level, clock, group) in network.items():
    cell = power[inst][0].replace(PREFIX, "")
    key = f"{clock} {cell}"
    row = by_cell[key]
    row[0] += 1
    row[1] += power[inst][1]
    row[2] += power[inst][2]
    row[3] += power[inst][4]
    by_level[(clock, level)][0] += 1
    by_level[(clock, level)][1] += power[inst][4]
for key, (count, internal, switching, whole) in sorted(by_cell.items(), key=lambda item: -item[1][3]):
    out(f"{key:<28} {count:5d} {1000 * internal:9.2f} {1000 * switching:10.2f} {1000 * whole:9.2f}")
out("")
out("clock tree by level (cells from the port)  count  mW")
for (clock, level), (count, whole) in sorted(by_level.items()):
    out(f"{clock:<10} level {level:3d}                        {count:5d} {1000 * whole:7.2f}")
sink_levels = collections.Counter((clock, level) for clock, group, level in sinks.values())
out("sinks by depth: " + ", ".join(f"{clock} {level}: {count}" for (clock, level), count in sorted(sink_levels.items())))

# flops by gated group, with the enable duty and how often their data moves
clock_rate = {port: activity.get(port, (0, 0))[0] / 2 for port in clock_ports}
out("")
out("flip-flops by gated group        flops     mW  clock duty  Q toggles per clock edge")
by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, None])
for inst, (clock, group, level) in sinks.items():
    cell = power[inst][0]
    if cell == SRAM:
        continue
    row = by_group[(clock, group)]
    row[0] += 1
    row[1] += power[inst][4]
    pins = instances[inst][1]
    clk = activity.get(f"{inst}.CLK")
    q = activity.get(f"{inst}.Q") or activity.get(f"{inst}.Q_N")
    if clk is None or q is None:
        fail(f"no workload activity on the clock or output of {inst}")
    row[2] += clk[0] / 2
    row[3] += q[0]
for (clock, group), (count, whole, edges, toggles, _) in sorted(by_group.items(), key=lambda item: -item[1][1]):
    duty = edges / count / clock_rate[clock] if clock_rate[clock] else 0.0
    per_edge = toggles / edges if edges else 0.0
    out(f"{clock + ' ' + group:<32} {count:5d} {1000 * whole:7.2f} {duty:10.3f} {per_edge:10.4f}")

# flip-flop power by cell
out("")
out("flip-flops by cell                count      mW")
flop_cells = collections.defaultdict(lambda: [0, 0.0])
for inst, values in power.items():
    if group_of(inst) == "flip-flops":
        flop_cells[values[0]][0] += 1
        flop_cells[values[0]][1] += values[4]
for cell, (count, whole) in sorted(flop_cells.items(), key=lambda item: -item[1][1]):
    out(f"{cell.replace(PREFIX, ''):<32} {count:5d} {1000 * whole:7.2f}")

# power by unit: registers, SRAMs and clock gates by the first part of their
# name; logic by the unit of the first register or SRAM that it feeds, found
# backwards from their data pins; what feeds only ports is the top's
driver = {}
for inst, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS and cell != SRAM:
            driver[net] = inst
owner = {}
endpoints = sorted(i for i in instances if i in sinks or instances[i][0] == SRAM)
for end in endpoints:
    unit = end.split(".")[0]
    cell, pins = instances[end]
    stack = [net for pin, net in pins.items() if pin not in OUTPUTS and pin not in ("CLK", "clk0", "clk1") and not pin.startswith("dout")]
    while stack:
        source = driver.get(stack.pop())
        if source is None or source in owner or source in sinks or source in network:
            continue
        owner[source] = unit
        stack.extend(net for pin, net in instances[source][1].items() if pin not in OUTPUTS)
# clock cells are shared out by the units of the sinks below them
below = {}


def sink_units(inst):
    if inst not in below:
        cell, pins = instances[inst]
        out_net = pins.get("GCLK", pins.get("X", pins.get("Y")))
        counts = collections.Counter()
        for load, pin in loads.get(out_net, []):
            if load in sinks:
                counts[load.split(".")[0]] += 1
            elif load in network:
                counts.update(sink_units(load))
        below[inst] = counts
    return below[inst]


sys.setrecursionlimit(10000)
out("")
out("by unit                      flip-flops  other logic  clock     SRAMs    total mW")
units = collections.defaultdict(lambda: collections.defaultdict(float))
for inst, values in power.items():
    group = group_of(inst)
    if group == "other logic":
        units[owner.get(inst, "(ports and top level)")][group] += values[4]
    elif group in ("clock tree", "clock gates"):
        counts = sink_units(inst)
        whole = sum(counts.values())
        for unit, count in counts.items():
            units[unit][group] += values[4] * count / whole
        if not whole:
            units["(ports and top level)"][group] += values[4]
    else:
        units[inst.split(".")[0] if "." in inst else "(ports and top level)"][group] += values[4]
for unit, row in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    clock = row["clock tree"] + row["clock gates"]
    out(f"{unit:<28} {1000 * row['flip-flops']:9.2f} {1000 * row['other logic']:11.2f} {1000 * clock:8.2f} "
        f"{1000 * row['SRAMs']:8.2f} {1000 * sum(row.values()):10.2f}")

# SRAMs: power and port activity; csb and web are low-active
out("")
out("SRAM (view's power)                    mW  clk0 edges/s  csb0 low  web0 low  clk1 edges/s")
for inst, values in sorted(power.items()):
    if values[0] != SRAM:
        continue
    def pin(name):
        if f"{inst}.{name}" not in activity:
            fail(f"no workload activity on {inst}.{name}")
        return activity[f"{inst}.{name}"]
    out(f"{inst:<36} {1000 * values[4]:6.3f} {pin('clk0')[0] / 2:13.4g} {1 - pin('csb0')[1]:9.3f} "
        f"{1 - pin('web0')[1]:9.3f} {pin('clk1')[0] / 2:13.4g}")
print("\n".join(lines))
