#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coupling_nets.py : new neighbours of the port paths' nets
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PORT_BUFFER = re.compile(r"^(input|output)\d+$")


def read(path):
    names = {}
    coupling = {}
    ports = set()
    mode = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                mode = "map"
                continue
            if mode == "map":
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                mode = None
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                coupling[net] = {}
                mode = "net"
                continue
            if line.startswith("*END"):
                mode = None
                continue
            if mode == "net" and line.startswith("*CONN"):
                mode = "conn"
                continue
            if mode == "conn":
                if line.startswith("*CAP"):
                    mode = "cap"
                    continue
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "*P":
                    ports.add(net)
                elif len(fields) >= 2 and fields[0] == "*I":
                    instance = fields[1].rsplit(":", 1)[0]
                    if PORT_BUFFER.match(names.get(instance, instance)):
                        ports.add(net)
                continue
            if mode == "cap":
                if line.startswith("*RES"):
                    mode = None
                    continue
                fields = line.split()
                if len(fields) == 4:
                    other = fields[2].split(":")[0]
                    other = names.get(other, other)
                    coupling[net][other] = coupling[net].get(other, 0.0) + float(fields[3])
    if not coupling:
        raise SystemExit(f"coupling_nets: FAIL, no net in {path}")
    return coupling, ports


def main():
    parser = argparse.ArgumentParser(description="Nets whose coupling to a port path grew since a reference layout")
    parser.add_argument("--base", required=True, help="parasitics of the reference layout")
    parser.add_argument("--spef", required=True, help="parasitics of the layout to mend")
    parser.add_argument("--threshold", type=float, default=0.2, help="smallest growth, fF")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    base, _ = read(options.base)
    current, ports = read(options.spef)
    chosen = {}
    for victim in sorted(ports):
        before = base.get(victim, {})
        for other, value in current.get(victim, {}).items():
            growth = (value - before.get(other, 0.0)) * 1000.0
            if growth < options.threshold or other in ports:
                continue
            chosen[other] = max(chosen.get(other, 0.0), growth)
    with open(options.output, "w") as handle:
        for name in sorted(chosen):
            handle.write(f"{name} {chosen[name]:.2f}\n")
    print(f"coupling_nets: {len(ports)} port-path nets, {len(chosen)} nets coupled more than "
          f"{options.threshold} fF closer to them than in the reference, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
