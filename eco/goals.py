#!/usr/bin/env python3
"""Count what the ECO will change in the release's routed top, from its patch alone.

The counts follow the ECO stage's own rules on the release's final netlist:
cells of the patch are added, changed pins are rewired, and gates that then
drive nothing are swept back to the first gate with a load. Hold cells are
counted apart, since only the routed timing decides them.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import Netlist  # noqa: E402

SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "TAP", "FILLER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="the release's final top netlist")
    parser.add_argument("--lef", action="append", default=[], help="macro abstracts, for pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macro_pins = {}
    for path in args.lef:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = re.findall(r"PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.S)
            macro_pins[macro] = {re.sub(r"\[\d+\]$", "", pin): d.lower() for pin, d in pins}
    patch = json.load(open(args.patch))
    release = Netlist(args.netlist, macro_pins)
    loads = {net: len(entries) for net, entries in release.loads.items()}
    port_bits = set()
    for name, kind in release.ports.items():
        port_bits.update(release.bits(name))
        if kind == "output":
            for bit in release.bits(name):
                loads[bit] = loads.get(bit, 0) + 1

    def pin_net(instance, pin):
        cell = release.cells.get(instance)
        if cell is None:
            sys.exit(f"goals.py: no instance {instance} in {args.netlist}")
        return cell[1].get(pin)

    # NEW LOADS
    touched, new_nets = set(), set()
    for entry in patch["cells"] + patch["registers"]:
        for pin, reference in entry["pins"].items():
            if pin == "CLK":
                continue
            if "net" in reference:
                new_nets.add(reference["net"])
            elif "port" in reference:
                loads[reference["port"]] = loads.get(reference["port"], 0) + 1
                touched.add(reference["port"])
            elif "instance" in reference and not reference.get("added"):
                net = pin_net(reference["instance"], reference["pin"])
                loads[net] = loads.get(net, 0) + 1
                touched.add(net)

    # REWIRED PINS AND SWEEP
    work = []
    for change in patch["changed"]:
        old = pin_net(change["instance"], change["pin"])
        if old is None:
            continue
        loads[old] -= 1
        touched.add(old)
        work.append(old)
    removed, destroyed = set(), set()
    while work:
        net = work.pop()
        if net in destroyed or loads.get(net, 0) > 0 or net in port_bits:
            continue
        source = release.driver.get(net)
        if source is None or source[0] != "cell" or source[1] in removed:
            continue
        name = source[1]
        master, pins = release.cells[name]
        if master in macro_pins or master.startswith(SEQUENTIAL) or master == "$assign":
            continue
        outputs = [n for p, n in pins.items() if release.direction(master, p) == "output"]
        if any(loads.get(n, 0) > 0 for n in outputs):
            continue
        removed.add(name)
        destroyed.update(outputs)
        for pin, input_net in pins.items():
            if release.direction(master, pin) == "input" and not input_net.startswith("1'b"):
                loads[input_net] -= 1
                touched.add(input_net)
                work.append(input_net)
    touched -= destroyed

    # CLOCK AND SCAN
    # At most one clock leaf and one scan enable net for each new flop, the
    # chain's broken link, and the new flops' outputs, which are new nets.
    registers = len(patch["registers"])
    estimate = {
        "cells_added": len(patch["cells"]) + registers,
        "cells_removed": len(removed),
        "nets_new": len(new_nets) + registers,
        "nets_touched": len(touched),
        "nets_clock_scan": 2 * registers + 1,
    }
    estimate["nets_rerouted"] = estimate["nets_new"] + estimate["nets_touched"] + estimate["nets_clock_scan"]
    with open(args.out, "w") as stream:
        json.dump({"estimate": estimate, "removed": sorted(removed)}, stream, indent=1)
    for key, value in estimate.items():
        print(f"{key} {value}")


if __name__ == "__main__":
    main()
