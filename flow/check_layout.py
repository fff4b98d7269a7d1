#!/usr/bin/env python3
"""Holds a floorplan and a placed layout of arundo to the floorplan and scan targets.

Each rule prints PASS or FAIL with its figures; the exit code is 1 if any rule fails or cannot be judged.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Planned macro rows: unit, orientation (DEF names), the side its pins face, the core edge it stands on
MACRO_PLAN = [
    ("u_el0", "N", "south", "north"),
    ("u_el1", "N", "south", "north"),
    ("u_el2", "FS", "north", "south"),
    ("u_el3", "FS", "north", "south"),
    ("u_grb0", "FS", "north", None),
    ("u_grb1", "FS", "north", None),
    ("u_lb0", "N", "south", None),
    ("u_lb1", "N", "south", None),
    ("u_sl", "E", "west", "east"),
]
MACRO_MASTERS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
MANUFACTURING_GRID = 5
ROW_HEIGHT = 3.78
CORE_CHAINS = 7


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef(paths):
    """Size, class and pins of each macro: {name: {size, block, pins: {pin: (direction, use, rects)}}}."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "block": False, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS":
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [None, "SIGNAL", []]
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin[0] = words[1]
            elif pin is not None and words[0] == "USE":
                pin[1] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin[2].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                pin = None
    return masters


def statements(text, section):
    """The statements of one DEF section, each as one string without its trailing semicolon."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match[1].split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [[int(value) for value in row] for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "place": (int(place[2]), int(place[3]), place[4]) if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[unescape(words[1])] = {
            "layer": layer[1] if layer else None,
            "place": (int(place[2]), int(place[3])) if place else None,
            "use": use[1] if use else "SIGNAL",
        }
    nets = {}
    wire_layers = set()
    for statement in statements(text, "NETS"):
        words = statement.split()
        members = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[unescape(words[1])] = members
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    supply_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "supply_layers": supply_layers}


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        return None
    x1 = min(row[0] for row in rows)
    y1 = min(row[1] for row in rows)
    x2 = max(row[0] + row[2] * row[4] for row in rows)
    y2 = max(row[1] + round(ROW_HEIGHT * layout["units"]) for row in rows)
    return x1, y1, x2, y2


def transform(rect, orientation, width, height):
    """A rectangle of a master, in microns from its origin, turned as DEF places it (the outline stays at the origin)."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def outline(component, masters, units):
    width, height = masters[component["master"]]["size"]
    x, y, orientation = component["place"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def facing(component, masters):
    """The side of the placed outline that the macro's signal pins lie on."""
    master = masters[component["master"]]
    width, height = master["size"]
    orientation = component["place"][2]
    turned_width, turned_height = (height, width) if orientation in ("W", "E", "FW", "FE") else (width, height)
    sides = defaultdict(int)
    for direction, use, rects in master["pins"].values():
        if use in ("POWER", "GROUND"):
            continue
        for rect in rects:
            x1, y1, x2, y2 = transform(rect, orientation, width, height)
            gaps = {"west": x1, "east": turned_width - x2, "south": y1, "north": turned_height - y2}
            sides[min(gaps, key=gaps.get)] += 1
    return max(sides, key=sides.get) if sides else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_area(layout, masters):
    area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master and not master["block"] and not re.search(r"fill|decap|tap", component["master"]):
            area += master["size"][0] * master["size"][1]
    return area


def macros_of(layout, masters):
    found = {}
    for name, component in layout["components"].items():
        if component["master"] in masters and masters[component["master"]]["block"]:
            found[name] = component
    return found


def check_outline(report, settings, layout, masters):
    units = layout["units"]
    core = core_box(layout)
    if core is None:
        return report.rule("outline", False, "the layout has no rows")
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = float(settings["core_aspect"])
    report.rule("outline aspect", abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                f"core {width:.1f} x {height:.1f} um, {width / height:.3f} wide for {aspect}")
    planned = (float(settings["core_width"]), float(settings["core_height"]))
    report.rule("outline as set", abs(width - planned[0]) < 1 and abs(height - planned[1]) < 4,
                f"core {width:.1f} x {height:.1f} um, settings {planned[0]} x {planned[1]} um")


def check_utilization(report, settings, layout, masters, label, bound):
    units = layout["units"]
    core = core_box(layout)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) / units ** 2
                     for box in (outline(c, masters, units) for c in macros_of(layout, masters).values()))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cells = cell_area(layout, masters)
    utilization = cells / (core_area - macro_area)
    report.rule(f"utilization {label}", bound(utilization),
                f"{cells:.0f} um2 of cells over {core_area - macro_area:.0f} um2 beside the macros: {100 * utilization:.1f}%")
    return utilization


