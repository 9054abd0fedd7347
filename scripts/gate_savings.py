#!/usr/bin/env python3
"""Power saved by each clock gate family, a gated sign-off run against one before gating."""

import argparse
import json
import os
import re
import sys

from power_breakdown import (InputError, kind_of, read_activity, read_figures, read_instances,
                             read_netlist, register_name, section, table)


class Field:
    def __init__(self, name, width, before):
        self.name = name
        self.width = width
        self.before = before


class Family:
    def __init__(self, scope, gates, fields):
        self.scope = scope
        self.key = scope.rsplit(".", 1)[1]
        self.gates = gates
        self.fields = fields

    def gate(self, index):
        return f"{self.scope}[{index}].u_gate.u_icg"

    # Label, name in the gate's block, and the register bit before gating
    def bits(self, index):
        for field in self.fields:
            for bit in range(field.width):
                yield (f"{field.name}[{bit}]", f"{self.scope}[{index}].{field.name}[{bit}]",
                       f"{field.before(index)}[{bit}]")


# Register bits behind each gate. Before gating every one was a bit of a
# register array with its own load enable. Runs built before the gated
# registers moved into their gate's block still carry the array names on the
# gated side too, so those are accepted there as well.
WRITEOUT = "u_core.u_line_writeout"
MATCH = "u_core.u_combine_match"

FAMILIES = [
    Family(f"{WRITEOUT}.g_slot_request", 24, [
        Field("first_q", 5, lambda slot: f"{WRITEOUT}.slot_first_q[{slot}]"),
        Field("last_q", 5, lambda slot: f"{WRITEOUT}.slot_last_q[{slot}]"),
        Field("line_q", 24, lambda slot: f"{WRITEOUT}.slot_line_q[{slot}]"),
        Field("link_q", 24, lambda slot: f"{WRITEOUT}.slot_link_q[{slot}]"),
    ]),
    Family(f"{WRITEOUT}.g_slot_data", 24, [
        Field("data_q", 64, lambda slot: f"{WRITEOUT}.slot_data_q[{slot}]"),
    ]),
    Family("u_fifo.g_queue", 8, [
        Field("word_q", 64, lambda entry: f"u_fifo.queue[{entry}]"),
    ]),
    Family(f"{MATCH}.g_tag_group", 16, [
        Field(f"g_member[{member}].stored_q", 11,
              lambda group, member=member: f"{MATCH}.tag_bin_q[{4 * group + member}]")
        for member in range(4)
    ]),
]


def flop_rows(rows):
    flops = {}
    for instance, (cell, *_) in rows.items():
        if kind_of(cell, {}) != "flop":
            continue
        name = register_name(instance)
        flops.setdefault(name, []).append(instance)
    return flops


# Cells below a gate
def gated_cells(netlist, gate):
    net = netlist.pins[gate].get("GCLK")
    if net is None:
        raise InputError(f"{gate} has no GCLK net in the gated netlist")
    buffers, flops = [], []
    nets = [net]
    while nets:
        net = nets.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if cell.startswith("BUF") and pin == "A":
                buffers.append(instance)
                nets.extend(netlist.outputs[instance])
            elif kind_of(cell, netlist.pins[instance]) == "flop" and pin == "CLK":
                flops.append(instance)
            else:
                raise InputError(f"{gate} drives {instance}.{pin} ({cell}), neither a buffer nor a flop clock pin")
    return buffers, flops


# Enable timing report
TITLE = re.compile(r"^Clock gate enables at SS, clk_core at (\d+) ps")
PERIOD_PS = 800


