#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_picture.py : placed cells by unit, with the SRAMs
# ----------------------------------------------------------------------------
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as kdb

# Units as the instance names give them, by region from west to east
WEST_UNITS = [
    ("Capture, acquisition", "#59a14f", ("u_capture.", "u_acquisition.")),
    ("Iteration controller", "#f28e2b", ("u_iteration_controller.",)),
    ("Parameter table", "#edc948", ("u_parameter_table.",)),
    ("Registers, AHB-Lite", "#ff9da7",
     ("u_register_file.", "u_ahb_registers.", "u_register_bridge.", "u_reset_synchronizer.")),
    ("Residual output", "#9c755f", ("u_residual_output.",)),
]
MEMORY_UNITS = [
    ("Sample buffers", "#76b7b2", ("u_sample_buffer_",)),
    ("Residual buffers", "#2f6f6a", ("u_residual_buffer_",)),
]
ENGINE_COLOURS = ["#4e79a7", "#e15759", "#a0cbe8", "#d37295", "#8cd17d"]
FORMATTER_UNIT = ("Output formatter", "#b07aa1", ("u_output_formatter.",))

ENGINE_NAME = re.compile(r"^gen_engine\[(\d+)\]\.")
NOT_DRAWN = re.compile(r"^sg13g2_(fill|decap|antenna)")

# Nets with more pins than this (clocks, reset, scan enable, wide selects)
# cast no vote, because their loads span several units.
VOTE_NET_PINS = 40

BACKGROUND = "#ffffff"
DIE_FILL = "#eeeeee"
DIE_EDGE = "#303030"
SRAM_FILL = "#5c5c5c"
SRAM_EDGE = "#262626"
SRAM_TEXT = "#ffffff"
UNASSIGNED = "#a8a8a8"
TEXT = "#202020"

# Cell area per pixel area at which a unit's colour is drawn at full strength
FULL_COVER = 0.45
BLUR_RADIUS = 2

# Fixed slice registers, drawn darker where they cover a third of a pixel
SLICE_SHADE = 0.45
SLICE_COVER = 0.33
SLICE_SWATCH = "#3a3a3a"

TEXT_HEIGHT = 7
LEGEND_SWATCH = 9
LEGEND_GAP = 14
MARGIN = 6


class InputError(Exception):
    pass


def colour(text):
    return np.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float32)


# ============================================================================
# Readers
# ============================================================================

def read_lef_sizes(paths):
    """Size of every macro, and the names of the block macros."""
    sizes, blocks = {}, set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"LEF: {error}")
        macro = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro is not None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        raise InputError("LEF: no macro sizes")
    return sizes, blocks


def read_def(path):
    """Die box, placed components and the instance pins of every net."""
    units = None
    die = None
    components = {}
    nets = []
    declared = {}
    statements = 0
    ended = set()
    section = None
    statement = []
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"DEF: {error}")

    with handle:
        for line in handle:
            text = line.strip()

            # Section boundaries
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    die = tuple(numbers[:4])
                elif text.startswith("COMPONENTS ") or text.startswith("NETS "):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue
            if text == f"END {section}":
                ended.add(section)
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                statement.extend(text.split())
                if not statement or statement[-1] != ";":
                    continue
                words, statement = statement, []
                statements += 1
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        x, y = int(words[at + 2]), int(words[at + 3])
                        components[words[1]] = (words[2], x, y, words[at + 5], keyword == "FIXED")
                        break
                continue

            # Net connections, up to the first property or the routing
            if text.startswith("- "):
                nets.append([])
                connecting = True
                text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
            if connecting:
                head = text.split("+", 1)[0].split(";", 1)[0]
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        nets[-1].append(instance)
                if "+" in text or ";" in text:
                    connecting = False

    if units is None or die is None:
        raise InputError("DEF: no UNITS or DIEAREA")
    for section, count in (("COMPONENTS", statements), ("NETS", len(nets))):
        if section not in ended:
            raise InputError(f"DEF: no complete {section} section")
        if count != declared[section]:
            raise InputError(f"DEF: {count} of {declared[section]} {section} read")
    if not components:
        raise InputError("DEF: no placed components")
    return units, die, components, nets


