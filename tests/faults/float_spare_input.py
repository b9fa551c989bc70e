#!/usr/bin/env python3
"""Take one input pin of a cell off its net in a DEF."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("pin")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    text, removed = re.subn(r" \( %s %s \)" % (re.escape(args.instance), re.escape(args.pin)), "", text)
    if removed != 1:
        sys.exit(f"{args.instance}/{args.pin} is on {removed} nets in {args.def_file}")
    Path(args.def_file).write_text(text)
    print(f"{args.instance}/{args.pin} floats")


if __name__ == "__main__":
    main()
