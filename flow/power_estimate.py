#!/usr/bin/env python3
"""Estimate a level's workload power from its synthesized netlist, before layout.

Each flop and SRAM of the new netlist takes the power that it drew in a
reference sign-off run, scaled by the share of cycles in which its clock now
runs, which is its clock gate's open share in the simulator's run of the
workload (GATE DUTY lines of flow/gate_duty.sv). The clock tree scales with
the clocked share of its sinks. All other cells keep the reference's power.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from power_breakdown import read_netlist, fixed_unit  # noqa: E402


def fail(message):
    print(f"power_estimate: {message}", file=sys.stderr)
    sys.exit(1)


def base_name(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="sign-off output folder of the reference run")
    parser.add_argument("--netlist", required=True, help="new synthesized netlist of the level")
    parser.add_argument("--duty", required=True, help="log of the simulator's workload run with gate_duty")
    parser.add_argument("--scope", required=True, help="the level's instance in the bench, e.g. sosnar_attn_tb.dut.u_tile0")
    parser.add_argument("--exclude", default="", help="comma-separated sub-instances of the scope to leave out")
    parser.add_argument("--partition", action="append", default=[],
                        help="ESTIMATE:COUNT, a partition's estimate file and its instance count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference = pathlib.Path(args.reference)
    figures = json.loads((reference / "report.json").read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail("reference report.json has no power_mw")
    power = {}
    with open(reference / "power/instances.tsv") as source:
        source.readline()
        for line in source:
            field = line.rstrip("\n").split("\t")
            if len(field) != 6:
                fail(f"instances.tsv line not understood: {line.strip()}")
            power[field[0]] = (field[1], float(field[5]) * 1e3)
    activity = {}
    with open(reference / "activity/activity.tcl") as source:
        for line in source:
            m = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
            if m:
                activity[m.group(1).replace("\\", "")] = float(m.group(2))
    if not activity:
        fail("no reference activity read")
    clock_rate = max(activity.values())

    # reference flops and macros: power and clocked share, by base name
    reference_flops = {}
    reference_tree = 0.0
    for name, (master, total) in power.items():
        if master.startswith(("SDF", "DFF")) or master.startswith("fakeram"):
            pin = "clk" if master.startswith("fakeram") else "CLK"
            clocked = activity.get(f"{name}.{pin}")
            if clocked is None:
                fail(f"no reference activity for {name}.{pin}")
            reference_flops[base_name(name)] = (total, clocked / clock_rate)
        elif fixed_unit(name, master) == "clock tree":
            reference_tree += total
    free = [p for p, c in reference_flops.values() if c > 0.98]
    free_flop = sum(free) / len(free) if free else 0.0

    # open share of each gate in the workload
    duty = {}
    prefix = args.scope + "."
    for line in pathlib.Path(args.duty).read_text().splitlines():
        m = re.match(r"^GATE DUTY (\S+) (\d+) (\d+)$", line.strip())
        if not m or not m.group(1).startswith(prefix):
            continue
        gate = m.group(1)[len(prefix):]
        if gate.endswith(".u_duty"):
            duty[gate[:-len(".u_duty")] + ".u_icg"] = int(m.group(2)) / int(m.group(3))
    if "BENCH PASS" not in pathlib.Path(args.duty).read_text():
        fail("the workload run did not pass")

    # new netlist: the gate behind each flop's and SRAM's clock
    cells = read_netlist(args.netlist)
    excluded = tuple(x + "." for x in args.exclude.split(",") if x)
    gated_nets = {}
    for name, (master, pins) in cells.items():
        if master.startswith("ICG"):
            if name not in duty:
                fail(f"no workload duty for clock gate {name}")
            gated_nets[pins["GCLK"][0]] = name
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    sinks_before = 0.0
    sinks_after = 0.0
    for name, (master, pins) in sorted(cells.items()):
        if name.startswith(excluded):
            continue
        if master.startswith(("DFF", "SDF")):
            clock_net = pins["CLK"][0]
        elif master.startswith("fakeram"):
            clock_net = pins["clk"][0]
        else:
            continue
        gate = gated_nets.get(clock_net)
        before, clocked = reference_flops.get(base_name(name), (free_flop, 1.0))
        share = duty[gate] if gate else clocked
        after = before * share / clocked if clocked > 0 else before
        row = rows[gate or "(free clock)"]
        row[0] += 1
        row[1] += before
        row[2] += after
        if not master.startswith("fakeram"):
            sinks_before += clocked
            sinks_after += share
    tree_after = reference_tree * sinks_after / sinks_before if sinks_before else reference_tree

    saving = sum(r[1] - r[2] for r in rows.values()) + reference_tree - tree_after
    partition_lines = []
    for entry in args.partition:
        path, count = entry.rsplit(":", 1)
        found = re.search(r"^saving mW (\S+)", pathlib.Path(path).read_text(), re.M)
        if not found:
            fail(f"no saving in {path}")
        saving += int(count) * float(found.group(1))
        partition_lines.append(f"partition {path} x{count}: {float(found.group(1)):.3f} mW each")
    estimate = figures["power_mw"] - saving
    lines = [f"reference power_mw {figures['power_mw']:.3f}",
             f"estimate power_mw {estimate:.3f}",
             f"saving mW {saving:.3f} ({100 * saving / figures['power_mw']:.1f}%)",
             f"clock tree mW {reference_tree:.3f} -> {tree_after:.3f}"] + partition_lines + [
             "", "gate\tsinks\topen share\treference mW\testimate mW"]
    for gate, (count, before, after) in sorted(rows.items(), key=lambda x: -(x[1][1] - x[1][2])):
        share = duty.get(gate, 1.0)
        lines.append(f"{gate}\t{count}\t{share:.3f}\t{before:.3f}\t{after:.3f}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(partition_lines)]))


if __name__ == "__main__":
    main()
