#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py : design file of a patched tree, from the root
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="patched tree, relative to the project root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    tree = arguments.tree.rstrip("/")
    with open(os.path.join(tree, "design.json")) as file:
        design = json.load(file)

    def inside(path):
        moved = f"{tree}/{path}"
        if not os.path.exists(moved):
            sys.exit(f"eco_design: {moved} does not exist")
        return moved

    # Sources, bench and cases come from the patched tree. Specification,
    # flow settings and constraints stay those of the project root.
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"] or []]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"] or []]
    bench["data"] = [inside(path) for path in bench["data"] or []]
    if bench["data"] != [f"{tree}/tests/cases"]:
        sys.exit(f"eco_design: the bench reads cases from {bench['data']}, expected tests/cases alone")
    bench["plusargs"] = [f"{entry} +cases={tree}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = inside(design["model"])
    for key in ("spec",):
        if not os.path.exists(design[key]):
            sys.exit(f"eco_design: {design[key]} does not exist")

    with open(arguments.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
