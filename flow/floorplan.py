#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import lefdef

FLOW = Path(__file__).resolve().parent
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_PITCH, M5_OFFSET = 0.048, 0.012
M6_PITCH, M6_OFFSET = 0.064, 0.016
PLACE_GRID = 0.192              # common step of the M4 to M7 tracks, for partition origins


class PlanError(Exception):
    pass


def up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def near(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def load_settings(level, grade_path=None):
    """A level's settings; a speed grade's file may replace single keys of
    them, under [LEVEL.SECTION], and may add no key that the level lacks."""
    path = FLOW / "settings" / f"{level}.toml"
    try:
        with open(path, "rb") as stream:
            settings = tomllib.load(stream)
        if grade_path:
            with open(grade_path, "rb") as stream:
                grade = tomllib.load(stream)
            for section, entries in grade.get(level, {}).items():
                for key, value in entries.items():
                    if key not in settings.get(section, {}):
                        raise PlanError(f"{grade_path}: {level}.{section}.{key} is not a setting of {path}")
                    settings[section][key] = value
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PlanError(f"cannot read {path} or {grade_path}: {error}") from error
    return settings


def cell_areas(cells, masters):
    missing = sorted({master for master in cells.values() if master not in masters})
    if missing:
        raise PlanError("no LEF for " + ", ".join(missing[:10]))
    return {name: masters[master].width * masters[master].height
            for name, master in cells.items()
            if not lefdef.is_block(masters[master]) and not lefdef.is_physical_only(masters[master])}


def sync_instances(rtl_files, modules):
    """Names of the instances of the synchronizer modules, read from the RTL."""
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*"
                         r"(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
    names = set()
    for path in rtl_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        names.update(match.group(2) for match in pattern.finditer(text))
    return sorted(names)


def find_one(cells, pattern, what):
    found = [name for name in cells if re.search(pattern, name)]
    if len(found) != 1:
        raise PlanError(f"{what}: {len(found)} instances match {pattern}")
    return found[0]


def pin_slots(length, pitch, layers):
    return int(length / pitch) * len(layers)


def match_ports(ports, patterns):
    return [name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


def port_bits(ports, names):
    return sum(ports[name][1] for name in names)


def fit_tile_height(core_area, tile_margin, top):
    """Core height of a tile for which the top comes out at its aspect ratio."""
    plan = top["floorplan"]
    keepout_reach = plan["keepout_offset"][0] + plan["keepout_size"][0]
    margin, channel, fabric = plan["die_margin"], plan["channel"], plan["fabric_channel"]

    def excess(height):
        tile_width = core_area / height + 2 * tile_margin
        tile_height = height + 2 * tile_margin
        width = 2 * (keepout_reach + channel + margin + tile_width)
        return width - plan["aspect"] * (2 * tile_height + fabric + 2 * margin)

    low, high = 20.0, 1000.0
    for _ in range(100):
        middle = (low + high) / 2
        if excess(middle) > 0:
            low = middle
        else:
            high = middle
    return low


# TILE

def plan_tile(settings, top, cells, ports, masters):
    floor = settings["floorplan"]
    halo = floor["macro_halo"]
    margin = floor["die_margin"]
    areas = cell_areas(cells, masters)
    std_area = sum(areas.values())

    roles = {}
    for role, pattern in settings["macros"].items():
        name = find_one(cells, pattern, f"{role} macro")
        roles[role] = (name, masters[cells[name]])
    key, value, scale = roles["key"][1], roles["value"][1], roles["scale"][1]

    # Blocked area: the three macros at the south edge with their halos, the
    # scale macro in the south-west corner, key and value back to back.
    blocked = ((scale.width + halo) * (scale.height + halo)
               + (key.width + value.width + 2 * halo) * (max(key.height, value.height) + halo))
    core_area = std_area / floor["utilization"] + blocked

    # Two rows spare, since the macros snap up to their pin tracks and the
    # rows above them start at the next row boundary.
    least_height = up(max(key.height, value.height) + halo + floor["min_row_length"] + 2 * ROW_HEIGHT, ROW_HEIGHT)
    fitted_height = fit_tile_height(core_area, margin, top)
    height = max(least_height, up(fitted_height, ROW_HEIGHT))
    width = up(core_area / height, SITE_WIDTH)
    if "die" in floor:
        width, height = floor["die"][0] - 2 * margin, floor["die"][1] - 2 * margin

    # Split the free area between the score side (west of the key macro) and
    # the value side (east of the value macro) by the cells of each side.
    score = sum(area for name, area in areas.items() if name.split(".")[0] in floor["score_modules"])
    value_side = sum(area for name, area in areas.items() if name.split(".")[0] in floor["value_modules"])
    share = score / (score + value_side) if score and value_side else floor["score_share"]
    free = width * height - blocked
    over = (key.width + value.width + 2 * halo) * (height - max(key.height, value.height) - halo)
    scale_blocked = (scale.width + halo) * (scale.height + halo)
    key_x = near(margin + halo + (share * free - over / 2 + scale_blocked) / height, SITE_WIDTH)
    value_x = key_x + key.width
    core = (margin, margin, margin + width, margin + height)

    west_rows = key_x - halo - (core[0] + scale.width + halo)
    east_rows = core[2] - (value_x + value.width + halo)
    if min(west_rows, east_rows) < floor["min_row_length"]:
        raise PlanError(f"rows beside the macros are {west_rows:.1f} and {east_rows:.1f} um wide, "
                        f"under {floor['min_row_length']} um")

    macros = [
        {"pattern": settings["macros"]["scale"], "x": core[0], "y": core[1], "orient": "MY"},
        {"pattern": settings["macros"]["key"], "x": key_x, "y": core[1], "orient": "R0"},
        {"pattern": settings["macros"]["value"], "x": value_x, "y": core[1], "orient": "MY"},
    ]

    # Room for hold buffers beside each macro's pin edge, held by a density cap.
    buffer = masters[floor["hold_buffer"]]
    strips = []
    for macro, (role, pin_east) in zip(macros, (("scale", True), ("key", False), ("value", True))):
        master = roles[role][1]
        inputs = sum(1 for pin, direction in master.directions.items()
                     if direction == "INPUT" and master.uses.get(pin) == "SIGNAL")
        need = floor["hold_buffers_per_input"] * inputs * buffer.width * buffer.height
        strip = up(need / (master.height * (1 - floor["hold_strip_density"])), SITE_WIDTH)
        if pin_east:
            x1 = macro["x"] + master.width + halo
        else:
            x1 = macro["x"] - halo - strip
        strips.append([round(x1, 4), macro["y"], round(x1 + strip, 4), macro["y"] + master.height,
                       floor["hold_strip_density"]])

    die = (0.0, 0.0, core[2] + margin, core[3] + margin)

    # Bus pins and the clock in the upper half of the east edge, the rest below.
    pins = settings["pins"]
    edge_layers = settings["layers"]["pins_horizontal"]
    upper = [name for name in match_ports(ports, pins["upper"]) if name != pins["clock"]]
    lower = match_ports(ports, pins["lower"])
    corner = 2 * margin
    middle = round(up(die[3] / 2 - M6_OFFSET, M6_PITCH) + M6_OFFSET + M6_PITCH, 4)
    upper_slots = pin_slots(die[3] - corner - middle, M6_PITCH, edge_layers) - 1
    if port_bits(ports, upper) > upper_slots:
        raise PlanError(f"{port_bits(ports, upper)} bus pins exceed the {upper_slots} tracks "
                        f"of the upper half of the pin edge")
    clock_y = near((middle + die[3]) / 2, M6_PITCH, M6_OFFSET)
    regions = [
        {"edge": "right", "begin": middle, "end": round(die[3] - corner, 4), "ports": upper},
        {"edge": "right", "begin": corner, "end": middle, "ports": lower},
    ]
    fixed = [{"port": pins["clock"], "layer": edge_layers[-1], "x": die[2], "y": clock_y}]

    return {
        "die": die, "core": core, "macros": macros, "halo": halo, "hold_strips": strips,
        "pin_regions": regions, "fixed_pins": fixed,
        "std_area": round(std_area, 3), "blocked_area": round(blocked, 3),
        "utilization": round(std_area / (width * height - blocked), 4),
        "score_share": round(share, 3), "pin_edge": "right",
    }


# NORM

def top_columns(top, tile_die):
    """Die of the top and the width of its central column, from the tile's size."""
    plan = top["floorplan"]
    tile_width, tile_height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]
    height = 2 * tile_height + plan["fabric_channel"] + 2 * plan["die_margin"]
    width = plan["aspect"] * height
    column = width - 2 * (plan["die_margin"] + tile_width + plan["channel"])
    least = 2 * (plan["keepout_offset"][0] + plan["keepout_size"][0] - plan["channel"])
    if column < least:
        width += least - column
        column = least
    return width, height, column


def plan_norm(settings, top, cells, ports, masters, tile_plan):
    floor = settings["floorplan"]
    margin = floor["die_margin"]
    std_area = sum(cell_areas(cells, masters).values())

    _, top_height, column = top_columns(top, tile_plan["die"])
    width = down(column - 2 * margin, SITE_WIDTH)
    height = up(std_area / floor["utilization"] / width, ROW_HEIGHT)
    if "die" in floor:
        if abs(floor["die"][0] - 2 * margin - width) > 1e-6:
            raise PlanError(f"NORM's die {floor['die'][0]} um wide does not fit the column's {width + 2 * margin:.3f} um")
        height = floor["die"][1] - 2 * margin
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)

    plan = top["floorplan"]
    norm_top = plan["die_margin"] + plan["south_strip"] + die[3]
    keepout_bottom = top_height / 2 + plan["keepout_offset"][1]
    if norm_top > keepout_bottom:
        raise PlanError(f"NORM reaches {norm_top:.1f} um, above the keep-out at {keepout_bottom:.1f} um")

    pins = settings["pins"]
    layers = settings["layers"]["pins_vertical"]
    north = [name for name in match_ports(ports, pins["north"]) if name != pins["clock"]]
    south = match_ports(ports, pins["south"])
    corner = 2 * margin
    for side, names in (("north", north), ("south", south)):
        slots = pin_slots(die[2] - 2 * corner, M5_PITCH, layers) // 2
        if port_bits(ports, names) > slots:
            raise PlanError(f"{port_bits(ports, names)} {side} pins exceed {slots} places")
    regions = [
        {"edge": "top", "begin": corner, "end": round(die[2] - corner, 4), "ports": north},
        {"edge": "bottom", "begin": corner, "end": round(die[2] - corner, 4), "ports": south},
    ]
    fixed = [{"port": pins["clock"], "layer": layers[0], "x": near(die[2] / 2, M5_PITCH, M5_OFFSET), "y": die[3]}]

    return {
        "die": die, "core": core, "macros": [], "halo": 0.0, "hold_strips": [],
        "pin_regions": regions, "fixed_pins": fixed,
        "std_area": round(std_area, 3), "blocked_area": 0.0,
        "utilization": round(std_area / (width * height), 4),
    }


