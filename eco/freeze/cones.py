#!/usr/bin/env python3
"""Next-state cones of the changed registers, from the patched netlist, as Tcl data for the import stage."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr\w*|sg13g2_\w*lgcp\w*|RM_\w+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
PREFIX = "freeze_eco"


class NetlistError(Exception):
    pass


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [unescape(part) for part in re.findall(r"\\\S+\s|[^\s,]+", inner)]
    return [unescape(expression)]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", pins):
            bits = split_bits(expression)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        cells[unescape(name)] = (master, connections)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="netlist of the layout being patched")
    parser.add_argument("--registers", required=True, help="file of register base names, * allowed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports, cells = read_netlist(arguments.netlist)
    _, reference = read_netlist(arguments.reference)
    old_registers = {base_name(name) for name, (master, _) in reference.items() if SEQUENTIAL.match(master)}

    # Drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin.split("[")[0] in OUTPUT_PINS or pin.startswith("A_DOUT"):
                if net in driver:
                    raise NetlistError(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Targets
    patterns = []
    for line in open(arguments.registers):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(re.compile("^" + re.escape(line).replace(r"\*", ".*") + "$"))
    registers = {name: base_name(name) for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    targets = sorted(name for name, base in registers.items() if any(p.match(base) for p in patterns))
    for pattern in patterns:
        if not any(pattern.match(registers[name]) for name in targets):
            raise NetlistError(f"register pattern {pattern.pattern} matches nothing")

    # Cones, traced back to registers, macros, ports and constants
    cone = set()
    leaves = {}
    stack = [cells[name][1]["D"] for name in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves[net] = ("port", net, "")
            continue
        if net not in driver:
            raise NetlistError(f"net {net} has no driver")
        name, pin = driver[net]
        master, connections = cells[name]
        if SEQUENTIAL.match(master):
            leaves[net] = ("register", base_name(name) if name in registers else name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in connections.items():
            if input_pin.split("[")[0] not in OUTPUT_PINS:
                stack.append(input_net)

    new_registers = [name for name in targets if registers[name] not in old_registers]
    for name in new_registers:
        q_net = cells[name][1]["Q"]
        for load, pin in loads[q_net]:
            if load not in cone and load not in targets:
                raise NetlistError(f"new register {name} feeds {load}/{pin}, outside the imported cones")

    # A register of the layout with the same reset and clock nets lends them
    # to each new register.
    def sibling(name):
        connections = cells[name][1]
        module = registers[name].rsplit(".", 1)[0]
        best = None
        for other, base in registers.items():
            if base not in old_registers or other in new_registers:
                continue
            master, other_connections = cells[other]
            if not master.startswith("sg13g2_dfr"):
                continue
            if other_connections.get("CLK") != connections.get("CLK"):
                continue
            if other_connections.get("RESET_B") != connections.get("RESET_B"):
                continue
            score = (base.rsplit(".", 1)[0] == module, base)
            if best is None or score > best[0]:
                best = (score, base)
        if best is None:
            raise NetlistError(f"no register of the layout shares clock and reset with {name}")
        return best[1]

    # Net names in the layout
    local = {}

    def layout_net(net):
        if net in leaves:
            return None
        if net not in local:
            local[net] = f"{PREFIX}_net_{len(local)}"
        return local[net]

    def brace(text):
        if any(character in text for character in "{}"):
            raise NetlistError(f"name {text} has a brace")
        return "{" + text + "}"

    lines = ["# Written by eco/freeze/cones.py from the patched netlist, do not edit"]
    lines.append(f"# {len(targets)} registers, {len(new_registers)} of them new, {len(cone)} cone cells, {len(leaves)} leaves")

    lines.append("set eco_leaves {")
    for net in sorted(leaves):
        kind, name, pin = leaves[net]
        lines.append(f"    {{{brace(net)} {kind} {brace(name)} {brace(pin)}}}")
    lines.append("}")

    lines.append("set eco_cells {")
    for index, name in enumerate(sorted(cone)):
        master, connections = cells[name]
        pins = []
        for pin, net in sorted(connections.items()):
            mapped = layout_net(net)
            pins.append(f"{pin} {brace(mapped if mapped else 'leaf:' + net)}")
        lines.append(f"    {{{PREFIX}_{index} {master} {brace(name)} {{{' '.join(pins)}}}}}")
    lines.append("}")

    lines.append("set eco_registers {")
    for name in targets:
        master, connections = cells[name]
        data = connections["D"]
        mapped = layout_net(data)
        data_net = mapped if mapped else "leaf:" + data
        new = name in new_registers
        lender = sibling(name) if new else ""
        lines.append(f"    {{{brace(name)} {brace(registers[name])} {master} {int(new)} {brace(data_net)} {brace(lender)}}}")
    lines.append("}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cones: {len(targets)} registers ({len(new_registers)} new), {len(cone)} cells, {len(leaves)} leaves")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"cones: {error}", file=sys.stderr)
        sys.exit(1)
