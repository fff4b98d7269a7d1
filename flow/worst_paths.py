#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner in a sign-off run's timing reports, as RST tables."""

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"{report}: no path")
    for block in blocks:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"{report}: a path without its slack")
        yield block, float(slack.group(1))


def stages(block):
    # Launch clock, data path and capture clock, split where the arrival and the required time begin
    arrival, required = block.split("data arrival time", 1)
    launch_clock = data = 0.0
    data_cells = []
    in_data = False
    clock_end = 0.0
    for line in arrival.splitlines():
        row = ROW.match(line)
        if not row:
            continue
        delay, time, _, pin, cell = row.groups()
        if pin.endswith("/CLK") or pin.endswith("/GATE") or (" (in)" in line and not in_data and "clk" not in pin):
            clock_end = float(time)
            in_data = True
            continue
        if in_data:
            data_cells.append((float(delay), pin, cell))
    launch_clock = clock_end
    end_time = float(re.findall(r"(-?[\d.]+)\s+data arrival", block)[0])
    data = end_time - launch_clock
    period = re.search(r"^\s*[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", required, re.M)
    capture_start = float(period.group(1)) if period else 0.0
    capture_clock = capture_start
    for line in required.splitlines():
        row = ROW.match(line)
        if row and (row.group(4).endswith("/CLK") or row.group(4).endswith("/GATE")):
            capture_clock = float(row.group(2))
            break
    check = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold|recovery|removal) time", required)
    uncertainty = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty", required)
    crpr = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", required)
    worst = sorted(data_cells, reverse=True)[:2]
    return {
        "launch": launch_clock,
        "data": data,
        "cells": len(data_cells),
        "capture": capture_clock - capture_start,
        "check": float(check.group(1)) if check else 0.0,
        "check_kind": check.group(2) if check else "output",
        "uncertainty": float(uncertainty.group(1)) if uncertainty else 0.0,
        "crpr": float(crpr.group(1)) if crpr else 0.0,
        "largest": ", ".join(f"{cell or pin} {delay:.2f}" for delay, pin, cell in worst),
    }


def endpoint(block):
    start = block.split("\n", 1)[0].strip()
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
    return start, end, group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, the one holding timing/")
    arguments = parser.parse_args()
    timing = pathlib.Path(arguments.run) / "timing"
    for check in ["setup", "hold"]:
        print(f"Worst {check} path of each mode and corner\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - mode, corner\n     - start\n     - end (group)\n     - slack\n"
              "     - launch clock, data (cells), capture clock, check, uncertainty, CRPR\n"
              "     - largest data stages")
        for mode in MODES:
            for corner in CORNERS:
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"{report} is missing")
                block, slack = min(paths(report), key=lambda item: item[1])
                start, end, group = endpoint(block)
                part = stages(block)
                print(f"   * - {mode}, {corner.split('_')[0]}\n     - ``{start}``\n     - ``{end}`` ({group})\n"
                      f"     - {slack:+.3f}\n"
                      f"     - {part['launch']:.2f}, {part['data']:.2f} ({part['cells']}), {part['capture']:.2f}, "
                      f"{part['check_kind']} {abs(part['check']):.2f}, {abs(part['uncertainty']):.2f}, {part['crpr']:.2f}\n"
                      f"     - {part['largest']}")
        print()


if __name__ == "__main__":
    main()
