#!/usr/bin/env python3
"""Writes design_reva1.json: design.json with its RTL, bench and model taken from revision A1's patched copy."""

import argparse
import glob
import json
import os
import sys

from design_revb import patched_files

SOURCE_COPY = "build/reva1/src"
PATCHES = "eco/revision_a1*.patch"

# Runs that the bench patch adds, beyond those of design.json
EXTRA_RUNS = ["+test=saturation +seed=15"]


def relocated(files, folder, added, removed):
    new = [path for path in added if path.startswith(folder + "/") and path.endswith((".sv", ".v", ".svh", ".vh"))
           and path not in files]
    kept = [path for path in files if path not in removed]
    return [f"{SOURCE_COPY}/{path}" for path in new + kept]


def revision_a1(design, patches):
    added, removed = patched_files(patches)
    result = dict(design)
    result["files"] = relocated(design["files"], "rtl", added, removed)
    bench = dict(design["bench"])
    bench["files"] = relocated(bench["files"], "tb", added, removed)
    bench["plusargs"] = bench["plusargs"] + EXTRA_RUNS
    result["bench"] = bench
    result["model"] = f"{SOURCE_COPY}/{design['model']}"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patches", nargs="*", help=f"default: {PATCHES}")
    parser.add_argument("--out", default="design_reva1.json")
    parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
    arguments = parser.parse_args()

    patches = sorted(glob.glob(PATCHES)) if arguments.patches is None else arguments.patches
    with open(arguments.design) as text:
        design = json.load(text)
    wanted = json.dumps(revision_a1(design, patches), indent=2) + "\n"

    if arguments.check:
        current = open(arguments.out).read() if os.path.isfile(arguments.out) else ""
        if current != wanted:
            print(f"FAIL {arguments.out} is not the one that eco/design_reva1.py writes from {arguments.design} "
                  f"and {len(patches)} patches; run make reva1-design")
            return 1
        print(f"{arguments.out} matches {arguments.design} and {len(patches)} patches")
        return 0

    with open(arguments.out, "w") as text:
        text.write(wanted)
    print(f"{arguments.out} written from {arguments.design} and {len(patches)} patches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
