#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py : placed design against the floorplan and scan plan
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

WIDE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NARROW_MASTER = "RM_IHPSG13_1P_512x16_c2_bm_bist"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_(df|dl[hl])")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")
PLAN_LAYERS = ("Metal2", "Metal5")

# Orientation of each SRAM role in DEF terms and the side its pins face
ROLES = {
    ("sample_buffer", 0): ("N", "south"),
    ("sample_buffer", 1): ("FS", "north"),
    ("residual_buffer", 0): ("N", "south"),
    ("residual_buffer", 1): ("FS", "north"),
    ("symbol_memory", None): ("FS", "north"),
}


class InputError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_settings(paths):
    """Exported make variables of the flow settings, with $(NAME) expanded.
    A later file overrides an earlier one, as a settings file that includes
    another does."""
    values = {}
    text = ""
    for path in paths:
        try:
            text += open(path).read() + "\n"
        except OSError as error:
            raise InputError(f"settings: {error}")
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if not match or line.lstrip().startswith("#"):
            continue
        name, value = match.groups()
        value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), ""), value)
        values[name] = value
    return values


def read_lefs(paths):
    """Layers in order, manufacturing grid, and each macro's class, size and pins."""
    layers, grid, masters = [], None, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"LEF: {error}")
        macro = pin = None
        in_layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                in_layer = words[1]
            elif words[0] == "TYPE" and in_layer and "ROUTING" in words:
                if in_layer not in layers:
                    layers.append(in_layer)
            elif words[0] == "END" and in_layer and len(words) > 1 and words[1] == in_layer:
                in_layer = None
            elif words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and macro is not None and len(words) > 1 and words[1] in masters:
                macro = None
    if not layers or grid is None:
        raise InputError("LEF: no technology LEF with routing layers and a manufacturing grid")
    return layers, grid, masters


def def_statements(lines, start):
    """Statements of one DEF section, each as a list of words up to ';'."""
    words = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"DEF: {error}")
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "signal_layers": set()}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "UNITS":
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif keyword == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11])
            design["rows"].append((words[2], x, y, count_x, count_y, step_x))
        elif keyword == "COMPONENTS":
            for statement in def_statements(lines, index + 1):
                name, master = statement[1], statement[2]
                component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
                for position, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        component["status"] = word
                        component["x"] = int(statement[position + 2])
                        component["y"] = int(statement[position + 3])
                        component["orient"] = statement[position + 5]
                design["components"][name] = component
        elif keyword == "PINS":
            for statement in def_statements(lines, index + 1):
                pin = {"net": None, "use": "SIGNAL", "layers": set(), "x": None, "y": None}
                for position, word in enumerate(statement):
                    if word == "NET":
                        pin["net"] = statement[position + 1]
                    elif word == "USE":
                        pin["use"] = statement[position + 1]
                    elif word == "LAYER":
                        pin["layers"].add(statement[position + 1])
                    elif word in ("PLACED", "FIXED", "COVER"):
                        pin["x"] = int(statement[position + 2])
                        pin["y"] = int(statement[position + 3])
                design["pins"][statement[1]] = pin
        elif keyword == "SPECIALNETS":
            for statement in def_statements(lines, index + 1):
                for position, word in enumerate(statement):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(statement):
                        design["special_layers"].add(statement[position + 1])
        elif keyword == "NETS":
            for statement in def_statements(lines, index + 1):
                connections = []
                position = 2
                while position < len(statement) and statement[position] == "(":
                    connections.append((statement[position + 1], statement[position + 2]))
                    position += 4
                design["nets"][statement[1]] = connections
                for position, word in enumerate(statement):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(statement):
                        design["signal_layers"].add(statement[position + 1])
    if design["units"] is None or design["die"] is None:
        raise InputError("DEF: no UNITS or DIEAREA")
    return design


# ============================================================================
# Geometry
# ============================================================================

def placed_box(component, size, units):
    """Bounding box in DEF units; a turned macro swaps width and height."""
    width, height = (round(v * units) for v in size)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def pin_side(master, orient):
    """Side of the placed macro that its signal pins lie on."""
    width, height = master["size"]
    edges = set()
    for name, pin in master["pins"].items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            if y0 <= 0.01:
                edges.add("bottom")
            elif y1 >= height - 0.01:
                edges.add("top")
            elif x0 <= 0.01:
                edges.add("left")
            elif x1 >= width - 0.01:
                edges.add("right")
    if len(edges) != 1:
        return None
    edge = edges.pop()
    flipped = {"N": edge, "FS": {"bottom": "top", "top": "bottom"}.get(edge, edge),
               "FN": {"left": "right", "right": "left"}.get(edge, edge),
               "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"}[edge]}
    placed = flipped.get(orient)
    return {"bottom": "south", "top": "north", "left": "west", "right": "east", None: None}[placed]


