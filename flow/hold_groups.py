import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass
from pathlib import Path

import lefdef
from measure_layout import is_hold_cell
from measure_timing import table

SCENES = ("ss", "ff", "ss_shift", "ff_shift")
STATES = ("unrepaired", "built")     # before the stage's hold repair, and as the stage saved it
SCAN_PINS = ("SI", "SE")
PASS_THROUGH = re.compile(r"^(HB|BUF)")      # hold cells and buffers that a hold chain runs through
NUMBER = r"(-?\d+(?:\.\d+)?)"
LINE_FORMS = {
    "margin": re.compile(rf"^margin {NUMBER}$"),
    "stage": re.compile(r"^stage (tree|route)$"),
    "reference": re.compile(r"^reference (\S+) (\S+)$"),
    "arrival": re.compile(rf"^arrival (\S+) (\S+) {NUMBER}$"),
    "path": re.compile(rf"^path ({'|'.join(STATES)}) (\S+) (\S+) (\S+) (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$"),
    "taken_out": re.compile(r"^taken_out (\d+) of (\d+)$"),
    "end": re.compile(r"^end (\d+) paths$"),
}


class ParseError(Exception):
    pass


@dataclass
class HoldPath:
    slack: float
    start: str
    start_clock: str
    end_clock: str
    launch: float           # arrival at the startpoint's output, or at the input port
    arrival: float
    required: float


# TIMING REPORT

class Report:
    def __init__(self, path):
        self.path = path
        self.margin = None
        self.stage = None
        self.references = {}
        self.arrivals = defaultdict(dict)       # corner -> clock pin -> ps
        self.paths = defaultdict(dict)          # state -> endpoint -> scene -> HoldPath
        self.taken_out = None
        self.read()

    def read(self):
        if not self.path.is_file():
            raise ParseError(f"{self.path}: missing")
        ended = None
        count = 0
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
            if kind == "margin":
                self.margin = float(values[0])
            elif kind == "stage":
                self.stage = values[0]
            elif kind == "reference":
                self.references[values[0]] = plain(values[1])
            elif kind == "arrival":
                self.arrivals[values[0]][plain(values[1])] = float(values[2])
            elif kind == "path":
                state, scene, endpoint, start, start_clock, end_clock = values[:6]
                if scene not in SCENES:
                    raise ParseError(f"{self.path}:{number}: unknown scene {scene}")
                launch, arrival, required, slack = (float(value) for value in values[6:])
                self.paths[state].setdefault(plain(endpoint), {})[scene] = \
                    HoldPath(slack, plain(start), start_clock, end_clock, launch, arrival, required)
                count += 1
            elif kind == "taken_out":
                self.taken_out = (int(values[0]), int(values[1]))
            else:
                ended = int(values[0])
        if ended is None:
            raise ParseError(f"{self.path}: no end line, the report is cut short")
        if ended != count:
            raise ParseError(f"{self.path}: end line counts {ended} paths, {count} read")
        if self.margin is None or self.stage is None or not self.arrivals:
            raise ParseError(f"{self.path}: no margin, stage or clock arrival lines")
        if not self.paths["unrepaired"]:
            raise ParseError(f"{self.path}: no hold paths before repair")


def plain(name):
    return name.replace("\\", "")


# GROUPS
# A group is named by where its worst hold path starts and where it ends:
# a port bus family (rx_*), a partition (u_tile*, u_norm) or the top's
# module instance that holds the register (u_rx, g_branch[*].u_station).

def split_pin(name):
    if "/" not in name:
        return None, name
    owner, pin = name.rsplit("/", 1)
    return owner, pin


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def label(name, partitions):
    owner, pin = split_pin(name)
    if owner is None:
        base = bus_base(pin)
        if base.startswith("scan_") or "_" not in base:
            return base
        return base.split("_")[0] + "_*"
    if owner in partitions:
        return re.sub(r"\d+$", "*", owner)
    levels = owner.split(".")
    kept = []
    for level in levels[:-1]:
        kept.append(re.sub(r"\[\d+\]", "[*]", level))
        if level.startswith("u_"):
            break
    return ".".join(kept) if kept else "top"


def is_scan(name, partitions):
    owner, pin = split_pin(name)
    if owner is not None and owner not in partitions:
        return pin in SCAN_PINS
    return bus_base(pin).startswith("scan_")


def group_of(endpoint, start, start_clock, end_clock, partitions, fabric_clock):
    route = f"{label(start, partitions)} -> {label(endpoint, partitions)}"
    if fabric_clock in (start_clock, end_clock):
        return f"{fabric_clock}: {route}"
    if is_scan(endpoint, partitions) or is_scan(start, partitions):
        return f"scan: {route}"
    return route


