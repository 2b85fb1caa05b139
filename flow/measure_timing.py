import argparse
import re
import statistics
import sys
import textwrap
from pathlib import Path


class ParseError(Exception):
    pass


NUMBER = r"(-?\d+(?:\.\d+)?)"
ARRIVALS = rf"{NUMBER} {NUMBER} {NUMBER} {NUMBER}"
LINE_FORMS = {
    "corner": re.compile(r"^corner (\S+)$"),
    "mode": re.compile(r"^mode (\S+)$"),
    "typical_cells": re.compile(r"^typical_cells (\d+)$"),
    "slack": re.compile(rf"^slack (setup|hold) (\S+) {NUMBER} {NUMBER} (\d+)$"),
    "sink": re.compile(rf"^sink (\S+) (flop|sram) (\S+) {ARRIVALS}$"),
    "port": re.compile(rf"^port (\S+) (driver|load) (\S+) {ARRIVALS}$"),
    "end": re.compile(r"^end (\d+) sinks$"),
}


class Run:
    def __init__(self, path):
        self.path = path
        self.corner = self.mode = None
        self.typical_cells = 0
        self.slack = {}          # (check, clock) -> (worst, total, failing)
        self.sinks = []          # (level, kind, pin, derated late, nominal)
        self.ports = {}          # instance -> {driver|load: [(pin, derated late, nominal)]}
        self.read()

    def read(self):
        if not self.path.is_file():
            raise ParseError(f"{self.path}: missing")
        ended = None
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            if ended is not None:
                raise ParseError(f"{self.path}:{number}: text after the end line")
            if "none" in line.split():
                raise ParseError(f"{self.path}:{number}: core_clk reaches no rising edge here: {line}")
            for kind, form in LINE_FORMS.items():
                match = form.match(line)
                if match:
                    break
            else:
                raise ParseError(f"{self.path}:{number}: cannot parse: {line!r}")
            values = match.groups()
            if kind == "corner":
                self.corner = values[0]
            elif kind == "mode":
                self.mode = values[0]
            elif kind == "typical_cells":
                self.typical_cells = int(values[0])
            elif kind == "slack":
                self.slack[(values[0], values[1])] = (float(values[2]), float(values[3]), int(values[4]))
            elif kind == "sink":
                early, late, plain_early, plain_late = map(float, values[3:])
                self.sinks.append((values[0], values[1], values[2], late, (plain_early + plain_late) / 2))
            elif kind == "port":
                early, late, plain_early, plain_late = map(float, values[3:])
                self.ports.setdefault(values[0], {}).setdefault(values[1], []).append(
                    (values[2], late, (plain_early + plain_late) / 2))
            else:
                ended = int(values[0])
        if ended is None:
            raise ParseError(f"{self.path}: no end line, the report is cut short")
        if ended != len(self.sinks):
            raise ParseError(f"{self.path}: end line counts {ended} sinks, {len(self.sinks)} read")
        if not (self.corner and self.mode):
            raise ParseError(f"{self.path}: no corner or mode line")
        for check in ("setup", "hold"):
            if (check, "core_clk") not in self.slack:
                raise ParseError(f"{self.path}: no {check} slack for core_clk")


class Judge:
    def __init__(self):
        self.misses = []

    def limit(self, passed, text):
        if not passed:
            self.misses.append(text)
        return "met" if passed else "MISSED"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines) + "\n"


def status(value, budget):
    return "within" if value <= budget else "over"


# SLACK

def slack_table(runs, judge, slow):
    rows = []
    for run in runs:
        for (check, clock), (worst, total, failing) in sorted(run.slack.items()):
            judged = check == "hold" or run.corner == slow
            verdict = judge.limit(worst >= 0, f"{check} {clock} {run.mode} {run.corner}: {worst:.1f} ps") \
                if judged else "not judged"
            rows.append((run.mode, run.corner, check, clock, f"{worst:.1f}", f"{total:.1f}", failing, verdict))
    return table(("Mode", "Corner", "Check", "Clock", "WNS (ps)", "TNS (ps)", "Failing", "Result"), rows)


# CLOCK

def port_arrival(run, instance):
    entries = run.ports.get(instance, {})
    if "driver" not in entries or "load" not in entries:
        raise ParseError(f"{run.path}: clock port of {instance} has no driver or load line")
    return max(entry[2] for entry in entries["driver"]), max(entry[2] for entry in entries["load"])


def clock_summary(run, judge, args):
    arrivals = [sink[4] for sink in run.sinks]
    late = max(sink[3] for sink in run.sinks)
    insertion = max(arrivals)
    skew = insertion - min(arrivals)
    label = f"{run.mode} {run.corner}"
    return (run.mode, run.corner, len(arrivals), f"{min(arrivals):.1f}", f"{insertion:.1f}", f"{late:.1f}",
            f"{skew:.1f}",
            judge.limit(insertion <= args.insertion_limit, f"insertion {label}: {insertion:.1f} ps") + " / "
            + status(insertion, args.insertion_budget),
            judge.limit(skew <= args.skew_limit, f"skew {label}: {skew:.1f} ps") + " / " + status(skew, args.skew_budget))


