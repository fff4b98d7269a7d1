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
    component_statements = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        component_statements[unescape(words[1])] = statement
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
    return {"units": units, "die": die, "rows": rows, "components": components, "statements": component_statements,
            "pins": pins, "nets": nets,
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


def read_spares(path):
    """The spare record: pitch, groups {index: (x, y, region)} in um, cells {name: (master, x, y, orient)} in DEF
    units, and the unit regions' boxes in um."""
    pitch, groups, cells, regions = None, {}, {}, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["pitch"]:
            pitch = float(words[1])
        elif words[:1] == ["region"]:
            regions.append(tuple(float(value) for value in words[2:6]))
        elif words[:1] == ["group"]:
            groups[int(words[1])] = (float(words[2]), float(words[3]), words[4])
        elif words[:1] == ["cell"]:
            cells[words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
        elif words:
            raise ValueError(f"{path}: unknown line {line.strip()!r}")
    return pitch, groups, cells, regions


DEF_ORIENT = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MYR90": "FW", "MXR90": "FE"}
SPARE_FREE_PINS = {"CLK", "SCD", "SCE"}
CLOCK_GATES = re.compile(r"sg13g2_(s?lgcp)_")


def check_spares(report, settings, layout, masters, record_path):
    if not os.path.exists(record_path):
        for rule in ("spare count", "spare lattice", "spares unchanged"):
            report.rule(rule, False, f"{record_path} is missing")
        return
    try:
        pitch, groups, recorded, regions = read_spares(record_path)
    except (ValueError, IndexError) as error:
        for rule in ("spare count", "spare lattice", "spares unchanged"):
            report.rule(rule, False, f"the record cannot be read: {error}")
        return
    units = layout["units"]
    components = layout["components"]
    wanted = int(settings["spare_groups"])
    spares = {name for name in components if name.startswith("spare_")}
    by_group = defaultdict(list)
    for name in spares:
        match = re.match(r"spare_(\d+)_", name)
        by_group[int(match[1]) if match else -1].append(name)
    sizes = {len(names) for names in by_group.values()}
    report.rule("spare count", len(groups) == wanted and set(by_group) == set(groups) and len(sizes) == 1
                and pitch == float(settings["spare_pitch"]),
                f"{len(by_group)} groups of {sorted(sizes)} cells in the layout, {len(groups)} recorded, {wanted} planned, "
                f"pitch {pitch} um")

    # Lattice: every other standard cell within reach of a group's centre, and a cell outside the unit regions
    # (port buffers, repair buffers in the pocket at the spine's corner) within the outer reach
    reach = float(settings["spare_reach"])
    outer_reach = float(settings["spare_outer_reach"])
    centres = defaultdict(list)
    for index, names in by_group.items():
        boxes = [outline(components[name], masters, units) for name in names if components[name]["place"]]
        if not boxes:
            continue
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / units
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / units
        centres[(int(x // reach), int(y // reach))].append((x, y))
    farthest, far_cell, counted = 0.0, None, 0
    outer_farthest, outer_cell, outer_counted = 0.0, None, 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if name in spares or not master or master["block"] or component["place"] is None \
                or re.search(r"fill|decap|tap|antenna", component["master"]):
            continue
        box = outline(component, masters, units)
        x, y = (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
        key = (int(x // reach), int(y // reach))
        nearest = min((abs(x - gx) + abs(y - gy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for gx, gy in centres.get((key[0] + dx, key[1] + dy), [])), default=None)
        if nearest is None:
            nearest = min((abs(x - gx) + abs(y - gy) for group in centres.values() for gx, gy in group),
                          default=float("inf"))
        if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in regions):
            counted += 1
            if nearest > farthest:
                farthest, far_cell = nearest, name
        else:
            outer_counted += 1
            if nearest > outer_farthest:
                outer_farthest, outer_cell = nearest, name
    report.rule("spare lattice", counted > 0 and farthest <= reach and outer_farthest <= outer_reach,
                f"{counted} cells in the unit regions, the farthest {far_cell} at {farthest:.1f} um from a group "
                f"(reach {reach} um), {outer_counted} outside, the farthest {outer_cell} at {outer_farthest:.1f} um "
                f"(reach {outer_reach} um)")

    # Unchanged: the same masters in the same places, fixed, tied to their own group's ties, outputs open
    pin_of = defaultdict(dict)
    for net, members in layout["nets"].items():
        for inst, pin in members:
            pin_of[inst][pin] = net
    drivers = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            if inst != "PIN" and inst in components:
                master = masters.get(components[inst]["master"])
                if master and pin in master["pins"] and master["pins"][pin][0] == "OUTPUT":
                    drivers[net] = (inst, pin)

    def ungated_port(net, seen=0):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None or seen > 64 or CLOCK_GATES.match(components[driver[0]]["master"]):
            return None
        return ungated_port(pin_of[driver[0]].get("A"), seen + 1)

    problems = []
    if set(recorded) != spares:
        problems.append(f"{len(set(recorded) - spares)} recorded spares missing, {len(spares - set(recorded))} not recorded")
    for name in sorted(set(recorded) & spares):
        component = components[name]
        master, x, y, orient = recorded[name]
        place = component["place"]
        if component["master"] != master:
            problems.append(f"{name} is {component['master']}, was {master}")
        if place is None or (place[0], place[1]) != (x, y) or place[2] != DEF_ORIENT.get(orient, orient):
            problems.append(f"{name} is at {place}, was ({x}, {y}) {orient}")
        status = re.search(r"\+ (FIXED|PLACED|FIRM)", layout["statements"].get(name, ""))
        if not status or status[1] != "FIXED":
            problems.append(f"{name} is not fixed")
        group = name.split("_")[1]
        lef = masters.get(component["master"], {"pins": {}})["pins"]
        for pin, (direction, use, rects) in lef.items():
            net = pin_of[name].get(pin)
            if use in ("POWER", "GROUND"):
                continue
            if direction == "OUTPUT" and "_tie" in name:
                members = [member for member in layout["nets"].get(net, []) if member != (name, pin)]
                strangers = [inst for inst, _ in members if not inst.startswith(f"spare_{group}_")]
                if net is None or strangers:
                    problems.append(f"{name}/{pin} drives {strangers[:2] if net else 'nothing'}")
            elif direction == "OUTPUT" and pin == "Q" and name.endswith("_flop"):
                continue
            elif direction == "OUTPUT":
                if net is not None and len(layout["nets"].get(net, [])) > 1:
                    problems.append(f"{name}/{pin} drives net {net}")
            elif name.endswith("_flop") and pin == "CLK":
                port = ungated_port(net)
                if port not in ("clk_core", "clk_link"):
                    problems.append(f"{name}/CLK has no ungated path from a clock port")
            elif name.endswith("_flop") and pin in SPARE_FREE_PINS:
                if net is None:
                    problems.append(f"{name}/{pin} is open")
            elif "diode" in name:
                if net is not None:
                    problems.append(f"{name}/{pin} is on net {net}")
            else:
                driver = drivers.get(net)
                if driver is None or not driver[0].startswith(f"spare_{group}_tie"):
                    problems.append(f"{name}/{pin} is not tied by its group")
    report.rule("spares unchanged", bool(recorded) and not problems,
                f"{len(recorded)} recorded cells, {len(problems)} changes{': ' + '; '.join(problems[:5]) if problems else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True, help="the spare record of the placement")
    parser.add_argument("--only-spares", action="store_true", help="judge the spare cells alone")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(platform, f"{master}.lef") for master in MACRO_MASTERS]
    masters = read_lef(lefs)
    settings = read_settings(arguments.settings)
    report = Report()

    if arguments.only_spares:
        check_spares(report, settings, read_def(arguments.placed), masters, arguments.spares)
        print(f"{report.failed} rules failed")
        return 1 if report.failed else 0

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
    check_spares(report, settings, placed, masters, arguments.spares)

    print(f"{report.failed} rules failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
