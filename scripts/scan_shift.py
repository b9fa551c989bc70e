#!/usr/bin/env python3
"""Scan shift check: trace the chains of a netlist, then flush each in Verilator."""

import argparse
import hashlib
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
BENCH_TOP = "scan_shift_tb"
PASS_LINE = "SCAN SHIFT PASS"

# Ports that the bench drives. Every other input is tied low.
BENCH_PORTS = {
    "clk": "clk",
    "ring_clk": "ring_clk",
    "rst_n": "rst_n",
    "ring_rst_n": "ring_rst_n",
    "scan_en": "scan_en",
    "test_mode": "test_mode",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
}


class CheckError(Exception):
    pass


def run(command, log, timeout):
    # A run that overstays is ended with its whole process group, since
    # Verilator leaves its compiler and make running behind its wrapper.
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# Cell models

def make_models(build, liberty, sram_liberty):
    cells = build / "cells.v"
    stub = build / "sram_stub.v"
    script = (
        f"read_liberty -ignore_miss_func {liberty}; opt -purge; write_verilog -noattr {cells}; "
        f"design -reset; read_liberty -lib {sram_liberty}; write_verilog -noattr -blackboxes {stub}"
    )
    if run(["yosys", "-q", "-p", script], build / "models.log", 300) != 0:
        raise CheckError(f"cell models failed, see {build / 'models.log'}")
    return [cells, stub]


MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", re.M)


