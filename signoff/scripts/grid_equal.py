#!/usr/bin/env python3
"""Special wires and vias of a layout's supply nets against those of the layout it started from."""

import argparse
import collections
import os
import sys

SHOWN = 5


def read_grid(path):
    """Units, via definitions and the special wiring of each net, from a DEF file."""
    units = None
    vias = {}
    nets = collections.defaultdict(collections.Counter)
    section = None
    net = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = " ".join(words)
            elif words[0] in ("VIAS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "SPECIALNETS":
                    break
            elif section == "VIAS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    vias[parts[1]] = " ".join(parts[2:])
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net]["header " + " ".join(words).rstrip(" ;")] += 1
                elif words[:2] == ["+", "ROUTED"] or words[:2] == ["+", "FIXED"] or words[0] == "NEW":
                    wire = words[2:] if words[0] == "+" else words[1:]
                    nets[net][" ".join(wire).rstrip(" ;")] += 1
    return units, vias, nets


def via_names(wires):
    names = set()
    for wire in wires:
        last = wire.split()[-1]
        if last not in (")", "*") and not last.lstrip("-").isdigit():
            names.add(last)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout under judgment")
    arguments = parser.parse_args()

    for path in (arguments.start, arguments.layout):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return 1
    start_units, start_vias, start_nets = read_grid(arguments.start)
    units, vias, nets = read_grid(arguments.layout)
    failed = 0

    if start_units != units:
        print(f"FAIL units: {units} against {start_units}")
        failed += 1
    if not start_nets:
        print(f"FAIL input: {arguments.start} has no special nets")
        failed += 1

    for name in sorted(set(start_nets) | set(nets)):
        missing = start_nets[name] - nets[name]
        added = nets[name] - start_nets[name]
        if missing or added:
            failed += 1
            print(f"FAIL {name}: {sum(missing.values())} wires and vias of the start missing, "
                  f"{sum(added.values())} not in the start")
            for wire in sorted(missing)[:SHOWN]:
                print(f"  missing  {wire}")
            for wire in sorted(added)[:SHOWN]:
                print(f"  added    {wire}")
        else:
            print(f"pass {name}: {sum(nets[name].values())} wires and vias as in the start")

    for name in sorted(via_names(w for counts in nets.values() for w in counts)):
        if vias.get(name) != start_vias.get(name):
            failed += 1
            print(f"FAIL via {name}: {vias.get(name)} against {start_vias.get(name)}")

    print(f"{failed} rules failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
