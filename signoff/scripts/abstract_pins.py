#!/usr/bin/env python3
"""Pins and outline of a block's LEF abstract against those of another revision's."""

import argparse
import os
import sys

SHOWN = 5
OUTLINE_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")


def read_abstract(path):
    """Outline statements and, for each pin, its direction, use and shapes by layer, from a LEF file."""
    macros = {}
    macro = pin = layer = None
    in_port = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = {"name": words[1], "outline": {}, "pins": {}}
                    macros[words[1]] = macro
                continue
            if pin is None:
                if words[0] == "PIN":
                    pin = {"direction": None, "use": None, "shapes": set()}
                    macro["pins"][words[1]] = pin
                elif words[0] in OUTLINE_KEYS:
                    macro["outline"][words[0]] = " ".join(words[1:])
                elif words[0] == "OBS":
                    pin = "OBS"
                elif words[0] == "END" and words[1:] == [macro["name"]]:
                    macro = None
                continue
            if pin == "OBS":
                if words == ["END"]:
                    pin = None
                continue
            if words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] in ("RECT", "POLYGON"):
                pin["shapes"].add(f"{layer} {words[0]} " + " ".join(f"{float(value):.3f}" for value in words[1:]))
            elif in_port and words == ["END"]:
                in_port = False
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END":
                pin = None
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="abstract of the start revision")
    parser.add_argument("--lef", required=True, help="abstract under judgment")
    arguments = parser.parse_args()

    for path in (arguments.start, arguments.lef):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return 1
    start = read_abstract(arguments.start)
    judged = read_abstract(arguments.lef)
    failed = 0

    if sorted(start) != sorted(judged) or len(start) != 1:
        print(f"FAIL macros: {sorted(judged)} against {sorted(start)}")
        print("1 rules failed")
        return 1
    name = next(iter(start))
    start, judged = start[name], judged[name]

    if start["outline"] != judged["outline"]:
        failed += 1
        print(f"FAIL outline: {judged['outline']} against {start['outline']}")
    else:
        print(f"pass outline: SIZE {judged['outline'].get('SIZE')}")

    missing = sorted(set(start["pins"]) - set(judged["pins"]))
    added = sorted(set(judged["pins"]) - set(start["pins"]))
    if missing or added:
        failed += 1
        print(f"FAIL pin names: {len(missing)} missing ({' '.join(missing[:SHOWN])}), "
              f"{len(added)} added ({' '.join(added[:SHOWN])})")

    differ = 0
    for pin in sorted(set(start["pins"]) & set(judged["pins"])):
        before, after = start["pins"][pin], judged["pins"][pin]
        if before != after:
            differ += 1
            if differ <= SHOWN:
                print(f"FAIL pin {pin}: {after['direction']} {after['use']} {sorted(after['shapes'])} "
                      f"against {before['direction']} {before['use']} {sorted(before['shapes'])}")
    if differ:
        failed += 1
        print(f"FAIL pins: {differ} pins differ in direction, use, layer or shape")
    else:
        shapes = sum(len(pin["shapes"]) for pin in judged["pins"].values())
        print(f"pass pins: {len(judged['pins'])} pins with {shapes} shapes as in the start")

    print(f"{failed} rules failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
