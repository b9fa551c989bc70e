#!/usr/bin/env python3
# Spare cells of a layout: counts, reach, area, ties, loads, dont_touch, scan and clock
import argparse
import collections
import re
import sys

import numpy

from grid import Grid, macro_boxes

REACH_UM = 150.0
AREA_SHARE = (0.015, 0.030)
TIE_FANOUT = 8
CLUSTER = {
    "flop": ("sg13g2_sdfrbpq_1", 2),
    "nand": ("sg13g2_nand2_1", 2),
    "nor": ("sg13g2_nor2_1", 2),
    "and": ("sg13g2_and2_1", 1),
    "or": ("sg13g2_or2_1", 1),
    "xor": ("sg13g2_xor2_1", 1),
    "mux": ("sg13g2_mux2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "buf": ("sg13g2_buf_2", 2),
    "tie_low": ("sg13g2_tielo", 4),
    "tie_high": ("sg13g2_tiehi", 1),
}
RING = ("ring_flop", "sg13g2_sdfrbpq_1", 2)
GROUP = {
    "ring_flop": ("sg13g2_sdfrbpq_1", 8),
    "flop": ("sg13g2_sdfrbpq_1", 8),
    "mux": ("sg13g2_mux2_1", 24),
    "nand": ("sg13g2_nand2_1", 4),
    "nor": ("sg13g2_nor2_1", 4),
    "and": ("sg13g2_and2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "tie_low": ("sg13g2_tielo", 14),
    "tie_high": ("sg13g2_tiehi", 2),
}
FLOPS = ("flop", "ring_flop")
TIES = ("tie_low", "tie_high")
SPARE_NAME = re.compile(r"^spare_(c\d+|g0)_([a-z_]+?)(\d+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("spares: no COMPONENTS in %s" % path)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise SystemExit("spares: %s is not placed" % name)
        components[name.replace("\\", "")] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("spares: no NETS in %s" % path)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name, body = match.groups()
        connections = body.split("+", 1)[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:])
    return components, nets, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dont-touch", required=True, help="instances marked dont_touch, from the database")
    parser.add_argument("--plan", required=True, help="the cluster plan")
    parser.add_argument("--tree", action="store_true", help="the clock tree is built")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    failures = Failures()
    masters = read_lef(args.lef)
    components, nets, regions = read_def(args.def_file)

    # Connectivity
    pin_net = {}
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                master = None
            else:
                master = components.get(inst, (None,))[0]
            if inst == "PIN" or (master in masters and masters[master][2].get(pin) == "OUTPUT"):
                drivers.setdefault(net, []).append((inst, pin))

    def loads(net):
        result = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if ("PIN", pin) not in drivers.get(net, []) or pin.startswith("scan_out"):
                    result.append((inst, pin))
                continue
            master = components[inst][0]
            if masters.get(master, (0, 0, {}))[2].get(pin) == "INPUT":
                result.append((inst, pin))
        return result

    def is_buffer(master):
        return bool(re.match(r"sg13g2_(buf|dlygate|dlyb)", master))

    def trace_back(net, through):
        # The port or cell that drives a net, through buffers (and inverters
        # and clock gates where asked), with the number of cells passed and
        # of inverters among them
        hops = 0
        inversions = 0
        while True:
            source = drivers.get(net, [])
            if len(source) != 1:
                return None, hops, inversions
            inst, pin = source[0]
            if inst == "PIN":
                return pin, hops, inversions
            master = components[inst][0]
            if not through(master):
                return inst, hops, inversions
            inputs = [name for name, direction in masters[master][2].items() if direction == "INPUT"]
            data = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            if data is None or (inst, data) not in pin_net:
                return None, hops, inversions
            net = pin_net[(inst, data)]
            hops += 1
            inversions += master.startswith("sg13g2_inv")

    def signal_through(master):
        return is_buffer(master) or master.startswith("sg13g2_inv")

    def clock_through(master):
        return is_buffer(master) or re.match(r"sg13g2_(inv|slgcp)", master) is not None

    # Spares
    spares = {}
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), master, x, y)
    if not spares:
        failures.add("the layout has no spare cells")

    # Counts
    by_cluster = collections.defaultdict(collections.Counter)
    for name, (cluster, kind, master, x, y) in spares.items():
        table = GROUP if cluster == "g0" else dict(CLUSTER, **{RING[0]: RING[1:]})
        expected = table.get(kind, (None,))[0]
        if expected is None:
            failures.add("%s is of no known kind" % name)
        elif master != expected:
            failures.add("%s is a %s, not a %s" % (name, master, expected))
        by_cluster[cluster][kind] += 1
    planned = []
    for line in open(args.plan):
        if line.strip() and not line.startswith("#"):
            planned.append("c%03d" % int(line.split()[0]))
    for cluster in planned:
        if cluster not in by_cluster:
            failures.add("cluster %d of the plan is missing" % int(cluster[1:]))
    if "g0" not in by_cluster:
        failures.add("the register group is missing")
    for cluster, counts in sorted(by_cluster.items()):
        if cluster == "g0":
            table = GROUP
        else:
            table = CLUSTER
            if cluster not in planned:
                failures.add("cluster %s is not in the plan" % cluster)
            if counts[RING[0]] not in (0, RING[2]):
                failures.add("cluster %s holds %d ring flops" % (cluster, counts[RING[0]]))
        for kind, (master, count) in table.items():
            if counts[kind] != count:
                failures.add("%s holds %d %s, not %d" % (cluster, counts[kind], kind, count))

    # Centres of the cells
    def centre(name):
        master, x, y = components[name]
        width, height, _ = masters[master]
        return x + width / 2, y + height / 2

    standard = [name for name, (master, x, y) in components.items()
                if master in masters and name not in spares and not PHYSICAL.match(master)
                and masters[master][1] < 10.0]
    missing_masters = sorted({master for master, x, y in components.values() if master not in masters})
    if missing_masters:
        failures.add("no LEF view of %s" % ", ".join(missing_masters))
    cells = numpy.array([centre(name) for name in standard]) if standard else numpy.zeros((0, 2))

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grid = Grid(tuple(int(value) / units for value in die.groups()), macro_boxes(text, args.lef))
    del text

    def reach(points, targets):
        # The farthest point from the nearest target, round the SRAMs
        if not len(points):
            return 0.0, None
        if not len(targets):
            return float("inf"), None
        distance = grid.reach_um(grid.distances(targets), points)
        index = int(distance.argmax())
        return float(distance[index]), tuple(points[index])

    # Clock domains of the design's flops
    ring_sinks = []
    for name in standard:
        master = components[name][0]
        if (name, "CLK") in pin_net and re.match(r"sg13g2_s?dfrbp", master):
            source = trace_back(pin_net[(name, "CLK")], clock_through)[0]
            if source == "ring_clk":
                ring_sinks.append(centre(name))
    if not ring_sinks:
        failures.add("no design flop is clocked by ring_clk")

    rows = []
    for kind in list(CLUSTER) + [RING[0]]:
        targets = [centre(name) for name, spare in spares.items() if spare[1] == kind]
        points = numpy.array(ring_sinks) if kind == RING[0] else cells
        worst, where = reach(points, targets)
        rows.append((kind, len(targets), worst))
        if worst > REACH_UM:
            failures.add("a cell at (%.1f, %.1f) is %.1f um from the nearest spare %s, over %.0f"
                         % (where[0], where[1], worst, kind, REACH_UM) if where else
                         "no spare %s" % kind)

    # Area
    def area(name):
        width, height, _ = masters[components[name][0]]
        return width * height

    spare_area = sum(area(name) for name in spares)
    cell_area = sum(area(name) for name in standard) + spare_area
    share = spare_area / cell_area if cell_area else 0.0
    if not AREA_SHARE[0] <= share <= AREA_SHARE[1]:
        failures.add("spares take %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%"
                     % (100 * share, 100 * AREA_SHARE[0], 100 * AREA_SHARE[1]))
    lattice_share = None
    if "lattice" in regions:
        x0, y0, x1, y1 = regions["lattice"]
        inside = [name for name in spares if x0 <= centre(name)[0] < x1 and y0 <= centre(name)[1] < y1]
        lattice_share = (len(inside), sum(area(name) for name in inside))

    # dont_touch
    marked = set()
    complete = False
    for line in open(args.dont_touch):
        words = line.split()
        if words[:1] == ["dont_touch"]:
            marked.add(words[1].replace("\\", ""))
        elif words[:1] == ["end"]:
            complete = True
    if not complete:
        failures.add("the dont_touch list %s is cut short" % args.dont_touch)

    # Ties, loads and marks
    scan_enable = None
    tie_loads = collections.Counter()
    for name, (cluster, kind, master, x, y) in sorted(spares.items()):
        pins = masters[master][2]
        tag = "spare_%s_" % cluster
        if kind not in FLOPS and name not in marked:
            failures.add("%s is not dont_touch" % name)
        for pin, direction in sorted(pins.items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if kind in TIES:
                    for inst, load in loads(net) if net else []:
                        if not inst.startswith(tag):
                            failures.add("%s drives %s/%s outside its cluster" % (name, inst, load))
                        tie_loads[name] += 1
                elif kind in FLOPS:
                    continue
                elif net and loads(net):
                    failures.add("%s/%s drives %s" % (name, pin, " ".join("/".join(load) for load in loads(net))))
                continue
            if net is None:
                failures.add("%s/%s is floating" % (name, pin))
                continue
            if kind in FLOPS and pin in ("CLK", "SCD"):
                continue
            if kind in FLOPS and pin == "SCE":
                source, _, inversions = trace_back(net, signal_through)
                if source != "scan_en" or inversions % 2:
                    failures.add("%s/SCE is not on scan_en" % name)
                continue
            wanted = "tie_high" if kind in FLOPS and pin == "RESET_B" else "tie_low"
            source = drivers.get(net, [])
            if len(source) != 1 or not source[0][0].startswith(tag + wanted):
                failures.add("%s/%s is not tied by its cluster's %s (%s)" % (name, pin, wanted.replace("_", " "), net))
    for name, count in tie_loads.items():
        if count > TIE_FANOUT:
            failures.add("%s drives %d inputs, over %d" % (name, count, TIE_FANOUT))

    def scan_target(net):
        # The one scan input or scan_out port that a chain net reaches,
        # through buffers
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads(net):
                if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out")):
                    found.append((inst, pin))
                elif inst != "PIN" and (is_buffer(components[inst][0]) or components[inst][0].startswith("sg13g2_inv")):
                    output = [name for name, direction in masters[components[inst][0]][2].items()
                              if direction == "OUTPUT"]
                    if output and (inst, output[0]) in pin_net:
                        pending.append(pin_net[(inst, output[0])])
        return found[0] if len(found) == 1 else None

    # Scan chains
    # Each chain is walked from its scan_in port through buffers to a scan
    # input, then from that flop's Q, until a scan_out port.
    chains = {}
    in_chain = {}
    for port in sorted(name for inst, name in drivers_ports(drivers) if name.startswith("scan_in")):
        net = pin_net[("PIN", port)]
        flops = []
        for _ in range(20000):
            targets = scan_target(net)
            if targets is None:
                failures.add("the chain from %s forks or stops at net %s" % (port, net))
                break
            inst, pin = targets
            if inst == "PIN":
                break
            flops.append(inst)
            in_chain[inst] = port
            net = pin_net.get((inst, "Q"))
            if net is None:
                failures.add("the chain from %s stops at %s" % (port, inst))
                break
        chains[port] = flops
    if not chains:
        failures.add("no scan_in port")

    # Spare flops: scan, clock and Q
    for name, (cluster, kind, master, x, y) in sorted(spares.items()):
        if kind not in FLOPS:
            continue
        if name not in in_chain:
            failures.add("%s is on no scan chain" % name)
        net = pin_net.get((name, "Q"))
        if net:
            for inst, pin in loads(net):
                if not (pin == "SCD" or inst == "PIN" or signal_through(components.get(inst, ("",))[0])):
                    failures.add("%s/Q drives %s/%s" % (name, inst, pin))
        clock = "ring_clk" if kind == RING[0] else "clk"
        net = pin_net.get((name, "CLK"))
        source, hops, _ = trace_back(net, clock_through) if net else (None, 0, 0)
        if source != clock:
            failures.add("%s/CLK is not on %s" % (name, clock))
        elif args.tree and hops == 0:
            failures.add("%s/CLK is on %s with no tree" % (name, clock))

    # Report
    lines = ["Spare cells of %s" % args.def_file, ""]
    lines.append("%-10s %6s %10s" % ("kind", "count", "reach_um"))
    for kind, count, worst in rows:
        lines.append("%-10s %6d %10.1f" % (kind, count, worst))
    lines.append("")
    lines.append("clusters %d, spare cells %d, spare area %.0f um2, %.2f%% of %.0f um2"
                 % (len(by_cluster), len(spares), spare_area, 100 * share, cell_area))
    if lattice_share:
        x0, y0, x1, y1 = regions["lattice"]
        lines.append("lattice region: %d spare cells, %.0f um2" % lattice_share)
    lines.append("scan chains %s" % " ".join("%s:%d" % (port, len(flops)) for port, flops in sorted(chains.items())))
    lines.append("spare flops in chains %d of %d"
                 % (sum(1 for name in spares if name in in_chain), sum(1 for spare in spares.values() if spare[1] in FLOPS)))
    lines.append("")
    for item in failures.items:
        lines.append("FAIL " + item)
    lines.append("SPARES FAIL" if failures.items else "SPARES PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("FAIL ")]
    shown[-1:-1] = ["FAIL " + item for item in failures.items[:30]]
    if len(failures.items) > 30:
        shown[-1:-1] = ["FAIL and %d more in %s" % (len(failures.items) - 30, args.report)]
    print("\n".join(shown))
    return 1 if failures.items else 0


def drivers_ports(drivers):
    for net, sources in drivers.items():
        for inst, pin in sources:
            if inst == "PIN":
                yield inst, pin


if __name__ == "__main__":
    sys.exit(main())
