#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_gates import SRAM, classify_gates, sequential_cells  # noqa: E402
from scan_shift import INSTANCE, PIN, clean, escaped, read_netlist, drivers_of, trace, unused_spare  # noqa: E402

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
HELD = {"clk": "clk", "ahb_hclk": "ahb_hclk", "rst_n": "1'b1", "ahb_hresetn": "1'b1",
        "dft_scan_en": "scan_en", "dft_test_mode": "1'b1", "dft_scan_in": "scan_in"}
SRAM_PINS = ("csb0", "web0", "wmask0", "addr0", "din0")
KIND_ORDER = ("other", "FIFO entry", "SRAM", "unit")
BIASES = (0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 1 / 32, 31 / 32)


def liberty_functions(path):
    # output functions of every combinational cell, as Python over bit vectors
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    text = text.strip()
    if text in ("0", "1"):
        return (lambda value: lambda pins, mask: mask if value else 0)(text == "1"), []
    if "'" in text:
        raise ValueError(f"function {text} not handled")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"pins[{match.group(0)!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda pins, mask: ({expression}) & mask"), names


def ports_of(text):
    ports = []
    for direction, high, low, name in PORT.findall(text):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


class Evaluator:
    # bit-parallel evaluation of a cone, on as many states as the integers hold bits
    def __init__(self, cells, drivers, kinds, functions, sources, targets):
        self.order = []
        self.compiled = {}
        self.used = set()
        done = {"1'b0", "1'b1"}
        stack = [(net, False) for net in targets]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if net in sources:
                self.used.add(net)
                done.add(net)
                continue
            if net not in drivers:
                raise ValueError(f"net {net} in an enable cone has no driver")
            name, pin = drivers[net]
            if name == "assign":
                if expanded:
                    self.order.append(("assign", pin, net))
                    done.add(net)
                else:
                    stack.append((net, True))
                    stack.append((pin, False))
                continue
            master, pins = cells[name]
            if kinds.get(master) or master == SRAM:
                raise ValueError(f"net {net} is driven by {master} {name} but is no source")
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = compile_function(functions[master][pin])
            function, inputs = self.compiled[(master, pin)]
            if expanded:
                self.order.append((function, {input_pin: pins.get(input_pin, "1'b0") for input_pin in inputs}, net))
                done.add(net)
            else:
                stack.append((net, True))
                for input_pin in inputs:
                    stack.append((pins.get(input_pin, "1'b0"), False))

    def run(self, values, mask):
        values = dict(values)
        values["1'b0"] = 0
        values["1'b1"] = mask
        for function, pins, net in self.order:
            if function == "assign":
                values[net] = values[pins]
            else:
                values[net] = function({pin: values[source] for pin, source in pins.items()}, mask)
        return values


