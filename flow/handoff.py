import argparse
import hashlib
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from measure_timing import ParseError, Run, add_clock_targets, port_arrival


class HandoffError(Exception):
    pass


# SDC TEXT

HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "/opt/signoff")
SDC_COMMAND = re.compile(r"^(create_\w+|set_\w+|group_path|current_design)\b")


def commands(text):
    """Each command of an SDC with its continuation lines joined, comments left
    out, and the condition of the if block it stands in (None outside one).
    The SDCs hold if blocks one deep, each opened on a line of its own and
    closed by a lone brace."""
    joined = []
    pending = ""
    condition = None
    for line in text.splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = (pending + line).strip()
        pending = ""
        opening = re.match(r"^if\s*\{(.*)\}\s*\{$", command)
        if opening:
            if condition is not None:
                raise HandoffError("an if block inside another, which the check does not read")
            condition = opening.group(1)
        elif command == "}" and condition is not None:
            condition = None
        elif command:
            joined.append((command, condition))
    if pending or condition is not None:
        raise HandoffError("the SDC ends inside a continued line or an if block")
    return joined


def runs(condition):
    """Whether an if block of the constraints runs in a session like the
    hand-off's: the speed grade's file read, with SOSNAR_GRADE as make
    exports it, and no view being written."""
    script = f"source constraints/grade.tcl\nputs [expr {{{condition}}}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or result.stdout.strip() not in ("0", "1"):
        raise HandoffError(f"cannot evaluate the SDC condition {condition!r}: {result.stderr.strip()[:200]}")
    return result.stdout.strip() == "1"


def options(text, evaluate=None):
    """The SDC commands that a file runs, each with the options it is given
    there. With evaluate, a command inside an if block counts only where
    evaluate(condition) says the block runs."""
    used = {}
    for line, condition in commands(text):
        if condition is not None and evaluate is not None and not evaluate(condition):
            continue
        match = SDC_COMMAND.match(line)
        if match:
            words = re.findall(r"(?<!\S)-[a-z_]+", line)
            used.setdefault(match.group(1), set()).update(words)
    return used


def finish_sdc(args):
    raw = args.raw.read_text()
    lines = raw.splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)

    # The writer names the slow library of the driving cell, which an
    # integrator timing the fast corner alone would not have loaded.
    body = [re.sub(r" -library \S+", "", line) if line.startswith("set_driving_cell") else line for line in lines]

    for number, line in enumerate(body, 1):
        if line.split()[:1] == ["source"] or any(word in line for word in HELPER_WORDS):
            raise HandoffError(f"{args.raw}:{number}: the resolved SDC still needs the helper: {line[:80]}")

    # Every command that a source runs in the hand-off's session must be
    # written out with all its options; a command in an if block that does
    # not run there (the 1 GHz grade's scan exception in the release) is not
    # looked for.
    written = options("\n".join(body))
    for source in args.source:
        for command, words in options(source.read_text(), evaluate=runs).items():
            if command not in written:
                raise HandoffError(f"{source}: {command} was not written out")
            lost = sorted(words - written[command])
            if lost:
                raise HandoffError(f"{source}: {command} lost {' '.join(lost)} when written out")

    header = [f"# {args.level}, mode {args.mode}, resolved on the final layout from "
              + ", ".join(str(source) for source in args.source)]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(header + body) + "\n")


# BUDGET

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?"
                   r".*?(?:-reference_pin \[get_pins \{(.+?)\}\] )?\[get_ports \{(.+?)\}\]$")


