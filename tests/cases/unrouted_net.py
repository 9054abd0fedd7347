#!/usr/bin/env python3
"""Copy a DEF with the wires of one clock net taken out."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unrouted_net.py DEF NET OUTPUT")
    def_path, net, output_path = sys.argv[1:]

    lines = open(def_path).read().splitlines(keepends=True)
    starts = [number for number, line in enumerate(lines) if line.startswith("NETS ")]
    if len(starts) != 1:
        sys.exit(f"unrouted_net: {def_path} has no single NETS section")
    start = starts[0]

    heads = [number for number in range(start, len(lines))
             if lines[number].split()[:2] == ["-", net]]
    if len(heads) != 1:
        sys.exit(f"unrouted_net: found {len(heads)} nets {net} in {def_path}")
    head = heads[0]
    end = head
    while not lines[end].rstrip().endswith(";"):
        end += 1

    statement = "".join(lines[head:end + 1])
    routed = statement.find("+ ROUTED")
    if routed < 0:
        sys.exit(f"unrouted_net: {net} has no wires")
    if "+ USE CLOCK" not in statement[:routed]:
        sys.exit(f"unrouted_net: {net} is not a clock net")
    if statement[routed + 1:].count("+ "):
        sys.exit(f"unrouted_net: {net} has properties after its wires")
    wires = statement[routed:].count("\n")

    # The connections stay, so the net is still timed, with pin loads only
    lines[head:end + 1] = [statement[:routed].rstrip() + " ;\n"]
    with open(output_path, "w") as output:
        output.writelines(lines)
    print(f"unrouted_net: {net} written without its {wires} lines of wires to {output_path}")


if __name__ == "__main__":
    main()
