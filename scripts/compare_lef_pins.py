#!/usr/bin/env python3
"""Pins of two block abstracts compared"""

import argparse
import re
import sys


def read_abstract(path):
    """Size and the text of every pin of a LEF abstract, in file order."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef-pins FAIL: {path} has no SIZE")
    pins = {}
    order = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        pins[name] = [line.strip() for line in body.strip().splitlines()]
        order.append(name)
    if not pins:
        sys.exit(f"lef-pins FAIL: {path} has no PIN")
    return size.groups(), pins, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    args = parser.parse_args()

    print(f"lef-pins: comparing {args.changed} with {args.released}")
    size_before, pins_before, order_before = read_abstract(args.released)
    size_after, pins_after, order_after = read_abstract(args.changed)
    problems = []
    if size_before != size_after:
        problems.append(f"size {size_after} against {size_before}")
    if order_before != order_after:
        problems.append("the pins are listed in another order")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            problems.append(f"{name} is gone")
        elif name not in pins_before:
            problems.append(f"{name} is new")
        elif pins_before[name] != pins_after[name]:
            problems.append(f"{name} has other direction, use or shapes")
    for problem in problems:
        print(f"lef-pins: {problem}")
    shapes = sum(sum(line.startswith("RECT") for line in body) for body in pins_after.values())
    if problems:
        print(f"lef-pins FAIL: {len(problems)} differences in {len(pins_after)} pins")
        sys.exit(1)
    print(f"lef-pins PASS: size {' x '.join(size_after)} um and all {len(pins_after)} pins with "
          f"{shapes} shapes equal")


if __name__ == "__main__":
    main()
