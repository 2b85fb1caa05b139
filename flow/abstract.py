#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Check a partition's LEF abstract and block its routing layers.")
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the partition owns over its die")
    args = parser.parse_args()

    text = Path(args.raw).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^(\s*)OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not size:
        sys.exit(f"{args.raw}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # The partition routes every layer it owns later, so each must be closed
    # over the whole die, whatever the placed database uses so far.
    blocked = set()
    if obs:
        layer = None
        for line in obs.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = map(float, words[1:5])
                if x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height:
                    blocked.add(layer)
    added = [layer for layer in args.layers if layer not in blocked]
    rects = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n" for layer in added)
    if obs:
        text = text[:obs.end(2)] + ("\n" if not obs.group(2).endswith("\n") else "") + rects + text[obs.end(2):]
    else:
        text = re.sub(r"^(END\s+(?!UNITS|LIBRARY)\S+\s*)$", "  OBS\n" + rects + "  END\n\\1", text, count=1, flags=re.M)
    Path(args.out).write_text(text)
    print(f"{args.out}: {width} x {height} um, layers closed: {', '.join(args.layers)}"
          + (f" ({', '.join(added)} added)" if added else ""))


if __name__ == "__main__":
    main()
