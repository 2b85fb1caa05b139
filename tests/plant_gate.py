#!/usr/bin/env python3
import argparse
import re
import sys

# Cells with the same pins and the complement function, so a swapped gate's
# output is wrong on every input. Whether that reaches a port depends on
# where the gate sits.
COMPLEMENTS = {
    "XOR2x1_ASAP7_75t_R": "XNOR2x1_ASAP7_75t_R",
    "XOR2xp5_ASAP7_75t_R": "XNOR2xp5_ASAP7_75t_R",
    "XNOR2xp5_ASAP7_75t_R": "XOR2xp5_ASAP7_75t_R",
    "AND2x2_ASAP7_75t_R": "NAND2xp5_ASAP7_75t_R",
    "NAND2xp5_ASAP7_75t_R": "AND2x2_ASAP7_75t_R",
    "OR2x2_ASAP7_75t_R": "NOR2xp33_ASAP7_75t_R",
    "NOR2xp33_ASAP7_75t_R": "OR2x2_ASAP7_75t_R",
    "INVx1_ASAP7_75t_R": "BUFx2_ASAP7_75t_R",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", default="XOR2x1_ASAP7_75t_R")
    parser.add_argument("--becomes", default="XNOR2x1_ASAP7_75t_R")
    parser.add_argument("--index", type=int, default=0, help="pass over this many instances first")
    parser.add_argument("--prefix", help="take the first instance with this name prefix of any cell in COMPLEMENTS")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # THE INSTANCE OF THE CELL AFTER --index OTHERS
    if args.prefix:
        cells = "|".join(re.escape(cell) for cell in COMPLEMENTS)
        pattern = re.compile(r"^(\s*)(%s)(\s+\\?%s\S*\s*\()" % (cells, re.escape(args.prefix)), re.M)
    else:
        pattern = re.compile(r"^(\s*)(%s)(\s+\S+\s*\()" % re.escape(args.cell), re.M)
    matches = list(pattern.finditer(text))
    if len(matches) <= args.index:
        sys.exit("plant_gate: %d instances of %s in %s, so none has index %d" % (len(matches), args.prefix or args.cell, args.netlist, args.index))
    match = matches[args.index]
    becomes = COMPLEMENTS[match.group(2)] if args.prefix else args.becomes
    name = match.group(3).split()[0]
    text = text[:match.start()] + match.group(1) + becomes + match.group(3) + text[match.end():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print("plant_gate: %s (%s, instance %d) is now %s in %s" % (name, match.group(2), args.index, becomes, args.out))


if __name__ == "__main__":
    main()
