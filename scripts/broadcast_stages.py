#!/usr/bin/env python3
"""Broadcast register stages"""

import argparse
import json
import re
import sys
from collections import defaultdict

from layout_reader import Layout, connectivity, read_lefs

BANK = re.compile(r"u_beam\.u_ev_bank(\d+)\.u_macro$")
OPERAND = re.compile(r"(u_beam\.u_arm_(\w+)\.g_group\[(\d+)\]\.u_group)\.word\[(\d+)\]")
LANE = re.compile(r"(u_beam\.u_arm_\w+\.g_group\[\d+\]\.u_group)\.g_lane\[(\d+)\]\.u_lane\.")
SKID = re.compile(r"\.u_landing\.skid\[")
DATA_INPUTS = ("D",)
EXPECTED = 4
LIMIT = 5
MAX_STAGES = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--table", help="JSON file of the stage counts of every lane from every bank")
    args = parser.parse_args()

    # Read the layout's netlist
    masters = read_lefs(args.lef)
    print(f"broadcast-check: reading {args.def_file}")
    layout = Layout(args.def_file, masters, with_nets=True)
    _driver, loads, pins_of = connectivity(layout, masters)

    def is_register(instance):
        return layout.components[instance].startswith(("SDF", "DFF"))

    def is_logic(instance):
        master = masters[layout.components[instance]]
        return not master.block and not is_register(instance)

    # Registers whose data input a net reaches through logic alone
    reach_cache = {}

    def registers_after(net):
        if net in reach_cache:
            return reach_cache[net]
        found, queue, seen = set(), [net], {net}
        while queue:
            current = queue.pop()
            for instance, pin in loads.get(current, []):
                if is_register(instance):
                    if pin in DATA_INPUTS:
                        found.add(instance)
                elif is_logic(instance):
                    for out_pin, out_net in pins_of[instance].items():
                        if masters[layout.components[instance]].directions.get(out_pin) == "OUTPUT" \
                                and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
        reach_cache[net] = found
        return found

    def outputs(instance):
        master = masters[layout.components[instance]]
        return [net for pin, net in pins_of[instance].items() if master.directions.get(pin) == "OUTPUT"]

    # Find the banks and the lane groups' operand registers
    banks = {int(BANK.search(n).group(1)): n for n in layout.components if BANK.search(n)}
    operands = {n for n in layout.components if OPERAND.match(n) and is_register(n)}
    groups = sorted({OPERAND.match(n).group(1) for n in operands})
    lanes = defaultdict(set)
    for name in layout.components:
        match = LANE.match(name)
        if match:
            lanes[match.group(1)].add(int(match.group(2)))
    print(f"broadcast-check: {len(banks)} banks, {len(groups)} lane groups, "
          f"{sum(len(v) for v in lanes.values())} lanes, {len(operands)} operand register bits")
    if len(banks) != 5 or not groups or len(operands) != 64 * len(groups):
        print("broadcast-check FAIL: banks, groups or operand registers not found by name")
        return 1

    # Step forward one register stage at a time from the bank outputs
    # Paths through a skid register are counted apart: it fills only while the stall holds
    # every later stage, so it adds a stalled cycle and no unstalled one.
    # stages[register] holds a (stages, through a skid, bank) triple for each kind of path to it.
    stages = defaultdict(set)
    frontier = {}
    for bank, macro in banks.items():
        for net in outputs(macro):
            for register in registers_after(net):
                frontier.setdefault(register, set()).add((1, bool(SKID.search(register)), bank))
    for _ in range(MAX_STAGES):
        following = {}
        for register, paths in frontier.items():
            stages[register] |= paths
            for net in outputs(register):
                for target in registers_after(net):
                    # Skip the hold loop of an enabled register
                    if target == register:
                        continue
                    skid = bool(SKID.search(target))
                    for count, through_skid, bank in paths:
                        following.setdefault(target, set()).add((count + 1, through_skid or skid, bank))
        frontier = following
        if not frontier:
            break

    # Collect the counts at each lane group's operand register
    # Lanes are numbered across the groups in the order of the arms, west first, as in the RTL.
    failures = 0
    lane_count = 0
    table = []
    arm_order = {"west": 0, "south": 1}
    place = {OPERAND.match(n).group(1): (arm_order.get(OPERAND.match(n).group(2), 2), int(OPERAND.match(n).group(3)))
             for n in operands}
    groups.sort(key=place.get)
    for group in groups:
        direct, stalled, missing = set(), set(), 0
        by_bank = {bank: {"direct": set(), "stalled": set(), "missing": 0} for bank in banks}
        for bit in range(64):
            register = next((n for n in operands if n.startswith(f"{group}.word[{bit}]")), None)
            paths = stages.get(register, set()) if register else set()
            if {bank for _, skid, bank in paths if not skid} != set(banks):
                missing += 1
            direct |= {count for count, skid, _ in paths if not skid}
            stalled |= {count for count, skid, _ in paths if skid}
            for bank, counts in by_bank.items():
                reached = {count for count, skid, source in paths if source == bank and not skid}
                counts["direct"] |= reached
                counts["stalled"] |= {count for count, skid, source in paths if source == bank and skid}
                counts["missing"] += not reached
        good = direct == {EXPECTED} and missing == 0
        failures += not good
        for lane in sorted(lanes[group]):
            table.append({
                "lane": lane_count, "group": group, "group_lane": lane,
                "banks": {f"E{bank}": {"direct": sorted(counts["direct"]), "stalled": sorted(counts["stalled"]),
                                       "missing_bits": counts["missing"]}
                          for bank, counts in sorted(by_bank.items())}})
            lane_count += 1
        for lane in sorted(lanes[group]):
            print(f"broadcast-check: {group}.g_lane[{lane}]: elements 0 and 1 at t+"
                  f"{'/'.join(str(c) for c in sorted(direct)) or 'never'}"
                  f"{f', {missing} word bits not reached from every bank' if missing else ''}"
                  f"{f' (t+{max(stalled)} through a skid register while stalled)' if stalled else ''}")

    if args.table:
        with open(args.table, "w") as output:
            json.dump({"expected": EXPECTED, "limit": LIMIT, "lanes": table}, output, indent=1)
        print(f"broadcast-check: wrote {args.table}")

    if failures:
        print(f"broadcast-check FAIL: {failures} of {len(groups)} lane groups not at t+{EXPECTED} "
              f"on every path (limit t+{LIMIT})")
        return 1
    print(f"broadcast-check PASS: every element of all {len(banks)} banks reaches all {lane_count} lanes "
          f"at t+{EXPECTED} on every unstalled path, limit t+{LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
