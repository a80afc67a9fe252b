#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arc_compare.py : port arcs of two releases' timing models
# ----------------------------------------------------------------------------

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

ARC_NAMES = {
    "rising_edge": "clock to output",
    "setup_rising": "setup",
    "hold_rising": "hold",
    "recovery_rising": "recovery",
    "removal_rising": "removal",
    "max_clock_tree_path": "clock insertion, max",
    "min_clock_tree_path": "clock insertion, min",
    "min_pulse_width": "pulse width",
    "minimum_period": "period",
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


# ============================================================================
# Liberty reader
# ============================================================================

def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*"):
            continue
        yield token


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.values = []
        self.children = []


def parse(text, path):
    stream = list(tokens(text.replace("\\\n", " ")))
    position = 0
    root = Group("file", path)
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise SystemExit(f"arc_compare: FAIL, unbalanced braces in {path}")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            value = stream[position + 2]
            stack[-1].attributes[token] = value.strip('"')
            position += 3
            continue
        if following == "(":
            end = stream.index(")", position)
            arguments = [item.strip('"') for item in stream[position + 2:end] if item != ","]
            after = stream[end + 1] if end + 1 < len(stream) else ""
            if after == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                if token == "values" or token.startswith("index_"):
                    numbers = [float(number) for item in arguments for number in item.split(",")]
                    if token == "values":
                        stack[-1].values = numbers
                    else:
                        stack[-1].attributes[token] = numbers
                position = end + 1
            continue
        raise SystemExit(f"arc_compare: FAIL, cannot read '{token}' near token {position} of {path}")
    if len(stack) != 1:
        raise SystemExit(f"arc_compare: FAIL, {path} ends inside a group")
    return root


def pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def arcs(path, cell_name):
    with open(path) as handle:
        root = parse(handle.read(), path)
    libraries = [group for group in root.children if group.kind == "library"]
    templates = {group.name: group for library in libraries for group in library.children
                 if group.kind == "lu_table_template"}
    cells = [group for library in libraries for group in library.children
             if group.kind == "cell" and group.name == cell_name]
    if len(cells) != 1:
        raise SystemExit(f"arc_compare: FAIL, {path} holds {len(cells)} cells named {cell_name}")
    result = {}
    for pin in pins(cells[0]):
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            key = (pin.name, timing.attributes.get("related_pin", ""), kind,
                   timing.attributes.get("timing_sense", ""), "early" if "sdf_cond" in timing.attributes else "late")
            tables = {}
            for table in timing.children:
                if table.kind not in TABLES:
                    continue
                template = templates.get(table.name)
                indices = []
                for axis in ("index_1", "index_2"):
                    index = table.attributes.get(axis) or (template.attributes.get(axis) if template else None)
                    if index:
                        indices.append(index)
                size = 1
                for index in indices:
                    size *= len(index)
                if size != len(table.values):
                    raise SystemExit(f"arc_compare: FAIL, table {table.kind} of arc {key} in {path} does not fit its indices")
                tables[table.kind] = (indices, table.values)
            if not tables:
                raise SystemExit(f"arc_compare: FAIL, arc {key} of {path} has no delay or constraint table")
            if key in result:
                raise SystemExit(f"arc_compare: FAIL, arc {key} stands twice in {path}")
            result[key] = tables
    if not result:
        raise SystemExit(f"arc_compare: FAIL, no arc in {path}")
    return result


# A table's value at a point, linear between its index points and beyond
# them along the last two
def segment(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    for position in range(len(index) - 2):
        if value <= index[position + 1]:
            break
    else:
        position = len(index) - 2
    low, high = index[position], index[position + 1]
    return position, position + 1, (value - low) / (high - low)


def lookup(table, point):
    indices, values = table
    if not indices:
        return values[0]
    if len(indices) == 1:
        first, second, weight = segment(indices[0], point[0])
        return values[first] + weight * (values[second] - values[first])
    columns = len(indices[1])
    row_low, row_high, row_weight = segment(indices[0], point[0])
    column_low, column_high, column_weight = segment(indices[1], point[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_weight * (high - low)


# Differences at the reference table's points
def differences(before, after):
    indices, values = before
    if not indices:
        return [lookup(after, ()) - values[0]]
    if len(indices) == 1:
        return [lookup(after, (point,)) - value for point, value in zip(indices[0], values)]
    points = [(first, second) for first in indices[0] for second in indices[1]]
    return [lookup(after, point) - value for point, value in zip(points, values)]


# ============================================================================
# Comparison
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of two sets of timing models")
    parser.add_argument("--base", nargs="+", required=True, help="reference models, one a corner")
    parser.add_argument("--new", nargs="+", required=True, help="models to judge, in the same order")
    parser.add_argument("--cell", default="conger_mpe")
    parser.add_argument("--limit", type=float, default=0.020, help="largest difference allowed, ns")
    parser.add_argument("--report", help="file that takes the table")
    options = parser.parse_args()
    if len(options.base) != len(options.new):
        raise SystemExit("arc_compare: FAIL, give one new model for each reference model")

    lines = []
    failed = 0
    compared = 0
    worst = 0.0
    for base_path, new_path in zip(options.base, options.new):
        base = arcs(base_path, options.cell)
        new = arcs(new_path, options.cell)
        corner = re.sub(r"^.*?_(slow|fast)", r"\1", base_path.rsplit("/", 1)[-1].removesuffix(".lib"))
        lines.append(f"corner {corner}: {len(base)} arcs in {base_path}, {len(new)} in {new_path}")
        for key in sorted(set(base) - set(new)):
            lines.append(f"  MISSING  {key[0]:<24} {key[1]:<6} {ARC_NAMES.get(key[2], key[2])} ({key[4]})")
            failed += 1
        for key in sorted(set(new) - set(base)):
            lines.append(f"  EXTRA    {key[0]:<24} {key[1]:<6} {ARC_NAMES.get(key[2], key[2])} ({key[4]})")
            failed += 1
        for key in sorted(set(base) & set(new)):
            for table in sorted(set(base[key]) | set(new[key])):
                before = base[key].get(table)
                after = new[key].get(table)
                if before is None or after is None or len(before[0]) != len(after[0]):
                    lines.append(f"  TABLE    {key[0]:<24} {key[1]:<6} {ARC_NAMES.get(key[2], key[2])} {table}: "
                                 "not in both or of another shape")
                    failed += 1
                    continue
                compared += 1
                deltas = differences(before, after)
                largest = max(deltas, key=abs)
                worst = max(worst, abs(largest))
                if abs(largest) > options.limit:
                    failed += 1
                    lines.append(f"  DIFFERS  {key[0]:<24} {key[1]:<6} {ARC_NAMES.get(key[2], key[2]) + ' (' + key[4] + ')':<28} "
                                 f"{table:<16} {min(before[1]):8.3f} .. {max(before[1]):8.3f} ns, "
                                 f"change {largest * 1000:+8.1f} ps")
    lines.append(f"{compared} tables compared, largest change {worst * 1000:.1f} ps, "
                 f"{failed} over {options.limit * 1000:.0f} ps or unmatched")
    verdict = "PASS" if failed == 0 else "FAIL"
    lines.append(f"arc_compare: {verdict}")
    text = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