def random_columns(generator, rows, width, biases):
    bits = generator.random((rows, width)) < biases[None, :]
    packed = numpy.packbits(bits, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("reference")
    parser.add_argument("liberty")
    parser.add_argument("out_dir")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--patterns", type=int, default=28)
    parser.add_argument("--candidates", type=int, default=4096)
    parser.add_argument("--batches", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, help="simulate only the first patterns")
    parser.add_argument("--parts", type=int, default=1)
    parser.add_argument("--inject", choices=["gate_low", "d_swap"])
    parser.add_argument("--copy")
    parser.add_argument("--aliases", help="a metal-only change's listing: lines 'register SPARE NAME' pair a used "
                        "spare flop with the reference's register; 'inst' and 'net' lines are passed over")
    args = parser.parse_args()
    problems = []

    # routed chains, flops and gates
    cells, assigns = read_netlist(args.netlist)
    drivers = drivers_of(cells, assigns)
    kinds = sequential_cells(args.liberty)
    chains = []
    for bit in range(args.chains):
        chain, found = trace(cells, drivers, bit)
        chains.append(chain)
        problems += found
    flops = [name for chain in chains for name, _, _ in chain["flops"]]
    index = {name: number for number, name in enumerate(flops)}
    sequential = [name for name, (master, _) in cells.items() if kinds.get(master) in ("flop", "latch")]
    spares = [name for name in sequential if name not in index and unused_spare(name, cells[name][1])]
    if spares:
        print(f"capture: {len(spares)} unused spare flops off the chains, every input on a spare tie, not captured")
    for name in sequential:
        if name not in index and name not in spares:
            problems.append(f"{name} is on no chain and cannot be loaded")
    kind_of, sram_gate, found = classify_gates(cells, drivers, kinds)
    problems += found
    gates = sorted(kind_of)
    macros = sorted(sram_gate)

    if args.inject:
        return inject(args, cells, chains, sram_gate)

    # the reference: same flops by name, each D on a net of its own for the load
    with open(args.reference) as handle:
        reference_text = handle.read()
    reference_cells, reference_assigns = read_netlist(args.reference)

    # A change on a routed layout keeps its flops' names, while synthesis of
    # the patched RTL may give a changed flop another suffix ($_DFFE_ for
    # $_DFF_): such a pair, alone under its name without the suffix, is one flop.
    def sequential_names(cells):
        return {name for name, (master, _) in cells.items() if kinds.get(master) in ("flop", "latch")}
    unpaired = defaultdict(list)
    for name in sequential_names(reference_cells) - set(index):
        unpaired[name.split("$")[0]].append(name)
    alias = {}
    for name in set(index) - sequential_names(reference_cells):
        found = unpaired.get(name.split("$")[0], [])
        if len(found) == 1:
            alias[found[0]] = name
    if alias:
        print(f"capture: {len(alias)} flops paired by name without the synthesis suffix")
    if args.aliases:
        listed = 0
        with open(args.aliases) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == "register":
                    spare, register = words[1], clean(words[2])
                    if spare not in index:
                        problems.append(f"listed spare flop {spare} is not on a chain")
                    if register not in sequential_names(reference_cells):
                        problems.append(f"listed register {register} is not in the reference")
                    alias[register] = spare
                    listed += 1
                elif len(words) == 2 and words[0] in ("inst", "net"):
                    continue
                else:
                    problems.append(f"unparsed line in {args.aliases}: {line.strip()}")
        if listed == 0:
            problems.append(f"no register pair in {args.aliases}")
        print(f"capture: {listed} spare flops paired with registers by the change's listing")
    reference_cells = {alias.get(name, name): cell for name, cell in reference_cells.items()}
    reference_drivers = drivers_of(reference_cells, reference_assigns)
    reference_sequential = sequential_names(reference_cells)
    for name in sorted(reference_sequential - set(index))[:20]:
        problems.append(f"reference flop {name} is not in the netlist")
    for name in sorted(set(index) - reference_sequential)[:20]:
        problems.append(f"flop {name} is not in the reference")
    for name in gates:
        if kinds.get(reference_cells.get(name, ("", {}))[0]) != "clock gate":
            problems.append(f"clock gate {name} is not in the reference")
    for name in macros:
        if reference_cells.get(name, ("", {}))[0] != SRAM:
            problems.append(f"SRAM {name} is not in the reference")
    if problems:
        for problem in problems[:40]:
            print(f"capture: {problem}")
        print(f"capture: FAIL {len(problems)} problems before simulation")
        return 1

    os.makedirs(args.out_dir, exist_ok=True)
    statements = reference_text.split(";\n")
    loads = []
    for number, statement in enumerate(statements):
        match = INSTANCE.match(statement.strip() + ";")
        if not match or alias.get(clean(match.group(2)), clean(match.group(2))) not in index:
            continue
        flop = index[alias.get(clean(match.group(2)), clean(match.group(2)))]
        source = dict(PIN.findall(statement)).get("D")
        if source is None:
            print(f"capture: FAIL reference flop {clean(match.group(2))} has no D pin")
            return 1
        statements[number] = re.sub(r"\.D\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".D(capture_load_{flop})", statement, count=1)
        loads.append((flop, f"  assign capture_load_{flop} = {source};\n"))
    reference_text = ";\n".join(statements)
    reference_text = re.sub(r"^module\s+hpv_top\s*\(", "module hpv_top_reference(", reference_text, count=1, flags=re.M)
    head = reference_text.index(";", reference_text.index("module hpv_top_reference(")) + 2
    tail = reference_text.rindex("endmodule")
    reference_text = (reference_text[:head] + "".join(f"  wire capture_load_{flop};\n" for flop, _ in loads)
                      + reference_text[head:tail] + "".join(text for _, text in loads) + reference_text[tail:])
    if sorted(flop for flop, _ in loads) != list(range(len(flops))):
        print(f"capture: FAIL {len(loads)} of {len(flops)} reference flops found for the load")
        return 1
    with open(f"{args.out_dir}/reference.v", "w") as out:
        out.write(reference_text)

    # ports of the top, driven alike on both sides
    ports = ports_of(reference_text)
    inputs = [(name, width) for direction, name, width in ports if direction == "input" and name not in HELD]
    outputs = [(name, width) for direction, name, width in ports if direction == "output" and name != "dft_scan_out"]
    input_bits = sum(width for _, width in inputs)
    output_bits = sum(width for _, width in outputs)

    # Each gate is opened by a pattern of its own or shares one: its enable's
    # cone is evaluated on random states of its inputs, those set by the
    # pattern held, and the first state that opens it is kept.
    gate_nets = [reference_cells[name][1].get("GATE", "1'b0") for name in gates]
    sources = {}
    for name in index:
        sources[reference_cells[name][1]["Q"]] = ("flop", index[name])
    offset = 0
    for name, width in inputs:
        for bit in range(width):
            sources[f"{name}[{bit}]" if width > 1 else name] = ("input", offset + bit)
        offset += width
    for port, value in (("rst_n", 1), ("ahb_hresetn", 1), ("dft_test_mode", 1), ("dft_scan_en", 0)):
        sources[port] = ("held", value)
    for number, macro in enumerate(macros):
        for bit, net in enumerate(sram_dout_nets(reference_text, macro)):
            if net:
                sources[net] = ("sram", number * 32 + bit)
    functions = liberty_functions(args.liberty)
    generator = numpy.random.default_rng(args.seed)
    width = args.candidates
    biases = numpy.array([BIASES[column % len(BIASES)] for column in range(width)])
    mask = (1 << width) - 1
    order = sorted(range(len(gates)), key=lambda gate: (KIND_ORDER.index(kind_of[gates[gate]]), gates[gate]))
    fixed = []
    planned = {}
    unopened = []
    for gate in order:
        cone = Evaluator(reference_cells, reference_drivers, kinds, functions, sources, [gate_nets[gate]])
        free = sorted(net for net in cone.used if sources[net][0] != "held")
        for pattern in fixed + [{}]:
            tries = args.batches if pattern else 8 * args.batches
            found = search(cone, gate_nets[gate], free, pattern, sources, generator, width, biases, mask, tries)
            if found is not None:
                if not pattern:
                    fixed.append(pattern)
                pattern.update(found)
                planned[gates[gate]] = next(number for number, other in enumerate(fixed) if other is pattern)
                break
        else:
            unopened.append(gates[gate])

    # Patterns that open gates go where both clocks give the capture edge. The
    # rest of each state, and every other pattern, is random.
    count = max(args.patterns, len(fixed) + 2)
    both = [slot for slot in range(count) if capture_kind(slot, count) == "both"]
    patterns = []
    targets = iter(fixed)
    for slot in range(count):
        pattern = next(targets, {}) if capture_kind(slot, count) == "both" else {}
        bias = BIASES[slot % len(BIASES)] if slot >= len(fixed) else 0.5
        groups = [list((generator.random(size) < bias).astype(int)) for size in (len(flops), input_bits, 32 * len(macros))]
        for net, bit in pattern.items():
            kind, number = sources[net]
            groups[("flop", "input", "sram").index(kind)][number] = bit
        patterns.append(tuple(groups))

    edges = [capture_kind(slot, count) for slot in range(count)]
    if args.limit:
        count = min(count, args.limit)
        patterns = patterns[:count]
        edges = edges[:count]

    # Parts of the pattern list run side by side, each in a folder of its own
    # with the same design include.
    parts = min(args.parts, count)
    for part in range(parts):
        first, last = count * part // parts, count * (part + 1) // parts
        folder = args.out_dir if parts == 1 else f"{args.out_dir}/part_{part}"
        os.makedirs(folder, exist_ok=True)
        write_memories(folder, patterns[first:last], chains, index, input_bits, len(macros))
        with open(f"{folder}/flops.txt", "w") as out:
            out.write("".join(f"{name}\n" for name in flops))
        write_includes(folder, chains, flops, gates, kind_of, macros, inputs, outputs, input_bits, output_bits,
                       edges[first:last], first,
                       {name: reference for reference, name in alias.items()})
    summary = {"netlist": args.netlist, "reference": args.reference, "flops": len(flops),
               "gates": len(gates), "patterns": count, "gate_patterns": len(fixed),
               "predicted_unopened": unopened, "planned": {gate: both[number] for gate, number in planned.items()}, "lengths": [chain["length"] for chain in chains]}
    with open(f"{args.out_dir}/patterns.json", "w") as out:
        json.dump(summary, out, indent=1)
    print(f"capture: {len(flops)} flops on chains of {', '.join(str(chain['length']) for chain in chains)}, "
          f"{len(gates)} gates, {count} patterns, {len(fixed)} of them set to open gates"
          + (f", {len(unopened)} gates open in no candidate: {', '.join(unopened[:5])}" if unopened else ""))
    return 0


def search(cone, net, free, pattern, sources, generator, width, biases, mask, batches):
    # a state of the gate's own inputs that opens it, with those already set
    # by the pattern held
    for _ in range(batches):
        values = {}
        randoms = random_columns(generator, len(free), width, biases)
        for number, source in enumerate(free):
            values[source] = (mask if pattern[source] else 0) if source in pattern else randoms[number]
        for source in cone.used:
            if sources[source][0] == "held":
                values[source] = mask * sources[source][1]
        enable = cone.run(values, mask)[net]
        if enable:
            column = (enable & -enable).bit_length() - 1
            return {source: values[source] >> column & 1 for source in free}
    return None


def capture_kind(slot, count):
    # which clocks give the capture edge of a pattern
    return {count - 2: "core", count - 1: "fabric"}.get(slot, "both")


def sram_dout_nets(text, macro):
    start = text.index(" " + escaped(macro) + " (")
    end = text.index(";", start)
    match = re.search(r"\.dout0\(\s*\{([^}]*)\}\s*\)", text[start:end], re.S)
    if not match:
        return []
    nets = [clean(net) for net in match.group(1).split(",")]
    return list(reversed(nets))


def write_memories(out_dir, patterns, chains, index, input_bits, srams):
    with open(f"{out_dir}/state.mem", "w") as out:
        for state, _, _ in patterns:
            for word in range(0, len(state), 32):
                value = sum(bit << number for number, bit in enumerate(state[word:word + 32]))
                out.write(f"{value:08x}\n")
    with open(f"{out_dir}/inputs.mem", "w") as out:
        for _, stimulus, _ in patterns:
            value = sum(bit << number for number, bit in enumerate(stimulus))
            out.write(f"{value:0{(input_bits + 3) // 4}x}\n")
    with open(f"{out_dir}/sram.mem", "w") as out:
        for _, _, memory in patterns:
            for word in range(srams):
                value = sum(bit << number for number, bit in enumerate(memory[32 * word:32 * word + 32]))
                out.write(f"{value:08x}\n")

    # per chain and position: the flop, and the inversions from the input to
    # its Q and from its Q to the output
    longest = max(chain["length"] for chain in chains)
    with open(f"{out_dir}/chains.mem", "w") as out:
        for chain in chains:
            for position in range(longest):
                if position >= chain["length"]:
                    out.write("80000000\n")
                    continue
                name, pin, parity = chain["flops"][position]
                into = parity ^ (pin == "Q_N")
                out_of = chain["invert"] ^ into
                out.write(f"{(into << 30) | (out_of << 29) | index[name]:08x}\n")


def write_includes(out_dir, chains, flops, gates, kind_of, macros, inputs, outputs, input_bits, output_bits, kinds, first,
                   reference_names):
    longest = max(chain["length"] for chain in chains)
    with open(f"{out_dir}/hpv_capture_sizes.svh", "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};\n")
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int STATE_WORDS = {(len(flops) + 31) // 32};\n")
        out.write(f"localparam int GATES = {len(gates)};\n")
        out.write(f"localparam int SRAMS = {len(macros)};\n")
        out.write(f"localparam int INPUT_BITS = {input_bits};\n")
        out.write(f"localparam int OUTPUT_BITS = {output_bits};\n")
        out.write(f"localparam int PATTERNS = {len(kinds)};\n")
        out.write(f"localparam int FIRST_PATTERN = {first};\n")
        out.write("localparam string GATE_KIND [GATES] = '{" + ", ".join(f'"{kind_of[gate]}"' for gate in gates) + "};\n")
        out.write("localparam string GATE_NAME [GATES] = '{" + ", ".join(f'"{gate}"' for gate in gates) + "};\n")
        out.write("localparam bit CORE_EDGE [PATTERNS] = '{" + ", ".join("0" if kind == "fabric" else "1" for kind in kinds) + "};\n")
        out.write("localparam bit FABRIC_EDGE [PATTERNS] = '{" + ", ".join("0" if kind == "core" else "1" for kind in kinds) + "};\n")

    with open(f"{out_dir}/hpv_capture_design.svh", "w") as out:
        for instance, module, scan_out in (("dut", "hpv_top", "scan_out"), ("reference", "hpv_top_reference", "")):
            connections = [f".{port}({'reference_' + net if instance == 'reference' and net in ('clk', 'ahb_hclk') else net})"
                           for port, net in HELD.items()]
            offset = 0
            for name, width in inputs:
                connections.append(f".{name}(inputs[{offset + width - 1}:{offset}])")
                offset += width
            offset = 0
            for name, width in outputs:
                connections.append(f".{name}({instance}_out[{offset + width - 1}:{offset}])")
                offset += width
            connections.append(f".dft_scan_out({scan_out})")
            out.write(f"  {module} {instance} (\n    " + ",\n    ".join(connections) + "\n  );\n\n")
            for macro in macros:
                out.write(f"  defparam {instance}.{escaped(macro)}.VERBOSE = 0;\n")
            out.write("\n")

        out.write("task automatic force_load();\n")
        for flop in range(len(flops)):
            out.write(f"  force reference.capture_load_{flop} = state[{flop}];\n")
        out.write("endtask\n\ntask automatic release_load();\n")
        for flop in range(len(flops)):
            out.write(f"  release reference.capture_load_{flop};\n")
        out.write("endtask\n\ntask automatic read_flops();\n")
        for flop, name in enumerate(flops):
            out.write(f"  routed_q[{flop}] = dut.{escaped(name)}.Q;\n")
            out.write(f"  reference_q[{flop}] = reference.{escaped(reference_names.get(name, name))}.Q;\n")
        out.write("endtask\n\ntask automatic read_gates();\n")
        for gate, name in enumerate(gates):
            out.write(f"  routed_gclk[{gate}] = dut.{escaped(name)}.GCLK;\n")
            out.write(f"  reference_gclk[{gate}] = reference.{escaped(name)}.GCLK;\n")
        out.write("endtask\n\ntask automatic force_srams();\n")
        for number, macro in enumerate(macros):
            for instance in ("dut", "reference"):
                out.write(f"  force {instance}.{escaped(macro)}.dout0 = sram_data[{number}];\n")
        out.write("endtask\n\ntask automatic read_srams();\n")
        for number, macro in enumerate(macros):
            for instance in ("dut", "reference"):
                pins = ", ".join(f"{instance}.{escaped(macro)}.{pin}" for pin in SRAM_PINS)
                out.write(f"  {instance}_sram_clock[{number}] = {instance}.{escaped(macro)}.clk0;\n")
                out.write(f"  {instance}_sram_pins[{number}] = {{{pins}}};\n")
        out.write("endtask\n")


def inject(args, cells, chains, sram_gate):
    # broken copies, each of which the check must fail
    with open(args.netlist) as handle:
        text = handle.read()

    def reconnect(name, pin, net):
        start = text.index(" " + escaped(name) + " (")
        end = text.index(";", start)
        statement, found = re.subn(r"\." + pin + r"\((\\\S+\s|[^()]*)\)", lambda match: "." + pin + "(" + net + ")",
                                   text[start:end], count=1)
        if not found:
            raise SystemExit(f"capture: no pin {pin} on {name}")
        return text[:start] + statement + text[end:]

    if args.inject == "gate_low":
        gate = sram_gate[sorted(sram_gate)[-1]]
        text = reconnect(gate, "GATE", "1'b0")
        print(f"capture: copy {args.inject}, {gate} GATE tied low")
    else:
        chain = chains[4]["flops"]
        victim, source = chain[len(chain) // 2][0], chain[len(chain) // 3][0]
        text = reconnect(victim, "D", escaped(cells[source][1]["D"]))
        print(f"capture: copy {args.inject}, {victim} D taken from the D net of {source}")
    with open(args.copy, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
