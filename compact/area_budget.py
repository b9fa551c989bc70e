#!/usr/bin/env python3
"""Area budget of a placed and routed layout, read from its DEF and LEF text."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STAGES = [
    ("1_floorplan", "floorplan netlist"),
    ("2_scan_replace", "scan replace"),
    ("3_power_grid", "power grid"),
    ("4_global_place", "global placement"),
    ("4_spares", "spares"),
    ("5_scan_stitch", "scan stitch"),
    ("6_detail_place", "detailed placement"),
    ("7_clock_tree", "clock tree"),
    ("8_global_route", "global route repairs"),
    ("9_detail_route", "detailed route"),
    ("10_eco", "ECO"),
    ("11_antenna", "antenna"),
    ("final", "final"),
]

REPAIR_PREFIXES = ("load_slew", "rebuffer", "fanout", "input", "output", "max_cap", "wire", "split", "max_length")


def fail(message):
    sys.exit(f"area_budget: {message}")


# Readers

def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing LEF {path}")
        name = kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and not line[0].isspace():
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": None}
            elif name and words[0] == "CLASS" and kind == "MACRO" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    for name, master in masters.items():
        if "size" not in master:
            fail(f"LEF macro {name} has no SIZE")
    return masters, sites


def statements(handle, first_line):
    """Yield whole DEF statements of a section, up to its END line."""
    buffer = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END ") and not buffer:
            return
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    fail(f"section {first_line} does not end")


def read_def(path, stop_after=("COMPONENTS", "BLOCKAGES")):
    """Read the header, rows, regions, components and blockages of a DEF."""
    if not Path(path).is_file():
        fail(f"missing DEF {path}")
    layout = {"rows": [], "regions": {}, "blockages": [], "components": {}, "units": None, "die": None}
    wanted = set(stop_after)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                layout["units"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif head == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif head == "REGIONS":
                for text in statements(handle, line):
                    match = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if not match:
                        fail(f"{path}: unparsed region {text}")
                    layout["regions"][match.group(1)] = [int(value) for value in match.groups()[1:]]
                wanted.discard("REGIONS")
            elif head == "COMPONENTS":
                for text in statements(handle, line):
                    match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
                    if not match:
                        fail(f"{path}: unparsed component {text}")
                    name, master, rest = match.groups()
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                    halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
                    layout["components"][name] = {
                        "master": master,
                        "at": (int(place.group(2)), int(place.group(3))) if place else None,
                        "orient": place.group(4) if place else None,
                        "halo": [int(value) for value in halo.groups()] if halo else None,
                    }
                if int(words[1]) != len(layout["components"]):
                    fail(f"{path}: {words[1]} components declared, {len(layout['components'])} read")
                wanted.discard("COMPONENTS")
            elif head == "BLOCKAGES":
                for text in statements(handle, line):
                    match = re.match(r"-\s+PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match:
                        layout["blockages"].append([int(value) for value in match.groups()])
                    elif "PLACEMENT" in text:
                        fail(f"{path}: unparsed blockage {text}")
                wanted.discard("BLOCKAGES")
            elif head == "NETS" or not wanted:
                break
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not layout["components"]:
        fail(f"{path}: no components")
    return layout


# Names and kinds

def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain(name)
    if "." in name:
        return name.split(".")[0]
    if re.fullmatch(r"_\d+_", name):
        return "top"
    return None


def kind_of(name, master, masters):
    """Kind of a cell: its unit for netlist cells, or what made it."""
    name = plain(name)
    lef_class = masters[master]["class"] or ""
    if lef_class.startswith("BLOCK"):
        return "SRAM"
    if name.startswith("spare_g"):
        return "spare register group"
    if name.startswith("spare_"):
        return "spare clusters"
    if "SPACER" in lef_class or name.startswith("FILLER_"):
        return "fill"
    if "ANTENNACELL" in lef_class or name.startswith("ANTENNA_"):
        return "antenna diodes"
    if "WELLTAP" in lef_class:
        return "taps"
    if name.startswith(("clkbuf_", "clk_root", "clkload")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if name.startswith("remap"):
        return "rebuilt logic"
    if name.startswith("scan_out_buffer"):
        return "scan buffers"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    unit = unit_of(name)
    if unit is None:
        return "other tool cells"
    return unit


UNIT_NAMES = {
    "u_lattice": "lattice",
    "u_input": "input",
    "u_lane[0]": "lane 0",
    "u_lane[1]": "lane 1",
    "u_lane[2]": "lane 2",
    "u_combine": "combine",
    "u_ring": "ring",
    "u_bist": "BIST",
    "u_ctrl": "control",
    "top": "top-level glue",
    "u_reset_sync_core": "reset sync",
    "u_reset_sync_ring": "reset sync",
}

TOOL_KINDS = ["spare clusters", "spare register group", "tie cells", "clock tree", "repair buffers",
              "hold buffers", "rebuilt logic", "scan buffers", "antenna diodes", "taps", "other tool cells"]


def kind_label(kind):
    return UNIT_NAMES.get(kind, kind)


# Geometry

def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / units, y / units, x / units + width, y / units + height)


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def row_boxes(layout, sites):
    units = layout["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            fail(f"row site {site} not in the LEF")
        width, height = sites[site]
        if count_y != 1:
            fail("rows with BY other than 1 are not read")
        boxes.append((x / units, y / units, x / units + count_x * step_x / units, y / units + height))
    if not boxes:
        fail("no rows")
    return boxes


def sram_role(name):
    name = plain(name)
    if "u_lat_sram_a" in name:
        return "lattice A"
    if "u_lat_sram_b" in name:
        return "lattice B"
    match = re.search(r"lane\[(\d+)\]", name)
    if match:
        return f"lane {match.group(1)}"
    fail(f"SRAM {name} belongs to no known unit")


class Floorplan:
    """Die, core, regions, SRAMs, halos, channels and zones of a layout."""

    def __init__(self, final, floor, masters, sites):
        units = final["units"]
        self.die = tuple(value / units for value in final["die"])
        self.rows = row_boxes(final, sites)
        floor_rows = row_boxes(floor, sites)
        self.core = (min(box[0] for box in floor_rows), min(box[1] for box in floor_rows),
                     max(box[2] for box in floor_rows), max(box[3] for box in floor_rows))
        self.srams = {}
        for name, component in final["components"].items():
            if (masters[component["master"]]["class"] or "").startswith("BLOCK"):
                box = cell_box(component, masters, units)
                if component["halo"] is None:
                    fail(f"SRAM {plain(name)} has no halo in the DEF")
                west, south, east, north = (value / units for value in component["halo"])
                self.halo = west
                halo = (max(self.core[0], box[0] - west), max(self.core[1], box[1] - south),
                        min(self.core[2], box[2] + east), min(self.core[3], box[3] + north))
                self.srams[sram_role(name)] = {"box": box, "halo": halo}
        if len(self.srams) != 5:
            fail(f"{len(self.srams)} SRAMs found, 5 expected")
        for name in ("lattice", "lane1", "lane2"):
            if name not in floor["regions"]:
                fail(f"floorplan has no region {name}")
        self.regions = {name: tuple(value / units for value in box) for name, box in floor["regions"].items()}
        self.boundary = self.regions["lattice"][2]
        self.lane1_top = self.regions["lane1"][3]
        self.lattice_top = self.regions["lattice"][3]
        self.channels = {}
        blockages = final["blockages"] or floor["blockages"]
        if not blockages:
            fail("no soft blockages in the layout")
        for raw in blockages:
            box = tuple(value / units for value in raw)
            owner = None
            for role, sram in self.srams.items():
                halo = sram["halo"]
                touches_x = abs(box[2] - halo[0]) < 0.01 or abs(box[0] - halo[2]) < 0.01
                shares_y = min(box[3], halo[3]) > max(box[1], halo[1])
                if touches_x and shares_y:
                    owner = role
            if owner is None:
                fail(f"channel {box} lies beside no SRAM halo")
            self.channels[owner] = box
        self.zone_boxes = {
            "lattice region": self.regions["lattice"],
            "lane 1 region": self.regions["lane1"],
            "lane 2 region": self.regions["lane2"],
            "lane 0 band": (self.boundary, self.lane1_top, self.core[2], self.core[3]),
            "north-west strip": (self.core[0], self.lattice_top, self.boundary, self.core[3]),
        }

    def zone(self, point):
        """Exclusive zone of a point: margins, SRAMs, halos, channels, then regions."""
        x, y = point
        core = self.core
        if x < core[0]:
            return "margin west"
        if x >= core[2]:
            return "margin east"
        if y < core[1]:
            return "margin south"
        if y >= core[3]:
            return "margin north"
        for role, sram in self.srams.items():
            if inside(point, sram["box"]):
                return f"SRAM {role}"
        for role, sram in self.srams.items():
            if inside(point, sram["halo"]):
                return f"halo {role}"
        for role, box in self.channels.items():
            if inside(point, box):
                return f"channel {role}"
        for name, box in self.zone_boxes.items():
            if inside(point, box):
                return name
        return "rest, other"

    def pieces(self):
        """Rectangles of the die on the grid of every edge, each with its zone."""
        xs = {self.die[0], self.die[2], self.core[0], self.core[2]}
        ys = {self.die[1], self.die[3], self.core[1], self.core[3]}
        boxes = [sram["box"] for sram in self.srams.values()] + [sram["halo"] for sram in self.srams.values()]
        boxes += list(self.channels.values()) + list(self.zone_boxes.values())
        for box in boxes:
            xs.update((box[0], box[2]))
            ys.update((box[1], box[3]))
        xs, ys = sorted(xs), sorted(ys)
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                yield (x0, y0, x1, y1), self.zone(((x0 + x1) / 2, (y0 + y1) / 2))


ZONE_ORDER = ["lattice region", "lane 1 region", "lane 2 region", "lane 0 band", "north-west strip", "rest, other"]
SRAM_ORDER = ["lattice A", "lattice B", "lane 0", "lane 1", "lane 2"]
MARGIN_ORDER = ["margin west", "margin east", "margin south", "margin north"]


def zone_order():
    order = list(ZONE_ORDER)
    order += [f"SRAM {role}" for role in SRAM_ORDER] + [f"halo {role}" for role in SRAM_ORDER]
    order += [f"channel {role}" for role in SRAM_ORDER] + MARGIN_ORDER
    return order


# Tables

def table(title, header, rows, note=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, "-" * len(title)]
    if note:
        lines.append(note)
    lines.append("  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                           for index, cell in enumerate(header)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                               for index, cell in enumerate(row)))
    return "\n".join(lines) + "\n"


def um2(value):
    return f"{value:,.0f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole > 0.5 else "-"


def layout_cells(layout, masters):
    units = layout["units"]
    cells = []
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in masters:
            fail(f"master {master} of {plain(name)} is not in the LEF")
        width, height = masters[master]["size"]
        cells.append({
            "name": name,
            "master": master,
            "area": width * height,
            "kind": kind_of(name, master, masters),
            "box": cell_box(component, masters, units) if component["at"] else None,
        })
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the stage DEFs")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="die area of the next release, um2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    flow = Path(args.flow)
    final = read_def(flow / "final.def")
    floor = read_def(flow / "1_floorplan.def", stop_after=("REGIONS", "COMPONENTS", "BLOCKAGES"))
    plan = Floorplan(final, floor, masters, sites)
    cells = layout_cells(final, masters)
    out = []

    die_area = (plan.die[2] - plan.die[0]) * (plan.die[3] - plan.die[1])
    core_area = (plan.core[2] - plan.core[0]) * (plan.core[3] - plan.core[1])
    out.append(f"Die {plan.die[2] - plan.die[0]:.2f} x {plan.die[3] - plan.die[1]:.2f} um = {um2(die_area)} um2, "
               f"core {plan.core[2] - plan.core[0]:.2f} x {plan.core[3] - plan.core[1]:.2f} um = {um2(core_area)} um2, "
               f"target die {um2(args.target)} um2 ({percent(die_area - args.target, die_area)} less)\n")

    # Zones of the die
    zone_area = defaultdict(float)
    zone_rows = defaultdict(float)
    for piece, zone in plan.pieces():
        zone_area[zone] += overlap(piece, piece)
        for row in plan.rows:
            zone_rows[zone] += overlap(piece, row)
    zone_cells = defaultdict(float)
    zone_fill = defaultdict(float)
    zone_kind = defaultdict(lambda: defaultdict(float))
    for cell in cells:
        if cell["box"] is None:
            fail(f"cell {plain(cell['name'])} is not placed")
        if cell["kind"] == "SRAM":
            continue
        box = cell["box"]
        zone = plan.zone(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if cell["kind"] == "fill":
            zone_fill[zone] += cell["area"]
        else:
            zone_cells[zone] += cell["area"]
        zone_kind[cell["kind"]][zone] += cell["area"]
    if abs(sum(zone_area.values()) - die_area) > 1.0:
        fail("the zones do not add up to the die")

    rows = []
    for zone in zone_order():
        if zone_area[zone] == 0 and zone_cells[zone] == 0:
            continue
        rows.append([zone, um2(zone_area[zone]), percent(zone_area[zone], die_area), um2(zone_rows[zone]),
                     um2(zone_cells[zone]), percent(zone_cells[zone], zone_rows[zone]), um2(zone_fill[zone])])
    total_rows = sum(zone_rows.values())
    total_cells = sum(zone_cells.values())
    rows.append(["die", um2(die_area), "100.0%", um2(total_rows), um2(total_cells),
                 percent(total_cells, total_rows), um2(sum(zone_fill.values()))])
    out.append(table(
        "Die by zone, final layout",
        ["zone", "area_um2", "of_die", "rows_um2", "cells_um2", "density", "fill_um2"], rows,
        "Zones are exclusive: SRAMs, then halos, then channels (soft blockages), then the floorplan's regions.\n"
        "Cells exclude fill and are counted where their centre lies. Density is cells over rows."))

    # Region boxes as the floorplan drew them
    rows = []
    for name, box in plan.zone_boxes.items():
        area = overlap(box, box)
        row_area = sum(overlap(box, row) for row in plan.rows)
        blocked = sum(overlap(box, sram["halo"]) for sram in plan.srams.values())
        channel = sum(overlap(box, channel) for channel in plan.channels.values())
        cell_area = sum(cell["area"] for cell in cells
                        if cell["kind"] not in ("SRAM", "fill")
                        and inside(((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2), box))
        rows.append([name, " ".join(f"{value:.2f}" for value in box), um2(area), um2(blocked), um2(channel),
                     um2(row_area), um2(cell_area), percent(cell_area, row_area)])
    out.append(table(
        "Region boxes, final layout",
        ["region", "box_um", "area_um2", "sram_halo_um2", "channel_um2", "rows_um2", "cells_um2", "density"], rows,
        "Boxes overlap the SRAMs, halos and channels that lie in them. The lane 0 band and the north-west strip\n"
        "are the rest of the core, which no region holds."))

    # Cells by unit and kind, where they lie
    places = ["lattice region", "lane 1 region", "lane 2 region", "lane 0 band", "north-west strip"]
    kinds = sorted({cell["kind"] for cell in cells} - {"SRAM", "fill"} - set(TOOL_KINDS),
                   key=lambda kind: list(UNIT_NAMES).index(kind) if kind in UNIT_NAMES else 99)
    kinds += [kind for kind in TOOL_KINDS if kind in zone_kind]
    rows = []
    for kind in kinds:
        by_zone = zone_kind[kind]
        elsewhere = sum(area for zone, area in by_zone.items() if zone not in places)
        total = sum(by_zone.values())
        rows.append([kind_label(kind) + ("" if kind in TOOL_KINDS else f" ({kind})"), um2(total),
                     percent(total, total_cells)]
                    + [um2(by_zone[zone]) for zone in places] + [um2(elsewhere)])
    rows.append(["all cells", um2(total_cells), "100.0%"]
                + [um2(sum(zone_kind[kind][zone] for kind in kinds)) for zone in places]
                + [um2(sum(area for kind in kinds for zone, area in zone_kind[kind].items() if zone not in places))])
    out.append(table(
        "Cell area by unit and kind, and where it lies (um2), final layout",
        ["unit or kind", "cells_um2", "share", "lattice", "lane1", "lane2", "lane0_band", "nw_strip", "channels"],
        rows,
        "Netlist cells go by the unit in their name, tool-made cells by what made them. The last column holds\n"
        "cells in the channels (soft blockages), which repairs may fill."))

    # Growth by stage
    previous = None
    rows = []
    kind_rows = []
    for stage, label in STAGES:
        layout = read_def(flow / f"{stage}.def", stop_after=("COMPONENTS",))
        current = {cell["name"]: cell for cell in layout_cells(layout, masters)
                   if cell["kind"] not in ("SRAM", "fill")}
        area = sum(cell["area"] for cell in current.values())
        if previous is None:
            rows.append([f"{stage} ({label})", len(current), um2(area), "", "", "", ""])
        else:
            added = [cell for name, cell in current.items() if name not in previous]
            removed = [cell for name, cell in previous.items() if name not in current]
            resized = sum(cell["area"] - previous[name]["area"] for name, cell in current.items() if name in previous)
            added_area = sum(cell["area"] for cell in added)
            removed_area = sum(cell["area"] for cell in removed)
            rows.append([f"{stage} ({label})", len(current), um2(area), f"{area - previous_area:+,.0f}",
                         f"+{added_area:,.0f} ({len(added)})", f"-{removed_area:,.0f} ({len(removed)})",
                         f"{resized:+,.0f}"])
            by_kind = defaultdict(lambda: [0, 0.0])
            for cell in added:
                by_kind[cell["kind"]][0] += 1
                by_kind[cell["kind"]][1] += cell["area"]
            for kind, (count, kind_area) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
                kind_rows.append([f"{stage}", kind_label(kind), count, um2(kind_area)])
        previous, previous_area = current, area
    first_area = float(rows[0][2].replace(",", ""))
    out.append(table(
        "Cell area by stage (fill and SRAMs excluded)",
        ["stage", "cells", "area_um2", "change", "added (cells)", "removed (cells)", "resized"], rows,
        f"The final layout holds {percent(previous_area - first_area, first_area)} more cell area "
        f"than the floorplan netlist."))
    out.append(table(
        "Cells added by stage, by kind",
        ["stage", "kind", "cells", "area_um2"], kind_rows,
        "Added means a name that the stage before did not have. Repairs that size cells show in the\n"
        "resized column above instead."))

    # White space and room for a smaller die
    halo_area = sum(zone_area[f"halo {role}"] for role in SRAM_ORDER)
    sram_area = sum(zone_area[f"SRAM {role}"] for role in SRAM_ORDER)
    channel_area = sum(zone_area[f"channel {role}"] for role in SRAM_ORDER)
    channel_cells = sum(zone_cells[f"channel {role}"] for role in SRAM_ORDER)
    margin_area = sum(zone_area[zone] for zone in MARGIN_ORDER)
    free_rows = {zone: zone_rows[zone] - zone_cells[zone] for zone in ZONE_ORDER}
    need = die_area - args.target
    rows = [
        ["core margins (no rows)", um2(margin_area), percent(margin_area, need)],
        ["SRAM halos (no rows)", um2(halo_area), percent(halo_area, need)],
        ["channels, rows without cells", um2(channel_area - channel_cells), percent(channel_area - channel_cells, need)],
    ]
    for zone in ZONE_ORDER:
        if zone_rows[zone]:
            rows.append([f"{zone}, rows without cells", um2(free_rows[zone]), percent(free_rows[zone], need)])
    rows.append(["SRAMs themselves", um2(sram_area), ""])
    out.append(table(
        f"White space against the {um2(need)} um2 that the die must lose",
        ["space", "area_um2", "of_needed"], rows,
        "Rows without cells count the room that fill takes. Every region needs some of it, so only the\n"
        "margins, halos and channels are space that no cell needs."))

    # Outlines that the SRAMs set
    width = plan.core[2] - plan.core[0]
    lattice_a = plan.srams["lattice A"]["box"]
    lane_2 = plan.srams["lane 2"]["box"]
    halo = plan.halo
    gap = lane_2[0] - lattice_a[2]
    out.append(
        "Core width set by the SRAMs\n"
        "---------------------------\n"
        f"Lattice A ({lattice_a[0]:.2f}..{lattice_a[2]:.2f} um) and lane 2's SRAM ({lane_2[0]:.2f}..{lane_2[2]:.2f} um) "
        f"share the south rows, so the core is\n"
        f"two SRAM widths ({2 * (lattice_a[2] - lattice_a[0]):.2f} um) and a gap of {gap:.2f} um wide "
        f"({width:.2f} um). The gap holds two halos of {halo:.0f} um and the\n"
        f"two channels ({gap - 2 * halo:.2f} um). Lattice B and lane 0's SRAM share the north rows in the same way.\n")

    # Outlines of the same cells and SRAMs
    # Each SRAM with its halo is taken off the core; channels keep their rows.
    # Lattice A, lane 0 and lane 2 sit in a corner, lattice B and lane 1 on
    # one edge only.
    sram_width, sram_height = next(masters[cell["master"]]["size"] for cell in cells if cell["kind"] == "SRAM")
    west, east, south = plan.core[0] - plan.die[0], plan.die[2] - plan.core[2], plan.core[1] - plan.die[1]
    density = total_cells / total_rows
    channel = gap / 2 - halo
    scenarios = [
        ("2.4 as built", halo, channel, west, east, south, density),
        ("margins 30/50/25 um", halo, channel, 30.0, 50.0, 25.0, density),
        ("halos 20 um, channels 60 um", 20.0, 60.0, west, east, south, density),
        ("density 75%", halo, channel, west, east, south, 0.75),
        ("halos 20, channels 80, margins 40/60/30, density 72%", 20.0, 80.0, 40.0, 60.0, 30.0, 0.72),
        ("halos 20, channels 80, margins 40/60/30, density 75%", 20.0, 80.0, 40.0, 60.0, 30.0, 0.75),
    ]
    rows = []
    for label, halo_um, channel_um, west_um, east_um, margin_y, fill_ratio in scenarios:
        corner = (sram_width + halo_um) * (sram_height + halo_um)
        edge = (sram_width + halo_um) * (sram_height + 2 * halo_um)
        footprint = 3 * corner + 2 * edge
        core_width = 2 * sram_width + 2 * halo_um + 2 * channel_um
        core_height = (total_cells / fill_ratio + footprint) / core_width
        die = (core_width + west_um + east_um) * (core_height + 2 * margin_y)
        rows.append([label, f"{core_width:.1f} x {core_height:.1f}", um2(die), percent(die_area - die, die_area),
                     "yes" if die <= args.target else "no"])
    out.append(table(
        "Outlines for the same cells and SRAMs",
        ["outline", "core_um", "die_um2", "smaller", "fits"], rows,
        f"Cells {um2(total_cells)} um2 at the density given, SRAMs placed as in 2.4, halos and channels as\n"
        "given, margins west/east/north-south. An area model only: it holds no region shapes and no routing."))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
