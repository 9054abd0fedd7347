#!/usr/bin/env python3
"""Gather the kit's cell models into one file for simulation."""

import re
import sys

# The kit models RVT cells only. LVT and SLVT cells have the same function,
# so each R module is also written under its L and SL names. The files repeat
# the same UDPs, which are kept once.
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT MODEL.v...")
    output_path, model_paths = sys.argv[1], sys.argv[2:]

    blocks = {}
    for path in model_paths:
        for match in BLOCK.finditer(open(path).read()):
            blocks.setdefault((match.group(1), match.group(2)), match.group(0))
    if not blocks:
        sys.exit("cell_models: no modules found")

    with open(output_path, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        for (kind, name), text in blocks.items():
            output.write(f"`celldefine\n{text}\n`endcelldefine\n")
            if kind != "module" or not name.endswith("_ASAP7_75t_R"):
                continue
            for flavor in ("L", "SL"):
                twin = name[:-1] + flavor
                if ("module", twin) not in blocks:
                    renamed = text.replace(name, twin, 1)
                    output.write(f"`celldefine\n{renamed}\n`endcelldefine\n")
    modules = sum(1 for kind, _ in blocks if kind == "module")
    print(f"cell_models: {modules} modules from {len(model_paths)} files")


if __name__ == "__main__":
    main()
