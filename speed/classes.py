#!/usr/bin/env python3
"""Max-delay slack of the slow corner in func mode, by class of endpoint."""

import argparse
import csv
import math
import os
import re
import sys

SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
CLOCK_GATE_MASTER = "sg13g2_slgcp_1"
NEAR_NS = 0.3
TOLERANCE_NS = 0.002
LISTED = 5
TRACED = 3


class ClassError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ClassError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def instance_of(pin):
    return pin.rpartition("/")[0]


# Facts
def read_facts(path):
    """The max-delay endpoints of sta.tsv, each with its worst slack, and the masters of the instances."""
    endpoints = {}
    kinds = {}
    masters = {}
    register_masters = set()
    lines = 0
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "cell" and len(fields) >= 4:
            for instance in fields[3:]:
                masters[instance] = fields[1]
        elif fields[0] == "cell_arc" and len(fields) >= 3 and fields[2] == "Reg Clk to Q":
            register_masters.add(fields[1])
        elif fields[:2] == ["slack", "max"]:
            try:
                if len(fields) != 7 or fields[3] not in ("0", "1") or not fields[5]:
                    raise ValueError
                slack = float(fields[4])
                if not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise ClassError(f"{path}:{number}: cannot parse: {line}")
            kind, port, _, pin, start = fields[2:]
            lines += 1
            kinds[kind] = kinds.get(kind, 0) + 1
            # An endpoint timed in two path groups (a max_delay bound and its own clock) keeps the worse slack.
            if pin not in endpoints or slack < endpoints[pin]["slack"]:
                endpoints[pin] = {"pin": pin, "start": start, "kind": kind, "port": port == "1", "slack": slack}
    if not ended:
        raise ClassError(f"{path} has no end line, so sign-off's timing did not finish writing it")
    if not endpoints:
        raise ClassError(f"{path} has no max slack lines")
    return list(endpoints.values()), kinds, lines, masters, register_masters


# Classes
OPERAND_REGISTERS = ("u_lattice.u_cmul_0.a_reg", "u_lattice.u_cmul_0.b_reg",
                     "u_lattice.u_cmul_1.a_reg", "u_lattice.u_cmul_1.b_reg")


def is_port(name):
    return name != "" and "/" not in name


def make_rules(masters, register_masters):
    """The classes in order of precedence, each with its test of an endpoint."""
    def master_is(instance, master, by_name):
        return masters[instance] == master if instance in masters else by_name

    def sram(instance):
        return master_is(instance, SRAM_MASTER, instance.endswith(".u_macro"))

    def clock_gate(instance):
        return master_is(instance, CLOCK_GATE_MASTER, instance.endswith(".u_cell"))

    def top_register(instance):
        return "." not in instance and (masters[instance] in register_masters if instance in masters else True)

    def sram_output(pin):
        return pin.rpartition("/")[2].startswith("A_DOUT") and sram(instance_of(pin))

    return [
        ("ports", lambda end: end["port"] or is_port(end["start"])),
        ("sram_pins", lambda end: sram(end["instance"]) or sram_output(end["start"])),
        ("gate_enables", lambda end: end["pin"].endswith("/GATE") and clock_gate(end["instance"])),
        ("rf_operands", lambda end: end["instance"].startswith(OPERAND_REGISTERS)),
        ("multipliers", lambda end: end["pin"].startswith("u_lattice.u_cmul_")),
        ("power_recip_scaler", lambda end: end["pin"].startswith(
            ("u_lattice.u_power.", "u_lattice.u_recip.", "u_lattice.u_scaler."))),
        ("lane_handin", lambda end: end["start"].startswith("u_lane[1].") and end["pin"].startswith("u_lane[2].")),
        ("lanes", lambda end: re.match(r"u_lane\[\d+\]\.", end["pin"]) is not None),
        ("combine", lambda end: end["pin"].startswith("u_combine.")),
        ("ring_bist_control", lambda end: end["pin"].startswith(("u_ring.", "u_bist.", "u_ctrl.", "u_reset_sync_"))
            or top_register(end["instance"])),
        ("lattice_other", lambda end: end["pin"].startswith(("u_lattice.", "u_input."))),
    ]