def read_models(paths, clock_gate):
    models = {}
    for path in paths:
        for name, header, body in MODULE.findall(Path(path).read_text()):
            ports = {}
            # Ports declared in the header count as well.
            declarations = header.replace(",", ";\n") + ";\n" + body
            for direction, msb, lsb, names in DECLARATION.findall(declarations):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for port in names.replace(",", " ").split():
                    ports[port] = (direction, width)
            inputs = [p for p, (d, _) in ports.items() if d == "input"]
            outputs = [p for p, (d, _) in ports.items() if d == "output"]
            kind = "logic"
            if name == clock_gate:
                kind = "clock_gate"
            elif re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body):
                kind = "flop"
            elif len(inputs) == 1 and len(outputs) == 1:
                if re.search(rf"assign\s+{outputs[0]}\s*=\s*{inputs[0]}\s*;", body):
                    kind = "buffer"
                elif re.search(rf"assign\s+{outputs[0]}\s*=\s*~\s*{inputs[0]}\s*;", body):
                    kind = "inverter"
            models[name] = {"ports": ports, "kind": kind, "inputs": inputs, "outputs": outputs}
    return models


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path, models):
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for escaped, plain, number, symbol in TOKEN.findall(text):
            if escaped:
                tokens.append("\\" + escaped)
            else:
                tokens.append(plain or number or symbol)
        self.models = models
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self._parse(tokens)
        self._connect()

    # Union of nets joined by assign
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def _bits(self, tokens, position):
        """Bits of one expression, most significant first, and the next position."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self._bits(tokens, position)
                bits += part
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            base = token.split("'")[1].lstrip("sS")[0].lower()
            width = int(token.split("'")[0])
            digits = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
            value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
            else:
                lsb = msb
                position += 3
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        width = self.widths.get(name)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def _parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            end = position
            while end < count and tokens[end] != ";":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "endmodule":
                continue
            if keyword == "module":
                if self.top is not None:
                    raise CheckError("the netlist holds more than one module")
                self.top = statement[1]
            elif keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if width:
                        self.widths[name] = width
                    if keyword != "wire":
                        self.ports[name] = (keyword, width)
            elif keyword == "assign":
                equals = statement.index("=")
                left, _ = self._bits(statement, 1)
                right, _ = self._bits(statement, equals + 1)
                if len(left) != len(right):
                    raise CheckError(f"assign of unequal widths: {' '.join(statement)}")
                for target, source in zip(left, right):
                    self.parent[self.find(target)] = self.find(source)
            else:
                self._instance(statement)

    def _instance(self, statement):
        master, name = statement[0], statement[1].lstrip("\\")
        model = self.models.get(master)
        if model is None:
            raise CheckError(f"no model for cell {master} ({name})")
        pins = {}
        position = 3
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            position += 3
            bits = []
            if statement[position] != ")":
                bits, position = self._bits(statement, position)
            position += 1
            if statement[position] == ",":
                position += 1
            width = model["ports"].get(pin, (None, 1))[1]
            if width == 1:
                if bits:
                    pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = bit
        self.instances[name] = (master, pins)

    def _connect(self):
        self.driver = {}
        self.loads = {}
        self.port_loads = {}
        for name, (direction, width) in self.ports.items():
            bits = [name] if width is None else [f"{name}[{b}]" for b in range(min(width), max(width) + 1)]
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.port_loads.setdefault(net, []).append(bit)
        for name, (master, pins) in self.instances.items():
            ports = self.models[master]["ports"]
            for pin, net in pins.items():
                net = self.find(net)
                direction = ports.get(pin.split("[")[0], ("input", 1))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, instance):
        return self.models[self.instances[instance][0]]["kind"]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)


# Chains

def reached(netlist, net, parity):
    """Flop pins and output ports behind a net, through buffers and inverters."""
    stack = [(net, parity)]
    seen = set()
    pins, ports = [], []
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            kind = netlist.kind(instance)
            if kind in ("buffer", "inverter"):
                model = netlist.models[netlist.instances[instance][0]]
                output = netlist.pin_net(instance, model["outputs"][0])
                if output is not None:
                    stack.append((output, parity ^ (kind == "inverter")))
            elif kind == "flop":
                pins.append((instance, pin, parity))
        ports += [(port, parity) for port in netlist.port_loads.get(net, [])]
    return pins, ports


def trace_chain(netlist, index, taken):
    scan_out = f"scan_out[{index}]"
    net = netlist.find(f"scan_in[{index}]")
    parity = 0
    chain = []
    last = f"scan_in[{index}]"
    while True:
        pins, ports = reached(netlist, net, parity)
        scan_pins = [(instance, p) for instance, pin, p in pins if pin == "SCD"]
        ends = [(port, p) for port, p in ports if port.startswith("scan_out[")]
        if len(scan_pins) > 1:
            names = ", ".join(instance for instance, _ in scan_pins[:3])
            raise CheckError(f"chain {index} forks after {last} into {names}")
        if scan_pins and ends:
            raise CheckError(f"chain {index} reaches {ends[0][0]} in mid-chain, after {last}")
        if not scan_pins:
            if [port for port, _ in ends] != [scan_out]:
                found = ", ".join(port for port, _ in ends) or "nothing"
                raise CheckError(f"chain {index} ends after {last} at {found}, not at {scan_out}")
            return chain, ends[0][1]
        instance, parity = scan_pins[0]
        if instance in taken:
            raise CheckError(f"{instance} is on chain {taken[instance]} and again on chain {index}")
        taken[instance] = index
        chain.append(instance)
        last = instance
        net = netlist.pin_net(instance, "Q")
        if net is None:
            raise CheckError(f"chain {index} stops at {instance}, whose Q is unconnected")


def clock_of(netlist, instance, cache):
    net = netlist.pin_net(instance, "CLK")
    path = []
    while net is not None and net not in cache:
        path.append(net)
        source = netlist.driver.get(net)
        if source is None:
            net = None
            break
        owner, _ = source
        if owner == "port":
            cache[net] = source[1]
            break
        kind = netlist.kind(owner)
        model = netlist.models[netlist.instances[owner][0]]
        if kind in ("buffer", "inverter"):
            net = netlist.pin_net(owner, model["inputs"][0])
        elif kind == "clock_gate":
            net = netlist.pin_net(owner, "CLK")
        else:
            net = None
    clock = cache.get(net) if net is not None else None
    for step in path:
        cache[step] = clock
    return clock


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        match = re.match(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+(\S+) / (\S+)\s*$", line)
        if not match:
            raise CheckError(f"unreadable line in {path}: {line}")
        index, clock, length, first, last = match.groups()
        chains[int(index)] = (clock, int(length), first, last)
    return chains


def check_chains(netlist, report_path):
    scan_width = netlist.ports.get("scan_in", (None, None))[1]
    if scan_width is None:
        raise CheckError("the netlist has no scan_in bus")
    count = abs(scan_width[0] - scan_width[1]) + 1
    if count != len(CHAIN_CLOCKS):
        raise CheckError(f"the netlist has {count} chains, expected {len(CHAIN_CLOCKS)}")

    taken = {}
    chains = []
    for index in range(count):
        flops, parity = trace_chain(netlist, index, taken)
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains.append((flops, parity))

    # Clocks
    cache = {}
    errors = []
    for index, (flops, _) in enumerate(chains):
        clocks = {}
        for flop in flops:
            clocks.setdefault(clock_of(netlist, flop, cache), []).append(flop)
        if list(clocks) != [CHAIN_CLOCKS[index]]:
            found = ", ".join(f"{len(f)} on {c or 'no port'} ({f[0]})" for c, f in clocks.items())
            errors.append(f"chain {index} should be on {CHAIN_CLOCKS[index]}: {found}")

    # Coverage
    flops = [name for name in netlist.instances if netlist.kind(name) == "flop"]
    missing = [name for name in flops if name not in taken]
    if missing:
        errors.append(f"{len(missing)} of {len(flops)} flops are on no chain, e.g. {', '.join(missing[:3])}")

    # The flow's report
    report = read_report(report_path)
    if sorted(report) != list(range(count)):
        errors.append(f"{report_path} lists chains {sorted(report)}")
    for index, (flops_on_chain, _) in enumerate(chains):
        traced = (CHAIN_CLOCKS[index], len(flops_on_chain), flops_on_chain[0], flops_on_chain[-1])
        if index in report and report[index] != traced:
            errors.append(f"chain {index} traced as {traced}, reported as {report[index]}")

    if errors:
        raise CheckError("\n".join(errors))
    return chains, len(flops)


# Bench

def write_bench(template, path, netlist, chains):
    connections = []
    for name, (direction, _) in netlist.ports.items():
        if name in BENCH_PORTS:
            connections.append(f".{name}({BENCH_PORTS[name]})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    missing = set(BENCH_PORTS) - set(netlist.ports)
    if missing:
        raise CheckError(f"the netlist lacks the ports {', '.join(sorted(missing))}")
    lengths = [len(flops) for flops, _ in chains]
    values = {
        "top": netlist.top,
        "chains": len(chains),
        "lengths": ", ".join(map(str, lengths)),
        "longest": max(lengths),
        "inverted": ", ".join(str(parity) for _, parity in chains),
        "ports": ",\n    ".join(connections),
    }

    def fill(match):
        if match.group(1) not in values:
            raise CheckError(f"{template} names an unknown field {match.group(0)}")
        return str(values[match.group(1)])

    path.write_text(re.sub(r"\{\{(\w+)\}\}", fill, Path(template).read_text()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the flow's chain report")
    parser.add_argument("--liberty", required=True, help="standard cells")
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--clock-gate", required=True, help="Verilog model of the clock gate")
    parser.add_argument("--template", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("plusargs", nargs="*", help="passed to the bench, e.g. +scan_en_settle_ns=10")
    args = parser.parse_args()

    start = time.time()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.netlist, args.report, args.liberty, args.sram_liberty, args.clock_gate, args.template):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")

        models_files = make_models(build, args.liberty, args.sram_liberty)
        gate_name = MODULE.search(Path(args.clock_gate).read_text()).group(1)
        models = read_models(models_files + [Path(args.clock_gate)], gate_name)
        netlist = Netlist(args.netlist, models)
        chains, flop_count = check_chains(netlist, args.report)
        traced = time.time()

        with open(build / "chains.txt", "w") as table:
            table.write(f"{'chain':<6}{'clock':<10}{'flops':>6}  {'inverted':<9}first / last\n")
            for index, (flops, parity) in enumerate(chains):
                table.write(f"{index:<6}{CHAIN_CLOCKS[index]:<10}{len(flops):>6}  {'yes' if parity else 'no':<9}"
                            f"{flops[0]} / {flops[-1]}\n")
        print((build / "chains.txt").read_text(), end="")
        print(f"{flop_count} flops, each on exactly one chain; traced in {traced - start:.1f} s")

        # Build, skipped when nothing has changed
        bench = build / f"{BENCH_TOP}.sv"
        write_bench(args.template, bench, netlist, chains)
        sources = [bench] + models_files + [Path(args.clock_gate), Path(args.netlist)]
        binary = build / "obj" / BENCH_TOP
        # The run takes under a second, so the C++ is built unoptimized, which
        # builds four times faster than -O1 on the whole netlist.
        command = [
            "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", BENCH_TOP, "--x-initial", "unique", "--x-assign", "unique",
            "-j", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
            "--Mdir", str(build / "obj"), "-o", BENCH_TOP,
        ] + [str(source) for source in sources]
        stamp = build / "obj" / "inputs.sha256"
        inputs = digest(sources, " ".join(command))
        if binary.is_file() and stamp.is_file() and stamp.read_text() == inputs:
            print("bench unchanged, build skipped")
        else:
            stamp.unlink(missing_ok=True)
            if run(command, build / "verilator.log", args.timeout) != 0 or not binary.is_file():
                raise CheckError(f"bench build failed, see {build / 'verilator.log'}")
            stamp.write_text(inputs)
            print(f"bench built in {time.time() - traced:.1f} s")
        built = time.time()

        # Shift
        log = build / "scan_shift.log"
        status = run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + args.plusargs,
                     log, args.timeout)
        lines = [line for line in log.read_text().splitlines() if line and not line.startswith("- ")]
        print("\n".join(lines[-14:]))
        print(f"shift run {time.time() - built:.1f} s, check {time.time() - start:.1f} s in all")
        if status != 0 or not lines or lines[-1] != PASS_LINE:
            raise CheckError(f"shift run failed (exit {status}), see {log}")
    except CheckError as error:
        print(f"scan-shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
