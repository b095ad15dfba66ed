# ============================================================================
# gds.py : stream a routed level with the kit's cell layouts
# ============================================================================
import os
import sys

import pya

METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
DRAWN, PIN = 0, 251


def main():
    design = os.environ["DESIGN"]
    tech = pya.Technology()
    tech.load(os.environ["KLAYOUT_TECH"])
    options = tech.load_layout_options

    # The reader takes a relative LEF path from the DEF's folder, which drops
    # every via, or leaves a block as an empty cell placed without its size,
    # with only a warning. Every path is made absolute.
    lefs = ([os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split()
            + os.environ.get("MACRO_LEFS", "").split())
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

    # ---------------------------------------------------------------- routed level
    layout = pya.Layout()
    layout.read(os.environ["STREAM_DEF"], options)
    top = layout.cell(design)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # ---------------------------------------------------------------- cell layouts
    for path in os.environ["SC_GDS"].split():
        layout.read(path)

    # A hardened block's stream brings the kit's cells again, which replace
    # the copies read above rather than doubling their shapes.
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in os.environ.get("MACRO_GDS", "").split():
        layout.read(path, block_options)

    streamed = pya.Layout()
    streamed.dbu = layout.dbu
    streamed_top = streamed.create_cell(design)
    streamed_top.copy_tree(top)

    errors = 0
    for cell in streamed.each_cell():
        if cell.is_empty():
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1

    # ---------------------------------------------------------------- pins as metal
    # The stream puts block pins on the pin datatype alone, which the kit's
    # deck and a parent's wires don't see as metal, so they are drawn too.
    copied = 0
    for number in METAL_LAYERS:
        pins = pya.Region(streamed_top.shapes(streamed.layer(number, PIN)))
        if not pins.is_empty():
            streamed_top.shapes(streamed.layer(number, DRAWN)).insert(pins)
            copied += pins.count()
    print(f"gds: {copied} pin shapes drawn on their metal")

    # No time in the library header, so that one DEF always streams to the
    # same bytes.
    save_options = pya.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    streamed.write(os.environ["STREAM_GDS"], save_options)
    return 1 if errors else 0


sys.exit(main())
