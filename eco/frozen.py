#!/usr/bin/env python3
"""Write the [frozen] table of an ECO sign-off configuration from the ECO stage's list of changes."""

import argparse
import sys

REASON = ("the functional ECO of release 1.3 (ERR_INFO and ID version 2): it adds the patched netlist's "
          "cones (eco_*), the new registers, which are new sinks of existing clock leaves, and its repair and "
          "hold cells, removes the release gates that only the replaced cones used, and rewires the changed "
          "registers' D pins and the scan input of the chain flop after the new ones")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="changes.txt of the ECO stage")
    parser.add_argument("--start", required=True, help="the release top DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added, removed, rewired, sinks = [], [], [], []
    for line in open(args.changes):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "added":
            added.append(fields[1])
        elif fields[0] == "removed":
            removed.append(fields[1])
        elif fields[0] == "rewired":
            rewired.append(fields[1])
        elif fields[0] == "sink":
            sinks.append(fields[1])
        elif fields[0] != "net":
            sys.exit(f"frozen.py: cannot read {line.strip()}")
    missing = [name for name in sinks if name not in added]
    if missing:
        sys.exit(f"frozen.py: clock sinks that the ECO did not add: {missing[:5]}")

    names = sorted({name.replace("\\", "") for name in added + removed + rewired})
    lines = [
        f"# Written by eco/frozen.py from the ECO stage's {args.changes} (make eco-frozen).",
        f"# {len(added)} cells added, {len(sinks)} of them new clock sinks, {len(removed)} removed, "
        f"{len(rewired)} rewired.",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]',
        "except = [",
    ]
    lines += ["  " + toml_string(name) + "," for name in names]
    lines += ["]", f'reason = "{REASON}"', ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{args.out}: {len(added)} added, {len(removed)} removed, {len(rewired)} rewired, {len(sinks)} new sinks")


def toml_string(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


if __name__ == "__main__":
    main()
