#!/usr/bin/env python3
"""The frozen table of the 1.1 sign-off configuration, from the ECO's reports."""

import argparse
import sys

HEADER = """\
# Written by eco/freeze/frozen_table.py from the FREEZE ECO's reports, do not
# edit: `make freeze-frozen-table` writes it again and fails while the
# committed copy differs.

# Release 1.1 is an ECO on the signed-off 1.0 layout, which it must leave
# where it was: ports, pin shapes, pin order, outline and the place of every
# 1.0 cell. The netlist, the logic and the clock tree change with the
# function, and equivalence with the patched RTL and the project's clock
# report stand in for them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds FREEZE by a functional ECO on the signed-off 1.0 layout"
"""


def read_names(path):
    with open(path) as report:
        return [line.split()[0] for line in report if line.split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="the import stage's list of removed gates")
    parser.add_argument("--moved", required=True, help="the repair stage's list of moved 1.0 cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    removed = read_names(arguments.removed)
    moved = []
    with open(arguments.moved) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            name, before, after = fields
            if before == after:
                print(f"frozen_table: {name} moved without a new size", file=sys.stderr)
                return 1
            moved.append(name)
    for name in removed + moved:
        if '"' in name or "\\" in name:
            print(f"frozen_table: name {name} needs quoting", file=sys.stderr)
            return 1

    lines = [HEADER.rstrip("\n"), "except = ["]
    lines.append("    # 1.0 gates that drive nothing once the new cones are in, removed by the import")
    lines += [f'    "{name}",' for name in removed]
    if moved:
        lines.append("    # 1.0 cells that the repair resized and the legalizer moved, with no room left at")
        lines.append("    # the old site for the larger cell")
        lines += [f'    "{name}",' for name in moved]
    lines.append("]")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"frozen_table: {len(removed)} removed and {len(moved)} moved cells excepted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
