#!/usr/bin/env python3
"""Plant a connection fault in a DEF"""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--instance", required=True, help="regular expression, first match in name order")
    parser.add_argument("--pin", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--drop", action="store_true", help="leave the pin unconnected")
    target.add_argument("--onto-net", help="name of the net that takes the pin")
    target.add_argument("--onto-pin", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="the pin joins the net of this pin (regular expression and pin name)")
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets_text = text[start:end]

    # Split the nets section into statements
    statements = re.split(r"(?m)^(?=\s*- )", nets_text)
    header, statements = statements[0], statements[1:]
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def find_pin(pattern, pin):
        matches = []
        for index, statement in enumerate(statements):
            for instance, name in connection.findall(statement):
                if name == pin and re.search(pattern, unescape(instance)):
                    matches.append((unescape(instance), instance, index))
        if not matches:
            sys.exit(f"plant-def: no pin {pin} on an instance matching {pattern}")
        return min(matches)

    # Take the pin off its net
    name, raw, source = find_pin(args.instance, args.pin)
    pin_text = f"( {raw} {args.pin} )"
    if pin_text not in statements[source]:
        sys.exit(f"plant-def: {pin_text} not written as expected")
    statements[source] = statements[source].replace(pin_text + " ", "", 1).replace(pin_text, "", 1)
    source_net = statements[source].split()[1]

    # Join it to the target net
    if args.drop:
        action = "left unconnected"
    else:
        if args.onto_net:
            index = next((i for i, s in enumerate(statements) if s.split()[1] == args.onto_net), None)
            if index is None:
                sys.exit(f"plant-def: no net {args.onto_net}")
        else:
            _, _, index = find_pin(*args.onto_pin)
        net = statements[index].split()[1]
        statements[index] = re.sub(rf"- {re.escape(net)}(\s)", lambda m: f"- {net} {pin_text}{m.group(1)}",
                                   statements[index], count=1)
        action = f"moved onto net {net}"
    text = text[:start] + header + "".join(statements) + text[end:]
    open(args.def_file, "w").write(text)
    print(f"plant-def: {name} {args.pin} taken off net {source_net} and {action}")


if __name__ == "__main__":
    main()