# ============================================================================
# Units
# ============================================================================

def read_regions(paths, engine_count):
    """Planned regions from west to east, from the flow settings, where a
    later file overrides an earlier one."""
    values = {}
    text = ""
    for path in paths:
        try:
            text += open(path).read() + "\n"
        except OSError as error:
            raise InputError(f"settings: {error}")
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", text, re.M):
        values[name] = value
    try:
        left, _, right, _ = (float(v) for v in values["CORE_AREA"].split())
        west = float(values["WEST_LOGIC_WIDTH"])
        memory = float(values["MEMORY_COLUMN_WIDTH"])
        slice_width = float(values["ENGINE_SLICE_WIDTH"])
    except (KeyError, ValueError) as error:
        raise InputError(f"settings: no outline or region widths ({error})")

    edges = [left, left + west, left + west + memory]
    names = ["West logic", "Memory column"]
    for k in range(engine_count):
        edges.append(edges[-1] + slice_width)
        names.append(f"Engine slice {k}")
    edges.append(right)
    names.append("Formatter")
    return [(name, edges[i], edges[i + 1]) for i, name in enumerate(names)]


# Hierarchy above the units, which a wrapper top adds
SCOPE = [""]


def plain_name(name):
    name = name.replace("\\", "")
    return name[len(SCOPE[0]):] if name.startswith(SCOPE[0]) else name


def find_scope(names):
    for name in names:
        match = re.match(r"(\S*?)gen_engine\[\d+\]\.", name.replace("\\", ""))
        if match:
            return match.group(1)
    return ""


def build_units(names):
    """Units by region from west to east, with one unit for each engine found."""
    engines = sorted({int(m.group(1)) for m in map(ENGINE_NAME.match, names) if m})
    engine_units = [(f"Engine {k}", ENGINE_COLOURS[k % len(ENGINE_COLOURS)], (f"gen_engine[{k}].",))
                    for k in engines]
    return [WEST_UNITS, MEMORY_UNITS, engine_units, [FORMATTER_UNIT]]


def unit_of_name(name, units):
    for index, (_, _, prefixes) in enumerate(units):
        if name.startswith(prefixes):
            return index
    return None


def assign_units(components, nets, units):
    """Unit of every drawn cell: its own name, else a vote over its nets.

    The vote runs outward from the named registers. In each round every cell
    without a unit takes the unit that most of its assigned neighbours have,
    and the round's results are applied together so that the outcome does not
    depend on the order of the cells.
    """
    plain = {name: plain_name(name) for name in components}
    unit = {}
    for name in components:
        index = unit_of_name(plain[name], units)
        if index is not None:
            unit[name] = index

    neighbours = defaultdict(list)
    for pins in nets:
        members = [p for p in set(pins) if p in components]
        if len(members) < 2 or len(members) > VOTE_NET_PINS:
            continue
        for member in members:
            neighbours[member].append(members)

    waiting = [name for name in components if name not in unit and name in neighbours]
    rounds = 0
    while waiting:
        rounds += 1
        decided = {}
        for name in waiting:
            votes = Counter()
            for members in neighbours[name]:
                for other in members:
                    if other != name and other in unit:
                        votes[unit[other]] += 1
            if votes:
                best = max(votes.values())
                decided[name] = min(index for index, count in votes.items() if count == best)
        if not decided:
            break
        unit.update(decided)
        waiting = [name for name in waiting if name not in decided]
    return unit, rounds


# ============================================================================
# Drawing
# ============================================================================

def cell_boxes(components, sizes, units_per_micron):
    """Box of every placed cell in microns, by instance name."""
    boxes = {}
    missing = set()
    for name, (master, x, y, orient, _) in components.items():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units_per_micron, y / units_per_micron
        boxes[name] = (left, bottom, left + width, bottom + height)
    if missing:
        raise InputError(f"LEF: no size for {', '.join(sorted(missing)[:5])}")
    return boxes


