import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

import lefdef
from measure_timing import Judge, table

HOLD_BUFFER = re.compile(r"^hold\d+$")      # the name that hold repair gives its cells
SPARE = re.compile(r"^spare_")
SLVT = re.compile(r"_SL$")
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")


# CELL SHARES AND UTILIZATION

# A hold cell is any delay cell, whatever its name, since port buffers and
# resized repair buffers can be delay cells too, and any cell that hold
# repair named, since later repairs may resize it to a plain buffer.
def is_hold_cell(component, delay_cells):
    if HOLD_BUFFER.match(component.name):
        return True
    return any(fnmatch.fnmatchcase(component.master, pattern) for pattern in delay_cells)


def level_row(level, design, plan, masters, delay_cells, judge, args):
    cells = area = hold_area = spare_area = 0.0
    hold_count = slvt = spares = 0
    halos = []
    core = tuple(plan["core"])
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise lefdef.ReadError(f"{level}: no LEF for {component.master} of {component.name}")
        if lefdef.is_block(master):
            x1, y1, x2, y2 = lefdef.oriented_box(master, component.x, component.y, component.orient)
            halo = plan["halo"]
            grown = lefdef.clip((x1 - halo, y1 - halo, x2 + halo, y2 + halo), core)
            if grown:
                halos.append(grown)
            continue
        if lefdef.is_physical_only(master):
            continue
        cells += 1
        cell_area = master.width * master.height
        area += cell_area
        if is_hold_cell(component, delay_cells) and not SPARE.match(component.name):
            hold_count += 1
            hold_area += cell_area
        if SPARE.match(component.name):
            spares += 1
            spare_area += cell_area
        if SLVT.search(component.master) and not SPARE.match(component.name):
            slvt += 1
    if not cells:
        raise lefdef.ReadError(f"{level}: no standard cell in the DEF")
    free = (core[2] - core[0]) * (core[3] - core[1]) - lefdef.union_area(halos)
    # Shares count the logic's own cells, spares left out.
    hold_share = 100 * hold_area / (area - spare_area)
    slvt_share = 100 * slvt / (cells - spares)
    return (level, int(cells), f"{area:.0f}", hold_count, f"{hold_area:.0f}", f"{hold_share:.2f}",
            judge.limit(hold_share < args.hold_share_limit, f"{level} hold buffers {hold_share:.2f}% of cell area"),
            slvt, f"{slvt_share:.2f}",
            judge.limit(slvt_share <= args.slvt_share_limit, f"{level} SLVT {slvt_share:.2f}% of cells"),
            spares, f"{spare_area:.0f}", f"{100 * area / free:.1f}", f"{100 * (area - spare_area) / free:.1f}")


# CHANNELS

def channel_rows(design, masters, settings, judge, args):
    parts = settings["partitions"]
    boxes = {}
    for role in ("south_west", "north_west", "south_east", "north_east", "norm_instance"):
        component = design.components.get(parts[role])
        if component is None or component.status == "UNPLACED":
            raise lefdef.ReadError(f"partition {parts[role]} is not placed in the top's DEF")
        boxes[role] = lefdef.oriented_box(masters[component.master], component.x, component.y, component.orient)
    # Each pair faces across one plain channel: west tiles and NORM side by
    # side, and each column's two tile rows.
    pairs = [("south_west", "norm_instance", 0), ("norm_instance", "south_east", 0),
             ("south_west", "north_west", 1), ("south_east", "north_east", 1)]
    rows = []
    for first, second, axis in pairs:
        a, b = boxes[first], boxes[second]
        gap = b[axis] - a[axis + 2]
        overlap = min(a[3 - axis], b[3 - axis]) - max(a[1 - axis], b[1 - axis])
        if overlap <= 0:
            raise lefdef.ReadError(f"{parts[first]} and {parts[second]} do not face each other")
        rows.append((parts[first], parts[second], "east-west" if axis == 0 else "north-south", f"{gap:.2f}",
                     judge.limit(0 <= gap <= args.channel_limit, f"channel {parts[first]} to {parts[second]} {gap:.2f} um")))
    return rows


# KEEP-OUT

def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return widths


def via_layers(lef_paths, def_text):
    vias = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(M\d+)\s*;", match.group(2), re.M))
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", def_text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            vias[words[1]] = set(re.findall(r"\b(M\d+)\b", entry))
    return vias


