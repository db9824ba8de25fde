#!/usr/bin/env python3
"""Net activity onto cell pins"""

import argparse
import re
import sys

HEADER_KEYS = ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "TIMESCALE", "DURATION")


def plain(name):
    """Name without SAIF or Verilog escapes."""
    return re.sub(r"\\(.)", r"\1", name).strip()


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_activity(path, scope):
    """Header lines, and the record of every net directly in the scope, by plain name."""
    header = []
    records = {}
    depth = 0
    path_now = []
    wanted = scope.split("/")
    record = re.compile(r"^\((\S+) (\(T0 .*\))\)\s*$")
    for line in open(path):
        stripped = line.strip()
        if depth == 1 and stripped.startswith(HEADER_KEYS, 1):
            header.append(stripped)
        if stripped.startswith("(INSTANCE "):
            path_now.append(plain(stripped[len("(INSTANCE "):]))
        elif path_now == wanted:
            match = record.match(stripped)
            if match:
                records[plain(match.group(1))] = match.group(2)
        depth += stripped.count("(") - stripped.count(")")
        if stripped == ")" and path_now and depth < len(path_now) + 1:
            path_now.pop()
    return header, records


def split_items(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def read_cells(path):
    """Cell instances as (name, [(pin, net)]), with bus pins split into bits."""
    text = open(path).read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^()]*?)\s*\)")
    cells = []
    for match in statement.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, nets in connection.findall(body):
            bits = split_items(nets)
            if len(bits) == 1 and not nets.strip().startswith("{"):
                pins.append((pin, plain(bits[0])))
            else:
                for index, net in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", plain(net)))
        cells.append((plain(name), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="the simulator's activity, by net")
    parser.add_argument("--scope", required=True, help="instance of the design in it, such as csic_tb/dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the nets' activity and the cells' connections
    header, records = read_activity(args.saif, args.scope)
    print(f"pin-activity: {len(records)} nets in {args.scope} of {args.saif}")
    if not records:
        print(f"pin-activity FAIL: no net of {args.scope} in {args.saif}")
        return 1
    cells = read_cells(args.netlist)

    # Write each cell pin's record under the cell's own scope
    found = missed = 0
    with open(args.output, "w") as output:
        output.write("(SAIFILE\n" + "".join(f"{line}\n" for line in header))
        for name in args.scope.split("/"):
            output.write(f"(INSTANCE {escaped(name)}\n")
        output.write("(NET\n")
        for net, record in records.items():
            output.write(f"({escaped(net)} {record})\n")
        output.write(")\n")
        for name, pins in cells:
            lines = []
            for pin, net in pins:
                if net in records:
                    lines.append(f"({escaped(pin)} {records[net]})\n")
                    found += 1
                elif not re.match(r"\d+'[bh]", net):
                    missed += 1
            if lines:
                output.write(f"(INSTANCE {escaped(name)}\n(NET\n{''.join(lines)}))\n")
        output.write(")\n" * (len(args.scope.split("/")) + 1))
    print(f"pin-activity: {len(cells)} cells, {found} pins given their net's activity, "
          f"{missed} pins on nets with none, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