class Endpoint:
    def __init__(self, name):
        self.name = name
        self.scenes = {}           # state -> scene -> HoldPath

    def worst(self, state):
        found = self.scenes.get(state, {})
        if not found:
            return None, None
        scene = min(found, key=lambda key: found[key].slack)
        return found[scene], scene

    def deciding_path(self):
        for state in STATES:
            path, scene = self.worst(state)
            if path is not None:
                return path
        raise ParseError(f"{self.name}: no hold path")


# HOLD CELLS IN A LAYOUT
# Each hold cell is followed forward through hold cells and buffers to the
# pins that end its chain.

def hold_cell_endpoints(design, masters, delay_cells):
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                port = design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    drivers[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))
                continue
            component = design.components.get(owner)
            master = masters.get(component.master) if component else None
            if master is None:
                raise lefdef.ReadError(f"no LEF for {owner} on net {net}")
            if master.directions.get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    output_nets = defaultdict(list)
    for net, (owner, pin) in drivers.items():
        output_nets[owner].append(net)

    found = {}
    for name, component in design.components.items():
        if not is_hold_cell(component, delay_cells) or name.startswith("spare_"):
            continue
        ends = set()
        pending = list(output_nets.get(name, []))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN":
                    ends.add(pin)
                elif PASS_THROUGH.match(design.components[owner].master):
                    pending.extend(output_nets.get(owner, []))
                else:
                    ends.add(f"{owner}/{pin}")
        found[name] = ends
    return found


# A cell whose chain ends in several groups counts for the group of most of
# its endpoints. The area is that of the last layout given.
def attribute(hold_ends, groups, areas):
    counts = Counter()
    area = Counter()
    spanning = 0
    for name, ends in hold_ends.items():
        named = Counter(groups.get(end, "not timed at the tree") for end in ends)
        if len(named) > 1:
            spanning += 1
        group = sorted(named.items(), key=lambda item: (-item[1], item[0]))[0][0] if named else "no endpoint"
        counts[group] += 1
        area[group] += areas[name]
    return counts, area, spanning


# TABLES

def members_of(endpoints, groups):
    members = defaultdict(list)
    for endpoint in endpoints.values():
        members[groups[endpoint.name]].append(endpoint)
    return members


def group_rows(members, margin, cells, area):
    rows = []
    for group in sorted(set(members) | {name for counts in cells.values() for name in counts}):
        entries = members.get(group, [])
        worst = [endpoint.worst("unrepaired") for endpoint in entries]
        worst = [(path.slack, scene) for path, scene in worst if path is not None]
        built = [endpoint.worst("built")[0] for endpoint in entries]
        built = [path.slack for path in built if path is not None]
        lowest = min(worst) if worst else None
        rows.append([group, len(entries),
                     sum(slack < margin for slack, scene in worst),
                     sum(slack < 0 for slack, scene in worst),
                     sum(margin <= slack < margin + 5 for slack, scene in worst),
                     f"{lowest[0]:.1f} ({lowest[1]})" if lowest else "--",
                     f"{min(built):.1f}" if built else "--"]
                    + [counts.get(group, 0) for counts in cells.values()]
                    + ([round(area.get(group, 0.0), 1)] if cells else []))
    rows.sort(key=lambda row: (-sum(row[7:7 + len(cells)]), -row[2], row[0]))
    totals = ["total"] + [sum(row[column] for row in rows) for column in range(1, 5)] + ["", ""]
    totals += [round(sum(row[column] for row in rows), 1) for column in range(7, len(rows[0]))]
    return rows + [totals]


# The median path of a group at the scene where most of its endpoints are
# worst, for groups with an endpoint within 5 ps of the margin or below it.
def path_rows(members, margin):
    rows = []
    for group, entries in sorted(members.items()):
        worst = [endpoint.worst("unrepaired") for endpoint in entries]
        worst = [(path, scene) for path, scene in worst if path is not None]
        if not worst or min(path.slack for path, scene in worst) >= margin + 5:
            continue
        scene = Counter(scene for path, scene in worst).most_common(1)[0][0]
        paths = [path for path, found in worst if found == scene]
        rows.append([group, scene, len(paths)] + [f"{statistics.median(getattr(path, name) for path in paths):.1f}"
                                                  for name in ("launch", "arrival", "required", "slack")])
    return rows


