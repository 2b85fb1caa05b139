#!/usr/bin/env python3
"""Sum sign-off's per-instance power of one level by unit and clock-gate group.

Reads a sign-off output folder (report.json, power/instances.tsv,
activity/activity.tcl), the level's final netlist and the RTL, and writes a
reStructuredText fragment. Unnamed logic cells are given to the module of
the nearest register or macro they feed.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
UNIT_ORDER = ["clock tree", "clock gates", "hold cells", "spares", "port buffers",
              "repair buffers", "fill and taps"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# RTL HIERARCHY
def rtl_instances(rtl_dir):
    modules = {}
    for path in sorted(pathlib.Path(rtl_dir).glob("*.sv")):
        text = path.read_text()
        found = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if found:
            modules[found.group(1)] = text
    names = "|".join(sorted(modules, key=len, reverse=True))
    pattern = re.compile(r"\b(" + names + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.S)
    children = {}
    outputs = {}
    port = re.compile(r"\boutput\s+logic\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)")
    for module, text in modules.items():
        text = re.sub(r"//.*", "", text)
        children[module] = {m.group(2): m.group(1) for m in pattern.finditer(text)
                            if m.group(2) not in modules}
        outputs[module] = set(port.findall(text))
    return children, outputs


def module_of(path, top, children, blocks):
    module = top
    for part in path.split(".")[:-1]:
        if part.startswith("g_") or part.startswith("\\g_"):
            continue
        name = re.sub(r"\[.*$", "", part)
        if name in children.get(module, {}):
            module = children[module][name]
            if module in blocks:
                return module
        else:
            break
    return module


# NETLIST
def read_netlist(path):
    cells = {}
    text = pathlib.Path(path).read_text()
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    for m in body.finditer(text):
        master, name, pins = m.group(1), m.group(2), m.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\").strip()
        connections = {}
        for pin_name, net in pin.findall(pins):
            nets = net.strip("{} \n").split(",") if net.startswith("{") else [net]
            connections[pin_name] = [n.strip().lstrip("\\").strip() for n in nets if n.strip()]
        cells[name] = (master, connections)
    return cells


def is_register(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")) or master.startswith("fakeram")


def fixed_unit(name, master):
    if name.startswith(("clkbuf", "clkleaf", "clkdelay", "clkload")):
        return "clock tree"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("port_buffer", "port_delay", "input", "output")):
        return "port buffers"
    if name.startswith("hold"):
        return "hold cells"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if name.startswith(("rebuffer", "load_slew", "max_length", "wire", "split", "remap", "gate_cloning")):
        return "repair buffers"
    return None


def table(header, rows):
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells[1:]]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off output folder of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--blocks", default="attn_tile,attn_norm", help="hardened modules")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    for need in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (report / need).is_file():
            fail(f"{report / need} is missing")
    figures = json.loads((report / "report.json").read_text()).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "workload_ns", "workload_energy_nj"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    blocks = set(b for b in args.blocks.split(",") if b and b != args.top)
    children, block_outputs = rtl_instances(args.rtl)
    cells = read_netlist(args.netlist)
    if not cells:
        fail(f"no cells read from {args.netlist}")

    # power rows
    power = {}
    with open(report / "power/instances.tsv") as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("instances.tsv header not understood")
        for line in source:
            field = line.rstrip("\n").split("\t")
            if len(field) != 6:
                fail(f"instances.tsv line not understood: {line.strip()}")
            power[field[0]] = (field[1], float(field[2]), float(field[3]), float(field[4]), float(field[5]))
    missing = [n for n in power if n not in cells and fixed_unit(n, power[n][0]) != "fill and taps"]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")

    # activity
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(report / "activity/activity.tcl") as source:
        for line in source:
            if not line.startswith('set "::so::activity('):
                continue
            m = line_re.match(line.strip())
            if not m:
                fail(f"activity line not understood: {line.strip()[:80]}")
            activity[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
    if not activity:
        fail("no activity read")
    clock_rate = max(rate for rate, _ in activity.values())

    # unit of each instance
    unit = {}
    for name, (master, _) in cells.items():
        fixed = fixed_unit(name, master)
        if fixed:
            unit[name] = fixed
        elif is_register(master) or "." in name or master in blocks:
            unit[name] = module_of(name, args.top, children, blocks) if master not in blocks else master
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin_name, nets in pins.items():
            if pin_name in OUTPUT_PINS or pin_name in block_outputs.get(master, ()):
                for net in nets:
                    drivers[net] = name
    # unnamed logic takes the unit of the nearest register it feeds
    frontier = sorted(n for n in unit if is_register(cells[n][0]) or cells[n][0] in blocks)
    while frontier:
        following = []
        for name in frontier:
            master = cells[name][0]
            for pin_name, nets in sorted(cells[name][1].items()):
                if pin_name in OUTPUT_PINS or pin_name in block_outputs.get(master, ()):
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver not in unit:
                        unit[driver] = unit[name]
                        following.append(driver)
        frontier = sorted(set(following))
    for name in cells:
        unit.setdefault(name, "output logic")
    for name, row in power.items():
        if name not in cells:
            unit[name] = "fill and taps"

    # sums
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        row = sums[unit[name]]
        row[0] += 0 if master.startswith(("FILLER", "TAPCELL", "DECAP")) else 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        row[4] += total * 1e3
    instance_total = sum(r[4] for r in sums.values())

    # registers by gate
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, _, _, _, total) in power.items():
        if not master.startswith(("SDF", "DFF")):
            continue
        clock = activity.get(f"{name}.CLK")
        data = activity.get(f"{name}.D")
        if clock is None or data is None:
            fail(f"no activity for {name}")
        group = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
        group = re.sub(r"(\[\*\])+$", "", group)
        row = groups[group]
        row[0] += 1
        row[1] += total * 1e3
        row[2] += clock[0] / clock_rate
        row[3] += data[0] / clock_rate

    gates = []
    for name, (master, _, _, _, total) in power.items():
        if master.startswith("ICG"):
            enable = activity.get(f"{name}.ENA")
            if enable is None:
                fail(f"no activity for {name}.ENA")
            gates.append((name, enable[1]))

    out = []
    title = args.title
    out += [title, "^" * len(title), ""]
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    out += table(["power", "internal", "switching", "leakage", "clock", "sequential", "combinational",
                  "macro", "workload ns", "energy nJ"],
                 [[f"{figures[k]:.3f}" for k in keys] + [f"{figures['workload_ns']:.1f}", f"{figures['workload_energy_nj']:.1f}"]])
    out += [f"Sign-off's figures in mW. The instances sum to {instance_total:.3f} mW; the remaining "
            f"{figures['power_mw'] - instance_total:.3f} mW are the fixed SRAM figures or the partitions at their own runs' power.", ""]
    order = sorted((k for k in sums if k not in UNIT_ORDER), key=lambda k: -sums[k][4]) + [k for k in UNIT_ORDER if k in sums]
    rows = []
    for key in order:
        count, internal, switching, leakage, total = sums[key]
        if count == 0 and total == 0:
            continue
        label = "clock gates and enables" if key == "clock gates" else key
        rows.append([label, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{total:.3f}",
                     f"{100 * total / instance_total:.1f}%"])
    out += table(["unit", "cells", "internal", "switching", "leakage", "total", "share"], rows)
    rows = []
    for key, (count, total, clocked, toggles) in sorted(groups.items(), key=lambda x: -x[1][1])[:20]:
        rows.append([f"``{key}``", count, f"{total:.3f}", f"{clocked / count:.3f}", f"{toggles / count:.3f}"])
    out += ["Registers by group, the largest 20: power in mW, the share of cycles with a clock edge, "
            "and data toggles per cycle and flop.", ""]
    out += table(["group", "flops", "mW", "clocked", "D toggles"], rows)
    free = [(k, v) for k, v in groups.items() if v[2] / v[0] > 0.98]
    free_flops = sum(v[0] for _, v in free)
    free_power = sum(v[1] for _, v in free)
    all_flops = sum(v[0] for v in groups.values())
    out += [f"Flops that no gate covers (clocked in over 98% of cycles): {free_flops} of {all_flops}, "
            f"{free_power:.3f} mW.", ""]
    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, _, _, _, total) in power.items():
        if unit[name] == "clock tree":
            tree[master.split("_ASAP7")[0]][0] += 1
            tree[master.split("_ASAP7")[0]][1] += total * 1e3
    if tree:
        out += ["Clock tree cells by size:", ""]
        out += table(["cell", "count", "mW"], [[k, v[0], f"{v[1]:.3f}"] for k, v in sorted(tree.items(), key=lambda x: -x[1][1])])
    macros = []
    for name, (master, _, _, _, total) in sorted(power.items()):
        if master.startswith("fakeram"):
            enable = activity.get(f"{name}.ce_in")
            clock = activity.get(f"{name}.clk")
            if enable is None or clock is None:
                fail(f"no activity for {name}")
            macros.append([f"``{name}``", master, f"{total * 1e3:.3f}", f"{clock[0] / clock_rate:.3f}",
                           f"{100 * enable[1]:.1f}%"])
    if macros:
        out += ["SRAM macros: the table's power (the fixed figures come on top), the share of cycles with a "
                "clock edge, and the share of the workload with ce_in high:", ""]
        out += table(["macro", "cell", "mW", "clocked", "ce_in high"], macros)
    if gates:
        out += ["Clock gates, with the share of the workload during which the enable is off:", ""]
        out += table(["gate", "enable off"], [[f"``{n}``", f"{100 * (1 - d):.1f}%"] for n, d in sorted(gates)])
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