def check_macros(report, settings, layout, masters):
    units = layout["units"]
    core = core_box(layout)
    macros = macros_of(layout, masters)
    boxes = {}
    for unit, orientation, side, edge in MACRO_PLAN:
        names = [name for name in macros if name.startswith(unit + ".")]
        if len(names) != 1:
            report.rule(f"macro {unit}", False, f"expected one macro under {unit}, found {len(names)}")
            continue
        component = macros[names[0]]
        box = outline(component, masters, units)
        boxes[unit] = box
        placed = component["place"][2]
        report.rule(f"macro {unit} orientation", placed == orientation, f"{placed}, planned {orientation}")
        pins_face = facing(component, masters)
        report.rule(f"macro {unit} pins", pins_face == side, f"face {pins_face}, planned {side}")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        on_grid = box[0] % MANUFACTURING_GRID == 0 and box[1] % MANUFACTURING_GRID == 0
        report.rule(f"macro {unit} legal", inside and on_grid,
                    f"at ({box[0] / units:.3f}, {box[1] / units:.3f}), inside the core {inside}, on the grid {on_grid}")
        if edge:
            gap = {"north": core[3] - box[3], "south": box[1] - core[1], "east": core[2] - box[2]}[edge]
            report.rule(f"macro {unit} edge", gap == 0, f"{gap / units:.2f} um from the {edge} core edge")
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    report.rule("macros apart", not clashes, f"overlapping pairs {clashes}" if clashes else "no two overlap")
    if "u_grb0" in boxes and "u_lb0" in boxes:
        west = float(settings["west_margin"])
        margin = (boxes["u_grb0"][0] - core[0]) / units
        report.rule("spine west margin", abs(margin - west) < 1, f"{margin:.1f} um, planned {west}")
        gap = (boxes["u_grb0"][1] - boxes["u_lb0"][3]) / units
        planned = float(settings["spine_gap"])
        report.rule("spine back to back", abs(gap - planned) < 0.01,
                    f"line buffers' top at {boxes['u_lb0'][3] / units:.2f}, gradient rows' bottom at "
                    f"{boxes['u_grb0'][1] / units:.2f} um, {gap:.2f} um apart, planned {planned}")
    return boxes


