#!/usr/bin/env python3
"""Fan-in cones of changed registers, as edits of a routed database"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

from layout_reader import read_lefs

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
PASS_THROUGH = ("BUF", "HB")


def read_verilog(path):
    """Modules of a flat gate netlist, each with its ports, instances and joined nets."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, _, body = match.groups()
        ports = {}
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for port in names.split(","):
                ports[port.strip()] = direction
        aliases = {}
        for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
            aliases[clean(target)] = clean(source)
        instances = {}
        statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
        for item in statement.finditer(body):
            cell, instance, pins = item.groups()
            if cell in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            instances[clean(instance)] = (cell, {pin: clean(net) for pin, net in connection.findall(pins)})
        modules[name] = {"ports": ports, "instances": instances, "aliases": aliases}
    return modules


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    """Database name of a netlist name: brackets outside a bus index are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_def(path):
    """Components with master and place, and each net's pins, under the database's names."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    places = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in body.split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        components[words[1]] = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                places[words[1]] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for item in body.split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        end = words.index("+") if "+" in words else len(words)
        pins = []
        for index in range(2, end - 3):
            if words[index] == "(" and words[index + 3] == ")":
                pins.append((words[index + 1], words[index + 2]))
        nets[words[1]] = pins
    return components, places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed database as DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--registers", required=True,
                        help="file of patterns of changed or added registers, by their netlist names")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="the edits as database commands")
    parser.add_argument("--summary", required=True, help="the cones as JSON")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    print(f"eco-cones: reading {args.netlist}", flush=True)
    modules = read_verilog(args.netlist)
    top = modules["csic"]
    print(f"eco-cones: reading {args.def_path}", flush=True)
    components, places, db_nets = read_def(args.def_path)
    print(f"eco-cones: {len(top['instances'])} cells in the netlist, {len(components)} in the database", flush=True)

    # Drivers of the new netlist
    def resolve(net):
        seen = set()
        while net in top["aliases"] and net not in seen:
            seen.add(net)
            net = top["aliases"][net]
        return net

    def direction(cell, pin):
        if cell in modules:
            return modules[cell]["ports"].get(pin)
        master = masters.get(cell)
        if master is None:
            sys.exit(f"eco-cones FAIL: no LEF for {cell}")
        return {"OUTPUT": "output", "INPUT": "input"}.get(master.directions.get(pin), "inout")

    driver = {}
    for name, (cell, pins) in top["instances"].items():
        for pin, net in pins.items():
            if direction(cell, pin) == "output" and net:
                driver[resolve(net)] = (name, pin)

    def sequential(cell):
        return cell.startswith(SEQUENTIAL) or (cell in masters and masters[cell].block)

    # Changed registers
    patterns = [re.compile(line.strip()) for line in open(args.registers) if line.strip()]
    registers = sorted(name for name, (cell, _) in top["instances"].items()
                       if sequential(cell) and any(p.fullmatch(name) for p in patterns))
    if not registers:
        sys.exit("eco-cones FAIL: no register matches")
    added = [name for name in registers if db_name(name) not in components]
    print(f"eco-cones: {len(registers)} registers, {len(added)} of them new", flush=True)

    # Classify a net that the cones read from outside
    # A new register's output is no leaf: the database has no net for it yet.
    def leaf_kind(net):
        if net in ("1'b0", "1'b1") or re.fullmatch(r"\d+'[bh][01]", net):
            return ("constant", net)
        if net in top["ports"] and top["ports"][net] == "input":
            return ("port", net)
        if net not in driver:
            sys.exit(f"eco-cones FAIL: net {net} has no driver")
        instance, pin = driver[net]
        cell = top["instances"][instance][0]
        if cell in modules:
            return ("block", instance, pin)
        if sequential(cell) and db_name(instance) in components:
            return ("register", instance, pin)
        return None

    # Follow buffers and inverters back to a leaf, counting the inversions
    def through_buffers(net):
        parity = 0
        while True:
            leaf = leaf_kind(net)
            if leaf:
                return leaf, parity
            instance, _ = driver[net]
            cell, pins = top["instances"][instance]
            if not cell.startswith(("BUF", "HB", "INV")):
                return None, 0
            parity ^= cell.startswith("INV")
            net = resolve(pins["A"])

    # Walk each register's fan-in back to leaves
    # A leaf's buffered or inverted copies in the new netlist are taken from the database.
    cone = {}
    leaves = {}
    visited = set()
    for register in registers:
        stack = [resolve(top["instances"][register][1]["D"])]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            leaf, parity = through_buffers(net)
            if leaf:
                leaves[net] = (leaf, parity)
                continue
            instance, _ = driver[net]
            cell, pins = top["instances"][instance]
            if sequential(cell):
                continue
            if instance in cone:
                continue
            cone[instance] = cell
            for input_pin, input_net in pins.items():
                if direction(cell, input_pin) == "input" and input_net:
                    stack.append(resolve(input_net))
    print(f"eco-cones: {len(cone)} cells in the cones, {len(leaves)} leaf nets", flush=True)

    # Drivers and loads of the database
    db_driver = {}
    db_loads = defaultdict(list)
    for net, pins in db_nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance))
            if master is None:
                continue
            if master.directions.get(pin) == "OUTPUT":
                db_driver[net] = (instance, pin)
            elif master.directions.get(pin) == "INPUT":
                db_loads[net].append((instance, pin))
    db_pin_net = {}
    for net, pins in db_nets.items():
        for instance, pin in pins:
            db_pin_net[(instance, pin)] = net

    # Aim the cones at the changed registers that the database already has
    kept = [db_name(name) for name in registers if db_name(name) in components]
    if not kept:
        sys.exit("eco-cones FAIL: no changed register is in the database to aim the window at")
    center = (sum(places[name][0] for name in kept) / len(kept), sum(places[name][1] for name in kept) / len(kept))
    print(f"eco-cones: window centre ({center[0]:.2f}, {center[1]:.2f}) um", flush=True)

    # Take the nearest copy of a database net with the given polarity
    def nearest_copy(net, parity):
        best, best_distance = None, None
        stack, seen = [(net, 0)], set()
        while stack:
            current, inverted = stack.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            source = db_driver.get(current)
            if inverted == parity and source and source[0] in places:
                x, y = places[source[0]]
                distance = math.hypot(x - center[0], y - center[1])
                if best_distance is None or distance < best_distance:
                    best, best_distance = current, distance
            for instance, _ in db_loads.get(current, []):
                master = components[instance]
                if master.startswith(("BUF", "HB", "INV")) and not instance.startswith("clkbuf"):
                    output = db_pin_net.get((instance, "Y"))
                    if output:
                        stack.append((output, inverted ^ master.startswith("INV")))
        return best

    # Find the database net of each leaf
    def database_net(leaf):
        if leaf[0] == "register":
            _, instance, pin = leaf
            target = db_pin_net.get((db_name(instance), pin))
            if target is None:
                sys.exit(f"eco-cones FAIL: register {instance} pin {pin} has no net in the database")
            return target, 0
        if leaf[0] == "port":
            target = leaf[1]
            loads = db_loads.get(target, [])
            if len(loads) == 1 and components[loads[0][0]].startswith("BUF"):
                target = db_pin_net[(loads[0][0], "Y")]
            return target, 0
        if leaf[0] == "block":
            _, instance, pin = leaf
            module = modules[top["instances"][instance][0]]
            inner_driver = {}
            for name, (cell, pins) in module["instances"].items():
                for q, inner_net in pins.items():
                    if direction(cell, q) == "output":
                        inner_driver[inner_net] = (cell, pins)

            # Follow the block's output through inverters to a cell that the database kept
            inner_net, inversions = pin, 0
            while inner_net in inner_driver:
                cell, pins = inner_driver[inner_net]
                family = re.sub(r"_ASAP7_75t_\w+$", "", cell)
                matches = [db for db, master in components.items()
                           if db.startswith(instance + "/") and re.sub(r"_ASAP7_75t_\w+$", "", master) == family]
                if len(matches) == 1:
                    return db_pin_net[(matches[0], "Y")], inversions
                if not cell.startswith("INV"):
                    break
                inversions ^= 1
                inner_net = pins["A"]
            sys.exit(f"eco-cones FAIL: block {instance} output {pin} has no cell in the database")
        sys.exit(f"eco-cones FAIL: constant leaf {leaf[1]} needs a tie cell, which this script does not add")

    # Map every leaf to a database net, adding an inverter where no copy has its polarity
    mapped = {}
    inverters = {}
    for net, (leaf, parity) in sorted(leaves.items()):
        target, inversions = database_net(leaf)
        wanted = parity ^ inversions
        copy = nearest_copy(target, wanted)
        if copy is None:
            name = f"{args.prefix}_inv{len(inverters)}"
            inverters[name] = ("INVx2_ASAP7_75t_R", nearest_copy(target, 1 - wanted))
            mapped[net] = ("inverted", name)
            print(f"eco-cones: leaf {net} ({' '.join(leaf)}, {parity} inversions) -> new inverter of "
                  f"{inverters[name][1]}", flush=True)
            continue
        mapped[net] = ("database", copy)
        print(f"eco-cones: leaf {net} ({' '.join(leaf)}, {parity} inversions) -> {copy}", flush=True)

    # Name the nets in the layout: leaves by their mapping, the rest anew
    def new_net(net):
        if net in mapped:
            entry = mapped[net]
            return entry[1] if entry[0] == "database" else f"{entry[1]}_out"
        return f"{args.prefix}_net{net.strip('_')}" if re.fullmatch(r"_\d+_", net) else f"{args.prefix}_net_{net}"

    lines = [f"# Edits of the routed database for {len(registers)} registers",
             f"# Generated by scripts/eco_cones.py from {args.netlist} and {args.def_path}; do not edit",
             f"set ECO_WINDOW_CENTER {{{center[0]:.3f} {center[1]:.3f}}}"]

    # Add the new registers as scan flops
    for name in added:
        cell, pins = top["instances"][name]
        scan_cell = re.sub(r"^DFF([HL])QN(x\d)_", r"SDF\1\2_", cell)
        if scan_cell == cell:
            sys.exit(f"eco-cones FAIL: {name} is a {cell}, which has no scan flop")
        lines.append(f"eco_flop {{{db_name(name)}}} {scan_cell}")
        for pin, net in pins.items():
            if direction(cell, pin) == "output":
                lines.append(f"eco_connect {{{db_name(name)}}} {pin} {{{db_name(new_net(resolve(net)))}}}")

    # Add the cones' cells
    cell_names = {}
    for instance in sorted(cone):
        cell = cone[instance]
        name = f"{args.prefix}_cell{instance.strip('_')}" if re.fullmatch(r"_\d+_", instance) \
            else f"{args.prefix}_cell_{instance}"
        cell_names[instance] = name
        lines.append(f"eco_cell {{{db_name(name)}}} {cell}")
        for pin, net in sorted(top["instances"][instance][1].items()):
            if net:
                lines.append(f"eco_connect {{{db_name(name)}}} {pin} {{{db_name(new_net(resolve(net)))}}}")

    # Invert block outputs that the database keeps in the other polarity
    for name, (cell, source) in sorted(inverters.items()):
        lines.append(f"eco_cell {{{db_name(name)}}} {cell}")
        lines.append(f"eco_connect {{{db_name(name)}}} A {{{db_name(source)}}}")
        lines.append(f"eco_connect {{{db_name(name)}}} Y {{{db_name(name + '_out')}}}")
        cell_names[name] = name
        cone[name] = cell

    # Point each register's data input at its new cone
    for name in registers:
        net = new_net(resolve(top["instances"][name][1]["D"]))
        lines.append(f"eco_data {{{db_name(name)}}} {{{db_name(net)}}}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    summary = {"registers": registers, "added_registers": added, "cells": sorted(cell_names.values()),
               "masters": dict(sorted((cell_names[i], c) for i, c in cone.items())),
               "leaves": {net: list(entry) for net, entry in mapped.items()},
               "center_um": center}
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco-cones: wrote {len(lines) - 2} edits to {args.tcl}")


if __name__ == "__main__":
    main()
