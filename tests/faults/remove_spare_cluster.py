#!/usr/bin/env python3
"""Remove one spare cluster's cells and their connections from a DEF."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("cluster", type=int)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    prefix = "spare_c%03d_" % args.cluster
    components = re.compile(r"^\s*- %s\S* \S+.*?;\n" % re.escape(prefix), re.M | re.S)
    text, removed = components.subn("", text)
    if not removed:
        sys.exit(f"no cell of {prefix} in {args.def_file}")
    text = re.sub(r" \( %s\S* \S+ \)" % re.escape(prefix), "", text)
    Path(args.def_file).write_text(text)
    print(f"removed {removed} cells of {prefix}")


if __name__ == "__main__":
    main()
