#!/usr/bin/env python3
"""Move a pin of a DEF to the opposite edge, mirrored about the die's centre line."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("pin")
    parser.add_argument("--axis", choices=["x", "y"], default="x", help="x swaps east and west")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    x0, y0, x1, y1 = map(int, die.groups())

    # The pin's statement runs from its name to the first semicolon.
    start = re.search(rf"^\s*-\s+{re.escape(args.pin)}\s+\+\s+NET\b", text, re.M)
    if not start:
        sys.exit(f"no pin {args.pin} in {args.def_file}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if not placed:
        sys.exit(f"pin {args.pin} is not placed")
    x, y = int(placed.group(2)), int(placed.group(3))
    if args.axis == "x":
        x = x0 + x1 - x
    else:
        y = y0 + y1 - y
    moved = statement[:placed.start()] + f"+ {placed.group(1)} ( {x} {y} )" + statement[placed.end():]
    Path(args.def_file).write_text(text[:start.start()] + moved + text[end:])
    print(f"{args.pin} moved to ({x / 1000:.2f}, {y / 1000:.2f}) um")


if __name__ == "__main__":
    main()
