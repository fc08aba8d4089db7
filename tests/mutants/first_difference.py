import sys

# fields of the traced words, most significant first
CORE_FIELDS = [("ref_tready", 1), ("cam_tready", 1), ("dma_row_offset", 2), ("dma_row_offset_valid", 1),
               ("rec_tvalid", 1), ("rec_tlast", 1), ("rec_tdata", 64), ("dft_scan_out", 9)]
FABRIC_FIELDS = [("ahb_hreadyout", 1), ("ahb_hresp", 1), ("ahb_irq", 1), ("ahb_hrdata", 32)]


def read_trace(path):
    changes = {"core": [], "fabric": []}
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if len(words) < 4 or words[0] != "TRACE":
                continue
            clock, cycle = words[1], int(words[2])
            if clock == "core":
                value = (int(words[3], 16) << 9) | int(words[4], 16)
            else:
                value = int(words[3], 16)
            changes[clock].append((cycle, value))
    return changes


def value_at(changes, cycle):
    value = 0
    for when, word in changes:
        if when > cycle:
            break
        value = word
    return value


def first_cycle(golden, mutant):
    for (golden_cycle, golden_value), (mutant_cycle, mutant_value) in zip(golden, mutant):
        if golden_cycle != mutant_cycle or golden_value != mutant_value:
            return min(golden_cycle, mutant_cycle)
    if len(golden) != len(mutant):
        longer = golden if len(golden) > len(mutant) else mutant
        return longer[min(len(golden), len(mutant))][0]
    return None


def bit_names(fields, difference):
    names = []
    low = sum(width for _, width in fields)
    for name, width in fields:
        low -= width
        bits = [bit for bit in range(width - 1, -1, -1) if difference >> (low + bit) & 1]
        if not bits:
            continue
        if width == 1:
            names.append(name)
            continue
        ranges = []
        for bit in bits:
            if ranges and ranges[-1][1] == bit + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        names.append(name + "[" + ",".join(str(high) if high == low_bit else f"{high}:{low_bit}"
                                           for high, low_bit in ranges) + "]")
    return " ".join(names)


def main():
    golden_path, mutant_path, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    golden, mutant = read_trace(golden_path), read_trace(mutant_path)

    # The bench starts the core clock low and the fabric clock 7.3 ns late at 20 ns, so these are the
    # nominal times of each clock's edges. They only order a difference in one clock against one in the
    # other, and a run that changes the core period can be misordered by them.
    edge_time = {"core": lambda cycle: (cycle + 0.5) * period,
                 "fabric": lambda cycle: 17.3 + 20.0 * cycle}
    fields = {"core": CORE_FIELDS, "fabric": FABRIC_FIELDS}

    found = []
    for clock in ("core", "fabric"):
        cycle = first_cycle(golden[clock], mutant[clock])
        if cycle is not None:
            found.append((edge_time[clock](cycle), clock, cycle))
    if not found:
        print("identical")
        return
    _, clock, cycle = min(found)
    difference = value_at(golden[clock], cycle) ^ value_at(mutant[clock], cycle)
    print(f"cycle={clock} {cycle} {bit_names(fields[clock], difference)}")


if __name__ == "__main__":
    main()
