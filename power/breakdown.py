#!/usr/bin/env python3
"""Power breakdown of a Kirriemuir-EC layout by group and unit, from a gate-level workload run."""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SCOPE = "kirriemuir_ec_tb.dut"
PERIOD_CYCLES = 28
THREADS = 4

STDCELL_LIB = "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_LIB = SRAM_MASTER + "_typ_1p20V_25C.lib"
SRAM_PINS = {"clock": "A_CLK", "enable": "A_MEN", "write": "A_WEN", "read": "A_REN", "bist": "A_BIST_EN"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")


# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> direction
        self.clock_pins = set()
        self.functions = {}
        self.clocked_on = None
        self.latch = False
        self.clock_gate = False
        self.macro = False
        self.when_energy = []   # (when, (rise, fall) energy) of clock pin groups

    @property
    def sequential(self):
        return self.clocked_on is not None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


LIB_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^(){};]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?P<cargs>[^)]*)\)\s*;',
    re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        need_file(path, "Liberty")
        text = open(path).read()
        stack = []
        types = {}
        cell = None
        for match in LIB_TOKEN.finditer(text):
            if match.group("group"):
                kind, args = match.group("group"), match.group("args").strip().strip('"')
                node = {"kind": kind, "name": args, "attrs": {}}
                stack.append(node)
                if kind == "cell":
                    cell = LibCell(args)
                    cells[args] = cell
            elif match.group("close"):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                node = stack.pop()
                close_liberty_group(node, stack, cell, types)
                if node["kind"] == "cell":
                    cell = None
            elif match.group("key") and stack:
                stack[-1]["attrs"][match.group("key")] = match.group("value").strip().strip('"')
            elif match.group("complex") and stack:
                stack[-1]["attrs"].setdefault(match.group("complex"), match.group("cargs"))
        if stack:
            fail(f"unbalanced braces in {path}")
    return cells


def close_liberty_group(node, stack, cell, types):
    kind, name, attrs = node["kind"], node["name"], node["attrs"]
    parent = stack[-1] if stack else None
    if kind == "type":
        types[name] = (int(attrs.get("bit_from", 0)), int(attrs.get("bit_to", 0)))
    if cell is None:
        return
    if kind in ("rise_power", "fall_power") and parent:
        values = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", attrs.get("values", ""))
        parent["attrs"][kind] = float(values[0]) if values else 0.0
    if kind == "internal_power" and parent and parent["kind"] == "pin" and "when" in attrs:
        energies = (attrs.get("rise_power", 0.0), attrs.get("fall_power", 0.0))
        parent.setdefault("when", []).append((attrs["when"], energies))
    if kind in ("pin", "bus") and parent and parent["kind"] == "cell":
        direction = attrs.get("direction", "")
        if kind == "bus":
            first, last = types.get(attrs.get("bus_type"), (0, 0))
            step = 1 if last >= first else -1
            names = [f"{name}[{index}]" for index in range(first, last + step, step)]
        else:
            names = [name]
        if direction == "internal":
            return
        for pin in names:
            cell.pins[pin] = direction
            if attrs.get("clock") == "true":
                cell.clock_pins.add(pin)
            if "function" in attrs:
                cell.functions[pin] = attrs["function"]
        if attrs.get("clock") == "true":
            cell.when_energy.extend(node.get("when", []))
    if kind == "ff" and parent and parent["kind"] == "cell":
        cell.clocked_on = attrs.get("clocked_on", "").strip()
    if kind == "latch" and parent and parent["kind"] == "cell":
        cell.latch = True
    if kind == "memory" and parent and parent["kind"] == "cell":
        cell.macro = True
    if kind == "cell":
        cell.clock_gate = "clock_gating_integrated_cell" in attrs
        cell.macro = cell.macro or attrs.get("is_macro_cell") == "true"


def sram_active_levels(cell):
    """The enables' levels in the access that costs most at the clock pin."""
    if not cell.when_energy:
        fail(f"{cell.name} has no conditional clock power to read its enable levels from")
    when, _ = max(cell.when_energy, key=lambda item: item[1][0])
    levels = {}
    for key in ("enable", "write", "read"):
        pin = SRAM_PINS[key]
        match = re.search(rf"(!?)\s*{pin}\b", when)
        if not match:
            fail(f"{pin} is not in {cell.name}'s costliest access ({when})")
        levels[pin] = "low" if match.group(1) else "high"
    if "low" in levels.values():
        fail(f"{cell.name} has active-low enables ({when}), which the cycle counts do not handle")
    return levels, when


# Netlist

NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")