# TOP

def plan_top(settings, cells, ports, masters):
    plan = settings["floorplan"]
    parts = settings["partitions"]
    tile, norm = masters.get(parts["tile"]), masters.get(parts["norm"])
    if not tile or not norm:
        raise PlanError("the partitions' LEF abstracts are missing")
    margin, channel = plan["die_margin"], plan["channel"]

    tile_die = (0.0, 0.0, tile.width, tile.height)
    width, height, column = top_columns(settings, tile_die)
    width, height = up(width, PLACE_GRID), up(height, PLACE_GRID)
    if norm.width > column + 0.5:
        raise PlanError(f"NORM is {norm.width:.1f} um wide, the column leaves {column:.1f} um")

    west_x = margin
    east_x = down(width - margin - tile.width, PLACE_GRID)
    south_y = margin
    # Any height beyond the partitions' needs stays at the north edge, so the
    # channel between the tile rows keeps its planned width.
    north_y = up(south_y + tile.height + plan["fabric_channel"], PLACE_GRID)
    if north_y + tile.height > height - margin + 1e-6:
        raise PlanError(f"the north tiles end at {north_y + tile.height:.2f} um, past the die's {height:.2f} um")
    norm_x = near((width - norm.width) / 2, PLACE_GRID)
    norm_y = near(margin + plan["south_strip"], PLACE_GRID)
    macros = [
        {"pattern": "^" + re.escape(parts["south_west"]) + "$", "x": west_x, "y": south_y, "orient": "R0"},
        {"pattern": "^" + re.escape(parts["north_west"]) + "$", "x": west_x, "y": north_y, "orient": "R0"},
        {"pattern": "^" + re.escape(parts["south_east"]) + "$", "x": east_x, "y": south_y, "orient": "MY"},
        {"pattern": "^" + re.escape(parts["north_east"]) + "$", "x": east_x, "y": north_y, "orient": "MY"},
        {"pattern": "^" + re.escape(parts["norm_instance"]) + "$", "x": norm_x, "y": norm_y, "orient": "R0"},
    ]
    for macro in macros:
        name = find_one(cells, macro["pattern"], "partition")
        macro["master"] = cells[name]

    keepout = (round(width / 2 + plan["keepout_offset"][0], 4), round(height / 2 + plan["keepout_offset"][1], 4),
               round(width / 2 + plan["keepout_offset"][0] + plan["keepout_size"][0], 4),
               round(height / 2 + plan["keepout_offset"][1] + plan["keepout_size"][1], 4))
    boxes = [(macro["x"], macro["y"], macro["x"] + masters[macro["master"]].width,
              macro["y"] + masters[macro["master"]].height) for macro in macros]
    for box in boxes:
        if lefdef.clip(box, keepout):
            raise PlanError(f"a partition at {box} overlaps the keep-out {keepout}")
    channels = {
        "west_column": norm_x - (west_x + tile.width),
        "column_east": east_x - (norm_x + norm.width),
        "west_fabric": north_y - (south_y + tile.height),
    }
    for name, gap in channels.items():
        if not 0 <= gap <= plan["channel_limit"]:
            raise PlanError(f"the {name} channel is {gap:.2f} um, outside 0 to {plan['channel_limit']} um")

    core_margin = plan["core_margin"]
    core = (core_margin, core_margin, width - core_margin, height - core_margin)
    die = (0.0, 0.0, width, height)

    # Streams under NORM, the fabric side in the channel between the west
    # tiles, test ports between the north tiles.
    pins = settings["pins"]
    horizontal, vertical = settings["layers"]["pins_horizontal"], settings["layers"]["pins_vertical"]
    south = [name for name in match_ports(ports, pins["south"]) if name != pins["clock"]]
    west = match_ports(ports, pins["west"])
    north = match_ports(ports, pins["north"])
    regions = [
        {"edge": "bottom", "begin": round(norm_x, 4), "end": round(norm_x + norm.width, 4), "ports": south},
        {"edge": "left", "begin": round(south_y + tile.height, 4), "end": round(north_y, 4), "ports": west},
        {"edge": "top", "begin": round(west_x + tile.width, 4), "end": round(east_x, 4), "ports": north},
    ]
    for region, layers, pitch in zip(regions, (vertical, horizontal, vertical), (M5_PITCH, M6_PITCH, M5_PITCH)):
        slots = pin_slots(region["end"] - region["begin"], pitch, layers) // 2
        if port_bits(ports, region["ports"]) > slots:
            raise PlanError(f"{port_bits(ports, region['ports'])} pins on the {region['edge']} edge "
                            f"exceed {slots} places")
    fixed = [{"port": pins["clock"], "layer": vertical[0], "x": near(width / 2, M5_PITCH, M5_OFFSET), "y": 0.0}]

    return {
        "die": die, "core": core, "macros": macros, "halo": 1.08, "hold_strips": [],
        "pin_regions": regions, "fixed_pins": fixed, "keepout": keepout,
        "channels": {name: round(gap, 3) for name, gap in channels.items()},
        "std_area": round(sum(cell_areas(cells, masters).values()), 3),
    }


