#!/usr/bin/env python3
"""Output samples of two copies of kirriemuir_ec compared, each at its own clk period."""

import argparse
import bisect
import collections
import concurrent.futures
import csv
import glob
import os
import re
import shlex
import subprocess
import sys
import time

BENCH = "tb/kirriemuir_ec_tb.sv"
CELLS = ["tb/cells/sg13g2_slgcp_1.v", "tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]
BENCH_TOP = "kirriemuir_ec_tb"
DUT_SCOPE = (BENCH_TOP, "dut")
DUMP_MODULE = "samples_dump"
PORTS = {"clk": 1, "rx_tvalid": 1, "rx_tuser": 2, "out_tvalid": 1, "out_tuser": 2, "out_tdata": 24}
PLACEHOLDERS = ("{files}", "{test}", "{period}", "{vcd}", "{dump}")
SIDES = ("reference", "copy")

# A received beat of the same carrier within this many cycles before an
# output is its candidate, the latency bound of the requirements
LATENCY_BOUND = 36
SHOWN_MISMATCHES = 5
TIME_UNITS = {"s": 10 ** 15, "ms": 10 ** 12, "us": 10 ** 9, "ns": 10 ** 6, "ps": 10 ** 3, "fs": 1}


class CheckError(Exception):
    pass


# Run setup
def sources(root):
    rtl = sorted(glob.glob(os.path.join(root, "rtl", "*.v")) + glob.glob(os.path.join(root, "rtl", "*.sv")))
    if not rtl:
        raise CheckError("no RTL in %s/rtl" % root)
    files = [os.path.join(root, BENCH)] + [os.path.join(root, cell) for cell in CELLS]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError("%s is missing" % path)
    return files + rtl


def case_folder(root):
    """The folder from which the bench reads its cases, relative to the project root."""
    with open(os.path.join(root, BENCH)) as bench:
        found = re.search(r'\bstring\s+case_dir\s*=\s*"([^"]*)"', bench.read())
    if not found:
        raise CheckError("the bench in %s names no case_dir" % root)
    return found.group(1)


def dump_module():
    signals = ",\n      ".join("%s.%s" % (".".join(DUT_SCOPE), port) for port in PORTS)
    return ("// Ports of the sample comparison, written by speed/samples.py\n"
            "module %s;\n\n  string vcd = \"samples.vcd\";\n\n  initial begin\n"
            "    void'($value$plusargs(\"samples_vcd=%%s\", vcd));\n    $dumpfile(vcd);\n"
            "    $dumpvars(0,\n      %s);\n  end\n\nendmodule\n" % (DUMP_MODULE, signals))


def prepare(arguments):
    missing = [name for name in PLACEHOLDERS if name not in arguments.simulate]
    if missing:
        raise CheckError("the simulator command has no %s" % " ".join(missing))
    os.makedirs(arguments.build, exist_ok=True)
    dump = os.path.join(arguments.build, DUMP_MODULE + ".sv")
    with open(dump, "w") as out:
        out.write(dump_module())

    for side, root in zip(SIDES, (arguments.reference, arguments.copy)):
        cases = case_folder(root)
        for test in arguments.tests:
            if not os.path.isfile(os.path.join(cases, test + ".hex")):
                raise CheckError("the bench in %s reads %s/%s.hex, which is missing (run from the project root)"
                                 % (root, cases, test))
        with open(os.path.join(arguments.build, side + ".f"), "w") as out:
            out.write("\n".join(sources(root) + [dump]) + "\n")


# VCD
def full_width(value, width):
    value = value.lower()
    if len(value) >= width:
        return value[len(value) - width:]
    fill = value[:1] if value[:1] in ("x", "z") else "0"
    return fill * (width - len(value)) + value


def hexadecimal(bits):
    if re.fullmatch(r"[01]+", bits):
        return "%0*x" % ((len(bits) + 3) // 4, int(bits, 2))
    return "b" + bits


def carrier_text(bits):
    return str(int(bits, 2)) if re.fullmatch(r"[01]+", bits) else bits


def read_header(vcd):
    names = {}
    scope = []
    unit = None
    header = ""
    for line in vcd:
        header += line
        if "$end" not in line:
            continue
        words = header.split()
        header = ""
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$timescale":
            found = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(words[1:-1]))
            if found:
                unit = int(found.group(1)) * TIME_UNITS[found.group(2)]
        elif words[0] == "$var" and tuple(scope) == DUT_SCOPE:
            names.setdefault(words[3], []).append(words[4])
        elif words[0] == "$enddefinitions":
            return names, unit
    raise CheckError("no end of definitions")


def read_vcd(path, period_ns):
    """Received beats and output samples at the rising clk edges, each with
    the cycle number of its edge. Values are taken as they stood before the
    edge, as the DUT and the receiver see them."""
    if not os.path.isfile(path):
        raise CheckError("no VCD %s" % path)
    if os.path.getsize(path) == 0:
        raise CheckError("empty VCD %s" % path)

    with open(path, errors="replace", buffering=1 << 22) as vcd:
        names, unit = read_header(vcd)
        ports = {}
        for ident, found in names.items():
            for name in found:
                if name in PORTS:
                    ports[name] = ident
        missing = [port for port in PORTS if port not in ports]
        if missing:
            raise CheckError("%s has no %s under %s" % (path, " ".join(missing), ".".join(DUT_SCOPE)))
        watched = {ident: port for port, ident in ports.items()}

        values = {port: "x" for port in PORTS}
        changes = {}
        cycle = 0
        rises = []
        beats = []
        samples = []
        now = 0

        def close_step():
            nonlocal cycle
            clock = changes.get("clk")
            if clock == "1" and values["clk"] != "1":
                cycle += 1
                if len(rises) < 3:
                    rises.append(now)
                if values["rx_tvalid"] == "1":
                    beats.append((cycle, full_width(values["rx_tuser"], 2)))
                if values["out_tvalid"] == "1":
                    samples.append((cycle, full_width(values["out_tuser"], 2),
                                    full_width(values["out_tdata"], 24)))
            values.update(changes)
            changes.clear()

        for line in vcd:
            first = line[:1]
            if first == "#":
                close_step()
                now = int(line[1:])
            elif first in ("b", "B"):
                value, ident = line.split()
                port = watched.get(ident)
                if port:
                    changes[port] = value[1:]
            elif first in ("0", "1", "x", "z", "X", "Z"):
                port = watched.get(line[1:].strip())
                if port:
                    changes[port] = first.lower()
        close_step()

    if cycle == 0:
        raise CheckError("clk never rises in %s" % path)

    # The clk period must be the one asked for, since a command that drops
    # {period} would run both copies at the bench's default
    if unit and len(rises) >= 3:
        measured = (rises[2] - rises[1]) * unit / 1e6
        if abs(measured - period_ns) > 0.002:
            raise CheckError("clk period in %s is %.3f ns, not %.3f ns" % (path, measured, period_ns))
    return beats, samples


# Runs
def bench_result(log_path):
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip() and not line.startswith("FIGURE ")]
    return lines[-1] if lines else "empty log"