def arrival_rows(report, partitions, clock):
    rows = []
    corners = sorted(report.arrivals)
    pins = sorted(set().union(*(report.arrivals[corner] for corner in corners)))
    collected = defaultdict(lambda: defaultdict(list))
    for pin in pins:
        owner = split_pin(pin)[0]
        key = owner if owner in partitions else label(pin, partitions)
        for corner in corners:
            if pin in report.arrivals[corner]:
                collected[key][corner].append(report.arrivals[corner][pin])
    for key in sorted(collected, key=lambda name: (name not in partitions, name)):
        row = [key, len(collected[key][corners[0]])]
        for corner in corners:
            times = collected[key][corner]
            row += [f"{min(times):.1f}", f"{statistics.fmean(times):.1f}", f"{max(times):.1f}"]
        rows.append(row)
    top = [pin for pin in pins if split_pin(pin)[0] not in partitions]
    row = ["top registers", len(top)]
    for corner in corners:
        times = [report.arrivals[corner][pin] for pin in top if pin in report.arrivals[corner]]
        row += [f"{min(times):.1f}", f"{statistics.fmean(times):.1f}", f"{max(times):.1f}"]
    rows.append(row)
    reference = report.references.get(clock)
    if reference:
        row = [f"reference {reference}", 1]
        for corner in corners:
            time = report.arrivals[corner].get(reference)
            row += ["", f"{time:.1f}" if time is not None else "--", ""]
        rows.append(row)
    header = ["Sinks", "Count"] + [f"{corner.upper()} {side}" for corner in corners for side in ("min", "mean", "max")]
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="hold paths and clock arrivals from hold_groups.tcl")
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="a layout whose hold cells are counted by group")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--delay-cell", action="append", required=True, help="master pattern of a delay cell")
    parser.add_argument("--run", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--fabric-clock", default="fab_clk")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--endpoints", type=Path, help="one line for each endpoint")
    args = parser.parse_args()

    try:
        report = Report(args.report)
        masters = lefdef.read_lef_masters(args.lef)
        layouts = {name: lefdef.read_def(path) for name, path in args.layout}
        partitions = set()
        for design in layouts.values():
            partitions |= {name for name, component in design.components.items()
                           if component.master in masters and lefdef.is_block(masters[component.master])}
        endpoints = {}
        for state in STATES:
            for name, scenes in report.paths[state].items():
                endpoints.setdefault(name, Endpoint(name)).scenes[state] = scenes
        groups = {}
        for name, endpoint in endpoints.items():
            path = endpoint.deciding_path()
            groups[name] = group_of(name, path.start, path.start_clock, path.end_clock, partitions,
                                    args.fabric_clock)
        cells = {}
        spanning = {}
        area = {}
        for name, design in layouts.items():
            areas = {cell: masters[component.master].width * masters[component.master].height
                     for cell, component in design.components.items() if component.master in masters}
            cells[name], area, spanning[name] = attribute(hold_cell_endpoints(design, masters, args.delay_cell), groups, areas)
    except (ParseError, lefdef.ReadError, OSError) as error:
        print(f"hold groups: {error}", file=sys.stderr)
        return 2

    margin = report.margin
    members = members_of(endpoints, groups)
    title = f"Hold groups of {args.run}"
    text = f"{title}\n{'=' * len(title)}\n\n"
    reading = "on placement estimates" if report.stage == "tree" else \
        "on global routes after the route stage's design and setup repairs"
    text += f"Report {args.report}, {reading}, tree hold margin {margin:g} ps.\n"
    if report.taken_out:
        text += f"Slack before the tree's hold repair: {report.taken_out[0]} of its {report.taken_out[1]} " \
                f"hold cells taken out.\n"
    for name, path in args.layout:
        text += f"Hold cells in {name}: {path}, {sum(cells[name].values())} cells, " \
                f"{spanning[name]} with endpoints in more than one group.\n"
    header = ["Group", "Endpoints", f"< {margin:g}", "< 0", f"{margin:g} to {margin + 5:g}", "Worst",
              "Worst repaired"] + [f"Cells {name}" for name in cells]
    if cells:
        header.append(f"Area {list(cells)[-1]} (um2)")
    text += "\n" + table(header, group_rows(members, margin, cells, area))
    text += "\nMedian path before repair (ps)\n\n" + table(
        ["Group", "Scene", "Endpoints", "Launch", "Arrival", "Required", "Slack"], path_rows(members, margin))
    header, rows = arrival_rows(report, partitions, args.clock)
    text += "\nClock arrivals (ps, midway between early and late)\n\n" + table(header, rows)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text)
    if args.endpoints:
        lines = ["endpoint\tgroup\tstart\t" + "\t".join(f"{state}_{scene}" for state in STATES for scene in SCENES)]
        for name in sorted(endpoints):
            endpoint = endpoints[name]
            slacks = [endpoint.scenes.get(state, {}).get(scene) for state in STATES for scene in SCENES]
            lines.append("\t".join([name, groups[name], endpoint.deciding_path().start] +
                                   [f"{path.slack:.2f}" if path else "-" for path in slacks]))
        args.endpoints.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
