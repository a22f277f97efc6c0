#!/usr/bin/env python3
"""Copy a netlist with the scan input of one flop moved to the scan input net of another."""

import argparse
import re
import sys


def flop_names(description):
    names = {}
    with open(description) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "flop":
                names[int(fields[1]), int(fields[2])] = fields[5]
    return names


def instance_span(netlist, name):
    match = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", netlist, re.DOTALL)
    if not match:
        sys.exit(f"scan case: {name} is not in the netlist")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("output")
    parser.add_argument("--flop", nargs=2, type=int, metavar=("CHAIN", "POSITION"), required=True)
    parser.add_argument("--source", nargs=2, type=int, metavar=("CHAIN", "POSITION"), required=True)
    arguments = parser.parse_args()

    names = flop_names(arguments.description)
    netlist = open(arguments.netlist).read()
    scan_input = re.compile(r"\.SI\(([^()]*)\)")

    start, end = instance_span(netlist, names[tuple(arguments.source)])
    source_net = scan_input.search(netlist, start, end).group(1)
    start, end = instance_span(netlist, names[tuple(arguments.flop)])
    pin = scan_input.search(netlist, start, end)
    netlist = netlist[:pin.start(1)] + source_net + netlist[pin.end(1):]

    with open(arguments.output, "w") as output:
        output.write(netlist)
    print(f"scan case: chain {arguments.flop[0]} position {arguments.flop[1]} shifts from {source_net.strip()}, "
          f"the scan input of chain {arguments.source[0]} position {arguments.source[1]}")


if __name__ == "__main__":
    main()
