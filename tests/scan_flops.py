#!/usr/bin/env python3
"""Write a module that gathers the QN of every flop in a scan description, in its order."""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_flops.py DESCRIPTION MODULE")
    names = []
    with open(sys.argv[1]) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "flop":
                names.append(fields[5])
    if not names:
        sys.exit(f"scan flops: {sys.argv[1]} lists no flops")

    # the bench is the top, so the names are taken from it down
    with open(sys.argv[2], "w") as module:
        module.write("module scan_flops;\n\n")
        module.write(f"  localparam int COUNT = {len(names)};\n\n")
        module.write("  wire [COUNT-1:0] outputs;\n\n")
        for index, name in enumerate(names):
            module.write(f"  assign outputs[{index}] = scan_shift.dut.\\{name} .QN;\n")
        module.write("\nendmodule\n")


if __name__ == "__main__":
    main()