def port_budgets(sdc):
    text = sdc.read_text()
    ports = {}
    reference = set()
    latency = {}
    periods = {}
    drivers = set()
    loads = set()
    for line, _ in commands(text):
        match = DELAY.match(line)
        if match:
            side, value, clock, bound, pin, port = match.groups()
            entry = ports.setdefault(port, {}).setdefault((side, clock), {})
            for side_bound in ([bound.strip(" -")] if bound else ["min", "max"]):
                entry[side_bound] = float(value)
            if pin:
                reference.add(pin)
            continue
        match = re.match(r"^set_clock_latency -source ([\d.]+) \[get_clocks \{(\S+)\}\]$", line)
        if match:
            latency[match.group(2)] = float(match.group(1))
        match = re.match(r"^create_clock -name (\S+) -period ([\d.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"^set_driving_cell -lib_cell (\S+)", line)
        if match:
            drivers.add(match.group(1))
        match = re.match(r"^set_load -pin_load ([\d.]+)", line)
        if match:
            loads.add(float(match.group(1)))
    if not ports:
        raise HandoffError(f"{sdc}: no port delay read")
    return ports, reference, latency, periods, drivers, loads


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def port_groups(ports):
    """Ports gathered by equal budgets; a bus whose bits all agree is named once."""
    groups = {}
    for port, entries in ports.items():
        for (side, clock), bounds in entries.items():
            if set(bounds) != {"min", "max"}:
                raise HandoffError(f"{port}: {side} delay on {clock} lacks a bound")
            key = (side, clock, bounds["min"], bounds["max"])
            groups.setdefault(key, []).append(port)
    buses = {}
    for key, members in groups.items():
        for port in members:
            buses.setdefault(bus(port), set()).add(key)
    named = {}
    for key, members in groups.items():
        names = []
        for port in sorted(members):
            name = bus(port) if len(buses[bus(port)]) == 1 else port
            if name not in names:
                names.append(name)
        named[key] = names
    return named


def toml_list(values):
    return "[" + ", ".join(f'"{value}"' if isinstance(value, str) else f"{value:g}" for value in values) + "]"


def inside_clock(runs, instances):
    """Port to sinks and sink spread of each instance, at each corner of the flat run."""
    found = {}
    for run in runs:
        if run.mode != "func":
            continue
        for instance in instances:
            load = port_arrival(run, instance)[1]
            sinks = [sink[4] for sink in run.sinks if sink[0] == instance]
            if not sinks:
                raise HandoffError(f"{run.path}: no sink inside {instance}")
            found.setdefault(run.corner, {})[instance] = (load, max(sinks) - load, max(sinks) - min(sinks))
    return found


def write_budget(args):
    settings = tomllib.loads(args.settings.read_text())
    assumed = float(settings["clock"]["source_latency"])
    text = [f"# Budget of {args.level}, written by flow/handoff.py from run {args.run}", ""]
    text += [f'partition = "{args.level}"', f"instances = {toml_list(args.instances)}", ""]

    modes = {}
    for item in args.sdc:
        mode, path = item.split("=", 1)
        modes[mode] = port_budgets(Path(path))
    for mode, (ports, reference, latency, periods, drivers, loads) in modes.items():
        if latency.get(args.clock) != assumed:
            raise HandoffError(f"{mode}: the SDC assumes {latency.get(args.clock)} ps at {args.clock}, "
                               f"the settings {assumed} ps")

    runs = [Run(path) for path in args.flat]
    measured = inside_clock(runs, args.instances)
    if sorted(measured) != sorted({args.slow, args.fast}):
        raise HandoffError(f"flat run gives corners {sorted(measured)}, {args.slow} and {args.fast} needed")

    text += ["# CLOCK", "[clock]", f'name = "{args.clock}"',
             f"port_latency_ps = {assumed:g}            # assumed at the clock port, at every corner",
             f"insertion_budget_ps = {args.partition_budget:g}        # clock port to any sink",
             f"spread_budget_ps = {args.spread_budget:g}",
             "period_ps = { " + ", ".join(f"{mode} = {modes[mode][3][args.clock]:g}" for mode in modes) + " }", ""]
    for corner in (args.slow, args.fast):
        worst_inside = max(value[1] for value in measured[corner].values())
        worst_spread = max(value[2] for value in measured[corner].values())
        text += ["# Flat extracted timing in func, propagated arrivals without derates",
                 f"[clock.measured.{corner}]",
                 f"insertion_ps = {worst_inside:.1f}",
                 f"spread_ps = {worst_spread:.1f}"]
        for instance, (load, inside, spread) in measured[corner].items():
            text.append(f"{instance} = {{ port_ps = {load:.1f}, insertion_ps = {inside:.1f}, "
                        f"spread_ps = {spread:.1f} }}")
        text.append("")

    text.append("# PORTS")
    for mode, (ports, reference, latency, periods, drivers, loads) in modes.items():
        if len(reference) > 1:
            raise HandoffError(f"{mode}: port delays refer to {len(reference)} pins, one expected")
        text += [f"[ports.{mode}]",
                 f"reference_pin = {toml_list(sorted(reference))}   # register nearest the mean clock arrival",
                 f"driver = {toml_list(sorted(drivers))}",
                 f"load_ff = {toml_list(sorted(loads))}", ""]
        for (side, clock, low, high), names in sorted(port_groups(ports).items()):
            text += [f"[[ports.{mode}.group]]", f'direction = "{side}"', f'clock = "{clock}"',
                     f"delay_ps = [{low:g}, {high:g}]   # min, max", f"ports = {toml_list(names)}", ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    tomllib.loads(args.out.read_text())


# MANIFEST

def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True, check=True).stdout.strip()
    return f"{head} modified" if dirty else head


def write_manifest(args):
    made_by = commit()
    listed = {path.resolve() for path in args.files}
    stale = [path for path in args.dir.rglob("*") if path.is_file() and path.resolve() not in listed
             and path.resolve() != args.out.resolve()]
    if stale:
        raise HandoffError(f"{len(stale)} files in {args.dir} were not made by this hand-off, first {stale[0]}")
    rows = []
    for path in sorted(args.files):
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append(f"{path.relative_to(args.dir)}\t{path.stat().st_size}\t{digest.hexdigest()}\t"
                    f"{made_by}\t{args.run}")
    args.out.write_text("path\tbytes\tsha256\tcommit\trun\n" + "\n".join(rows) + "\n")
    print(f"manifest: {len(rows)} files, commit {made_by}, run {args.run}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    sdc = steps.add_parser("sdc", help="check and finish a resolved SDC")
    sdc.add_argument("--raw", type=Path, required=True)
    sdc.add_argument("--source", type=Path, nargs="+", required=True)
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--out", type=Path, required=True)

    budget = steps.add_parser("budget", help="write a partition's clock and port budget")
    budget.add_argument("--level", required=True)
    budget.add_argument("--instances", nargs="+", required=True)
    budget.add_argument("--settings", type=Path, required=True)
    budget.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE of each resolved SDC")
    budget.add_argument("--flat", type=Path, nargs="+", required=True)
    budget.add_argument("--clock", default="core_clk")
    budget.add_argument("--slow", default="SS")
    budget.add_argument("--fast", default="FF")
    budget.add_argument("--run", required=True)
    budget.add_argument("--out", type=Path, required=True)
    add_clock_targets(budget)

    manifest = steps.add_parser("manifest", help="list every hand-off file with its checksum")
    manifest.add_argument("--dir", type=Path, required=True)
    manifest.add_argument("--run", required=True)
    manifest.add_argument("--out", type=Path, required=True)
    manifest.add_argument("--files", type=Path, nargs="+", required=True)

    args = parser.parse_args()
    try:
        {"sdc": finish_sdc, "budget": write_budget, "manifest": write_manifest}[args.step](args)
    except (HandoffError, ParseError, OSError, KeyError, tomllib.TOMLDecodeError,
            subprocess.CalledProcessError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
