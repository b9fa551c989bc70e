#!/usr/bin/env python3
"""Write a small GDS whose one net breaks the antenna rule only when read strictly.

An inverter's input takes a 400 um Metal2 wire, and its driver, a second
inverter 30 um away, joins that wire only through a Metal3 bridge. While
Metal2 is being etched the wire hangs on the gate alone, so the strict
reading of the kit's deck must flag Ant.b on Metal2. The kit's own reading
sees the driver's diffusion on the finished net and passes it.
"""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def main(path):
    cells = os.path.join(os.environ["PDK_ROOT"],
                         "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_probe")
    dbu = layout.dbu

    def box(layer, x0, y0, x1, y1):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))

    load_x = 0.0
    driver_x = 30.0
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(round(load_x / dbu), 0))))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(round(driver_x / dbu), 0))))

    # Load input A (Metal1 0.31..0.625 x 1.52..1.85): long Metal2 wire
    box(VIA1, load_x + 0.37, 1.59, load_x + 0.56, 1.78)
    box(METAL2, load_x - 400.0, 1.53, load_x + 0.65, 1.83)
    box(VIA2, load_x + 0.37, 1.59, load_x + 0.56, 1.78)

    # Metal3 bridge to the driver's output Y (Metal1 0.855..1.085)
    box(METAL3, load_x + 0.25, 1.53, driver_x + 1.14, 1.83)
    box(VIA2, driver_x + 0.88, 1.59, driver_x + 1.07, 1.78)
    box(METAL2, driver_x + 0.80, 1.53, driver_x + 1.14, 1.83)
    box(VIA1, driver_x + 0.88, 1.59, driver_x + 1.07, 1.78)

    layout.write(path)
    print(f"antenna probe: {path}")


if __name__ == "__main__":
    main(sys.argv[1])
