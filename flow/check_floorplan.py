#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

import lefdef
from floorplan import sync_instances

FLOW = Path(__file__).resolve().parent
EDGE_TOLERANCE = 0.01
FLUSH_TOLERANCE = 0.1
UTILIZATION_TOLERANCE = 0.01
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

# Macro roles and the orientation that faces their pins the right way.
MACRO_ORIENTS = {
    "attn_tile": {"key": "R0", "value": "MY", "scale": "MY"},
    "sosnar_attn": {"south_west": "R0", "north_west": "R0", "south_east": "MY", "north_east": "MY",
                    "norm_instance": "R0"},
}


# Chains by clock domain at each level.
CHAIN_TARGETS = {
    "attn_tile": {"core_clk": 4},
    "attn_norm": {"core_clk": 4},
    "sosnar_attn": {"core_clk": 3, "fab_clk": 1},
}


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def pin_edge(pin, die):
    x1, y1, x2, y2 = pin.shape()
    sides = []
    if abs(x1 - die[0]) < EDGE_TOLERANCE:
        sides.append("left")
    if abs(x2 - die[2]) < EDGE_TOLERANCE:
        sides.append("right")
    if abs(y1 - die[1]) < EDGE_TOLERANCE:
        sides.append("bottom")
    if abs(y2 - die[3]) < EDGE_TOLERANCE:
        sides.append("top")
    return sides


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def matching_pins(design, patterns):
    return [pin for name, pin in design.pins.items()
            if pin.use not in ("POWER", "GROUND") and any(fnmatch.fnmatchcase(port_base(name), pattern)
                                                          or fnmatch.fnmatchcase(name, pattern)
                                                          for pattern in patterns)]


def box_of(component, masters):
    return lefdef.oriented_box(masters[component.master], component.x, component.y, component.orient)


# UTILIZATION

def check_utilization(report, settings, design, plan, masters):
    target = settings["floorplan"].get("utilization")
    if target is None:
        return
    core = tuple(plan["core"])
    cell_area = 0.0
    halos = []
    halo = plan["halo"]
    for component in design.components.values():
        master = masters[component.master]
        if lefdef.is_block(master):
            x1, y1, x2, y2 = box_of(component, masters)
            grown = lefdef.clip((x1 - halo, y1 - halo, x2 + halo, y2 + halo), core)
            if grown:
                halos.append(grown)
        elif not lefdef.is_physical_only(master):
            cell_area += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - lefdef.union_area(halos)
    utilization = cell_area / free
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{100 * utilization:.1f}% of {free:.0f} um2 (core {core_area:.0f} um2 less macros and halos), "
                 f"target {100 * target:.0f}%")


# MACROS AND PARTITIONS

def macro_roles(level, settings, design, masters):
    if level == "attn_tile":
        patterns = {role: pattern for role, pattern in settings["macros"].items()}
    elif level == "sosnar_attn":
        patterns = {role: "^" + re.escape(name) + "$" for role, name in settings["partitions"].items()
                    if role in MACRO_ORIENTS[level]}
    else:
        return {}
    roles = {}
    for role, pattern in patterns.items():
        found = [component for name, component in design.components.items()
                 if re.search(pattern, name) and lefdef.is_block(masters[component.master])]
        roles[role] = found
    return roles


def check_macros(report, level, settings, design, plan, masters):
    blocks = [component for component in design.components.values() if lefdef.is_block(masters[component.master])]
    for component in blocks:
        report.check(component.status in ("FIXED", "FIRM", "PLACED"), f"macro {component.name} placed",
                     component.status)
    core = tuple(plan["core"])
    boxes = {component.name: box_of(component, masters) for component in blocks}
    for name, box in boxes.items():
        inside = (box[0] >= core[0] - FLUSH_TOLERANCE and box[1] >= core[1] - FLUSH_TOLERANCE
                  and box[2] <= core[2] + FLUSH_TOLERANCE and box[3] <= core[3] + FLUSH_TOLERANCE)
        report.check(inside, f"macro {name} inside the core", f"{box}")
        overlaps = [other for other, other_box in boxes.items()
                    if other != name and lefdef.clip(box, other_box)
                    and (min(box[2], other_box[2]) - max(box[0], other_box[0])) > FLUSH_TOLERANCE
                    and (min(box[3], other_box[3]) - max(box[1], other_box[1])) > FLUSH_TOLERANCE]
        report.check(not overlaps, f"macro {name} overlaps nothing", ", ".join(overlaps) or "clear")

    roles = macro_roles(level, settings, design, masters)
    for role, found in roles.items():
        if len(found) != 1:
            report.check(False, f"macro {role}", f"{len(found)} instances match")
            continue
        orient = ORIENTATION.get(found[0].orient, found[0].orient)
        want = MACRO_ORIENTS[level][role]
        report.check(orient == want, f"macro {role} orientation", f"{found[0].name} is {orient}, want {want}")

    # A macro side lies flush with the core or another macro, or leaves room
    # for rows wide enough to get taps.
    if level == "attn_tile":
        halo = plan["halo"]
        least = settings["floorplan"]["min_row_length"]
        for name, box in boxes.items():
            for side in ("left", "right", "bottom", "top"):
                edge = {"left": box[0] - core[0], "right": core[2] - box[2],
                        "bottom": box[1] - core[1], "top": core[3] - box[3]}[side]
                facing = []
                for other, other_box in boxes.items():
                    if other == name:
                        continue
                    if side in ("left", "right"):
                        overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
                        gap = box[0] - other_box[2] if side == "left" else other_box[0] - box[2]
                    else:
                        overlap = min(box[2], other_box[2]) - max(box[0], other_box[0])
                        gap = box[1] - other_box[3] if side == "bottom" else other_box[1] - box[3]
                    if overlap > 0 and gap > -FLUSH_TOLERANCE:
                        facing.append(gap)
                flush = edge <= FLUSH_TOLERANCE or any(gap <= FLUSH_TOLERANCE for gap in facing)
                rows = min([edge - halo] + [gap - 2 * halo for gap in facing])
                report.check(flush or rows >= least, f"macro {name} {side} side",
                             "flush" if flush else f"{rows:.2f} um of rows, least {least}")


