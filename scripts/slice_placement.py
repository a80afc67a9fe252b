#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slice_placement.py : bit-ordered sites of the datapath registers
# ----------------------------------------------------------------------------

import argparse
import bisect
import csv
import fnmatch
import re
import sys
from collections import defaultdict

ODB_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# Bus columns of each combiner stage, um
BUS_PITCH = 24.0
BUS_HEIGHT = 50 * 3.78

# Matched-filter delay line, um from the slice's centre and the memory's halo
LINE_START = -330.0
LINE_GAP = 40.0
ALIGNMENT_PITCH = 24.0
TAP_PITCH = 72.0


# ============================================================================
# DEF and LEF reading
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name = macro.group(1)
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(v) for v in rect.groups())
                    pins[name][pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000
    rows = []
    components = {}
    port_pins = defaultdict(list)
    in_components = False
    in_nets = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if in_nets:
                if line.startswith("END NETS"):
                    in_nets = False
                    continue
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                port = re.search(r"\( PIN (\S+) \)", statement)
                if port:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                        if inst != "PIN":
                            port_pins[port.group(1)].append((unescape(inst), pin))
                statement = ""
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append({"x": int(fields[3]) / units, "y": int(fields[4]) / units,
                             "orient": fields[5], "count": int(fields[7]),
                             "step": int(fields[11]) / units})
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                name = unescape(fields[1])
                master = fields[2]
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                location = None
                if placed:
                    location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
                components[name] = (master, location)
    return units, rows, components, port_pins


# ============================================================================
# Site bookkeeping
# ============================================================================

class SiteMap:
    """Free sites of every row, blocked by fixed objects and by planned cells."""

    def __init__(self, rows, components, sizes, halo):
        # Rows that share a y are segments of one row between macros
        segments = defaultdict(list)
        for row in rows:
            segments[row["y"]].append((row["x"], row["x"] + row["count"] * row["step"]))
        self.rows = [{"y": y, "orient": next(r["orient"] for r in rows if r["y"] == y),
                      "segments": sorted(segments[y])} for y in sorted(segments)]
        self.step = rows[0]["step"]
        self.x0 = min(row["x"] for row in rows)
        self.height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
        self.row_bottoms = [row["y"] for row in self.rows]
        self.blocked = defaultdict(list)
        for name, (master, location) in components.items():
            if location is None or master not in sizes or re.search(r"\.read_data\[\d+\]", name):
                continue
            width, height = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            pad_x, pad_y = halo if height > self.height * 2 else (0.0, 0.0)
            self.block(x - pad_x, y - pad_y, x + width + pad_x, y + height + pad_y)

    def row_index(self, y):
        best = min(range(len(self.rows)), key=lambda i: abs(self.rows[i]["y"] - y))
        return best

    def block(self, x0, y0, x1, y1):
        first = bisect.bisect_right(self.row_bottoms, y0 - self.height)
        for index in range(first, len(self.rows)):
            if self.rows[index]["y"] >= y1:
                break
            if self.rows[index]["y"] + self.height > y0:
                self.blocked[index].append((x0, x1))

    def free(self, index, x0, x1):
        row = self.rows[index]
        if not any(s0 <= x0 and x1 <= s1 for s0, s1 in row["segments"]):
            return False
        return all(x1 <= b0 or x0 >= b1 for b0, b1 in self.blocked[index])

    def snap(self, x):
        return self.x0 + round((x - self.x0) / self.step) * self.step

    def take(self, x, y, width, search_rows=(0,)):
        """Nearest free site to (x, y) in the given row offsets, searching sideways."""
        start = self.row_index(y)
        for offset in search_rows:
            index = start + offset
            if index < 0 or index >= len(self.rows):
                continue
            for shift in range(0, 400):
                for sign in (1, -1):
                    candidate = self.snap(x + sign * shift * self.step)
                    if self.free(index, candidate, candidate + width):
                        self.blocked[index].append((candidate, candidate + width))
                        return candidate, self.rows[index]["y"], self.rows[index]["orient"]
        raise RuntimeError("no free site near (%.2f, %.2f)" % (x, y))


# ============================================================================
# Register groups
# ============================================================================

def bit_of(name):
    match = re.search(r"\[(\d+)\](?:\$[^\s]*)?$", name)
    return int(match.group(1)) if match else 0


def registers(components, pattern):
    """Registers whose name matches pattern, as (name, master, groups)."""
    expression = re.compile(pattern)
    found = []
    for name, (master, _) in components.items():
        if not re.match(r"sg13g2_s?df", master):
            continue
        match = expression.fullmatch(name)
        if match:
            found.append((name, master, match.groups()))
    return found


def engine_slices(components, sizes):
    """x centre of each engine slice, from its symbol memory, and the
    hierarchy above the engines, which a wrapper top adds."""
    centres = {}
    scopes = set()
    for name, (master, location) in components.items():
        match = re.fullmatch(r"(\S*?)gen_engine\[(\d+)\]\.u_engine\.u_symbol_memory\.u_macro", name)
        if match and location:
            width = sizes[master][0]
            centres[int(match.group(2))] = location[0] + width / 2
            scopes.add(match.group(1))
    if len(scopes) > 1:
        raise RuntimeError("engines under more than one scope: %s" % sorted(scopes))
    return [centres[k] for k in sorted(centres)], (scopes.pop() if scopes else "")


def macro_box(components, sizes, name):
    master, (x, y, orient) = components[name]
    width, height = sizes[master]
    return master, x, y, width, height, orient


# ============================================================================
# Plan
# ============================================================================

def plan(components, rows, sizes, pins, halo, port_pins, port_columns):
    _, halo_y = halo
    sites = SiteMap(rows, components, sizes, halo)
    planned = []

    def put(name, master, x, y, search_rows=(0, 1, -1, 2, -2)):
        width = sizes[master][0]
        px, py, orient = sites.take(x, y, width, search_rows)
        planned.append((name, master, px, py, orient))

    centres, scope = engine_slices(components, sizes)
    if not centres:
        raise RuntimeError("no engine symbol memories placed")
    memory_top = max(location[1] + sizes[master][1]
                     for master, location in components.values()
                     if location and master.startswith("RM_IHPSG13_1P_512x16"))
    core_bottom = min(row["y"] for row in rows)
    core_top = max(row["y"] for row in rows) + sites.height

    # Combiner stages: one column for each bus at the middle of each slice,
    # bit 0 at the bottom, so that every bit keeps one horizontal track from
    # slice to slice. The columns are centred on the core's mid-height, where
    # the stages settle when the placer is left free and the clock trunk runs.
    bus_base = (core_bottom + core_top) / 2 - BUS_HEIGHT / 2
    for k, centre in enumerate(centres):
        stage = re.escape(scope) + r"gen_engine\[%d\]\.u_combiner_stage\." % k
        columns = [
            [r"forward_sum_register_i\[(\d+)\]\S*", r"forward_sum_register_q\[(\d+)\]\S*",
             r"forward_index_register\[(\d+)\]\S*", r"forward_valid_register\S*",
             r"forward_token_register\S*"],
            [r"return_residual_register\[(\d+)\]\S*", r"return_index_register\[(\d+)\]\S*",
             r"return_valid_register\S*"],
            [r"lane_register\[(\d+)\]\S*"],
        ]
        for column, patterns in enumerate(columns):
            x = centre + (column - 1) * BUS_PITCH
            ordered = []
            for pattern in patterns:
                group = registers(components, stage + pattern)
                group.sort(key=lambda item: int(item[2][0]) if item[2] else 0)
                ordered += group
            for position, (name, master, _) in enumerate(ordered):
                y = bus_base + position * sites.height
                if y + sites.height > core_top:
                    raise RuntimeError("bus column of stage %d does not fit" % k)
                put(name, master, x, y, search_rows=(0,))

        # Matched-filter delay line: one column for each stage, from the
        # input in the west to the oldest sample in the east, bits upwards, I
        # below Q, just above the symbol memory. The taps stand further apart
        # than the alignment stages, so that each tap's multipliers fit
        # between its column and the next.
        line = re.escape(scope) + r"gen_engine\[%d\]\.u_engine\.u_matched_filter\." % k
        stages = [("alignment_register", s, ALIGNMENT_PITCH) for s in range(1, 5)]
        stages += [("tap_register", t, TAP_PITCH) for t in range(8)]
        x = centre + LINE_START
        line_base = memory_top + halo_y + LINE_GAP
        for register, index, pitch in stages:
            for part, offset in (("i", 0), ("q", 16)):
                group = registers(components, line + r"%s_%s\[%d\]\[(\d+)\]\S*" % (register, part, index))
                for name, master, groups in group:
                    y = line_base + (offset + int(groups[0])) * sites.height
                    if y + sites.height > bus_base:
                        raise RuntimeError("delay line of engine %d reaches the bus columns" % k)
                    put(name, master, x, y, search_rows=(0,))
            x += pitch

    # Memories: every read-data capture flop sits in front of its own A_DOUT
    # pin, even bits in the first row and odd bits in the second, because the
    # pins are closer than a flop's width. For the 512x64 macros these rows
    # are channels A and B of the memory column.
    wrappers = sorted(name[:-len(".u_macro")] for name, (master, _) in components.items()
                      if name.endswith(".u_macro") and master.startswith("RM_IHPSG13_1P_512x"))
    for buffer in ("u_sample_buffer_0", "u_sample_buffer_1", "u_residual_buffer_0", "u_residual_buffer_1"):
        if scope + buffer not in wrappers:
            raise RuntimeError("memory %s not found" % buffer)
    for buffer in wrappers:
        macro = buffer + ".u_macro"
        master, mx, my, width, height, orient = macro_box(components, sizes, macro)
        pins_face_down = orient in ("N", "FN")
        for name, cell, groups in registers(components, re.escape(buffer) + r"\.read_data\[(\d+)\]\S*"):
            bit = int(groups[0])
            pin_x, _ = pins[master]["A_DOUT[%d]" % bit]
            if orient in ("FN", "S"):
                pin_x = width - pin_x
            x = mx + pin_x - sizes[cell][0] / 2
            if pins_face_down:
                y = my - halo_y - sites.height * (1 + bit % 2)
            else:
                y = my + height + halo_y + sites.height * (bit % 2)
            put(name, cell, x, y, search_rows=(0, -2, 2) if pins_face_down else (0, 2, -2))

    # Port registers: the flops whose output drives an output port or whose
    # input is an input port stand in one column at the core edge of their
    # pins, one a row in port order, centred at the given fraction of the
    # core height. The pin placer then sets each pin beside its flop.
    core_left = min(row["x"] for row in rows)
    core_right = max(row["x"] + row["count"] * row["step"] for row in rows)
    for patterns, edge, fraction in port_columns:
        ordered = []
        for port in sorted(port_pins, key=port_order):
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                continue
            for inst, pin in port_pins[port]:
                master = components.get(inst, (None, None))[0]
                if master and re.match(r"sg13g2_s?df", master) and pin in ("Q", "D"):
                    ordered.append((inst, master))
        if not ordered:
            raise RuntimeError("no port registers for %s" % " ".join(patterns))
        y = core_bottom + fraction * (core_top - core_bottom) - len(ordered) * sites.height / 2
        for name, master in ordered:
            width = sizes[master][0]
            x = core_left if edge == "west" else core_right - width
            put(name, master, x, y, search_rows=(0,))
            y += sites.height

    return planned


def port_order(name):
    """Port name, then bit, so that bus bits stand in order."""
    match = re.fullmatch(r"(\S+?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ============================================================================
# Output
# ============================================================================

def write_tcl(path, planned):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/slice_placement.py; do not edit.\n")
        for name, master, x, y, orient in planned:
            handle.write("place_register {%s} %.3f %.3f %s\n" % (name, x, y, ODB_ORIENT[orient]))


def write_sites(path, planned):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "x_um", "y_um", "orient"])
        for name, master, x, y, orient in planned:
            writer.writerow([name, master, "%.3f" % x, "%.3f" % y, orient])