class Netlist:
    def __init__(self):
        self.ports = {}         # bit name -> direction
        self.instances = {}     # name -> (cell, {pin: net})
        self.aliases = {}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position):
    """Nets of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            nets.extend(part)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if "'" in token:
        width, digits = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
        value = int(digits[1:].replace("_", ""), base)
        bits = int(width)
        return [f"1'b{(value >> bit) & 1}" for bit in range(bits - 1, -1, -1)], position + 1
    name = net_name(token)
    position += 1
    if tokens[position] == "[":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return [name], position


def read_netlist(path, top="kirriemuir_ec"):
    need_file(path, "netlist")
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    tokens = NET_TOKEN.findall(text[start.end():end])
    netlist = Netlist()
    position = tokens.index(";") + 1
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            direction = token
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while True:
                name = net_name(tokens[position])
                if direction != "wire":
                    if msb is None:
                        netlist.ports[name] = direction
                    else:
                        step = 1 if lsb >= msb else -1
                        for bit in range(msb, lsb + step, step):
                            netlist.ports[f"{name}[{bit}]"] = direction
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1)
            right, position = parse_expression(tokens, position + 1)
            for one, other in zip(left, right):
                netlist.aliases[one] = other
            position += 1
        else:
            cell, name = token, net_name(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                fail(f"cannot read the netlist at {cell} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"cannot read the connections of {name}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    nets = []
                else:
                    nets, position = parse_expression(tokens, position)
                position += 1
                pins[pin] = nets
            position += 2
            netlist.instances[name] = (cell, pins)
    return netlist


class Graph:
    """Drivers and loads of every net, by instance."""

    def __init__(self, netlist, cells):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_nets = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"cell {cell_name} of {name} is not in the Liberty files")
            connected = {}
            for pin, nets in pins.items():
                bits = [pin] if len(nets) <= 1 else bus_bits(cell, pin, len(nets))
                for bit, net in zip(bits, nets):
                    net = netlist.aliases.get(net, net)
                    if net.startswith("1'b"):
                        continue
                    if bit not in cell.pins:
                        fail(f"pin {bit} of {name} is not a pin of {cell_name}")
                    connected[bit] = net
                    if cell.pins[bit] == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.pin_nets[name] = connected
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[netlist.aliases.get(port, port)].append((None, port))


def clock_root(graph, netlist, cells, net):
    """The port whose clock reaches a net, through buffers, inverters and clock gates."""
    for _ in range(100):
        driver, pin = graph.driver.get(net, (None, None))
        if driver is None:
            return pin
        cell = cells[netlist.instances[driver][0]]
        inputs = [name for name, direction in cell.pins.items() if direction == "input"]
        if cell.clock_pins:
            inputs = sorted(cell.clock_pins)
        if len(inputs) != 1 or inputs[0] not in graph.pin_nets[driver]:
            return None
        net = graph.pin_nets[driver][inputs[0]]
    return None


def bus_bits(cell, pin, width):
    bits = [name for name in cell.pins if name.startswith(pin + "[")]
    if len(bits) != width:
        fail(f"bus {pin} of {cell.name} has {len(bits)} bits, the netlist {width}")
    return bits


# Activity

def build_tool(work):
    source = os.path.join(HERE, "activity.cpp")
    binary = os.path.join(work, "activity_reader")
    if not os.path.exists(binary) or os.path.getmtime(binary) < os.path.getmtime(source):
        command = ["g++", "-O2", "-std=c++17", "-o", binary, source]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            fail("the activity reader does not compile: " + result.stderr.strip().splitlines()[0])
    return binary


def read_tsv(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream]


def read_summary(path):
    summary = {}
    for line in open(path):
        key, value = line.rstrip("\n").split("\t")
        summary[key] = float(value)
    return summary


def gate_activity(vcd, netlist, cells, graph, work):
    roots = collections.Counter()
    flop_roots = {}
    for name, (cell_name, _) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.sequential:
            root = clock_root(graph, netlist, cells, graph.pin_nets[name].get(cell.clocked_on))
            if root is None:
                fail(f"the clock of {name} comes from no port")
            flop_roots[name] = root
            roots[root] += 1
    cell_list = os.path.join(work, "cells.txt")
    with open(cell_list, "w") as stream:
        for root, _ in roots.most_common():
            stream.write(f"clock {root}\n")
        for name, (cell_name, _) in netlist.instances.items():
            cell = cells[cell_name]
            if cell.sequential:
                stream.write(f"flop {name} {cell.clocked_on} {flop_output(cell)}\n")
            elif cell.macro:
                stream.write(f"sram {name} " + " ".join(SRAM_PINS[key] for key in
                             ("clock", "enable", "write", "read", "bist")) + "\n")
    out = os.path.join(work, "counts")
    os.makedirs(out, exist_ok=True)
    result = subprocess.run([build_tool(work), vcd, SCOPE, cell_list, out], capture_output=True, text=True)
    if result.returncode:
        fail((result.stderr.strip() or "the activity reader failed").splitlines()[-1])
    summary = read_summary(os.path.join(out, "summary.tsv"))
    if summary["scope_changes"] == 0:
        fail(f"the VCD has no value changes under {SCOPE}")
    if summary["last_time"] <= summary["first_time"]:
        fail("the VCD spans no time")
    main_clock = roots.most_common(1)[0][0]
    summary["clock"] = main_clock
    summary["flop_roots"] = flop_roots
    return out, summary


def flop_output(cell):
    outputs = [pin for pin in cell.outputs() if cell.functions.get(pin, "").strip('"') in ("IQ", "(IQ)")]
    if not outputs:
        fail(f"flop {cell.name} has no output IQ")
    return outputs[0]


def pin_activities(activity_dir, summary, netlist, cells, work):
    """Tcl input: density (per second) and duty of every cell pin and port."""
    duration = summary["last_time"] - summary["first_time"]
    seconds = duration * summary["timescale_s"]
    wanted = {}
    for name, (cell_name, _) in netlist.instances.items():
        for pin in cells[cell_name].pins:
            wanted[f"{name}/{pin}"] = True
    for port in netlist.ports:
        wanted[port] = True
    found = {}
    zero_time = 0.0
    for row in read_tsv(os.path.join(activity_dir, "pins.tsv")):
        path = row["path"].lstrip("\\")
        zero_time += float(row["toggles"]) - float(row["settled_toggles"])
        if path in wanted and path not in found:
            density = float(row["toggles"]) / seconds
            duty = min(1.0, float(row["high_time"]) / duration)
            found[path] = (density, duty)
    missing = [path for path in wanted if path not in found]
    if missing:
        fail(f"{len(missing)} pins have no activity in the VCD, first {missing[0]}")
    path = os.path.join(work, "pins.tsv")
    with open(path, "w") as stream:
        for name, (density, duty) in found.items():
            stream.write(f"{name}\t{density:.9g}\t{duty:.9g}\n")
    return path, zero_time


# Layout power

def layout_power(args, activity_file, work):
    environment = dict(os.environ, POWER_DEF=os.path.abspath(args.def_file),
                       POWER_SPEF=os.path.abspath(args.spef), POWER_ACTIVITY=activity_file, POWER_OUT=work,
                       POWER_SDC=args.sdc)
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = os.path.join(work, "openroad.log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
               os.path.join(HERE, "breakdown.tcl")]
    for name in ("design.tsv", "instances_raw.tsv", "power_trace.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR", "breakdown: FAIL"))]
    if result.returncode or errors:
        reason = errors[0] if errors else f"openroad exited {result.returncode}"
        fail(f"{reason.replace('breakdown: FAIL ', '')} (log {log})")
    for name in ("design.tsv", "instances_raw.tsv", "power_trace.txt"):
        if not os.path.exists(os.path.join(work, name)):
            fail(f"openroad wrote no {name} (log {log})")
    warnings = [line for line in lines if line.startswith(("Warning", "[WARNING"))]
    return log, warnings


TRACE_PIN = re.compile(r"^power: internal (input|output) (\S+)/([^/\s]+) cap ")
TRACE_ARC = re.compile(r"\s(-?\d\.\d+e[-+]\d+)\s+(-?\d\.\d+e[-+]\d+)\s+(?:no pg_pin|\S+)$")


def read_trace(path, instances):
    """Internal power by pin of the given instances, from the timer's trace."""
    pins = collections.defaultdict(float)
    current = None
    with open(path) as stream:
        for line in stream:
            if not line.startswith("power: "):
                continue
            match = TRACE_PIN.match(line)
            if match:
                name = match.group(2).replace("\\", "")
                current = (name, match.group(3)) if name in instances else None
                continue
            if current is None:
                continue
            arc = TRACE_ARC.search(line.rstrip("\n"))
            if arc:
                pins[current] += float(arc.group(2))
            elif "when" not in line:
                current = None
    return pins