def wires_in(def_text, keepout, widths, vias):
    """Wire and via shapes on M1 to M4 that overlap the keep-out, with the count of all read."""
    found = []
    read = 0
    for section in ("NETS", "SPECIALNETS"):
        body = re.search(r"^\s*" + section + r"\s+\d+\s*;(.*?)^\s*END\s+" + section + r"\b", def_text, re.M | re.S)
        if not body:
            raise lefdef.ReadError(f"top DEF has no {section} section")
        special = section == "SPECIALNETS"
        for entry in body.group(1).split(";"):
            words = entry.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            layer = None
            half = 0.0
            last = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    if word == "SHIELD":
                        index += 1
                    layer = words[index + 1]
                    index += 2
                    half = widths.get(layer, 0.0) / 2
                    if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                        half = int(words[index]) / 2000
                        index += 1
                    last = None
                    continue
                if word == "(" and layer:
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0]) / 1000
                    y = last[1] if values[1] == "*" else int(values[1]) / 1000
                    if last is not None and layer in KEEPOUT_LAYERS:
                        read += 1
                        box = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                        if overlaps(box, keepout):
                            found.append((net, layer, box))
                    last = (x, y)
                    index = close + 1
                    continue
                if word == "RECT" and special and index + 8 < len(words):
                    layer = words[index + 1]
                    corners = [float(words[index + offset]) / 1000 for offset in (3, 4, 7, 8)]
                    box = (min(corners[0], corners[2]), min(corners[1], corners[3]),
                           max(corners[0], corners[2]), max(corners[1], corners[3]))
                    if layer in KEEPOUT_LAYERS and overlaps(box, keepout):
                        found.append((net, layer, box))
                    index += 10
                    continue
                if word == "RECT" and layer and index + 6 < len(words) and words[index + 1] == "(":
                    if last is not None and layer in KEEPOUT_LAYERS:
                        dx1, dy1, dx2, dy2 = (int(words[index + offset]) / 1000 for offset in (2, 3, 4, 5))
                        box = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                        if overlaps(box, keepout):
                            found.append((net, layer, box))
                    index += 7
                    continue
                if word in vias and last is not None:
                    touched = vias[word] & set(KEEPOUT_LAYERS)
                    if touched:
                        box = (last[0] - half, last[1] - half, last[0] + half, last[1] + half)
                        if overlaps(box, keepout):
                            found.append((net, "/".join(sorted(touched)), box))
                    other = sorted(vias[word] - {layer})
                    if other:
                        layer = other[0]
                        half = widths.get(layer, 0.0) / 2
                index += 1
    return found, read


def overlaps(box, limit, tolerance=1e-3):
    return min(box[2], limit[2]) - max(box[0], limit[0]) > tolerance and \
        min(box[3], limit[3]) - max(box[1], limit[1]) > tolerance


def keepout_rows(design, def_text, masters, settings, lef_paths, judge):
    floor = settings["floorplan"]
    die = design.die
    x1 = (die[0] + die[2]) / 2 + floor["keepout_offset"][0]
    y1 = (die[1] + die[3]) / 2 + floor["keepout_offset"][1]
    keepout = (x1, y1, x1 + floor["keepout_size"][0], y1 + floor["keepout_size"][1])
    cells = [name for name, component in design.components.items() if component.status != "UNPLACED"
             and overlaps(lefdef.oriented_box(masters[component.master], component.x, component.y, component.orient),
                          keepout)]
    wires, read = wires_in(def_text, keepout, layer_widths(lef_paths), via_layers(lef_paths, def_text))
    if not read:
        raise lefdef.ReadError("no M1 to M4 wire read from the top's DEF")
    area = " ".join(f"{value:.2f}" for value in keepout)
    return [("cells", area, len(cells), ", ".join(cells[:3]),
             judge.limit(not cells, f"{len(cells)} cells in the keep-out")),
            (f"M1 to M4 wires and vias (of {read} segments)", area, len(wires), ", ".join(f"{net} {layer}" for net, layer, box in wires[:3]),
             judge.limit(not wires, f"{len(wires)} M1 to M4 shapes in the keep-out"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "DEF", "PLAN", "LEFS"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--hold-share-limit", type=float, required=True)
    parser.add_argument("--slvt-share-limit", type=float, required=True)
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--keep-going", action="store_true")
    args = parser.parse_args()

    judge = Judge()
    try:
        settings = tomllib.loads(args.settings.read_text())
        rows = []
        text = "Layout targets\n==============\n\n"
        for name, def_path, plan_path, lefs in args.level:
            lef_paths = lefs.split()
            masters = lefdef.read_lef_masters(lef_paths)
            plan = json.loads(Path(plan_path).read_text())
            design = lefdef.read_def(def_path)
            level_settings = tomllib.loads((args.settings.parent / f"{name}.toml").read_text())
            delay_cells = level_settings["clock"]["hold_cells"]
            rows.append(level_row(name, design, plan, masters, delay_cells, judge, args))
            if name == args.top:
                top = (design, Path(def_path).read_text(), masters, lef_paths)
        if "top" not in locals():
            raise lefdef.ReadError(f"no level {args.top} given")
        text += table(("Level", "Cells", "Area (um2)", "Hold cells", "Hold area (um2)", "Hold share (%)",
                       "Limit", "SLVT cells", "SLVT share (%)", "Limit", "Spares", "Spare area (um2)",
                       "Utilization (%)", "Without spares (%)"), rows)
        design, def_text, masters, lef_paths = top
        text += "\nPlain channels at the top\n\n" + table(
            ("From", "To", "Direction", "Width (um)", "Limit"), channel_rows(design, masters, settings, judge, args))
        text += "\nKeep-out at the top\n\n" + table(
            ("Shapes", "Area (um)", "Count", "First", "Limit"),
            keepout_rows(design, def_text, masters, settings, lef_paths, judge))
    except (lefdef.ReadError, OSError, KeyError, ValueError) as error:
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
