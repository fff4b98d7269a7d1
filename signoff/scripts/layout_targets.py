#!/usr/bin/env python3
"""Utilization, outline and pin sides of an arundo layout against the specification's targets."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import check_layout as layout_rules  # noqa: E402

ASPECT_TOLERANCE = 0.01


class QuietReport(layout_rules.Report):
    def rule(self, name, passed, detail):
        if not passed:
            self.failed += 1


def areas(layout, masters):
    """Core area, macro area and standard-cell area of a layout, in um2."""
    units = layout["units"]
    core = layout_rules.core_box(layout)
    if core is None:
        raise SystemExit("FAIL layout: no rows in the layout")
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) / units ** 2
                     for box in (layout_rules.outline(component, masters, units)
                                 for component in layout_rules.macros_of(layout, masters).values()))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    return core_area, macro_area, layout_rules.cell_area(layout, masters)


def stamp(path):
    return f"{path}, written {time.strftime('%Y-%m-%d %H:%M', time.gmtime(os.path.getmtime(path)))} UTC"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="layout under judgment")
    parser.add_argument("--floorplan", required=True, help="floorplan of the scan-inserted netlist")
    parser.add_argument("--target-utilization", type=float, help="default: the settings' target")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.layout, arguments.floorplan):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return 1
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(platform, f"{master}.lef") for master in layout_rules.MACRO_MASTERS]
    masters = layout_rules.read_lef(lefs)
    settings = layout_rules.read_settings(arguments.settings)
    report = layout_rules.Report()
    print(f"layout: {stamp(arguments.layout)}")
    print(f"scan-inserted netlist: {stamp(arguments.floorplan)}")

    # Utilization of the scan-inserted netlist
    target = arguments.target_utilization or float(settings["target_utilization"])
    tolerance = layout_rules.UTILIZATION_TOLERANCE
    floorplan = layout_rules.read_def(arguments.floorplan)
    core_area, macro_area, cell_area = areas(floorplan, masters)
    utilization = cell_area / (core_area - macro_area)
    report.rule("utilization", abs(utilization - target) <= tolerance,
                f"{100 * utilization:.1f}% for {100 * target:.0f} +/- {100 * tolerance:.0f}%, "
                f"{cell_area:.0f} um2 of scan-inserted cells over {core_area:.0f} um2 of core less {macro_area:.0f} um2 of macros")

    # Cells of the layout itself, for the record
    layout = layout_rules.read_def(arguments.layout)
    core_area, macro_area, cell_area = areas(layout, masters)
    print(f"cells of the layout: {cell_area:.0f} um2, {100 * cell_area / (core_area - macro_area):.1f}% of the core less macros")

    # Outline
    units = layout["units"]
    core = layout_rules.core_box(layout)
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = float(settings["core_aspect"])
    report.rule("outline aspect", abs(width / height / aspect - 1) <= ASPECT_TOLERANCE,
                f"{width / height:.4f} for {aspect} +/- {100 * ASPECT_TOLERANCE:.0f}%, core {width:.2f} x {height:.2f} um")

    # Pin sides
    # The planned bands of the pins come from the macros' places, so the macros are found first.
    boxes = layout_rules.check_macros(QuietReport(), settings, layout, masters)
    layout_rules.check_pins(report, settings, layout, boxes)

    print(f"{report.failed} rules failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
