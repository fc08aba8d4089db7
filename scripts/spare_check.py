#!/usr/bin/env python3
# Spare cells of a placed or routed DEF measured against the spare-cell plan:
# cluster and leaf counts, the K staging flops, grid coverage, area and ties.
import argparse
import collections
import math
import re
import sys

FILLER = re.compile(r"__(fill|decap|tapvpwrvgnd)")
TIE = re.compile(r"__conb_")
REGISTER = re.compile(r"__\w*df")
CLOCK_DRIVER = re.compile(r"__(clk)?(buf|inv|dlybuf)")
SPARE_TIE = re.compile(r"^spare_(.+)_tie_\d+$")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED


class CheckError(Exception):
    pass


def glob_regex(pattern):
    # globs separated by commas; only * and ? are wildcards, brackets are
    # part of the names
    choices = []
    for glob in pattern.split(","):
        parts = []
        for char in glob:
            if char == "*":
                parts.append(".*")
            elif char == "?":
                parts.append(".")
            else:
                parts.append(re.escape(char))
        choices.append("".join(parts))
    return re.compile("(" + "|".join(choices) + ")$")


def read_plan(path):
    plan = {"types": {}, "clusters": [], "counts": {}, "leaves": [], "leaf_skip": set(),
            "grid": None, "tie_fanout": None, "area_share_max": None}

    def type_counts(words, number):
        if len(words) % 2:
            raise CheckError(f"plan line {number}: odd TYPE N list")
        counts = []
        for type_name, count in zip(words[0::2], words[1::2]):
            if type_name not in plan["types"]:
                raise CheckError(f"plan line {number}: unknown spare type {type_name}")
            counts.append((type_name, int(count)))
        return counts

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                key = words[0]
                if key == "type" and len(words) >= 3:
                    plan["types"][words[1]] = words[2]
                elif key == "cluster" and len(words) == 4:
                    plan["clusters"].append((words[1], words[2], float(words[3])))
                elif key == "count" and len(words) >= 4:
                    plan["counts"][words[1]] = type_counts(words[2:], number)
                elif key == "leaf" and len(words) >= 5:
                    plan["leaves"].append((words[1], type_counts(words[2:-1], number), float(words[-1])))
                elif key == "leaf_skip" and len(words) == 2:
                    plan["leaf_skip"].add(words[1])
                elif key == "grid" and len(words) >= 5:
                    plan["grid"] = (float(words[1]), type_counts(words[2:-1], number), float(words[-1]))
                elif key == "keepout":
                    pass
                elif key == "tie_fanout" and len(words) == 2:
                    plan["tie_fanout"] = int(words[1])
                elif key == "area_share_max" and len(words) == 2:
                    plan["area_share_max"] = float(words[1])
                else:
                    raise CheckError(f"plan line {number} not understood: {line.strip()}")
            except ValueError:
                raise CheckError(f"plan line {number}: bad number in {line.strip()}")
    for name, _, _ in plan["clusters"]:
        if name not in plan["counts"]:
            raise CheckError(f"plan cluster {name} has no count line")
    for name in plan["counts"]:
        if name not in [cluster[0] for cluster in plan["clusters"]]:
            raise CheckError(f"plan count line for unknown cluster {name}")
    if plan["area_share_max"] is None or plan["tie_fanout"] is None:
        raise CheckError("plan lacks area_share_max or tie_fanout")
    return plan


def read_lef(path):
    macros = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return macros