def check_keepouts(report, settings, layout, masters, boxes):
    units = layout["units"]
    halo = round(float(settings["macro_halo"]) * units)
    inside = []
    macro_boxes = [outline(c, masters, units) for c in macros_of(layout, masters).values()]
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if not master or master["block"] or component["place"] is None:
            continue
        x, y, _ = component["place"]
        cell = (x, y, x + round(master["size"][0] * units), y + round(master["size"][1] * units))
        for box in macro_boxes:
            if overlaps(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                inside.append(name)
                break
    report.rule("keep-outs", not inside,
                f"{len(inside)} cells within {halo / units:.0f} um of a macro{': ' + ', '.join(inside[:5]) if inside else ''}")


def check_pins(report, settings, layout, boxes):
    units = layout["units"]
    die = layout["die"]
    # Bands that the macros bound; a missing macro leaves its band unchecked, and its own rule fails.
    south_band = (boxes["u_el2"][3], boxes["u_lb0"][1]) if "u_el2" in boxes and "u_lb0" in boxes else (die[1], die[3])
    star_list = (boxes["u_sl"][1], boxes["u_sl"][3]) if "u_sl" in boxes else (die[3], die[3])
    south_macros = [(box[0], box[2]) for box in boxes.values() if box[1] == core_box(layout)[1]]
    misplaced = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            misplaced.append(f"{name} not placed")
            continue
        x, y = pin["place"]
        edge = min({"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}.items(),
                   key=lambda item: item[1])[0]
        if re.match(r"s_pix_|clk_core$|rst_core_n$", name):
            good = edge == "west" and south_band[0] <= y <= south_band[1]
        elif re.match(r"s_cfg_|m_res_|clk_link$|rst_link_n$", name):
            good = edge == "east" and not star_list[0] <= y <= star_list[1]
        elif name.startswith("scan_"):
            good = edge == "south" and not any(left <= x <= right for left, right in south_macros)
        else:
            good = False
        if not good:
            misplaced.append(f"{name} on the {edge} edge at ({x / units:.1f}, {y / units:.1f})")
        if pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {pin['layer']}")
    report.rule("pin sides", not misplaced and bool(signal_pins),
                f"{len(signal_pins)} pins, {len(misplaced)} off their planned edge{': ' + '; '.join(misplaced[:5]) if misplaced else ''}")


def check_layers(report, settings, layout):
    low, high = settings["signal_layers"].split("-")
    report.rule("signal layers set", SIGNAL_LAYERS.index(high) <= SIGNAL_LAYERS.index("Metal5") and low in SIGNAL_LAYERS,
                f"{settings['signal_layers']} in the settings")
    wires = sorted(layout["wire_layers"] - set(SIGNAL_LAYERS))
    report.rule("signal wires", not wires, f"wires on {wires}" if wires else "no signal wire above Metal5")
    supplies = sorted(layout["supply_layers"])
    report.rule("supply layers", bool(supplies) and set(supplies) <= set(SUPPLY_LAYERS),
                f"grid on {supplies}, TopMetal2 left to the chip")


def clock_source(layout, pin_of, drivers, net, seen=None):
    """The clock port behind a net, through buffers, inverters and clock gates."""
    seen = seen or set()
    if net is None or net in seen:
        return None
    seen.add(net)
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            return pin
    driver = drivers.get(net)
    for pin in ("A", "CLK"):
        if driver and pin in pin_of[driver]:
            return clock_source(layout, pin_of, drivers, pin_of[driver][pin], seen)
    return None


def check_chains(report, layout, masters, chains_path):
    scan_flops = {name for name, c in layout["components"].items() if c["master"].startswith("sg13g2_sdf")}
    plain_flops = [name for name, c in layout["components"].items() if re.match(r"sg13g2_dfrbp", c["master"])]
    report.rule("scan flops", bool(scan_flops) and not plain_flops,
                f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    if not os.path.exists(chains_path):
        return report.rule("scan chains", False, f"{chains_path} is missing")
    chains = []
    for line in open(chains_path):
        name = unescape(line.strip())
        if name.startswith("scan_in["):
            chains.append([name])
        elif chains:
            chains[-1].append(name)
    pin_of = defaultdict(dict)
    for net, members in layout["nets"].items():
        for inst, pin in members:
            pin_of[inst][pin] = net
    drivers = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            if inst != "PIN":
                master = masters.get(layout["components"][inst]["master"])
                if master and pin in master["pins"] and master["pins"][pin][0] == "OUTPUT":
                    drivers[net] = inst
    def source(net):
        """The net behind buffers and pairs of inverters, with the count of inverters passed."""
        inverted = 0
        while net in drivers and re.match(r"sg13g2_(buf|inv)_", layout["components"][drivers[net]]["master"]):
            driver = drivers[net]
            inverted += layout["components"][driver]["master"].startswith("sg13g2_inv")
            net = pin_of[driver].get("A")
        return net, inverted % 2

    problems = []
    listed = []
    for index, chain in enumerate(chains):
        if chain[0] != f"scan_in[{index}]" or chain[-1] != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from {chain[0]} to {chain[-1]}")
            continue
        flops = chain[1:-1]
        listed += flops
        previous = pin_of["PIN"].get(chain[0])
        domains = set()
        for position, flop in enumerate(flops):
            if source(pin_of[flop].get("SCD")) != (previous, 0) or previous is None:
                problems.append(f"chain {index}: {flop}/SCD is not on the net before it")
            previous = pin_of[flop].get("Q")
            domains.add(clock_source(layout, pin_of, drivers, pin_of[flop].get("CLK")))
            if re.search(r"\.stage1_q(\[|\$|$)", flop):
                following = flops[position + 1] if position + 1 < len(flops) else ""
                if following.split("$")[0] != flop.split("$")[0].replace("stage1_q", "stage2_q"):
                    problems.append(f"chain {index}: synchronizer stage {flop} is not followed by its second stage")
        if source(pin_of["PIN"].get(chain[-1])) != (previous, 0):
            problems.append(f"chain {index}: {chain[-1]} is not on the last flop's output")
        wanted = "clk_link" if index == CORE_CHAINS else "clk_core"
        if flops and domains != {wanted}:
            problems.append(f"chain {index} is clocked by {sorted(str(d) for d in domains)}, not {wanted} alone")
    missing = scan_flops - set(listed)
    if missing:
        problems.append(f"in no chain: {', '.join(sorted(missing)[:3])}")
    twice = len(listed) - len(set(listed))
    report.rule("scan chains", len(chains) == CORE_CHAINS + 1 and not problems and not missing and not twice,
                f"{len(chains)} chains of {[len(chain) - 2 for chain in chains]} flops, {len(missing)} scan flops in no chain, "
                f"{twice} listed twice{': ' + '; '.join(problems[:5]) if problems else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(platform, f"{master}.lef") for master in MACRO_MASTERS]
    masters = read_lef(lefs)
    settings = read_settings(arguments.settings)
    report = Report()

    floorplan = read_def(arguments.floorplan)
    target = float(settings["target_utilization"])
    check_outline(report, settings, floorplan, masters)
    check_utilization(report, settings, floorplan, masters, "of the scan-inserted netlist",
                      lambda value: abs(value - target) <= UTILIZATION_TOLERANCE)

    placed = read_def(arguments.placed)
    check_utilization(report, settings, placed, masters, "after placement", lambda value: value < 1.0)
    boxes = check_macros(report, settings, placed, masters)
    check_keepouts(report, settings, placed, masters, boxes)
    check_pins(report, settings, placed, boxes)
    check_layers(report, settings, placed)
    check_chains(report, placed, masters, arguments.chains)

    print(f"{report.failed} rules failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