def run_side(arguments, test, side, period):
    begin = time.time()
    folder = os.path.join(arguments.build, test)
    os.makedirs(folder, exist_ok=True)
    vcd = os.path.join(folder, side + ".vcd")
    log_path = os.path.join(folder, side + ".log")
    if os.path.exists(vcd):
        os.remove(vcd)
    command = arguments.simulate.format(files=shlex.quote(os.path.join(arguments.build, side + ".f")),
                                        test=shlex.quote(test), period=period, vcd=shlex.quote(vcd),
                                        dump=DUMP_MODULE)
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode

    outcome = {"bench": bench_result(log_path), "errors": [], "beats": None, "samples": None}
    if status != 0 and outcome["bench"] == "BENCH PASS":
        outcome["bench"] = "exit %d" % status
    if outcome["bench"] != "BENCH PASS":
        outcome["errors"].append("the %s run ends with '%s' (%s)" % (side, outcome["bench"], log_path))

    # A failed bench is compared as well, since its first mismatch shows
    # where it went wrong
    try:
        outcome["beats"], outcome["samples"] = read_vcd(vcd, float(period))
    except (CheckError, OSError, ValueError) as error:
        outcome["errors"].append(str(error))
    finally:
        if not arguments.keep_vcd and os.path.exists(vcd):
            os.remove(vcd)
    outcome["seconds"] = time.time() - begin
    return outcome


