#!/usr/bin/env python3
# Scan input swap for a broken-chain netlist

import argparse
import re
import sys


def instance_name(netlist_name):
    return "\\" + netlist_name if re.search(r"[^A-Za-z0-9_]", netlist_name) else netlist_name


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a netlist in which two neighbouring flops of a chain swap their scan inputs.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int, help="the flop at this position and the next one swap")
    parser.add_argument("output")
    args = parser.parse_args()

    # Find the two flops in the chain list
    names = {}
    with open(args.chains) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) == 5 and fields[3] == "flop" and int(fields[0]) == args.chain:
                names[int(fields[1])] = instance_name(fields[4])
    try:
        first, second = names[args.position], names[args.position + 1]
    except KeyError:
        sys.exit(f"chain {args.chain} has no flops at {args.position} and {args.position + 1}")

    # Swap their SCD connections
    text = open(args.netlist).read()
    pins = {}
    for name in (first, second):
        start = text.find(" " + name + " ")
        if start < 0:
            sys.exit(f"{name} is not in {args.netlist}")
        end = text.index(";", start)
        match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        if not match:
            sys.exit(f"{name} has no SCD pin")
        pins[name] = (start + match.start(1), start + match.end(1), match.group(1))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = pins[first], pins[second]
    if first_start < second_start:
        text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    else:
        text = text[:second_start] + first_net + text[second_end:first_start] + second_net + text[first_end:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{first} takes SCD {second_net.strip()} and {second} takes {first_net.strip()}, in {args.output}")


if __name__ == "__main__":
    main()
