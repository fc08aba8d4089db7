#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import BUFFER, INVERTER, escaped, read_netlist, drivers_of, trace, unused_spare  # noqa: E402

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
CONSTANT = re.compile(r"1'b([01])$")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UNIT_GATE = re.compile(r"u_\w+\.u_clock_gate\.u_cell$")
KINDS = ("unit", "SRAM", "FIFO entry", "other")


def sequential_cells(liberty):
    # cell types with a flop or latch group; clock gates are told apart
    kinds = {}
    cell = None
    with open(liberty) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                kinds.setdefault(cell, None)
                continue
            if cell is None:
                continue
            text = line.strip()
            if text.startswith("clock_gating_integrated_cell"):
                kinds[cell] = "clock gate"
            elif text.startswith("ff ") or text.startswith("ff("):
                kinds[cell] = kinds[cell] or "flop"
            elif text.startswith("latch ") or text.startswith("latch("):
                kinds[cell] = kinds[cell] or "latch"
    return kinds


def follow(net, target, cells, drivers, ports=()):
    # back from a pin through buffers and inverters; returns (source, inversions, problem)
    inversions = 0
    seen = set()
    while True:
        if net == target:
            return net, inversions, None
        constant = CONSTANT.match(net)
        if constant:
            return net, inversions, f"tied {'high' if constant.group(1) == '1' else 'low'}"
        if net in seen:
            return net, inversions, f"loops at {net}"
        seen.add(net)
        if net not in drivers:
            if net in ports:
                return net, inversions, f"comes from port {net}"
            return net, inversions, f"comes from {net}, which no cell drives"
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master = cells[name][0]
        if pin in ("HI", "LO"):
            return net, inversions, f"tied {'high' if pin == 'HI' else 'low'} by {name}"
        if BUFFER.match(master):
            net = cells[name][1].get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = cells[name][1].get("A", "")
        else:
            return net, inversions, f"driven by {master} {name} pin {pin}"


