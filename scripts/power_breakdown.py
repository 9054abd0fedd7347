#!/usr/bin/env python3
"""Standard-cell power of a sign-off run by cell class, unit and register group."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# Kit pin roles
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
TIE_PREFIXES = ("TIEHI", "TIELO")

CLASSES = [
    ("clock", "clock buffers, inverters and muxes"),
    ("gate", "clock gates"),
    ("gated", "flops behind a clock gate"),
    ("free", "flops on a free clock"),
    ("data", "data gates"),
    ("hold", "hold-fix cells"),
    ("spare", "spare cells"),
    ("physical", "tap, fill and decap cells"),
    ("rest", "data buffers, inverters and ties"),
]

FIGURES = [
    ("power_mw", "total power", "mW"),
    ("macro_power_mw", "macro power", "mW"),
    (None, "standard-cell power", "mW"),
    ("clock_power_mw", "clock", "mW"),
    ("sequential_power_mw", "sequential", "mW"),
    ("combinational_power_mw", "combinational", "mW"),
    ("leakage_power_mw", "leakage", "mW"),
    ("internal_power_mw", "internal", "mW"),
    ("switching_power_mw", "switching", "mW"),
    ("workload_ns", "workload", "ns"),
]

CLASS_TOLERANCE = 0.001
TOP_GROUPS = 60


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path)


def is_macro(cell):
    return "_ASAP7_" not in cell


def is_physical(cell):
    return cell.startswith(PHYSICAL_PREFIXES)


# Sign-off figures
def read_figures(path):
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    values = {}
    for key, _, _ in FIGURES:
        if key is None:
            continue
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: no figure {key}")
        values[key] = float(value)
    values["name"] = report.get("name", os.path.basename(os.path.dirname(path)))
    return values


# Power table
def read_instances(path):
    rows = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}:1: header is not {' '.join(expected)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise InputError(f"{path}:{number}: {len(fields)} fields, {len(expected)} expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power value")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


# Switching activity
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_input(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or line.startswith("#"):
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity value")
            continue

        # The file ends with the loop that applies the table. It is skipped
        # only as one block with balanced braces and nothing but blank lines after it.
        if not line.startswith("foreach "):
            raise InputError(f"{path}:{number}: unparsed line")
        depth = 0
        end = number - 1
        while end < len(lines):
            depth += lines[end].count("{") - lines[end].count("}")
            end += 1
            if depth <= 0:
                break
        if depth != 0 or any(rest.strip() for rest in lines[end:]):
            raise InputError(f"{path}:{number}: unparsed block")
        break
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Netlist
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+)
  | (?P<symbol>[().,;{}\[\]:])
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.outputs = defaultdict(list)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)


def tokenize(path, text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: unparsed text")
    return tokens


def read_netlist(path):
    with open_input(path) as handle:
        text = handle.read()
    tokens = tokenize(path, text)
    netlist = Netlist()

    def where(index):
        offset = tokens[min(index, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def expect(index, value):
        if index >= len(tokens) or tokens[index][1] != value:
            raise InputError(f"{where(index)}: expected '{value}'")
        return index + 1

    def name_at(index):
        if index >= len(tokens) or tokens[index][0] != "name":
            raise InputError(f"{where(index)}: expected a name")
        return tokens[index][1], index + 1

    def number_at(index):
        if index >= len(tokens) or tokens[index][0] != "number" or not tokens[index][1].isdigit():
            raise InputError(f"{where(index)}: expected a number")
        return int(tokens[index][1]), index + 1

    def parse_range(index):
        if tokens[index][1] != "[":
            return None, index
        high, index = number_at(index + 1)
        index = expect(index, ":")
        low, index = number_at(index)
        index = expect(index, "]")
        return (high, low), index

    def bits(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    # Bits of a connection, most significant first, with None for a constant
    def parse_expression(index):
        kind, value, _ = tokens[index]
        if value == "{":
            index += 1
            result = []
            while True:
                part, index = parse_expression(index)
                result.extend(part)
                if tokens[index][1] == ",":
                    index += 1
                    continue
                return result, expect(index, "}")
        if kind == "number":
            if "'" in value:
                return [None] * int(value.split("'")[0]), index + 1
            raise InputError(f"{where(index)}: unsized constant")
        name, index = name_at(index)
        if tokens[index][1] == "[":
            first, index = number_at(index + 1)
            if tokens[index][1] == ":":
                last, index = number_at(index + 1)
                index = expect(index, "]")
                return [f"{name}[{bit}]" for bit in bits(first, last)], index
            index = expect(index, "]")
            return [f"{name}[{first}]"], index
        if name in netlist.buses:
            return [f"{name}[{bit}]" for bit in bits(*netlist.buses[name])], index
        return [name], index

    def parse_instance(index):
        cell, index = name_at(index)
        instance, index = name_at(index)
        if instance in netlist.cells:
            raise InputError(f"{where(index)}: instance {instance} twice")
        netlist.cells[instance] = cell
        index = expect(index, "(")
        while tokens[index][1] != ")":
            index = expect(index, ".")
            pin, index = name_at(index)
            index = expect(index, "(")
            nets = []
            if tokens[index][1] != ")":
                nets, index = parse_expression(index)
            index = expect(index, ")")
            names = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            for pin_name, net in zip(names, nets):
                if net is None:
                    continue
                netlist.pins[instance][pin_name] = net
                if pin in OUTPUT_PINS:
                    if net in netlist.drivers:
                        raise InputError(f"{where(index)}: net {net} has a second driver, {instance}")
                    netlist.drivers[net] = instance
                    netlist.outputs[instance].append(net)
                else:
                    netlist.loads[net].append((instance, pin_name))
            if tokens[index][1] == ",":
                index += 1
        index = expect(index, ")")
        return expect(index, ";")

    index = 0
    modules = 0
    while index < len(tokens):
        keyword = tokens[index][1]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{where(index)}: more than one module, the netlist must be flat")
            _, index = name_at(index + 1)
            while index < len(tokens) and tokens[index][1] != ";":
                index += 1
            index = expect(index, ";")
        elif keyword == "endmodule":
            index += 1
        elif keyword in ("input", "output", "inout", "wire"):
            span, index = parse_range(index + 1)
            while True:
                name, index = name_at(index)
                if span:
                    netlist.buses[name] = span
                if keyword != "wire":
                    netlist.ports[name] = keyword
                if tokens[index][1] != ",":
                    break
                index += 1
            index = expect(index, ";")
        elif tokens[index][0] == "name" and index + 2 < len(tokens) and tokens[index + 2][1] == "(":
            index = parse_instance(index)
        else:
            raise InputError(f"{where(index)}: unparsed statement at '{keyword}'")
    if not netlist.cells:
        raise InputError(f"{path}: no instance")

    # A net with loads and no driver means an output pin of unknown name
    for net, loads in netlist.loads.items():
        if net not in netlist.drivers and netlist.ports.get(net.split("[")[0]) != "input":
            instance, pin = loads[0]
            raise InputError(f"{path}: net {net} at {instance}.{pin} has no driver")
    return netlist


# Placed components
def read_components(path):
    components = {}
    with open_input(path) as handle:
        count = None
        statement = ""
        for number, line in enumerate(handle, start=1):
            if count is None:
                if line.startswith("COMPONENTS "):
                    fields = line.split()
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed COMPONENTS line")
                    count = int(fields[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise InputError(f"{path}:{number}: unparsed component")
            components[unescape(fields[1])] = fields[2]
    if count is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != count:
        raise InputError(f"{path}: {len(components)} components read, {count} declared")
    return components


# Clock networks
class ClockTrace:
    def __init__(self):
        self.flop_gates = defaultdict(lambda: defaultdict(set))
        self.gate_roots = defaultdict(set)
        self.macro_pins = defaultdict(set)
        self.children = defaultdict(set)
        self.passing = set()
        self.network = set()


def kind_of(cell, pins):
    if is_macro(cell):
        return "macro"
    if is_physical(cell):
        return "physical"
    if cell.startswith(TIE_PREFIXES):
        return "tie"
    if "GCLK" in pins or cell.startswith("ICG"):
        return "gate"
    if "CLK" in pins or cell.startswith(SEQUENTIAL_PREFIXES):
        return "flop"
    return "logic"


def trace_clocks(netlist, clocks):
    trace = ClockTrace()
    for root in clocks:
        if root not in netlist.ports or netlist.ports[root] != "input":
            raise InputError(f"clock {root} is not an input port of the netlist")
        visited = set()
        stack = [(root, None, None)]
        while stack:
            net, gate, parent = stack.pop()
            if (net, gate) in visited:
                continue
            visited.add((net, gate))
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance]
                kind = kind_of(cell, netlist.pins[instance])
                if kind == "flop" and pin == "CLK":
                    trace.flop_gates[instance][root].add(gate)
                    trace.children[parent].add(instance)
                elif kind == "gate" and pin == "CLK":
                    trace.gate_roots[instance].add(root)
                    trace.children[parent].add(instance)
                    stack.extend((output, instance, instance) for output in netlist.outputs[instance])
                elif kind == "macro" and pin.split("[")[0] in MACRO_CLOCK_PINS:
                    trace.macro_pins[instance].add(root)
                    trace.children[parent].add(instance)
                elif kind == "logic":
                    trace.passing.add(instance)
                    trace.children[parent].add(instance)
                    stack.extend((output, gate, instance) for output in netlist.outputs[instance])

    # A cell that reaches no flop, gate or macro clock pin takes the clock as
    # data and stays off the clock network.
    reach = {}
    sinks = set(trace.flop_gates) | set(trace.gate_roots) | set(trace.macro_pins)
    for start in trace.passing:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            node, done = stack.pop()
            if done:
                reach[node] = any(child in sinks or reach.get(child) for child in trace.children[node])
                continue
            if node in reach:
                continue
            reach[node] = False
            stack.append((node, True))
            stack.extend((child, False) for child in trace.children[node] if child in trace.passing and child not in reach)
    trace.network = {node for node, reaches in reach.items() if reaches}
    return trace


def flop_clock(trace, instance, clocks):
    gates_by_root = trace.flop_gates[instance]
    for root in clocks:
        if root in gates_by_root:
            gates = gates_by_root[root]
            if len(gates) > 1:
                raise InputError(f"flop {instance} is clocked through {len(gates)} different gates from {root}")
            return root, next(iter(gates))
    return None, None


# Names
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold.*)$")


def register_name(instance):
    return SYNTHESIS_SUFFIX.sub("", instance)


def group_of(instance):
    return re.sub(r"\[\d+\]", "[]", register_name(instance))


def unit_of(instance):
    scopes = register_name(instance).split(".")[:-1]
    if not scopes:
        return "(top level)"
    return re.sub(r"\[\d+\]", "[]", ".".join(scopes[:2]))


# Spare cells that an ECO has put to use
def spares_in_use(netlist, trace):
    spares = {instance for instance in netlist.cells if instance.startswith("spare_")}
    used = {instance for instance in spares if instance in trace.flop_gates}
    changed = True
    while changed:
        changed = False
        for instance in spares - used:
            for net in netlist.outputs[instance]:
                if any(load not in spares or load in used for load, _ in netlist.loads.get(net, [])):
                    used.add(instance)
                    changed = True
                    break
    return used


# Classes
def classify(rows, netlist, components, trace, clocks):
    classes = {}
    used_spares = spares_in_use(netlist, trace)
    flops = {}
    for instance, (cell, *_) in rows.items():
        if instance not in components:
            raise InputError(f"{instance} of the power table is not placed in the DEF")
        if components[instance] != cell:
            raise InputError(f"{instance} is {cell} in the power table and {components[instance]} in the DEF")
        if instance not in netlist.cells:
            if is_physical(cell):
                classes[instance] = "physical"
                continue
            raise InputError(f"{instance} of the power table is not in the netlist")
        if netlist.cells[instance] != cell:
            raise InputError(f"{instance} is {cell} in the power table and {netlist.cells[instance]} in the netlist")
        kind = kind_of(cell, netlist.pins[instance])
        if kind == "macro":
            classes[instance] = "macro"
        elif kind == "physical":
            classes[instance] = "physical"
        elif instance.startswith("spare_") and instance not in used_spares:
            classes[instance] = "spare"
        elif HOLD_NAME.match(instance):
            classes[instance] = "hold"
        elif kind == "gate":
            classes[instance] = "gate"
        elif kind == "flop":
            root, gate = flop_clock(trace, instance, clocks)
            if root is None:
                raise InputError(f"flop {instance} is reached from no clock port")
            flops[instance] = (root, gate)
            classes[instance] = "free" if gate is None else "gated"
        elif instance in trace.network:
            classes[instance] = "clock"
        elif kind == "tie" or cell.startswith(BUFFER_PREFIXES):
            classes[instance] = "rest"
        elif kind == "logic" and netlist.outputs[instance]:
            classes[instance] = "data"
        else:
            raise InputError(f"{instance} ({cell}) falls in no class")
    for instance in netlist.cells:
        if instance not in rows:
            raise InputError(f"{instance} of the netlist has no row in the power table")
    for instance in components:
        if instance not in rows:
            raise InputError(f"{instance} of the DEF has no row in the power table")
    return classes, flops, used_spares


# Units below each clock cell
def units_below(trace, classes):
    memo = {}

    def collect(start):
        stack = [(start, False)]
        while stack:
            node, done = stack.pop()
            if done:
                units = set()
                for child in trace.children[node]:
                    if classes.get(child) in ("gated", "free", "macro"):
                        units.add(unit_of(child))
                    else:
                        units |= memo.get(child, set())
                memo[node] = units
                continue
            if node in memo:
                continue
            memo[node] = set()
            stack.append((node, True))
            stack.extend((child, False) for child in trace.children[node] if child not in memo)

    for node in list(trace.network) + list(trace.gate_roots):
        if node not in memo:
            collect(node)
    return memo


# Report writing
def table(headers, rows, align):
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, text in enumerate(row):
            parts.append(text.rjust(widths[column]) if align[column] == "r" else text.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    out = [rule, line(headers), rule]
    out.extend(line(row) for row in rows)
    out.append(rule)
    return "\n".join(out) + "\n"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def duty_text(duty):
    return "0%" if duty == 0 else f"{100.0 * duty:.3g}%"


def section(title):
    return f"\n{title}\n{'-' * len(title)}\n\n"


class Design:
    def __init__(self, args):
        self.clocks = args.clock
        self.figures = read_figures(os.path.join(args.run, "report.json"))
        self.rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        self.netlist = read_netlist(args.netlist)
        self.components = read_components(args.def_path or os.path.splitext(args.netlist)[0] + ".def")
        self.trace = trace_clocks(self.netlist, self.clocks)
        self.classes, self.flops, self.used_spares = classify(
            self.rows, self.netlist, self.components, self.trace, self.clocks)
        self.standard = (self.figures["power_mw"] - self.figures["macro_power_mw"]) * 1e-3

    def activity_of(self, pin):
        if pin not in self.activity:
            raise InputError(f"no activity for {pin}")
        return self.activity[pin]

    def power(self, instance):
        return self.rows[instance][4]


def figures_section(design, class_sum):
    rows = design.rows.values()
    summed = {
        "power_mw": sum(row[4] for row in rows),
        "macro_power_mw": sum(design.power(name) for name, key in design.classes.items() if key == "macro"),
        None: class_sum,
        "internal_power_mw": sum(row[1] for row in rows),
        "switching_power_mw": sum(row[2] for row in rows),
        "leakage_power_mw": sum(row[3] for row in rows),
    }
    lines = []
    for key, label, unit in FIGURES:
        value = design.standard * 1e3 if key is None else design.figures[key]
        name = "power_mw - macro_power_mw" if key is None else key
        lines.append([label, name, f"{value:,.3f}", unit, milliwatts(summed[key]) if key in summed else "-"])
    out = section("Sign-off figures")
    out += table(["figure", "report.json", "value", "unit", "instances.tsv (mW)"], lines, "llrlr")
    out += "\nThe last column sums the power table over the same instances.\n"
    return out


def class_section(design, total, class_sum):
    standard = design.standard
    lines = []
    for key, label in CLASSES:
        count, internal, switching, leakage, power = total[key]
        lines.append([label, f"{count:,}", milliwatts(internal), milliwatts(switching),
                      milliwatts(leakage), milliwatts(power), percent(power, standard)])
    sums = [sum(total[key][column] for key, _ in CLASSES) for column in range(5)]
    lines.append(["total", f"{sums[0]:,}"] + [milliwatts(value) for value in sums[1:]]
                 + [percent(class_sum, standard)])
    difference = class_sum - standard
    out = section("By cell class")
    out += table(["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "power (mW)", "share"],
                 lines, "lrrrrrr")
    out += (f"\nThe classes sum to {class_sum * 1e3:.4f} mW against the sign-off figure of "
            f"{standard * 1e3:.4f} mW, a difference of {difference * 1e6:+.3f} uW "
            f"({100.0 * difference / standard:+.5f}%, at most {100.0 * CLASS_TOLERANCE:.1f}% is accepted).\n\n"
            f"Clock cells are found by tracing the netlist from the ports {', '.join(design.clocks)} through "
            "any combinational cell to the clock pins of flops, clock gates and macros. A cell that takes a "
            "clock but reaches none of those pins is not a clock cell. The clock of a flop is the first of "
            "those ports that reaches it, and the flop is behind a clock gate when a gate lies on that path. "
            "Data gates are the combinational cells off the clock networks other than buffers and inverters. "
            f"Spare cells that an ECO has put to use ({len(design.used_spares)} here) count in the class of "
            "their function.\n")
    return out


def unit_section(design):
    below = units_below(design.trace, design.classes)
    units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for instance, (root, gate) in design.flops.items():
        entry = units[unit_of(instance)]
        entry[1 if gate else 0] += 1
        entry[2] += design.power(instance)
    shared = [0.0, 0.0]
    for instance, key in design.classes.items():
        if key not in ("clock", "gate"):
            continue
        owners = below.get(instance, set())
        column = 0 if key == "clock" else 1
        if len(owners) == 1:
            units[next(iter(owners))][3 + column] += design.power(instance)
        else:
            shared[column] += design.power(instance)

    def line(name, free, gated, flop_power, clock_power, gate_power):
        power = flop_power + clock_power + gate_power
        counts = ["-", "-", "-"] if free is None else [f"{free + gated:,}", f"{gated:,}", f"{free:,}"]
        return [name, *counts, milliwatts(flop_power), milliwatts(clock_power), milliwatts(gate_power),
                milliwatts(power), percent(power, design.standard)]

    ordered = sorted(units.items(), key=lambda item: -sum(item[1][2:]))
    lines = [line(name, *entry) for name, entry in ordered]
    lines.append(line("shared clock cells", None, None, 0.0, *shared))
    sums = [sum(entry[column] for entry in units.values()) for column in range(5)]
    lines.append(line("total", sums[0], sums[1], sums[2], sums[3] + shared[0], sums[4] + shared[1]))
    out = section("By unit")
    out += table(["unit", "flops", "gated", "free", "flops (mW)", "clock buffers (mW)", "clock gates (mW)",
                  "total (mW)", "share"], lines, "lrrrrrrrr")
    out += ("\nA unit is the first two hierarchy levels of the register name, and macros count in the unit of "
            "their instance name. A clock buffer or gate belongs to a unit when every flop and macro clock pin "
            "below it is in that unit. The others are shared.\n")
    return out


def group_section(design):
    flops = design.flops
    gate_flops = defaultdict(set)
    groups = defaultdict(list)
    for instance, (root, gate) in flops.items():
        groups[group_of(instance)].append(instance)
        if gate:
            gate_flops[gate].add(instance)
    edge_rates = {root: design.activity_of(root)[0] / 2.0 for root in design.clocks}

    lines = []
    for name, members in groups.items():
        power = sum(design.power(instance) for instance in members)
        gated = [instance for instance in members if flops[instance][1]]
        free = [instance for instance in members if not flops[instance][1]]
        clock_names = sorted({flops[instance][0] for instance in members}, key=design.clocks.index)
        if gated:
            gates = {flops[instance][1] for instance in gated}
            own = all(group_of(member) == name for gate in gates for member in gate_flops[gate])
            enables = {gate: design.activity_of(f"{gate}.ENA")[1] for gate in gates}
            duty = sum(enables[flops[instance][1]] for instance in gated) / len(gated)
            basis = (f"ENA mean of {len(gates)} {'own' if own else 'shared'} gates, "
                     f"sum {sum(enables.values()):.3g}")
            if free:
                basis += f", {len(free)} free flops left out"
            state = "mixed" if free else "gated"
        else:
            duty = 0.0
            for instance in free:
                rate = edge_rates[flops[instance][0]]
                if rate <= 0:
                    raise InputError(f"clock {flops[instance][0]} of {instance} does not toggle")
                outputs = [pin for pin in ("Q", "QN") if f"{instance}.{pin}" in design.activity]
                if not outputs:
                    raise InputError(f"no activity for the outputs of {instance}")
                duty = max(duty, max(design.activity[f"{instance}.{pin}"][0] for pin in outputs) / rate)
            basis = "Q toggles per edge, lower bound"
            state = "free"
        lines.append((power, [name, f"{len(members):,}", state, ",".join(clock_names), milliwatts(power),
                              f"{power * 1e6 / len(members):.2f}", duty_text(duty), basis]))
    lines.sort(key=lambda item: -item[0])

    def summary(label, entries):
        power = sum(entry[0] for entry in entries)
        count = sum(len(groups[entry[1][0]]) for entry in entries)
        return [label, f"{count:,}", "-", "-", milliwatts(power), f"{power * 1e6 / count:.2f}", "-", "-"]

    shown = [line for _, line in lines[:TOP_GROUPS]]
    if len(lines) > TOP_GROUPS:
        shown.append(summary(f"other {len(lines) - TOP_GROUPS} groups", lines[TOP_GROUPS:]))
    shown.append(summary(f"total of {len(lines)} groups", lines))
    out = section("By register group")
    out += table(["register group", "flops", "clocking", "clock", "power (mW)", "per flop (uW)", "duty",
                  "duty basis"], shown, "lrllrrrl")
    out += ("\nA group is a register name with its bit indices removed, and its power is that of its flops "
            "alone. The duty of a gated group is the mean over its flops of the probability that their gate's "
            "ENA pin is high, and the sum over its gates is the number of gates open in an average cycle. "
            "The duty of a free group is a lower bound on how often its flops need the clock: the highest "
            "toggle rate of any of its Q or QN pins over the rising-edge rate of its clock, since an output "
            "changes at most once an edge.\n")
    return out


def build_report(args):
    design = Design(args)
    total = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage, power) in design.rows.items():
        entry = total[design.classes[instance]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
    class_sum = sum(total[key][4] for key, _ in CLASSES)
    if abs(class_sum - design.standard) > CLASS_TOLERANCE * design.standard:
        raise InputError(f"the classes sum to {class_sum * 1e3:.4f} mW and the sign-off figure is "
                         f"{design.standard * 1e3:.4f} mW")

    figures = design.figures
    title = f"Standard-cell power of {figures['name']}"
    out = f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n"
    out += (f"The figures come from the sign-off run ``{os.path.abspath(args.run)}`` at TT with the bench's "
            f"workload of {figures['workload_ns']:,.0f} ns, and the classes from the netlist "
            f"``{os.path.abspath(args.netlist)}``.\n")
    out += figures_section(design, class_sum)
    out += class_section(design, total, class_sum)
    out += unit_section(design)
    out += group_section(design)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("--def", dest="def_path", help="final DEF (default: beside the netlist)")
    parser.add_argument("--clock", action="append", required=True,
                        help="clock port, functional clocks first (repeat)")
    parser.add_argument("--output", required=True, help="reStructuredText report")
    args = parser.parse_args()

    try:
        report = build_report(args)
    except InputError as error:
        sys.exit(f"power_breakdown: error: {error}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(report)
    print(f"power_breakdown: wrote {args.output}")


if __name__ == "__main__":
    main()