# Groups and units

CLOCK_NAMES = ("clkbuf_", "clkload", "clk_root")


def clock_tree_cells(netlist, cells, graph):
    """Buffers and inverters whose outputs reach only clock pins."""
    tree = {name for name in netlist.instances if name.startswith(CLOCK_NAMES)}

    def neutral(load):
        instance, pin = load
        if instance is None:
            return False
        cell = cells[netlist.instances[instance][0]]
        return not cell.outputs() and not cell.sequential and not cell.macro

    def clock_load(load):
        instance, pin = load
        if instance is None:
            return False
        cell = cells[netlist.instances[instance][0]]
        return pin in cell.clock_pins or instance in tree

    changed = True
    while changed:
        changed = False
        for name, (cell_name, _) in netlist.instances.items():
            cell = cells[cell_name]
            if name in tree or cell.sequential or cell.macro or cell.clock_gate or cell.latch:
                continue
            outputs = [graph.pin_nets[name].get(pin) for pin in cell.outputs()]
            if not outputs or None in outputs:
                continue
            loads = [load for net in outputs for load in graph.loads.get(net, []) if not neutral(load)]
            if loads and all(clock_load(load) for load in loads):
                tree.add(name)
                changed = True
    return tree


def read_units(path):
    rules = []
    for line in open(path):
        line = line.split("#", 1)[0].rstrip()
        if not line:
            continue
        prefix, unit = re.split(r"\s{2,}|\t", line.strip(), maxsplit=1)
        rules.append((prefix, unit.strip()))
    return rules


def place_units(netlist, cells, graph, rules):
    """Unit of every instance. Flow cells take the unit of what they drive."""
    units, flow = {}, set()
    for name, (cell_name, _) in netlist.instances.items():
        for prefix, unit in rules:
            if name.startswith(prefix):
                if unit == "flow":
                    flow.add(name)
                else:
                    units[name] = unit
                break
        else:
            fail(f"instance {name} matches no unit")

    def downstream(name, seen):
        votes = collections.Counter()
        for pin in cells[netlist.instances[name][0]].outputs():
            net = graph.pin_nets[name].get(pin)
            for load, _ in graph.loads.get(net, []):
                if load is None or load in seen:
                    continue
                if load in units:
                    votes[units[load]] += 1
                elif load in flow:
                    seen.add(load)
                    votes.update(downstream(load, seen))
        return votes

    def upstream(name, seen):
        votes = collections.Counter()
        cell = cells[netlist.instances[name][0]]
        for pin, net in graph.pin_nets[name].items():
            if cell.pins[pin] == "output":
                continue
            driver, _ = graph.driver.get(net, (None, None))
            if driver is None or driver in seen:
                continue
            if driver in units:
                votes[units[driver]] += 1
            elif driver in flow:
                seen.add(driver)
                votes.update(upstream(driver, seen))
        return votes

    def beside(name):
        votes = collections.Counter()
        for net in graph.pin_nets[name].values():
            for load, _ in graph.loads.get(net, []):
                if load in units:
                    votes[units[load]] += 1
                elif load in flow and load != name:
                    votes.update(downstream(load, {name, load}))
        return votes

    # Diodes drive nothing and take the unit of the other loads on their net.
    methods = collections.Counter()
    attributed = {}
    for name in sorted(flow):
        if cells[netlist.instances[name][0]].outputs():
            votes, method = downstream(name, {name}), "loads"
        else:
            votes, method = beside(name), "net"
        if not votes:
            votes, method = upstream(name, {name}), "driver"
        if not votes:
            fail(f"flow cell {name} reaches no unit through its loads or its driver")
        best = max(sorted(votes), key=lambda unit: votes[unit])
        attributed[name] = best
        methods[method] += 1
    units.update(attributed)
    return units, attributed, methods


# RTL operands

def rtl_figures(path, operands_file):
    need_file(operands_file, "operand list")
    groups, reads = read_operands(operands_file)
    if not groups and not reads:
        fail(f"{operands_file} names no group")
    need_file(path, "RTL activity")
    signals = set()
    for group in groups:
        signals.update(group["operands"])
        signals.update(group["signals"])
    for read in reads:
        signals.add(read["strobe"])
        signals.update(read["signals"])
    vcd = RtlVcd(path, signals)
    edges = vcd.run(groups, reads)
    return edges, groups, reads


SIGNAL = re.compile(r"[A-Za-z_][\w$]*(?:\[\d+\])*(?:\.[A-Za-z_][\w$]*(?:\[\d+\])*)*")
KEYWORDS = {"and", "or", "not", "True", "False"}


def compile_expression(text):
    names = []

    def replace(match):
        name = match.group(0)
        if name in KEYWORDS:
            return name
        names.append(name)
        return f"value[{len(names) - 1}]"

    code = compile(SIGNAL.sub(replace, text), "<operands>", "eval")
    return code, names


def read_operands(path):
    groups, reads = [], []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        # Expressions may hold | themselves, so fields are taken from the ends.
        fields = [field.strip() for field in line.split("|")]
        if fields[0].startswith("sram "):
            if len(fields) < 4 or not re.fullmatch(r"\+?\d+", fields[-1]):
                fail(f"{path}:{number}: an SRAM line is 'sram NAME | strobe | used expression | edges after'")
            text = " | ".join(fields[2:-1])
            code, names = compile_expression(text)
            reads.append({"name": fields[0][5:].strip(), "strobe": fields[1], "text": text,
                          "code": code, "signals": names, "offset": int(fields[-1])})
        else:
            if len(fields) < 3:
                fail(f"{path}:{number}: a group line is 'name | operands | taken expression'")
            text = " | ".join(fields[2:])
            code, names = compile_expression(text)
            operands = [name.strip() for name in fields[1].split(",") if name.strip()]
            groups.append({"name": fields[0], "operands": operands, "text": text,
                           "code": code, "signals": names})
    return groups, reads


class Word(int):
    """A signal's value of known width, so that ~ stays within it."""

    def __new__(cls, value, width):
        word = super().__new__(cls, value & ((1 << width) - 1))
        word.width = width
        return word

    def __invert__(self):
        return Word(~int(self), self.width)

    def _combine(self, other, operation):
        width = max(self.width, getattr(other, "width", 1))
        return Word(operation(int(self), int(other)), width)

    def __and__(self, other):
        return self._combine(other, int.__and__)

    def __or__(self, other):
        return self._combine(other, int.__or__)

    def __xor__(self, other):
        return self._combine(other, int.__xor__)

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


