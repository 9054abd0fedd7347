#!/usr/bin/env python3
"""Splice the routed changed nets of the scratch session into the patched DEF.

A bad case names held nets that the scratch session left free, which are
spliced as well."""

import re
import sys


def net_entries(lines):
    """Start and end line of each entry in the NETS section, by net name."""
    entries = {}
    start = None
    inside = False
    for number, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None and line.lstrip().startswith("- "):
            start = number
        if start is not None and line.rstrip().endswith(";"):
            name = lines[start].split()[1]
            entries[name] = (start, number)
            start = None
    if not entries:
        sys.exit("splice: no NETS section")
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    patched_path, scratch_path, nets_path, out_path = sys.argv[1:5]
    free = sys.argv[5].split() if len(sys.argv) > 5 else []
    with open(patched_path) as handle:
        patched = handle.readlines()
    with open(scratch_path) as handle:
        scratch = handle.readlines()
    changed = [line.split()[0] for line in open(nets_path) if line.strip()]
    if not changed:
        sys.exit("splice: no changed nets")
    changed += free

    patched_entries = net_entries(patched)
    scratch_entries = net_entries(scratch)
    replacement = {}
    for name in changed:
        if name not in patched_entries or name not in scratch_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        old = patched_entries[name]
        new = scratch_entries[name]
        if connections(patched, old) != connections(scratch, new):
            sys.exit(f"splice: net {name} connects other pins in the scratch session")
        replacement[old[0]] = (old[1], scratch[new[0]:new[1] + 1])

    out = []
    number = 0
    while number < len(patched):
        if number in replacement:
            end, lines = replacement[number]
            out.extend(lines)
            number = end + 1
        else:
            out.append(patched[number])
            number += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    routed = sum(1 for name in changed
                 if any("+ ROUTED" in line for line in scratch[scratch_entries[name][0]:scratch_entries[name][1] + 1]))
    print(f"splice: {len(changed)} changed nets spliced, {routed} of them with wiring")


main()
