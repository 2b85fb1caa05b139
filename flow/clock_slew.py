import argparse
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


NUMBER = r"(-?\d+(?:\.\d+)?)"
KINDS = ("port", "partition_port", "buffer_in", "buffer_out", "gate_in", "gate_out", "logic_in", "logic_out",
         "register", "sram", "data_pin")
LINE_FORMS = {
    "corner": re.compile(r"^corner (\S+)$"),
    "mode": re.compile(r"^mode (\S+)$"),
    "limit": re.compile(rf"^limit (\S+) {NUMBER}$"),
    "unreached": re.compile(r"^unreached (\S+)$"),
    "pin": re.compile(rf"^pin (\S+) (\S+) ({'|'.join(KINDS)}) (\S+) {NUMBER} {NUMBER}$"),
    "end": re.compile(r"^end (\d+) pins$"),
}

# Every level has a tree of buffers, clock gates and registers of its own.
LEVEL_KINDS = ("buffer_in", "buffer_out", "gate_in", "gate_out", "register")


class Run:
    def __init__(self, path):
        self.path = path
        self.corner = self.mode = None
        self.limits = {}
        self.unreached = []
        self.pins = []           # (clock, level, kind, pin, slew)
        self.read()

    def read(self):
        if not self.path.is_file():
            raise ParseError(f"{self.path}: missing")
        ended = None
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            if ended is not None:
                raise ParseError(f"{self.path}:{number}: text after the end line")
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
            elif kind == "limit":
                self.limits[values[0]] = float(values[1])
            elif kind == "unreached":
                self.unreached.append(values[0])
            elif kind == "pin":
                rise, fall = float(values[4]), float(values[5])
                if rise <= 0 and fall <= 0:
                    raise ParseError(f"{self.path}:{number}: the timer gives {values[3]} no slew")
                self.pins.append((values[0], values[1], values[2], values[3], max(rise, fall)))
            else:
                ended = int(values[0])
        if ended is None:
            raise ParseError(f"{self.path}: no end line, the report is cut short")
        if ended != len(self.pins):
            raise ParseError(f"{self.path}: end line counts {ended} pins, {len(self.pins)} read")
        if not (self.corner and self.mode):
            raise ParseError(f"{self.path}: no corner or mode line")
        if self.unreached:
            raise ParseError(f"{self.path}: {len(self.unreached)} register clock pins lie on no walked clock "
                             f"network, first {self.unreached[0]}")
        for clock in sorted({pin[0] for pin in self.pins}):
            if clock not in self.limits:
                raise ParseError(f"{self.path}: the constraints set no clock path slew limit on {clock}")

    def check_kinds(self, levels, srams):
        found = {}
        for clock, level, kind, pin, slew in self.pins:
            found.setdefault(level, {}).setdefault(kind, 0)
            found[level][kind] += 1
        for level in ["top"] + levels:
            for kind in LEVEL_KINDS:
                if found.get(level, {}).get(kind, 0) == 0:
                    raise ParseError(f"{self.path}: no {kind} pin in {level}")
        for level in levels:
            if found[level].get("partition_port", 0) == 0:
                raise ParseError(f"{self.path}: the clock port of {level} was not reached")
        if found["top"].get("port", 0) == 0:
            raise ParseError(f"{self.path}: no clock source port")
        count = sum(kinds.get("sram", 0) for kinds in found.values())
        if count != srams:
            raise ParseError(f"{self.path}: {count} SRAM clock pins, {srams} expected")
        return found


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def run_text(run, levels, srams):
    counts = run.check_kinds(levels, srams)
    worst = {}
    for entry in run.pins:
        key = (entry[1], entry[2])
        if key not in worst or entry[4] > worst[key][4]:
            worst[key] = entry
    rows = []
    for level in ["top"] + levels:
        for kind in KINDS:
            if (level, kind) not in worst:
                continue
            clock, _, _, pin, slew = worst[(level, kind)]
            limit = run.limits[clock]
            rows.append((level, kind, counts[level][kind], pin, clock, f"{slew:.1f}", f"{limit:g}",
                         "met" if slew <= limit else "OVER"))
    text = f"\nClock pins, {run.mode} at {run.corner}\n\n"
    text += table(("Level", "Kind", "Pins", "Worst pin", "Clock", "Slew (ps)", "Limit (ps)", "Result"), rows)
    # A partition's first pins inside count as its port and as their own kind.
    over = {}
    for clock, level, kind, pin, slew in run.pins:
        if slew > run.limits[clock]:
            over.setdefault(pin, [clock, level, [], slew])[2].append(kind)
    over = sorted(((pin, *entry) for pin, entry in over.items()), key=lambda entry: -entry[4])
    if over:
        text += f"\nOver the limit, {run.mode} at {run.corner}\n\n"
        text += table(("Pin", "Level", "Kind", "Clock", "Slew (ps)", "Limit (ps)"),
                      [(pin, level, " ".join(kinds), clock, f"{slew:.1f}", f"{run.limits[clock]:g}")
                       for pin, clock, level, kinds, slew in over])
    return text, over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path, help="slew.txt of each mode and corner")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--keep-going", action="store_true")
    args = parser.parse_args()

    misses = []
    try:
        runs = [Run(path) for path in args.reports]
        summary = []
        details = ""
        for run in runs:
            text, over = run_text(run, args.partitions, args.srams)
            details += text
            clock, level, kind, pin, slew = max(run.pins, key=lambda entry: entry[4])
            limits = ", ".join(f"{name} {value:g}" for name, value in sorted(run.limits.items()))
            summary.append((run.mode, run.corner, len(run.pins), f"{slew:.1f}", pin, limits, len(over)))
            misses += [f"{run.mode} {run.corner}: {pin} {slew:.1f} ps over {run.limits[clock]:g} ps"
                       for pin, clock, level, kinds, slew in over]
    except ParseError as error:
        print(f"clock slew: {error}", file=sys.stderr)
        return 2
    text = "Clock slew\n==========\n\n" + table(
        ("Mode", "Corner", "Pins", "Worst (ps)", "Worst pin", "Limit (ps)", "Over"), summary) + details
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text)
    for miss in misses[:50]:
        print(f"clock slew: limit missed: {miss}", file=sys.stderr)
    if len(misses) > 50:
        print(f"clock slew: {len(misses) - 50} more pins over, listed in {args.out}", file=sys.stderr)
    if misses and not args.keep_going:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