def check_channels(report, settings, design, masters):
    parts = settings["partitions"]
    limit = settings["floorplan"]["channel_limit"]
    boxes = {}
    for role in ("south_west", "north_west", "south_east", "north_east", "norm_instance"):
        component = design.components.get(parts[role])
        if component is None:
            report.check(False, f"partition {parts[role]}", "not in the DEF")
            return
        boxes[role] = box_of(component, masters)
    pairs = [("south_west", "norm_instance", 0), ("norm_instance", "south_east", 0),
             ("south_west", "north_west", 1), ("south_east", "north_east", 1)]
    for first, second, axis in pairs:
        a, b = boxes[first], boxes[second]
        gap = b[axis] - a[axis + 2]
        report.check(0 <= gap <= limit, f"channel {parts[first]} to {parts[second]}", f"{gap:.2f} um, limit {limit}")


# KEEP-OUT

def covered(box, rects):
    inside = [lefdef.clip(rect, box) for rect in rects]
    inside = [rect for rect in inside if rect]
    area = (box[2] - box[0]) * (box[3] - box[1])
    return lefdef.union_area(inside) >= area - 1e-3


def check_keepout(report, settings, design, masters):
    floor = settings["floorplan"]
    die = design.die
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    x1 = centre_x + floor["keepout_offset"][0]
    y1 = centre_y + floor["keepout_offset"][1]
    keepout = tuple(round(value, 3) for value in (x1, y1, x1 + floor["keepout_size"][0], y1 + floor["keepout_size"][1]))
    inside = [name for name, component in design.components.items()
              if component.status != "UNPLACED" and (box := lefdef.clip(box_of(component, masters), keepout))
              and box[2] - box[0] > 1e-3 and box[3] - box[1] > 1e-3]
    report.check(not inside, "no cell in the keep-out",
                 f"{keepout}: " + (", ".join(inside[:5]) + f" and {len(inside)} in all" if inside else "empty"))
    report.check(covered(keepout, design.placement_blockages), "placement blockage over the keep-out", f"{keepout}")
    for layer in floor["keepout_layers"]:
        rects = [rect[1:] for rect in design.routing_blockages if rect[0] == layer]
        report.check(covered(keepout, rects), f"{layer} blockage over the keep-out", f"{len(rects)} rectangles")
    rows = [row for row in design.rows if lefdef.clip(row, keepout)
            and min(row[2], keepout[2]) - max(row[0], keepout[0]) > 1e-3
            and min(row[3], keepout[3]) - max(row[1], keepout[1]) > 1e-3]
    report.check(not rows, "no row in the keep-out", f"{len(rows)} rows")


# PINS

