#!/usr/bin/env python3
# Spare cluster places from the floorplan's rows and soft blockages
import argparse
import re
import sys

import numpy

CLUSTER_PITCH_UM = 120.0
SAMPLE_UM = 5.0


def read_floorplan(path):
    text = open(path).read()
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
    return rows, blockages, regions


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("plan")
    parser.add_argument("--pitch", type=float, default=CLUSTER_PITCH_UM)
    parser.add_argument("--offset", type=float, nargs=2, default=(0.0, 0.0))
    args = parser.parse_args()
    rows, blockages, regions = read_floorplan(args.floorplan)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])

    # Free row points
    # Every row is sampled along its centre line, outside the soft blockages.
    points = []
    for x0, y0, x1 in rows:
        y = y0 + row_height / 2
        x = x0 + SAMPLE_UM / 2
        while x < x1:
            if not any(inside(box, x, y) for box in blockages):
                points.append((x, y))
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
    free = numpy.array(points)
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

    # Points that the moved clusters left uncovered get a cluster of their
    # own, the worst first. A micron of slack absorbs the sampling's rounding.
    def reach():
        centres = numpy.array(clusters)
        return (numpy.abs(free[:, None, 0] - centres[None, :, 0])
                + numpy.abs(free[:, None, 1] - centres[None, :, 1])).min(axis=1)

    added = 0
    while True:
        distance = reach()
        if distance.max() <= pitch + 1.0:
            break
        clusters.append(tuple(free[numpy.argmax(distance)]))
        added += 1
    worst = reach().max()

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
    print("plan: %d clusters (%d added for cover), pitch %.0f um, worst row point %.1f um from a cluster, %d row points"
          % (len(clusters), added, pitch, worst, len(points)))
    print("plan: clusters by region " + " ".join("%s %d" % item for item in sorted(counts.items())))


if __name__ == "__main__":
    sys.exit(main())
