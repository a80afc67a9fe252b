#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins_compare.py : pin geometry of two abstract views
# ----------------------------------------------------------------------------

import argparse
import re
import sys


# Macro size, and for each pin its direction, use and port shapes. Antenna
# figures follow the logic behind a pin and are not compared.
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = re.findall(r"-?\d+(?:\.\d+)?", line)
                if len(values) != 4:
                    raise SystemExit("%s:%d: unparsed RECT line" % (path, number))
                pins[pin]["shapes"].append((layer, tuple(round(float(v), 3) for v in values)))
    if size is None or not pins:
        raise SystemExit("%s: no macro size or no pins" % path)
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts.")
    parser.add_argument("released", help="LEF of the released block")
    parser.add_argument("new", help="LEF of the new level")
    options = parser.parse_args()

    released_size, released = read_lef(options.released)
    new_size, new = read_lef(options.new)
    problems = []
    if released_size != new_size:
        problems.append("size %s x %s against %s x %s" % (new_size + released_size))
    for name in sorted(set(released) - set(new)):
        problems.append("pin %s missing" % name)
    for name in sorted(set(new) - set(released)):
        problems.append("pin %s added" % name)
    for name in sorted(set(released) & set(new)):
        for field in ("direction", "use", "shapes"):
            if released[name][field] != new[name][field]:
                problems.append("pin %s: %s %s against %s" % (name, field, new[name][field], released[name][field]))

    print("%s: %d pins, size %s x %s" % (options.new, len(new), *new_size))
    print("%s: %d pins, size %s x %s" % (options.released, len(released), *released_size))
    for line in problems:
        print("DIFFERS  " + line)
    print("LEF PINS %s" % ("DIFFER (%d)" % len(problems) if problems else "EQUAL"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
