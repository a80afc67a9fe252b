#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# region_area.py : cell area of each floorplan region
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Nets this wide (clock, resets, enables) say nothing about where a cell
# belongs, so the vote skips them.
WIDE_NET = 64


def read_areas(path):
    text = open(path).read()
    return {m.group(1): float(m.group(2))
            for m in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*[^}]*?area\s*:\s*([\d.]+)', text)}


def read_cells(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        nets = [net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", body) if net.strip()]
        cells.append((master, name.lstrip("\\"), nets))
    return cells


def region_of(name, scope):
    name = name[len(scope):] if name.startswith(scope) else name
    engine = re.match(r"gen_engine\[(\d+)\]\.", name)
    if engine:
        return "engine_slice_" + engine.group(1)
    if name.startswith("u_output_formatter."):
        return "output_formatter"
    if name.startswith(("u_sample_buffer_", "u_residual_buffer_")):
        return "memory_column"
    return "west_logic"


def main():
    parser = argparse.ArgumentParser(description="Cell area of each region, flops counted as their scan twins.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", required=True, help="cell library")
    options = parser.parse_args()

    areas = read_areas(options.liberty)
    cells = read_cells(options.netlist)
    if not cells:
        print("region_area: no cells in %s" % options.netlist)
        return 2
    scope = next((m.group(1) for m in (re.match(r"(\S*?)gen_engine\[\d+\]\.", name) for _, name, _ in cells) if m), "")

    # Flops keep their register names. Every other cell takes the region
    # that most of its neighbours have, round by round, outwards from the
    # flops, each round applied at once.
    labels = [region_of(name, scope) if master in SCAN_TWINS else None for master, name, _ in cells]
    loads = collections.defaultdict(list)
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            loads[net].append(index)
    wide = {net for net, members in loads.items() if len(members) > WIDE_NET}
    while True:
        update = {}
        for index, (_, _, nets) in enumerate(cells):
            if labels[index] is not None:
                continue
            votes = collections.Counter(labels[other] for net in nets if net not in wide
                                        for other in loads[net] if labels[other])
            if votes:
                update[index] = max(sorted(votes), key=lambda region: votes[region])
        if not update:
            break
        for index, region in update.items():
            labels[index] = region

    area = collections.defaultdict(float)
    count = collections.Counter()
    for (master, _, _), region in zip(cells, labels):
        if master not in areas and SCAN_TWINS.get(master) not in areas:
            print("region_area: %s is not in %s" % (master, options.liberty))
            return 2
        region = region or "unassigned"
        area[region] += areas[SCAN_TWINS.get(master, master)]
        count[region] += 1

    order = ["west_logic", "memory_column"] + sorted(r for r in area if r.startswith("engine_slice_")) + \
            ["output_formatter", "unassigned"]
    print("%-18s %8s %12s" % ("region", "cells", "area_um2"))
    for region in order:
        if region in area:
            print("%-18s %8d %12.0f" % (region, count[region], area[region]))
    print("%-18s %8d %12.0f" % ("total", sum(count.values()), sum(area.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
