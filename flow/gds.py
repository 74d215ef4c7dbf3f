# ============================================================================
# gds.py : GDS of the routed block from DEF and the kit's layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db


def paths(name):
    found = os.environ[name].split()
    missing = [path for path in found if not os.path.isfile(path)]
    if not found or missing:
        sys.exit(f"gds: {name} names no file or a missing one: {' '.join(missing)}")
    return found


def main():
    top = os.environ["DESIGN_TOP"]
    def_file = paths("DEF_FILE")[0]
    gds_file = os.environ["GDS_FILE"]
    lef_files = paths("TECH_LEF") + paths("CELL_LEF") + paths("MACRO_LEFS")
    layouts = paths("CELL_GDS") + paths("MACRO_GDS")

    # --------------------------------------------------------------------------
    # DEF with the cells' own layouts
    # --------------------------------------------------------------------------

    # LEF gives the cells' outlines and pins only; every cell's drawing comes
    # from the kit's GDS, named by the LEF's FOREIGN statements.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = paths("LAYER_MAP")[0]
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_layout_files = layouts
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: {def_file} holds no cell {top}")

    # --------------------------------------------------------------------------
    # Checks
    # --------------------------------------------------------------------------

    # The memories' bit-cell kit holds a few cells that are empty by design.
    allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top_cell.cell_index():
            continue
        if cell.is_empty() and not allowed_empty.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, the first {empty[0]}")

    for cell in top_cell.each_child_cell():
        if layout.cell(cell).is_ghost_cell():
            sys.exit(f"gds: {layout.cell(cell).name} was not found in any layout")

    layout.write(gds_file)
    print(f"gds: wrote {gds_file}, {layout.cells()} cells, top {top}")


main()
