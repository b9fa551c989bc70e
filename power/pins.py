#!/usr/bin/env python3
"""Writes the signal pins of a final DEF (name, layer, box in DEF units) for the floorplan of release 2.3."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
if not section:
    sys.exit(f"pins: {arguments.def_file} has no PINS section")

pins = []
for entry in section.group(1).split(";\n"):
    if "USE POWER" in entry or "USE GROUND" in entry or not entry.strip():
        continue
    name = re.search(r"^\s*- (\S+)", entry)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not name or len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"pins: cannot read the pin entry {entry.strip()[:80]}")
    layer, x0, y0, x1, y1 = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    pins.append((name.group(1), layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))

with open(arguments.out, "w") as out:
    out.write(f"# Signal pins of {len(pins)} ports: name, layer, box in DEF units (written by power/pins.py)\n")
    for pin in sorted(pins):
        out.write("%s %s %d %d %d %d\n" % pin)
print(f"pins: {len(pins)} signal pins to {arguments.out}")
