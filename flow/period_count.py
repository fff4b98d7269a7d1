#!/usr/bin/env python3
"""Failing endpoints of one layout timed at two core periods, by class, from sign-off's timing folders.

Each folder holds MODE/CORNER/sta.tsv as sign-off's timing group writes it: a row for every timed endpoint
with its check, its worst slack and the startpoint of its worst path, and a row for every clock sink."""

import argparse
import collections
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
RESET_PORTS = ("rst_core_n", "rst_link_n")

# Classes in the order they are tried; the first that matches an endpoint takes it
CLASSES = (
    "operand selects",
    "functional reset recovery",
    "test-mode reset paths",
    "bank compare-and-forward loop",
    "accumulate loop",
    "SRAM pins",
    "ports",
    "crossings",
    "the rest",
)

BANK = re.compile(r"^(g_bank\[\d+\]\.u_edge_bank)\.(mem_enable|mem_write\$|mem_address|forward)")
ACCUMULATOR = re.compile(r"^u_fit_engine\.u_pass\.u_weight\.g_sum\[\d+\]\.sum_q")
SLOT = re.compile(r"^u_fit_engine\.u_(sweep|pass)\.(\S+\.)?\w*slot_hot\b")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def is_sram(pin):
    return "/" in pin and ".u_mem" in instance(pin)


def read_corner(path):
    """Endpoints of one session: {(check, endpoint): (slack, startpoint)} and {instance: clock}."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path} is missing")
    ends, clocks = {}, {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    raise SystemExit(f"FAIL {path}:{number}: unread sink row")
                clocks[instance(fields[2])] = fields[1]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise SystemExit(f"FAIL {path}:{number}: unread slack row")
                _, kind, check, _, slack, endpoint, startpoint = fields
                try:
                    value = float(slack)
                except ValueError:
                    raise SystemExit(f"FAIL {path}:{number}: slack {slack!r} is no number")
                ends[(kind, check, endpoint)] = (value, startpoint)
    if not ends:
        raise SystemExit(f"FAIL {path} has no slack rows")
    return ends, clocks


def classify(mode, check, endpoint, startpoint, clocks):
    if SLOT.match(startpoint):
        return "operand selects"
    if startpoint in RESET_PORTS and mode != "func":
        return "test-mode reset paths"
    if check == "recovery":
        return "functional reset recovery" if mode == "func" else "the rest"
    bank = BANK.match(endpoint)
    if bank and startpoint.startswith(bank.group(1) + "."):
        return "bank compare-and-forward loop"
    if ACCUMULATOR.match(endpoint):
        return "accumulate loop"
    if is_sram(endpoint) or is_sram(startpoint):
        return "SRAM pins"
    if "/" not in endpoint or "/" not in startpoint:
        return "ports"
    start_clock = clocks.get(instance(startpoint))
    end_clock = clocks.get(instance(endpoint))
    if start_clock and end_clock and start_clock != end_clock:
        return "crossings"
    return "the rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder at the new period")
    parser.add_argument("--reference", required=True, help="sign-off's timing folder at the old period")
    parser.add_argument("--step", type=float, required=True, help="period cut in ns")
    parser.add_argument("--tolerance", type=float, default=0.002, help="ns")
    arguments = parser.parse_args()

    failing = collections.OrderedDict()
    shifts = collections.Counter()
    off_step = []
    for mode in MODES:
        for corner in CORNERS:
            ends, clocks = read_corner(os.path.join(arguments.timing, mode, corner, "sta.tsv"))
            before, _ = read_corner(os.path.join(arguments.reference, mode, corner, "sta.tsv"))
            for (kind, check, endpoint), (slack, startpoint) in ends.items():
                key = (kind, check, endpoint)
                name = classify(mode, check, endpoint, startpoint, clocks)
                entry = failing.setdefault((mode, corner, kind, name), [0, 0.0, None])
                entry[0] += slack < 0
                if entry[2] is None or slack < entry[1]:
                    entry[1], entry[2] = slack, f"{startpoint} to {endpoint}"
                # Every functional setup and recovery end of clk_core, and every bound of one core period,
                # should lose exactly the step.
                if mode != "func" or kind != "max" or key not in before:
                    continue
                old = before[key][0]
                if old > 3.0:
                    continue
                end_clock = clocks.get(instance(endpoint))
                if end_clock != "clk_core" and "/" in endpoint:
                    continue
                shift = slack - old
                if abs(shift + arguments.step) <= arguments.tolerance:
                    shifts["step"] += 1
                else:
                    shifts["other"] += 1
                    off_step.append((shift, corner, check, endpoint, startpoint, old, slack))

    print("failing endpoints by class, with each class's worst path; setup and recovery (max) in every mode and corner,")
    print("hold (min) where it fails")
    print(f"{'mode':8} {'corner':16} {'check':5} {'class':30} {'failing':>7} {'worst ns':>9}  worst path")
    total = 0
    for (mode, corner, kind, name), (count, worst, path) in sorted(
            failing.items(), key=lambda item: (MODES.index(item[0][0]), CORNERS.index(item[0][1]), item[0][2],
                                               CLASSES.index(item[0][3]))):
        total += count
        if kind == "max" or count:
            print(f"{mode:8} {corner:16} {kind:5} {name:30} {count:7d} {worst:9.4f}  {path}")
    print(f"failing endpoints in all: {total}")

    print()
    print(f"slack against the reference less {arguments.step} ns, functional mode, ends within 3 ns at the reference")
    print(f"within {arguments.tolerance} ns: {shifts['step']}")
    print(f"otherwise: {shifts['other']}")
    for shift, corner, check, endpoint, startpoint, old, slack in sorted(off_step)[:20]:
        print(f"  {corner} {check} {old:.4f} -> {slack:.4f} ({shift:+.4f}) {startpoint} to {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
