#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_check.py : scripted registers against their planned sites
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys


def placed_locations(path, wanted):
    units = 1000
    found = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                if name not in wanted:
                    continue
                placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                found[name] = None if placed is None else (int(placed.group(2)) / units,
                                                           int(placed.group(3)) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description="Distance of every scripted register from its planned site.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--sites", required=True, help="planned sites (CSV from slice_placement.py)")
    parser.add_argument("--limit", type=float, default=10.0, help="largest distance allowed, um")
    options = parser.parse_args()

    try:
        with open(options.sites) as handle:
            planned = {row["instance"]: (float(row["x_um"]), float(row["y_um"]))
                       for row in csv.DictReader(handle)}
        placed = placed_locations(options.def_path, planned)
    except (OSError, KeyError, ValueError) as error:
        print("slice_check: FAIL, cannot read the inputs: %s" % error)
        return 2
    if not planned:
        print("slice_check: FAIL, no planned sites in %s" % options.sites)
        return 1

    failures = []
    worst = 0.0
    for name, (x, y) in sorted(planned.items()):
        location = placed.get(name)
        if location is None:
            failures.append("%s: not placed in the layout" % name)
            continue
        distance = math.hypot(location[0] - x, location[1] - y)
        worst = max(worst, distance)
        if distance > options.limit:
            failures.append("%s: %.2f um from its site" % (name, distance))

    for line in failures[:20]:
        print("slice_check: %s" % line)
    verdict = "FAIL" if failures else "PASS"
    print("slice_check: %s, %d registers, %d beyond %.1f um, largest distance %.2f um"
          % (verdict, len(planned), len(failures), options.limit, worst))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