def clock_table(run, args):
    instances = [instance for instance in args.partitions]
    ports = {instance: port_arrival(run, instance) for instance in instances}
    loads = [ports[instance][1] for instance in instances]
    port_spread = max(loads) - min(loads)
    rows = []
    for instance in instances:
        driver, load = ports[instance]
        sinks = [sink[4] for sink in run.sinks if sink[0] == instance]
        if not sinks:
            raise ParseError(f"{run.path}: no sink inside {instance}")
        inside = max(sinks) - load
        spread = max(sinks) - min(sinks)
        rows.append((instance, "clock port", f"{driver:.1f} to {load:.1f}", f"{args.port_budget:.0f}",
                     status(load, args.port_budget)))
        rows.append((instance, f"{len(sinks)} sinks", f"{min(sinks):.1f} to {max(sinks):.1f}",
                     f"{args.port_budget + args.partition_budget:.0f}",
                     status(max(sinks), args.port_budget + args.partition_budget)))
        rows.append((instance, "port to sinks", f"{inside:.1f}", f"{args.partition_budget:.0f}",
                     status(inside, args.partition_budget)))
        rows.append((instance, "sink spread", f"{spread:.1f}", f"{args.spread_budget:.0f}",
                     status(spread, args.spread_budget)))
    rows.append(("all ports", "port spread", f"{port_spread:.1f}", f"{args.port_spread_budget:.0f}",
                 status(port_spread, args.port_spread_budget)))
    top = [sink[4] for sink in run.sinks if sink[0] == "top"]
    if not top:
        raise ParseError(f"{run.path}: no sink of the top's own")
    rows.append(("top", f"{len(top)} flops", f"{min(top):.1f} to {max(top):.1f}", f"{args.top_budget:.0f}",
                 status(max(top), args.top_budget)))
    partition_mean = statistics.mean(sink[4] for sink in run.sinks if sink[0] != "top")
    rows.append(("top", "mean less partitions' mean", f"{statistics.mean(top) - partition_mean:+.1f}", "", ""))
    text = table(("Instance", "Item", "Arrival (ps)", "Budget (ps)", "Against budget"), rows)

    macros = sorted((sink[2], sink[0], sink[4]) for sink in run.sinks if sink[1] == "sram")
    if len(macros) != args.srams:
        raise ParseError(f"{run.path}: {len(macros)} macro clock pins, {args.srams} expected")
    macro_rows = []
    for pin, instance, arrival in macros:
        load = ports[instance][1] if instance in ports else 0.0
        macro_rows.append((pin, f"{arrival:.1f}", f"{arrival - load:.1f}",
                           f"{args.port_budget + args.partition_budget:.0f}",
                           status(arrival, args.port_budget + args.partition_budget)))
    text += "\n" + table(("Macro clock pin", "Arrival (ps)", "From port (ps)", "Budget (ps)", "Against budget"),
                         macro_rows)
    return text


# CLOCK TABLE

def against_budget(value, budget):
    return "within" if value <= budget else f"over by {value - budget:.1f}"


