#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(df|edf)\w*$")
SPARE_TIE = re.compile(r"spare_\w+_low_\d+$")


def unused_spare(name, pins):
    """A spare flop of the grade's plan that no change uses: named spare_*,
    with every input, clock and reset included, on a spare tie net."""
    inputs = [net for pin, net in pins.items() if pin not in ("Q", "Q_N")]
    return name.startswith("spare_") and bool(inputs) and all(SPARE_TIE.match(net) for net in inputs)
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|clkdlybuf|dlygate|dlymetal|probec?_p)\w*$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\w+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    assigns = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            match = ASSIGN.match(statement + ";")
            if match:
                assigns[clean(match.group(1))] = clean(match.group(2))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        cells[clean(match.group(2))] = (match.group(1), pins)
    return cells, assigns


def drivers_of(cells, assigns):
    drivers = {}
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master):
            for pin in ("Q", "Q_N"):
                if pin in pins:
                    drivers[pins[pin]] = (name, pin)
        elif BUFFER.match(master) and "X" in pins:
            drivers[pins["X"]] = (name, "X")
        elif INVERTER.match(master) and "Y" in pins:
            drivers[pins["Y"]] = (name, "Y")
        else:
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "SUM", "COUT"):
                    drivers[net] = (name, pin)
    for target, source in assigns.items():
        drivers[target] = ("assign", source)
    return drivers


def trace(cells, drivers, bit):
    # walk back from the output port through buffers, inverters and scan data pins
    flops = []
    problems = []
    net = f"dft_scan_out[{bit}]"
    parity = 0
    seen = set()
    source = None
    while True:
        match = re.fullmatch(r"dft_scan_in\[(\d+)\]", net)
        if match:
            source = int(match.group(1))
            break
        if net in seen:
            problems.append(f"chain {bit} loops at net {net}")
            break
        seen.add(net)
        if net not in drivers:
            problems.append(f"chain {bit} stops at undriven net {net}")
            break
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if SCAN_FLOP.match(master):
            flops.append((name, pin, parity))
            parity ^= pin == "Q_N"
            net = pins.get("SCD", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            parity ^= 1
            net = pins.get("A", "")
        else:
            problems.append(f"chain {bit} stops at {master} {name} pin {pin}")
            break
    if source is not None and source != bit:
        problems.append(f"dft_scan_out[{bit}] is fed from dft_scan_in[{source}]")
    if not flops:
        problems.append(f"chain {bit} holds no scan flop")

    # position 1 is next to the input; its polarity counts from the input
    flops.reverse()
    ordered = [(name, pin, parity ^ tail) for name, pin, tail in flops]
    return {"bit": bit, "source": source, "length": len(flops), "invert": parity,
            "flops": ordered}, problems


def escaped(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def write_include(path, chains, cycles, loose):
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CYCLES = {cycles};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};\n")
        out.write("\ntask automatic check_flops();\n")
        for chain in chains:
            for position, (name, pin, parity) in enumerate(chain["flops"], 1):
                out.write(f"  check_flop(dut.{escaped(name)}.{pin}, {chain['bit']}, {position}, {parity}, \"{name}\");\n")
        for name, pin in loose:
            out.write(f"  check_known(dut.{escaped(name)}.{pin}, \"{name}\");\n")
        out.write("endtask\n")


def reconnect(text, name, net):
    start = text.index(" " + escaped(name) + " (")
    end = text.index(";", start)
    statement = re.sub(r"\.SCD\((\\\S+\s|[^()]*)\)", lambda match: ".SCD(" + net + ")", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def inject(netlist, copy, kind, chains, cells):
    # copies with a broken chain, to show that the check fails on them
    with open(netlist) as handle:
        text = handle.read()
    def scan_data(bit, position):
        name = chains[bit]["flops"][position - 1][0]
        return name, cells[name][1]["SCD"]
    if kind == "cut":
        name, _ = scan_data(3, chains[3]["length"] // 2)
        text = reconnect(text, name, "1'b0")
    elif kind in ("swap", "cross"):
        other = 5 if kind == "swap" else 6
        first, first_net = scan_data(5, chains[5]["length"] * 3 // 8)
        second, second_net = scan_data(other, chains[other]["length"] * 5 // 8)
        text = reconnect(text, first, escaped(second_net))
        text = reconnect(text, second, escaped(first_net))
    with open(copy, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--pattern", type=int, default=256)
    parser.add_argument("--inject", choices=["cut", "swap", "cross"])
    args = parser.parse_args()

    cells, assigns = read_netlist(args.netlist)
    drivers = drivers_of(cells, assigns)
    chains = []
    problems = []
    for bit in range(args.chains):
        chain, found = trace(cells, drivers, bit)
        chains.append(chain)
        problems += found

    if args.inject:
        inject(args.netlist, f"{args.out_dir}/{args.inject}.v", args.inject, chains, cells)
        return 0

    # every scan flop sits on exactly one chain
    owner = {}
    for chain in chains:
        for name, _, _ in chain["flops"]:
            if name in owner:
                problems.append(f"{name} is on chains {owner[name]} and {chain['bit']}")
            owner[name] = chain["bit"]
    scan_flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
    spares = [name for name in scan_flops if name not in owner and unused_spare(name, cells[name][1])]
    missing = [name for name in scan_flops if name not in owner and name not in spares]
    if spares:
        print(f"scan-sim: {len(spares)} unused spare flops off the chains, every input on a spare tie")
    for name in missing[:20]:
        problems.append(f"{name} is on no chain")
    if len(missing) > 20:
        problems.append(f"{len(missing) - 20} more scan flops are on no chain")

    cycles = max(chain["length"] for chain in chains) + args.pattern
    loose = [(name, "Q" if "Q" in cells[name][1] else "Q_N") for name in missing]
    write_include(f"{args.out_dir}/hpv_scan_chains.svh", chains, cycles, loose)
    summary = {"netlist": args.netlist, "scan_flops": len(scan_flops), "cycles": cycles,
               "lengths": [chain["length"] for chain in chains],
               "invert": [chain["invert"] for chain in chains], "problems": problems}
    with open(f"{args.out_dir}/chains.json", "w") as out:
        json.dump(summary, out, indent=1)
    for problem in problems:
        print(f"trace: {problem}")
    print(f"trace: {len(scan_flops)} scan flops, chains of {', '.join(str(c['length']) for c in chains)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
