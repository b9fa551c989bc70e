#!/usr/bin/env python3
"""Lockstep comparison of two RTL copies of kirriemuir_ec on the locked testbench."""

import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys
import time

TOP = "kirriemuir_ec"
DUT_SCOPE = ("kirriemuir_ec_tb", "dut")
CLOCK_GATE = "kirriemuir_ec_clock_gate"
DUMP_MODULE = "lockstep_dump"

# Clock domains, each with the reset that must have been low at one of its
# edges before anything of the domain is compared
DOMAINS = {"clk": "core_rst_n", "ring_clk": "ring_core_rst_n"}

# Registers that release 2.3 keeps under another name: reference name, its
# bits, and the name in the compared copy
RENAMES = [
    ("u_input.newest_ref", (23, 0), "u_input.per_carrier_history[0].ref_word"),
    ("u_input.newest_ref", (47, 24), "u_input.per_carrier_history[1].ref_word"),
    ("u_input.newest_ref", (71, 48), "u_input.per_carrier_history[2].ref_word"),
    ("u_input.newest_ref", (95, 72), "u_input.per_carrier_history[3].ref_word"),
    ("u_input.u_prev", (31, 0), "u_input.per_carrier_history[0].u_word"),
    ("u_input.u_prev", (63, 32), "u_input.per_carrier_history[1].u_word"),
    ("u_input.u_prev", (95, 64), "u_input.per_carrier_history[2].u_word"),
    ("u_input.u_prev", (127, 96), "u_input.per_carrier_history[3].u_word"),
    ("u_input.step_prev", (31, 0), "u_input.per_carrier_history[0].step_word"),
    ("u_input.step_prev", (63, 32), "u_input.per_carrier_history[1].step_word"),
    ("u_input.step_prev", (95, 64), "u_input.per_carrier_history[2].step_word"),
    ("u_input.step_prev", (127, 96), "u_input.per_carrier_history[3].step_word"),
]

# Taken registers and the flags of their readers, which are read from the
# reference. At an edge at which a flag is high, the registers are compared
# as they stood in the cycle that ends there, which is what the reader takes.
#   m1_*: w_last_hi and the write-back entry load at an edge with m1_update
#     high, and s_acc at one with m1_whitened high. Both flags load at the
#     edge before, with the products.
#   m2_*: y_acc_i and y_acc_q, at an edge with m2_real or m2_imag high.
#   addr_q, din_q, bm_q: the per-SRAM registers, at an edge at which the hit
#     of some SRAM is high.
#   addr_p, din_p, bm_p: the macro's BIST port, at an edge with its men_p
#     high, since A_BIST_MEN is sampled with the address and data.
TAKEN = [
    (r"(u_lane\[\d+\])\.m1_(ii|qq|iq|qi)", [r"\1.m1_update", r"\1.m1_whitened"]),
    (r"(u_lane\[\d+\])\.m2_(first|second)", [r"\1.m2_real", r"\1.m2_imag"]),
    (r"(u_bist)\.(addr_q|din_q|bm_q)", [r"\1.g_sram[*].g_present.hit"]),
    (r"(u_bist\.g_sram\[\d+\]\.g_present)\.(addr_p|din_p|bm_p)", [r"\1.men_p"]),
]

EXACT, TAKEN_KIND, OUTPUT, FLAG = range(4)
SHOWN_MISMATCHES = 5


class CheckError(Exception):
    pass


# RTL
class Module:
    def __init__(self, body):
        self.body = body
        self.inputs = set()
        self.outputs = []
        self.labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
        self.instances = {}
        self.flops = {}
        self.gated = {}


LEFT_SIDE = re.compile(r"^\s*(?:end\s+)?(?:else\s+)?(\w+)\s*(?:\[(?:[^\[\]]|\[[^\[\]]*\])*\]\s*)*<=", re.M)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced parentheses in the RTL")


def statement_end(body, start):
    if not re.match(r"\s*begin\b", body[start:]):
        return body.index(";", start) + 1
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", body[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise CheckError("unbalanced begin in the RTL")


def rtl_sources(folder):
    sources = sorted(glob.glob(os.path.join(folder, "*.v")) + glob.glob(os.path.join(folder, "*.sv")))
    if not sources:
        raise CheckError("no RTL in %s" % folder)
    return sources