def arrival_table(runs, judge, args, script, reports):
    by_corner = {run.corner: run for run in runs if run.mode == "func"}
    corners = [args.slow, args.fast]
    for corner in corners:
        if corner not in by_corner:
            raise ParseError(f"no func report at {corner} among {', '.join(str(path) for path in reports)}")
    slow, fast = (by_corner[corner] for corner in corners)
    ports = {corner: {instance: port_arrival(by_corner[corner], instance)[1] for instance in args.partitions}
             for corner in corners}
    sink_budget = args.port_budget + args.partition_budget

    port_rows = []
    for instance in args.partitions:
        pins = [entry[0] for entry in slow.ports[instance]["load"]]
        port_rows.append((f"``{instance}/core_clk``", f"``{pins[0]}``", f"{ports[args.slow][instance]:.1f}",
                          f"{ports[args.fast][instance]:.1f}",
                          f"{args.port_budget:.0f} or less",
                          against_budget(ports[args.slow][instance], args.port_budget)))
    spreads = {corner: max(ports[corner].values()) - min(ports[corner].values()) for corner in corners}
    port_rows.append(("spread of the five", "", f"{spreads[args.slow]:.1f}", f"{spreads[args.fast]:.1f}",
                      f"{args.port_spread_budget:.0f}", against_budget(spreads[args.slow], args.port_spread_budget)))

    macros = {corner: {sink[2]: (sink[0], sink[4]) for sink in by_corner[corner].sinks if sink[1] == "sram"}
              for corner in corners}
    for corner in corners:
        if len(macros[corner]) != args.srams:
            raise ParseError(f"{by_corner[corner].path}: {len(macros[corner])} macro clock pins, {args.srams} expected")
    macro_rows = []
    for pin in sorted(macros[args.slow]):
        instance, arrival = macros[args.slow][pin]
        if pin not in macros[args.fast]:
            raise ParseError(f"{fast.path}: no arrival at {pin}")
        inside = arrival - ports[args.slow][instance]
        inside_fast = macros[args.fast][pin][1] - ports[args.fast][instance]
        verdict = against_budget(arrival, sink_budget)
        if verdict == "within" and inside > args.partition_budget:
            verdict = f"port to pin over by {inside - args.partition_budget:.1f}"
        macro_rows.append((f"``{pin}``", f"{arrival:.1f}", f"{macros[args.fast][pin][1]:.1f}", f"{inside:.1f}",
                           f"{inside_fast:.1f}", f"{sink_budget:.0f} ({args.port_budget:.0f} + "
                           f"{args.partition_budget:.0f})", verdict))

    summary_rows = []
    for corner in corners:
        arrivals = [sink[4] for sink in by_corner[corner].sinks]
        insertion = max(arrivals)
        skew = insertion - min(arrivals)
        summary_rows.append((corner, len(arrivals), f"{insertion:.1f}",
                             judge.limit(insertion <= args.insertion_limit, f"insertion func {corner}: {insertion:.1f} ps")
                             + f", {against_budget(insertion, args.insertion_budget)} {args.insertion_budget:.0f}",
                             f"{skew:.1f}",
                             judge.limit(skew <= args.skew_limit, f"skew func {corner}: {skew:.1f} ps")
                             + f", {against_budget(skew, args.skew_budget)} {args.skew_budget:.0f}"))

    sources = ", ".join(str(path) for path in reports)
    text = f".. Generated by {script} from run {args.run} ({sources}); do not edit.\n\n"
    text += "Clock arrival table\n===================\n\n"
    text += textwrap.fill(f"Flat extracted timing of ``sosnar_attn`` over both levels in ``func``, run ``{args.run}``. "
             "Each figure is the rising arrival of ``core_clk`` in ps from the block's ``core_clk`` pin, "
             "midway between the early and the late arrival and without derates. A partition clock port is "
             "read at the first cell pin inside the partition. Budgets are given at "
             f"{args.slow} and judged there; the {args.fast} column is for comparison.", width=78) + "\n\n"
    text += "Partition clock ports\n---------------------\n\n" + table(
        ("Port", "First pin inside", f"{args.slow} (ps)", f"{args.fast} (ps)", f"Budget at {args.slow} (ps)",
         f"At {args.slow}"), port_rows)
    text += "\nSRAM clock pins\n---------------\n\n" + table(
        ("Pin", f"{args.slow} (ps)", f"{args.fast} (ps)", f"From port, {args.slow}", f"From port, {args.fast}",
         f"Budget at {args.slow} (ps)", f"At {args.slow}"), macro_rows)
    text += "\nEvery core-domain sink\n----------------------\n\n" + table(
        ("Corner", "Sinks", "Insertion (ps)", f"Limit {args.insertion_limit:.0f}, budget", "Skew (ps)",
         f"Limit {args.skew_limit:.0f}, budget"), summary_rows)
    return text


def add_clock_targets(parser):
    for name in ("port-budget", "port-spread-budget", "partition-budget", "spread-budget", "top-budget",
                 "insertion-budget", "insertion-limit", "skew-budget", "skew-limit"):
        parser.add_argument(f"--{name}", type=float, required=True)


def summary(runs, judge, args):
    text = "Flat timing\n===========\n\n" + slack_table(runs, judge, args.slow)
    rows = [clock_summary(run, judge, args) for run in runs]
    text += "\nClock insertion and skew, without derates\n\n" + table(
        ("Mode", "Corner", "Sinks", "Least (ps)", "Insertion (ps)", "Late, derated (ps)", "Skew (ps)",
         "Insertion limit / budget", "Skew limit / budget"), rows)
    for run in runs:
        text += f"\nClock arrivals, {run.mode} at {run.corner}, without derates\n\n" + clock_table(run, args)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path, help="timing.txt of each mode and corner")
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", type=Path, help="summary of every mode and corner")
    output.add_argument("--clock-table", type=Path, help="reStructuredText table of the func arrivals")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--srams", type=int, required=True)
    add_clock_targets(parser)
    parser.add_argument("--keep-going", action="store_true")
    args = parser.parse_args()

    judge = Judge()
    try:
        runs = [Run(path) for path in args.reports]
        for run in runs:
            if run.typical_cells != args.srams:
                raise ParseError(f"{run.path}: {run.typical_cells} macros derated, {args.srams} expected")
        if args.clock_table:
            text = arrival_table(runs, judge, args, "flow/measure_timing.py", args.reports)
        else:
            text = summary(runs, judge, args)
    except ParseError as error:
        print(f"measure: {error}", file=sys.stderr)
        return 2
    out = args.clock_table or args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(text)
    for miss in judge.misses:
        print(f"measure: limit missed: {miss}", file=sys.stderr)
    if judge.misses and not args.keep_going:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
