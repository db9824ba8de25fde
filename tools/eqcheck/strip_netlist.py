#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", default=[])
parser.add_argument("--cell", action="append", default=[])
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the top module and its port list
header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
if header is None:
    sys.exit(f"strip_netlist: no module {args.top} in {args.netlist}")
end = text.find("endmodule", header.end())
names = [name.strip() for name in header.group(1).split(",")]
body = text[header.end():end]

# Turn each removed output into a plain wire
# The net stays, so the cells that drive it keep their connection.
for port in args.port:
    if port not in names:
        sys.exit(f"strip_netlist: {args.top} has no port {port}")
    names.remove(port)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
    if count != 1:
        sys.exit(f"strip_netlist: no output declaration of {port}")
ports = ",\n    ".join(names)
text = f"{text[:header.start()]}\nmodule {args.top} (\n    {ports});{body}{text[end:]}"

# Delete the instances of cells without logic
removed = 0


def keep(match):
    global removed
    if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.cell):
        removed += 1
        return ""
    return match.group(0)


if args.cell:
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\)\s*;[ \t]*\n", re.M | re.S)
    text = instance.sub(keep, text)

with open(args.output, "w") as target:
    target.write(text)
print(f"strip_netlist: wrote {args.output} without ports {' '.join(args.port) or 'none'} and {removed} cells")