class RtlVcd:
    """Values of a few RTL signals at every rising edge of clk."""

    def __init__(self, path, signals):
        self.path = path
        self.signals = set(signals) | {"clk"}
        self.codes = collections.defaultdict(list)
        self.width = {}
        self.index = {}

    def header(self, stream):
        stack, known, words = [], {}, []
        for line in stream:
            words.extend(line.split())
            if not words or words[-1] != "$end":
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and words[1] not in ("real", "parameter"):
                parts = SCOPE.split(".")
                if stack[:len(parts)] == parts:
                    path = ".".join(stack[len(parts):] + [words[4]])
                    for name in aliases(path):
                        known.setdefault(name, (words[3], int(words[2])))
            elif words[0] == "$enddefinitions":
                break
            words = []
        for position, name in enumerate(sorted(self.signals)):
            if name not in known:
                fail(f"signal {name} is not in the RTL VCD under {SCOPE}")
            code, width = known[name]
            self.codes[code].append(position)
            self.width[name] = width
            self.index[name] = position

    def run(self, groups, reads):
        with open(self.path, "rb") as stream:
            text = (line.decode("latin-1") for line in stream)
            self.header(text)
            values = [0] * len(self.index)
            order = sorted(self.index, key=self.index.get)
            clock = self.index["clk"]
            for group in groups:
                group["slots"] = [self.index[name] for name in group["operands"]]
                group["eval"] = [self.index[name] for name in group["signals"]]
                group.update(toggles=0, idle=0, cycles=0, taken_cycles=0, bucket=0)
            for read in reads:
                read["eval"] = [self.index[name] for name in read["signals"]]
                read.update(reads=0, used=0, unresolved=0, pending=collections.deque())
            strobes = [self.index[read["strobe"]] for read in reads]
            edges = 0

            def evaluate(item, state):
                words = [Word(state[slot], self.width[order[slot]]) for slot in item["eval"]]
                return bool(eval(item["code"], {}, {"value": words}))

            # Toggles after edge t are judged at edge t+1, on the values just
            # before it. Toggles before the first edge belong to no cycle.
            def edge(state):
                nonlocal edges
                edges += 1
                for group in groups:
                    if edges > 1:
                        group["cycles"] += 1
                        group["toggles"] += group["bucket"]
                        if evaluate(group, state):
                            group["taken_cycles"] += 1
                        else:
                            group["idle"] += group["bucket"]
                    group["bucket"] = 0
                for read, strobe in zip(reads, strobes):
                    queue = read["pending"]
                    while queue and queue[0] == edges:
                        read["used"] += evaluate(read, state)
                        queue.popleft()
                    if state[strobe] & 1:
                        read["reads"] += 1
                        queue.append(edges + read["offset"])

            changes = {}
            for line in text:
                lead = line[0] if line else ""
                if lead == "#":
                    self.settle(changes, values, clock, groups, edge)
                    changes = {}
                elif lead in "01xzXZ":
                    code = line[1:].strip()
                    if code in self.codes:
                        changes[code] = 1 if lead == "1" else 0
                elif lead in "bB":
                    digits, code = line[1:].split()
                    if code in self.codes:
                        changes[code] = int(re.sub(r"[xzXZ]", "0", digits), 2)
            self.settle(changes, values, clock, groups, edge)
        if edges < 2:
            fail("the RTL VCD has fewer than two clock edges")
        for read in reads:
            read["unresolved"] = len(read.pop("pending"))
        for group in groups:
            group.pop("bucket")
        return edges

    def settle(self, changes, values, clock, groups, edge):
        if not changes:
            return
        new = {}
        for code, value in changes.items():
            for slot in self.codes[code]:
                new[slot] = value
        if clock in new and new[clock] == 1 and values[clock] == 0:
            edge(values)
        for group in groups:
            for slot in group["slots"]:
                if slot in new:
                    group["bucket"] += bin(values[slot] ^ new[slot]).count("1")
        for slot, value in new.items():
            values[slot] = value


def aliases(path):
    """The path as given and without generate scopes (g_*)."""
    yield path
    parts = path.split(".")
    plain = [part for part in parts[:-1] if not part.startswith("g_")] + parts[-1:]
    if len(plain) != len(parts):
        yield ".".join(plain)


# Figures

GROUPS = [
    ("clock buffers and inverters", "internal power of the clock tree's cells"),
    ("clock gates", "internal power of the clock gates"),
    ("clock wire", "switching power of the clock nets"),
    ("flops, clock pins", "internal power at the flops' clock pins"),
    ("flops, data and outputs", "the flops' other internal power and their outputs' switching"),
    ("combinational logic", "internal and switching power of all other cells"),
    ("SRAM macros", "internal and switching power of the macros"),
    ("leakage", "leakage of every cell"),
]


def instance_kind(name, cell, tree):
    if cell.macro:
        return "SRAM"
    if cell.clock_gate:
        return "clock gate"
    if name in tree:
        return "clock buffer"
    if cell.sequential:
        return "flop"
    if not cell.pins:
        return "fill"
    return "combinational"


def power_figures(raw_rows, netlist, cells, tree, units, rules, clock_pins):
    instances, groups = [], dict.fromkeys([name for name, _ in GROUPS], 0.0)
    seen = set()
    for row in raw_rows:
        name, cell_name = row["instance"], row["cell"]
        seen.add(name)
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"cell {cell_name} of {name} is not in the Liberty files")
        internal, switching, leakage = (float(row[key]) for key in ("internal", "switching", "leakage"))
        if name in netlist.instances:
            if netlist.instances[name][0] != cell_name:
                fail(f"{name} is {cell_name} in the DEF and {netlist.instances[name][0]} in the netlist")
            unit = units[name]
        else:
            if cell.pins:
                fail(f"{name} ({cell_name}) is in the DEF but not in the netlist")
            unit = next((unit for prefix, unit in rules if name.startswith(prefix)), None)
            if unit is None or unit == "flow":
                fail(f"instance {name} matches no unit")
        kind = instance_kind(name, cell, tree)
        clock_pin = clock_pins.get(name, 0.0)
        if kind == "SRAM":
            groups["SRAM macros"] += internal + switching
        elif kind == "clock gate":
            groups["clock gates"] += internal
            groups["clock wire"] += switching
        elif kind == "clock buffer":
            groups["clock buffers and inverters"] += internal
            groups["clock wire"] += switching
        elif kind == "flop":
            groups["flops, clock pins"] += clock_pin
            groups["flops, data and outputs"] += internal - clock_pin + switching
        else:
            groups["combinational logic"] += internal + switching
        groups["leakage"] += leakage
        instances.append({"instance": name, "cell": cell_name, "group": kind, "unit": unit,
                          "internal": internal, "switching": switching, "leakage": leakage,
                          "total": internal + switching + leakage, "clock_pin": clock_pin})
    missing = [name for name in netlist.instances if name not in seen]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the DEF, first {missing[0]}")
    return instances, groups