def parse_component(text, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise CheckError(f"COMPONENTS statement not understood: {text.strip()}")
    name = words[1].replace("\\", "")
    master = words[2]
    place = None
    status = "UNPLACED"
    position = 3
    end = len(words) - 1
    while position < end:
        if words[position] != "+" or position + 1 >= end:
            raise CheckError(f"COMPONENTS statement not understood: {text.strip()}")
        key = words[position + 1]
        position += 2
        if key in ("PLACED", "FIXED", "COVER"):
            chunk = words[position:position + 5]
            if len(chunk) < 5 or chunk[0] != "(" or chunk[3] != ")" or chunk[4] not in ORIENTS:
                raise CheckError(f"COMPONENTS placement not understood: {text.strip()}")
            try:
                place = (int(chunk[1]) / units, int(chunk[2]) / units, chunk[4])
            except ValueError:
                raise CheckError(f"COMPONENTS placement not understood: {text.strip()}")
            status = key
            position += 5
        elif key == "UNPLACED":
            status = key
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            position += 1
        elif key == "HALO":
            position += 5 if words[position] == "SOFT" else 4
        elif key == "ROUTEHALO":
            position += 3
        elif key == "PROPERTY":
            while position < end and words[position] != "+":
                position += 1
        else:
            raise CheckError(f"COMPONENTS keyword {key} not understood: {text.strip()}")
    if position != end:
        raise CheckError(f"COMPONENTS statement not understood: {text.strip()}")
    return name, master, status, place


def read_def(path):
    units = None
    components = {}
    declared = None
    nets = {}
    pins_of = collections.defaultdict(list)
    sections = set()
    section = None
    statement = []
    net = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    declared = int(words[1])
                    if units is None:
                        raise CheckError("DEF has no UNITS line ahead of COMPONENTS")
                elif words[0] == "NETS":
                    section = "NETS"
                continue

            if text == "END " + section:
                if statement or (section == "NETS" and net is not None and in_pins):
                    raise CheckError(f"DEF line {number}: {section} ends inside a statement")
                sections.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                if not text:
                    continue
                if not statement and not text.startswith("-"):
                    raise CheckError(f"DEF line {number}: COMPONENTS line not understood: {text}")
                statement.append(text)
                if text.endswith(";"):
                    name, master, status, place = parse_component(" ".join(statement), units)
                    if name in components:
                        raise CheckError(f"DEF line {number}: component {name} given twice")
                    components[name] = (master, status, place)
                    statement = []
                continue

            # nets: connections come first, then properties and wiring up to the semicolon
            if not text:
                continue
            if net is None:
                if not text.startswith("- "):
                    raise CheckError(f"DEF line {number}: NETS line not understood: {text}")
                words = text.split()
                net = words[1].replace("\\", "")
                if net in nets:
                    raise CheckError(f"DEF line {number}: net {net} given twice")
                nets[net] = {"pins": [], "use": "SIGNAL"}
                words = words[2:]
                in_pins = True
            else:
                words = text.split()
            if in_pins:
                words = " ".join(words).replace("+ SYNTHESIZED", "").replace("(", " ( ").replace(")", " ) ").split()
                position = 0
                while position < len(words) and words[position] == "(":
                    if position + 3 >= len(words) or words[position + 3] != ")":
                        if words[position + 1] == "MUSTJOIN" and position + 4 < len(words) and words[position + 4] == ")":
                            position += 5
                            continue
                        raise CheckError(f"DEF line {number}: net connection not understood: {text}")
                    instance, pin = words[position + 1].replace("\\", ""), words[position + 2]
                    if instance != "PIN":
                        nets[net]["pins"].append((instance, pin))
                        pins_of[instance].append((pin, net))
                    position += 4
                rest = words[position:]
                if rest:
                    if rest[0] not in ("+", ";"):
                        raise CheckError(f"DEF line {number}: net connection not understood: {text}")
                    in_pins = False
                words = rest
            if not in_pins and "USE" in words:
                index = words.index("USE")
                if index > 0 and words[index - 1] == "+" and index + 1 < len(words):
                    nets[net]["use"] = words[index + 1]
            if text.endswith(";"):
                net = None
                in_pins = False
    if units is None:
        raise CheckError("DEF has no UNITS line")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise CheckError(f"DEF has no complete {needed} section")
    if declared != len(components):
        raise CheckError(f"DEF COMPONENTS line gives {declared}, section holds {len(components)}")
    return units, components, nets, pins_of


def main():
    parser = argparse.ArgumentParser(description="spare cells of a DEF against the spare-cell plan")
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("lef")
    parser.add_argument("--used", default="", help="spare flops whose CLK may be on a design net, comma separated")
    parser.add_argument("--inject", choices=("kstage_far", "drop_nand"))
    parser.add_argument("--copy", help="broken copy of the DEF written by --inject")
    args = parser.parse_args()
    try:
        plan = read_plan(args.plan)
        if args.inject:
            if not args.copy:
                raise CheckError("--inject needs --copy")
            inject(args, plan)
            return 0
        return check(args, plan)
    except (CheckError, OSError) as error:
        print(f"spare-check: FAIL {error}")
        return 1
    except Exception as error:
        # a crash must read as a failure, never as a missing result
        print(f"spare-check: FAIL {type(error).__name__}: {error}")
        return 1


def check(args, plan):
    macros = read_lef(args.lef)
    units, components, nets, pins_of = read_def(args.def_file)
    failures = collections.OrderedDict()

    # each failure is printed whole and summed up by group on the last line
    def fail(group, detail, item=None):
        print(f"spares: FAIL {detail}")
        items = failures.setdefault(group, [])
        if item is not None and item not in items:
            items.append(item)

    master_type = {master: name for name, master in plan["types"].items()}

    # instances by kind
    centre = {}
    area = {}
    spares = {}
    ties = set()
    cells = {}
    hard_macros = 0
    for name, (master, status, place) in components.items():
        macro = macros.get(master)
        if macro is None:
            if master.startswith("sky130_fd_sc_") or master.startswith("sky130_ef_sc_"):
                raise CheckError(f"no LEF macro for {master} of {name}")
            hard_macros += 1
            continue
        if macro["class"] is not None and macro["class"].startswith("BLOCK"):
            hard_macros += 1
            continue
        width, height = macro["size"]
        area[name] = width * height
        if place is not None:
            x, y, orient = place
            if orient in ROTATED:
                width, height = height, width
            centre[name] = (x + width / 2, y + height / 2)
        if name.startswith("spare_"):
            if master in master_type:
                spares[name] = master_type[master]
            elif SPARE_TIE.match(name) and TIE.search(master):
                ties.add(name)
            else:
                raise CheckError(f"spare instance {name} of {master} is no type of the plan")
            if name not in centre:
                fail("unplaced spares", f"{name} unplaced", name)
        else:
            cells[name] = master
    print(f"spares: {len(components)} components, {len(spares)} spares, {len(ties)} spare ties, {hard_macros} macros")
    unknown = sorted(instance for instance in pins_of if instance != "*" and instance not in components)
    if unknown:
        fail("nets naming unknown instances", f"{len(unknown)} instances on nets are not components, first {unknown[0]}",
             str(len(unknown)))
    if not spares:
        fail("no spare cells", "no spare cells")

    # ties and used spares
    tie_nets = {net for net, data in nets.items() if any(instance in ties for instance, _ in data["pins"])}
    for net in tie_nets:
        foreign = [instance for instance, _ in nets[net]["pins"] if instance not in ties and instance not in spares]
        if foreign:
            fail("spare tie nets reaching design cells", f"spare tie net {net} reaches {foreign[0]}", net)
        loads = sum(1 for instance, _ in nets[net]["pins"] if instance in spares)
        if loads > plan["tie_fanout"]:
            fail("spare tie fanout over the plan", f"spare tie net {net} has {loads} spare inputs, more than {plan['tie_fanout']}", net)
    allowed = {name for name in args.used.split(",") if name}
    used = set()
    used_count = collections.Counter()
    floating = []
    for name, type_name in spares.items():
        lef_pins = macros[components[name][0]]["pins"]
        connected = {}
        for pin, net in pins_of.get(name, ()):
            if lef_pins.get(pin, {}).get("use") in ("POWER", "GROUND") or nets[net]["use"] in ("POWER", "GROUND"):
                continue
            connected[pin] = net
        design = {pin: net for pin, net in connected.items() if net not in tie_nets}
        if design:
            used.add(name)
            used_count[type_name] += 1
            clock = [pin for pin in design if pin == "CLK" or lef_pins.get(pin, {}).get("use") == "CLOCK"]
            if clock and name not in allowed:
                fail("spare flop clock on a design net", f"spare flop {name} clock pin on net {design[clock[0]]}", name)
            continue
        for pin, data in lef_pins.items():
            if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK") and pin not in connected:
                floating.append(f"{name}/{pin}")
    for name in allowed - used:
        fail("--used names unused spares", f"--used names {name}, which is no used spare", name)
    if floating:
        fail("unconnected spare inputs", f"{len(floating)} spare inputs unconnected, first {floating[0]}", str(len(floating)))
    print("spares: used " + (" ".join(f"{type_name} {count}" for type_name, count in sorted(used_count.items())) or "none"))
    free = collections.defaultdict(list)
    for name, type_name in spares.items():
        if name not in used and name in centre:
            free[type_name].append(centre[name])

    def counts_near(label, anchor, counts, distance):
        found = {}
        for type_name, needed in counts:
            found[type_name] = sum(1 for x, y in free[type_name] if abs(x - anchor[0]) + abs(y - anchor[1]) <= distance)
        report = " ".join(f"{type_name} {found[type_name]}/{needed}" for type_name, needed in counts)
        print(f"spares: {label} at ({anchor[0]:.1f}, {anchor[1]:.1f}) um within {distance:g} um: {report}")
        for type_name, needed in counts:
            if found[type_name] < needed:
                fail(label.split(" (")[0] + " short of",
                     f"{label} has {found[type_name]} of {needed} {type_name} within {distance:g} um", type_name)

    def mean(names):
        points = [centre[name] for name in names if name in centre]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # clusters
    distances = {}
    for cluster, pattern, distance in plan["clusters"]:
        distances[cluster] = distance
        regex = glob_regex(pattern)
        anchor = mean([name for name in cells if regex.match(name)])
        if anchor is None:
            fail("cluster without anchor", f"cluster {cluster}: no placed instance matches {pattern}", cluster)
            continue
        counts_near(f"cluster {cluster}", anchor, plan["counts"][cluster], distance)

    # clock gate leaves, through the clock tree's buffers and inverters
    for pattern, counts, distance in plan["leaves"]:
        regex = glob_regex(pattern)
        gates = sorted(name for name in cells if regex.match(name) and name not in plan["leaf_skip"])
        if not gates:
            fail("leaf without gates", f"no clock gate matches {pattern}", pattern)
        for gate in gates:
            outputs = [net for pin, net in pins_of.get(gate, ())
                       if macros[cells[gate]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
            registers = set()
            seen = set(outputs)
            queue = list(outputs)
            while queue:
                net = queue.pop()
                for instance, pin in nets[net]["pins"]:
                    if instance not in cells or instance == gate:
                        continue
                    master = cells[instance]
                    direction = macros[master]["pins"].get(pin, {}).get("direction")
                    if direction == "OUTPUT":
                        continue
                    if REGISTER.search(master):
                        registers.add(instance)
                    elif CLOCK_DRIVER.search(master):
                        for next_pin, next_net in pins_of[instance]:
                            if macros[master]["pins"].get(next_pin, {}).get("direction") == "OUTPUT" and next_net not in seen:
                                seen.add(next_net)
                                queue.append(next_net)
            label = gate.replace("u_regs.g_ink", "leaf").replace(".u_cell", "").replace(".u_gate_", "_")
            label = label.replace("[", "").replace("]", "")
            anchor = mean(registers)
            if anchor is None:
                fail("leaf without registers", f"clock gate {gate} reaches no placed register", gate)
                continue
            counts_near(f"leaf {label} ({len(registers)} registers)", anchor, counts, distance)

    # K staging flops
    kstage = [cluster for cluster in plan["clusters"] if cluster[0] == "kstage"]
    if not kstage:
        fail("plan has no kstage cluster", "plan has no kstage cluster")
    else:
        _, pattern, distance = kstage[0]
        regex = glob_regex(pattern)
        anchor = mean([name for name in cells if regex.match(name) and REGISTER.search(cells[name])])
        flops = sorted(name for name, type_name in spares.items()
                       if name.startswith("spare_kstage_") and REGISTER.search(components[name][0]) and name in centre)
        if anchor is None or not flops:
            fail("kstage flops missing", "no K staging registers or no kstage spare flops")
        for name in flops:
            span = abs(centre[name][0] - anchor[0]) + abs(centre[name][1] - anchor[1])
            print(f"spares: kstage flop {name} {span:.1f} um from the K staging registers")
            if span > distance:
                fail("kstage flops far", f"kstage flop {name} {span:.1f} um from the K staging registers, over {distance:g}", name)

    # grid coverage of every logic cell
    if plan["grid"] is not None:
        _, counts, distance = plan["grid"]
        logic = [centre[name] for name, master in cells.items()
                 if name in centre and not FILLER.search(master) and not TIE.search(master)]
        size = distance
        for type_name, needed in counts:
            buckets = collections.defaultdict(list)
            for x, y in free[type_name]:
                buckets[(int(x // size), int(y // size))].append((x, y))
            missing = 0
            worst = 0.0
            for x, y in logic:
                column, row = int(x // size), int(y // size)
                near = sorted(abs(sx - x) + abs(sy - y)
                              for i in (-1, 0, 1) for j in (-1, 0, 1)
                              for sx, sy in buckets.get((column + i, row + j), ()))
                if len(near) >= needed and near[needed - 1] <= distance:
                    worst = max(worst, near[needed - 1])
                    continue
                missing += 1
                every = sorted(abs(sx - x) + abs(sy - y) for sx, sy in free[type_name])
                worst = max(worst, every[needed - 1] if len(every) >= needed else math.inf)
            print(f"spares: grid {type_name} {needed} within {distance:g} um: {missing} of {len(logic)} logic cells short, worst {worst:.1f} um")
            if missing:
                fail("grid short of", f"grid: {missing} logic cells short of {type_name} within {distance:g} um", type_name)

    # area share
    spare_area = sum(area[name] for name in spares) + sum(area[name] for name in ties)
    other_area = sum(area[name] for name, master in cells.items() if not re.search(r"__(fill|decap)", master))
    share = 100.0 * spare_area / other_area if other_area else math.inf
    per_type = collections.Counter(spares.values())
    print("spares: count " + " ".join(f"{type_name} {per_type[type_name]}" for type_name in plan["types"]) + f" ties {len(ties)}")
    print(f"spares: area {spare_area:.0f} um2 of {other_area:.0f} um2 other standard cells, {share:.2f}% (at most {plan['area_share_max']:g}%)")
    if share > plan["area_share_max"]:
        fail("spare area share", f"spare area {share:.2f}% over {plan['area_share_max']:g}%", f"{share:.2f}%")

    if failures:
        print("spare-check: FAIL " + "; ".join(" ".join([group] + items) for group, items in failures.items()))
        return 1
    print("spare-check: PASS")
    return 0


def inject(args, plan):
    text = open(args.def_file).read().split("\n")
    nand = plan["types"].get("nand2")
    if args.inject == "drop_nand" and nand is None:
        raise CheckError("plan has no nand2 type")
    units = None
    section = None
    dropped = set()
    changed = 0
    output = []
    count_line = None
    for line in text:
        stripped = line.strip()
        words = stripped.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        if section is None and words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
            count_line = len(output)
        elif section is None and words[:1] == ["NETS"]:
            section = "NETS"
        elif section is not None and stripped == "END " + section:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            name = words[1].replace("\\", "")
            if args.inject == "kstage_far" and name.startswith("spare_kstage_"):
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match or not stripped.endswith(";"):
                    raise CheckError(f"cannot move {name}: {stripped}")
                moved = int(match.group(2)) + round(300 * units)
                line = line[:match.start(2)] + str(moved) + line[match.end(2):]
                changed += 1
            elif args.inject == "drop_nand" and name.startswith("spare_") and words[2] == nand:
                if not stripped.endswith(";"):
                    raise CheckError(f"cannot drop {name}: statement spans lines")
                dropped.add(name)
                continue
        elif section == "NETS" and dropped:
            line = re.sub(r"\( (\S+) \S+ \) ?",
                          lambda match: "" if match.group(1) in dropped else match.group(0), line)
        output.append(line)
    if args.inject == "drop_nand":
        if not dropped:
            raise CheckError("no spare nand2 to drop")
        words = output[count_line].split()
        output[count_line] = f"COMPONENTS {int(words[1]) - len(dropped)} ;"
        changed = len(dropped)
    if not changed:
        raise CheckError(f"{args.inject}: nothing changed")
    with open(args.copy, "w") as handle:
        handle.write("\n".join(output))
    print(f"spare-check: {args.inject} changed {changed} components in {args.copy}")


if __name__ == "__main__":
    sys.exit(main())
