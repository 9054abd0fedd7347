#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain cut before its last flop."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: cut_chain.py NETLIST CHAIN_REPORT CHAIN OUTPUT")
    netlist_path, report_path, chain, output_path = sys.argv[1:]

    last = None
    with open(report_path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[0] == chain:
                last = fields[4].replace("\\[", "[").replace("\\]", "]")
    if last is None:
        sys.exit(f"cut_chain: chain {chain} is not in {report_path}")

    # The flop's SI is tied low, so every later bit of the chain is lost
    text = open(netlist_path).read()
    instance = re.compile(r"(\\" + re.escape(last) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"cut_chain: found {count} instances of {last} with an SI pin")

    with open(output_path, "w") as output:
        output.write(text)
    print(f"cut_chain: chain {chain} cut at the SI of {last}")


if __name__ == "__main__":
    main()
