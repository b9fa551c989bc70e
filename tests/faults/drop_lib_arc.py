#!/usr/bin/env python3
"""Drop one timing arc of a pin from a Liberty view, in place."""

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("pin")
    parser.add_argument("--type", default="setup_rising", help="timing_type of the arc")
    args = parser.parse_args()

    text = Path(args.liberty).read_text()
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text)
    if not pin:
        sys.exit(f"no pin {args.pin} in {args.liberty}")
    pin_end = group_end(text, pin.start())

    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if timing.start() < pin.start():
            continue
        end = group_end(text, timing.start())
        if re.search(rf"\btiming_type\s*:\s*{re.escape(args.type)}\s*;", text[timing.start():end]):
            line_start = text.rindex("\n", 0, timing.start()) + 1
            Path(args.liberty).write_text(text[:line_start] + text[end:].lstrip(" ").removeprefix("\n"))
            print(f"{args.type} arc of {args.pin} dropped from {args.liberty}")
            return
    sys.exit(f"pin {args.pin} has no {args.type} arc in {args.liberty}")


if __name__ == "__main__":
    main()