def unit_figures(instances, rules, attributed):
    order = []
    for _, unit in rules:
        if unit != "flow" and unit not in order:
            order.append(unit)
    rows = {unit: {"cells": 0, "attributed": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                   "total": 0.0, "macro_total": 0.0} for unit in order}
    for item in instances:
        row = rows[item["unit"]]
        row["cells"] += 1
        row["attributed"] += item["instance"] in attributed
        for key in ("internal", "switching", "leakage", "total"):
            row[key] += item[key]
        if item["group"] == "SRAM":
            row["macro_total"] += item["total"]
    return order, rows


def gating_figures(flop_rows, units, order, summary):
    rows = {}
    for row in flop_rows:
        name = row["instance"]
        entry = rows.setdefault(units[name], {"flops": 0, "clocked": 0, "changed": 0, "edges": 0})
        entry["flops"] += 1
        entry["clocked"] += int(row["clocked"])
        entry["changed"] += int(row["changed"])
        entry["edges"] += int(summary[f"edges {summary['flop_roots'][name]}"])
    ordered = {unit: rows[unit] for unit in order if unit in rows}
    total = {key: sum(entry[key] for entry in rows.values()) for key in ("flops", "clocked", "changed", "edges")}
    return ordered, total


def sram_figures(sram_rows, units, cell, summary, clock_pins):
    first = min(int(row["first_cycle"]) for row in sram_rows if int(row["first_cycle"]) >= 0)
    last = max(int(row["last_cycle"]) for row in sram_rows)
    if first < 0 or last < first:
        fail("no SRAM is enabled in the run")
    window = last - first + 1
    periods = window / PERIOD_CYCLES
    seconds = (summary["last_time"] - summary["first_time"]) * summary["timescale_s"]
    energies = sram_state_energies(cell)
    rows = []
    for row in sram_rows:
        name = row["instance"]
        counted = sum(int(row[f"edges_{state}"]) * energy for state, energy in energies.items())
        rows.append({
            "instance": name, "unit": units[name],
            "edges": int(row["edges"]), "enabled": int(row["enabled"]), "reads": int(row["reads"]),
            "writes": int(row["writes"]), "read_and_write": int(row["read_and_write"]),
            "bist_cycles": int(row["bist"]),
            "first_cycle": int(row["first_cycle"]), "last_cycle": int(row["last_cycle"]),
            "enabled_per_period": int(row["enabled"]) / periods,
            "reads_per_period": int(row["reads"]) / periods,
            "writes_per_period": int(row["writes"]) / periods,
            "clock_pin_timer": clock_pins.get(name, 0.0),
            "clock_pin_counted": counted * 1e-12 / seconds,
        })
    return {"first_cycle": first, "last_cycle": last, "cycles": window, "periods": periods, "srams": rows}


def sram_state_energies(cell):
    """Energy (pJ) of one clock cycle in each enable, write and read state."""
    energies = {}
    pins = [SRAM_PINS[key] for key in ("enable", "write", "read")]
    for when, (rise, fall) in cell.when_energy:
        literals = dict((pin, not negated) for negated, pin in re.findall(r"(!?)\s*(\w+)", when))
        if set(literals) != set(pins):
            continue
        state = "".join("1" if literals[pin] else "0" for pin in pins)
        energies[state] = rise + fall
    if len(energies) != 8:
        fail(f"{cell.name}'s clock power covers {len(energies)} of the 8 enable states")
    return energies


# Report