def add_coverage(layer, boxes):
    """Adds the area of each box, in pixel units, to the pixels it covers."""
    if len(boxes) == 0:
        return
    boxes = np.asarray(boxes, dtype=np.float64)
    height, width = layer.shape
    x0, y0, x1, y1 = boxes.T
    span_x = int(np.ceil((x1 - x0).max())) + 1
    span_y = int(np.ceil((y1 - y0).max())) + 1
    for dx in range(span_x):
        column = np.floor(x0).astype(int) + dx
        cover_x = np.clip(np.minimum(x1, column + 1) - np.maximum(x0, column), 0, None)
        for dy in range(span_y):
            row = np.floor(y0).astype(int) + dy
            cover_y = np.clip(np.minimum(y1, row + 1) - np.maximum(y0, row), 0, None)
            area = cover_x * cover_y
            keep = (area > 0) & (column >= 0) & (column < width) & (row >= 0) & (row < height)
            np.add.at(layer, (row[keep], column[keep]), area[keep])


def blur(layers, radius):
    """Triangle filter along both axes, so that rows and gaps read as an area."""
    weights = np.array([radius + 1 - abs(k) for k in range(-radius, radius + 1)], dtype=np.float64)
    weights /= weights.sum()
    result = layers
    for axis in (1, 2):
        padded = np.pad(result, [(0, 0)] + [(radius, radius) if a == axis else (0, 0) for a in (1, 2)],
                        mode="edge")
        length = result.shape[axis]
        result = sum(weight * np.take(padded, range(k, k + length), axis=axis)
                     for k, weight in enumerate(weights))
    return result


# The standard font draws capitals 0.7 um high in cells 0.6 um wide. Text is
# scaled so that 1000 database units are one pixel.
FONT_HEIGHT = 0.7
FONT_ADVANCE = 0.6


def text_region(text, height):
    """Outline of a text line in pixel units, baseline at the origin."""
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    return region.transformed(kdb.ICplxTrans(height / FONT_HEIGHT))


def text_width(text, height):
    return len(text) * FONT_ADVANCE * height / FONT_HEIGHT


def draw_text(image, text, left, baseline, height, fill):
    """Antialiased text, with the baseline in image rows counted from the top."""
    region = text_region(text, height)
    if region.is_empty():
        return
    columns = int(np.ceil(text_width(text, height))) + 2
    rows = int(np.ceil(height * 8 / 7)) + 4
    bottom = -int(np.ceil(height * 0.2)) - 1
    origin = kdb.Point(0, bottom * 1000)
    pixel = kdb.Vector(1000, 1000)
    areas = region.rasterize(origin, pixel, columns, rows)
    cover = np.clip(np.array(areas, dtype=np.float32) / 1e6, 0, 1)[::-1]
    top = int(round(baseline)) - (rows + bottom)
    paint(image, cover, int(round(left)), top, fill)


def paint(image, cover, left, top, fill):
    rows, columns = cover.shape
    y0, x0 = max(top, 0), max(left, 0)
    y1, x1 = min(top + rows, image.shape[0]), min(left + columns, image.shape[1])
    if y0 >= y1 or x0 >= x1:
        return
    alpha = cover[y0 - top:y1 - top, x0 - left:x1 - left, None]
    target = image[y0:y1, x0:x1]
    target[:] = target * (1 - alpha) + colour(fill) * alpha


def fill_box(image, left, top, right, bottom, fill):
    image[int(round(top)):int(round(bottom)), int(round(left)):int(round(right))] = colour(fill)


def frame_box(image, left, top, right, bottom, edge):
    left, top, right, bottom = (int(round(v)) for v in (left, top, right, bottom))
    image[top, left:right] = colour(edge)
    image[bottom - 1, left:right] = colour(edge)
    image[top:bottom, left] = colour(edge)
    image[top:bottom, right - 1] = colour(edge)


def sram_label(name):
    plain = plain_name(name)
    engine = ENGINE_NAME.match(plain)
    if engine:
        return ["Symbol", f"memory {engine.group(1)}"]
    match = re.match(r"u_(sample|residual)_buffer_(\d+)", plain)
    if match:
        return [f"{match.group(1).capitalize()} buffer {match.group(2)}"]
    return []


