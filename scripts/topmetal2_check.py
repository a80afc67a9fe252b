#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal2_check.py : no shape of the block on TopMetal2
# ----------------------------------------------------------------------------

# TopMetal2 belongs to the chip. With no shape of the block on it, the kit's
# wide-line spacing rule on TopMetal2 (TM2.bR) cannot be broken by the block,
# whatever the chip draws above it.

import argparse
import sys

import klayout.db as db

TOPMETAL2_LAYER = 134


def main():
    parser = argparse.ArgumentParser(description="Count the shapes on TopMetal2 in a GDS, every datatype and every cell.")
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("--top", default="conger_mpe", help="top cell")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        print("topmetal2_check: FAIL, no cell %s in %s" % (options.top, options.gds))
        return 1

    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if count < 10:
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                print("topmetal2_check: %d/%d shape at %s um in %s"
                      % (info.layer, info.datatype, box, layout.cell(shapes.cell_index()).name))
            count += 1
            shapes.next()

    verdict = "FAIL" if count else "PASS"
    print("topmetal2_check: %s, %d shapes on TopMetal2 (layer %d)" % (verdict, count, TOPMETAL2_LAYER))
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