def mw(watts):
    return watts * 1e3


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def rst_table(headers, rows, left=(0,)):
    cells = [[str(item) for item in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append(" ".join(item.ljust(width) if column in left else item.rjust(width)
                              for column, (item, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def write_rst(path, figures):
    total = figures["total_w"]
    title = figures["title"]
    lines = [title, "=" * len(title), ""]
    signoff = figures.get("signoff")
    run = figures["run"]
    agreement = ""
    if signoff:
        agreement = (f" Sign-off's power check gives {signoff['power_mw']:.2f} mW for the same run, so the two "
                     f"differ by {signoff['difference_mw']:+.2f} mW ({signoff['difference_pct']:+.1f}%).")
    lines += [
        f"Kirriemuir-EC draws {mw(total):.2f} mW on the bench's workload run ({run['duration_ns']:.0f} ns, "
        f"{run['clock_edges']} cycles of {run['clock']} at {run['period_ns']:.3f} ns) at the typical corner "
        f"(typ_1p20V_25C), with the activity of a gate-level simulation of the final netlist and the "
        f"layout's extracted parasitics.{agreement}",
        "",
        "Power by group",
        "--------------",
        "",
        "Each group takes a share of the dynamic power, and leakage is a row of its own.",
        "",
    ]
    rows = []
    for name, meaning in GROUPS:
        value = figures["groups_w"][name]
        rows.append([name, f"{mw(value):.3f}", f"{share(value, total):.1f}", meaning])
    rows.append(["total", f"{mw(total):.3f}", "100.0", ""])
    lines += [rst_table(["Group", "mW", "%", "Contents"], rows, left=(0, 3)), ""]
    clock = sum(figures["groups_w"][name] for name in ("clock buffers and inverters", "clock gates", "clock wire"))
    flops = figures["groups_w"]["flops, clock pins"] + figures["groups_w"]["flops, data and outputs"]
    lines += [
        f"The clock network (tree, gates and wire) takes {mw(clock):.2f} mW, and the flops "
        f"{mw(flops):.2f} mW, of which {mw(figures['groups_w']['flops, clock pins']):.2f} mW is at their clock "
        "pins. A flop's clock pin costs power at every edge that reaches it, whether or not the flop "
        "changes.",
        "",
        "Power by unit",
        "-------------",
        "",
        "Units follow the instance names' prefixes (``power/units.txt``). The flow's own cells (buffers, "
        "hold and slew repairs, diodes and unnamed cells) take the unit of the cells they drive, by majority "
        "and through chains of such cells.",
        "",
    ]
    rows = []
    for unit in figures["unit_order"]:
        row = figures["units"][unit]
        if row["cells"] == 0:
            continue
        rows.append([unit, f"{row['cells']:,}", f"{row['attributed']:,}", f"{mw(row['internal']):.3f}",
                     f"{mw(row['switching']):.3f}", f"{mw(row['leakage']):.4f}", f"{mw(row['total']):.3f}",
                     f"{share(row['total'], total):.1f}"])
        if row["macro_total"] and unit.startswith("lane"):
            rest = row["total"] - row["macro_total"]
            rows.append([f"{unit} without its SRAM", "", "", "", "", "", f"{mw(rest):.3f}",
                         f"{share(rest, total):.1f}"])
    rows.append(["total", f"{sum(row['cells'] for row in figures['units'].values()):,}",
                 f"{figures['attributed']['count']:,}", "", "", "", f"{mw(total):.3f}", "100.0"])
    lines += [rst_table(["Unit", "Cells", "Of them flow cells", "Internal mW", "Switching mW", "Leakage mW",
                         "Total mW", "%"], rows), ""]
    methods = figures["attributed"]["methods"]
    lines += [
        f"Of the {figures['attributed']['count']:,} flow cells, {methods.get('loads', 0):,} take the unit of "
        f"their loads, {methods.get('driver', 0):,} that drive only output ports take their driver's, and "
        f"{methods.get('net', 0):,} diodes take that of the other loads on their net. The lattice's SRAMs are "
        "``u_lattice.u_lat_sram_a`` and ``u_lattice.u_lat_sram_b``, and each lane's is its ``u_sram``. The "
        "fill row stands for the cells that are only in the DEF, which draw nothing.",
        "",
    ]
    lines += sram_section(figures)
    lines += gating_section(figures)
    if figures.get("rtl"):
        lines += rtl_section(figures)
    lines += agreement_section(figures)
    lines += method_section(figures)
    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")


def sram_section(figures):
    sram = figures["sram"]
    levels = ", ".join(f"``{pin}``" for pin in figures["sram_levels"])
    lines = [
        "SRAM activity",
        "-------------",
        "",
        f"A cycle is counted at each rising edge of the macro's ``A_CLK``, on the levels just before it. "
        f"The enables {levels} are active high (the macro's costliest clock power is for "
        f"``{figures['sram_costliest']}``). The window runs from the first to the last cycle in which any "
        f"SRAM is enabled, cycles {sram['first_cycle']} to {sram['last_cycle']} of {figures['run']['clock_edges']}, "
        f"which is {sram['periods']:.1f} sample periods of {PERIOD_CYCLES} cycles.",
        "",
    ]
    rows = []
    for row in sram["srams"]:
        rows.append([row["instance"], row["unit"], f"{row['enabled_per_period']:.2f}",
                     f"{row['reads_per_period']:.2f}", f"{row['writes_per_period']:.2f}",
                     f"{row['enabled']:,}", f"{row['reads']:,}", f"{row['writes']:,}",
                     f"{mw(row['clock_pin_timer']):.3f}", f"{mw(row['clock_pin_counted']):.3f}"])
    lines += [rst_table(["SRAM", "Unit", "Enabled per period", "Reads per period", "Writes per period",
                         "Enabled", "Reads", "Writes", "Clock pin mW (timer)", "Clock pin mW (counted)"],
                        rows, left=(0, 1)), ""]
    timer = sum(row["clock_pin_timer"] for row in sram["srams"])
    counted = sum(row["clock_pin_counted"] for row in sram["srams"])
    both = sum(row["read_and_write"] for row in sram["srams"])
    bist = sum(row["bist_cycles"] for row in sram["srams"])
    overlap = (f"{both:,} cycles read and write at once" if both else "No cycle reads and writes at once")
    port = f"the BIST port is enabled in {bist:,} cycles" if bist else "the BIST port is never enabled"
    lines += [
        f"{overlap}, and {port}. Most of a macro's power is its clock pin's, which the Liberty gives by the "
        "state of the three enables. The timer weighs those states by the enables' high times as if they were "
        "independent, which gives a share of cycles to states that never occur (read with write) and too few "
        "to the reads and writes. The last column prices each counted cycle at its state's energy instead, "
        f"which gives {mw(counted):.2f} mW at the five clock pins where the timer has {mw(timer):.2f} mW. The "
        "group and unit tables keep the timer's figure, which sign-off's macro figure matches.",
        "",
    ]
    return lines


def gating_section(figures):
    gating = figures["gating"]
    lines = [
        "Clock gating of the flops",
        "-------------------------",
        "",
        "A flop-cycle is clocked when a rising edge reaches the flop's clock pin, and changed when the "
        "flop's output differs after that edge. The last column is the share of its clock's edges that "
        "reach a flop, which is below 100% only behind a clock gate.",
        "",
    ]
    rows = []
    for unit, row in list(gating["units"].items()) + [("total", gating["total"])]:
        rows.append([unit, f"{row['flops']:,}", f"{row['clocked']:,}", f"{row['changed']:,}",
                     f"{share(row['changed'], row['clocked']):.1f}", f"{share(row['clocked'], row['edges']):.1f}"])
    lines += [rst_table(["Unit", "Flops", "Clocked", "Changed", "Changed/clocked %", "Edges reaching %"],
                        rows), ""]
    return lines


def rtl_section(figures):
    rtl = figures["rtl"]
    lines = [
        "Operand activity in the RTL",
        "---------------------------",
        "",
        f"These come from an RTL run of the same bench ({rtl['edges']} edges of clk). An operand toggle between "
        "two edges is wasted when no register takes the result, that is, when the group's taken expression is "
        "false just before the later edge. A read is used when its expression is true just before the edge "
        "that the line names.",
        "",
    ]
    if rtl["groups"]:
        rows = [[group["name"], f"{group['taken_cycles']:,} of {group['cycles']:,}", f"{group['toggles']:,}",
                 f"{group['idle']:,}", f"{share(group['idle'], group['toggles']):.1f}"]
                for group in rtl["groups"]]
        lines += [rst_table(["Operands", "Cycles taken", "Bit toggles", "In untaken cycles", "%"], rows), ""]
    if rtl["reads"]:
        rows = [[read["name"], f"{read['reads']:,}", f"{read['used']:,}",
                 f"{share(read['reads'] - read['used'], read['reads']):.1f}", f"+{read['offset']}"]
                for read in rtl["reads"]]
        lines += [rst_table(["SRAM reads", "Reads", "Used", "Unused %", "Edge"], rows), ""]
        unresolved = sum(read["unresolved"] for read in rtl["reads"])
        if unresolved:
            lines += [f"{unresolved} reads fall too close to the end of the run to be judged.", ""]
    lines += ["The groups and expressions are those of ``power/operands.txt``.", ""]
    return lines


def agreement_section(figures):
    timer = figures["timer_groups_w"]
    lines = ["Agreement with sign-off", "-----------------------", ""]
    signoff = figures.get("signoff")
    if not signoff:
        lines += ["No sign-off report was given to compare with.", ""]
        return lines
    lines += [
        "The timer's own split, in which a cell whose outputs are all on the clock network counts as clock, "
        "can be set against sign-off's figures directly.",
        "",
    ]
    rows = []
    for key, label in (("power", "total"), ("internal_power", "internal"), ("switching_power", "switching"),
                       ("leakage_power", "leakage"), ("sequential_power", "sequential"),
                       ("combinational_power", "combinational"), ("clock_power", "clock"),
                       ("macro_power", "macro")):
        ours = figures["total_w"] if label == "total" else timer.get(label)
        theirs = signoff["figures"].get(f"{key}_mw")
        if ours is None or theirs is None:
            continue
        rows.append([label, f"{mw(ours):.3f}", f"{theirs:.3f}", f"{mw(ours) - theirs:+.3f}",
                     f"{share(mw(ours) - theirs, theirs):+.1f}"])
    lines += [rst_table(["Figure", "Here mW", "Sign-off mW", "Difference mW", "%"], rows), ""]
    run = figures["run"]
    wire = figures["parasitics"]
    theirs = signoff["figures"].get("wire_capacitance_typ_1p20V_25C_pf")
    compared = f" ({theirs:.1f} pF of wire)" if theirs else ""
    window = ""
    if signoff["figures"].get("workload_ns"):
        window = (f" Both cover the whole run, {run['duration_ns']:.0f} ns here and "
                  f"{signoff['figures']['workload_ns']:.0f} ns in sign-off.")
    glitches = (f"the VCD holds {run['zero_time_toggles']:,.0f} transitions that are undone at the same instant"
                if run["zero_time_toggles"] else "the VCD holds no transition that is undone at the same instant")
    lines += [
        "Most of the difference is in the switching power, and it comes from the parasitics. This report "
        f"reads the flow's own extraction, {wire['spef_wire_pf']:.1f} pF of wire in ``{wire['spef']}``, where "
        f"sign-off extracts its own at the typical corner{compared}.{window} The run has no cell delays, so "
        f"neither side sees glitches, and {glitches}.",
        "",
    ]
    return lines


def spef_wire_capacitance(path):
    """Total of the nets' capacitance in a SPEF, in pF."""
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    unit, total, nets = None, 0.0, 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * scale[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or nets == 0:
        fail(f"{path} has no *C_UNIT or no *D_NET")
    return total * unit


def method_section(figures):
    lines = [
        "How the figures are made",
        "------------------------",
        "",
        "The gate-level VCD is read once by ``power/activity.cpp``, which counts for every pin of every cell "
        "its transitions (a transition to or from X or Z counts half) and its time at 1 over the whole run, "
        "the rising edges at every flop's clock pin with the changes of its output, and the enable levels at "
        "every SRAM edge. The counts go to the timer as pin activities (``power/breakdown.tcl``), which then "
        "prices every instance on the DEF, the SPEF and the typical Liberty. The timer gives no power by pin, "
        "so the flops' and SRAMs' clock pins are read from its power trace. Note that on the free-running "
        "clock tree the timer takes the clock's own rate (two transitions a period) whatever the VCD says, "
        "and only behind a clock gate does it take the VCD's.",
        "",
        "The timer's own VCD reader (``read_vcd``) is not used. On release 2.2's 5 GB VCD it took 255 s, after "
        "40 s of filtering out the real variables that it cannot read, and it counts no edges.",
        "",
    ]
    rows = [[name, f"{seconds:.1f}"] for name, seconds in figures["steps_s"].items()]
    rows.append(["total", f"{figures['elapsed_s']:.1f}"])
    lines += [rst_table(["Step", "s"], rows), ""]
    if figures["warnings"]:
        lines += [f"The timer printed {len(figures['warnings'])} warnings, the first being "
                  f"``{figures['warnings'][0]}``.", ""]
    return lines


def write_instances(path, instances):
    with open(path, "w") as stream:
        stream.write("instance\tcell\tgroup\tunit\tinternal\tswitching\tleakage\ttotal\n")
        for item in instances:
            stream.write(f"{item['instance']}\t{item['cell']}\t{item['group']}\t{item['unit']}\t"
                         f"{item['internal']:.6e}\t{item['switching']:.6e}\t{item['leakage']:.6e}\t"
                         f"{item['total']:.6e}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True, help="gate-level VCD of the workload")
    parser.add_argument("--rtl-activity", help="RTL VCD of the same run")
    parser.add_argument("--operands", default=os.path.join(HERE, "operands.txt"))
    parser.add_argument("--units", default=os.path.join(HERE, "units.txt"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-report")
    parser.add_argument("--sdc", default="constraints/kirriemuir_ec.sdc",
                        help="constraints, from the project's root, whose clocks price the clock pins")
    parser.add_argument("--title", default="Power breakdown")
    args = parser.parse_args()
    try:
        report(args)
    except Failure as error:
        print(f"breakdown: FAIL {error}", file=sys.stderr)
        return 1
    return 0


def report(args):
    started = time.time()
    steps = {}

    need_file(args.activity, "activity file")
    for path, what in ((args.def_file, "DEF"), (args.netlist, "netlist"), (args.spef, "SPEF"),
                       (args.units, "unit list"), (args.operands, "operand list")):
        need_file(path, what)
    if args.rtl_activity is None:
        fail("no --rtl-activity for the operand figures")
    need_file(args.rtl_activity, "RTL activity file")
    signoff = None
    if args.signoff_report:
        need_file(args.signoff_report, "sign-off report")
        signoff = json.load(open(args.signoff_report))
        if "power_mw" not in signoff.get("figures", {}):
            fail(f"{args.signoff_report} has no power_mw")
    if not shutil.which("openroad"):
        fail("openroad is not on the path")
    out = os.path.abspath(args.out)
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)

    begin = time.time()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
    cells = read_liberty([os.path.join(platform, STDCELL_LIB), os.path.join(platform, SRAM_LIB)])
    netlist = read_netlist(args.netlist)
    graph = Graph(netlist, cells)
    rules = read_units(args.units)
    units, attributed, methods = place_units(netlist, cells, graph, rules)
    tree = clock_tree_cells(netlist, cells, graph)
    sram_levels, costliest = sram_active_levels(cells[SRAM_MASTER])
    steps["netlist, Liberty and units"] = time.time() - begin

    begin = time.time()
    activity_dir, summary = gate_activity(args.activity, netlist, cells, graph, work)
    activity_file, zero_time = pin_activities(activity_dir, summary, netlist, cells, work)
    steps["gate-level VCD"] = time.time() - begin

    begin = time.time()
    edges, groups, reads = rtl_figures(args.rtl_activity, args.operands)
    steps["RTL VCD"] = time.time() - begin

    begin = time.time()
    log, warnings = layout_power(args, activity_file, work)
    steps["layout power (openroad)"] = time.time() - begin

    begin = time.time()
    raw_rows = read_tsv(os.path.join(work, "instances_raw.tsv"))
    flops = {name for name, (cell_name, _) in netlist.instances.items() if cells[cell_name].sequential}
    srams = {name for name, (cell_name, _) in netlist.instances.items() if cells[cell_name].macro}
    by_pin = read_trace(os.path.join(work, "power_trace.txt"), flops | srams)
    clock_pins = {}
    for name in flops:
        clock_pins[name] = by_pin.get((name, cells[netlist.instances[name][0]].clocked_on))
        if clock_pins[name] is None:
            fail(f"the power trace has no clock pin of {name} (log {log})")
    for name in srams:
        clock_pins[name] = by_pin.get((name, SRAM_PINS["clock"]))
        if clock_pins[name] is None:
            fail(f"the power trace has no clock pin of {name} (log {log})")
    check_trace(raw_rows, by_pin, flops | srams)
    instances, group_power = power_figures(raw_rows, netlist, cells, tree, units, rules, clock_pins)
    total = sum(item["total"] for item in instances)
    if total <= 0:
        fail("the total power is zero")
    timer_groups = read_design(os.path.join(work, "design.tsv"))
    if abs(timer_groups["total"] - total) > 1e-4 * total:
        fail(f"the instances add up to {mw(total):.4f} mW, the timer's total is {mw(timer_groups['total']):.4f} mW")
    unit_order, unit_rows = unit_figures(instances, rules, attributed)
    gating_units, gating_total = gating_figures(read_tsv(os.path.join(activity_dir, "flops.tsv")), units,
                                                unit_order, summary)
    sram = sram_figures(read_tsv(os.path.join(activity_dir, "srams.tsv")), units, cells[SRAM_MASTER],
                        summary, clock_pins)
    steps["figures"] = time.time() - begin

    clock = summary["clock"]
    timescale = summary["timescale_s"]
    figures = {
        "title": args.title,
        "inputs": {"def": args.def_file, "netlist": args.netlist, "spef": args.spef, "activity": args.activity,
                   "rtl_activity": args.rtl_activity, "operands": args.operands, "units": args.units},
        "run": {"duration_ns": (summary["last_time"] - summary["first_time"]) * timescale * 1e9,
                "clock": clock, "clock_edges": int(summary[f"edges {clock}"]),
                "period_ns": (summary[f"last_edge {clock}"] - summary[f"first_edge {clock}"]) * timescale * 1e9
                / max(1, summary[f"edges {clock}"] - 1),
                "edges": {root: int(summary[f"edges {root}"]) for root in set(summary["flop_roots"].values())},
                "value_changes": int(summary["scope_changes"]), "zero_time_toggles": zero_time},
        "total_w": total,
        "groups_w": group_power,
        "timer_groups_w": {name: values["total"] for name, values in timer_groups["rows"].items()}
        | {"internal": timer_groups["rows"]["total"]["internal"],
           "switching": timer_groups["rows"]["total"]["switching"],
           "leakage": timer_groups["rows"]["total"]["leakage"]},
        "unit_order": unit_order,
        "units": unit_rows,
        "attributed": {"count": len(attributed), "methods": dict(methods)},
        "sram": sram,
        "sram_levels": sram_levels,
        "sram_costliest": costliest,
        "gating": {"units": gating_units, "total": gating_total},
        "rtl": {"edges": edges,
                "groups": [{key: group[key] for key in ("name", "operands", "text", "cycles", "taken_cycles",
                                                        "toggles", "idle")} for group in groups],
                "reads": [{key: read[key] for key in ("name", "strobe", "text", "offset", "reads", "used",
                                                      "unresolved")} for read in reads]},
        "parasitics": {"spef": args.spef, "spef_wire_pf": spef_wire_capacitance(args.spef)},
        "warnings": warnings,
        "steps_s": {name: round(seconds, 1) for name, seconds in steps.items()},
    }
    if signoff:
        power = signoff["figures"]["power_mw"]
        figures["signoff"] = {"report": args.signoff_report, "power_mw": power,
                              "difference_mw": mw(total) - power,
                              "difference_pct": share(mw(total) - power, power),
                              "figures": {key: value for key, value in signoff["figures"].items()
                                          if key.endswith("_power_mw") or key in (
                                              "power_mw", "workload_ns", "wire_capacitance_typ_1p20V_25C_pf")}}
    figures["elapsed_s"] = round(time.time() - started, 1)
    write_instances(os.path.join(out, "instances.tsv"), instances)
    write_rst(os.path.join(out, "breakdown.rst"), figures)
    with open(os.path.join(out, "breakdown.json"), "w") as stream:
        json.dump(figures, stream, indent=1)
    print(f"breakdown: {mw(total):.2f} mW" + (f", sign-off {figures['signoff']['power_mw']:.2f} mW "
                                              f"({figures['signoff']['difference_pct']:+.1f}%)" if signoff else "")
          + f", {out}/breakdown.rst")


def check_trace(raw_rows, by_pin, names):
    """The trace's pins must add up to the timer's internal power of each instance."""
    internal = collections.defaultdict(float)
    for (name, _), value in by_pin.items():
        internal[name] += value
    for row in raw_rows:
        name = row["instance"]
        if name in names:
            expected = float(row["internal"])
            if abs(internal[name] - expected) > 0.01 * abs(expected) + 1e-10:
                fail(f"the power trace gives {internal[name]:.3e} W inside {name}, the timer {expected:.3e} W")


def read_design(path):
    rows = {}
    for row in read_tsv(path):
        rows[row["group"]] = {key: float(row[key]) for key in ("internal", "switching", "leakage", "total")}
    if "total" not in rows:
        fail(f"{path} has no total")
    return {"total": rows["total"]["total"], "rows": rows}


if __name__ == "__main__":
    sys.exit(main())