# OUTPUT

def tcl_value(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    text = str(value)
    return "{" + text + "}" if not text or re.search(r"[\s\[\]$\"\\{}]", text) else text


def write_if_changed(path, text):
    path = Path(path)
    if path.exists() and path.read_text() == text:
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Compute the floorplan of one level.")
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rtl", action="append", default=[])
    parser.add_argument("--tile-plan")
    parser.add_argument("--grade-settings", help="a speed grade's settings, which replace the level's")
    parser.add_argument("--out", required=True, help="folder for plan.tcl and plan.json")
    args = parser.parse_args()

    try:
        settings = load_settings(args.level, args.grade_settings)
        top = load_settings("sosnar_attn", args.grade_settings)
        masters = lefdef.read_lef_masters(args.lef)
        cells = lefdef.read_netlist_cells(args.netlist, settings["top"])
        ports = lefdef.read_netlist_ports(args.netlist, settings["top"])
        if args.level == "attn_tile":
            plan = plan_tile(settings, top, cells, ports, masters)
        elif args.level == "attn_norm":
            if not args.tile_plan:
                raise PlanError("NORM needs the tile's plan (--tile-plan)")
            tile_plan = json.loads(Path(args.tile_plan).read_text())
            plan = plan_norm(settings, top, cells, ports, masters, tile_plan)
        else:
            plan = plan_top(settings, cells, ports, masters)
        plan["level"] = args.level
        plan["sync_instances"] = sync_instances(args.rtl, settings["scan"]["exclude_modules"])
    except (PlanError, lefdef.ReadError, OSError, json.JSONDecodeError, KeyError) as error:
        sys.exit(f"floorplan {args.level}: {error}")

    for key in ("die", "core", "keepout"):
        if key in plan:
            plan[key] = [round(value, 4) for value in plan[key]]
    lines = [f"set plan({key}) {tcl_value(value)}" for key, value in plan.items()]
    for section, entries in settings.items():
        if not isinstance(entries, dict):
            lines.append(f"set setting({section}) {tcl_value(entries)}")
        else:
            lines += [f"set setting({section}.{key}) {tcl_value(value)}" for key, value in entries.items()]
    write_if_changed(Path(args.out) / "plan.tcl", "\n".join(lines) + "\n")
    write_if_changed(Path(args.out) / "plan.json", json.dumps(plan, indent=1) + "\n")

    die, core = plan["die"], plan["core"]
    print(f"{args.level}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"standard cells {plan['std_area']:.1f} um2"
          + (f", utilization {100 * plan['utilization']:.1f}%" if "utilization" in plan else ""))


if __name__ == "__main__":
    main()
