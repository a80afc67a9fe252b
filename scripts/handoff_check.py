#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_check.py : hand-off views against the routed DEF
# ----------------------------------------------------------------------------

import argparse
import filecmp
import os
import re
import subprocess
import sys
import tempfile


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s (%s)" % (path, error.strerror))


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def def_view(path):
    """Die size, and every pin as direction and a set of (layer, rectangle) in um."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable("no UNITS, DIEAREA or PINS in %s" % path)
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        rectangles = set()
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Unreadable("pin %s has an unplaced port in %s" % (name, path))
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, ax, ay, bx, by in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [orient(int(ax), int(ay), orientation), orient(int(bx), int(by), orientation)]
                xs = sorted(px + c[0] for c in corners)
                ys = sorted(py + c[1] for c in corners)
                rectangles.add((layer, round(xs[0] / scale, 3), round(ys[0] / scale, 3),
                                round(xs[1] / scale, 3), round(ys[1] / scale, 3)))
        pins[name] = (direction.group(1) if direction else "", rectangles)
    return ((x1 - x0) / scale, (y1 - y0) / scale), pins, port_sinks(text, path)


def port_sinks(text, path):
    """Number of cell pins on the net of each port, from the DEF's NETS."""
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = text.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        raise Unreadable("no NETS section in %s" % path)
    sinks = {}
    for entry in re.split(r"\n\s*- ", text[start.end():end])[1:]:
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        for port in ports:
            sinks[port] = len(connections) - len(ports)
    return sinks


def lef_view(path, top):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise Unreadable("no MACRO in %s" % path)
    if macro.group(1) != top:
        return None, None, None, "macro %s, not %s" % (macro.group(1), top)
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise Unreadable("no SIZE in %s" % path)
    pins = {}
    uses = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        rectangles = set()
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rectangles.add((layer,) + tuple(round(float(v), 3) for v in words[1:5]))
        use = re.search(r"USE (\w+) ;", pin)
        antenna = {}
        for keyword, value in re.findall(r"^\s*(ANTENNA(?:GATE|DIFF)AREA) ([\d.eE+-]+)", pin, re.M):
            antenna[keyword] = max(antenna.get(keyword, 0.0), float(value))
        pins[name] = (direction.group(1) if direction else "", rectangles)
        uses[name] = (use.group(1) if use else "", antenna)
    return (float(size.group(1)), float(size.group(2))), pins, uses, None


