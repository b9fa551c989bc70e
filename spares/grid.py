# Distances along the core that go round the SRAMs
import collections
import re

import numpy

STEP_UM = 5.0


def macro_boxes(def_text, lef_paths):
    # Boxes of the DEF's macros (class BLOCK in their LEF)
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"CLASS BLOCK", body):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", def_text, re.M):
        name, master, x, y, orient = match.groups()
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((x0, y0, x0 + width, y0 + height))
    if not sizes:
        raise SystemExit("grid: no macro in the LEF files")
    return boxes


class Grid:
    # A grid of STEP_UM squares over the die, blocked under the macros
    def __init__(self, die, boxes):
        self.x0, self.y0 = die[0], die[1]
        self.columns = int((die[2] - die[0]) / STEP_UM) + 1
        self.rows = int((die[3] - die[1]) / STEP_UM) + 1
        self.blocked = numpy.zeros((self.rows, self.columns), dtype=bool)
        for x0, y0, x1, y1 in boxes:
            c0, r0 = self.cell(x0, y0)
            c1, r1 = self.cell(x1, y1)
            self.blocked[r0 + 1:r1, c0 + 1:c1] = True

    def cell(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / STEP_UM)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / STEP_UM)))
        return column, row

    def distances(self, sources):
        # Steps from the nearest source, four-connected, round blocked squares.
        # A source on a blocked square still starts the search.
        far = numpy.iinfo(numpy.int32).max
        steps = numpy.full((self.rows, self.columns), far, dtype=numpy.int32)
        queue = collections.deque()
        for x, y in sources:
            column, row = self.cell(x, y)
            if steps[row, column] != 0:
                steps[row, column] = 0
                queue.append((row, column))
        blocked = self.blocked
        rows, columns = self.rows, self.columns
        while queue:
            row, column = queue.popleft()
            following = steps[row, column] + 1
            for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1)):
                if 0 <= r < rows and 0 <= c < columns and not blocked[r, c] and steps[r, c] > following:
                    steps[r, c] = following
                    queue.append((r, c))
        return steps

    def reach_um(self, steps, points):
        # Distance of each point from the nearest source, in microns. The
        # grid can be off by one square at each end, which is added.
        cells = numpy.array([self.cell(x, y) for x, y in points])
        values = steps[cells[:, 1], cells[:, 0]].astype(float)
        return values * STEP_UM + 2 * STEP_UM
