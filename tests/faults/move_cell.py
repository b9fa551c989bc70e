#!/usr/bin/env python3
"""Move the first placed cell of a DEF whose name starts with a prefix to a new origin in microns."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("prefix", help="start of the instance name, without escapes")
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)

    # DEF escapes brackets in names: u_lattice.u_rf.gen_entry\[0\].value\[0\]$_DFF_PP0_
    placed = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.M)
    for component in placed.finditer(text, components.start(), components.end()):
        name = component.group(2).replace("\\", "")
        if name.startswith(args.prefix):
            break
    else:
        sys.exit(f"no placed cell starts with {args.prefix} in {args.def_file}")
    x, y = round(args.x * units), round(args.y * units)
    text = text[:component.start()] + component.group(1) + f"( {x} {y} )" + text[component.end():]
    Path(args.def_file).write_text(text)
    print(f"{name} moved to ({args.x:.2f}, {args.y:.2f}) um")


if __name__ == "__main__":
    main()
