#!/usr/bin/env python3
"""Tie the scan enable of the last flop of one chain low in a netlist."""

import argparse
from pathlib import Path

from swap_scan_inputs import chain_ends, pin_span


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report", help="the flow's chain report")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    _, last = chain_ends(args.report, args.chain)
    start, end = pin_span(text, last, "SCE")
    Path(args.netlist).write_text(text[:start] + "1'b0" + text[end:])
    print(f"chain {args.chain}: scan enable of {last} tied low")


if __name__ == "__main__":
    main()
