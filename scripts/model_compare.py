#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_compare.py : timing models against sign-off at the ports
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile

INTERFACES = [
    ("smp_*", re.compile(r"smp_"), "func"),
    ("res_*", re.compile(r"res_"), "func"),
    ("sym_*", re.compile(r"sym_"), "func"),
    ("ahb_*, irq", re.compile(r"ahb_|irq$"), "func"),
    ("scan_*", re.compile(r"scan_(in|out)\["), "shift"),
]
MODES = ["func", "shift"]

# Arc, direction of the port, sign-off's check, and whether the largest or
# the smallest value binds the chip
ARCS = [
    ("setup", "input", "max", max),
    ("hold", "input", "min", max),
    ("clock to output, max", "output", "max", max),
    ("clock to output, min", "output", "min", min),
]


class Missing(Exception):
    pass


# ============================================================================
# Sign-off figures
# ============================================================================

def signoff_view(folder, mode, corner):
    """Clocks, derates, budgets and port slacks of one sign-off timing run."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        raise Missing("no %s" % path)
    view = {"period": {}, "uncertainty": {}, "derate": {}, "reference": {}, "case": {},
            "input": {}, "output": {}, "driver": {}, "load": {}, "slack": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                view["period"][fields[1]] = float(fields[2])
            elif kind == "reference":
                view["reference"][fields[1]] = float(fields[3])
            elif kind == "sdc":
                sdc_record(view, fields[1], fields[2:])
            elif kind == "slack":
                slack_record(view, fields)
    for key in ("period", "uncertainty", "derate", "input", "output", "driver", "load"):
        if not view[key]:
            raise Missing("no %s records in %s" % (key, path))
    return view


def same_layout(folder, def_path):
    """Sign-off's run must have timed the routed layout that the models come from."""
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing("no inputs in %s/report.json (%s)" % (folder, error))
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    timed = {name: value for name, value in inputs.items() if name.endswith(".def")}
    if digest.hexdigest() not in timed.values():
        raise Missing("sign-off timed %s, not %s as it is now" % (", ".join(sorted(timed)) or "no DEF", def_path))


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def sdc_record(view, command, words):
    ports = [word[len("ports:"):] for word in words if word.startswith("ports:")]
    if command == "set_clock_uncertainty":
        view["uncertainty"][(words[-1], words[0].lstrip("-"))] = float(words[1])
    elif command == "set_timing_derate":
        view["derate"][words[0].lstrip("-")] = float(words[1])
    elif command == "set_case_analysis":
        for port in ports:
            view["case"][port] = words[0]
    elif command in ("set_input_delay", "set_output_delay"):
        clock = option(words, "-clock").split(":", 1)[1]
        bound = "min" if "-min" in words else "max"
        for port in ports:
            entry = view[command[4:-6]].setdefault(port, {"clock": clock, "referenced": "-reference_pin" in words})
            entry[bound] = float(words[0])
    elif command == "set_driving_cell":
        for port in ports:
            view["driver"][port] = (option(words, "-lib_cell"), option(words, "-pin"))
    elif command == "set_load":
        for port in ports:
            view["load"][port] = float(option(words, "-pin_load"))


def slack_record(view, fields):
    bound, check, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
    if check in ("output setup", "output hold"):
        port = end
    elif check in ("setup", "recovery", "hold", "removal") and not re.search(r"[/.]", start):
        port = start
    else:
        return
    key = (port, bound)
    view["slack"][key] = min(value, view["slack"].get(key, math.inf))


def signoff_arc(view, port, direction, bound):
    """The port's arc as sign-off's slack gives it. A reference pin's clock
    arrival takes the late derate on max paths and the early one on min
    paths, as the data does."""
    delays = view[direction].get(port)
    slack = view["slack"].get((port, bound))
    if delays is None or slack is None:
        return None
    clock = delays["clock"]
    period = view["period"][clock]
    reference = view["reference"].get(clock, 0.0) if delays["referenced"] else 0.0
    derate = view["derate"].get("late" if bound == "max" else "early", 1.0)
    uncertainty = view["uncertainty"].get((clock, "setup" if bound == "max" else "hold"), 0.0)
    external = derate * reference + delays[bound]
    if direction == "input" and bound == "max":
        return period - uncertainty - external - slack
    if direction == "input":
        return external - uncertainty - slack
    if bound == "max":
        return period + derate * reference - delays[bound] - uncertainty - slack
    return slack + derate * reference - delays[bound] + uncertainty


# ============================================================================
# Model and flat figures
# ============================================================================