def classify(endpoints, rules):
    members = {name: [] for name, _ in rules}
    for end in endpoints:
        end["instance"] = instance_of(end["pin"])
        for name, rule in rules:
            if rule(end):
                members[name].append(end)
                break
        else:
            raise ClassError(f"no class claims endpoint {end['pin']} (from {end['start'] or 'no startpoint'})")
    for ends in members.values():
        ends.sort(key=lambda end: (end["slack"], end["pin"]))
    return members


def summary(ends):
    slacks = [end["slack"] for end in ends]
    return {
        "endpoints": len(ends),
        "worst": min(slacks) if slacks else None,
        "tns": sum(slack for slack in slacks if slack < 0),
        "failing": sum(slack < 0 for slack in slacks),
        "near": sum(slack < NEAR_NS for slack in slacks),
    }


# Paths
ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*)(?:[\^v] )?(.*?)\s*$")
PIN = re.compile(r"^(\S+) \((.+)\)$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
CLOCK_LINES = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
LIBRARY = re.compile(r"^(library|clock gating) \S+ time$")


def report_rows(lines, first):
    """The rows of one path's table from the line after its dashes, as (increment, time, description)."""
    rows = []
    for line in lines[first:]:
        if line.startswith("---"):
            break
        if not line.strip():
            continue
        match = ROW.match(line)
        numbers = [float(number) for number in match.group(1).split()]
        if not numbers:
            raise ClassError(f"path line without a time: {line.strip()}")
        rows.append((numbers[-2] if len(numbers) > 1 else None, numbers[-1], match.group(2)))
    return rows


def split_path(text):
    """One report_checks path in full_clock_expanded form, split into the parts of its slack."""
    lines = text.splitlines()
    start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
    group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
    table = next((number for number, line in enumerate(lines) if line.startswith("---")), None)
    slack = next((float(line.split()[0]) for line in lines if re.match(r"^\s*-?\d+\.\d+\s+slack \(", line)), None)
    if table is None or slack is None:
        raise ClassError(f"cannot read the path from {start}")
    rows = report_rows(lines, table + 1)
    parts = {"group": group, "start": start, "launch_edge": 0.0, "launch_latency": 0.0, "input_delay": 0.0,
             "cells": 0.0, "wires": 0.0, "capture_edge": 0.0, "capture_latency": None, "crpr": 0.0,
             "uncertainty": 0.0, "library": 0.0, "output_delay": 0.0, "slack": slack}

    # Launch clock and data path
    at = 0
    in_data = False
    previous = None
    while at < len(rows):
        increment, time, description = rows[at]
        at += 1
        if description == "data arrival time":
            parts["arrival"] = time
            break
        pin = PIN.match(description)
        if not in_data:
            if EDGE.match(description):
                parts["launch_edge"] = time
            elif description == "input external delay":
                parts["launch_latency"] = time - increment - parts["launch_edge"]
                parts["input_delay"] = increment
                in_data = True
                previous_time = time
            elif pin and instance_of(pin.group(1)) == start:
                parts["launch_latency"] = time - parts["launch_edge"]
                in_data = True
                previous_time = time
                previous = start
            elif not pin and description not in CLOCK_LINES:
                raise ClassError(f"unexpected line in the launch clock of the path from {start}: {description}")
            continue
        if not pin:
            raise ClassError(f"unexpected line in the data path from {start}: {description}")
        name, cell = pin.groups()
        # A port's own line carries the delay of its driving cell.
        owner = instance_of(name) if "/" in name else None
        if cell == "in" or owner is not None and owner == previous:
            parts["cells"] += time - previous_time
        else:
            parts["wires"] += time - previous_time
        previous = owner
        previous_time = time
    if not in_data or "arrival" not in parts:
        raise ClassError(f"cannot find the data path from {start}")

    # Capture clock and check
    edge_seen = False
    while at < len(rows):
        increment, time, description = rows[at]
        at += 1
        if description == "data required time":
            parts["required"] = time
            break
        if EDGE.match(description) or description == "max_delay":
            parts["capture_edge"] = time
            edge_seen = True
            continue
        adjustment = True
        if description == "clock uncertainty":
            parts["uncertainty"] = -increment
        elif description == "clock reconvergence pessimism":
            parts["crpr"] = increment
        elif LIBRARY.match(description):
            parts["library"] = -increment
        elif description == "output external delay":
            parts["output_delay"] = -increment
        elif PIN.match(description) or description in CLOCK_LINES:
            adjustment = False
        else:
            raise ClassError(f"unexpected line in the capture side of the path from {start}: {description}")
        if adjustment and parts["capture_latency"] is None:
            parts["capture_latency"] = time - increment - parts["capture_edge"]
    if not edge_seen or "required" not in parts:
        raise ClassError(f"cannot find the required time of the path from {start}")
    if parts["capture_latency"] is None:
        parts["capture_latency"] = parts["required"] - parts["capture_edge"]

    parts["data"] = parts["cells"] + parts["wires"]
    parts["cycle"] = parts["capture_edge"] - parts["launch_edge"]
    parts["skew"] = parts["capture_latency"] - parts["launch_latency"]
    parts["sum"] = (parts["cycle"] + parts["skew"] + parts["crpr"] - parts["uncertainty"] - parts["library"]
                    - parts["input_delay"] - parts["output_delay"] - parts["data"])
    return parts


def read_paths(path, wanted):
    """The worst path to each wanted endpoint, from the blocks that paths.tcl writes."""
    blocks = {}
    endpoint = None
    for line in read_text(path).splitlines():
        if line.startswith("path\t"):
            fields = line.split("\t")
            if len(fields) != 3:
                raise ClassError(f"{path}: cannot parse: {line}")
            endpoint = fields[2]
            blocks[endpoint] = []
        elif endpoint is not None:
            blocks[endpoint].append(line)
    found = {}
    for pin in wanted:
        if pin not in blocks:
            raise ClassError(f"{path} lacks endpoint {pin}")
        reports = re.split(r"\n(?=Startpoint: )", "\n".join(blocks[pin]).strip())
        reports = [report for report in reports if report.startswith("Startpoint: ")]
        if not reports:
            raise ClassError(f"{path} has no path to {pin}")
        try:
            splits = [split_path(report) for report in reports]
        except ClassError as error:
            raise ClassError(f"{path}, endpoint {pin}: {error}")
        found[pin] = min(splits, key=lambda parts: parts["slack"])
    return found


# Report
def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def write_report(out, timing, members, kinds, lines, endpoints, paths):
    text = [f"Max-delay slack by class, func mode at the slow corner ({os.path.join(timing, 'sta.tsv')})", ""]
    checks = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
    text.append(f"Checks: {checks} ({lines} slack lines, {len(endpoints)} endpoints).")
    if lines != len(endpoints):
        text.append(f"{lines - len(endpoints)} endpoints are timed in two path groups and keep the worse slack.")
    text.append("")

    header = f"{'class':<20} {'endpoints':>9} {'worst_ns':>9} {'tns_ns':>10} {'failing':>8} {f'below_{NEAR_NS}':>9}"
    text += [header, "-" * len(header)]
    rows = []
    for name, ends in members.items():
        rows.append((name, summary(ends)))
    rows.append(("total", summary(endpoints)))
    for name, figures in rows:
        if name == "total":
            text.append("-" * len(header))
        text.append(f"{name:<20} {figures['endpoints']:>9} {number(figures['worst']):>9} {number(figures['tns']):>10} "
                    f"{figures['failing']:>8} {figures['near']:>9}")
    with open(os.path.join(out, "classes.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "endpoints", "worst_ns", "tns_ns", "failing", f"below_{NEAR_NS}_ns"])
        for name, figures in rows:
            writer.writerow([name, figures["endpoints"], number(figures["worst"], 6), number(figures["tns"], 6),
                             figures["failing"], figures["near"]])

    text += ["", "Worst endpoints of each class", ""]
    for name, ends in members.items():
        text.append(f"{name}")
        for end in ends[:LISTED]:
            text.append(f"  {end['slack']:8.3f}  {end['kind']:<13} {end['pin']}  from {end['start']}")
        if not ends:
            text.append("  (none)")
    if paths:
        text += ["", "Worst paths of each class, in ns (skew is capture minus launch latency)", ""]
        columns = ["slack", "cycle", "launch", "capture", "skew", "crpr", "uncert", "library", "in_out", "cells", "wires"]
        text.append(f"{'class':<20} {'check':<13}" + " ".join(f"{column:>8}" for column in columns) + "  endpoint")
        for name, ends in members.items():
            for end in ends[:TRACED]:
                parts = paths[end["pin"]]
                values = [parts["slack"], parts["cycle"], parts["launch_latency"], parts["capture_latency"],
                          parts["skew"], parts["crpr"], parts["uncertainty"], parts["library"],
                          parts["input_delay"] + parts["output_delay"], parts["cells"], parts["wires"]]
                check = "max_delay" if parts["group"] == "path delay" else end["kind"]
                text.append(f"{name:<20} {check:<13}" + " ".join(f"{value:8.4f}" for value in values) + f"  {end['pin']}")
        text += ["", "cycle is the capture edge minus the launch edge, or the bound of a max_delay path, whose clock",
                 "latencies are ignored. library is the setup or recovery time, in_out the external input or output",
                 "delay, and cells includes clock-to-Q and an input port's driving cell."]
    with open(os.path.join(out, "classes.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder, OUT/timing/func/slow_1p08V_125C")
    parser.add_argument("--out", required=True, help="folder for classes.txt, classes.csv and worst_endpoints.txt")
    parser.add_argument("--paths", help="report written by speed/paths.tcl for worst_endpoints.txt")
    args = parser.parse_args()

    try:
        endpoints, kinds, lines, masters, register_masters = read_facts(os.path.join(args.timing, "sta.tsv"))
        members = classify(endpoints, make_rules(masters, register_masters))
        traced = [end for ends in members.values() for end in ends[:TRACED]]

        paths = {}
        if args.paths:
            paths = read_paths(args.paths, [end["pin"] for end in traced])
            for end in traced:
                parts = paths[end["pin"]]
                if abs(parts["sum"] - parts["slack"]) > TOLERANCE_NS:
                    raise ClassError(f"the parts of the path to {end['pin']} add up to {parts['sum']:.4f} ns, "
                                     f"but its slack is {parts['slack']:.4f} ns")
                # A different slack means paths.tcl timed the layout otherwise than sign-off did.
                if abs(parts["slack"] - end["slack"]) > TOLERANCE_NS:
                    raise ClassError(f"the path to {end['pin']} has {parts['slack']:.4f} ns of slack in {args.paths}, "
                                     f"but sign-off gives {end['slack']:.4f} ns")
    except ClassError as error:
        sys.exit(f"classes: {error}")

    os.makedirs(args.out, exist_ok=True)
    write_report(args.out, args.timing, members, kinds, lines, endpoints, paths)
    with open(os.path.join(args.out, "worst_endpoints.txt"), "w") as handle:
        for name, ends in members.items():
            for end in ends[:TRACED]:
                handle.write(f"{name}\t{end['pin']}\t{end['start']}\n")

    worst = min(endpoints, key=lambda end: end["slack"])
    checked = f", {len(traced)} worst paths split and checked" if paths else ""
    print(f"classes: {len(endpoints)} endpoints in {len(members)} classes, worst {worst['slack']:.3f} ns "
          f"at {worst['pin']}{checked}; see {os.path.join(args.out, 'classes.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
