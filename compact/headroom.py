#!/usr/bin/env python3
"""Routing headroom by layer and area, from the gcell dump of compact/headroom.tcl."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from area_budget import Floorplan, inside, layout_cells, overlap, percent, plain, read_def, read_lef, table, um2

BIN_GCELLS = 5
MUX_LEVELS = 5
OUTPUT_PINS = {"Y", "X", "Q", "Q_N"}
CLUSTER_UNITS = ("u_lattice.u_cmul_0.", "u_lattice.u_cmul_1.", "u_lattice.u_power.")


def fail(message):
    sys.exit(f"headroom: {message}")


def read_gcells(path):
    if not Path(path).is_file():
        fail(f"missing gcell dump {path}")
    header = {}
    cells = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                words = line[1:].split()
                header[words[0]] = words[1:]
                continue
            words = line.split()
            if len(words) != 6:
                fail(f"{path}: unparsed line {line.strip()}")
            layer, x, y = words[0], int(words[1]), int(words[2])
            tracks, routed, empty = (float(value) for value in words[3:])
            cells[layer][(x, y)] = (tracks - empty, routed - empty)
    for key in ("units", "grid_x", "grid_y", "def"):
        if key not in header:
            fail(f"{path}: no {key} line")
    if not cells:
        fail(f"{path}: no gcells")
    units = int(header["units"][0])
    return {
        "def": header["def"][0],
        "x": [int(value) / units for value in header["grid_x"]],
        "y": [int(value) / units for value in header["grid_y"]],
        "layers": cells,
    }


def read_nets(path):
    """Pins of every signal net, as (instance, pin) pairs."""
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
        else:
            fail(f"{path}: no NETS section")
        buffer = []
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END NETS"):
                break
            buffer.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(buffer)
                buffer = []
                nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))
    if not nets:
        fail(f"{path}: no nets")
    return nets


def read_mux_cone(nets, masters_of):
    """Cells within MUX_LEVELS logic levels after the register file's entries.

    Buffers and inverters that repairs added are passed through without
    counting a level. Flops and the multipliers end the cone.
    """
    sinks = defaultdict(list)
    for pins in nets:
        drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst != "PIN"]
        for driver in drivers:
            sinks[driver].extend(inst for inst, pin in pins if inst != driver and inst != "PIN")
    start = [name for name in masters_of if "u_lattice.u_rf.gen_entry" in plain(name)]
    if not start:
        fail("no register file entries found")
    cone = set()
    frontier = [(name, 0) for name in start]
    seen = set(start)
    while frontier:
        name, level = frontier.pop()
        for sink in sinks.get(name, []):
            if sink in seen:
                continue
            master = masters_of.get(sink, "")
            if "df" in master or "RM_IHP" in master or plain(sink).startswith(CLUSTER_UNITS):
                continue
            passive = master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))
            next_level = level if passive else level + 1
            if next_level > MUX_LEVELS:
                continue
            seen.add(sink)
            cone.add(sink)
            frontier.append((sink, next_level))
    return cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gcells", required=True, help="dump of compact/headroom.tcl")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, for the regions")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bins", type=int, default=10, help="densest bins to list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    gcells = read_gcells(args.gcells)
    layout = read_def(gcells["def"])
    floor = read_def(args.floorplan, stop_after=("REGIONS", "COMPONENTS", "BLOCKAGES"))
    plan = Floorplan(layout, floor, masters, sites)
    cells = [cell for cell in layout_cells(layout, masters) if cell["kind"] not in ("SRAM", "fill")]
    masters_of = {cell["name"]: cell["master"] for cell in cells}
    cone = read_mux_cone(read_nets(gcells["def"]), masters_of)
    layers = list(gcells["layers"])
    grid_x = gcells["x"] + [plan.die[2]]
    grid_y = gcells["y"] + [plan.die[3]]

    def gcell_box(x, y):
        return (grid_x[x], grid_y[y], grid_x[x + 1], grid_y[y + 1])

    def gcells_in(box):
        found = []
        for x in range(len(grid_x) - 1):
            for y in range(len(grid_y) - 1):
                gcell = gcell_box(x, y)
                if inside(((gcell[0] + gcell[2]) / 2, (gcell[1] + gcell[3]) / 2), box):
                    found.append((x, y))
        return found

    def use(members, layer):
        capacity = demand = 0.0
        worst = 0.0
        hot = over = 0
        for key in members:
            cap, dem = gcells["layers"][layer][key]
            capacity += cap
            demand += dem
            if cap > 0:
                worst = max(worst, dem / cap)
                hot += dem >= 0.9 * cap
            over += dem > cap
        return capacity, demand, worst, hot, over

    # Cells by 36 um bin
    bin_size = (grid_x[1] - grid_x[0]) * BIN_GCELLS
    bin_cells = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        box = cell["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        key = (int(centre[0] // bin_size), int(centre[1] // bin_size))
        bin_cells[key]["all"] += cell["area"]
        if plain(cell["name"]).startswith(CLUSTER_UNITS):
            bin_cells[key]["cluster"] += cell["area"]
        if cell["name"] in cone:
            bin_cells[key]["mux"] += cell["area"]

    def bin_members(key):
        return [(x, y) for x in range(key[0] * BIN_GCELLS, (key[0] + 1) * BIN_GCELLS)
                for y in range(key[1] * BIN_GCELLS, (key[1] + 1) * BIN_GCELLS)
                if x < len(grid_x) - 1 and y < len(grid_y) - 1]

    def bin_box(key):
        return (key[0] * bin_size, key[1] * bin_size, (key[0] + 1) * bin_size, (key[1] + 1) * bin_size)

    lattice = plan.regions["lattice"]
    lattice_bins = [key for key in bin_cells if inside(((bin_box(key)[0] + bin_box(key)[2]) / 2,
                                                        (bin_box(key)[1] + bin_box(key)[3]) / 2), lattice)]
    cluster_bins = [key for key in lattice_bins
                    if bin_cells[key]["cluster"] + bin_cells[key]["mux"] >= 0.5 * bin_cells[key]["all"]]
    if not cluster_bins:
        fail("no bins hold the multipliers or the register file's read muxes")

    # Areas
    areas = [("whole core", gcells_in(plan.core)), ("lattice region", gcells_in(lattice))]
    cluster = sorted({member for key in cluster_bins for member in bin_members(key)})
    areas.append((f"multipliers and rf read muxes ({len(cluster_bins)} bins)", cluster))
    core = plan.core
    for role, sram in plan.srams.items():
        box, halo = sram["box"], sram["halo"]
        if halo[3] < core[3]:
            areas.append((f"{role}: north strip",
                          gcells_in((halo[0], box[3], halo[2], min(core[3], halo[3] + bin_size)))))
        if halo[1] > core[1]:
            areas.append((f"{role}: south strip",
                          gcells_in((halo[0], max(core[1], halo[1] - bin_size), halo[2], box[1]))))
        if role in plan.channels:
            areas.append((f"{role}: inner-end channel", gcells_in(plan.channels[role])))
        if box[0] <= core[0] + 0.01:
            areas.append((f"{role}: outer-end margin", gcells_in((plan.die[0], halo[1], core[0], halo[3]))))
        if box[2] >= core[2] - 0.01:
            areas.append((f"{role}: outer-end margin", gcells_in((core[2], halo[1], plan.die[2], halo[3]))))
    die = plan.die
    areas += [
        ("margin west", gcells_in((die[0], die[1], core[0], die[3]))),
        ("margin east", gcells_in((core[2], die[1], die[2], die[3]))),
        ("margin south", gcells_in((core[0], die[1], core[2], core[1]))),
        ("margin north", gcells_in((core[0], core[3], core[2], die[3]))),
    ]

    out = [f"Global route of {gcells['def']} with the flow's layer adjustments "
           f"({len(grid_x) - 1} x {len(grid_y) - 1} gcells of {grid_x[1] - grid_x[0]:.1f} um)\n"]
    rows = []
    for name, members in areas:
        if not members:
            fail(f"area {name} holds no gcells")
        row = [name, len(members)]
        for layer in layers:
            capacity, demand, worst, hot, over = use(members, layer)
            row.append(f"{percent(demand, capacity)} {100 * worst:.0f}% {hot}/{over}")
        rows.append(row)
    out.append(table(
        "Layer use by area",
        ["area", "gcells"] + [f"{layer} use max >=90%/over" for layer in layers], rows,
        "Use is demand over the adjusted capacity summed over the area's gcells, max the fullest gcell, then\n"
        "the count of gcells at 90% or more and over 100%. Strips span an SRAM and its halo and reach one\n"
        "36 um bin past the halo. A gcell belongs to an area if its centre lies in it."))

    rows = []
    for layer in layers:
        capacity, demand, worst, hot, over = use(gcells_in(plan.core), layer)
        rows.append([layer, um2(capacity), um2(demand), percent(demand, capacity), over])
    out.append(table("Whole core by layer", ["layer", "capacity", "demand", "use", "over"], rows,
                     "Capacity and demand in tracks summed over gcells, after the adjustment."))

    # Densest lattice bins
    def bin_row(key):
        members = bin_members(key)
        row_area = sum(overlap(bin_box(key), row) for row in plan.rows)
        density = bin_cells[key]["all"] / row_area if row_area else 0.0
        factors = []
        row = [f"({bin_box(key)[0]:.0f}, {bin_box(key)[1]:.0f})", percent(bin_cells[key]["all"], row_area),
               percent(bin_cells[key]["mux"], bin_cells[key]["all"]),
               percent(bin_cells[key]["cluster"], bin_cells[key]["all"])]
        for layer in ("Metal2", "Metal3"):
            capacity, demand, worst, hot, over = use(members, layer)
            full_gcells = sum(1 for member in members
                              if gcells["layers"][layer][member][1] >= gcells["layers"][layer][member][0] > 0)
            row.append(f"{percent(demand, capacity)} {full_gcells}")
            factors.append(capacity / demand if demand else float("inf"))
        row.append(percent(density * min(factors), 1))
        return row, density, row_area, factors

    full = []
    for key in lattice_bins:
        row, density, row_area, factors = bin_row(key)
        if row_area >= 0.5 * bin_size * bin_size:
            full.append((density, key, row, factors))
    full.sort(reverse=True)
    mux_bins = [item for item in full if bin_cells[item[1]]["mux"] >= 0.2 * bin_cells[item[1]]["all"]]
    if not mux_bins:
        fail("no lattice bin holds a fifth of its cells in the register file's read muxes")
    top = mux_bins[:args.bins]
    out.append(table(
        f"Densest lattice bins of {bin_size:.0f} um with the register file's read muxes",
        ["bin (x, y) um", "density", "rf_mux", "cmul_power", "Metal2 use full", "Metal3 use full", "limit"],
        [item[2] for item in top],
        f"Read muxes are the cells up to {MUX_LEVELS} logic levels after the register file's entries (buffers not\n"
        "counted), rf_mux and cmul_power their shares of the bin's cell area. Only bins with a fifth of their\n"
        "cells in the read muxes and half their area in rows are listed. Use is the bin's demand over its\n"
        "adjusted capacity, full the count of its 25 gcells at capacity. limit is the bin's density at which\n"
        "Metal2 or Metal3 use reaches 100%. Cells count where their centre lies, so a bin can pass 100%."))

    lattice_members = gcells_in(lattice)
    lattice_rows = sum(overlap(lattice, row) for row in plan.rows)
    lattice_cells = sum(cell["area"] for cell in cells
                        if inside(((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2), lattice))
    lattice_density = lattice_cells / lattice_rows
    rows = []
    for index, layer in enumerate(("Metal2", "Metal3")):
        capacity, demand, worst, hot, over = use(lattice_members, layer)
        factor = min(item[3][index] for item in top)
        rows.append([layer, percent(lattice_density, 1), percent(demand, capacity),
                     percent(lattice_density * capacity / demand, 1), f"{factor:.3f}",
                     percent(lattice_density * factor, 1)])
    out.append(table(
        "Lattice density before Metal2 and Metal3 overflow",
        ["layer", "density now", "use now", "region mean at 100%", "bin headroom", "region at first full bin"],
        rows,
        "Demand per gcell is taken to grow in proportion to cell density, with the same netlist, the same\n"
        "adjusted capacity and the same wire length per cell. The region mean column fills the whole region\n"
        "evenly. Bin headroom is the least capacity over demand among the listed bins, and the last column\n"
        "raises the whole region's density by that factor, which fills the first of those bins."))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    print("\n".join(out))
    print(f"headroom: {len(cone)} read-mux cells, {len(cluster_bins)} cluster bins")


if __name__ == "__main__":
    main()
