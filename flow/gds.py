#!/usr/bin/env python3
"""GDS of the routed block, merged with the cells' and SRAMs' own layout."""
import os
import sys
from pathlib import Path

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    definition, output = Path(sys.argv[1]), Path(sys.argv[2])
    platform = Path(os.environ["PLATFORM_DIR"])
    lefs = [os.environ["TECH_LEF"], os.environ["STD_LEF"], *os.environ["SRAM_LEFS"].split()]
    layouts = [os.environ["STD_GDS"], *os.environ["SRAM_GDS"].split()]
    top = os.environ["TOP"]

    # Read the DEF with the kit's LEFs and layer map
    # The LEF paths are absolute, because a relative one would count from the DEF's folder and
    # the GDS would lose its vias with only a warning.
    technology = db.Technology()
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = str(platform / "sg13g2.map")
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds.py: reading {definition}")
    layout.read(str(definition), options)
    top_index = layout.cell(top).cell_index()

    # Empty the abstracts of the cells and macros, keeping the vias of the DEF
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Merge the kit's layout of each cell and macro
    for path in layouts:
        print(f"gds.py: merging {path}")
        layout.read(path)

    # Copy the block alone into a fresh layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    block = merged.create_cell(top)
    block.copy_tree(layout.cell(top))

    # Check that every cell placed in the block has layout and that no cell is left over
    # Some cells inside the SRAMs are empty in the kit's own GDS, so only the block's children are checked.
    errors = 0
    for index in block.each_child_cell():
        cell = merged.cell(index)
        if cell.is_empty():
            print(f"gds.py: cell {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds.py: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds.py: {errors} errors, no GDS written")

    merged.write(str(output))
    print(f"gds.py: wrote {output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