def main():
    parser = argparse.ArgumentParser(description="Plan bit-ordered sites for the datapath registers.")
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF with scan flops")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--halo", type=float, nargs=2, default=(10.0, 10.0), metavar=("X", "Y"),
                        help="keep-out around macros, um")
    parser.add_argument("--port-registers", action="append", default=[], metavar="PATTERNS:EDGE:FRACTION",
                        help="port name patterns (comma-separated), west or east, and the centre of their "
                             "column as a fraction of the core height")
    parser.add_argument("--tcl", required=True, help="placement commands to write")
    parser.add_argument("--sites", required=True, help="planned sites to write (CSV)")
    options = parser.parse_args()

    port_columns = []
    for entry in options.port_registers:
        patterns, edge, fraction = entry.rsplit(":", 2)
        if edge not in ("west", "east"):
            parser.error("port registers on edge %s: only west and east" % edge)
        port_columns.append((patterns.split(","), edge, float(fraction)))

    sizes, pins = read_lef_sizes(options.lef)
    _, rows, components, port_pins = read_def(options.def_path)
    planned = plan(components, rows, sizes, pins, options.halo, port_pins, port_columns)
    write_tcl(options.tcl, planned)
    write_sites(options.sites, planned)

    groups = defaultdict(int)
    scopes = {name.split(".")[0] for name, *_ in planned}
    depth = 1 if len(scopes) == 1 and len(planned) > 1 else 0
    for name, *_ in planned:
        groups[name.split(".")[depth]] += 1
    for group in sorted(groups):
        print("slice_placement: %-24s %5d registers" % (group, groups[group]))
    print("slice_placement: %d registers planned" % len(planned))
    return 0


if __name__ == "__main__":
    sys.exit(main())
