#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--flop", required=True)
    args = parser.parse_args()

    # a copy whose named flop never sees its reset, to show that the check fails on it
    with open(args.netlist) as handle:
        text = handle.read()
    match = re.search(r"^\s*sky130_fd_sc_hd__\w+\s+\\?" + re.escape(args.flop) + r"\S*\s+\(", text, re.M)
    if not match:
        print(f"reset_xcheck: no instance {args.flop}")
        return 1
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.(RESET_B|SET_B)\(([^()]*)\)", r".\1(1'b1)", text[match.start():end], count=1)
    if count == 0:
        print(f"reset_xcheck: {args.flop} has no reset pin")
        return 1
    with open(args.copy, "w") as out:
        out.write(text[:match.start()] + statement + text[end:])
    print(f"reset_xcheck: {statement.split()[1]} reset pin tied off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