# Matching
def match(beats, samples):
    """Each output sample with the received beat that it came from. The match
    holds when exactly one beat of the same carrier lies in the latency
    bound before the output. Otherwise the newest beat of the carrier
    stands in, and the sample is marked ambiguous."""
    cycles = collections.defaultdict(list)
    indices = collections.defaultdict(list)
    for index, (cycle, carrier) in enumerate(beats):
        cycles[carrier].append(cycle)
        indices[carrier].append(index)
    matched = []
    for cycle, carrier, _ in samples:
        carrier_cycles = cycles.get(carrier, [])
        newest = bisect.bisect_left(carrier_cycles, cycle) - 1
        oldest = bisect.bisect_left(carrier_cycles, cycle - LATENCY_BOUND)
        if newest < 0:
            matched.append((None, cycle, False))
        else:
            matched.append((indices[carrier][newest], cycle - carrier_cycles[newest], newest == oldest))
    return matched


def compare(reference, copy):
    result = {"mismatches": 0, "ambiguous": 0, "offset": None,
              "latency": ([], []), "first": []}
    counts = (len(reference["samples"]), len(copy["samples"]))
    result["samples"] = "%d" % counts[0] if counts[0] == counts[1] else "%d/%d" % counts
    if counts[0] != counts[1]:
        result["first"].append("%d output samples in the reference, %d in the copy" % counts)
        result["mismatches"] += 1
    if counts[0] == 0 or counts[1] == 0:
        result["first"].append("no output samples")
        result["mismatches"] += 1

    matches = (match(reference["beats"], reference["samples"]), match(copy["beats"], copy["samples"]))
    for side in (0, 1):
        result["latency"][side].extend(latency for _, latency, unique in matches[side] if unique)

    # The latency offset is the difference that most samples show, so that
    # a fixed difference is reported and every other one is a mismatch
    differences = collections.Counter(
        second[1] - first[1] for first, second in zip(*matches) if first[2] and second[2])
    offset = differences.most_common(1)[0][0] if differences else 0
    result["offset"] = offset if differences else None

    rows = []
    for number, (first, second) in enumerate(zip(reference["samples"], copy["samples"])):
        first_match, second_match = matches[0][number], matches[1][number]
        unique = first_match[2] and second_match[2]
        if not unique:
            result["ambiguous"] += 1
        problems = []
        if first[1:] != second[1:]:
            problems.append("carrier %s data %s in the reference, carrier %s data %s in the copy" % (
                carrier_text(first[1]), hexadecimal(first[2]), carrier_text(second[1]), hexadecimal(second[2])))
        if first_match[0] != second_match[0]:
            problems.append("received beat %s in the reference, %s in the copy" % (first_match[0], second_match[0]))
        if second_match[1] - first_match[1] != offset:
            problems.append("%s %d cycles in the reference, %d in the copy" % (
                "latency" if unique else "cycles after the newest beat of its carrier",
                first_match[1], second_match[1]))
        if problems:
            result["mismatches"] += 1
            if len(result["first"]) < SHOWN_MISMATCHES:
                result["first"].append("sample %d (cycle %d, cycle %d): %s" % (
                    number, first[0], second[0], "; ".join(problems)))
        distances = [first_match[1], second_match[1]]
        rows.append([number, carrier_text(first[1]), hexadecimal(first[2]),
                     first[0], second[0], first_match[0], second_match[0]]
                    + (distances + ["", ""] if unique else ["", ""] + distances)
                    + ["yes" if problems else "no"])
    return result, rows


