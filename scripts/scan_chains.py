#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys
from collections import defaultdict

from layout_reader import read_lefs

CHAINS = 17
PASS_THROUGH = {"BUF": False, "HB": False, "INV": True, "CKINV": True}
CLOCK_PORTS = ("clk_core", "clk_fab")


def read_netlist(path):
    """Instances of the top module as (cell, {pin: net}), and the nets that assigns join."""
    text = open(path).read()
    joined = defaultdict(list)
    for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", text, re.M):
        joined[source].append(target)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, joined


def kind(cell):
    """Family of a cell, such as BUF, CKINV or SDFH."""
    return next((family for family in ("SDFH", "ICG", *PASS_THROUGH) if cell.startswith(family)), cell)


def read_log_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"Scan: chain (\d+) on (\w+) holds (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-log", help="the flow's scan stage log, whose chain lengths must agree")
    parser.add_argument("--plusargs", required=True, help="chain lengths and polarities for the bench")
    parser.add_argument("--sim-netlist", required=True, help="copy with every cell on its RVT model")
    args = parser.parse_args()

    # Read the pin directions and the netlist
    directions = {name: master.directions for name, master in read_lefs(args.lef).items()}
    print(f"scan-chains: reading {args.netlist}")
    instances, joined = read_netlist(args.netlist)
    print(f"scan-chains: {len(instances)} instances")
    loads = defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        cell_pins = directions.get(cell)
        if cell_pins is None:
            print(f"scan-chains FAIL: no LEF for {cell} ({name})")
            return 1
        for pin, net in pins.items():
            if cell_pins.get(pin) == "OUTPUT":
                driver[net] = (name, pin)
            elif cell_pins.get(pin) == "INPUT":
                loads[net].append((name, pin))

    # Find the clock port of a flop through buffers, inverters and clock gates
    def clock_port(net):
        for _ in range(100):
            if net in CLOCK_PORTS:
                return net
            if net not in driver:
                return None
            name, _pin = driver[net]
            cell, pins = instances[name]
            net = pins.get("CLK") if kind(cell) == "ICG" else pins.get("A")
        return None

    # Follow a net to the next scan input or to the chain's output port
    def next_stage(net, end):
        queue = [(net, False)]
        seen = {net}
        found = []
        while queue:
            current, inverted = queue.pop(0)
            if current == end:
                found.append(("end", inverted))
            for target in joined.get(current, []):
                if target not in seen:
                    seen.add(target)
                    queue.append((target, inverted))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SI":
                    found.append((name, inverted))
                elif kind(cell) in PASS_THROUGH and pin == "A" and pins.get("Y") not in seen:
                    seen.add(pins["Y"])
                    queue.append((pins["Y"], inverted ^ PASS_THROUGH[kind(cell)]))
        return found

    # Trace every chain from scan_in to scan_out
    failures = 0
    chained = set()
    lengths = {}
    plusargs = []
    for chain in range(CHAINS):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        flops = []
        inversions = 0
        clocks = set()
        net = start
        problem = None
        while True:
            found = next_stage(net, end)
            if len(found) != 1:
                problem = f"{len(found)} next stages after {flops[-1] if flops else start}"
                break
            stage, inverted = found[0]
            inversions += inverted
            if stage == "end":
                break
            if stage in chained:
                problem = f"{stage} reached twice"
                break
            chained.add(stage)
            flops.append(stage)
            cell, pins = instances[stage]
            if kind(cell) != "SDFH":
                problem = f"{stage} is a {cell}, which has no inverting scan path"
                break
            inversions += 1
            clocks.add(clock_port(pins.get("CLK")))
            net = pins.get("QN")
        if not problem and len(clocks) != 1:
            problem = f"flops on clocks {sorted(str(c) for c in clocks)}"
        if problem:
            print(f"scan-chains: chain {chain}: {problem}")
            failures += 1
            continue
        clock = clocks.pop()
        invert = inversions % 2
        lengths[chain] = len(flops)
        print(f"scan-chains: chain {chain} on {clock}: {len(flops)} flops, "
              f"{'inverting' if invert else 'non-inverting'}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={invert}",
                     f"+fabric{chain}={int(clock == 'clk_fab')}"]

    # Compare with the flow's own count
    if args.scan_log:
        logged = read_log_lengths(args.scan_log)
        for chain in range(CHAINS):
            if logged.get(chain) != lengths.get(chain):
                print(f"scan-chains: chain {chain}: traced {lengths.get(chain)} flops, "
                      f"scan stage reported {logged.get(chain)}")
                failures += 1

    # Count the scan flops left out
    scan_flops = {n for n, (cell, _pins) in instances.items() if kind(cell) == "SDFH"}
    loose = len(scan_flops - chained)
    if loose:
        print(f"scan-chains: {loose} scan flops are in no chain")
        failures += 1

    # Map every cell to its RVT model, since the kit ships RVT models only
    text = open(args.netlist).read()
    text = re.sub(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)", r"\1R\2", text, flags=re.M)
    open(args.sim_netlist, "w").write(text)
    open(args.plusargs, "w").write("\n".join(plusargs) + "\n")

    if failures:
        print(f"scan-chains FAIL: {failures} problems in {CHAINS} chains")
        return 1
    print(f"scan-chains PASS: {CHAINS} chains hold {len(chained)} of {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
