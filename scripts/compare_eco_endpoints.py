#!/usr/bin/env python3
"""Compare the endpoint slacks of two layouts, read at both corners and both grades."""

import os
import sys

READINGS = [("SS", "1125"), ("SS", "1250"), ("FF", "1125"), ("FF", "1250")]
CORNERS = {"SS": ("slow", "setup"), "FF": ("fast", "hold")}
CLOCKS = {"clk_core", "clk_fab"}


class Unreadable(Exception):
    pass


def read_table(path, corner, grade):
    if not os.path.isfile(path):
        raise Unreadable(f"missing table {path}")
    slacks = {}
    pclk_cells = set()
    reading = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                raise Unreadable(f"{where}: empty line")
            if fields[0] == "#":
                if fields[1:2] == ["reading"]:
                    reading = fields[2:]
                continue
            if fields[0] == "pclk_cell" and len(fields) == 2:
                pclk_cells.add(fields[1])
                continue
            if len(fields) != 3 or fields[2] not in CLOCKS:
                raise Unreadable(f"{where}: unparsed line '{line.rstrip()}'")
            try:
                slack = float(fields[1])
            except ValueError:
                raise Unreadable(f"{where}: unparsed slack '{fields[1]}'")
            key = (fields[0], fields[2])
            if key in slacks:
                raise Unreadable(f"{where}: {fields[0]} {fields[2]} listed twice")
            slacks[key] = slack

    # Grade 1125 runs clk_core at 889 ps and grade 1250 at 800 ps
    expected = [*CORNERS[corner], str(round(1e6 / int(grade)))]
    if reading != expected:
        raise Unreadable(f"{path} holds the reading {reading}, not {expected}")
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    if not pclk_cells:
        raise Unreadable(f"{path} lists no cell on pclk")
    return slacks, pclk_cells


def cell_of(endpoint):
    return endpoint.rsplit("/", 1)[0] if "/" in endpoint else None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_eco_endpoints.py BASE_PREFIX ECO_PREFIX")
    base_prefix, eco_prefix = sys.argv[1:]
    try:
        tolerance = float(os.environ["ECO_ENDPOINT_TOLERANCE"])
    except (KeyError, ValueError):
        print("FAIL ECO_ENDPOINT_TOLERANCE (ps) is not set to a number")
        return 1

    tables = {}
    try:
        for corner, grade in READINGS:
            for prefix in (base_prefix, eco_prefix):
                tables[prefix, corner, grade] = read_table(f"{prefix}_{corner}_{grade}.tbl", corner, grade)
    except Unreadable as problem:
        print(f"FAIL {problem}")
        return 1

    failures = 0
    endpoints = set()
    worst = {"setup": 0.0, "hold": 0.0}
    rows = []
    for corner, grade in READINGS:
        check = CORNERS[corner][1]
        label = f"{corner} {check} {grade}"
        base, _ = tables[base_prefix, corner, grade]
        eco, eco_pclk_cells = tables[eco_prefix, corner, grade]
        endpoints.update(base)

        moved = 0
        missing = 0
        exempt = 0
        largest = 0.0
        largest_at = "-"
        for key in sorted(base.keys() | eco.keys()):
            endpoint, clock = key
            if key not in base or key not in eco:
                # A spare register that the ECO hooks to pclk leaves the clk_core or clk_fab set
                side = "base" if key in base else "ECO"
                if cell_of(endpoint) in eco_pclk_cells:
                    print(f"note {label}: {endpoint} ({clock}) is an endpoint on the {side} layout only, "
                          "and the ECO layout clocks its cell by pclk")
                    exempt += 1
                    continue
                print(f"FAIL {label}: {endpoint} ({clock}) is an endpoint on the {side} layout only")
                missing += 1
                continue
            move = eco[key] - base[key]
            if abs(move) > abs(largest):
                largest = move
                largest_at = f"{endpoint} ({clock})"
            if abs(move) > tolerance:
                print(f"FAIL {label}: {endpoint} ({clock}) moved {move:+.3f} ps, "
                      f"{base[key]:.3f} to {eco[key]:.3f} ps")
                moved += 1
        failures += moved + missing
        worst[check] = max(worst[check], abs(largest))
        rows.append((label, len(base), len(eco), moved, missing, exempt, largest, largest_at))

    print(f"\n{'reading':<17} {'base':>7} {'ECO':>7} {'moved':>6} {'missing':>8} {'on_pclk':>8} {'largest_ps':>11}  endpoint")
    for label, base_count, eco_count, moved, missing, exempt, largest, largest_at in rows:
        print(f"{label:<17} {base_count:>7} {eco_count:>7} {moved:>6} {missing:>8} {exempt:>8} {largest:>+11.3f}  {largest_at}")
    print()
    if failures:
        print(f"FAIL {failures} endpoint readings moved more than {tolerance:g} ps or are missing")
    print(f"check_eco_endpoints: {len(endpoints)} endpoints, worst move {worst['setup']:.3f} ps setup, "
          f"{worst['hold']:.3f} ps hold, at both grades")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