def read_rtl(folder):
    modules = {}
    for path in rtl_sources(folder):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[found.group(1)] = Module(found.group(2))
    if TOP not in modules:
        raise CheckError("no module %s in %s" % (TOP, folder))

    names = "|".join(re.escape(name) for name in sorted(modules, key=len, reverse=True))
    for module in modules.values():
        body = module.body
        for direction, name in re.findall(
                r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)", body):
            if direction == "input":
                module.inputs.add(name)
            else:
                module.outputs.append(name)

        # Instances of the RTL's own modules
        for found in re.finditer(r"\b(%s)\b\s*(#\s*\()?" % names, body):
            position = closing(body, found.end() - 1) + 1 if found.group(2) else found.end()
            instance = re.match(r"\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(", body[position:])
            if not instance:
                continue
            start = position + instance.end() - 1
            ports = body[start:closing(body, start) + 1]
            connections = {}
            for port in re.finditer(r"\.(\w+)\s*\(", ports):
                connections[port.group(1)] = ports[port.end():closing(ports, port.end() - 1)].strip()
            module.instances[instance.group(1)] = (found.group(1), connections)
            if found.group(1) == CLOCK_GATE:
                module.gated[connections.get("gated_clk")] = connections.get("clk")

        # Registers: the left sides of non-blocking assignments under a posedge
        for found in re.finditer(r"\balways\s*@\s*\(\s*posedge\s+(\w+)", body):
            event_end = closing(body, body.index("(", found.start()))
            block = body[event_end + 1:statement_end(body, event_end + 1)]
            for name in LEFT_SIDE.findall(block):
                module.flops[name] = found.group(1)
    return modules


class Context:
    def __init__(self, module, parent=None, connections=None):
        self.module = module
        self.parent = parent
        self.connections = connections or {}


def resolve_clock(modules, context, signal):
    """The DUT's clock input that clocks signal, through ports and clock gates."""
    while True:
        module = modules[context.module]
        if signal in module.gated:
            signal = module.gated[signal]
        elif signal in module.inputs and context.parent is not None:
            signal = context.connections.get(signal)
            context = context.parent
        elif signal in module.inputs:
            return signal
        else:
            return None


# VCD
def scan_header(path, visit_scope=None):
    """Variables under the DUT by name relative to it: identifier, width, type."""
    variables = {}
    scope = []
    with open(path, "rb") as vcd:
        for line in vcd:
            if line.startswith(b"$scope"):
                scope.append(line.split()[2].decode())
                if visit_scope:
                    visit_scope(tuple(scope))
            elif line.startswith(b"$upscope"):
                scope.pop()
            elif line.startswith(b"$var"):
                if tuple(scope[:len(DUT_SCOPE)]) == DUT_SCOPE:
                    fields = line.split()
                    name = ".".join(scope[len(DUT_SCOPE):] + [fields[4].decode()])
                    variables[name] = (fields[3], int(fields[2]), fields[1].decode(), tuple(scope))
            elif line.startswith(b"$enddefinitions"):
                return variables
    raise CheckError("%s has no end of definitions" % path)


def survey(path, modules):
    """Registers in a dump of the whole DUT, with the clock of each. Every
    register of the RTL must be there."""
    contexts = {DUT_SCOPE: Context(TOP)}

    def visit_scope(scope):
        parent = contexts.get(scope[:-1])
        if parent is None or scope in contexts:
            return
        module = modules[parent.module]
        base = scope[-1].split("[")[0]
        if base in module.instances:
            kind, connections = module.instances[base]
            contexts[scope] = Context(kind, parent, connections)
        elif base in module.labels:
            contexts[scope] = parent

    variables = scan_header(path, visit_scope)
    if not variables:
        raise CheckError("%s has no scope %s" % (path, ".".join(DUT_SCOPE)))
    registers = {}
    seen = {}
    problems = []
    for name, (_, width, kind, scope) in variables.items():
        context = contexts.get(scope)
        if context is None:
            continue
        base = name.split(".")[-1].split("[")[0]
        seen.setdefault(id(context), (context, set()))[1].add(base)
        clock = modules[context.module].flops.get(base)
        if clock is None or kind != "reg":
            continue
        domain = resolve_clock(modules, context, clock)
        if domain not in DOMAINS:
            problems.append("register %s has no known clock (%s)" % (name, domain))
        registers[name] = (width, domain)
    for context, names in seen.values():
        for name in sorted(set(modules[context.module].flops) - names):
            problems.append("register %s of %s is not in %s" % (name, context.module, path))
    if problems:
        raise CheckError("\n".join(problems))
    return variables, registers