def legend_rows(regions_units, unassigned_label, width):
    """Legend entries filled into rows, the units of one region kept together."""
    groups = [[(label, fill) for label, fill, _ in members] for members in regions_units if members]
    groups[-1].append(("Fixed slice registers", SLICE_SWATCH))
    if unassigned_label:
        groups[-1].append((unassigned_label, UNASSIGNED))

    rows, row, used = [], [], 0
    for entries in groups:
        size = sum(LEGEND_SWATCH + 4 + text_width(label, TEXT_HEIGHT) + LEGEND_GAP for label, _ in entries)
        if row and used + size - LEGEND_GAP > width:
            rows.append(row)
            row, used = [], 0
        row.extend(entries)
        used += size
    rows.append(row)
    return rows


def draw_picture(die, boxes, fixed, unit, regions_units, srams, regions, width):
    units = [entry for members in regions_units for entry in members]
    die_left, die_bottom, die_right, die_top = die
    scale = (width - 2 * MARGIN) / (die_right - die_left)
    plot_width = width - 2 * MARGIN
    plot_height = int(round((die_top - die_bottom) * scale))
    plot_top = MARGIN + (TEXT_HEIGHT + 9 if regions else 0)

    other = "Other" if any(name not in unit for name in boxes) else None
    rows = legend_rows(regions_units, other, plot_width)
    row_pitch = TEXT_HEIGHT + 7
    height = plot_top + plot_height + 6 + len(rows) * row_pitch + MARGIN - 2

    # Coverage of each unit, in plot pixels with row 0 at the bottom. The
    # fixed slice registers get layers of their own above the units.
    count = len(units) + 1
    layers = np.zeros((2 * count, plot_height, plot_width), dtype=np.float64)
    by_layer = defaultdict(list)
    for name, box in boxes.items():
        left, bottom, right, top = box
        layer = unit.get(name, len(units)) + (count if name in fixed else 0)
        by_layer[layer].append(
            ((left - die_left) * scale, (bottom - die_bottom) * scale,
             (right - die_left) * scale, (top - die_bottom) * scale))
    for index, pixel_boxes in by_layer.items():
        add_coverage(layers[index], pixel_boxes)
    cells, slices = layers[:count] + layers[count:], layers[count:]

    # Colours mixed by coverage over the die fill
    palette = np.array([colour(fill) for _, fill, _ in units] + [colour(UNASSIGNED)])
    smooth = blur(cells, BLUR_RADIUS)
    total = smooth.sum(axis=0)
    mixed = np.einsum("uyx,uc->yxc", smooth, palette) / np.maximum(total, 1e-9)[..., None]
    alpha = np.clip(total / FULL_COVER, 0, 1)[..., None]
    plot = colour(DIE_FILL) * (1 - alpha) + mixed * alpha

    # Fixed slice registers in a dark shade of their unit
    marked = slices.sum(axis=0)
    shade = np.einsum("uyx,uc->yxc", slices, palette * SLICE_SHADE) / np.maximum(marked, 1e-9)[..., None]
    alpha = np.clip(marked / SLICE_COVER, 0, 1)[..., None]
    plot = (plot * (1 - alpha) + shade * alpha)[::-1]

    image = np.empty((height, width, 3), dtype=np.float32)
    image[:] = colour(BACKGROUND)
    image[plot_top:plot_top + plot_height, MARGIN:MARGIN + plot_width] = plot

    def to_image(x, y):
        return MARGIN + (x - die_left) * scale, plot_top + plot_height - (y - die_bottom) * scale

    # Planned regions above the die, named over a scale with a tick at
    # every boundary. A name wider than its region is kept inside the die.
    if regions:
        fill_box(image, MARGIN - 1, plot_top - 5, MARGIN + plot_width + 1, plot_top - 4, DIE_EDGE)
    for label, left, right in regions:
        x0, x1 = to_image(left, 0)[0], to_image(right, 0)[0]
        for x in (x0, x1):
            fill_box(image, x, plot_top - 5, x + 1, plot_top - 1, DIE_EDGE)
        size = text_width(label, TEXT_HEIGHT)
        left_text = min(max((x0 + x1) / 2 - size / 2, MARGIN), MARGIN + plot_width - size)
        draw_text(image, label, left_text, plot_top - 7, TEXT_HEIGHT, TEXT)

    # SRAMs with their names
    for name, (left, bottom, right, top) in srams.items():
        x0, y1 = to_image(left, bottom)
        x1, y0 = to_image(right, top)
        fill_box(image, x0, y0, x1, y1, SRAM_FILL)
        frame_box(image, x0, y0, x1, y1, SRAM_EDGE)
        lines = sram_label(name)
        line_pitch = TEXT_HEIGHT + 4
        first = (y0 + y1) / 2 - (len(lines) * line_pitch - 4) / 2 + TEXT_HEIGHT
        for number, line in enumerate(lines):
            left_text = (x0 + x1) / 2 - text_width(line, TEXT_HEIGHT) / 2
            draw_text(image, line, left_text, first + number * line_pitch, TEXT_HEIGHT, SRAM_TEXT)

    # Die outline
    frame_box(image, MARGIN - 1, plot_top - 1, MARGIN + plot_width + 1, plot_top + plot_height + 1, DIE_EDGE)

    # Legend
    baseline = plot_top + plot_height + 6 + TEXT_HEIGHT
    for row in rows:
        x = MARGIN
        for label, fill in row:
            fill_box(image, x, baseline - LEGEND_SWATCH + 1, x + LEGEND_SWATCH, baseline + 1, fill)
            x += LEGEND_SWATCH + 4
            draw_text(image, label, x, baseline, TEXT_HEIGHT, TEXT)
            x += text_width(label, TEXT_HEIGHT) + LEGEND_GAP
        baseline += row_pitch

    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


