#!/usr/bin/env python3
"""Release 2.4's final layout: OpenROAD and the layout tool against sign-off's timing run."""

import argparse
import re
import sys
from pathlib import Path

COUNT = 20
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
DELAYS = {"setup": "max", "hold": "min"}
SIGNOFF_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin",
    "nearest", "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink",
    "slack", "unannotated", "warning", "width", "worst",
}
LIBRARY_RUNS = ("kit", "platform")


def fail(message):
    sys.exit(f"timer_compare: {message}")


def read_signoff(path):
    """Worst slack and every endpoint's slack, for one side of one corner."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    worst = {}
    ends = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in SIGNOFF_KINDS:
            fail(f"{path}:{number}: unknown line {line[:80]!r}")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "worst":
            if len(fields) != 3:
                fail(f"{path}:{number}: cannot read {line!r}")
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[4] in ("", "inf"):
                fail(f"{path}:{number}: cannot read {line!r}")
            delay, role, port, slack, end, start = fields[1:]
            key = (delay, end)
            if key not in ends or float(slack) < ends[key][0]:
                ends[key] = (float(slack), "port" if port == "1" else "pin", role, start)
    if not ended:
        fail(f"{path} has no end line, so sign-off's run did not finish")
    for delay in ("max", "min"):
        if delay not in worst:
            fail(f"{path} gives no worst {delay} slack")
    return worst, ends


def signoff_worst_ends(signoff):
    """Sign-off's 20 worst endpoints by check, each as (slack, kind, role, start, end)."""
    figures = {}
    for check, corner in CORNERS.items():
        worst, ends = read_signoff(signoff / corner / "sta.tsv")
        delay = DELAYS[check]
        listed = sorted((value[0], value[1], value[2], value[3], end) for (side, end), value in ends.items()
                        if side == delay)
        if len(listed) < COUNT:
            fail(f"sign-off lists only {len(listed)} {check} endpoints at {corner}")
        figures[check] = (worst[delay], listed[:COUNT])
    return figures