SCALARS = frozenset(b"01xzXZ")


def blocks(path, watched, clocks):
    """Time steps of a VCD with their changes of the watched identifiers, and
    of the clocks apart."""
    with open(path, "rb", buffering=1 << 22) as vcd:
        for line in vcd:
            if line.startswith(b"$enddefinitions"):
                break
        now = 0
        changes = []
        edges = []
        append = changes.append
        for line in vcd:
            first = line[0] if line else 0
            if first == 98 or first == 66 or first == 114 or first == 82:
                fields = line.split()
                if fields[1] in watched:
                    append((fields[1], fields[0][1:]))
            elif first == 35:
                if changes or edges:
                    yield now, changes, edges
                    changes = []
                    edges = []
                    append = changes.append
                now = int(line[1:])
            elif first in SCALARS:
                ident = line[1:].rstrip()
                if ident in watched:
                    append((ident, line[:1]))
                elif ident in clocks:
                    edges.append((ident, line[:1]))
        if changes or edges:
            yield now, changes, edges


def full_width(value, width):
    value = value.lower()
    if len(value) >= width:
        return value[len(value) - width:]
    fill = value[:1] if value[:1] in (b"x", b"z") else b"0"
    return fill * (width - len(value)) + value


def shown(value):
    text = value.decode()
    if re.fullmatch(r"[01]+", text):
        return "0x%0*x" % ((len(text) + 3) // 4, int(text, 2))
    return "b" + text


# What is compared
class Plan:
    def __init__(self):
        self.keys = []
        self.kinds = []
        self.domains = []
        self.widths = []
        self.sources = ({}, {})
        self.groups = []
        self.resets = {}

    def add(self, name, kind, domain, width):
        self.keys.append(name)
        self.kinds.append(kind)
        self.domains.append(domain)
        self.widths.append(width)
        return len(self.keys) - 1

    def watch(self, side, name, key, bits=None):
        self.sources[side].setdefault(name, []).append((key, bits))

    def names(self, side):
        return sorted(set(self.sources[side]) | set(DOMAINS))


def make_plan(reference, design, outputs):
    (reference_variables, reference_registers), (variables, registers) = reference, design
    plan = Plan()
    problems = []

    renamed = {}
    for old, bits, new in RENAMES:
        renamed.setdefault(old, []).append((bits, new))
        if old not in reference_registers:
            problems.append("renamed register %s is not a register of the reference" % old)
    taken = [(re.compile(pattern + "$"), flags) for pattern, flags in TAKEN]
    matched = set()
    members = {}
    for name in sorted(reference_registers):
        width, domain = reference_registers[name]
        for bits, new in renamed.get(name, [(None, name)]):
            if new not in registers:
                problems.append("register %s of the reference has no %s to compare with" % (name, new))
                continue
            new_width = bits[0] - bits[1] + 1 if bits else width
            if registers[new] != (new_width, domain):
                problems.append("register %s: %s in the reference, %s in the copy" % (
                    new, (new_width, domain), registers[new]))
                continue
            matched.add(new)
            kind = EXACT
            for number, (pattern, flags) in enumerate(taken):
                found = pattern.match(new)
                if found:
                    kind = TAKEN_KIND
                    members.setdefault((number, tuple(found.expand(flag) for flag in flags)), []).append(new)
            key = plan.add(new, kind, domain, new_width)
            plan.watch(0, name, key, bits)
            plan.watch(1, new, key)
    for name in sorted(set(registers) - matched):
        problems.append("register %s of the copy has no counterpart in the reference" % name)

    # Readers of the taken registers
    for number, (pattern, _) in enumerate(TAKEN):
        if not any(found == number for found, _ in members):
            problems.append("no register matches the taken group %s" % pattern)
    for (_, flags), names in sorted(members.items()):
        flag_keys = []
        for flag in flags:
            flag_pattern = re.compile(re.escape(flag).replace(r"\*", r"\d+") + "$")
            found = sorted(name for name in reference_variables if flag_pattern.match(name))
            if not found:
                problems.append("reader flag %s is not in the reference" % flag)
            for name in found:
                flag_keys.append(plan.add(name, FLAG, None, 1))
                plan.watch(0, name, flag_keys[-1])
        keys = [plan.keys.index(name) for name in names]
        plan.groups.append((flag_keys, keys, plan.domains[keys[0]]))

    # Outputs, at the edges of both clocks
    for name in outputs:
        if name not in reference_variables or name not in variables:
            problems.append("output %s is not in both dumps" % name)
            continue
        key = plan.add(name, OUTPUT, None, reference_variables[name][1])
        plan.watch(0, name, key)
        plan.watch(1, name, key)

    for domain, reset in DOMAINS.items():
        if domain not in reference_variables or domain not in variables:
            problems.append("clock %s is not in both dumps" % domain)
        if reset not in reference_variables:
            problems.append("reset %s is not in the reference" % reset)
        else:
            plan.resets[domain] = plan.add(reset, FLAG, None, 1)
            plan.watch(0, reset, plan.resets[domain])
    if problems:
        raise CheckError("\n".join(problems))
    return plan


def dump_module(names):
    """Dump module of the run: the listed variables, or with none the whole DUT
    for one time step."""
    prefix = ".".join(DUT_SCOPE)
    if names:
        # Arrays go in whole, since simulators differ on dumping one word
        targets = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
        listed = ",\n      ".join("%s.%s" % (prefix, name) for name in targets)
        body = "    $dumpvars(0,\n      %s);\n" % listed
    else:
        body = "    $dumpvars(0, %s);\n    #1 $finish;\n" % prefix
    return ("// Signals of the lockstep comparison, written by power/lockstep.py\n"
            "module %s;\n\n  string vcd = \"lockstep.vcd\";\n\n  initial begin\n"
            "    void'($value$plusargs(\"lockstep_vcd=%%s\", vcd));\n    $dumpfile(vcd);\n%s  end\n\n"
            "endmodule\n" % (DUMP_MODULE, body))


# Comparison of one run
def compare(plan, paths):
    count = len(plan.keys)
    values = ([b"x"] * count, [b"x"] * count)
    direct = [{}, {}]
    sliced = [{}, {}]
    clocks = [{}, {}]
    problems = []
    for side, path in enumerate(paths):
        variables = scan_header(path)
        targets = {}
        for name, sources in plan.sources[side].items():
            if name not in variables:
                problems.append("%s is not in %s" % (name, path))
                continue
            ident, width = variables[name][:2]
            targets.setdefault(ident, []).extend((key, bits, width) for key, bits in sources)
        for ident, found in targets.items():
            if len(found) == 1 and found[0][1] is None:
                direct[side][ident] = found[0][0]
            else:
                sliced[side][ident] = found
        for domain in DOMAINS:
            if domain not in variables:
                problems.append("clock %s is not in %s" % (domain, path))
            else:
                clocks[side][variables[domain][0]] = domain
    if problems:
        raise CheckError("\n".join(problems))

    compared = [kind != FLAG for kind in plan.kinds]
    differing = set()
    first_mismatch = {}
    mismatch_count = 0
    taken_count = 0
    edges = {domain: 0 for domain in DOMAINS}
    acted = {domain: False for domain in DOMAINS}
    clock_state = [{domain: b"x" for domain in DOMAINS} for _ in paths]
    exact = {domain: {key for key in range(count) if plan.kinds[key] in (EXACT, OUTPUT)
                      and plan.domains[key] in (domain, None)} for domain in DOMAINS}
    groups = {domain: [group for group in plan.groups if group[2] == domain] for domain in DOMAINS}

    # The first mismatch of each signal, for the first few signals
    def mismatch(key, now):
        nonlocal mismatch_count
        mismatch_count += 1
        if key in first_mismatch:
            first_mismatch[key][1] += 1
        elif len(first_mismatch) < SHOWN_MISMATCHES:
            width = plan.widths[key]
            first_mismatch[key] = ["%s at %d ps: reference %s, copy %s" % (
                plan.keys[key], now, shown(full_width(values[0][key], width)),
                shown(full_width(values[1][key], width))), 1]

    streams = [blocks(path, set(direct[side]) | set(sliced[side]), set(clocks[side]))
               for side, path in enumerate(paths)]
    pending = [next(stream, None) for stream in streams]
    while pending[0] is not None or pending[1] is not None:
        if pending[1] is None or (pending[0] is not None and pending[0][0] < pending[1][0]):
            steps = (pending[0], None)
        elif pending[0] is None or pending[1][0] < pending[0][0]:
            steps = (None, pending[1])
        else:
            steps = pending
        now = (steps[0] or steps[1])[0]

        # Edges, judged on the values before this time step
        rising = [set(), set()]
        for side in (0, 1):
            if steps[side] is not None:
                for ident, value in steps[side][2]:
                    domain = clocks[side][ident]
                    if clock_state[side][domain] == b"0" and value == b"1":
                        rising[side].add(domain)
                    clock_state[side][domain] = value
        if rising[0] != rising[1]:
            raise CheckError("%s rises at %d ps in one run only" % ("/".join(rising[0] ^ rising[1]), now))
        for domain in rising[0]:
            edges[domain] += 1
            if not acted[domain]:
                acted[domain] = values[0][plan.resets[domain]] == b"0"
                if not acted[domain]:
                    continue
            for key in differing & exact[domain]:
                mismatch(key, now)
            for flag_keys, keys, _ in groups[domain]:
                if any(values[0][flag] == b"1" for flag in flag_keys):
                    taken_count += len(keys)
                    for key in keys:
                        if key in differing:
                            mismatch(key, now)

        # Values after this time step
        touched = set()
        for side in (0, 1):
            if steps[side] is None:
                continue
            side_values = values[side]
            side_direct = direct[side]
            for ident, value in steps[side][1]:
                key = side_direct.get(ident)
                if key is not None:
                    side_values[key] = value
                    touched.add(key)
                    continue
                for key, bits, width in sliced[side][ident]:
                    if bits is None:
                        side_values[key] = value
                    else:
                        side_values[key] = full_width(value, width)[width - 1 - bits[0]:width - bits[1]]
                    touched.add(key)
        first, second = values
        for key in touched:
            if first[key] == second[key] or not compared[key] or \
                    full_width(first[key], plan.widths[key]) == full_width(second[key], plan.widths[key]):
                differing.discard(key)
            else:
                differing.add(key)
        pending = [next(stream, None) if step is not None else block
                   for stream, step, block in zip(streams, steps, pending)]

    for domain in DOMAINS:
        if edges[domain] == 0:
            raise CheckError("no %s edges in %s" % (domain, paths[1]))
        if not acted[domain]:
            raise CheckError("%s is never low at a %s edge" % (DOMAINS[domain], domain))
    mismatches = ["%s (%d edges)" % (text, count) for text, count in first_mismatch.values()]
    return {"taken": taken_count, "mismatch_count": mismatch_count, "mismatches": mismatches}


# Runs
def bench_result(log_path):
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip() and not line.startswith(("FIGURE ", "- "))]
    return lines[-1] if lines else "empty log"


