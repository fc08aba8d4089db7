#!/usr/bin/env python3
"""Compare the flow's endpoint slacks (scripts/slack_endpoints.tcl) with sign-off's timing reports."""
import argparse
import os
import re
import statistics
import sys

FLOW_COLUMNS = ["corner", "side", "role", "group", "kind", "endpoint", "startpoint", "slack", "arrival",
                "required", "launch_latency", "capture_latency", "crpr", "uncertainty", "margin",
                "start_offset", "clock_to_output", "cell_delay", "wire_delay", "sram_delay", "points"]
NUMBERS = ["slack", "arrival", "required", "capture_latency", "crpr", "uncertainty", "margin",
           "start_offset", "clock_to_output", "cell_delay", "wire_delay", "sram_delay"]
PARTS = ["launch", "capture", "crpr", "uncertainty", "margin", "clock_to_output", "data", "port"]


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: cannot read '{text}' as a number")


def read_flow(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != FLOW_COLUMNS:
            raise InputError(f"{path}:1: header is not that of slack_endpoints.tcl")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FLOW_COLUMNS):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, {len(FLOW_COLUMNS)} expected")
            row = dict(zip(FLOW_COLUMNS, fields))
            for key in NUMBERS:
                row[key] = number(row[key], f"{path}:{line_number} {key}")
            row["launch_latency"] = None if row["launch_latency"] == "" else \
                number(row["launch_latency"], f"{path}:{line_number} launch_latency")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return rows


def read_slacks(path):
    """Endpoint slacks from sign-off's sta.tsv: {(side, endpoint): (slack, role, startpoint)}, the worst of each."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    found = {}
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise InputError(f"{path}:{line_number}: slack line with {len(fields)} fields, 7 expected")
            _, side, role, _, slack, endpoint, startpoint = fields
            slack = number(slack, f"{path}:{line_number}")
            key = (side, endpoint)
            if key not in found or slack < found[key][0]:
                found[key] = (slack, role, startpoint)
    if not ended:
        raise InputError(f"{path}: no closing 'end' line, the file is cut short")
    if not found:
        raise InputError(f"{path}: no slack lines")
    return found


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def report_line(line, where):
    """(delay, time, text) of a report line, or None for headings and rules."""
    words = line.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    if count == 0 or count == len(words):
        return None
    numbers = [number(word, where) for word in words[:count]]
    delay = numbers[-2] if count >= 2 else 0.0
    return delay, numbers[-1], " ".join(words[count:])


def read_paths(path, side):
    """Full paths of sign-off's setup.rpt or hold.rpt, split into the parts of PARTS, by endpoint pin."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as stream:
        text = stream.read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise InputError(f"{path}: no paths")
    paths = {}
    for block in blocks:
        where = f"{path}: path from {block.split()[0]}"
        if "slack (" not in block:
            raise InputError(f"{where}: no slack line, the report is cut short")
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        if not group:
            raise InputError(f"{where}: no path group")
        if group.group(1) in ("path delay", "asynchronous"):
            continue
        rows = [row for row in (report_line(line, where) for line in block.splitlines()) if row]
        parsed = split_path(rows, block.split()[0], side, where)
        paths[parsed["endpoint"]] = parsed
    return paths


def split_path(rows, start_name, side, where):
    def index(predicate, begin=0):
        for at in range(begin, len(rows)):
            if predicate(rows[at][2]):
                return at
        raise InputError(f"{where}: line not found")

    launch_edge = index(lambda text: re.match(r"clock \S+ \((rise|fall) edge\)", text))
    arrival = index(lambda text: text == "data arrival time", launch_edge)
    capture_edge = index(lambda text: re.match(r"clock \S+ \((rise|fall) edge\)", text), arrival)
    required = index(lambda text: text == "data required time", capture_edge)
    edge_time = rows[launch_edge][1]
    result = {"endpoint": rows[arrival - 1][2].split()[1], "arrival": rows[arrival][1],
              "required": rows[required][1], "port": 0.0, "clock_to_output": 0.0}

    # an input's reference latency counts with the port's own delay, as the flow gives one start time
    external = [at for at in range(launch_edge, arrival) if rows[at][2].endswith("input external delay")]
    if external:
        start = external[0] + 1
        result["launch"] = 0.0
        result["port"] = rows[start][1] - edge_time
    else:
        clock_pin = index(lambda text: len(text.split()) > 1 and text.split()[1].startswith(start_name + "/"),
                          launch_edge)
        result["launch"] = rows[clock_pin][1] - edge_time
        start = clock_pin + 1
        result["clock_to_output"] = rows[start][1] - rows[clock_pin][1]
    result["data"] = rows[arrival][1] - rows[start][1]

    uncertainty = index(lambda text: text == "clock uncertainty", capture_edge)
    result["capture"] = rows[uncertainty - 1][1] - rows[capture_edge][1]
    result["uncertainty"] = abs(rows[uncertainty][0])
    crpr = index(lambda text: text == "clock reconvergence pessimism", capture_edge)
    result["crpr"] = abs(rows[crpr][0])
    check = index(lambda text: text.startswith("library ") or text.endswith("output external delay"), capture_edge)
    result["margin"] = -rows[check][0] if side == "max" else rows[check][0]
    if rows[check][2].endswith("output external delay"):
        result["port"] += result["margin"]
        result["margin"] = 0.0
    return result


