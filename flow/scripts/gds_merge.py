# ============================================================================
# gds_merge.py  Final DEF and cell layouts merged into one GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db


def environment_list(name):
    return os.environ[name].split()


def main():
    design      = os.environ["DESIGN"]
    def_file    = os.environ["GDS_DEF"]
    output      = os.environ["GDS_OUT"]
    allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

    # ------------------------------------------------------------------------
    # Reader settings
    # ------------------------------------------------------------------------
    # The layer map and options come from the platform's technology file. Its
    # LEF paths are relative to where the DEF lies, so every LEF is named here
    # to keep the vias whatever the folder.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lefdef  = options.lefdef_config
    lefdef.lef_files = ([os.environ["TECH_LEF"]] + environment_list("SC_LEF")
                        + environment_list("MACRO_LEF_FILES"))
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = environment_list("GDS_CELL_FILES")

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds_merge: no cell {design} in {def_file}")

    # ------------------------------------------------------------------------
    # Empty cells
    # ------------------------------------------------------------------------
    # The fakeram macros have no layout and stay as empty cells. Any other
    # cell without shapes means a missing library.
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.child_cells() > 0:
            continue
        if cell.bbox().empty():
            empty.append(cell.name)
    missing = sorted(name for name in empty if not allow_empty.fullmatch(name))
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells without layout, such as {missing[:5]}")
    print(f"gds_merge: {len(empty)} cells left empty as allowed: {sorted(empty)}")

    # ------------------------------------------------------------------------
    # Block pins
    # ------------------------------------------------------------------------
    # The DEF reader puts the block's pin shapes on the pin datatype alone.
    # They are copied to the drawing datatype, or the wires into the pins
    # would end short of them in the metal that the decks read.
    pin_datatype     = int(os.environ["GDS_PIN_DATATYPE"])
    drawing_datatype = int(os.environ["GDS_DRAWING_DATATYPE"])
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(info.layer, drawing_datatype)
        shapes = top.shapes(layer_index)
        top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"gds_merge: {copied} pin shapes copied to datatype {drawing_datatype}")

    layout.write(output)
    print(f"gds_merge: wrote {output}")


main()