def read_enables(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as handle:
        lines = handle.read().split("\n")
    match = TITLE.match(lines[0])
    if not match:
        raise InputError(f"{path}:1: not a gate enable report")
    if int(match.group(1)) != PERIOD_PS:
        raise InputError(f"{path}:1: clk_core at {match.group(1)} ps, the report must be at {PERIOD_PS} ps")
    enables = {}
    header = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if header is None:
            header = fields
            if header != ["gate", "group", "flops", "enable_ps", "data_ps"]:
                raise InputError(f"{path}:{number}: unexpected header")
            continue
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: {len(fields)} fields, 5 expected")
        try:
            enables[fields[0]] = (int(fields[2]), float(fields[3]))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed flop count or slack")
    if not enables:
        raise InputError(f"{path}: no gate")
    return enables


# The two runs must have seen the same workload at the same clock
PERIOD_TEXT = re.compile(r"runs clk_core at ([0-9.]+) ns")


def clock_period(path):
    with open(path) as handle:
        report = json.load(handle)
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "period/clk_core":
            match = PERIOD_TEXT.search(item.get("text", ""))
            if match:
                return float(match.group(1))
    raise InputError(f"{path}: no clk_core period in the power check")


def compare_runs(before_path, after_path):
    before = read_figures(before_path)
    after = read_figures(after_path)
    if before["workload_ns"] != after["workload_ns"]:
        raise InputError(f"the workload runs {before['workload_ns']} ns before gating and "
                         f"{after['workload_ns']} ns after, so their power does not compare")
    periods = clock_period(before_path), clock_period(after_path)
    if periods[0] != periods[1]:
        raise InputError(f"clk_core runs at {periods[0]} ns before gating and {periods[1]} ns after")
    return before, after, periods[0]


class Gate:
    def __init__(self, name, flops):
        self.name = name
        self.flops = flops
        self.duty = 0.0
        self.gate_power = 0.0
        self.buffers = 0
        self.buffer_power = 0.0
        self.flop_power = 0.0
        self.before_power = 0.0
        self.slack = None

    @property
    def after_power(self):
        return self.gate_power + self.buffer_power + self.flop_power


def measure_gate(family, index, netlist, after_rows, activity, before_flops, before_rows):
    gate = family.gate(index)
    buffers, flops = gated_cells(netlist, gate)
    behind = {register_name(flop): flop for flop in flops}
    if len(behind) != len(flops):
        raise InputError(f"{gate} clocks two flops of one register bit")

    found = set()
    before = []
    for label, gated_name, before_name in family.bits(index):
        flop = behind.get(gated_name) or behind.get(before_name)
        if flop is None:
            raise InputError(f"{gate}: bit {label} is not behind the gate in the gated netlist "
                             f"(neither {gated_name} nor {before_name})")
        found.add(flop)
        matches = before_flops.get(before_name, [])
        if len(matches) != 1:
            raise InputError(f"{gate}: bit {label} is {before_name} before gating, and the power table "
                             f"of that run has {len(matches)} flops of that name")
        before.extend(matches)
    extra = sorted(set(flops) - found)
    if extra:
        raise InputError(f"{gate} also clocks {len(extra)} flops that are not bits of its family, first {extra[0]}")

    result = Gate(gate, len(flops))
    for instance in [gate] + buffers + flops:
        row = after_rows.get(instance)
        if row is None:
            raise InputError(f"{instance} below {gate} has no row in the gated run's power table")
        if row[0] != netlist.cells[instance]:
            raise InputError(f"{instance} is {row[0]} in the gated run's power table and "
                             f"{netlist.cells[instance]} in the netlist")
    result.gate_power = after_rows[gate][4]
    result.buffers = len(buffers)
    result.buffer_power = sum(after_rows[instance][4] for instance in buffers)
    result.flop_power = sum(after_rows[instance][4] for instance in flops)
    result.before_power = sum(before_rows[instance][4] for instance in before)

    enable = f"{gate}.ENA"
    if enable not in activity:
        raise InputError(f"no activity for {enable} in the gated run")
    result.duty = activity[enable][1]
    return result


def find_families(netlist, selected):
    pattern = re.compile(r"^(.*)\[(\d+)\]\.u_gate\.u_icg$")
    present = {}
    for instance in netlist.cells:
        match = pattern.match(instance)
        if match:
            present.setdefault(match.group(1), set()).add(int(match.group(2)))
    for family in FAMILIES:
        indices = present.get(family.scope, set())
        if family.key in selected:
            if not indices:
                raise InputError(f"no gate of {family.scope} in the gated netlist, leave {family.key} out of "
                                 "the families for a run from before it was gated")
            if indices != set(range(family.gates)):
                missing = sorted(set(range(family.gates)) - indices)
                raise InputError(f"{family.scope} has {len(indices)} of its {family.gates} gates in the gated "
                                 f"netlist" + (f", {family.gate(missing[0])} missing" if missing else ""))
        elif indices:
            raise InputError(f"{len(indices)} gates of {family.scope} are in the gated netlist, "
                             f"but {family.key} is not among the families to report")


def milliwatts(value, digits=3):
    return f"{value * 1e3:.{digits}f}"


def microwatts_per_flop(value, flops):
    return f"{value * 1e6 / flops:.2f}"


def percent(value):
    return f"{100.0 * value:.3g}%"


def slack_text(value):
    return "-" if value is None else f"{value:+.1f}"


FAMILY_HEADERS = ["gate family", "gates", "flops", "duty mean", "duty sum", "gates (mW)", "buffers (mW)",
                  "flops (mW)", "after (mW)", "before (mW)", "saving (mW)", "per flop (uW)",
                  "worst enable (ps)"]


def family_lines(reported, with_slack):
    lines = []
    for family, gates in reported:
        if gates is None:
            lines.append([family.scope, "absent"] + ["-"] * (len(FAMILY_HEADERS) - 2))
            continue
        flops = sum(gate.flops for gate in gates)
        duties = [gate.duty for gate in gates]
        after = sum(gate.after_power for gate in gates)
        before = sum(gate.before_power for gate in gates)
        slack = min(gate.slack for gate in gates) if with_slack else None
        lines.append([family.scope, str(len(gates)), f"{flops:,}", percent(sum(duties) / len(duties)),
                      f"{sum(duties):.3f}", milliwatts(sum(gate.gate_power for gate in gates)),
                      milliwatts(sum(gate.buffer_power for gate in gates)),
                      milliwatts(sum(gate.flop_power for gate in gates)), milliwatts(after),
                      milliwatts(before), milliwatts(before - after), microwatts_per_flop(before - after, flops),
                      slack_text(slack)])
    measured = [gate for _, gates in reported if gates for gate in gates]
    if measured:
        flops = sum(gate.flops for gate in measured)
        after = sum(gate.after_power for gate in measured)
        before = sum(gate.before_power for gate in measured)
        lines.append(["total", str(len(measured)), f"{flops:,}", "-",
                      f"{sum(gate.duty for gate in measured):.3f}",
                      milliwatts(sum(gate.gate_power for gate in measured)),
                      milliwatts(sum(gate.buffer_power for gate in measured)),
                      milliwatts(sum(gate.flop_power for gate in measured)), milliwatts(after),
                      milliwatts(before), milliwatts(before - after), microwatts_per_flop(before - after, flops),
                      slack_text(min(gate.slack for gate in measured) if with_slack else None)])
    return lines


def gate_lines(reported):
    lines = []
    for _, gates in reported:
        for gate in gates or []:
            saving = gate.before_power - gate.after_power
            lines.append([gate.name, str(gate.flops), percent(gate.duty), milliwatts(gate.gate_power, 4),
                          str(gate.buffers), milliwatts(gate.buffer_power, 4), milliwatts(gate.flop_power, 4),
                          milliwatts(gate.after_power, 4), milliwatts(gate.before_power, 4),
                          milliwatts(saving, 4), microwatts_per_flop(saving, gate.flops), slack_text(gate.slack)])
    return lines


def whole_run_lines(before, after):
    lines = []
    for key, label in [(None, "standard-cell power"), ("clock_power_mw", "clock"),
                       ("sequential_power_mw", "sequential"), ("combinational_power_mw", "combinational"),
                       ("leakage_power_mw", "leakage"), ("power_mw", "total power")]:
        if key is None:
            old = before["power_mw"] - before["macro_power_mw"]
            new = after["power_mw"] - after["macro_power_mw"]
        else:
            old, new = before[key], after[key]
        lines.append([label, f"{old:.3f}", f"{new:.3f}", f"{old - new:+.3f}"])
    return lines


def build_report(args):
    selected = [key for key in args.families.split(",") if key]
    known = {family.key for family in FAMILIES}
    for key in selected:
        if key not in known:
            raise InputError(f"unknown gate family {key}, the families are {', '.join(sorted(known))}")

    before_figures, after_figures, period = compare_runs(os.path.join(args.before, "report.json"),
                                                         os.path.join(args.run, "report.json"))
    before_rows = read_instances(os.path.join(args.before, "power", "instances.tsv"))
    after_rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    netlist = read_netlist(args.netlist)
    find_families(netlist, selected)
    enables = read_enables(args.enables) if args.enables else None
    before_flops = flop_rows(before_rows)

    reported = []
    for family in FAMILIES:
        if family.key not in selected:
            reported.append((family, None))
            continue
        gates = []
        for index in range(family.gates):
            gate = measure_gate(family, index, netlist, after_rows, activity, before_flops, before_rows)
            if enables is not None:
                if gate.name not in enables:
                    raise InputError(f"{gate.name} has no row in {args.enables}")
                flops, slack = enables[gate.name]
                if flops != gate.flops:
                    raise InputError(f"{args.enables} gives {gate.name} {flops} flops and the netlist "
                                     f"{gate.flops}, so it comes from another layout")
                gate.slack = slack
            gates.append(gate)
        reported.append((family, gates))

    before_name = os.path.basename(os.path.normpath(args.before))
    after_name = os.path.basename(os.path.normpath(args.run))
    title = f"Clock gate savings of {after_name} against {before_name}"
    out = f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n"
    out += (f"The gated run is ``{os.path.abspath(args.run)}`` with the netlist "
            f"``{os.path.abspath(args.netlist)}``, and the run before gating is "
            f"``{os.path.abspath(args.before)}``. Both ran the bench's workload of "
            f"{after_figures['workload_ns']:,.0f} ns at TT with clk_core at {period} ns.\n")

    absent = [family.scope for family, gates in reported if gates is None]
    family_section = section("By gate family")
    family_table = table(FAMILY_HEADERS, family_lines(reported, enables is not None), "lrrrrrrrrrrrr")
    family_section += family_table
    family_section += (
        "\nThe power after gating is that of the gate cells, the gate buffers the tree stage put behind "
        "them and the flops they clock. The power before is that of the same register bits in the run "
        "before gating. The duty is the probability that a gate's ENA pin is high over the workload, and "
        "its sum over a family is the number of that family's gates open in an average cycle. Neither "
        "side counts the enable logic, the enable multiplexers that gating made redundant, or the clock "
        "tree above the flops and gates, so the whole-run figures below are the check on the total.\n")
    if enables is not None:
        family_section += (f"\nThe enable slack is the setup slack at the gate's ENA pin at SS with clk_core at "
                           f"{PERIOD_PS} ps, from ``{os.path.abspath(args.enables)}``.\n")
    if absent:
        family_section += (f"\nThe gated run has no gate of {', '.join(absent)}, so "
                           f"{'that family is' if len(absent) == 1 else 'those families are'} not compared.\n")
    out += family_section

    out += section("Whole run")
    out += table(["figure (mW)", before_name, after_name, "saving"], whole_run_lines(before_figures, after_figures),
                 "lrrr")

    out += section("By gate")
    out += table(["gate", "flops", "duty", "gate (mW)", "buffers", "buffers (mW)", "flops (mW)", "after (mW)",
                  "before (mW)", "saving (mW)", "per flop (uW)", "enable (ps)"], gate_lines(reported),
                 "lrrrrrrrrrrr")
    return out, family_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off run before gating")
    parser.add_argument("run", help="gated sign-off run")
    parser.add_argument("netlist", help="final Verilog netlist of the gated run")
    parser.add_argument("--families", default=",".join(family.key for family in FAMILIES),
                        help="gate families present in the gated run, comma-separated (default: all)")
    parser.add_argument("--enables", help="gate enable report of the gated layout")
    parser.add_argument("--output", required=True, help="reStructuredText report")
    args = parser.parse_args()

    try:
        report, family_table = build_report(args)
    except InputError as error:
        sys.exit(f"gate_savings: error: {error}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(report)
    print(family_table, end="")
    print(f"gate_savings: wrote {args.output}")


if __name__ == "__main__":
    main()