def netlist_ports(path, top):
    text = read_text(path)
    module = re.search(r"^module (\S+) \((.*?)\);\n(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable("no module in %s" % path)
    if module.group(1) != top:
        return None, "first module %s, not %s" % (module.group(1), top)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(3), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports, None


MARKER = "Generated from the routed layout by make handoff, copied to views/ by make views. Do not edit."
MACHINE = re.compile(r"(^|[\s\"'{(=,])/[\w.+-]+/|\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b"
                     r"|^\s*date\s*:", re.M)


def view_faults(path, banner):
    """A view to be committed carries the marker and nothing of the machine or day."""
    text = read_text(path)
    faults = []
    if MARKER not in text.split("\n", 1)[0]:
        faults.append("%s: no generated-file marker on its first line" % os.path.basename(path))
    for number, line in enumerate(text.splitlines(), 1):
        if MACHINE.search(line) or banner in line:
            faults.append("%s:%d: path, date or tool banner: %s" % (os.path.basename(path), number, line.strip()[:100]))
    return faults


def antenna_faults(lef_pins, uses, sinks):
    """Every input carries its gate area and every output its driver's diffusion."""
    faults = []
    checked = 0
    for name, (direction, _) in sorted(lef_pins.items()):
        use, antenna = uses[name]
        if use in ("POWER", "GROUND"):
            continue
        checked += 1
        if direction in ("INPUT", "INOUT"):
            if "ANTENNAGATEAREA" not in antenna:
                faults.append("LEF: input %s has no ANTENNAGATEAREA" % name)
            elif name not in sinks:
                faults.append("LEF: input %s has no net in the DEF" % name)
            elif (antenna["ANTENNAGATEAREA"] > 0) != (sinks[name] > 0):
                faults.append("LEF: input %s has a gate area of %g um2 and %d cell pins in the DEF"
                              % (name, antenna["ANTENNAGATEAREA"], sinks[name]))
        if direction in ("OUTPUT", "INOUT"):
            if antenna.get("ANTENNADIFFAREA", 0.0) <= 0:
                faults.append("LEF: output %s has no ANTENNADIFFAREA" % name)
    return faults, checked


def liberty_pins(path, sta):
    """Names of the cell's pins and bus bits, as OpenSTA reads them."""
    script = (
        "read_liberty {%s}\n"
        "set cells [get_lib_cells */*]\n"
        "puts \"cells [llength $cells]\"\n"
        "set cell [lindex $cells 0]\n"
        "puts \"cell [get_name $cell]\"\n"
        "foreach pin [get_lib_pins -of_objects $cell] { puts \"pin [get_name $pin]\" }\n" % path)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", handle.name],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable("OpenSTA did not run on %s (%s)" % (path, error))
    finally:
        os.unlink(handle.name)
    if run.returncode != 0 or re.search(r"^(Error|\[ERROR)", run.stdout + run.stderr, re.M):
        raise Unreadable("OpenSTA could not read %s:\n%s" % (path, (run.stdout + run.stderr)[-2000:]))
    cells = re.search(r"^cells (\d+)$", run.stdout, re.M)
    cell = re.search(r"^cell (\S+)$", run.stdout, re.M)
    if not (cells and cell):
        raise Unreadable("no cell in the OpenSTA output for %s" % path)
    return int(cells.group(1)), cell.group(1), set(re.findall(r"^pin (\S+)$", run.stdout, re.M))


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the routed DEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--gds", nargs=2, required=True, metavar=("COPY", "SOURCE"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--banner", required=True, help="text of the writers' banner comments")
    options = parser.parse_args()

    faults = []
    try:
        die, def_pins, sinks = def_view(options.def_path)
        signal_pins = {name for name, (direction, _) in def_pins.items() if name not in ("VDD", "VSS")}

        # LEF abstract
        size, lef_pins, uses, fault = lef_view(options.lef, options.top)
        if fault:
            faults.append("LEF: " + fault)
        else:
            found, checked = antenna_faults(lef_pins, uses, sinks)
            faults.extend(found)
            print("handoff_check: LEF antenna figures on %d signal pins, %d faults" % (checked, len(found)))
            if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
                faults.append("LEF: size %.3f x %.3f um, DEF die %.3f x %.3f um" % (size + die))
            for name in sorted(set(def_pins) ^ set(lef_pins)):
                faults.append("LEF: pin %s is only in the %s" % (name, "DEF" if name in def_pins else "LEF"))
            for name in sorted(set(def_pins) & set(lef_pins)):
                if def_pins[name][0] != lef_pins[name][0]:
                    faults.append("LEF: pin %s is %s, %s in the DEF" % (name, lef_pins[name][0], def_pins[name][0]))
                if def_pins[name][1] != lef_pins[name][1]:
                    faults.append("LEF: pin %s has other shapes than in the DEF" % name)
            print("handoff_check: LEF %.2f x %.2f um, %d pins, %d supply shapes"
                  % (size + (len(lef_pins), sum(len(lef_pins.get(n, ("", ()))[1]) for n in ("VDD", "VSS")))))

        # Liberty models
        for path in options.liberty:
            count, cell, pins = liberty_pins(path, options.sta)
            if count != 1 or cell != options.top:
                faults.append("Liberty %s: %d cells, first %s" % (os.path.basename(path), count, cell))
            buses = {re.sub(r"\[\d+\]$", "", name) for name in signal_pins}
            missing = sorted(signal_pins - pins)
            extra = sorted(pins - signal_pins - buses - {"VDD", "VSS"})
            for name in missing:
                faults.append("Liberty %s: no pin %s" % (os.path.basename(path), name))
            for name in extra:
                faults.append("Liberty %s: pin %s is not a port" % (os.path.basename(path), name))
            print("handoff_check: Liberty %s reads in OpenSTA, cell %s, %d of %d ports"
                  % (os.path.basename(path), cell, len(signal_pins) - len(missing), len(signal_pins)))

        # Netlist
        ports, fault = netlist_ports(options.netlist, options.top)
        if fault:
            faults.append("netlist: " + fault)
        else:
            for name in sorted(set(ports) ^ signal_pins):
                faults.append("netlist: port %s is only in the %s" % (name, "DEF" if name in signal_pins else "netlist"))
            print("handoff_check: netlist module %s, %d port bits" % (options.top, len(ports)))

        # Parasitics and constraints
        spef = open(options.spef, errors="replace").read(4096) if os.path.exists(options.spef) else ""
        if not re.search(r'^\*DESIGN "?%s"?\s*$' % re.escape(options.top), spef, re.M):
            faults.append("SPEF: no *DESIGN %s in %s" % (options.top, options.spef))
        else:
            print("handoff_check: SPEF of design %s" % options.top)
        for path in options.sdc:
            text = read_text(path)
            for clock in ("clk", "hclk"):
                if not re.search(r"^create_clock -name %s " % clock, text, re.M):
                    faults.append("SDC %s: no clock %s" % (os.path.basename(path), clock))
            print("handoff_check: SDC %s, %d constraints" % (os.path.basename(path), text.count("\n")))

        # Views to be committed
        for path in [options.lef] + options.liberty + options.sdc:
            found = view_faults(path, options.banner)
            faults.extend(found)
            print("handoff_check: %s %s the generated-file line, %d machine-specific lines"
                  % (os.path.basename(path), "lacks" if any("marker" in fault for fault in found) else "has",
                     sum("path, date" in fault for fault in found)))

        # GDS
        if not filecmp.cmp(options.gds[0], options.gds[1], shallow=False):
            faults.append("GDS: %s differs from %s" % options.gds)
        else:
            print("handoff_check: GDS equals the routed GDS")
    except (Unreadable, OSError) as error:
        print("handoff_check: FAIL, %s" % error)
        return 2

    for fault in faults[:50]:
        print("handoff_check: " + fault)
    if faults:
        print("handoff_check: FAIL, %d faults" % len(faults))
        return 1
    print("handoff_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
