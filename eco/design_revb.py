#!/usr/bin/env python3
"""Writes design_revb.json: design.json with its RTL, bench and model taken from the patched copy."""

import argparse
import glob
import json
import os
import re
import sys

SOURCE_COPY = "build/revb/src"

# Runs that the bench patches add, revision A1's included, beyond those of design.json
EXTRA_RUNS = ["+test=saturation +seed=15"]


def patched_files(patches):
    """Files that the patches add and remove, as paths from the repository's root."""
    # git names a new or removed file /dev/null, diff -N keeps its path and gives a hunk from or to
    # line 0, so the first hunk of each file decides.
    added, removed = [], []
    for patch in patches:
        old = new = None
        with open(patch) as text:
            for line in text:
                if line.startswith("--- "):
                    old = line[4:].split("\t")[0].strip()
                elif line.startswith("+++ ") and old is not None:
                    new = line[4:].split("\t")[0].strip()
                elif line.startswith("@@ ") and new is not None:
                    hunk = re.match(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", line)
                    if old == "/dev/null" or hunk and hunk.group(1) == "0" and hunk.group(2) == "0":
                        added.append(re.sub(r"^b/", "", new))
                    elif new == "/dev/null" or hunk and hunk.group(3) == "0" and hunk.group(4) == "0":
                        removed.append(re.sub(r"^a/", "", old))
                    old = new = None
    return added, removed


def relocated(files, folder, added, removed):
    # New files go first, so that a new package stands ahead of the modules that import it.
    new = [path for path in added if path.startswith(folder + "/") and path.endswith((".sv", ".v", ".svh", ".vh"))
           and path not in files]
    kept = [path for path in files if path not in removed]
    return [f"{SOURCE_COPY}/{path}" for path in new + kept]


def revision_b(design, patches):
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
    parser.add_argument("--patches", nargs="*", help="default: eco/*.patch")
    parser.add_argument("--out", default="design_revb.json")
    parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
    arguments = parser.parse_args()

    patches = sorted(glob.glob("eco/*.patch")) if arguments.patches is None else arguments.patches
    with open(arguments.design) as text:
        design = json.load(text)
    wanted = json.dumps(revision_b(design, patches), indent=2) + "\n"

    if arguments.check:
        current = open(arguments.out).read() if os.path.isfile(arguments.out) else ""
        if current != wanted:
            print(f"FAIL {arguments.out} is not the one that eco/design_revb.py writes from {arguments.design} "
                  f"and {len(patches)} patches; run make revb-design")
            return 1
        print(f"{arguments.out} matches {arguments.design} and {len(patches)} patches")
        return 0

    with open(arguments.out, "w") as text:
        text.write(wanted)
    print(f"{arguments.out} written from {arguments.design} and {len(patches)} patches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