def write_rows(path, rows):
    # An ambiguous sample has the newest beat of its carrier in the beat
    # columns, and the cycles since that beat instead of a latency
    with open(path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["sample", "carrier", "data", "reference_cycle", "copy_cycle", "reference_beat", "copy_beat",
                         "reference_latency", "copy_latency", "reference_after_newest", "copy_after_newest",
                         "mismatch"])
        writer.writerows(rows)


def span(values):
    return "%d..%d" % (min(values), max(values)) if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="root of the reference copy (rtl/, tb/)")
    parser.add_argument("--reference-period", required=True, help="clk period of the reference in ns")
    parser.add_argument("--copy", required=True, help="root of the copy to check (rtl/, tb/)")
    parser.add_argument("--period", required=True, help="clk period of the copy in ns")
    parser.add_argument("--build", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {test}, {period}, {vcd} and {dump}, "
                             "run from the project root")
    parser.add_argument("--keep-vcd", action="store_true")
    arguments = parser.parse_args()

    start = time.time()
    try:
        for period in (arguments.reference_period, arguments.period):
            float(period)
        prepare(arguments)
    except (CheckError, OSError, ValueError) as error:
        print("samples: FAIL, %s" % error)
        return 1

    # Simulations
    periods = dict(zip(SIDES, (arguments.reference_period, arguments.period)))
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {(test, side): pool.submit(run_side, arguments, test, side, periods[side])
                   for test in arguments.tests for side in SIDES}
        runs = {key: future.result() for key, future in futures.items()}

    print("%-11s %-21s %13s %8s %9s %10s %11s %11s %6s  %s" % (
        "test", "bench", "beats", "samples", "ambiguous", "mismatches", "latency ref", "latency copy",
        "offset", "result"))
    failed = []
    total = 0
    offsets = set()
    latencies = ([], [])
    for test in arguments.tests:
        reference, copy = runs[(test, "reference")], runs[(test, "copy")]
        errors = reference["errors"] + copy["errors"]
        benches = "%s/%s" % (reference["bench"].replace("BENCH ", ""), copy["bench"].replace("BENCH ", ""))
        if reference["samples"] is None or copy["samples"] is None:
            print("%-11s %-21s %13s %8s %9s %10s %11s %11s %6s  FAIL" % (test, benches, "-", "-", "-", "-",
                                                                           "-", "-", "-"))
            failed.append((test, errors))
            continue

        result, rows = compare(reference, copy)
        write_rows(os.path.join(arguments.build, test, "samples.csv"), rows)
        total += len(reference["samples"])
        if result["offset"] is not None:
            offsets.add(result["offset"])
        for side in (0, 1):
            latencies[side].extend(result["latency"][side])
        passed = not errors and not result["mismatches"]
        print("%-11s %-21s %13s %8s %9d %10d %11s %11s %6s  %s" % (
            test, benches, "%d/%d" % (len(reference["beats"]), len(copy["beats"])), result["samples"],
            result["ambiguous"], result["mismatches"], span(result["latency"][0]), span(result["latency"][1]),
            "-" if result["offset"] is None else "%+d" % result["offset"], "PASS" if passed else "FAIL"))
        if not passed:
            failed.append((test, errors + result["first"]))

    print("latency in clk cycles: reference %s, copy %s, offset %s, runs %.0f s" % (
        span(latencies[0]), span(latencies[1]), " ".join("%+d" % offset for offset in sorted(offsets)) or "-",
        time.time() - start))

    # One offset over all tests, or the latency is not fixed
    if len(offsets) > 1:
        failed.append(("all", ["the latency offset differs between tests"]))
    if failed:
        print("samples: FAIL, %d of %d tests" % (len([test for test, _ in failed if test != "all"]),
                                                 len(arguments.tests)))
        for test, lines in failed:
            for line in lines:
                print("  %-11s %s" % (test, line))
        return 1
    print("samples: %d tests, %d output samples, all equal" % (len(arguments.tests), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
