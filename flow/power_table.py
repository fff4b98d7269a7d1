#!/usr/bin/env python3
"""Power of sign-off's power runs by kind, unit, clock activity and register group, as RST tables."""

import argparse
import collections
import json
import os
import re
import shlex
import sys
import textwrap

FIGURES = (
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "logic"),
    ("macro_power_mw", "macros"),
)
TOLERANCE = 0.005
FULL_RATE = 0.99
GROUPS = 25

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_INPUTS = {"A", "CLK"}

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TAP = re.compile(r"tap", re.IGNORECASE)
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"^RM_")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|early_)")
RESET_TREE_NAME = re.compile(r"^\w+_reset_tree_\w+$")
REPAIR_NAME = re.compile(
    r"^(_\d+_|(rebuffer|wire|fanout|load_slew|hold|remap|split|max_cap|max_length|port_buffer|input|output)\d+"
    r"|scan_enable_\w+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
INDEX = re.compile(r"\[\d+\]")

ANTENNA_ROW = "antenna diodes"
FILL_ROW = "fill and decap"
TAP_ROW = "tap cells"
PORTS_ROW = "ports"
SPARE_ROW = "spares"
TIE_ROW = "tie cells"
RESET_TREE_ROW = "reset trees"


def fail(message):
    sys.exit(f"power_table: {message}")


def clock_row(port):
    return f"clock tree {port}"


# Netlist

class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.readers = collections.defaultdict(list)


def port_bits(declaration):
    match = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", declaration)
    if not match:
        return None, []
    direction, high, low, name = match.groups()
    if high is None:
        return direction, [name]
    step = 1 if int(high) >= int(low) else -1
    return direction, [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]


def net_list(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(expression)
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        text = source.read()
    netlist = Netlist()

    header_end = text.find(");")
    if not text.lstrip().startswith("module") or header_end < 0:
        fail(f"{path}: no module header")
    instance = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    assigned = set()
    ended = False
    for statement in text[header_end + 2:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement == "endmodule":
            ended = True
            break
        keyword = statement.split(None, 1)[0]
        if keyword == "wire":
            continue
        if keyword in ("input", "output"):
            direction, bits = port_bits(statement)
            if not bits:
                fail(f"{path}: cannot parse '{statement[:80]}'")
            (netlist.inputs if direction == "input" else netlist.outputs).update(bits)
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\\\S+|\S+)", statement)
            if not match or match.group(1) not in netlist.outputs:
                fail(f"{path}: cannot parse '{statement[:80]}'")
            netlist.readers[match.group(2)].append((None, match.group(1)))
            assigned.add(match.group(1))
            continue

        match = instance.fullmatch(statement)
        if not match:
            fail(f"{path}: cannot parse '{statement[:80]}'")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        if name in netlist.cells:
            fail(f"{path}: instance {name} appears twice")
        pins = {}
        for pin, expression in connection.findall(body):
            try:
                pins[pin] = net_list(expression)
            except ValueError:
                fail(f"{path}: cannot parse pin {pin} of {name}")
        if not pins and body.strip():
            fail(f"{path}: cannot parse the pins of {name}")
        netlist.cells[name] = cell
        netlist.pins[name] = pins
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in netlist.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    netlist.drivers[net] = (name, pin)
                else:
                    netlist.readers[net].append((name, pin))
    if not ended:
        fail(f"{path}: no endmodule")

    # Port nets
    for port in netlist.inputs:
        if port in netlist.drivers:
            fail(f"{path}: input port {port} is driven inside the block")
        netlist.drivers[port] = (None, port)
    for port in netlist.outputs - assigned:
        netlist.readers[port].append((None, port))
    for net in netlist.readers:
        if net not in netlist.drivers:
            fail(f"{path}: net {net} is read but never driven")
    return netlist


# Run folders

def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            power[fields[0]] = (fields[1], total)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    """Rates in toggles per second of the ports and of every flop's CLK, D and SCD pins."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rates = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rates[name] = float(match.group(2))
            except ValueError:
                fail(f"{path}:{number}: unparsed rate '{match.group(2)}'")
    if not rates:
        fail(f"{path}: no activity")
    return rates


class Run:
    def __init__(self, label, folder):
        self.label = label
        self.folder = folder
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail(f"{report_path} is missing")
        with open(report_path) as report:
            content = json.load(report)
        self.name = content.get("name", "")
        figures = content.get("figures", {})
        missing = [key for key, _ in FIGURES if key not in figures]
        if missing:
            fail(f"{report_path}: no figure {', '.join(missing)}")
        self.figures = {key: float(figures[key]) for key, _ in FIGURES}
        self.span_ns = float(figures["workload_ns"]) if "workload_ns" in figures else None
        self.power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.rates = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        if "clk_core" not in self.rates or self.rates["clk_core"] <= 0:
            fail(f"{folder}: no activity on clk_core")

    def rate(self, name):
        if name not in self.rates:
            fail(f"{self.folder}: no activity for {name}")
        return self.rates[name]


# Attribution

class Attribution:
    def __init__(self, netlist):
        self.netlist = netlist
        self.row = {}
        self.clock_gates = set()
        self.trace = {}
        self.units = set()
        self.methods = collections.Counter()
        connected = []
        for name, cell in netlist.cells.items():
            row = self.fixed_row(name, cell)
            if row is None:
                connected.append(name)
            else:
                self.row[name] = row
        self.by_connectivity(connected)

    def fixed_row(self, name, cell):
        if FILL.match(cell):
            return FILL_ROW
        if name.startswith("spare_"):
            return SPARE_ROW
        if ANTENNA.match(cell):
            return ANTENNA_ROW
        if TIE.match(cell):
            return TIE_ROW
        if TAP.search(cell):
            return TAP_ROW
        if CLOCK_GATE.match(cell) and "." in name:
            self.clock_gates.add(name)
            return self.unit_of(name)
        if CLOCK_GATE.match(cell) or CLOCK_NAME.match(name):
            return clock_row(self.clock_root(name))
        if "." in name:
            if not (FLOP.match(cell) or MACRO.match(cell)):
                fail(f"logic cell {name} ({cell}) carries a hierarchical name")
            return self.unit_of(name)
        if REPAIR_NAME.match(name):
            return None
        if RESET_TREE_NAME.match(name):
            return RESET_TREE_ROW
        fail(f"cannot attribute instance {name} ({cell})")

    def unit_of(self, name):
        unit = name.split(".", 1)[0]
        self.units.add(unit)
        return unit

    def clock_root(self, name):
        return self.clock_path(name)[0]

    def clock_path(self, name):
        """The clock port behind an instance's clock input, and whether a clock gate stands between."""
        start = name
        path = []
        while name not in self.trace:
            path.append(name)
            if len(path) > 1000:
                fail(f"clock path through {name} does not end")
            pins = self.netlist.pins[name]
            inputs = [pin for pin in pins if pin in CLOCK_INPUTS]
            if len(inputs) != 1 or len(pins[inputs[0]]) != 1:
                fail(f"cannot trace the clock of {name} ({self.netlist.cells[name]})")
            driver, pin = self.netlist.drivers[pins[inputs[0]][0]]
            if driver is None:
                self.trace[name] = (pin, False)
                break
            cell = self.netlist.cells[driver]
            if not (CLOCK_GATE.match(cell) or CLOCK_NAME.match(driver)):
                fail(f"clock of {name} comes from {driver} ({cell}), neither a clock buffer nor a gate")
            name = driver
        upstream = name
        for step in reversed(path):
            if step not in self.trace:
                root, gated = self.trace[upstream]
                self.trace[step] = (root, gated or self.is_gate(upstream))
            upstream = step
        return self.trace[start]

    def is_gate(self, name):
        return bool(CLOCK_GATE.match(self.netlist.cells[name]))

    def flop_clock(self, name):
        nets = self.netlist.pins[name].get("CLK", [])
        if len(nets) != 1:
            fail(f"flop {name} has no clock net")
        driver, pin = self.netlist.drivers[nets[0]]
        if driver is None:
            return pin, False
        root, gated = self.clock_path(driver)
        return root, gated or self.is_gate(driver)

    def by_connectivity(self, connected):
        netlist = self.netlist
        members = set(connected)

        # Endpoints, numbered unit by unit
        endpoints = sorted((row, name) for name, row in self.row.items()
                           if row in self.units and not TIE.match(netlist.cells[name]))
        bit = {name: index for index, (_, name) in enumerate(endpoints)}
        ranges = {}
        for index, (unit, _) in enumerate(endpoints):
            low, _ = ranges.get(unit, (index, 0))
            ranges[unit] = (low, index + 1 - low)

        successors, predecessors = {}, {}
        forward, backward = {}, {}
        for name in connected:
            after, mask = [], 0
            for pin, nets in netlist.pins[name].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for reader, _ in netlist.readers.get(net, []):
                        if reader in members:
                            after.append(reader)
                        elif reader in bit:
                            mask |= 1 << bit[reader]
            successors[name] = after
            forward[name] = mask
            before, mask = [], 0
            for pin, nets in netlist.pins[name].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    driver, _ = netlist.drivers[net]
                    if driver in members:
                        before.append(driver)
                    elif driver in bit:
                        mask |= 1 << bit[driver]
            predecessors[name] = before
            backward[name] = mask

        order = topological_order(connected, successors)
        for name in reversed(order):
            for after in successors[name]:
                forward[name] |= forward[after]
        for name in order:
            for before in predecessors[name]:
                backward[name] |= backward[before]

        # A cell goes to the unit that holds most of the registers, clock gates and macros in its forward
        # cone, ties to the first unit by name. With no such endpoint ahead it takes the majority of its
        # backward cone, and with neither it goes to the ports.
        for name in connected:
            unit = majority(forward[name], ranges)
            method = "forward"
            if unit is None:
                unit = majority(backward[name], ranges)
                method = "backward"
            if unit is None:
                if not self.reaches_ports(name, successors, predecessors):
                    fail(f"cannot attribute instance {name}: it reaches no register, macro or port")
                unit = PORTS_ROW
                method = "ports"
            self.row[name] = unit
            self.methods[method] += 1

    def reaches_ports(self, start, successors, predecessors):
        seen, stack = {start}, [start]
        while stack:
            name = stack.pop()
            for nets in self.netlist.pins[name].values():
                for net in nets:
                    if net in self.netlist.inputs or net in self.netlist.outputs:
                        return True
            for other in successors[name] + predecessors[name]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        return False


def topological_order(nodes, successors):
    state = dict.fromkeys(nodes, 0)
    order = []
    for start in nodes:
        if state[start]:
            continue
        state[start] = 1
        stack = [(start, iter(successors[start]))]
        while stack:
            name, pending = stack[-1]
            for after in pending:
                if state[after] == 1:
                    fail(f"combinational loop through {after}")
                if state[after] == 0:
                    state[after] = 1
                    stack.append((after, iter(successors[after])))
                    break
            else:
                state[name] = 2
                order.append(name)
                stack.pop()
    order.reverse()
    return order


def majority(mask, ranges):
    if not mask:
        return None
    best, best_count = None, 0
    for unit in sorted(ranges):
        low, width = ranges[unit]
        count = ((mask >> low) & ((1 << width) - 1)).bit_count()
        if count > best_count:
            best, best_count = unit, count
    return best


# Tables

def number(value, digits=3):
    return f"{value:.{digits}f}"


def table(header, rows, note=None):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(name).ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()
    if note:
        print(textwrap.fill(note, 100))
        print()


def heading(text, mark):
    print(text)
    print(mark * len(text))
    print()


def group_name(name):
    register = name.split("$", 1)[0]
    scope, _, leaf = register.rpartition(".")
    scope = INDEX.sub("[*]", scope)
    leaf = TRAILING_INDEX.sub("", leaf)
    return f"{scope}.{leaf}" if scope else leaf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off run folder with its power check, the first one ranks the tables")
    parser.add_argument("--netlist", help="the netlist that the runs measured, by default the first run's "
                        "layout/final.v")
    args = parser.parse_args()

    runs = []
    for argument in args.run:
        label, separator, folder = argument.partition("=")
        if not separator or not label or not folder:
            fail(f"--run takes LABEL=FOLDER, not '{argument}'")
        runs.append(Run(label, folder.rstrip("/")))
    if len({run.label for run in runs}) != len(runs):
        fail("two runs carry the same label")

    if not args.netlist:
        args.netlist = os.path.join(runs[0].folder, "layout", "final.v")
    netlist = read_netlist(args.netlist)
    attribution = Attribution(netlist)
    rows = attribution.row

    # Every instance of the netlist, and only fill cells beside them
    for run in runs:
        missing = [name for name in netlist.cells if name not in run.power]
        if missing:
            fail(f"{run.folder}: {len(missing)} instances of the netlist have no power, {missing[0]} first")
        for name, (cell, _) in run.power.items():
            if name in netlist.cells:
                if netlist.cells[name] != cell:
                    fail(f"{run.folder}: {name} is {cell}, the netlist has {netlist.cells[name]}")
            elif FILL.match(cell):
                rows[name] = FILL_ROW
            elif TAP.search(cell):
                rows[name] = TAP_ROW
            else:
                fail(f"{run.folder}: instance {name} ({cell}) is not in {args.netlist}")

    first = runs[0]
    print(".. Generated by flow/power_table.py: python3 " + " ".join(shlex.quote(word) for word in sys.argv))
    print()
    title = f"Power of {first.name or first.label} by unit"
    heading(title, "=")

    heading("Runs", "-")
    table(["run", "folder", "clk_core MHz", "span, us", "power, mW"],
          [[run.label, f"``{run.folder}``", number(run.rates["clk_core"] / 2e6, 1),
            number(run.span_ns / 1e3, 1) if run.span_ns else "", number(run.figures["power_mw"])]
           for run in runs])

    heading("By kind", "-")
    table(["kind, mW"] + [run.label for run in runs],
          [[text] + [number(run.figures[key]) for run in runs] for key, text in FIGURES])

    # By unit
    cells = collections.Counter()
    gates = collections.Counter()
    power = {run.label: collections.Counter() for run in runs}
    gate_power = {run.label: collections.Counter() for run in runs}
    for name, (cell, _) in first.power.items():
        cells[rows[name]] += 1
        if name in attribution.clock_gates:
            gates[rows[name]] += 1
    for run in runs:
        for name, (_, total) in run.power.items():
            power[run.label][rows[name]] += total * 1e3
            if name in attribution.clock_gates:
                gate_power[run.label][rows[name]] += total * 1e3

    special = [clock_row(port) for port in sorted({root for root, _ in attribution.trace.values()})]
    special += [PORTS_ROW, SPARE_ROW, TIE_ROW, ANTENNA_ROW, FILL_ROW, TAP_ROW]
    units = sorted((row for row in cells if row not in special), key=lambda row: -power[first.label][row])
    unknown = [row for row in cells if row not in units and row not in special]
    if unknown:
        fail(f"rows without a place in the table: {unknown}")
    header = ["unit", "cells", "clock gates"]
    for run in runs:
        header += [f"{run.label} mW", f"{run.label} gates mW", f"{run.label} %"]
    body = []
    for row in units + [row for row in special if cells[row]]:
        line = [row, cells[row], gates[row] or ""]
        for run in runs:
            line += [number(power[run.label][row]),
                     number(gate_power[run.label][row]) if gates[row] else "",
                     number(100 * power[run.label][row] / run.figures["power_mw"], 1)]
        body.append(line)
    summed = ["sum of rows", sum(cells.values()), sum(gates.values())]
    reported = ["report's power_mw", "", ""]
    for run in runs:
        total = sum(power[run.label].values())
        if abs(total - run.figures["power_mw"]) > TOLERANCE * run.figures["power_mw"]:
            fail(f"{run.folder}: rows sum to {total:.3f} mW, the report gives {run.figures['power_mw']:.3f} mW")
        summed += [number(total), number(sum(gate_power[run.label].values())), ""]
        reported += [number(run.figures["power_mw"]), "", ""]
    heading("By unit", "-")
    table(header, body + [summed, reported],
          "A clock gate of a unit counts in its unit's row and again in its gates column. Cells without a "
          "unit in their name (logic and the router's buffers) take the unit that holds most of the "
          "registers, clock gates and macros in their forward cone. Those with none ahead take the "
          "majority of their backward cone, and the rest go to the ports row. Of these "
          f"{sum(attribution.methods.values())} cells, {attribution.methods['forward']} went by their "
          f"forward cone, {attribution.methods['backward']} by their backward cone and "
          f"{attribution.methods['ports']} to the ports. The clock tree rows hold the clock buffers and "
          "the clock gates outside the units, each by the clock port that it traces back to. The reset trees row "
          "holds the buffers of the balanced reset trees, where the layout has them.")

    # Registers by clock activity
    flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell)]
    flop_clock = {name: attribution.flop_clock(name) for name in flops}
    heading("Registers by clock activity", "-")
    for run in runs:
        full = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        gated = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name in flops:
            root, behind_gate = flop_clock[name]
            share = run.rate(f"{name}.CLK") / run.rate(root)
            data_rate = run.rate(f"{name}.D") / 1e6
            total = run.power[name][1] * 1e3
            if share >= FULL_RATE:
                entry = full[rows[name]]
                entry[0] += 1
                entry[1] += 0 if behind_gate else 1
                entry[2] += total
                entry[3] += data_rate
            else:
                entry = gated[rows[name]]
                entry[0] += 1
                entry[1] += share
                entry[2] += total
                entry[3] += data_rate
                entry[4] += run.rate(f"{name}.SCD") / 1e6
        order = sorted(set(full) | set(gated), key=lambda row: -(full[row][2] + gated[row][2]))
        body = []
        for row in order + ["all"]:
            if row == "all":
                ahead = [sum(full[other][column] for other in order) for column in range(4)]
                behind = [sum(gated[other][column] for other in order) for column in range(5)]
            else:
                ahead, behind = full[row], gated[row]
            clock_share = f"{100 * behind[1] / behind[0]:.1f}" if behind[0] else ""
            body.append([row, ahead[0], ahead[1], number(ahead[2]), number(ahead[3], 1),
                         behind[0], clock_share, number(behind[2]), number(behind[3], 1), number(behind[4], 1)])
        print(f"**{run.label}** (``{run.folder}``)")
        print()
        table(["unit", "full rate", "no gate", "mW", "D Mtoggle/s",
               "gated", "clock %", "mW", "D Mtoggle/s", "SCD Mtoggle/s"], body)
    print(textwrap.fill(
          f"A flop counts at full rate when its CLK pin toggles at {FULL_RATE:.0%} or more of the rate of the "
          "clock port it traces back to, and as gated otherwise. The no gate column counts the full-rate "
          "flops with no clock gate in their clock path, and the clock % column gives the gated flops' mean "
          "clock rate as a share of the port's. The toggle rates are summed over the flops. A gated flop's "
          "power is not split between the cycles when its clock runs and those when it is stopped, so the "
          "summed D and SCD rates only show how much data still reaches the gated flops. The master latch "
          "of a rising-edge flop is transparent while the gate holds the clock low, and every toggle on D "
          "or SCD then draws internal power in the flop although it is never captured.", 100))
    print()

    # Largest register groups
    groups = collections.defaultdict(list)
    for name in flops:
        if rows[name] != SPARE_ROW:
            groups[group_name(name)].append(name)
    core_rate = first.rate("clk_core")
    ranked = sorted(groups, key=lambda group: -sum(first.power[name][1] for name in groups[group]))
    body = []
    for group in ranked[:GROUPS]:
        members = groups[group]
        line = [f"``{group}``", len(members)]
        for run in runs:
            line.append(number(sum(run.power[name][1] for name in members) * 1e3))
        clock = sum(first.rate(f"{name}.CLK") for name in members) / len(members) / core_rate
        data = sum(first.rate(f"{name}.D") for name in members) / len(members) / (core_rate / 2)
        line += [number(clock, 3), number(data, 4)]
        body.append(line)
    heading(f"Largest register groups in {first.label}", "-")
    table(["register group", "bits"] + [f"{run.label} mW" for run in runs] + ["CLK / clk_core", "D per cycle"],
          body,
          f"A group is a register with its bit indices removed, and every index of a generate scope shown as "
          f"[*]. The activities are means over the group's bits in {first.label}: CLK as a share of "
          f"clk_core's toggle rate, and D as toggles per clk_core cycle.")


if __name__ == "__main__":
    main()
