#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", default="XOR2x1_ASAP7_75t_R")
    parser.add_argument("--becomes", default="XNOR2x1_ASAP7_75t_R")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # FIRST INSTANCE OF THE CELL
    # The replacement has the same pins and the complement function, so the
    # gate is wrong on every input.
    pattern = re.compile(r"^(\s*)%s(\s+\S+\s*\()" % re.escape(args.cell), re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("plant_gate: no instance of %s in %s" % (args.cell, args.netlist))
    name = match.group(2).split()[0]
    text = text[:match.start()] + match.group(1) + args.becomes + match.group(2) + text[match.end():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print("plant_gate: %s is now %s in %s" % (name, args.becomes, args.out))


if __name__ == "__main__":
    main()