# ============================================================================
# Checks
# ============================================================================

class Checker:
    def __init__(self, design, settings, layers, grid, masters, limits):
        self.design, self.settings = design, settings
        self.layers, self.grid, self.masters, self.limits = layers, grid, masters, limits
        self.units = design["units"]
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.lines.append(text)

    def setting(self, name):
        if name not in self.settings:
            raise InputError(f"settings: {name} is not set")
        return self.settings[name]

    def um(self, value):
        return value / self.units

    # ------------------------------------------------------------------------
    def outline(self):
        die = [float(v) for v in self.setting("DIE_AREA").split()]
        core = [float(v) for v in self.setting("CORE_AREA").split()]
        placed = [self.um(v) for v in self.design["die"]]
        if any(abs(a - b) > 0.001 for a, b in zip(die, placed)):
            self.fail(f"outline: DEF die {placed} differs from DIE_AREA {die}")
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        if not 3.8 <= ratio <= 4.2:
            self.fail(f"outline: aspect ratio {ratio:.2f} is not 4:1")
        self.core = tuple(round(v * self.units) for v in core)
        self.note(f"outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um "
                  f"(aspect {ratio:.2f}), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # ------------------------------------------------------------------------
    def macros(self):
        halo_x, halo_y = (round(float(v) * self.units) for v in self.setting("MACRO_PLACE_HALO").split())
        self.halo = (halo_x, halo_y)
        grid = round(self.grid * self.units)
        self.macro_boxes = {}
        roles = {}
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                raise InputError(f"LEF: no view of {component['master']}")
            if master["class"] != "BLOCK":
                continue
            if component["status"] not in ("FIXED", "FIRM"):
                self.fail(f"macro {name}: status {component['status']}, not fixed")
                continue
            if component["x"] % grid or component["y"] % grid:
                self.fail(f"macro {name}: origin off the {self.grid} um manufacturing grid")
            box = placed_box(component, master["size"], self.units)
            self.macro_boxes[name] = box
            if box[0] < self.core[0] or box[1] < self.core[1] or box[2] > self.core[2] or box[3] > self.core[3]:
                self.fail(f"macro {name}: outside the core")
            keyword = next((k for k in ("sample_buffer", "residual_buffer", "symbol_memory") if k in name), None)
            numbers = re.findall(r"\d+", name)
            expected_master = NARROW_MASTER if keyword == "symbol_memory" else WIDE_MASTER
            if keyword is None or len(numbers) != 1 or component["master"] != expected_master:
                self.fail(f"macro {name} ({component['master']}): no known role")
                continue
            index = int(numbers[0])
            if (keyword, index) in roles:
                self.fail(f"macro {name}: {keyword}[{index}] is placed twice")
            roles[(keyword, index)] = name
            orient, side = ROLES.get((keyword, index)) or ROLES[(keyword, None)]
            if component["orient"] != orient:
                self.fail(f"macro {name}: orientation {component['orient']}, planned {orient}")
            facing = pin_side(master, component["orient"])
            if facing != side:
                self.fail(f"macro {name}: pins face {facing}, planned {side}")
        names = list(self.macro_boxes)
        for i, a in enumerate(names):
            for b in names[i + 1:]:
                if overlap(self.macro_boxes[a], self.macro_boxes[b]):
                    self.fail(f"macros {a} and {b} overlap")
        self.roles = roles
        self.engine_count = sum(1 for key in roles if key[0] == "symbol_memory")
        for keyword in ("sample_buffer", "residual_buffer"):
            if {k[1] for k in roles if k[0] == keyword} != {0, 1}:
                self.fail(f"macros: {keyword} 0 and 1 are not both placed")
        if sorted(k[1] for k in roles if k[0] == "symbol_memory") != list(range(self.engine_count)) \
                or not 2 <= self.engine_count <= 5:
            self.fail(f"macros: symbol memories {sorted(k[1] for k in roles if k[0] == 'symbol_memory')}")
        self.note(f"macros: {len(self.macro_boxes)} placed, {self.engine_count} engine slices")

    # ------------------------------------------------------------------------
    def regions(self):
        x = self.core[0]
        spans = [("west_logic", x, x + round(float(self.setting("WEST_LOGIC_WIDTH")) * self.units))]
        x = spans[-1][2]
        spans.append(("memory_column", x, x + round(float(self.setting("MEMORY_COLUMN_WIDTH")) * self.units)))
        x = spans[-1][2]
        slice_width = round(float(self.setting("ENGINE_SLICE_WIDTH")) * self.units)
        for index in range(self.engine_count):
            spans.append((f"engine_slice_{index}", x, x + slice_width))
            x += slice_width
        if x >= self.core[2]:
            self.fail("regions: the engine slices reach the east edge of the core")
        spans.append(("output_formatter", x, self.core[2]))
        self.spans = spans

        # Planned places of the SRAMs in their regions
        column = spans[1]
        top, bottom = self.core[3], self.core[1]
        order = [("sample_buffer", 0), ("sample_buffer", 1), ("residual_buffer", 0), ("residual_buffer", 1)]
        boxes = [self.macro_boxes.get(self.roles.get(role)) for role in order]
        if all(boxes):
            for role, box in zip(order, boxes):
                if box[0] < column[1] or box[2] > column[2]:
                    self.fail(f"macro {role[0]}[{role[1]}]: outside the memory column")
            if not all(boxes[i][1] > boxes[i + 1][1] for i in range(3)):
                self.fail("memory column: the buffers are not in order from north to south")
            if boxes[0][3] != top or boxes[3][1] != bottom:
                self.fail("memory column: the outer buffers do not meet the core's north and south edges")
            channel_a = boxes[0][1] - boxes[1][3]
            channel_b = boxes[2][1] - boxes[3][3]
            gap = boxes[1][1] - boxes[2][3]
            for label, height in (("channel A", channel_a), ("channel B", channel_b)):
                if height < 2 * self.halo[1] + 20 * self.units:
                    self.fail(f"memory column: {label} of {self.um(height):.2f} um leaves no rows")
            self.note(f"memory column: channel A {self.um(channel_a):.2f} um, gap {self.um(gap):.2f} um, "
                      f"channel B {self.um(channel_b):.2f} um")
        for index in range(self.engine_count):
            box = self.macro_boxes.get(self.roles.get(("symbol_memory", index)))
            span = spans[2 + index]
            if box and (box[0] < span[1] or box[2] > span[2] or box[1] != bottom):
                self.fail(f"macro symbol_memory[{index}]: not at the south edge of engine slice {index}")

    # ------------------------------------------------------------------------
    def halos(self):
        grown = {name: grow(box, *self.halo) for name, box in self.macro_boxes.items()}
        self.row_boxes = []
        for name, x, y, count_x, count_y, step_x in self.design["rows"]:
            site = self.masters_site_height
            box = (x, y, x + count_x * step_x, y + site)
            self.row_boxes.append(box)
            for macro, keep_out in grown.items():
                if overlap(box, keep_out):
                    self.fail(f"halo: row {name} enters the keep-out of {macro}")
                    break
        crowded = 0
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"] == "BLOCK" or component["x"] is None:
                continue
            box = placed_box(component, master["size"], self.units)
            for macro, keep_out in grown.items():
                if overlap(box, keep_out):
                    crowded += 1
                    if crowded <= 5:
                        self.fail(f"halo: cell {name} lies in the keep-out of {macro}")
        self.note(f"halos: {self.um(self.halo[0]):.1f} x {self.um(self.halo[1]):.1f} um around "
                  f"{len(grown)} macros, {crowded} cells inside")

    # ------------------------------------------------------------------------
    def utilization_table(self):
        limits = dict(item.split(":") for item in self.setting("UTILIZATION_LIMITS").split())
        cell_area = defaultdict(float)
        row_area = defaultdict(float)
        unplaced = 0
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"] == "BLOCK" or NOT_COUNTED.match(component["master"]):
                continue
            if component["x"] is None:
                unplaced += 1
                continue
            width, height = master["size"]
            centre = component["x"] + width * self.units / 2
            for region, x0, x1 in self.spans:
                if x0 <= centre < x1:
                    cell_area[region] += width * height
                    break
        if unplaced:
            self.fail(f"utilization: {unplaced} cells are not placed")
        for box in self.row_boxes:
            for region, x0, x1 in self.spans:
                width = max(0, min(box[2], x1) - max(box[0], x0))
                row_area[region] += self.um(width) * self.um(box[3] - box[1])

        core_area = self.um(self.core[2] - self.core[0]) * self.um(self.core[3] - self.core[1])
        macro_area = sum(self.um(b[2] - b[0]) * self.um(b[3] - b[1]) for b in self.macro_boxes.values())
        cells = sum(cell_area.values())
        rows = sum(row_area.values())
        whole = 100 * (cells + macro_area) / core_area
        table = [("core", self.core[0], self.core[2], core_area, cells + macro_area, whole, limits.get("core"))]
        outside = ["west_logic", "output_formatter"] + [s[0] for s in self.spans if s[0].startswith("engine")]
        for region, x0, x1 in self.spans:
            key = "engine_slice" if region.startswith("engine_slice") else region
            figure = 100 * cell_area[region] / row_area[region] if row_area[region] else 0.0
            table.append((region, x0, x1, row_area[region], cell_area[region], figure, limits.get(key)))
        outside_cells = sum(cell_area[r] for r in outside)
        outside_rows = sum(row_area[r] for r in outside)
        return table, outside_cells, outside_rows, rows, cells

    # With a start layout (an ECO's), the limits, which hold at placement,
    # are judged on the placed start plus the cell area that the change adds
    # or removes in each region. The routed start carries the tree and the
    # repairs of its own flow, which the limits do not count.
    def utilization(self, start=None, placed=None):
        table, outside_cells, outside_rows, rows, cells = self.utilization_table()
        judged = {}
        if start is not None:
            self.note("")
            self.note(f"{'region':<20} {'placed start %':>15} {'change um2':>11} {'judged %':>9}")
            for region, x0, x1, area, used, figure, limit in table:
                change = used - start[region][0]
                judged[region] = 100 * (placed[region][0] + change) / area if area else 0.0
                self.note(f"{region:<20} {placed[region][1]:>15.1f} {change:>11.0f} {judged[region]:>9.1f}")
        for region, x0, x1, area, used, figure, limit in table:
            if limit is None:
                self.fail(f"utilization: no limit for {region} in UTILIZATION_LIMITS")
                limit = "-"
            elif start is None and figure > float(limit):
                self.fail(f"utilization: {region} at {figure:.1f}% is over its limit of {limit}%")
            elif start is not None and judged[region] > float(limit):
                self.fail(f"utilization: {region} at {judged[region]:.1f}% (placed start and change) "
                          f"is over its limit of {limit}%")
            self.note(f"{region:<20} {self.um(x0):>10.2f} {self.um(x1):>10.2f} {area:>12.0f} {used:>12.0f} "
                      f"{figure:>7.1f} {limit:>8}")
        self.note(f"{'outside the column':<20} {'':>10} {'':>10} {outside_rows:>12.0f} {outside_cells:>12.0f} "
                  f"{100 * outside_cells / outside_rows:>7.1f}")
        self.note(f"core figure counts cells and macros over the core; regions count cells over their rows "
                  f"({rows:.0f} um2 of rows, {cells:.0f} um2 of cells)")
        self.note("")

    # ------------------------------------------------------------------------
    def pins(self):
        die = self.design["die"]
        sides = {}
        for side in ("WEST", "EAST", "NORTH"):
            for pattern in self.setting(f"PINS_{side}").split():
                sides[pattern] = side.lower()
        tolerance = round(1.0 * self.units)
        counts = defaultdict(int)
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            planned = {side for pattern, side in sides.items() if fnmatch.fnmatchcase(name, pattern)}
            if len(planned) != 1:
                self.fail(f"pin {name}: {'no side' if not planned else 'several sides'} in the settings")
                continue
            planned = planned.pop()
            if pin["x"] is None:
                self.fail(f"pin {name}: not placed")
                continue
            if pin["x"] <= die[0] + tolerance:
                side = "west"
            elif pin["x"] >= die[2] - tolerance:
                side = "east"
            elif pin["y"] >= die[3] - tolerance:
                side = "north"
            elif pin["y"] <= die[1] + tolerance:
                side = "south"
            else:
                side = "inside"
            if side != planned:
                self.fail(f"pin {name}: on the {side} edge, planned {planned}")
            counts[side] += 1
            low, high = PLAN_LAYERS
            if any(self.layers.index(layer) < self.layers.index(low) or self.layers.index(layer) > self.layers.index(high)
                   for layer in pin["layers"] if layer in self.layers):
                self.fail(f"pin {name}: on {sorted(pin['layers'])}, outside {low} to {high}")
        clock = self.design["pins"].get(self.setting("CLOCK_PORT"))
        middle = (die[0] + die[2]) / 2
        if clock is None or clock["x"] is None:
            self.fail("pin clk: missing")
        elif abs(clock["x"] - middle) > 0.01 * (die[2] - die[0]) or clock["y"] < die[3] - tolerance:
            self.fail(f"pin clk: at x {self.um(clock['x']):.2f} um, not the middle of the north edge")
        self.note("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    # ------------------------------------------------------------------------
    def routing(self):
        low, high = self.setting("MIN_ROUTING_LAYER"), self.setting("MAX_ROUTING_LAYER")
        top = self.limits.get("routing", {}).get("top_layer")
        for layer in (low, high, top):
            if layer not in self.layers:
                raise InputError(f"routing: unknown layer {layer}")
        if (low, high) != PLAN_LAYERS:
            self.fail(f"routing: signals on {low} to {high}, planned {PLAN_LAYERS[0]} to {PLAN_LAYERS[1]}")
        if self.layers.index(high) > self.layers.index(top):
            self.fail(f"routing: {high} lies above the specification's top layer {top}")
        above = [layer for layer in self.design["signal_layers"]
                 if layer in self.layers and self.layers.index(layer) > self.layers.index(high)]
        if above:
            self.fail(f"routing: signal wires on {sorted(above)}")
        if self.layers[-1] in self.design["special_layers"]:
            self.fail(f"routing: supply wires on {self.layers[-1]}, which belongs to the chip")
        self.note(f"routing: signals {low} to {high}, supply on {sorted(self.design['special_layers'])}")

    # ------------------------------------------------------------------------
    def scan(self):
        components, nets = self.design["components"], self.design["nets"]
        pins_on_net = defaultdict(list)
        drivers = {}
        loads = defaultdict(list)
        port_of_net = {}
        for name, pin in self.design["pins"].items():
            if pin["net"]:
                port_of_net.setdefault(pin["net"], name)
        for net, connections in nets.items():
            for component, pin in connections:
                if component == "PIN":
                    port_of_net.setdefault(net, pin)
                    continue
                master = self.masters[components[component]["master"]]
                direction = master["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    drivers[net] = (component, pin)
                elif direction == "INPUT":
                    loads[net].append((component, pin))
                pins_on_net[(component, pin)] = net

        def net_of(component, pin):
            return pins_on_net.get((component, pin))

        clock_cache = {}

        def clock_of(net):
            seen = []
            port = None
            while net is not None:
                if net in clock_cache:
                    port = clock_cache[net]
                    break
                seen.append(net)
                if net in port_of_net:
                    port = port_of_net[net]
                    break
                driver = drivers.get(net)
                if driver is None:
                    break
                inputs = self.masters[components[driver[0]]["master"]]["pins"]
                net = net_of(driver[0], "CLK" if "CLK" in inputs else "A")
            for item in seen:
                clock_cache[item] = port
            return port

        def source(net):
            while net is not None:
                if net in port_of_net:
                    return ("port", port_of_net[net])
                driver = drivers.get(net)
                if driver is None:
                    return (None, None)
                if not BUFFER.match(components[driver[0]]["master"]):
                    return ("pin", driver[0])
                net = net_of(driver[0], "A")
            return (None, None)

        def first_stage(flop, clock):
            kind, origin = source(net_of(flop, "D"))
            if kind == "pin" and SCAN_FLOP.match(components[origin]["master"]) \
                    and clock_of(net_of(origin, "CLK")) != clock:
                return True
            kind, origin = source(net_of(flop, "RESET_B"))
            return kind == "port" and origin == self.setting("ASYNC_RESET_PORT")

        def next_flops(net, seen_nets):
            """Scan flops whose SCD this net reaches through buffers."""
            found, stack = [], [net]
            while stack:
                current = stack.pop()
                if current in seen_nets:
                    continue
                seen_nets.add(current)
                for component, pin in loads.get(current, []):
                    master = components[component]["master"]
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        found.append(component)
                    elif BUFFER.match(master):
                        stack.append(net_of(component, "X") or net_of(component, "Y"))
            return found

        def reaches_port(net, port):
            stack, seen = [net], set()
            while stack:
                current = stack.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                if port_of_net.get(current) == port or any(
                        c == "PIN" and p == port for c, p in nets.get(current, [])):
                    return True
                for component, pin in loads.get(current, []):
                    if BUFFER.match(components[component]["master"]):
                        stack.append(net_of(component, "X") or net_of(component, "Y"))
            return False

        flops = [name for name, c in components.items() if SCAN_FLOP.match(c["master"])]
        plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
        if plain:
            self.fail(f"scan: {len(plain)} flops have no scan twin, such as {plain[0]}")
        count = int(self.setting("SCAN_CHAIN_COUNT"))
        hclk_chain = int(self.setting("SCAN_CHAIN_HCLK"))
        in_chain = set()
        lengths = []
        for chain in range(count):
            port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
            if port_in not in self.design["pins"] or port_out not in self.design["pins"]:
                self.fail(f"scan: chain {chain} has no ports")
                continue
            wanted = "hclk" if chain == hclk_chain else "clk"
            net = self.design["pins"][port_in]["net"]
            seen_nets, order = set(), []
            while True:
                following = next_flops(net, seen_nets)
                if len(following) > 1:
                    self.fail(f"scan: chain {chain} forks after {order[-1] if order else port_in}")
                    break
                if not following:
                    break
                flop = following[0]
                if flop in in_chain:
                    self.fail(f"scan: {flop} sits in two chains or a loop")
                    break
                in_chain.add(flop)
                order.append(flop)
                net = net_of(flop, "Q")
            if not order:
                self.fail(f"scan: chain {chain} holds no flop")
                continue
            if not reaches_port(net, port_out):
                self.fail(f"scan: chain {chain} does not end at {port_out}")
            clocks = {clock_of(net_of(flop, "CLK")) for flop in order}
            if clocks != {wanted}:
                self.fail(f"scan: chain {chain} is clocked by {sorted(map(str, clocks))}, planned {wanted}")
            if first_stage(order[-1], wanted):
                self.fail(f"scan: chain {chain} ends on the synchronizer stage {order[-1]}")
            lengths.append(len(order))
        missing = len(flops) - len(in_chain)
        if missing:
            self.fail(f"scan: {missing} scan flops are in no chain")
        if lengths:
            self.note(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                      f"{len(in_chain)} of {len(flops)} scan flops stitched")


# Exit status 0 when every check passes, 1 when one fails and 2 when an input
# cannot be read.
def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF and the flow settings against the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/conger_mpe.limits.toml")
    parser.add_argument("--start", help="routed DEF of the layout that an ECO started from")
    parser.add_argument("--placed", help="placed DEF of that layout, needed with --start")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        layers, grid, masters = read_lefs(arguments.lef)
        try:
            with open(arguments.limits, "rb") as handle:
                limits = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"limits: {error}")
        design = read_def(arguments.def_file)
        checker = Checker(design, settings, layers, grid, masters, limits)
        site_heights = {m["size"][1] for m in masters.values() if m["class"] == "CORE" and m["size"]}
        if not site_heights:
            raise InputError("LEF: no core cells")
        checker.masters_site_height = round(min(site_heights) * design["units"])
        checker.outline()
        checker.macros()
        checker.regions()
        checker.halos()
        start = placed = None
        if arguments.start:
            if not arguments.placed:
                raise InputError("--start needs --placed")
            figures = []
            for path in (arguments.start, arguments.placed):
                before = Checker(read_def(path), settings, layers, grid, masters, limits)
                before.masters_site_height = checker.masters_site_height
                before.outline()
                before.macros()
                before.regions()
                before.halos()
                figures.append({row[0]: (row[4], row[5]) for row in before.utilization_table()[0]})
            start, placed = figures
        checker.utilization(start, placed)
        checker.pins()
        checker.routing()
        checker.scan()
    except InputError as error:
        print(f"floorplan_check: {error}", file=sys.stderr)
        print("FLOORPLAN CHECK FAILED (input)")
        return 2
    for line in checker.lines:
        print(line)
    for failure in checker.failures:
        print(f"FAIL {failure}")
    if checker.failures:
        print(f"FLOORPLAN CHECK FAILED ({len(checker.failures)} failures)")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