def check_pins(report, level, settings, design):
    pins = settings["pins"]
    die = design.die
    height, width = die[3] - die[1], die[2] - die[0]
    unplaced = [name for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND") and not pin.status]
    report.check(not unplaced, "every signal pin placed", ", ".join(unplaced[:5]) or "all")

    def on_side(pin_list, side, what, lower=None, upper=None):
        wrong = []
        for pin in pin_list:
            x1, y1, x2, y2 = pin.shape()
            along = (y1 + y2) / 2 if side in ("left", "right") else (x1 + x2) / 2
            if side not in pin_edge(pin, die) or (lower is not None and along < lower) \
                    or (upper is not None and along > upper):
                wrong.append(pin.name)
        report.check(bool(pin_list) and not wrong, f"{what} on the {side} edge",
                     f"{len(pin_list)} pins" + (f", misplaced {', '.join(wrong[:5])}" if wrong else ""))

    if level == "attn_tile":
        edge = pins["edge"]
        middle = (die[1] + die[3]) / 2
        on_side(matching_pins(design, pins["upper"]), edge, "bus pins, upper half", lower=middle)
        on_side(matching_pins(design, [pins["clock"]]), edge, "clock port, upper half", lower=middle)
        on_side(matching_pins(design, pins["lower"]), edge, "test and reset pins")
    elif level == "attn_norm":
        on_side(matching_pins(design, pins["north"]), "top", "spine-side pins")
        on_side(matching_pins(design, pins["south"]), "bottom", "strip-side pins")
        on_side(matching_pins(design, [pins["clock"]]), "top", "clock port")
    else:
        south = [name for name in pins["south"] if name != pins["clock"]]
        on_side(matching_pins(design, south), "bottom", "stream and reset pins")
        on_side(matching_pins(design, pins["west"]), "left", "AHB, interrupt and fabric clock pins")
        on_side(matching_pins(design, pins["north"]), "top", "test pins")
        middle = (die[0] + die[2]) / 2
        on_side(matching_pins(design, [pins["clock"]]), "bottom", "core clock at the middle",
                lower=middle - 0.01 * width, upper=middle + 0.01 * width)


# LAYERS

def check_layers(report, settings, design):
    signal_top = layer_number(settings["layers"]["signal"].split("-")[1])
    supply = settings["layers"].get("supply", [settings["layers"].get("supply_pins", "M6")])
    supply_top = max(layer_number(layer) for layer in supply)
    high_pins = [pin.name for pin in design.pins.values()
                 if pin.use not in ("POWER", "GROUND") and layer_number(pin.layer) > signal_top]
    report.check(not high_pins, "signal pins within the routing layers",
                 f"top M{signal_top}" + (f", above it {', '.join(high_pins[:5])}" if high_pins else ""))
    wires = sorted(layer for layer in design.wire_layers if layer_number(layer) > signal_top)
    report.check(not wires, "signal wires within the routing layers", ", ".join(wires) or f"none above M{signal_top}")
    grid = sorted({layer for layers in design.special_layers.values() for layer in layers
                   if layer_number(layer) > supply_top})
    report.check(not grid, "supply grid within its layers", ", ".join(grid) or f"none above M{supply_top}")
    if "supply_pins" in settings["layers"]:
        supply_pins = sorted({pin.layer for pin in design.pins.values() if pin.use in ("POWER", "GROUND")})
        report.check(supply_pins == [settings["layers"]["supply_pins"]], "supply pins",
                     ", ".join(supply_pins) or "none")


# SCAN

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def master(self, owner):
        component = self.design.components.get(owner)
        return self.masters.get(component.master) if component else None

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.design.pins.get(pin)
            return "OUTPUT" if port and port.direction == "INPUT" else "INPUT"
        master = self.master(owner)
        return master.directions.get(pin, "") if master else ""

    def single_stage(self, owner):
        """Input and output pin of a buffer or inverter, or None."""
        master = self.master(owner)
        if not master or not re.match(r"(BUF|INV|HB|CKINV)", master.name):
            return None
        inputs = [pin for pin, way in master.directions.items() if way == "INPUT" and master.uses[pin] == "SIGNAL"]
        outputs = [pin for pin, way in master.directions.items() if way == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def loads(self, net, seen=None):
        """(owner, pin) loads reached from a net through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for owner, pin in self.design.nets.get(net, []):
            if self.direction(owner, pin) != "INPUT":
                continue
            stage = self.single_stage(owner) if owner != "PIN" else None
            if stage and pin == stage[0]:
                onward = self.net_of.get((owner, stage[1]))
                if onward:
                    found += self.loads(onward, seen)
            else:
                found.append((owner, pin))
        return found

    def clock_port(self, owner):
        net = self.net_of.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return ""
            driver = None
            for who, pin in self.design.nets.get(net, []):
                if who == "PIN" and self.direction(who, pin) == "OUTPUT":
                    return pin
                if who != "PIN" and self.direction(who, pin) == "OUTPUT":
                    driver = (who, pin)
            if driver is None:
                return ""
            master = self.master(driver[0])
            if master.name.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            elif self.single_stage(driver[0]):
                net = self.net_of.get((driver[0], self.single_stage(driver[0])[0]))
            else:
                return ""
        return ""


def is_synchronizer(name, names):
    return any(re.sub(r"\[\d+\]$", "", part) in names for part in re.split(r"[./]", name))


def check_scan(report, settings, design, masters, synchronizers):
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design.components.items() if component.master.startswith("SDFH")}
    plain = [name for name, component in design.components.items()
             if component.master.startswith("DFFHQN") and not is_synchronizer(name, synchronizers)]
    report.check(not plain, "every flop outside the synchronizers swapped for a scan flop",
                 f"{len(scan_flops)} scan flops" + (f", plain {', '.join(plain[:5])}" if plain else ""))
    in_sync = [name for name in scan_flops if is_synchronizer(name, synchronizers)]
    report.check(not in_sync, "no synchronizer flop is a scan flop", ", ".join(in_sync[:5]) or "none")

    chained = set()
    complete = 0
    expected = sum(len(chain["ports"]) for chain in settings["scan"]["chains"])
    for chain in settings["scan"]["chains"]:
        for port in chain["ports"]:
            name = f"scan_in[{port}]"
            end = f"scan_out[{port}]"
            net = netlist.net_of.get(("PIN", name))
            members, problem = [], ""
            while net is not None and not problem:
                loads = netlist.loads(net)
                ends = [pin for owner, pin in loads if owner == "PIN" and pin == end]
                steps = [owner for owner, pin in loads if pin == "SI" and owner in scan_flops]
                if ends and not steps:
                    break
                if len(steps) != 1 or ends:
                    problem = f"after {len(members)} flops the path {'forks' if steps else 'ends'}"
                    break
                flop = steps[0]
                if flop in chained or flop in members:
                    problem = f"{flop} is reached twice"
                    break
                members.append(flop)
                net = netlist.net_of.get((flop, "QN"))
            if net is None and not problem:
                problem = f"no net after {len(members)} flops"
            report.check(not problem and members, f"chain {port} from {name} to {end}",
                         problem or f"{len(members)} flops")
            complete += 1 if not problem and members else 0
            domains = sorted({netlist.clock_port(flop) for flop in members})
            report.check(domains == [chain["domain"]], f"chain {port} in one domain",
                         ", ".join(domain or "unknown" for domain in domains) or "empty")
            groups = sum(1 for previous, flop in zip(members, members[1:])
                         if netlist.net_of.get((previous, "CLK")) != netlist.net_of.get((flop, "CLK")))
            print(f"INFO chain {port}: {groups} changes of clock-gate group")
            chained.update(members)
    counts = {chain["domain"]: len(chain["ports"]) for chain in settings["scan"]["chains"]}
    report.check(counts == CHAIN_TARGETS[settings["top"]] and complete == expected, "chain count",
                 f"{complete} of {expected} complete, {counts} against {CHAIN_TARGETS[settings['top']]}")
    # Spare flops stay off the chains until a change takes them into one.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    report.check(not spares & chained, "no spare flop on a chain", f"{len(spares)} spare flops")
    left = scan_flops - chained - spares
    report.check(not left, "every scan flop on a chain", f"{len(left)} left off" if left else f"{len(chained)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rtl", action="append", default=[])
    args = parser.parse_args()

    report = Report(args.level)
    try:
        with open(FLOW / "settings" / f"{args.level}.toml", "rb") as stream:
            settings = tomllib.load(stream)
        plan = json.loads(Path(args.plan).read_text())
        masters = lefdef.read_lef_masters(args.lef)
        sites = {"asap7sc7p5t": (0.054, 0.27)}
        floorplan = lefdef.read_def(args.floorplan, sites)
        placed = lefdef.read_def(args.placed, sites)
        for design in (floorplan, placed):
            if design.name != settings["top"]:
                raise lefdef.ReadError(f"the DEF holds {design.name}, not {settings['top']}")
            missing = sorted({c.master for c in design.components.values() if c.master not in masters})
            if missing:
                raise lefdef.ReadError("no LEF for " + ", ".join(missing[:5]))
        synchronizers = sync_instances(args.rtl, settings["scan"]["exclude_modules"]) if args.rtl \
            else plan["sync_instances"]

        check_utilization(report, settings, floorplan, plan, masters)
        check_macros(report, args.level, settings, placed, plan, masters)
        if args.level == "sosnar_attn":
            check_channels(report, settings, placed, masters)
            check_keepout(report, settings, placed, masters)
        check_pins(report, args.level, settings, placed)
        check_layers(report, settings, placed)
        unplaced = [name for name, component in placed.components.items() if component.status == "UNPLACED"]
        report.check(not unplaced, "every cell placed", f"{len(unplaced)} unplaced" if unplaced else
                     f"{len(placed.components)} components")
        check_scan(report, settings, placed, masters, synchronizers)
    except (lefdef.ReadError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report.check(False, "inputs readable", str(error))

    print(f"check_floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed or not report.passed else 0)


if __name__ == "__main__":
    main()
