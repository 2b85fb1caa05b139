import argparse
import math
import sys

THRESHOLDS = (2, 5, 10)
GROUPS = ("scan", "partition", "register", "port")


def clean(name):
    return name.replace("\\", "")


def read_slacks(path, columns):
    found = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            key = (words[0], clean(words[1]))
            values = [None if word == "NA" else float(word) for word in words[2:2 + columns]]
            found[key] = (values, clean(words[2 + columns]) if len(words) > 2 + columns else "")
    return found


def read_signoff(path, scene):
    # Sign-off's own facts give each endpoint's slack in ns.
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != "min":
                continue
            key = (scene, clean(words[5]))
            slack = float(words[4]) * 1000
            if key not in found or slack < found[key]:
                found[key] = slack
    return found


def group_of(endpoint, partitions):
    if "/" not in endpoint:
        return "port"
    instance, pin = endpoint.rsplit("/", 1)
    if instance in partitions:
        return "partition"
    if pin == "SI":
        return "scan"
    return "register"


def percentile(values, share):
    ordered = sorted(values)
    place = share * (len(ordered) - 1)
    low = math.floor(place)
    high = math.ceil(place)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def summary(values):
    if not values:
        return "%6d" % 0
    counts = " ".join("%6d" % sum(1 for value in values if abs(value) > limit) for limit in THRESHOLDS)
    return "%6d %7.2f %7.2f %7.2f %7.2f %7.2f %s" % (
        len(values), percentile(values, 0.5), percentile(values, 0.05), percentile(values, 0.95),
        min(values), max(values), counts)


def main():
    parser = argparse.ArgumentParser(description="hold slack per endpoint, flow against sign-off parasitics")
    parser.add_argument("corners", help="output of the session with both corners")
    parser.add_argument("--single", nargs=2, action="append", default=[], metavar=("SCENE", "FILE"),
                        help="output of a session with one corner and one mode")
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("SCENE", "TSV"),
                        help="sign-off's sta.tsv of that scene's mode at FF")
    parser.add_argument("--partitions", nargs="*", default=["u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_norm"])
    parser.add_argument("--table", help="write one line per endpoint and scene with every slack")
    parser.add_argument("--largest", type=int, default=20)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    corners = read_slacks(arguments.corners, 2)
    single = {}
    for scene, path in arguments.single:
        for key, (values, start) in read_slacks(path, 1).items():
            single[key] = values[0]
    signoff = {}
    for scene, path in arguments.signoff:
        signoff.update(read_signoff(path, scene))
    partitions = set(arguments.partitions)

    # JOINED TABLE
    rows = []
    for key in sorted(set(corners) | set(single)):
        scene, endpoint = key
        values, start = corners.get(key, ([None, None], ""))
        rows.append((scene, endpoint, group_of(endpoint, partitions), values[0], values[1], single.get(key),
                     signoff.get(key), start))
    if arguments.table:
        with open(arguments.table, "w") as stream:
            stream.write("# scene endpoint group flow signoff_spef single signoff_report startpoint\n")
            for row in rows:
                stream.write(" ".join("NA" if value is None else ("%.3f" % value if isinstance(value, float) else value)
                                      for value in row) + "\n")

    if arguments.title:
        print(arguments.title)
    header = "%-9s %-10s %6s %7s %7s %7s %7s %7s %s" % (
        "scene", "group", "count", "median", "p5", "p95", "min", "max",
        " ".join("%6s" % (">%d" % limit) for limit in THRESHOLDS))
    scenes = sorted({row[0] for row in rows})
    gaps = {
        "flow - signoff_spef (a-b)": lambda row: (row[3], row[4]),
        "signoff_spef - single (b-c)": lambda row: (row[4], row[5]),
        "flow - single (a-c)": lambda row: (row[3], row[5]),
        "single - signoff report (c-d)": lambda row: (row[5], row[6]),
    }
    largest = {}
    for title, pick in gaps.items():
        print()
        print("%s, ps" % title)
        print(header)
        for scene in scenes:
            for group in GROUPS + ("all",):
                values = []
                for row in rows:
                    if row[0] != scene or (group != "all" and row[2] != group):
                        continue
                    first, second = pick(row)
                    if first is not None and second is not None:
                        values.append(first - second)
                        if group == "all":
                            largest.setdefault(title, []).append((first - second, row))
                if values or group == "all":
                    print("%-9s %-10s %s" % (scene, group, summary(values)))
        missing = sum(1 for row in rows if (pick(row)[0] is None) != (pick(row)[1] is None))
        if missing:
            print("endpoints timed in one reading only: %d" % missing)

    for title in list(gaps)[:2]:
        print()
        print("largest %d gaps, %s, ps" % (arguments.largest, title))
        print("%-9s %-10s %7s %8s %8s %8s  %s" % ("scene", "group", "gap", "flow", "spef", "single", "endpoint (startpoint)"))
        for gap, row in sorted(largest.get(title, []), key=lambda item: -abs(item[0]))[:arguments.largest]:
            print("%-9s %-10s %7.2f %8s %8s %8s  %s (%s)" % (
                row[0], row[2], gap, *("NA" if value is None else "%.2f" % value for value in row[3:6]), row[1], row[7]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
