#!/usr/bin/env python3
"""Write a copy of a SPEF with every capacitance and resistance scaled."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    lines = []
    section = None
    scaled = 0
    for line in Path(args.spef).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("*CAP", "*RES"):
            section = words[0]
        elif words and words[0].startswith("*"):
            section = None
            if words[0] == "*D_NET" and len(words) == 3:
                line = f"{words[0]} {words[1]} {float(words[2]) * args.factor:g}"
        elif section and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * args.factor:g}"
            line = " ".join(words)
            scaled += 1
        lines.append(line)
    if not scaled:
        sys.exit(f"no capacitance or resistance in {args.spef}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{scaled} values scaled by {args.factor:g} into {args.output}")


if __name__ == "__main__":
    main()
