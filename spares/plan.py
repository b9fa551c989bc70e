#!/usr/bin/env python3
# Spare cluster places from the floorplan's rows and soft blockages
import argparse
import re
import sys

import numpy

from grid import Grid, macro_boxes

CLUSTER_PITCH_UM = 120.0
LATTICE_OFFSET_UM = (40.0, 0.0)
COVER_UM = 130.0
SAMPLE_UM = 5.0


def read_floorplan(path, lefs):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sites = {}
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units))
    if not rows:
        raise SystemExit("plan: no rows in %s" % path)
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append(tuple(int(value) / units for value in match.groups()))
    regions = []
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            name, *box = match.groups()
            regions.append((name, tuple(int(value) / units for value in box)))
    die = tuple(int(value) / units for value in die.groups())
    return rows, blockages, regions, die, macro_boxes(text, lefs)


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("plan")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--pitch", type=float, default=CLUSTER_PITCH_UM)
    parser.add_argument("--offset", type=float, nargs=2, default=LATTICE_OFFSET_UM)
    args = parser.parse_args()
    rows, blockages, regions, die, boxes = read_floorplan(args.floorplan, args.lef)
    grid = Grid(die, boxes)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])

    # Row points
    # Every row is sampled along its centre line. Clusters go only on points
    # outside the soft blockages, but cells can land in them too, so those
    # points must be covered as well.
    points = []
    free_points = []
    for x0, y0, x1 in rows:
        y = y0 + row_height / 2
        x = x0 + SAMPLE_UM / 2
        while x < x1:
            points.append((x, y))
            if not any(inside(box, x, y) for box in blockages):
                free_points.append((x, y))
            x += SAMPLE_UM
    x_min = min(point[0] for point in points)
    x_max = max(point[0] for point in points)
    y_min = min(point[1] for point in points)
    y_max = max(point[1] for point in points)

    # Lattice
    # Rows of clusters one pitch apart, two pitches apart along a row, every
    # other row shifted by one pitch. Each point then lies within one pitch
    # (Manhattan) of a cluster. A lattice point on no free row moves to the
    # nearest free one.
    pitch = args.pitch
    free = numpy.array(free_points)
    clusters = []
    row_index = 0
    y = y_min + pitch / 2 + args.offset[1]
    while y < y_max + pitch / 2:
        x = x_min + pitch / 2 + args.offset[0] + (pitch if row_index % 2 else 0)
        while x < x_max + pitch:
            distance = numpy.abs(free[:, 0] - x) + numpy.abs(free[:, 1] - y)
            nearest = tuple(free[numpy.argmin(distance)])
            if distance.min() <= pitch and nearest not in clusters:
                clusters.append(nearest)
            x += 2 * pitch
        y += pitch
        row_index += 1

    # Points that the moved clusters left uncovered get a cluster at the
    # nearest free point, the farthest first. Distances go round the SRAMs, because no
    # wire below Metal5 crosses one.
    steps = grid.distances(clusters)
    added = 0
    while True:
        distance = grid.reach_um(steps, points)
        if distance.max() <= COVER_UM:
            break
        x, y = points[int(numpy.argmax(distance))]
        nearest = tuple(free[numpy.argmin(numpy.abs(free[:, 0] - x) + numpy.abs(free[:, 1] - y))])
        if nearest in clusters:
            raise SystemExit("plan: no free point covers (%.1f, %.1f)" % (x, y))
        clusters.append(nearest)
        steps = numpy.minimum(steps, grid.distances([clusters[-1]]))
        added += 1
    worst = grid.reach_um(steps, points).max()

    clusters = sorted((float(x), float(y)) for x, y in clusters)
    clusters.sort(key=lambda point: (point[1], point[0]))
    with open(args.plan, "w") as plan:
        plan.write("# cluster x_um y_um region\n")
        for index, (x, y) in enumerate(clusters):
            region = next((name for name, box in regions if inside(box, x, y)), "-")
            plan.write("%d %.2f %.2f %s\n" % (index, x, y, region))
    counts = {}
    for x, y in clusters:
        region = next((name for name, box in regions if inside(box, x, y)), "-")
        counts[region] = counts.get(region, 0) + 1
    print("plan: %d clusters (%d added for cover), pitch %.0f um, worst row point %.1f um from a cluster"
          " round the SRAMs (limit %.0f), %d row points" % (len(clusters), added, pitch, worst, COVER_UM, len(points)))
    print("plan: clusters by region " + " ".join("%s %d" % item for item in sorted(counts.items())))


if __name__ == "__main__":
    sys.exit(main())
