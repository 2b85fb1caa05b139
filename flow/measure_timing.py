import argparse
import re
import statistics
import sys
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
    return "\n".join(lines) + "\n"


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path, help="timing.txt of each mode and corner")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--port-budget", type=float, required=True)
    parser.add_argument("--port-spread-budget", type=float, required=True)
    parser.add_argument("--partition-budget", type=float, required=True)
    parser.add_argument("--spread-budget", type=float, required=True)
    parser.add_argument("--top-budget", type=float, required=True)
    parser.add_argument("--insertion-budget", type=float, required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-budget", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--keep-going", action="store_true")
    args = parser.parse_args()

    judge = Judge()
    try:
        runs = [Run(path) for path in args.reports]
        for run in runs:
            if run.typical_cells != args.srams:
                raise ParseError(f"{run.path}: {run.typical_cells} macros derated, {args.srams} expected")
        text = "Flat timing\n===========\n\n" + slack_table(runs, judge, args.slow)
        rows = [clock_summary(run, judge, args) for run in runs]
        text += "\nClock insertion and skew, without derates\n\n" + table(
            ("Mode", "Corner", "Sinks", "Least (ps)", "Insertion (ps)", "Late, derated (ps)", "Skew (ps)",
             "Insertion limit / budget", "Skew limit / budget"), rows)
        for run in runs:
            text += f"\nClock arrivals, {run.mode} at {run.corner}, without derates\n\n" + clock_table(run, args)
    except ParseError as error:
        print(f"measure: {error}", file=sys.stderr)
        return 2
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text)
    for miss in judge.misses:
        print(f"measure: limit missed: {miss}", file=sys.stderr)
    if judge.misses and not args.keep_going:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