def simulate(template, files, test, vcd, log_path):
    command = template.format(files=shlex.quote(files), test=shlex.quote(test), vcd=shlex.quote(vcd),
                              dump=DUMP_MODULE)
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    return status


def run_one(arguments, plan, test):
    begin = time.time()
    folder = os.path.join(arguments.build, test)
    os.makedirs(folder, exist_ok=True)
    outcome = {"test": test, "benches": [], "errors": [], "compared": False}
    paths = [os.path.join(folder, side + ".vcd") for side in ("reference", "copy")]
    try:
        for side, path in zip(("reference", "copy"), paths):
            log_path = os.path.join(folder, side + ".log")
            status = simulate(arguments.simulate, os.path.join(arguments.build, side + ".f"), test, path, log_path)
            result = bench_result(log_path)
            if status != 0 and result == "BENCH PASS":
                result = "exit %d" % status
            outcome["benches"].append(result)
            if result != "BENCH PASS":
                outcome["errors"].append("the %s run ends with '%s' (%s)" % (side, result, log_path))

        # A failed bench is compared as well, since the first mismatch shows
        # where it went wrong
        outcome.update(compare(plan, paths))
        outcome["compared"] = True
    except (CheckError, OSError, ValueError) as error:
        outcome["errors"].extend(str(error).splitlines())
    finally:
        if not arguments.keep_vcd:
            for path in paths:
                if os.path.exists(path):
                    os.remove(path)
    outcome["seconds"] = time.time() - begin
    return outcome


