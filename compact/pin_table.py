#!/usr/bin/env python3
"""Table of release 2.5's pins by port, from compact/pins.txt, for the integration notes."""

import argparse
import re
import sys

DIE_UM = (1893.12, 1258.74)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("pins", nargs="?", default="compact/pins.txt")
arguments = parser.parse_args()

ports = {}
for line in open(arguments.pins):
    if line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 6:
        sys.exit(f"pin table: cannot read {line.strip()}")
    name, layer = fields[0], fields[1]
    x0, y0, x1, y1 = (int(value) / 1000 for value in fields[2:])
    if abs(y1 - DIE_UM[1]) < 0.001:
        side, position = "north", (x0 + x1) / 2
    elif y0 == 0:
        side, position = "south", (x0 + x1) / 2
    elif x0 == 0:
        side, position = "west", (y0 + y1) / 2
    elif abs(x1 - DIE_UM[0]) < 0.001:
        side, position = "east", (y0 + y1) / 2
    else:
        sys.exit(f"pin table: {name} is on no edge")
    port = re.sub(r"\[\d+\]$", "", name)
    ports.setdefault((side, port), []).append((position, layer))

rows = []
for (side, port), pins in ports.items():
    positions = [position for position, _ in pins]
    layers = ", ".join(sorted({layer for _, layer in pins}))
    span = "%.2f" % min(positions) if len(pins) == 1 else "%.2f to %.2f" % (min(positions), max(positions))
    rows.append((side, min(positions), port, len(pins), layers, span))
order = {"west": 0, "east": 1, "north": 2, "south": 3}
rows.sort(key=lambda row: (order[row[0]], row[1]))

header = ("Port", "Pins", "Side", "Layers", "Position (um)")
table = [header] + [(port, str(count), side, layers, span) for side, _, port, count, layers, span in rows]
widths = [max(len(row[column]) for row in table) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in table[1:]:
    print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
