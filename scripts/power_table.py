#!/usr/bin/env python3
"""Power estimate by unit"""

import argparse
import json
import re
import sys
from collections import defaultdict, deque

from layout_reader import Layout, connectivity, is_physical, read_lefs

UNITS = [
    ("u_ingress", "u_ingress."),
    ("u_beam.u_arm_west", "u_beam.u_arm_west."),
    ("u_beam.u_arm_south", "u_beam.u_arm_south."),
    ("other u_beam", "u_beam."),
    ("u_transform", "u_transform."),
    ("u_select", "u_select."),
    ("u_packer", "u_packer."),
    ("u_egress", "u_egress."),
]
OTHERS = "others"
CLOCK_TREE = "clock-tree buffers"
CLOCK_PORTS = "clock port nets"
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload")
MINIMUM_COVERAGE = 95.0
MACRO_CHARGE_MW = 3.0


def unit_of(name):
    """Unit that an instance name places a cell in, or None for a name that synthesis made up."""
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    if name.startswith("u_"):
        return OTHERS
    return None


def attribute(layout, masters):
    """Unit of every instance: by its name, else by the nearest named cell in its fan-out, else in its fan-in."""
    driver, loads, pins_of = connectivity(layout, masters)
    units = {name: unit_of(name) for name in layout.components}
    queue = deque(name for name, unit in units.items() if unit)

    # Walk back from named cells to the unnamed cells that drive them
    while queue:
        name = queue.popleft()
        for pin, net in pins_of[name].items():
            source = driver.get(net)
            if source and units.get(source[0]) is None:
                units[source[0]] = units[name]
                queue.append(source[0])

    # Walk forward to what is left, such as logic that drives ports alone
    queue = deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for pin, net in pins_of[name].items():
            if driver.get(net, (None,))[0] != name:
                continue
            for load, _pin in loads[net]:
                if units.get(load) is None:
                    units[load] = units[name]
                    queue.append(load)
    return {name: unit or OTHERS for name, unit in units.items()}


def read_log(power_dir):
    """Pin counts by activity source, and the power of each port-driven clock net in W."""
    annotation = {}
    for line in open(f"{power_dir}/annotation.txt"):
        match = re.match(r"^(\w[\w ]*?)\s+(\d+)\s*$", line)
        if match:
            annotation[match.group(1)] = int(match.group(2))
    port_nets = {}
    for line in open(f"{power_dir}/power.log"):
        match = re.match(r"Power: port net (\w+) (\S+) W", line)
        if match:
            port_nets[match.group(1)] = float(match.group(2))
    return annotation, port_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--power-dir", required=True, help="the power run's reports and log")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # Check the activity's coverage
    try:
        annotation, port_nets = read_log(args.power_dir)
    except OSError as error:
        print(f"power-estimate FAIL: no power log ({error})")
        return 1
    pins = sum(annotation.values())
    unannotated = annotation.get("unannotated", 0)
    if not pins:
        print("power-estimate FAIL: no activity annotation in the power log")
        return 1
    coverage = 100.0 * (pins - unannotated) / pins
    print(f"power-estimate: activity on {pins - unannotated} of {pins} pins ({coverage:.1f}%), "
          + ", ".join(f"{source} {count}" for source, count in annotation.items()))
    if coverage < MINIMUM_COVERAGE:
        print(f"power-estimate FAIL: activity covers {coverage:.1f}% of the pins, below {MINIMUM_COVERAGE:.0f}%")
        return 1

    # Read the power by group and by instance
    try:
        groups = json.load(open(f"{args.power_dir}/groups.json"))
        instances = json.load(open(f"{args.power_dir}/instances.json"))
    except (OSError, ValueError) as error:
        print(f"power-estimate FAIL: no power report ({error})")
        return 1
    total_w = groups.get("Total", {}).get("total", 0.0)
    if not total_w > 0.0 or not instances:
        print("power-estimate FAIL: the power report has no figure")
        return 1
    for group in ("Clock", "Sequential", "Combinational", "Macro"):
        figures = groups[group]
        print(f"power-estimate: {group.lower():13s} internal {figures['internal'] * 1e3:8.3f} mW, "
              f"switching {figures['switching'] * 1e3:8.3f} mW, leakage {figures['leakage'] * 1e3:8.4f} mW, "
              f"total {figures['total'] * 1e3:8.3f} mW")

    # Place every instance in a unit
    print(f"power-estimate: reading {args.def_path} to place cells in units")
    masters = read_lefs(args.lef)
    layout = Layout(args.def_path, masters, with_nets=True)
    units = attribute(layout, masters)
    rows = defaultdict(lambda: defaultdict(float))
    for item in instances:
        name = item["name"].replace("\\", "")
        master = masters.get(layout.components.get(name))
        unit = CLOCK_TREE if name.startswith(CLOCK_TREE_PREFIXES) else units.get(name, OTHERS)
        row = rows[unit]
        if master is None or not is_physical(master.name):
            row["cells"] += 1
        for kind in ("internal", "switching", "leakage", "total"):
            row[kind] += item[kind] * 1e3
        if master is not None and master.block:
            row["macros"] += 1
            row["macro"] += item["total"] * 1e3 + MACRO_CHARGE_MW
            row["charge"] += MACRO_CHARGE_MW
            row["total"] += MACRO_CHARGE_MW

    # Charge the port-driven clock nets
    port_mw = sum(port_nets.values()) * 1e3
    rows[CLOCK_PORTS]["switching"] += port_mw
    rows[CLOCK_PORTS]["total"] += port_mw

    # Write the table
    order = [unit for unit, _prefix in UNITS] + [OTHERS, CLOCK_TREE, CLOCK_PORTS]
    total_mw = sum(rows[unit]["total"] for unit in order)
    with open(args.table, "w") as table:
        table.write("unit\tcells\tmacros\tinternal_mw\tswitching_mw\tleakage_mw\tmacro_charge_mw\ttotal_mw\t"
                    "macro_mw\tshare_pct\n")
        for unit in order:
            row = rows[unit]
            table.write(f"{unit}\t{int(row['cells'])}\t{int(row['macros'])}\t{row['internal']:.3f}\t"
                        f"{row['switching']:.3f}\t{row['leakage']:.4f}\t{row['charge']:.1f}\t"
                        f"{row['total']:.3f}\t{row['macro']:.3f}\t{100.0 * row['total'] / total_mw:.1f}\n")
            print(f"power-estimate: {unit:20s} {int(row['cells']):7d} cells {row['total']:9.3f} mW")
    print(f"power-estimate: table in {args.table}")

    # Sum up
    # The macros' Liberty has the power of their pins alone, so the specification's
    # charge for each macro at full access is added to it, as the sign-off adds it.
    macro_count = sum(int(rows[unit]["macros"]) for unit in order)
    charge_mw = macro_count * MACRO_CHARGE_MW
    macros_mw = groups["Macro"]["total"] * 1e3 + charge_mw
    clock_mw = groups["Clock"]["total"] * 1e3 + port_mw
    cells_mw = total_mw - macros_mw
    print(f"power-estimate: report {total_w * 1e3:.3f} mW, {macro_count} macros at "
          f"{MACRO_CHARGE_MW:.0f} mW add {charge_mw:.1f} mW, the clock ports' own nets {port_mw:.3f} mW")
    print(f"power-estimate: {total_mw:.1f} mW (cells {cells_mw:.1f} mW, macros {macros_mw:.1f} mW, "
          f"clock {clock_mw:.1f} mW) at {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
