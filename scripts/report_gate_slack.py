"""Setup at SS and hold at FF of every clock gate's enable, from a sign-off run's timing tables."""

import re
import sys
from pathlib import Path

ENABLE = re.compile(r"^(?P<gate>.+)\.u_icg/ENA$")


def read_slacks(path, kind):
    slacks = {}
    if not path.is_file():
        sys.exit(f"report_gate_slack: no timing table {path}")
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != kind:
                continue
            if len(fields) < 6:
                sys.exit(f"report_gate_slack: {path}: short slack row")
            match = ENABLE.match(fields[5])
            if match and not match["gate"].startswith("spare_"):
                slack = float(fields[4]) * 1000.0
                gate = match["gate"]
                slacks[gate] = min(slack, slacks.get(gate, slack))
    return slacks


def family(gate):
    return re.sub(r"\[\d+\]", "[]", gate)


def main():
    run = Path(sys.argv[1])
    output = Path(sys.argv[2])
    columns = []
    for mode in ("func", "scan_shift"):
        columns.append((f"{mode} setup SS", read_slacks(run / "timing" / mode / "SS" / "sta.tsv", "setup")))
        columns.append((f"{mode} hold FF", read_slacks(run / "timing" / mode / "FF" / "sta.tsv", "hold")))
    gates = set(columns[0][1])
    if not gates:
        sys.exit(f"report_gate_slack: no clock gate enable in {run}")
    for name, slacks in columns:
        if set(slacks) != gates:
            missing = sorted(gates ^ set(slacks))
            sys.exit(f"report_gate_slack: {name} lacks {len(missing)} gates, such as {missing[0]}")

    families = {}
    for gate in gates:
        families.setdefault(family(gate), []).append(gate)
    lines = [f"Clock gate enables in {run} (ps, worst of each family)", ""]
    header = f"{'family':<48} {'gates':>5}" + "".join(f" {name:>18}" for name, _ in columns)
    lines += [header, "-" * len(header)]
    for name in sorted(families):
        members = families[name]
        row = f"{name:<48} {len(members):>5}"
        for _, slacks in columns:
            row += f" {min(slacks[gate] for gate in members):>18.1f}"
        lines.append(row)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    worst = min(columns[0][1].values())
    print(f"report_gate_slack: {len(gates)} gates in {len(families)} families, worst func setup {worst:.1f} ps")


if __name__ == "__main__":
    main()
