#!/usr/bin/env python3
"""Draw the metal-only trial change as an SVG picture from its DEF.

The picture frames the named cells (the spare group and the cells that the
change reaches) with a margin, draws every placed cell in the frame as an
outline, the changed cells filled, and the routing of the named nets by
layer, clipped to the frame.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

LAYER_COLOURS = {
    "M1": "#1f77b4", "M2": "#2ca02c", "M3": "#d62728", "M4": "#9467bd",
    "M5": "#ff7f0e", "M6": "#8c564b", "M7": "#e377c2", "M8": "#7f7f7f", "M9": "#bcbd22",
}


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    if not sizes:
        sys.exit("spare_eco_picture: no cell size read from the LEFs")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, net_patterns, pin_nets):
    text = Path(path).read_text()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit(f"spare_eco_picture: no UNITS in {path}")
    dbu = float(match.group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare_eco_picture: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[unescape(name)] = (master, int(x) / dbu, int(y) / dbu)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare_eco_picture: no NETS in {path}")
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = unescape(head.group(1))
        pins = {(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])}
        wanted = any(fnmatch.fnmatchcase(name, pattern) for pattern in net_patterns) or any(
            fnmatch.fnmatchcase(inst, inst_pattern) and pin == pin_name
            for inst, pin in pins for inst_pattern, pin_name in pin_nets)
        if wanted:
            nets[name] = routing(entry, dbu)
    return components, nets


def routing(entry, dbu):
    """Segments (layer, x0, y0, x1, y1) and vias (x, y) of one net."""
    segments = []
    vias = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|(\S+)", part)
        layer = None
        last = None
        for x, y, word in tokens:
            if word:
                if layer is None:
                    layer = word
                elif last is not None and word not in ("+", "SHAPE", "STRIPE") and not word.startswith("RECT"):
                    vias.append(last)
                continue
            if x == "" and y == "":
                continue
            px = last[0] if x == "*" and last else int(x) / dbu
            py = last[1] if y == "*" and last else int(y) / dbu
            if last is not None and layer:
                segments.append((layer, last[0], last[1], px, py))
            last = (px, py)
    return {"segments": segments, "vias": vias}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cell", action="append", required=True, help="pattern of a cell to frame and fill")
    parser.add_argument("--net", action="append", default=[], help="pattern of a net to draw")
    parser.add_argument("--pin-net", action="append", default=[], help="INSTANCE/PIN whose net is drawn; INSTANCE may be a pattern")
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--scale", type=float, default=40.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    pin_nets = {tuple(item.rsplit("/", 1)) for item in args.pin_net}
    components, nets = read_def(args.def_file, args.net, pin_nets)
    framed = [name for name in components if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.cell)]
    if not framed:
        sys.exit("spare_eco_picture: no cell matches " + " ".join(args.cell))
    if not nets:
        sys.exit("spare_eco_picture: no net matches")
    boxes = {}
    for name, (master, x, y) in components.items():
        if master in sizes:
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height, master)
    missing = [name for name in framed if name not in boxes]
    if missing:
        sys.exit(f"spare_eco_picture: no size for {missing[0]}")
    x0 = min(boxes[name][0] for name in framed) - args.margin
    y0 = min(boxes[name][1] for name in framed) - args.margin
    x1 = max(boxes[name][2] for name in framed) + args.margin
    y1 = max(boxes[name][3] for name in framed) + args.margin
    scale = args.scale

    def px(x):
        return (x - x0) * scale

    def py(y):
        return (y1 - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{(x1 - x0) * scale:.0f}" height="{(y1 - y0) * scale:.0f}" '
           f'font-family="DejaVu Sans" font-size="10">',
           '<!-- Generated by flow/spare_eco_picture.py (make spare-eco-picture) from the trial\'s DEF; do not edit. -->',
           f'<rect width="100%" height="100%" fill="white"/>']
    for name, (bx0, by0, bx1, by1, master) in sorted(boxes.items()):
        if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1 or master.startswith(("FILLER", "TAPCELL")):
            continue
        fill = "#ffd866" if name in framed else "none"
        out.append(f'<rect x="{px(bx0):.1f}" y="{py(by1):.1f}" width="{(bx1 - bx0) * scale:.1f}" '
                   f'height="{(by1 - by0) * scale:.1f}" fill="{fill}" stroke="#b0b0b0" stroke-width="0.5"/>')
    for name in framed:
        bx0, by0, bx1, by1, master = boxes[name]
        if not name.startswith("spare_") or "SDFH" in master or "INVx1_1" in name:
            out.append(f'<text x="{px(bx0):.1f}" y="{py(by1) - 2:.1f}">{name} ({master.split("_ASAP7")[0]})</text>')
    for name, net in sorted(nets.items()):
        for layer, sx0, sy0, sx1, sy1 in net["segments"]:
            colour = LAYER_COLOURS.get(layer, "black")
            out.append(f'<line x1="{px(sx0):.1f}" y1="{py(sy0):.1f}" x2="{px(sx1):.1f}" y2="{py(sy1):.1f}" '
                       f'stroke="{colour}" stroke-width="2"/>')
        for vx, vy in net["vias"]:
            out.append(f'<rect x="{px(vx) - 2:.1f}" y="{py(vy) - 2:.1f}" width="4" height="4" fill="black"/>')
    legend_y = 14
    for layer, colour in LAYER_COLOURS.items():
        if any(segment[0] == layer for net in nets.values() for segment in net["segments"]):
            out.append(f'<line x1="6" y1="{legend_y - 4}" x2="26" y2="{legend_y - 4}" stroke="{colour}" stroke-width="3"/>'
                       f'<text x="30" y="{legend_y}">{layer}</text>')
            legend_y += 14
    out.append("</svg>")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"spare_eco_picture: {len(framed)} framed cells, {len(nets)} nets, "
          f"{sum(len(net['segments']) for net in nets.values())} segments, frame {x1 - x0:.1f} x {y1 - y0:.1f} um")


if __name__ == "__main__":
    main()