def prepare(arguments):
    """Surveys both copies with a dump of the whole DUT and writes the dump
    modules and file lists of the runs."""
    sides = (("reference", arguments.reference_rtl), ("copy", arguments.rtl))
    surveys = []
    for side, folder in sides:
        modules = read_rtl(folder)
        if not surveys:
            outputs = modules[TOP].outputs
        sources = [arguments.bench] + arguments.cells + rtl_sources(folder)
        dump = os.path.join(arguments.build, side + "_survey.sv")
        with open(dump, "w") as out:
            out.write(dump_module(None))
        files = os.path.join(arguments.build, side + "_survey.f")
        with open(files, "w") as out:
            out.write("\n".join(sources + [dump]) + "\n")
        vcd = os.path.join(arguments.build, side + "_survey.vcd")
        log_path = os.path.join(arguments.build, side + "_survey.log")
        simulate(arguments.simulate, files, arguments.tests[0], vcd, log_path)
        if not os.path.exists(vcd):
            raise CheckError("the survey run of %s wrote no VCD, log in %s" % (folder, log_path))
        surveys.append(survey(vcd, modules))
        os.remove(vcd)

    plan = make_plan(surveys[0], surveys[1], outputs)
    for number, (side, folder) in enumerate(sides):
        dump = os.path.join(arguments.build, side + "_dump.sv")
        with open(dump, "w") as out:
            out.write(dump_module(plan.names(number)))
        with open(os.path.join(arguments.build, side + ".f"), "w") as out:
            out.write("\n".join([arguments.bench] + arguments.cells + rtl_sources(folder) + [dump]) + "\n")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference-rtl", required=True, help="RTL folder of the reference (2.2)")
    parser.add_argument("--rtl", required=True, help="RTL folder of the copy to check (2.3 or a mutant)")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {dump}, {test} and {vcd}, run from the project root")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep-vcd", action="store_true")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    try:
        plan = prepare(arguments)
    except (CheckError, OSError) as error:
        print("LOCKSTEP FAIL: %s" % error)
        return 1

    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {test: pool.submit(run_one, arguments, plan, test) for test in arguments.tests}
        outcomes = [futures[test].result() for test in arguments.tests]

    registers = sum(1 for kind in plan.kinds if kind in (EXACT, TAKEN_KIND))
    taken = sum(1 for kind in plan.kinds if kind == TAKEN_KIND)
    outputs = sum(1 for kind in plan.kinds if kind == OUTPUT)
    print("%-11s %-23s %9s %7s %13s %10s %7s" % (
        "run", "bench", "registers", "outputs", "taken checks", "mismatches", "time"))
    failed = []
    for outcome in outcomes:
        benches = "/".join(outcome["benches"]) or "-"
        if outcome["compared"]:
            print("%-11s %-23s %9d %7d %13d %10d %5.1f s" % (
                outcome["test"], benches, registers, outputs, outcome["taken"],
                outcome["mismatch_count"], outcome["seconds"]))
        else:
            print("%-11s %-23s %9s %7s %13s %10s %5.1f s" % (
                outcome["test"], benches, "-", "-", "-", "-", outcome["seconds"]))
        if outcome["errors"] or not outcome["compared"] or outcome["mismatch_count"]:
            failed.append(outcome)

    if failed:
        print("LOCKSTEP FAIL: %d of %d runs" % (len(failed), len(outcomes)))
        for outcome in failed:
            for line in outcome["errors"] + outcome.get("mismatches", []):
                print("  %-11s %s" % (outcome["test"], line))
        return 1
    print("LOCKSTEP PASS: %d runs, %d registers (%d taken) and %d outputs, %.0f s" % (
        len(outcomes), registers, taken, outputs, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