def read_run(path):
    """One timer run: worst slacks, its own 20 worst endpoints and sign-off's endpoints."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    worst = {}
    own = {"setup": [], "hold": []}
    listed = {"setup": {}, "hold": {}}
    pattern = re.compile(r"(worst (setup|hold) (slow|fast) (\S+)"
                         r"|(setup|hold) (slow|fast) (\S+) (\S+) (\S+)"
                         r"|endpoint (setup|hold) (slow|fast) (\S+) (\S+))$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line!r}")
        if match.group(2):
            worst[match.group(2)] = float(match.group(4))
        elif match.group(5):
            own[match.group(5)].append((float(match.group(7)), match.group(8), match.group(9)))
        else:
            listed[match.group(10)][match.group(13)] = float(match.group(12))
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"{path} gives no worst {check} slack")
        if len(own[check]) != COUNT:
            fail(f"{path} lists {len(own[check])} {check} endpoints, not {COUNT}")
    return worst, own, listed


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def read_path(path, endpoint, delay):
    """Stages of one path in a report_checks listing: (description, delay, time) of the arrival and required parts."""
    text = path.read_text()
    instance = endpoint.rsplit("/", 1)[0]
    for block in text.split("Startpoint: ")[1:]:
        if f"Endpoint: {instance}\n" not in block and f"Endpoint: {instance} " not in block:
            continue
        if f"Path Type: {delay}\n" not in block or f" {endpoint} (" not in block:
            continue
        stages = [("start", block.split("\n", 1)[0].strip(), 0.0, 0.0)]
        part = "arrival"
        for line in block.splitlines():
            if "data arrival time" in line:
                part = "required"
                continue
            if "data required time" in line:
                break
            fields = line.split()
            numbers = []
            for field in fields:
                try:
                    numbers.append(float(field))
                except ValueError:
                    break
            description = " ".join(fields[len(numbers):])
            if len(numbers) >= 2 and description:
                stages.append((part, description, numbers[-2], numbers[-1]))
        if not stages:
            fail(f"{path}: the path to {endpoint} has no stages")
        return stages
    fail(f"{path} holds no {delay} path to {endpoint}")


def stage_table(runs, pair, endpoint, delay):
    """Two runs' paths to one endpoint, stage by stage, where the stage's delay differs."""
    first, second = (read_path(runs / f"{name}.paths", endpoint, delay) for name in pair)
    title = f"{pair[0]} against {pair[1]}, {delay} path to {endpoint}"
    if [stage[:2] for stage in first] != [stage[:2] for stage in second]:
        return f"{title}: the paths start at {first[0][1]} and {second[0][1]} and are not compared.\n"
    rows = []
    for (part, description, delay_one, time_one), (_, _, delay_two, time_two) in zip(first[1:], second[1:]):
        if abs(delay_one - delay_two) >= 0.0005 or description.startswith(("clock", "library", "data")):
            rows.append([part, description, f"{delay_one:.4f}", f"{delay_two:.4f}",
                         f"{delay_one - delay_two:+.4f}", f"{time_one:.4f}", f"{time_two:.4f}"])
    header = ["part", "stage", f"{pair[0]} delay", f"{pair[1]} delay", "difference", f"{pair[0]} time",
              f"{pair[1]} time"]
    return f"{title}, stages whose delay differs by 0.5 ps or more:\n\n{table(header, rows)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's timing folder of the func mode")
    parser.add_argument("--runs", type=Path, required=True, help="folder of the timer runs")
    parser.add_argument("--list", type=Path, help="write sign-off's worst endpoints for the timer runs and stop")
    parser.add_argument("--endpoints", default="", help="endpoints whose paths are compared stage by stage")
    parser.add_argument("--pairs", default="kit:platform", help="runs whose paths are compared, as A:B")
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    figures = signoff_worst_ends(options.signoff)
    if options.list:
        lines = [f"{check} {kind} {end}" for check, (_, listed) in figures.items()
                 for _, kind, _, _, end in listed]
        options.list.write_text("\n".join(lines) + "\n")
        return
    if not options.out:
        fail("--out is needed unless --list is given")

    runs = {path.stem: read_run(path) for path in sorted(options.runs.glob("*.txt"))
            if path.stem != options.out.stem and path.stem != "endpoints"}
    for name in LIBRARY_RUNS:
        if name not in runs:
            fail(f"no {name} run in {options.runs}")

    sections = []
    rows = []
    for check in ("setup", "hold"):
        signoff_worst = figures[check][0]
        kit, platform = (runs[name][0][check] for name in LIBRARY_RUNS)
        rows.append([check, CORNERS[check], f"{signoff_worst:.4f}", f"{kit:.4f}", f"{platform:.4f}",
                     f"{kit - signoff_worst:+.4f}", f"{platform - signoff_worst:+.4f}"])
    sections.append("Worst slack (ns)\n\n" + table(
        ["check", "corner", "sign-off", "kit 0.1.4", "platform 0.1.3", "kit - sign-off", "platform - sign-off"],
        rows))

    for check in ("setup", "hold"):
        rows = []
        for slack, _, role, start, end in figures[check][1]:
            values = []
            for name in LIBRARY_RUNS:
                listed = runs[name][2][check]
                if end not in listed:
                    fail(f"the {name} run gives no {check} slack for {end}")
                values.append(listed[end])
            rows.append([end, role, f"{slack:.4f}", f"{values[0]:.4f}", f"{values[1]:.4f}",
                         f"{values[0] - slack:+.4f}", f"{values[1] - slack:+.4f}"])
        sections.append(f"Sign-off's {COUNT} worst {check} endpoints at {CORNERS[check]} (ns)\n\n" + table(
            ["endpoint", "check", "sign-off", "kit", "platform", "kit - sign-off", "platform - sign-off"], rows))

    for check in ("setup", "hold"):
        rows = [[index + 1, f"{slack:.4f}", end, start]
                for index, (slack, end, start) in enumerate(runs["kit"][1][check])]
        sections.append(f"The kit run's own {COUNT} worst {check} endpoints (ns)\n\n" + table(
            ["rank", "slack", "endpoint", "startpoint"], rows))

    rows = []
    for name, (worst, own, _) in runs.items():
        rows.append([name, f"{worst['setup']:.4f}", f"{worst['hold']:.4f}", own["setup"][0][1], own["hold"][0][1]])
    sections.append("Worst slack by run (ns)\n\n" + table(
        ["run", "setup slow", "hold fast", "worst setup endpoint", "worst hold endpoint"], rows))

    for pair in options.pairs.split():
        pair = pair.split(":")
        for name in pair:
            if name not in runs:
                fail(f"no {name} run in {options.runs}")
        for endpoint in options.endpoints.split():
            for delay in ("max", "min"):
                sections.append(stage_table(options.runs, pair, endpoint, delay))

    options.out.write_text("\n\n".join(section.rstrip() for section in sections) + "\n")
    print(sections[0])


if __name__ == "__main__":
    main()