def model_top(path):
    """A top that holds one instance of the model with every pin on a port."""
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r"^\s*cell\s*\(\"?([^\")]+)\"?\)", text, re.M)
    if not cell:
        raise Missing("no cell in %s" % path)
    buses = {}
    for name, body in re.findall(r"^\s*pin\s*\(\"?([^\")]+)\"?\)\s*\{(.*?)\n\s*\}", text, re.M | re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        low, high = buses.get(base, (bit, bit))[:2]
        if bit is not None:
            low, high = min(low, bit), max(high, bit)
        buses[base] = (low, high, direction.group(1))
    lines = ["module model_top (%s);" % ", ".join(sorted(buses))]
    for base, (low, high, direction) in sorted(buses.items()):
        lines.append("  %s %s%s;" % (direction, "" if low is None else "[%d:%d] " % (high, low), base))
    lines.append("  %s u_block (%s);" % (cell.group(1), ", ".join(".%s(%s)" % (base, base) for base in sorted(buses))))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_arcs(sta, reads, views, ports):
    """Each port's arcs, from the clock edge at the clock port through the
    port drivers, nominal and with sign-off's derates. reads loads the
    design, with sign-off's drivers and loads and a zero budget on each port."""
    constraints = views["func"]
    script = list(reads) + ["set_cmd_units -capacitance fF"]
    for clock, period in sorted(constraints["period"].items()):
        script.append("create_clock -name %s -period %.6f [get_ports %s]" % (clock, period, clock))
    script.append("set_propagated_clock [all_clocks]")
    for port, (lib_cell, pin) in sorted(constraints["driver"].items()):
        script.append("set_driving_cell -lib_cell %s -pin %s [get_ports {%s}]" % (lib_cell, pin, port))
    for port, load in sorted(constraints["load"].items()):
        script.append("set_load %.6f [get_ports {%s}]" % (load, port))
    for direction in ("input", "output"):
        for port, delays in sorted(constraints[direction].items()):
            script.append("set_%s_delay 0 -clock %s [get_ports {%s}]" % (direction, delays["clock"], port))
    for mode in MODES:
        for port, value in sorted(views[mode]["case"].items()):
            script.append("set_case_analysis %s [get_ports {%s}]" % (value, port))
        for tag, early, late in (("nominal", 1.0, 1.0), ("derated", views[mode]["derate"].get("early", 1.0),
                                                        views[mode]["derate"].get("late", 1.0))):
            script.append("set_timing_derate -early %.6f" % early)
            script.append("set_timing_derate -late %.6f" % late)
            for port in ports[mode]:
                script.append("puts \"%s %s {%s} [get_property [get_ports {%s}] slack_max] "
                              "[get_property [get_ports {%s}] slack_min]\"" % (mode, tag, port, port, port))

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", handle.name],
                             capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing("OpenSTA did not run (%s)" % error)
    finally:
        os.unlink(handle.name)
    if run.returncode != 0 or re.search(r"^(Error|\[ERROR)", run.stdout + run.stderr, re.M):
        raise Missing("OpenSTA failed:\n%s" % (run.stdout + run.stderr)[-2000:])

    arcs = {}
    for mode, tag, port, slack_max, slack_min in re.findall(
            r"^(\w+) (nominal|derated) \{(\S+)\} (\S+) (\S+)$", run.stdout, re.M):
        direction = "input" if port in constraints["input"] else "output"
        period = constraints["period"][constraints[direction][port]["clock"]]
        for bound, text in (("max", slack_max), ("min", slack_min)):
            try:
                slack = float(text)
            except ValueError:
                continue
            if abs(slack) < 1e20:
                arcs[(mode, tag, port, bound)] = period - slack if bound == "max" else \
                    (-slack if direction == "input" else slack)
    return arcs


# ============================================================================
# Table
# ============================================================================

def tolerance(value):
    return max(0.01 * abs(value), 0.005)


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models' port arcs with sign-off's.")
    parser.add_argument("--signoff", default="build/signoff/conger_mpe")
    parser.add_argument("--models", default="views", help="folder of TOP_CORNER.lib")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF of the models")
    parser.add_argument("--top", default="conger_mpe")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner and its cell and SRAM Liberty, cells first")
    parser.add_argument("--netlist", help="routed netlist, to time the block flat as well")
    parser.add_argument("--spef", help="the parasitics that the models were written from, with {corner} for the corner's name")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--ports", action="store_true", help="print every port")
    options = parser.parse_args()

    flat = bool(options.netlist and options.spef)
    rows, details, missing = [], [], []
    try:
        same_layout(options.signoff, options.def_path)
        for corner, *libraries in options.corner:
            model = os.path.join(options.models, "%s_%s.lib" % (options.top, corner))
            spef = options.spef.format(corner=corner) if flat else None
            for path in [model] + libraries + ([options.netlist, spef] if flat else []):
                if not os.path.exists(path):
                    raise Missing("no %s" % path)
            views = {mode: signoff_view(options.signoff, mode, corner) for mode in MODES}
            ports = {mode: sorted(port for port in list(views[mode]["input"]) + list(views[mode]["output"])
                                  if any(pattern.match(port) for _, pattern, wanted in INTERFACES if wanted == mode))
                     for mode in MODES}

            with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
                handle.write(model_top(model))
            try:
                arcs = port_arcs(options.sta, ["read_liberty {%s}" % libraries[0], "read_liberty {%s}" % model,
                                               "read_verilog {%s}" % handle.name, "link_design model_top"],
                                 views, ports)
            finally:
                os.unlink(handle.name)
            flat_arcs = {}
            if flat:
                flat_arcs = port_arcs(options.sta, ["read_liberty {%s}" % path for path in libraries] +
                                      ["read_verilog {%s}" % options.netlist, "link_design %s" % options.top,
                                       "read_spef {%s}" % spef], views, ports)

            for name, pattern, mode in INTERFACES:
                view = views[mode]
                for arc, direction, bound, worst in ARCS:
                    members = [port for port in ports[mode] if pattern.match(port) and port in view[direction]]
                    if not members:
                        continue
                    entries = []
                    for port in members:
                        figures = [arcs.get((mode, "nominal", port, bound)), arcs.get((mode, "derated", port, bound)),
                                   flat_arcs.get((mode, "nominal", port, bound)),
                                   flat_arcs.get((mode, "derated", port, bound)),
                                   signoff_arc(view, port, direction, bound)]
                        if figures[0] is None:
                            missing.append("%s %s %s: the model has no arc" % (corner, port, arc))
                        elif figures[4] is None:
                            missing.append("%s %s %s: sign-off reports no slack" % (corner, port, arc))
                        else:
                            entries.append((port, figures))
                            details.append((corner, name, arc, port, figures))
                    if not entries:
                        rows.append((name, arc, corner, "0/%d" % len(members), None, None))
                        continue
                    binding = worst(entries, key=lambda entry: entry[1][4])
                    largest = max(entries, key=lambda entry: abs(entry[1][0] - entry[1][4]))
                    rows.append((name, arc, corner, "%d/%d" % (len(entries), len(members)), binding, largest))
    except Missing as error:
        print("model_compare: FAIL, %s" % error)
        return 2

    def value(number):
        return "%8.3f" % number if number is not None else "%8s" % "-"

    print("Arcs in ns from the clock edge at the clock port, through the port drivers, at sign-off's drivers")
    print("and loads. Model as written and with sign-off's derates applied to it; flat block on the hand-off")
    print("parasitics, nominal and derated; sign-off from its slack, budget and reference latency. Figures at")
    print("the port that binds in sign-off; difference = model - sign-off, at that port and the largest.")
    print()
    header = "%-11s %-21s %-16s %6s %8s %8s %8s %8s %8s %8s %8s  %s" % (
        "Interface", "Arc", "Corner", "Ports", "Model", "Derated", "Flat", "Flat der", "Sign-off",
        "Diff ps", "Max ps", "Over")
    print(header)
    print("-" * len(header))
    over = 0
    for name, arc, corner, count, binding, largest in rows:
        if binding is None:
            print("%-11s %-21s %-16s %6s %s" % (name, arc, corner, count, "no port compared"))
            continue
        figures = binding[1]
        spread = largest[1][0] - largest[1][4]
        flag = "yes" if abs(spread) > tolerance(largest[1][4]) else ""
        over += bool(flag)
        print("%-11s %-21s %-16s %6s %s %s %s %s %s %8.1f %8.1f  %s" % (
            name, arc, corner, count, *(value(number) for number in figures),
            1000 * (figures[0] - figures[4]), 1000 * spread, flag))
    print()
    print("model_compare: %d of %d rows differ by more than 1%% or 5 ps, whichever is larger" % (over, len(rows)))

    if options.ports:
        print()
        for corner, name, arc, port, figures in details:
            print("%-16s %-21s %-18s %s %8.1f" % (corner, arc, port, " ".join(value(number) for number in figures),
                                                   1000 * (figures[0] - figures[4])))
    if missing:
        print()
        for line in missing:
            print("model_compare: " + line)
        print("model_compare: %d port arcs not compared" % len(missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
