#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_figures.py : ECO figures against the start layout
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re

FILLER = re.compile(r"^sg13g2_(fill|decap)_")
FLOP = re.compile(r"^sg13g2_s?df")


def read_def(path):
    """Components as {name: (master, place)} and nets as {name: digest of the wiring}."""
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                continue
            if section == "components":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[words[1]] = (words[2], place.groups()[1:] if place else None)
            else:
                routed = text.find("+ ROUTED")
                wiring = text[routed:] if routed >= 0 else ""
                nets[words[1]] = hashlib.sha1(wiring.encode()).hexdigest()
    return components, nets


def read_timing(folder):
    figures = {}
    for mode in ("func", "shift", "capture"):
        for corner in ("slow", "fast"):
            path = os.path.join(folder, f"{mode}_{corner}.rpt")
            values = {}
            if os.path.exists(path):
                for line in open(path):
                    match = re.match(r"^(setup|hold)\s+(-?\d+\.\d+)$", line.strip())
                    if match:
                        values[match.group(1)] = float(match.group(2))
            figures[(mode, corner)] = values
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--timing-start", required=True)
    parser.add_argument("--timing-final", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--toml", required=True)
    arguments = parser.parse_args()

    start_components, start_nets = read_def(arguments.start)
    final_components, final_nets = read_def(arguments.final)

    def logic(items):
        return {name: value for name, value in items.items() if not FILLER.match(value[0])}

    start_logic = logic(start_components)
    final_logic = logic(final_components)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    common = set(start_logic) & set(final_logic)
    resized = sorted(name for name in common if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in common if start_logic[name][1] != final_logic[name][1])
    fillers_removed = sorted(name for name in set(start_components) - set(final_components)
                             if FILLER.match(start_components[name][0]))
    fillers_moved = sorted(name for name in set(start_components) & set(final_components)
                           if FILLER.match(start_components[name][0])
                           and start_components[name] != final_components[name])
    fillers_added = sorted(name for name in set(final_components) - set(start_components)
                           if FILLER.match(final_components[name][0]))
    added_flops = sorted(name for name in added if FLOP.match(final_logic[name][0]))
    rerouted = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])
    nets_added = len(set(final_nets) - set(start_nets))
    nets_removed = len(set(start_nets) - set(final_nets))

    timing_start = read_timing(arguments.timing_start)
    timing_final = read_timing(arguments.timing_final)

    lines = [
        "ECO figures against the start layout",
        "",
        f"Cells added                {len(added):7d}   (flops {len(added_flops)})",
        f"Cells removed              {len(removed):7d}",
        f"Cells resized              {len(resized):7d}",
        f"Cells moved                {len(moved):7d}",
        f"Fillers removed            {len(fillers_removed):7d}",
        f"Fillers moved              {len(fillers_moved):7d}",
        f"Fillers added              {len(fillers_added):7d}",
        f"Nets rerouted              {len(rerouted):7d}",
        f"Nets added                 {nets_added:7d}",
        f"Nets removed               {nets_removed:7d}",
        "",
        "Worst slack in ns on the flow's own extraction, before and after",
        "",
        f"{'mode':8s} {'corner':6s} {'setup':>9s} {'setup':>9s} {'hold':>9s} {'hold':>9s}",
        f"{'':8s} {'':6s} {'before':>9s} {'after':>9s} {'before':>9s} {'after':>9s}",
    ]

    def value(figures, key, kind):
        number = figures.get(key, {}).get(kind)
        return f"{number:9.3f}" if number is not None else f"{'-':>9s}"

    for key in timing_start:
        lines.append(f"{key[0]:8s} {key[1]:6s} {value(timing_start, key, 'setup')} {value(timing_final, key, 'setup')} "
                     f"{value(timing_start, key, 'hold')} {value(timing_final, key, 'hold')}")
    lines += ["", "Cells resized"] + [f"  {name} {start_logic[name][0]} -> {final_logic[name][0]}" for name in resized]
    lines += ["", "Cells moved"] + [f"  {name}" for name in moved]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:30]))

    def toml_list(names):
        return "[\n" + "".join(f'    "{name.replace(chr(92), chr(92) * 2)}",\n' for name in names) + "]"

    with open(arguments.toml, "w") as file:
        file.write("# Start cells that ECO 1 removes, and the flops that it adds to the clock tree\n")
        # Sign-off does not count fillers as start cells, so only logic cells
        # are listed
        file.write(f"except = {toml_list(removed + added_flops)}\n")
        file.write('reason = "ECO 1 replaces the ghost rule of the peak filter: the gates and registers of the '
                   'old rule are removed, and the new registers are scan flops on leaf nets of the clock tree"\n')


if __name__ == "__main__":
    main()