def classify_gates(cells, drivers, kinds):
    # the gate of each SRAM, from its clk0 back through buffers
    problems = []
    macros = sorted(name for name, (master, _) in cells.items() if master == SRAM)
    sram_gate = {}
    for macro in macros:
        net = cells[macro][1].get("clk0", "")
        source = None
        for _ in range(64):
            if net not in drivers:
                break
            name, pin = drivers[net]
            if name == "assign":
                net = pin
                continue
            if kinds.get(cells[name][0]) == "clock gate" and pin == "GCLK":
                source = name
                break
            if not BUFFER.match(cells[name][0]):
                break
            net = cells[name][1].get("A", "")
        if source is None:
            problems.append(f"SRAM {macro} clk0 comes from no clock gate")
        elif source in sram_gate.values():
            problems.append(f"SRAM {macro} shares clock gate {source}")
        else:
            sram_gate[macro] = source

    kind_of = {}
    for gate in (name for name, (master, _) in cells.items() if kinds.get(master) == "clock gate"):
        if gate in sram_gate.values():
            kind_of[gate] = "SRAM"
        elif ".g_entry[" in gate:
            kind_of[gate] = "FIFO entry"
        elif UNIT_GATE.fullmatch(gate):
            kind_of[gate] = "unit"
        else:
            kind_of[gate] = "other"
    return kind_of, sram_gate, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--sram-gates", type=int, default=9)
    parser.add_argument("--inject", choices=["sce_low", "sram_test_mode", "off_chain"])
    parser.add_argument("--copy")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
        print(f"check-gates: FAIL no netlist {args.netlist}")
        return 1
    cells, assigns = read_netlist(args.netlist)
    drivers = drivers_of(cells, assigns)
    with open(args.netlist) as handle:
        ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)", handle.read(), re.M))
    kinds = sequential_cells(args.liberty)
    problems = []

    # cell types: every connected one known to the library or the SRAM
    types = collections.Counter(master for master, pins in cells.values() if pins)
    unknown = sorted(master for master in types if master not in kinds and master != SRAM)
    for master in unknown:
        problems.append(f"cell type {master} is in neither the cell library nor the SRAM")
    gates = sorted(name for name, (master, _) in cells.items() if kinds.get(master) == "clock gate")
    sequential = sorted(name for name, (master, _) in cells.items() if kinds.get(master) in ("flop", "latch"))
    macros = sorted(name for name, (master, _) in cells.items() if master == SRAM)

    kind_of, sram_gate, found = classify_gates(cells, drivers, kinds)
    problems += found
    if len(sram_gate) != args.sram_gates:
        problems.append(f"{len(sram_gate)} SRAM clock gates found, {args.sram_gates} expected")

    # test enable of every clock gate
    count = collections.Counter()
    inverted_paths = 0
    for gate in gates:
        count[kind_of[gate]] += 1
        source, inversions, problem = follow(cells[gate][1].get("SCE", "1'b0"), "dft_scan_en", cells, drivers, ports)
        if problem:
            problems.append(f"{kind_of[gate]} gate {gate} SCE {problem}")
        elif inversions % 2:
            problems.append(f"{kind_of[gate]} gate {gate} SCE is dft_scan_en inverted")
        inverted_paths += inversions > 0

    # chains, and every flop and latch on one with its scan enable from the port
    chains = []
    for bit in range(args.chains):
        chain, found = trace(cells, drivers, bit)
        chains.append(chain)
        problems += found
    owner = {}
    for chain in chains:
        for name, _, _ in chain["flops"]:
            if name in owner:
                problems.append(f"{name} is on chains {owner[name]} and {chain['bit']}")
            owner[name] = chain["bit"]
    spares = [name for name in sequential if name not in owner and unused_spare(name, cells[name][1])]
    off_chain = [name for name in sequential if name not in owner and name not in spares]
    if spares:
        print(f"check-gates: {len(spares)} unused spare flops off the chains, every input on a spare tie")
    for name in off_chain[:20]:
        problems.append(f"{cells[name][0]} {name} is on no chain")
    if len(off_chain) > 20:
        problems.append(f"{len(off_chain) - 20} more flops are on no chain")
    bad_enable = 0
    for name in sequential:
        if name not in owner:
            continue
        source, inversions, problem = follow(cells[name][1].get("SCE", "1'b0"), "dft_scan_en", cells, drivers, ports)
        if problem or inversions % 2:
            bad_enable += 1
            if bad_enable <= 20:
                problems.append(f"flop {name} SCE {problem or 'is dft_scan_en inverted'}")

    if args.inject:
        return inject(args, cells, chains, sram_gate, gates)

    flop_types = collections.Counter(cells[name][0] for name in sequential)
    gate_types = collections.Counter(cells[name][0] for name in gates)
    print("check-gates: sequential types " + ", ".join(f"{master} {flop_types[master]}" for master in sorted(flop_types)))
    print("check-gates: clock gate types " + ", ".join(f"{master} {gate_types[master]}" for master in sorted(gate_types))
          + f", not counted as flops; {len(macros)} SRAMs, on no chain")
    print(f"check-gates: {inverted_paths} of {len(gates)} gate test enables pass inverter pairs")
    for problem in problems:
        print(f"check-gates: {problem}")
    summary = (f"{len(gates)} clock gates (" + ", ".join(f"{count[kind]} {kind}" for kind in KINDS)
               + f"), {len(sequential) - len(spares)} flops on {len(chains)} chains")
    if problems:
        print(f"check-gates: FAIL {len(problems)} problems, {summary}")
        return 1
    if not gates or not sequential:
        print(f"check-gates: FAIL nothing to check, {summary}")
        return 1
    print(f"check-gates: PASS every test enable from dft_scan_en, every flop on a chain, {summary}")
    return 0


def inject(args, cells, chains, sram_gate, gates):
    # broken copies, each of which the check must fail
    with open(args.netlist) as handle:
        text = handle.read()

    def reconnect(name, pin, net):
        start = text.index(" " + escaped(name) + " (")
        end = text.index(";", start)
        statement, found = re.subn(r"\." + pin + r"\((\\\S+\s|[^()]*)\)", lambda match: "." + pin + "(" + net + ")",
                                   text[start:end], count=1)
        if not found:
            raise SystemExit(f"check-gates: no pin {pin} on {name}")
        return text[:start] + statement + text[end:]

    if args.inject == "sce_low":
        gate = next(name for name in gates if name.startswith("u_compare.") and UNIT_GATE.fullmatch(name))
        text = reconnect(gate, "SCE", "1'b0")
        print(f"check-gates: copy {args.inject}, {gate} SCE tied low")
    elif args.inject == "sram_test_mode":
        gate = sorted(sram_gate.values())[0]
        text = reconnect(gate, "SCE", "dft_test_mode")
        print(f"check-gates: copy {args.inject}, {gate} SCE from dft_test_mode")
    else:
        chain = chains[2]["flops"]
        middle = len(chain) // 2
        taken, after = chain[middle - 1][0], chain[middle][0]
        text = reconnect(after, "SCD", escaped(cells[taken][1]["SCD"]))
        print(f"check-gates: copy {args.inject}, {taken} taken off chain 2 ({after} now fed from its scan input)")
    with open(args.copy, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
