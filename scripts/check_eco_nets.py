#!/usr/bin/env python3
"""The nets that the frozen check of an ECO sign-off run finds rerouted must
be exactly the nets that the ECO's patch file lists."""

import json
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL {message}")


def main():
    patch_path, config_path, report_path = sys.argv[1:4]

    listed = []
    cells = set()
    with open(patch_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "net" and len(fields) == 3:
                listed.append(fields[1])
            elif fields[0] == "pin" and len(fields) == 4:
                cells.add(fields[1])
            else:
                sys.exit(f"check_eco_nets: unparsed patch line '{line.rstrip()}'")
    if not listed:
        sys.exit("check_eco_nets: the patch lists no net")

    with open(config_path, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if not frozen:
        sys.exit(f"check_eco_nets: {config_path} has no [frozen] table")
    excepted = [name for name in frozen.get("except", []) if name not in cells]

    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("frozen")
    if check is None:
        sys.exit(f"check_eco_nets: {report_path} has no frozen check")
    rerouted = report.get("figures", {}).get("nets_rerouted")
    if rerouted is None:
        sys.exit(f"check_eco_nets: {report_path} has no figure nets_rerouted")

    # With the listed item passed, every excepted name matched a change, and
    # a passed layer item has no change outside the exceptions. A failed
    # layer item names the nets that changed without an exception.
    failures = 0
    found = set()
    items = {item["name"]: item for item in check.get("items", [])}
    layers = [item for name, item in items.items() if name.startswith("layer/")]
    if not layers or "listed" not in items:
        sys.exit("check_eco_nets: the frozen check reported no layer or listed item")
    if items["listed"]["status"] == "pass":
        found.update(excepted)
    else:
        fail(f"frozen check: {items['listed']['text']}")
        failures += 1
    for item in layers:
        if item["status"] != "pass":
            names = re.findall(r"(?:^|, )(\S+) \(", item["text"].split(": ", 1)[-1])
            found.update(names)
            more = re.search(r"and (\d+) more", item["text"])
            fail(f"frozen check {item['name']}: {item['text']}")
            failures += 1
            if more:
                fail(f"frozen check {item['name']} names only {len(names)} of its nets")

    for name in sorted(found - set(listed)):
        fail(f"net {name} is rerouted but not in the patch's list")
        failures += 1
    for name in sorted(set(listed) - found):
        fail(f"net {name} is in the patch's list but not rerouted")
        failures += 1
    if rerouted != len(listed):
        fail(f"the frozen check counts {rerouted} nets rerouted, the patch lists {len(listed)}")
        failures += 1

    print(f"check_eco_nets: {len(listed)} nets listed, {rerouted} rerouted by the frozen check, {failures} differences")
    sys.exit(1 if failures else 0)


main()
