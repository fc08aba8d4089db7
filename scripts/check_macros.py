#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?)\s*;\s*$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def components(path):
    """Each statement of the COMPONENTS section, as its text."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body = text[text.index(";", start) + 1:end]
    return text, start, end, body.split(";")


def macros(path):
    found = {}
    for statement in components(path)[3]:
        match = COMPONENT.match(statement + ";")
        if not match or match.group(2) != MACRO:
            continue
        place = PLACE.search(match.group(3))
        found[match.group(1)] = place.groups() if place else None
    return found


def inject(source, target):
    """Copy of a DEF with the first SRAM one site to the right."""
    text, start, end, body = components(source)
    for index, statement in enumerate(body):
        match = COMPONENT.match(statement + ";")
        if match and match.group(2) == MACRO:
            place = PLACE.search(statement)
            x = int(place.group(2)) + 460
            body[index] = statement[:place.start(2)] + str(x) + statement[place.end(2):]
            print(f"check-macros: moved {match.group(1)} to x {x}")
            break
    head = text[:text.index(";", start) + 1]
    with open(target, "w") as handle:
        handle.write(head + ";".join(body) + text[end:])


def main():
    parser = argparse.ArgumentParser(description="compare the SRAMs of two DEFs")
    parser.add_argument("--inject", choices=["move"])
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    if args.inject:
        inject(args.base, args.changed)
        return 0

    base = macros(args.base)
    changed = macros(args.changed)
    faults = []
    if len(base) != 9:
        faults.append(f"the base holds {len(base)} SRAMs, not 9")
    for name in sorted(set(base) | set(changed)):
        if name not in changed:
            faults.append(f"{name} is missing")
        elif name not in base:
            faults.append(f"{name} is new")
        elif base[name] != changed[name]:
            faults.append(f"{name} was {' '.join(base[name] or ['unplaced'])}, is {' '.join(changed[name] or ['unplaced'])}")
    for fault in faults:
        print(f"check-macros: FAIL {fault}")
    if faults:
        return 1
    print(f"check-macros: PASS {len(base)} SRAMs keep their names, places and orientations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