def flow_parts(row):
    parts = {"launch": row["launch_latency"] or 0.0, "capture": row["capture_latency"], "crpr": row["crpr"],
             "uncertainty": row["uncertainty"], "margin": row["margin"], "clock_to_output": row["clock_to_output"],
             "data": row["cell_delay"] + row["wire_delay"], "port": 0.0}
    if row["kind"].startswith(("in", "feed")):
        parts["port"] = row["start_offset"]
    if row["kind"].startswith(("out", "feed")):
        parts["port"] += parts["margin"]
        parts["margin"] = 0.0
    return parts


def slack_effect(part, delta, side):
    """What a larger part does to the slack, by the sign of its term."""
    late = part in ("launch", "clock_to_output", "data", "port")
    if side == "max":
        sign = -1 if late or part in ("uncertainty", "margin") else 1
    else:
        sign = 1 if late else -1
        if part in ("crpr",):
            sign = 1
    return sign * delta


def summary(label, values):
    if not values:
        return f"{label}: none"
    return (f"{label}: mean {statistics.mean(values) * 1000:+.1f} ps, min {min(values) * 1000:+.1f} ps, "
            f"max {max(values) * 1000:+.1f} ps over {len(values)}")


def compare(flow_rows, slacks, paths, corner, side, show):
    rows = [row for row in flow_rows if row["corner"] == corner and row["side"] == side]
    if not rows:
        raise InputError(f"no flow endpoints at {corner} {side}")
    gaps, parts_seen = [], {part: [] for part in PARTS}
    matched = 0
    kinds = {}
    print(f"\n{corner} {'setup' if side == 'max' else 'hold'}: sign-off slack less the flow's, ns")
    print(f"{'flow':>8} {'signoff':>8} {'gap':>8}  {'kind':<10} endpoint")
    for row in rows:
        key = (side, row["endpoint"])
        if key not in slacks:
            print(f"{row['slack']:8.4f} {'-':>8} {'-':>8}  {row['kind']:<10} {row['endpoint']} (not in sign-off's list)")
            continue
        matched += 1
        gap = slacks[key][0] - row["slack"]
        gaps.append(gap)
        kinds.setdefault(row["kind"], []).append(gap)
        if show or row["endpoint"] in paths:
            print(f"{row['slack']:8.4f} {slacks[key][0]:8.4f} {gap:+8.4f}  {row['kind']:<10} {row['endpoint']}")
        if row["endpoint"] in paths:
            theirs, ours = paths[row["endpoint"]], flow_parts(row)
            split = {part: slack_effect(part, theirs[part] - ours[part], side) for part in PARTS}
            for part in PARTS:
                parts_seen[part].append(split[part])
            rest = gap - sum(split.values())
            print("          parts: " + ", ".join(f"{part} {split[part] * 1000:+.1f}" for part in PARTS)
                  + f", rest {rest * 1000:+.1f} ps")
    if not gaps:
        raise InputError(f"no flow endpoint at {corner} {side} is in sign-off's list")
    worst_flow = min(row["slack"] for row in rows)
    worst_signoff = min(slack for (each_side, _), (slack, _, _) in slacks.items() if each_side == side)
    print(f"worst: flow {worst_flow:+.4f} ns, sign-off {worst_signoff:+.4f} ns, gap {(worst_signoff - worst_flow) * 1000:+.1f} ps")
    print(summary(f"gap over {matched} matched endpoints", gaps))
    for kind, values in sorted(kinds.items()):
        print(summary(f"  {kind} paths", values))
    for part in PARTS:
        if parts_seen[part]:
            print(summary(f"  part {part} (full paths)", parts_seen[part]))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default=os.environ.get("SLACK_TSV", "slack_endpoints.tsv"))
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF_TIMING", "build/signoff/hpv_fix/timing"),
                        help="sign-off's timing folder, holding MODE/CORNER/")
    parser.add_argument("--mode", default=os.environ.get("SLACK_MODE", "func"))
    parser.add_argument("--setup-corner", default="ss_100C_1v60")
    parser.add_argument("--hold-corner", default="ff_n40C_1v95")
    parser.add_argument("--all", action="store_true", help="print every endpoint, not only those with full paths")
    arguments = parser.parse_args()

    try:
        flow_rows = read_flow(arguments.flow)
        for corner, side, report in ((arguments.setup_corner, "max", "setup.rpt"),
                                     (arguments.hold_corner, "min", "hold.rpt")):
            folder = os.path.join(arguments.signoff, arguments.mode, corner)
            slacks = read_slacks(os.path.join(folder, "sta.tsv"))
            paths = read_paths(os.path.join(folder, report), side)
            compare(flow_rows, slacks, paths, corner, side, arguments.all)
    except InputError as error:
        print(f"slack_compare: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
