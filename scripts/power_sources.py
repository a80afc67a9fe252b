#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py : IR feed points at the chip's TopMetal2 crossings
# ----------------------------------------------------------------------------

import argparse
import re
import sys

BEGIN = "# BEGIN power sources, written by scripts/power_sources.py"
END = "# END power sources"


def topmetal1_straps(path):
    """Vertical TopMetal1 straps of each supply net, as (x, y0, y1) in um."""
    straps = {}
    net = None
    units = 1000
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named.group(1)
                stripe = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if stripe and net:
                    x0, y0, x1, y1 = (int(v) / units for v in stripe.groups())
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return straps


def main():
    parser = argparse.ArgumentParser(description="Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--pitch", type=float, default=100.0, help="pitch of each net's TopMetal2 straps, um")
    parser.add_argument("--first", type=float, nargs=2, default=(50.0, 100.0),
                        metavar=("VDD", "VSS"), help="y of the first VDD and VSS TopMetal2 strap, um")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    options = parser.parse_args()

    straps = topmetal1_straps(options.def_path)
    lines = [BEGIN, "[power]"]
    for net, first in (("VDD", options.first[0]), ("VSS", options.first[1])):
        if net not in straps:
            print("power_sources: no TopMetal1 strap of %s in %s" % (net, options.def_path))
            return 1
        points = []
        for x, y0, y1 in sorted(straps[net]):
            y = first
            while y <= y1:
                if y >= y0:
                    points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
                y += options.pitch
        lines.append("sources.%s = [" % net)
        lines += ["    %s," % point for point in points]
        lines.append("]")
        print("power_sources: %s fed at %d crossings" % (net, len(points)))
    lines.append(END)

    text = open(options.config).read()
    block = "\n".join(lines) + "\n"
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", lambda _: block, text, flags=re.S)
    else:
        text = text.rstrip("\n") + "\n\n" + block
    with open(options.config, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
