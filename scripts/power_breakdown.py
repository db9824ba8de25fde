#!/usr/bin/env python3
"""Power by group and by unit"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

from layout_reader import Layout, connectivity, is_physical, read_lefs

GROUPS = ("clock", "sequential", "combinational", "macro")
PARTS = ("internal", "switching", "leakage")
TOLERANCE_MW = 0.05

# Units by instance name, in order; the first rule that matches claims the instance.
# Layout-added cells come first because their names say who added them.
UNIT_RULES = (
    ("clock tree", r"^(clkbuf|clkload|clknet|cts)"),
    ("layout repair", r"^(rebuffer|hold|load_slew|remap|split|max_length|max_cap|wire)\d"),
    ("port buffers", r"^(input|output)\d+$"),
    ("SRAM clock gates", r"^(u_\w+[./])?u_(ev_bank\d|power_mem|proj_bank\d|coef_bank\d|twiddle_mem|report|fifo)[./]"
                         r"u_(gate|write_gate|read_gate)[./]u_cell$"),
    ("reset synchronizers", r"^u_(core|fab)_reset[./]"),
    ("sequencer and stall", r"^u_(sequencer|stall)[./]"),
    ("ingress", r"^u_ingress[./]"),
    ("beam squarers", r"^u_beam[./]u_arm_(west|south)[./]g_squarer\["),
    ("beam west arm", r"^u_beam[./]u_arm_west[./]"),
    ("beam south arm", r"^u_beam[./]u_arm_south[./]"),
    ("beam selection", r"^u_beam[./]u_select[./]"),
    ("beam rest", r"^u_beam[./]"),
    ("transform", r"^u_transform[./]"),
    ("coefficient selection", r"^u_select[./]"),
    ("packer", r"^u_packer[./]"),
    ("egress", r"^u_egress[./]"),
)

# Synthesis gates, inferred clock gates and ECO gates carry no unit in their names
ANONYMOUS = re.compile(r"^(_\d+_|clockgate\$_\d+|eco\d+_(cell|inv)\d+)$")

# Cells that a walk passes through on its way to a named instance
TRANSPARENT_UNITS = ("clock tree", "layout repair", "port buffers")

SEQUENTIAL = re.compile(r"^(A?S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"power-breakdown FAIL: {message}")
    sys.exit(1)


def read_table(path):
    """Power of every instance in watts, by part."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                fail(f"{path} line {number}: {len(fields)} fields in {line.rstrip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power that is not a number in {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: parts do not add up to the total in {line.rstrip()!r}")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def clock_cells(layout, masters, loads, pins_of, clock_ports):
    """Buffers and clock gates reached from the clock ports, and each clock net behind a gate."""
    cells = set()
    gated = {}
    nets = [(net, False) for net, pins in layout.nets.items()
            if any(instance == "PIN" and pin in clock_ports for instance, pin in pins)]
    if len(nets) != len(clock_ports):
        fail(f"found {len(nets)} nets for the clock ports {', '.join(clock_ports)}")
    while nets:
        net, behind_gate = nets.pop()
        gated[net] = behind_gate
        for instance, pin in loads.get(net, ()):
            master = layout.components[instance]
            is_gate = CLOCK_GATE.match(master) and pin == "CLK"
            if not (BUFFER.match(master) or is_gate) or instance in cells:
                continue
            cells.add(instance)
            for out_pin, out_net in pins_of[instance].items():
                if masters[master].directions.get(out_pin) == "OUTPUT":
                    nets.append((out_net, behind_gate or bool(is_gate)))
    return cells, gated


def unit_by_name(name, master, masters):
    if masters[master].block:
        return f"SRAM {name}"
    if is_physical(master):
        return "fill, taps and decaps"
    if master.startswith("TIE"):
        return "tie cells"
    if ANONYMOUS.match(name):
        return None
    for unit, pattern in UNIT_RULES:
        if re.match(pattern, name):
            return unit
    fail(f"no unit claims {name} ({master})")


def walk_shares(start, named, neighbours, shares):
    """Share of each named unit that an instance reaches, split evenly at every fan-out."""
    on_path = set()

    def visit(instance):
        stack = [(instance, iter(neighbours(instance)), defaultdict(float), 0)]
        on_path.add(instance)
        while stack:
            current, pending, total, count = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                on_path.discard(current)
                shares[current] = {unit: value / count for unit, value in total.items()} if count else {}
                if stack:
                    parent, parent_pending, parent_total, parent_count = stack[-1]
                    result = shares[current]
                    for unit, value in result.items():
                        parent_total[unit] += value
                    stack[-1] = (parent, parent_pending, parent_total, parent_count + (1 if result else 0))
                continue
            if step in named:
                total[named[step]] += 1.0
                stack[-1] = (current, pending, total, count + 1)
            elif step in shares:
                for unit, value in shares[step].items():
                    total[unit] += value
                stack[-1] = (current, pending, total, count + (1 if shares[step] else 0))
            elif step not in on_path:
                on_path.add(step)
                stack.append((step, iter(neighbours(step)), defaultdict(float), 0))

    if start not in shares:
        visit(start)
    return shares[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a power check, with report.json and power/")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--access", help="access counts of the workload run")
    parser.add_argument("--rst", help="write the tables here")
    args = parser.parse_args()
    clock_ports = args.clock or ["clk_core", "clk_fab"]

    # Read the check's figures and table
    print(f"power-breakdown: reading {args.run}/report.json and {args.run}/power/instances.tsv")
    try:
        figures = json.load(open(f"{args.run}/report.json"))["figures"]
        wanted = ["power_mw", "macro_power_mw", "workload_ns"] + [f"{name}_power_mw" for name in GROUPS + PARTS]
        figures = {name: float(figures[name]) for name in wanted}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.run}/report.json: {error!r}")
    rows = read_table(f"{args.run}/power/instances.tsv")
    charges = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]

    # Read the layout's instances and connections
    masters = read_lefs(args.lef)
    print(f"power-breakdown: reading {args.def_file}")
    layout = Layout(args.def_file, masters, with_nets=True)
    driver, loads, pins_of = connectivity(layout, masters)
    missing = sorted(set(rows) - set(layout.components))
    extra = sorted(name for name, master in layout.components.items()
                   if name not in rows and not is_physical(master))
    if missing or extra:
        fail(f"{len(missing)} table instances not in the layout, such as {missing[:3]}, "
             f"and {len(extra)} layout instances not in the table, such as {extra[:3]}")
    for name, (master, *_) in rows.items():
        if layout.components[name] != master:
            fail(f"{name} is {master} in the table and {layout.components[name]} in the layout")
        if master not in masters:
            fail(f"{name}: no LEF for {master}")

    # Put each instance in a group
    clocked, gated_nets = clock_cells(layout, masters, loads, pins_of, clock_ports)
    group_of = {}
    for name, (master, *_) in rows.items():
        if masters[master].block:
            group_of[name] = "macro"
        elif name in clocked:
            group_of[name] = "clock"
        elif SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"

    # Put each instance in a unit, by name or by the named cells it drives
    unit_of = {name: unit_by_name(name, rows[name][0], masters) for name in rows}
    # Macros, ties and fill cast no vote, and a walk stops at a macro as at a register.
    named = {name: unit for name, unit in unit_of.items()
             if unit and unit not in TRANSPARENT_UNITS and not unit.startswith("SRAM")
             and unit not in ("tie cells", "fill, taps and decaps")}

    def fanout(instance):
        if masters[layout.components[instance]].block:
            return
        for pin, net in pins_of[instance].items():
            if masters[layout.components[instance]].directions.get(pin) == "OUTPUT":
                for load, _ in loads.get(net, ()):
                    yield load

    def fanin(instance):
        if masters[layout.components[instance]].block:
            return
        for pin, net in pins_of[instance].items():
            if masters[layout.components[instance]].directions.get(pin) == "INPUT" and net in driver:
                yield driver[net][0]

    forward = {}
    backward = {}
    by_connection = defaultdict(int)
    order = [unit for unit, _ in UNIT_RULES]
    for name in rows:
        if unit_of[name] is not None:
            continue
        shares = walk_shares(name, named, fanout, forward)
        if not shares:
            shares = walk_shares(name, named, fanin, backward)
        if not shares:
            fail(f"no unit claims {name} ({rows[name][0]}): it reaches no named cell either way")
        unit_of[name] = max(shares, key=lambda unit: (shares[unit], -order.index(unit) if unit in order else 0))
        by_connection[unit_of[name]] += 1
    print(f"power-breakdown: {len(rows)} instances, {sum(by_connection.values())} of them placed by the cells they drive")

    # Split each clock-tree cell over the units that it clocks
    tree_by_unit = defaultdict(float)
    for name in rows:
        if unit_of[name] != "clock tree":
            continue
        shares = walk_shares(name, named, fanout, forward)
        total = 1e3 * sum(rows[name][1:])
        if not shares:
            tree_by_unit["SRAM clock pins"] += total
            continue
        weight = sum(shares.values())
        for unit, value in shares.items():
            tree_by_unit[unit] += total * value / weight

    # Count registers behind a clock gate and on an ungated leaf
    registers = defaultdict(lambda: defaultdict(float))
    for name, (master, internal, switching, leakage) in rows.items():
        if not SEQUENTIAL.match(master):
            continue
        net = pins_of[name].get("CLK")
        if net not in gated_nets:
            fail(f"register {name} has no clock from {', '.join(clock_ports)}")
        kind = "gated" if gated_nets[net] else "ungated"
        registers[unit_of[name]][kind] += 1
        registers[unit_of[name]][kind + " mW"] += 1e3 * (internal + switching + leakage)

    # Add up by group and unit, in milliwatts
    groups = defaultdict(lambda: defaultdict(float))
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, (master, internal, switching, leakage) in rows.items():
        total = 1e3 * (internal + switching + leakage)
        for table, key in ((groups, group_of[name]), (units, unit_of[name])):
            table[key]["internal"] += 1e3 * internal
            table[key]["switching"] += 1e3 * switching
            table[key]["leakage"] += 1e3 * leakage
            table[key]["total"] += total
        units[unit_of[name]][group_of[name]] += total
        counts[unit_of[name]] += 1

    # Compare the table with the check's own figures
    macros = [name for name in rows if group_of[name] == "macro"]
    charge = sum(float(charges[rows[name][0]]) for name in macros)
    table_macro = groups["macro"]["total"]
    for group in ("clock", "sequential", "combinational"):
        if abs(groups[group]["total"] - figures[f"{group}_power_mw"]) > TOLERANCE_MW:
            fail(f"{group} group {groups[group]['total']:.3f} mW from the table, "
                 f"{figures[group + '_power_mw']:.3f} mW in report.json")
    for part in PARTS:
        table_part = sum(groups[group][part] for group in GROUPS)
        if abs(table_part - figures[f"{part}_power_mw"]) > TOLERANCE_MW:
            fail(f"{part} {table_part:.3f} mW from the table, {figures[part + '_power_mw']:.3f} mW in report.json")
    print(f"power-breakdown: groups and parts of the table agree with report.json within {TOLERANCE_MW} mW")

    # Decide where the full-access charges stand
    print(f"power-breakdown: macro_power_mw {figures['macro_power_mw']:.2f}, the table's {len(macros)} macro rows "
          f"{table_macro:.2f}, their full-access charges {charge:.2f}")
    if abs(figures["macro_power_mw"] - (table_macro + charge)) <= TOLERANCE_MW:
        cells = figures["power_mw"] - figures["macro_power_mw"]
        print("power-breakdown: macro_power_mw holds the charges, so the cells' part is power_mw - macro_power_mw")
    elif abs(figures["macro_power_mw"] - table_macro) <= TOLERANCE_MW:
        cells = sum(groups[group]["total"] for group in ("clock", "sequential", "combinational"))
        charge = 0.0
        print("power-breakdown: macro_power_mw holds no charge, so the cells' part is the table's other rows")
    else:
        fail("macro_power_mw is neither the table's macro rows nor those rows with their charges")
    if abs(sum(units[unit]["total"] for unit in units) + charge - figures["power_mw"]) > TOLERANCE_MW:
        fail("the units and charges do not add up to power_mw")

    # Print the tables
    lines = []
    group_rows = [(group, groups[group]) for group in GROUPS]
    lines.append(("Power by group (mW)", ["group", "internal", "switching", "leakage", "total"],
                  [[group] + [f"{values[key]:.2f}" for key in PARTS + ("total",)] for group, values in group_rows]
                  + [["full-access charges", "", "", "", f"{charge:.2f}"],
                     ["power_mw", "", "", "", f"{figures['power_mw']:.2f}"]]))
    ranked = sorted(units, key=lambda unit: (unit.startswith("SRAM"), -units[unit]["total"]))
    unit_rows = []
    for unit in ranked:
        values = units[unit]
        unit_rows.append([unit, str(counts[unit]), str(by_connection.get(unit, 0))]
                         + [f"{values[key]:.3f}" for key in GROUPS + PARTS + ("total",)])
    lines.append(("Power by unit (mW)",
                  ["unit", "cells", "by fan-out", "clock", "sequential", "combinational", "macro",
                   "internal", "switching", "leakage", "total"], unit_rows))
    lines.append(("Clock tree by the units it clocks (mW, split by fan-out)", ["unit", "clock tree"],
                  [[unit, f"{value:.3f}"] for unit, value in sorted(tree_by_unit.items(), key=lambda item: -item[1])]))
    register_rows = []
    for unit in sorted(registers, key=lambda unit: -registers[unit]["ungated mW"]):
        values = registers[unit]
        register_rows.append([unit, f"{values['gated']:.0f}", f"{values['gated mW']:.3f}",
                              f"{values['ungated']:.0f}", f"{values['ungated mW']:.3f}"])
    register_rows.append(["all", f"{sum(v['gated'] for v in registers.values()):.0f}",
                          f"{sum(v['gated mW'] for v in registers.values()):.3f}",
                          f"{sum(v['ungated'] for v in registers.values()):.0f}",
                          f"{sum(v['ungated mW'] for v in registers.values()):.3f}"])
    lines.append(("Registers behind a clock gate and on an ungated leaf",
                  ["unit", "gated", "gated mW", "ungated", "ungated mW"], register_rows))
    summary = [f"cells' part {cells:.2f} mW of {figures['power_mw']:.2f} mW "
               f"(workload {figures['workload_ns']:.1f} ns)"]

    # Estimate what gating each macro clock saves
    if args.access:
        gating = []
        run = {}
        counts_by_macro = {}
        for line in open(args.access):
            match = re.match(r"^WINDOW report=run clk_core=(\d+) clk_fab=(\d+)", line)
            if match:
                run = {"clk_core": int(match.group(1)), "clk_fab": int(match.group(2))}
            match = re.match(r"^ACCESS report=run macro=(\S+) clock=(\S+) cycles=(\d+)$", line)
            if match:
                counts_by_macro[match.group(1)] = (match.group(2), int(match.group(3)))
        if not run or not counts_by_macro:
            fail(f"{args.access}: no run window or no access count")
        saved_total = 0.0
        for name in sorted(macros):
            wrapper = name.rsplit(".", 1)[0]
            clock_pin = 1e3 * rows[name][1]
            if wrapper == "u_fifo":
                sides = [counts_by_macro.get("u_fifo.write"), counts_by_macro.get("u_fifo.read")]
            else:
                sides = [counts_by_macro.get(wrapper)]
            if None in sides:
                fail(f"{args.access}: no access count for {wrapper}")
            shares = [cycles / run[clock] for clock, cycles in sides]
            saved = clock_pin * (1.0 - sum(shares) / len(shares))
            saved_total += saved
            gating.append([name, " + ".join(str(cycles) for _, cycles in sides),
                           " + ".join(f"{100 * share:.2f}" for share in shares),
                           f"{clock_pin:.3f}", f"{saved:.3f}"])
        gating.append(["all macros", "", "", "", f"{saved_total:.3f}"])
        lines.append(("Macro clock gating, estimate",
                      ["macro", "access cycles", "share %", "clock pin mW", "saved mW"], gating))
        summary.append(f"macro clock gating saves about {saved_total:.1f} mW (estimate), "
                       f"{figures['power_mw'] - saved_total:.1f} mW left")

    for title, header, body in lines:
        print(f"\n{title}")
        widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
        for row in [header] + body:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print()
    for line in summary:
        print(f"power-breakdown: {line}")

    # Write the tables as reStructuredText
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. Generated by scripts/power_breakdown.py; do not edit\n\n")
            for title, header, body in lines:
                widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
                rule = "  ".join("=" * width for width in widths)
                out.write(f".. table:: {title}\n\n   {rule}\n")
                out.write("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
                out.write(f"   {rule}\n")
                for row in body:
                    cells_text = [str(cell) if str(cell) else ".." for cell in row]
                    out.write("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells_text, widths)).rstrip()
                              + "\n")
                out.write(f"   {rule}\n\n")
            for line in summary:
                out.write(f"{line[0].upper()}{line[1:]}.\n\n")
        print(f"power-breakdown: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
