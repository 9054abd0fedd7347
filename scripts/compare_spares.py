"""Spare cells of the final layout against the floorplan's: same cells, masters and places."""

import sys


def read(path):
    cells = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"compare_spares: {path}:{number}: {len(fields)} fields, 6 expected")
            cells[fields[0]] = fields[1:]
    if not cells:
        sys.exit(f"compare_spares: {path} lists no spare cell")
    return cells


def main():
    placed, final = read(sys.argv[1]), read(sys.argv[2])
    failures = 0
    for name in sorted(placed.keys() | final.keys()):
        if name not in final:
            print(f"FAIL {name} is gone")
        elif name not in placed:
            print(f"FAIL {name} is new")
        elif placed[name] != final[name]:
            print(f"FAIL {name} was {' '.join(placed[name])}, is {' '.join(final[name])}")
        else:
            continue
        failures += 1
    if failures:
        sys.exit(f"check_spares: {failures} of {len(placed)} spare cells changed")
    print(f"check_spares: {len(placed)} spare cells keep their masters and places")


if __name__ == "__main__":
    main()
