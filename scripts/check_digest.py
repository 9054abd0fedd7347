#!/usr/bin/env python3
"""Compare files with the SHA-256 digests recorded for them, or record them."""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    mode, record, root = sys.argv[1:4]
    if mode == "write":
        names = sys.argv[4:]
        with open(record, "w") as out:
            out.write("# SHA-256 of the released layout as make rebuilds it, relative to the\n")
            out.write("# build folder. Written by make base-digest at the end of make signoff,\n")
            out.write("# and read by make check-base-digest before a metal-only ECO.\n")
            for name in names:
                out.write(f"{digest(os.path.join(root, name))}  {name}\n")
        return

    if not os.path.isfile(record):
        sys.exit(f"check_base_digest: no record {record}; make base-digest writes it from the released build")
    failures = 0
    checked = 0
    with open(record) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"check_base_digest: unparsed line '{line.rstrip()}'")
            expected, name = fields
            path = os.path.join(root, name)
            if not os.path.isfile(path):
                print(f"FAIL {name}: not built")
                failures += 1
                continue
            found = digest(path)
            checked += 1
            if found != expected:
                print(f"FAIL {name}: {found} against the recorded {expected}")
                failures += 1
    if checked + failures == 0:
        sys.exit("check_base_digest: no digest recorded")
    verdict = "differs from" if failures else "equals"
    print(f"check_base_digest: {checked} files read, {failures} differ; the layout {verdict} the released one")
    sys.exit(1 if failures else 0)


main()
