#!/usr/bin/env python3
"""Compare two synthesized netlists of the top and write the ECO's patch.

A register, clock gate, macro input or output port whose fan-in cone
differs between the release netlist and the patched one is changed. The
patch holds the patched netlist's cones of the changed and the added
registers, with each leaf named as the routed database knows it.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


# NETLIST
class Netlist:
    def __init__(self, path, macro_pins):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.macro_pins = macro_pins
        self.parse(open(path).read())
        self.index()

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    self.widths[name] = (int(high), int(low)) if high is not None else None
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                # An assignment joins two nets, which is kept as a buffer of its own.
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    sys.exit(f"cones.py: cannot read: {statement[:80]}")
                target, source = self.bits(match.group(1).strip()), self.bits(match.group(2).strip())
                if len(target) != len(source):
                    sys.exit(f"cones.py: cannot read: {statement[:80]}")
                for left, right in zip(target, source):
                    self.cells[f"$assign{len(self.cells)}"] = ("$assign", {"A": right, "Y": left})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"cones.py: cannot read: {statement[:80]}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                bits = self.bits(expression.strip())
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
            self.cells[name] = (master, pins)

    def bits(self, expression):
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in self.split_concat(expression[1:-1]):
                result += self.bits(part.strip())
            return result
        match = re.match(r"(\d+)'b([01]+)$", expression)
        if match:
            return [f"1'b{bit}" for bit in match.group(2)]
        match = re.match(r"(\\\S+|[\w$.]+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1).lstrip(chr(92))}[{match.group(2)}]"]
        name = expression.lstrip("\\").strip()
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    @staticmethod
    def split_concat(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return parts

    def direction(self, master, pin):
        if master in self.macro_pins:
            return self.macro_pins[master].get(pin.split("[")[0], "input")
        return "output" if pin in OUTPUT_PINS else "input"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                if kind == "input":
                    self.driver[bit] = ("port", bit, None)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.macro_pins:
            return "macro"
        if master.startswith(("DFF", "SDF")):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        return "logic"


def base_name(name):
    return name.split("$")[0]


# CONE VALUES
# Each leaf (register output, input port, macro pin, clock gate) takes the
# same random patterns in both netlists, and each cell computes its Liberty
# function, so a cone that synthesis only rearranged gives the same values.
# A change that these patterns miss still fails the final equivalence proof.
PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


def leaf_value(name):
    random = hashlib.shake_256(name.encode()).digest(PATTERN_BITS // 8)
    return int.from_bytes(random, "little")


def simulator(netlist, functions):
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        source = netlist.driver.get(net)
        if source is None:
            sys.exit(f"cones.py: net {net} has no driver")
        if source[0] == "port":
            result = leaf_value("P:" + net)
        else:
            name, pin = source[1], source[2]
            master, pins = netlist.cells[name]
            kind = netlist.kind(name)
            if kind == "register":
                result = leaf_value(f"R:{base_name(name)}:{pin}")
            elif kind == "macro":
                result = leaf_value(f"M:{name}:{pin}")
            elif kind == "gate":
                result = leaf_value(f"G:{name}")
            else:
                function_of = functions.get((master, pin))
                if function_of is None:
                    sys.exit(f"cones.py: no Liberty function for {master}/{pin}")
                memo[net] = None
                inputs = {p: value(n) for p, n in pins.items() if netlist.direction(master, p) == "input"}
                if None in inputs.values():
                    sys.exit(f"cones.py: combinational loop through {name}")
                result = function_of(inputs)
        memo[net] = result
        return result

    return value


# EXACT CHECK
# Random patterns rarely reach a wide decode (one word address of 1,024),
# so each cone that they find equal is proven equal by SAT in Yosys, over
# a copy of each netlist cut at its leaves.
def leaf_name(netlist, net):
    if net.startswith("1'b"):
        return None
    source = netlist.driver.get(net)
    if source is None:
        sys.exit(f"cones.py: net {net} has no driver")
    if source[0] == "port":
        return "P:" + net
    name, pin = source[1], source[2]
    kind = netlist.kind(name)
    if kind == "register":
        return f"R:{base_name(name)}:{pin}"
    if kind == "macro":
        return f"M:{name}:{pin}"
    if kind == "gate":
        return f"G:{name}"
    return None


def escaped(name):
    return "\\" + name + " "


def write_cut(netlist, module, prefix, leaves, outputs, path):
    def net_name(net):
        if net.startswith("1'b"):
            return net
        leaf = leaf_name(netlist, net)
        return escaped("L:" + leaf) if leaf else escaped(prefix + net)

    lines = [f"module {module} ("]
    ports = [escaped("L:" + leaf) for leaf in sorted(leaves)] + [escaped("E:" + key) for key in sorted(outputs)]
    lines.append(",\n".join("  " + port for port in ports) + ");")
    lines += [f"  input {escaped('L:' + leaf)};" for leaf in sorted(leaves)]
    lines += [f"  output {escaped('E:' + key)};" for key in sorted(outputs)]
    wires = set()
    body = []
    for name, (master, pins) in netlist.cells.items():
        if netlist.kind(name) != "logic":
            continue
        connections = []
        for pin, net in sorted(pins.items()):
            wire = net_name(net)
            if wire.startswith("\\" + prefix):
                wires.add(wire)
            connections.append(f".{pin}({wire})")
        body.append(f"  {master} {escaped(prefix + name)} ({', '.join(connections)});")
    for key, net in sorted(outputs.items()):
        wire = net_name(net)
        if wire.startswith("\\" + prefix):
            wires.add(wire)
        body.append(f"  assign {escaped('E:' + key)} = {wire};")
    lines += [f"  wire {wire};" for wire in sorted(wires)]
    lines += body + ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def prove_equal(old, new, compared, libraries, work):
    os.makedirs(work, exist_ok=True)
    leaves = set()
    for netlist in (old, new):
        for net in netlist.driver:
            leaf = leaf_name(netlist, net)
            if leaf:
                leaves.add(leaf)
    write_cut(old, "release", "o:", leaves, {k: v for k, v in compared["old"].items()}, f"{work}/release.v")
    write_cut(new, "patched", "n:", leaves, {k: v for k, v in compared["new"].items()}, f"{work}/patched.v")
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [f"read_verilog {work}/release.v", f"read_verilog {work}/patched.v",
               "hierarchy -check", "flatten", "opt_clean",
               "equiv_make release patched equiv", "hierarchy -top equiv",
               "equiv_simple -undef", "equiv_status"]
    with open(f"{work}/prove.ys", "w") as stream:
        stream.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", f"{work}/prove.ys"], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    with open(f"{work}/prove.log", "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"cones.py: Yosys failed, see {work}/prove.log")
    match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", result.stdout)
    if not match:
        sys.exit(f"cones.py: no equivalence status in {work}/prove.log")
    total, proven, unproven = map(int, match.groups())
    if total != len(compared["old"]):
        sys.exit(f"cones.py: {total} compare points in Yosys for {len(compared['old'])} endpoints, see {work}/prove.log")
    different = set()
    for line in result.stdout.splitlines():
        match = re.match(r"\s*Unproven \$equiv .*?\\E:(\S+)_gold\s", line)
        if match:
            different.add(match.group(1))
    if len(different) != unproven:
        sys.exit(f"cones.py: {unproven} unproven points but {len(different)} read, see {work}/prove.log")
    return different


def endpoints(netlist):
    """Every input pin whose cone is compared, keyed by a name common to both netlists."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "input" or pin == "CLK":
                continue
            key = base_name(name) if kind == "register" else name
            result[(kind, key, pin)] = (name, net)
    for name, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.bits(name):
                result[("port", bit, "")] = (bit, bit)
    return result


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.fullmatch(r"[\w.$\[\]:/-]+", text) and "\\" not in text:
        return "{" + text + "}"
    sys.exit(f"cones.py: cannot write {text!r} for Tcl")


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro abstracts, for pin directions")
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty, for cell functions")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True, help="the same patch as a Tcl dict, for the ECO stage")
    args = parser.parse_args()

    macro_pins = {}
    for path in args.lef:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            macro_pins[macro] = {pin: direction.lower() for pin, direction in
                                 re.findall(r"PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.S)}
            macro_pins[macro] = {re.sub(r"\[\d+\]$", "", pin): d for pin, d in macro_pins[macro].items()}

    old = Netlist(args.old, macro_pins)
    new = Netlist(args.new, macro_pins)
    functions = liberty_functions(args.lib)
    old_value = simulator(old, functions)
    new_value = simulator(new, functions)
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)

    old_registers = {base_name(n): n for n in old.cells if old.kind(n) == "register"}
    new_registers = {base_name(n): n for n in new.cells if new.kind(n) == "register"}
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f"cones.py: the patch removes registers, which this ECO does not handle: {removed[:5]}")

    changed, added, common_keys, differ = [], [], [], set()
    for key, (name, net) in sorted(new_endpoints.items()):
        kind, common, pin = key
        if kind == "register" and common not in old_registers:
            added.append(key)
            continue
        if key not in old_endpoints:
            sys.exit(f"cones.py: endpoint {key} has no counterpart in the release netlist")
        common_keys.append(key)
        if old_value(old_endpoints[key][1]) != new_value(net):
            differ.add(key)

    label = {key: ":".join(key) for key in common_keys}
    compared = {"old": {label[key]: old_endpoints[key][1] for key in common_keys},
                "new": {label[key]: new_endpoints[key][1] for key in common_keys}}
    unproven = prove_equal(old, new, compared, args.lib, args.work)
    for key in common_keys:
        if label[key] in unproven:
            changed.append(key)
        elif key in differ:
            sys.exit(f"cones.py: {label[key]} differs on random patterns but was proven equal")
    print(f"compared endpoints {len(common_keys)}: {len(differ)} differ on random patterns, "
          f"{len(changed)} not proven equal")
    missing = sorted(set(old_endpoints) - set(new_endpoints))
    if missing:
        sys.exit(f"cones.py: endpoints of the release netlist are gone: {missing[:5]}")

    # Cells of the patched netlist in the cones of the changed and added endpoints
    cone_cells, seen = [], set()
    stack = [new_endpoints[key][1] for key in changed + added]
    for key in added:
        name = new_endpoints[key][0]
        stack += [net for pin, net in new.cells[name][1].items() if pin != "CLK" and new.direction(new.cells[name][0], pin) == "input"]
    while stack:
        net = stack.pop()
        source = new.driver.get(net)
        if source is None or source[0] != "cell" or source[1] in seen:
            continue
        name = source[1]
        if new.kind(name) != "logic":
            continue
        seen.add(name)
        cone_cells.append(name)
        master, pins = new.cells[name]
        stack += [n for p, n in pins.items() if new.direction(master, p) == "input"]

    net_names = {}

    def reference(net):
        if net.startswith("1'b"):
            return {"const": int(net[-1])}
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"cones.py: net {net} has no driver")
        if source[0] == "port":
            return {"port": net}
        name, pin = source[1], source[2]
        kind = new.kind(name)
        if name in seen:
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return {"net": net_names[net]}
        if kind == "register":
            base = base_name(name)
            if base in old_registers:
                return {"instance": old_registers[base], "pin": pin}
            return {"instance": name, "pin": pin, "added": True}
        return {"instance": name, "pin": pin}

    cells = []
    for index, name in enumerate(sorted(cone_cells, key=lambda n: (len(n), n))):
        master, pins = new.cells[name]
        cells.append({"name": f"eco_{index}", "source": name, "master": master,
                      "pins": {pin: reference(net) for pin, net in sorted(pins.items())}})

    registers = []
    for key in added:
        name = new_endpoints[key][0]
        if name in {r["name"] for r in registers}:
            continue
        master, pins = new.cells[name]
        registers.append({"name": name, "master": master,
                          "pins": {pin: reference(net) for pin, net in sorted(pins.items())}})

    rewired = []
    for key in changed:
        kind, common, pin = key
        old_name = old_endpoints[key][0]
        rewired.append({"kind": kind, "instance": old_name, "pin": pin, "net": reference(new_endpoints[key][1])})

    patch = {"changed": rewired, "registers": registers, "cells": cells}
    with open(args.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    with open(args.tcl, "w") as stream:
        stream.write(f"set patch {tcl_value(patch)}\n")
    print(f"changed endpoints {len(changed)}, added registers {len(registers)}, cone cells {len(cells)}")
    for entry in rewired:
        print(f"  changed {entry['kind']} {entry['instance']} {entry['pin']}")
    for entry in registers:
        print(f"  added {entry['name']}")


if __name__ == "__main__":
    main()
