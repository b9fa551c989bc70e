#!/usr/bin/env python3
"""Swap the scan inputs of the first and last flop of one chain in a netlist."""

import argparse
import re
import sys
from pathlib import Path


def chain_ends(report, chain):
    for line in Path(report).read_text().splitlines()[1:]:
        fields = line.split()
        if fields and fields[0] == str(chain):
            return fields[-3], fields[-1]
    sys.exit(f"chain {chain} is not in {report}")


def pin_span(text, instance, pin="SCD"):
    # Instance names in the netlist are escaped: \u_bist.addr_q[0]$_DFF_PP0_
    name = re.escape(instance if re.fullmatch(r"\w+", instance) else "\\" + instance)
    header = re.search(rf"^\s*\w+\s+{name}\s+\(", text, re.M)
    if not header:
        sys.exit(f"no instance {instance}")
    end = text.index(");", header.end())
    connection = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, header.end(), end)
    if not connection:
        sys.exit(f"{instance} has no pin {pin}")
    return connection.start(1), connection.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report", help="the flow's chain report")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    first, last = chain_ends(args.report, args.chain)
    (a0, a1), (b0, b1) = sorted([pin_span(text, first), pin_span(text, last)])
    text = text[:a0] + text[b0:b1] + text[a1:b0] + text[a0:a1] + text[b1:]
    Path(args.netlist).write_text(text)
    print(f"chain {args.chain}: scan inputs of {first} and {last} swapped")


if __name__ == "__main__":
    main()
