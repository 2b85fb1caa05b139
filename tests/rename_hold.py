import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*-\s+)hold(\d+)(\s+)(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--delay-cell", default="HB")
    args = parser.parse_args()

    renamed = 0
    lines = []
    for line in args.source.read_text().splitlines(keepends=True):
        match = COMPONENT.match(line)
        if match and match.group(4).startswith(args.delay_cell):
            line = f"{match.group(1)}renamed_{match.group(2)}{match.group(3)}{match.group(4)}" + line[match.end():]
            renamed += 1
        lines.append(line)
    if not renamed:
        print(f"rename_hold: no hold cell of a delay master in {args.source}", file=sys.stderr)
        return 1
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text("".join(lines))
    print(f"rename_hold: {renamed} hold cells renamed in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
