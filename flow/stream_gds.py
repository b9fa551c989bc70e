"""Stream the routed DEF to GDS, with the cells and SRAMs taken from the kit's GDS."""

import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"

TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef"),
]
GDS = [
    os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT, "sg13g2_sram", "gds", SRAM + ".gds"),
]
LAYER_MAP = os.path.join(PLATFORM, "sg13g2.map")
VIA_LAYERS = (19, 29, 49, 66, 125)


def main(def_file, gds_file, top):
    # LEF files are given by absolute path: a technology file's LEF list
    # counts from the DEF's folder, and a DEF read without its LEFs loses
    # its vias with no more than a warning.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = LAYER_MAP
    lefdef.lef_files = [TECH_LEF] + LEFS
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False

    # The cells' own drawn views stand in for their LEF abstracts.
    macros = []
    for path in GDS:
        layout = db.Layout()
        layout.read(path)
        macros.append(layout)
    lefdef.macro_layouts = macros
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"stream_gds: no cell {top} in {def_file}")

    # Every placed master must have come with shapes of its own.
    masters = [layout.cell(index) for index in cell.each_child_cell()]
    empty = sorted(master.name for master in masters if master.bbox().empty())
    if empty:
        sys.exit(f"stream_gds: cells without layout: {' '.join(empty[:20])}")

    # Vias come as cells of their own, one for each kind in the DEF.
    via_layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).layer in VIA_LAYERS]
    vias = 0
    for master in masters:
        if any(not master.shapes(index).is_empty() for index in via_layers):
            vias += 1
    if vias == 0:
        sys.exit("stream_gds: the top cell has no vias")

    for other in [c for c in layout.top_cells() if c.cell_index() != cell.cell_index()]:
        other.prune_cell()

    layout.write(gds_file)
    print(f"stream_gds: {top} with {len(masters)} masters, {vias} of them vias, to {gds_file}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: stream_gds.py DEF GDS TOP")
    main(*sys.argv[1:])