# ============================================================================
# PNG
# ============================================================================

def write_png(path, image):
    """Indexed PNG when the picture has at most 256 colours, else RGB."""
    height, width, _ = image.shape
    flat = image.reshape(-1, 3)
    palette, indices = np.unique(flat, axis=0, return_inverse=True)
    if len(palette) <= 256:
        pixels = indices.reshape(height, width).astype(np.uint8)
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        extra = [(b"PLTE", palette.astype(np.uint8).tobytes())]
    else:
        pixels = image
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        extra = []
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        for kind, data in extra:
            handle.write(chunk(kind, data))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--settings", nargs="+", help="flow settings, for the planned regions")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    try:
        sizes, blocks = read_lef_sizes(arguments.lef)
        units_per_micron, die, components, nets = read_def(arguments.def_path)
        drawn = {name: entry for name, entry in components.items() if not NOT_DRAWN.match(entry[0])}
        boxes = cell_boxes(drawn, sizes, units_per_micron)
    except InputError as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        return 2

    die_microns = tuple(v / units_per_micron for v in die)
    srams = {name: box for name, box in boxes.items() if drawn[name][0] in blocks}
    cells = {name: box for name, box in boxes.items() if name not in srams}
    fixed = {name for name in cells if drawn[name][4]}

    SCOPE[0] = find_scope(cells)
    regions_units = build_units([plain_name(name) for name in cells])
    units = [entry for members in regions_units for entry in members]
    unit, rounds = assign_units(drawn, nets, units)

    regions = []
    if arguments.settings:
        engine_count = sum(1 for label, _, _ in units if label.startswith("Engine "))
        try:
            regions = read_regions(arguments.settings, engine_count)
        except InputError as error:
            print(f"floorplan_picture: {error}", file=sys.stderr)
            return 2

    image = draw_picture(die_microns, cells, fixed, unit, regions_units, srams, regions, arguments.width)
    write_png(arguments.png, image)

    named = sum(1 for name in cells if unit_of_name(plain_name(name), units) is not None)
    voted = sum(1 for name in cells if name in unit) - named
    print(f"floorplan_picture: {len(cells)} cells, {named} by name, {voted} by vote "
          f"in {rounds} rounds, {len(cells) - named - voted} other, {len(srams)} SRAMs")
    print(f"floorplan_picture: {arguments.png}, {image.shape[1]} x {image.shape[0]} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
